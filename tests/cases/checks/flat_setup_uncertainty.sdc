# Top constraints with 300 ps more setup uncertainty on clk

source constraints/holm_twe.sdc
set_clock_uncertainty -setup 330 [get_clocks clk]
