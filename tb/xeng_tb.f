tb/xeng_tb_pkg.sv
tb/xeng_tb.sv
tb/xeng_tb_probes.sv
