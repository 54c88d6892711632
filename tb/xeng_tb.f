tb/xeng_tb_pkg.sv
tb/xeng_tb.sv
