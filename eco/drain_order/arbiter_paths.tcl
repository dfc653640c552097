# Arbiter paths at SS

set flow_dir [file normalize [file dirname [info script]]/../../flow]
source $flow_dir/checks.tcl
source $flow_dir/top_flow.tcl

set platform $::env(PLATFORM_DIR)
set report $::env(PATHS_OUT)

# Read the slow corner of every flavor
foreach flavor {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib*]] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $::env(LANE_LIB)

# Read a routed layout with its extracted wires, or a synthesized netlist with ideal clocks and no wires
if {[info exists ::env(PATHS_DB)]} {
    read_db $::env(PATHS_DB)
    read_checked_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    source $platform/setRC.tcl
    set_extraction_rules_file $platform/rcx_patterns.rules
    extract_parasitics -for_timing
    read_checked_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    set source "routed layout $::env(PATHS_DB), extracted wires, propagated clocks"
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavor {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x128.lef
    read_lef $::env(LANE_LEF)
    read_verilog $::env(PATHS_NETLIST)
    link_design holm_twe
    read_checked_sdc $::env(SDC)
    set source "synthesized netlist $::env(PATHS_NETLIST), ideal clocks, no wires"
}

# Collect the data pins of the arbiter's registers
set endpoints {}
foreach cell [get_cells {u_drain.u_arbiter.*}] {
    if {[get_property [get_property $cell liberty_cell] is_sequential]} {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] eq "D"} {
                lappend endpoints $pin
            }
        }
    }
}
if {[llength $endpoints] == 0} {
    error "no arbiter register found"
}

# List each endpoint's worst setup path, worst first
set paths [find_timing_paths -path_delay max -to $endpoints -group_path_count [llength $endpoints] \
               -endpoint_path_count 1 -sort_by_slack]
set stream [open $report w]
puts $stream "Arbiter setup paths at SS, func mode, from the $source"
puts $stream "[llength $endpoints] register data pins, [llength $paths] timed"
puts $stream ""
puts $stream [format "%10s  %-50s  %s" "slack (ps)" endpoint startpoint]
foreach path [lrange $paths 0 19] {
    puts $stream [format "%10.1f  %-50s  %s" [get_property $path slack] \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}
close $stream

# Add the worst path in full
report_checks -path_delay max -to $endpoints -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report
puts "paths: [llength $paths] arbiter endpoints timed, worst [format %.1f [get_property [lindex $paths 0] slack]] ps, see $report"
