# the 1.2 speed grade: the func constraints with clk_core at 813.8 ps (40 x 30.72 MHz)
set clk_core_period 813.8
source [file join [file dirname [info script]] .. tignish_spe.func.sdc]
