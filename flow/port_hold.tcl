# Input port hold in the sign-off timer

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/checks.tcl

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)

# Read the routed top with the fast corner alone
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(LANE_LEF)
foreach flavor {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_FF_nldm_*.lib*]] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty [regsub {_SS\.lib$} $::env(LANE_LIB) _FF.lib]
read_def $build/6_route.def

# Read the wires that the flow extracted, then the constraints, as sign-off does
# This timer refuses a second reading that moves a reference pin, so the constraints are read once.
read_spef $::env(PORT_HOLD_SPEF)
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Write the hold slack of every input port path within the bound, one endpoint a line
set bound $::env(PORT_HOLD_BOUND)
set stream [open $::env(PORT_HOLD_FILE) w]
set count 0
set worst ""
foreach path [find_timing_paths -path_delay min -from [all_inputs] -slack_max $bound \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    puts $stream [format "%s %.3f" [get_full_name [get_property $path endpoint]] $slack]
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
    }
    incr count
}
close $stream
puts [format "port_hold: %d input port paths within %s ps at FF, worst %s ps" $count $bound \
    [expr {$worst eq "" ? "none" : [format %.1f $worst]}]]
