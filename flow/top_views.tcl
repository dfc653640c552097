# Routed top views

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set views $build/views
file mkdir $views

# Read the cells, the SRAM and the lane at one corner
set corner [dict get {slow SS fast FF typical TT} $::env(CORNER)]
foreach flavor {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*]] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
set lane_view [regsub {_SS\.lib$} $::env(LANE_LIB) _$corner.lib]
if {![file exists $lane_view]} {
    stop_flow "no $corner view of the lane at $lane_view"
}
read_liberty $lane_view
read_db $build/final.odb

# Write the constraints of the shift mode alone, in a session of its own
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) eq "shift"} {
    set ::clock_tree_built 1
    read_checked_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    write_sdc $views/holm_twe_shift.sdc
    puts "views: wrote $views/holm_twe_shift.sdc"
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

# Write the timing view and the parasitics of this corner
write_timing_model -library_name holm_twe_$corner $views/holm_twe_$corner.lib
puts "views: wrote $views/holm_twe_$corner.lib"
write_spef $views/holm_twe_$corner.spef
puts "views: wrote $views/holm_twe_$corner.spef"

# Write the layout view, the netlist and the functional constraints with the slow view
# Flat timing reads the slow parasitics as holm_twe.spef, so they are copied under that name too.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/holm_twe.lef
    write_verilog $views/holm_twe.v
    file copy -force $views/holm_twe_SS.spef $views/holm_twe.spef
    puts "views: wrote $views/holm_twe.lef, $views/holm_twe.v and $views/holm_twe.spef"
    unset ::env(SDC_NO_PORT_DRIVER)
    read_checked_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    write_sdc $views/holm_twe_func.sdc
    puts "views: wrote $views/holm_twe_func.sdc"
}
