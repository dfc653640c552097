# Lane abstract

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/libraries.tcl

set build $::env(BUILD)
read_db $build/4_place.odb

# Write the timing view of one corner, from the SDC without its port drivers
# A driver on the clock port would be counted into every arc of the view.
set ::env(SDC_NO_PORT_DRIVER) 1
read_checked_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name twe_lane_$corner $build/twe_lane_$corner.lib
puts "abstract: wrote $build/twe_lane_$corner.lib"

# Write the layout view with every layer up to M6 closed over the lane
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/twe_lane.lef
    puts "abstract: wrote $build/twe_lane.lef"
}
