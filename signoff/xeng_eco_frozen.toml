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
    # Gates of the changed cones, swept once dead (180)
    "_04738_",
    "_04749_",
    "_04756_",
    "_04760_",
    "_04764_",
    "_04767_",
    "_04771_",
    "_04774_",
    "_04777_",
    "_04780_",
    "_04783_",
    "_04786_",
    "_04789_",
    "_04792_",
    "_04795_",
    "_04798_",
    "_05197_",
    "_05200_",
    "_05204_",
    "_05210_",
    "_05216_",
    "_05220_",
    "_05223_",
    "_05233_",
    "_05237_",
    "_05240_",
    "_05244_",
    "_05247_",
    "_05251_",
    "_05255_",
    "_05259_",
    "_05262_",
    "_05271_",
    "_05275_",
    "_05278_",
    "_05281_",
    "_05285_",
    "_05292_",
    "_05295_",
    "_05298_",
    "_05301_",
    "_05304_",
    "_05307_",
    "_05310_",
    "_05313_",
    "_05316_",
    "_05319_",
    "_05324_",
    "_05327_",
    "_05330_",
    "_05333_",
    "_05336_",
    "_05339_",
    "_05342_",
    "_05345_",
    "_05348_",
    "_05351_",
    "_05354_",
    "_05357_",
    "_05360_",
    "_05363_",
    "_05366_",
    "_05369_",
    "_05372_",
    "_05375_",
    "_05378_",
    "_05381_",
    "_05384_",
    "_05387_",
    "_05390_",
    "_05393_",
    "_05396_",
    "_05399_",
    "_05402_",
    "_05405_",
    "_05408_",
    "_05411_",
    "_05414_",
    "_05417_",
    "_05420_",
    "_08961_",
    "_08963_",
    "_08966_",
    "_04726_",
    "_04734_",
    "_04737_",
    "_04744_",
    "_04747_",
    "_04748_",
    "_04750_",
    "_04754_",
    "_04755_",
    "_04757_",
    "_04758_",
    "_04759_",
    "_04761_",
    "_04762_",
    "_04763_",
    "_05193_",
    "_05198_",
    "_05201_",
    "_05207_",
    "_05213_",
    "_05218_",
    "_05221_",
    "_05228_",
    "_05234_",
    "_05238_",
    "_05241_",
    "_05245_",
    "_05248_",
    "_05252_",
    "_05256_",
    "_05260_",
    "_05263_",
    "_05273_",
    "_05276_",
    "_05279_",
    "_05282_",
    "_05287_",
    "_05293_",
    "_05296_",
    "_05299_",
    "_05300_",
    "_05302_",
    "_05305_",
    "_05308_",
    "_05311_",
    "_05314_",
    "_05317_",
    "_05322_",
    "_05325_",
    "_05328_",
    "_05331_",
    "_05334_",
    "_05337_",
    "_05340_",
    "_05343_",
    "_05346_",
    "_05349_",
    "_05352_",
    "_05355_",
    "_05358_",
    "_05361_",
    "_05364_",
    "_05367_",
    "_05370_",
    "_05373_",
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
    "_08960_",
    "_08964_",
    "_08965_",
    "rebuffer1686",
    "rebuffer2397",
    "rebuffer2453",
    "_04736_",
    "_05096_",
    "_08959_",
    "rebuffer1687",
    "fanout3792",
    "_08958_",
    "_08956_",
    "_08957_",
    "_08947_",
    "_08955_",
    "_08952_",
]
reason = "the input-flag ECO removes the fill before placing its cells and fills again after routing; it adds the FLAG register and its clk-domain copy as new scan flops on new leaf buffers of their own; and it sweeps the gates of the changed cones (smp_data, hrdata[15:0] and the AHB select) once the copied cones have taken over their loads"

# Targets of the specification's section on the ECO, for a change of C = 358 cells
# (326 gates and 32 registers of the patch)
[[goal]]
figure = "cells_moved"
max = 0
[[goal]]
figure = "cells_resized"
max = 0
[[goal]]
figure = "cells_added"
max = 537
[[goal]]
figure = "cells_removed"
max = 358
[[goal]]
figure = "nets_rerouted"
max = 1432
