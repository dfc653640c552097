# Routing of the power respin of the lane
#
# Release 1.0's routing stage, with hold repair freed to use the delay cells. Every other setting is
# release 1.0's.

set flow_dir [file normalize [file join [file dirname [file normalize [info script]]] ..]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/power/common.tcl

set platform $::env(PLATFORM_DIR)
set level twe_lane
set build $::env(BUILD)
set start_time [clock seconds]

# Set the repair targets in ps, as at the clock tree
set setup_margin 20
set hold_margin 6

# Keep a share of each routing layer from the global router, for pin access and the grid
set route_adjustment 0.2

# Read the slow and the fast corner of every flavor
define_corners SS FF
foreach corner {SS FF} {
    foreach flavor {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*]] 0]
        }
    }
}

# Read the tree stage and its constraints
read_db $build/5_cts.odb
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Price wires as at the tree, and extract them by the platform's rules
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_extraction_rules_file $platform/rcx_patterns.rules
set_dont_use $power_dont_use

# Keep signals on M2 to M6 and the tree's trunks on M4 to M6
set max_layer [set max_layer_$level]
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment

# Route globally and stop on overflow
if {[catch {global_route -congestion_report_file $build/6_route_congestion.rpt -verbose} message]} {
    stop_flow "global routing overflowed: $message (see $build/6_route_congestion.rpt)"
}
puts "route: global route done after [expr {[clock seconds] - $start_time}] s"

# Read the constraints again on global route wires, and leave scan_en free for repair as at the tree
# Read before the wires are priced, they count the port budgets from a register that is clocked late.
estimate_parasitics -global_routing
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# Repair on global route wires and route the changes again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold_power $hold_margin
detailed_placement
global_route -end_incremental
check_placement
estimate_parasitics -global_routing
puts [format "route: at global route setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Route in detail
detailed_route -output_drc $build/6_route_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer
puts "route: detailed route done after [expr {[clock seconds] - $start_time}] s"

# Repair timing on extracted wires at both corners, with the delay cells freed for hold
if {$hold_with_delay_cells} {
    unset_dont_use $hold_delay_cells
}
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -hold_args {-max_buffer_percent 40} -route_args [list -bottom_routing_layer $min_layer -top_routing_layer $max_layer]
set_dont_use $power_dont_use
puts "route: routed repair done after [expr {[clock seconds] - $start_time}] s"

# Count the router's markers and the wiring faults, and check placement
set markers [count_markers $build/6_route_drc.rpt]
set faults [check_wiring]
puts "route: $markers router markers and $faults wiring faults"
check_placement

# Write the routed layout before extraction, which drops the router's patches
# A layout with markers is written too, for a look at them, and the stage then stops.
write_db $build/6_route.odb
write_def $build/6_route.def
puts "route: wrote $build/6_route.odb and $build/6_route.def"
if {$markers > 0 || $faults > 0} {
    stop_flow "routing left $markers markers and $faults wiring faults (see $build/6_route_drc.rpt)"
}

# Report timing at both corners on extracted wires, with the constraints read on them
extract_parasitics -for_timing
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 5 -format end > $build/6_route_timing.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $build/6_route_timing.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $build/6_route_timing.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $build/6_route_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/6_route_timing.rpt
foreach corner {SS FF} {
    puts [format "route: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
report_cell_groups route
puts "route: done after [expr {[clock seconds] - $start_time}] s"
