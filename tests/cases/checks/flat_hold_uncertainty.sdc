# Top constraints with 100 ps more hold uncertainty on clk

source constraints/holm_twe.sdc
set_clock_uncertainty -hold 108 [get_clocks clk]
