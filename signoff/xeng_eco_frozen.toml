# ECO's [frozen] table, written by scripts/eco_frozen.py from the ECO stage's report
[frozen]
start = "build/xeng/final/xeng.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # New flops of FLAG and its clk-domain copy (32)
    "u_ahb.flag*",
    "u_control.cfg_flag*",
    # New leaf buffers of the clk and hclk trees (4)
    "eco_leaf_clk_0",
    "eco_leaf_clk_1",
    "eco_leaf_hclk_0",
    "eco_leaf_hclk_1",
    # Gates of the changed cones, swept once dead (196)
    "_04770_",
    "_04788_",
    "_04796_",
    "_04800_",
    "_04804_",
    "_04808_",
    "_04811_",
    "_04814_",
    "_04817_",
    "_04820_",
    "_04823_",
    "_04826_",
    "_04829_",
    "_04832_",
    "_04835_",
    "_04838_",
    "_05301_",
    "_05304_",
    "_05307_",
    "_05322_",
    "_05326_",
    "_05329_",
    "_05335_",
    "_05339_",
    "_05345_",
    "_05348_",
    "_05351_",
    "_05354_",
    "_05358_",
    "_05361_",
    "_05366_",
    "_05369_",
    "_05376_",
    "_05379_",
    "_05382_",
    "_05385_",
    "_05388_",
    "_05391_",
    "_05394_",
    "_05397_",
    "_05400_",
    "_05403_",
    "_05406_",
    "_05409_",
    "_05412_",
    "_05415_",
    "_05418_",
    "_05421_",
    "_05424_",
    "_05427_",
    "_05430_",
    "_05433_",
    "_05436_",
    "_05439_",
    "_05442_",
    "_05445_",
    "_05448_",
    "_05451_",
    "_05454_",
    "_05457_",
    "_05460_",
    "_05463_",
    "_05466_",
    "_05469_",
    "_05472_",
    "_05475_",
    "_05478_",
    "_05481_",
    "_05484_",
    "_05487_",
    "_05490_",
    "_05493_",
    "_05496_",
    "_05499_",
    "_05502_",
    "_05505_",
    "_05508_",
    "_05511_",
    "_05514_",
    "_05517_",
    "_08982_",
    "_08984_",
    "_08988_",
    "_04765_",
    "_04768_",
    "_04769_",
    "_04785_",
    "_04786_",
    "_04787_",
    "_04793_",
    "_04794_",
    "_04795_",
    "_04797_",
    "_04798_",
    "_04799_",
    "_04801_",
    "_04802_",
    "_04803_",
    "_05298_",
    "_05302_",
    "_05305_",
    "_05316_",
    "_05320_",
    "_05324_",
    "_05327_",
    "_05333_",
    "_05336_",
    "_05341_",
    "_05346_",
    "_05349_",
    "_05352_",
    "_05356_",
    "_05359_",
    "_05363_",
    "_05367_",
    "_05370_",
    "_05377_",
    "_05380_",
    "_05383_",
    "_05386_",
    "_05389_",
    "_05392_",
    "_05395_",
    "_05398_",
    "_05401_",
    "_05402_",
    "_05404_",
    "_05407_",
    "_05410_",
    "_05413_",
    "_05416_",
    "_05419_",
    "_05422_",
    "_05425_",
    "_05428_",
    "_05431_",
    "_05434_",
    "_05437_",
    "_05440_",
    "_05443_",
    "_05446_",
    "_05449_",
    "_05452_",
    "_05455_",
    "_05458_",
    "_05461_",
    "_05464_",
    "_05467_",
    "_05470_",
    "_05473_",
    "_05476_",
    "_05479_",
    "_05482_",
    "_05485_",
    "_05488_",
    "_05491_",
    "_05494_",
    "_05497_",
    "_05500_",
    "_05503_",
    "_05506_",
    "_05509_",
    "_05512_",
    "_05515_",
    "_08972_",
    "_08981_",
    "_08983_",
    "_08987_",
    "rebuffer1729",
    "rebuffer1730",
    "rebuffer1731",
    "rebuffer1735",
    "rebuffer1736",
    "rebuffer1737",
    "rebuffer1738",
    "rebuffer1741",
    "rebuffer2558",
    "fanout2891",
    "_04767_",
    "_08971_",
    "_08980_",
    "_08986_",
    "rebuffer1726",
    "rebuffer1732",
    "rebuffer1739",
    "rebuffer1740",
    "_08970_",
    "rebuffer1734",
    "_08969_",
    "rebuffer1733",
    "fanout2880",
    "_08961_",
    "_08968_",
    "_08967_",
    "_08966_",
    "_08965_",
]
reason = "the input-flag ECO removes the fill before placing its cells and fills again after routing; it adds the FLAG register and its clk-domain copy as new scan flops on new leaf buffers of their own; and it sweeps the gates of the changed cones (smp_data, hrdata[15:0] and the AHB select) once the copied cones have taken over their loads"

# Targets of the specification's section on the ECO, for a change of C = 363 cells
# (331 gates and 32 registers of the patch)
[[goal]]
figure = "cells_moved"
max = 0
[[goal]]
figure = "cells_resized"
max = 0
[[goal]]
figure = "cells_added"
max = 544
[[goal]]
figure = "cells_removed"
max = 363
[[goal]]
figure = "nets_rerouted"
max = 1452
