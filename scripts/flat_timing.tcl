# Flat timing across the hierarchy

set started [clock seconds]
set repository [file dirname [file dirname [file normalize [info script]]]]

# Endpoints sorted per path group
set path_sample 2000

# Paths written out per group
set reported_paths 5

# Cells without timing
set physical_cells {FILLER* TAPCELL*}

# Stop with the verdict
proc fail {message} {
    puts "flat: FAIL, $message"
    exit 1
}

# Read a setting
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail "$name is not set"
    }
    return $default
}

proc input_file {path} {
    if {![file isfile $path] || ![file readable $path]} {
        fail "missing input $path"
    }
    return $path
}

proc ps {value} {
    format %+.1f $value
}

# Lane instance or top of a pin
proc part_of {pin_name} {
    set first [lindex [split $pin_name /] 0]
    if {[dict exists $::lane_set $first]} {
        return $first
    }
    return top
}

proc read_design {} {
    global platform corner lane_netlist top_netlist physical_cells

    # Read one corner's cells and the SRAM
    set count 0
    foreach flavor {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*]]
            if {[llength $found] == 0} {
                fail "no $group $flavor library at $corner in $platform/lib/NLDM"
            }
            read_liberty [lindex $found 0]
            incr count
        }
    }
    read_liberty [input_file $platform/lib/NLDM/fakeram_256x128.lib]
    puts "flat: read $count cell libraries at $corner and the SRAM's typical library"

    # Link the top with the lane as a module
    read_verilog $lane_netlist
    read_verilog $top_netlist
    link_design -hier holm_twe
    set ::lanes [lmap cell [get_cells -quiet -filter "ref_name == twe_lane" *] {get_full_name $cell}]
    if {[llength $::lanes] == 0} {
        fail "the top netlist holds no twe_lane instance"
    }
    set ::lane_set {}
    foreach lane $::lanes {
        if {![get_property [get_cells $lane] is_hierarchical]} {
            fail "$lane is linked as a cell, not as the lane's netlist"
        }
        dict set ::lane_set $lane 1
    }
    set ::boundary_pins [get_pins [lmap lane $::lanes {string cat $lane /*}]]
    puts "flat: linked holm_twe with [llength $::lanes] lane instances ([join $::lanes {, }])"

    # Stop on cells without a library
    set missing {}
    set physical 0
    foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
        if {[get_property $cell liberty_cell] ne "NULL"} {
            continue
        }
        set reference [get_property $cell ref_name]
        set matched 0
        foreach pattern $physical_cells {
            if {[string match $pattern $reference]} {
                set matched 1
            }
        }
        if {$matched} {
            incr physical
        } else {
            dict incr missing $reference
        }
    }
    if {[dict size $missing] > 0} {
        fail "cells without a library: $missing"
    }
    puts "flat: every cell has a library, apart from $physical filler and tap cells"
}

proc read_parasitics {} {
    global top_spef lane_spef spef_instances

    read_spef $top_spef
    foreach instance $spef_instances {
        if {[catch {read_spef -path $instance $lane_spef} message]} {
            fail "the lane parasitics could not be read under $instance: $message"
        }
    }
    puts "flat: read the top parasitics and the lane's under [join $spef_instances {, }]"
}

# Stop on driven nets without parasitics
proc check_annotation {} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set section ""
    set listed [dict create whole {} partial {}]
    set counts {}
    foreach line [split $text \n] {
        if {[regexp {^Found (\d+) unannotated drivers\.} $line -> count]} {
            set section whole
            dict set counts whole $count
        } elseif {[regexp {^Found (\d+) partially unannotated drivers\.} $line -> count]} {
            set section partial
            dict set counts partial $count
        } elseif {[regexp {^\s+(\S+)\s*$} $line -> pin_name] && $section ne ""} {
            dict lappend listed $section $pin_name
        } elseif {[string trim $line] ne ""} {
            fail "unread line in the annotation report: $line"
        }
    }
    foreach section {whole partial} {
        if {![dict exists $counts $section]} {
            fail "the annotation report gives no count of $section unannotated drivers"
        }
        if {[llength [dict get $listed $section]] != [dict get $counts $section]} {
            fail "the annotation report counts [dict get $counts $section] $section unannotated drivers and lists [llength [dict get $listed $section]]"
        }
    }

    # Leave out outputs without a load, and count the rest by lane and top
    set floating 0
    set faults {}
    foreach section {whole partial} words {"no parasitics" "parasitics in part only"} {
        foreach pin_name [dict get $listed $section] {
            set pin [get_pins -quiet [string map {\[ \\[ \] \\] * \\* ? \\?} $pin_name]]
            if {[llength $pin] != 1} {
                fail "the unannotated driver $pin_name is not found"
            }
            set net [get_property $pin net]
            if {$net eq "" || $net eq "NULL" || [llength [get_pins -of_objects $net]] < 2} {
                incr floating
                continue
            }
            set key "[part_of $pin_name] $section"
            dict incr faults $key
            if {[dict get $faults $key] <= 3} {
                puts "flat: $words on the net of $pin_name"
            }
        }
    }
    if {[dict size $faults] > 0} {
        set parts {}
        dict for {key count} $faults {
            lassign $key part section
            lappend parts "$count in $part[expr {$section eq "partial" ? " in part" : ""}]"
        }
        fail "driven nets without parasitics: [join $parts {, }]"
    }
    puts "flat: parasitics on every driven net of the top and of each lane instance ($floating outputs drive no load)"
}

proc read_constraints {} {
    global repository sdc

    # Read the constraints on the built tree
    source $repository/flow/checks.tcl
    proc ::stop_flow {message} {
        fail $message
    }
    set ::clock_tree_built 1
    read_checked_sdc $sdc
    set_propagated_clock [all_clocks]
}

# Parts that each path runs through
proc path_parts {ends} {
    set found {}
    foreach end $ends {
        set parts {}
        foreach point [get_property $end points] {
            if {[catch {get_full_name [get_property $point pin]} pin_name]} {
                return -code error [get_full_name [get_property $end endpoint]]
            }
            dict set parts [part_of $pin_name] 1
        }
        lappend found [dict keys $parts]
    }
    return $found
}

# Sort the worst path of each endpoint by where it runs
proc sort_paths {side} {
    global path_sample
    set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count $path_sample -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        fail "no [dict get {max setup min hold} $side] paths found"
    }

    # Ask again where a point cannot be read
    # The timer gives unreadable points for the session's path ends numbered 1024 to 2047, and a second query numbers its ends past them.
    if {[catch {path_parts $ends} found]} {
        set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count $path_sample -endpoint_path_count 1]
        if {[catch {path_parts $ends} found]} {
            fail "a point of the path to $found cannot be read"
        }
    }
    set classes {}
    foreach end $ends parts $found {
        if {[llength $parts] > 1} {
            set class crossing
        } elseif {$parts eq "top"} {
            set class top
        } else {
            set class lane
        }
        set slack [get_property $end slack]
        dict incr classes "$class count"
        if {$slack < 0} {
            dict incr classes "$class failing"
        }
        if {![dict exists $classes "$class worst"] || $slack < [dict get $classes "$class worst"]} {
            dict set classes "$class worst" $slack
        }
    }
    return [list [get_property [lindex $ends 0] slack] [llength $ends] $classes]
}

proc report_side {side} {
    global report_paths reported_paths label
    set check [dict get {max setup min hold} $side]
    lassign [sort_paths $side] worst count classes
    set words {}
    foreach class {top lane crossing} name {"in the top" "inside one lane" "across the lane boundary"} {
        if {![dict exists $classes "$class count"]} {
            lappend words "none $name"
            continue
        }
        set failing [expr {[dict exists $classes "$class failing"] ? [dict get $classes "$class failing"] : 0}]
        lappend words "[dict get $classes "$class count"] $name (worst [ps [dict get $classes "$class worst"]] ps, $failing failing)"
    }
    puts "flat: $check worst slack [ps $worst] ps, $label"
    puts "flat: $check paths of the $count worst endpoints: [join $words {, }]"

    # Find the worst path through a lane pin
    set crossing [find_timing_paths -path_delay $side -through $::boundary_pins -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    if {[llength $crossing] == 0} {
        fail "no $check path crosses the lane boundary"
    }
    set end [lindex $crossing 0]
    puts "flat: $check worst across the lane boundary [ps [get_property $end slack]] ps, [get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
    set heading "$check, $label, worst paths"
    if {$side eq "max"} {
        set stream [open $report_paths w]
    } else {
        set stream [open $report_paths a]
    }
    puts $stream $heading
    close $stream
    report_checks -path_delay $side -sort_by_slack -group_path_count $reported_paths -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap} -digits 1 >> $report_paths
    return $worst
}

# Clock arrival at each group of sinks, derated as timed
proc report_clocks {} {
    global report_clocks label
    set stream [open $report_clocks w]
    puts $stream "clock arrival, $label"
    close $stream
    set skews {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set groups {}
        set missing 0
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            set instance [get_property $pin instance]
            if {[get_property $instance is_memory]} {
                set group sram
            } else {
                set group [part_of [get_full_name $pin]]
            }
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            if {![string is double -strict $early] || ![string is double -strict $late]} {
                incr missing
                continue
            }
            dict lappend groups $group [list $early $late [expr {($early + $late) / 2}]]
        }
        if {$missing > 0} {
            fail "$missing sinks of $name have no clock arrival"
        }
        if {[dict size $groups] == 0} {
            fail "$name reaches no register"
        }

        # Summarize the top, each lane and the SRAMs
        set order {}
        foreach group [concat top $::lanes sram] {
            if {[dict exists $groups $group]} {
                lappend order $group
            }
        }
        set all_middles {}
        set means {}
        foreach group $order {
            set sinks [dict get $groups $group]
            set earlies [lmap sink $sinks {lindex $sink 0}]
            set lates [lmap sink $sinks {lindex $sink 1}]
            set middles [lmap sink $sinks {lindex $sink 2}]
            lappend all_middles {*}$middles
            dict set means $group [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
            if {$group eq "top"} {
                set title "top registers"
            } elseif {$group eq "sram"} {
                set title "SRAM clock pins"
            } else {
                set title "$group registers"
            }
            set line [format "%s at %s: %d pins, %.1f to %.1f ps early to late, %.1f to %.1f ps midway" \
                $name $title [llength $sinks] [tcl::mathfunc::min {*}$earlies] [tcl::mathfunc::max {*}$lates] \
                [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles]]

            # Add the lane's tree behind its pin
            if {$group ni {top sram}} {
                set entry ""
                foreach port [get_pins $group/*] {
                    if {$name in [lmap other [get_property $port clocks] {get_name $other}]} {
                        set entry $port
                    }
                }
                if {$entry ne ""} {
                    set pin_middle [expr {([get_property $entry arrival_min_rise] + [get_property $entry arrival_max_rise]) / 2}]
                    append line [format ", %.1f ps at its pin, %.1f to %.1f ps behind it" $pin_middle \
                        [expr {[tcl::mathfunc::min {*}$middles] - $pin_middle}] [expr {[tcl::mathfunc::max {*}$middles] - $pin_middle}]]
                }
            }
            puts "flat: $line"
            set stream [open $report_clocks a]
            puts $stream $line
            close $stream
        }

        # Give skew and offsets from the top
        set skew [expr {[tcl::mathfunc::max {*}$all_middles] - [tcl::mathfunc::min {*}$all_middles]}]
        set line [format "%s skew %.1f ps over all %d sinks, midway" $name $skew [llength $all_middles]]
        if {[dict exists $means top]} {
            set lane_means {}
            foreach lane $::lanes {
                if {[dict exists $means $lane]} {
                    lappend lane_means [dict get $means $lane]
                }
            }
            if {[llength $lane_means] > 0} {
                append line [format ", lane means %+.1f to %+.1f ps from the top's" \
                    [expr {[tcl::mathfunc::min {*}$lane_means] - [dict get $means top]}] \
                    [expr {[tcl::mathfunc::max {*}$lane_means] - [dict get $means top]}]]
            }
            if {[dict exists $means sram]} {
                append line [format ", SRAM mean %+.1f ps from the top's" [expr {[dict get $means sram] - [dict get $means top]}]]
            }
        }
        puts "flat: $line"
        lappend skews "$name [format %.1f $skew] ps"
        set stream [open $report_clocks a]
        puts $stream $line
        close $stream
    }
    report_clock_latency >> $report_clocks
    report_clock_skew -setup >> $report_clocks
    report_clock_skew -hold >> $report_clocks
    return $skews
}

proc main {} {
    global platform corner mode sdc lane_netlist lane_spef top_netlist top_spef spef_instances
    global report_paths report_clocks label started

    # Inputs
    set corners {slow SS fast FF}
    if {![dict exists $corners [setting CORNER]]} {
        fail "CORNER is $::env(CORNER), not slow or fast"
    }
    set corner [dict get $corners $::env(CORNER)]
    set mode [setting SIGNOFF_MODE func]
    if {$mode ni {func shift}} {
        fail "SIGNOFF_MODE is $mode, not func or shift"
    }
    set label "$mode mode at $corner"
    set platform [setting PLATFORM_DIR]
    set sdc [input_file [setting SDC]]
    set top_build [setting TOP_BUILD]
    set lane_build [setting LANE_BUILD]
    set report_folder [setting REPORT_DIR]
    set top_netlist [input_file $top_build/holm_twe/views/holm_twe.v]
    set top_spef [input_file $top_build/holm_twe/views/holm_twe.spef]
    set lane_netlist [input_file $lane_build/twe_lane/views/twe_lane.v]
    set lane_spef [input_file $lane_build/twe_lane/views/twe_lane.spef]
    file mkdir $report_folder
    set report_paths $report_folder/flat_${mode}_$corner.paths.rpt
    set report_clocks $report_folder/flat_${mode}_$corner.clocks.rpt
    puts "flat: $label, top from $top_build, lane from $lane_build, constraints $sdc"

    read_design

    # Read lane parasitics under every lane, or under the instances given
    set spef_instances [setting LANE_SPEF_INSTANCES $::lanes]
    read_parasitics
    check_annotation

    read_constraints
    set setup [report_side max]
    set hold [report_side min]
    puts "flat: worst paths in $report_paths"

    set skews [report_clocks]
    puts "flat: clock arrivals in $report_clocks"
    puts "flat: session took [expr {[clock seconds] - $started}] s"

    # Judge setup and hold
    set faults {}
    if {$setup < 0} {
        lappend faults "setup slack [ps $setup] ps"
    }
    if {$hold < 0} {
        lappend faults "hold slack [ps $hold] ps"
    }
    if {[llength $faults] > 0} {
        fail "[join $faults {, }] in $label"
    }
    puts "flat: PASS, $label setup [ps $setup] ps, hold [ps $hold] ps, skew [join $skews {, }]"
}

if {[catch {main} message options]} {
    puts [dict get $options -errorinfo]
    fail "the session stopped on an error: [lindex [split $message \n] 0]"
}
