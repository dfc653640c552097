# Top-level constraints

source /opt/signoff/sdc.tcl

# Pick the mode, func unless sign-off names another
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# Grade
# The releases run clk at 1.0 GHz and the fast grade at 1.1 GHz (909 ps, rounded down to the picosecond).
# Each interface keeps its share of the cycle, rounded so that the block's own share is never larger:
# the tile-buffer ports 45%, the AXI inputs 50% and the AXI outputs 55%. One bound, a clk period in the
# func mode, holds every crossing and reset assertion in both modes. TWE_GRADE names the grade, and the
# releases leave it unset.
set grade release
if {[info exists ::env(TWE_GRADE)]} {
    set grade $::env(TWE_GRADE)
}
if {$grade eq "fast"} {
    set clk_period 909
    set tb_budget 410
    set axi_in_budget 455
    set axi_out_budget 500
    set crossing_bound 909
} elseif {$grade eq "release"} {
    set clk_period 1000
    set tb_budget 450
    set axi_in_budget 500
    set axi_out_budget 550
    set crossing_bound 1000
} else {
    error "unknown grade $grade"
}

# Clocks
if {$mode eq "shift"} {
    create_clock -name clk -period 10000 [get_ports clk]
} else {
    create_clock -name clk -period $clk_period [get_ports clk]
}
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 300 [get_clocks ring_clk]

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

# Tile-buffer ports
set clk_outside [at_mean_arrival clk]
set tile_inputs [get_ports {tb_valid[*] tb_data[*] tb_flush_valid tb_flush_addr[*]}]
set tile_outputs [get_ports {tb_ready[*] tb_flush_ready tb_done_valid tb_done_rows[*] tb_done_error}]
set_input_delay {*}$clk_outside -max $tb_budget $tile_inputs
set_input_delay {*}$clk_outside -min 0 $tile_inputs
set_output_delay {*}$clk_outside -max $tb_budget $tile_outputs
set_output_delay {*}$clk_outside -min 0 $tile_outputs

# AXI write port
set axi_inputs [get_ports {axi_awready axi_wready axi_bvalid axi_bid[*] axi_bresp[*]}]
set axi_outputs [get_ports {axi_awvalid axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*] axi_awlock axi_awcache[*] axi_awprot[*] axi_awqos[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_bready}]
set_input_delay {*}$clk_outside -max $axi_in_budget $axi_inputs
set_input_delay {*}$clk_outside -min 0 $axi_inputs
set_output_delay {*}$clk_outside -max $axi_out_budget $axi_outputs
set_output_delay {*}$clk_outside -min 0 $axi_outputs

# Register ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Scan ports
# Chains 0 to 46 shift on clk and chain 47 on ring_clk.
# In functional operation the chain ends get the tile-buffer budget, since the lane chains enter beside the tile-buffer pins.
if {$mode eq "shift"} {
    set scan_budget 3000
} else {
    set scan_budget $tb_budget
}
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 47} {incr chain} {
    lappend clk_scan_in "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$clk_outside -max $scan_budget [get_ports $clk_scan_in]
set_input_delay {*}$clk_outside -min 0 [get_ports $clk_scan_in]
set_output_delay {*}$clk_outside -max $scan_budget [get_ports $clk_scan_out]
set_output_delay {*}$clk_outside -min 0 [get_ports $clk_scan_out]
set_input_delay {*}$ring_outside -max $scan_budget [get_ports {scan_in[47]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[47]}]
set_output_delay {*}$ring_outside -max $scan_budget [get_ports {scan_out[47]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[47]}]

# Asynchronous resets
# Bound the assertion of each reset through its synchronizer clears and the port gating, and drop the removal check, because either reset can arrive at any time.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between clk and ring_clk
# Bound each crossing to one clk period of the func mode and drop its hold check, because the clocks are asynchronous and every crossing passes a synchronizer or a held word.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The staging SRAM has a typical view only, so it takes 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
