# Lane constraints

source /opt/signoff/sdc.tcl

# Pick the mode, func unless sign-off names another
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# Grade
# The releases run clk at 1.0 GHz and the fast grade at 1.1 GHz (909 ps, rounded down to the picosecond).
# The grades differ only in the period and in the tile-buffer budget, which is the top's share of the
# cycle for that interface (45%); the drain side's budgets are the top's own wire and register delays.
# TWE_GRADE names the grade, and the releases leave it unset.
set grade release
if {[info exists ::env(TWE_GRADE)]} {
    set grade $::env(TWE_GRADE)
}
if {$grade eq "fast"} {
    set clk_period 909
    set top_tb_budget 410
} elseif {$grade eq "release"} {
    set clk_period 1000
    set top_tb_budget 450
} else {
    error "unknown grade $grade"
}

# Clock
if {$mode eq "shift"} {
    create_clock -name clk -period 10000 [get_ports clk]
} else {
    create_clock -name clk -period $clk_period [get_ports clk]
}
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable
if {$mode eq "shift"} {
    # Hold the chains in shift, as the tester does in this mode.
    set_case_analysis 1 [get_ports scan_en]
} else {
    # Keep the chains and clock gate test pins idle, since scan_en is 0 in functional operation.
    set_case_analysis 0 [get_ports scan_en]
}

# Port drive and load
# Leave the driver out where timing views are written, because a view would count its delay into every arc.
if {![info exists ::env(SDC_NO_PORT_DRIVER)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Tile-buffer side
# These budgets take the top's and add its port buffer in the north rows and the short wire down to the lane's north edge (50 ps).
set tb_budget [expr {$top_tb_budget + 50}]
set clk_outside [at_mean_arrival clk]
set_input_delay {*}$clk_outside -max $tb_budget [get_ports {tb_valid tb_data[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {tb_valid tb_data[*]}]
set_output_delay {*}$clk_outside -max $tb_budget [get_ports tb_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports tb_ready]

# Drain side
# The grants come from the drain's grant registers in the south band, and the outputs go to its chain registers 30 to 100 um away.
# The top keeps 250 to 300 ps for wire, merge logic and setup in either grade, and the lane the rest of the cycle
# for the grant fan-out and after its output registers (at 1.0 GHz about 660 and 640 ps).
set_input_delay {*}$clk_outside -max 250 [get_ports {out_grant out_grant_mask}]
set_input_delay {*}$clk_outside -min 0 [get_ports {out_grant out_grant_mask}]
set_output_delay {*}$clk_outside -max 300 [get_ports {out_push out_push_mask out_push_rows[*] out_valid out_data[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {out_push out_push_mask out_push_rows[*] out_valid out_data[*]}]

# Reset from the top
# The top's reset register sits in the south band below the lane, so the reset arrives like a grant with a wider fan-out.
set_input_delay {*}$clk_outside -max 300 [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]

# Scan ports
# In functional operation the chain ends sit beside the tile-buffer pins and get their budget.
if {$mode eq "shift"} {
    set scan_budget 3000
} else {
    set scan_budget $tb_budget
}
set_input_delay {*}$clk_outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {scan_out[*]}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
