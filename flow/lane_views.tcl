# Routed lane views

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/libraries.tcl

set build $::env(BUILD)
set views $build/views
file mkdir $views
read_db $build/final.odb

# Write the constraints of the shift mode alone, in a session of its own
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) eq "shift"} {
    set ::clock_tree_built 1
    read_checked_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    write_sdc $views/twe_lane_shift.sdc
    puts "views: wrote $views/twe_lane_shift.sdc"
    exit 0
}

# Time the built tree on extracted wires, from the SDC without its port drivers
# A driver on the clock port would be counted into every arc of the view.
set ::env(SDC_NO_PORT_DRIVER) 1
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
with_output_to_variable text {report_clock_latency}
if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+)\s+latency} $text -> earliest latest]} {
    stop_flow "no clock latency reported at the lane's registers"
}
puts [format "views: %s clock insertion %.1f to %.1f ps" $corner $earliest $latest]

# Write the timing view and the parasitics of this corner
write_timing_model -library_name twe_lane_$corner $views/twe_lane_$corner.lib
puts "views: wrote $views/twe_lane_$corner.lib"
write_spef $views/twe_lane_$corner.spef
puts "views: wrote $views/twe_lane_$corner.spef"

# Write the layout view with every layer up to M6 closed over the lane, the netlist and the functional constraints
# Flat timing reads the slow parasitics as twe_lane.spef, so they are copied under that name too.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/twe_lane.lef
    write_verilog $views/twe_lane.v
    file copy -force $views/twe_lane_SS.spef $views/twe_lane.spef
    puts "views: wrote $views/twe_lane.lef, $views/twe_lane.v and $views/twe_lane.spef"
    unset ::env(SDC_NO_PORT_DRIVER)
    read_checked_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    write_sdc $views/twe_lane_func.sdc
    puts "views: wrote $views/twe_lane_func.sdc"
}
