# Stage checks

proc stop_flow {message} {
    puts "FAIL: $message"
    exit 1
}

# Read the SDC and stop on any object query that matches nothing
proc read_checked_sdc {sdc} {
    set ::unmatched_queries {}
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::unchecked_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set patterns {}
            set plain 1
            foreach word $args {
                if {[string match -* $word]} {
                    if {$word ni {-quiet -hierarchical -nocase}} {
                        set plain 0
                    }
                } else {
                    lappend patterns $word
                }
            }
            set result [::unchecked_QUERY {*}$args]
            if {"-quiet" ni $args} {
                if {$plain} {
                    foreach pattern [join $patterns] {
                        if {[llength [::unchecked_QUERY -quiet $pattern]] == 0} {
                            lappend ::unmatched_queries "QUERY $pattern"
                        }
                    }
                } elseif {[llength $result] == 0} {
                    lappend ::unmatched_queries "QUERY $args"
                }
            }
            return $result
        }]
    }
    read_sdc $sdc
    foreach query $queries {
        rename ::$query {}
        rename ::unchecked_$query ::$query
    }
    if {[llength $::unmatched_queries] > 0} {
        foreach query $::unmatched_queries {
            puts "unmatched: $query"
        }
        stop_flow "[llength $::unmatched_queries] constraint queries match nothing in $sdc"
    }
    puts "check: every constraint query in [file tail $sdc] matches"
}

# Stop on unconstrained endpoints, unclocked registers and loops
proc check_constraints {report} {
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
    set stream [open $report]
    set text [read $stream]
    close $stream
    set warnings [regexp -all -line {^Warning} $text]
    if {$warnings > 0} {
        puts $text
        stop_flow "constraint check gave $warnings warnings (see $report)"
    }
    puts "check: no unconstrained endpoint, unclocked register or loop"
}

# Stop on any supply pin without a net or a grid in pieces
proc check_supplies {} {
    set open_pins 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open_pins
                if {$open_pins <= 10} {
                    puts "open supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$open_pins > 0} {
        stop_flow "$open_pins supply pins have no net"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            stop_flow "grid of $net is not in one piece: $message"
        }
    }
    puts "check: every supply pin is on a net, and each grid is in one piece"
}

# Stop on a macro that is unplaced, loose, off grid, outside the core or overlapping another
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set boxes {}
    set faults 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            puts "macro $name is [$inst getPlacementStatus]"
            incr faults
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid != 0 || $y % $grid != 0} {
            puts "macro $name is off the manufacturing grid"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "macro $name lies outside the core"
            incr faults
        }
        foreach {other other_edges} $boxes {
            lassign $other_edges x0 y0 x1 y1
            if {[lindex $edges 0] < $x1 && $x0 < [lindex $edges 2] && [lindex $edges 1] < $y1 && $y0 < [lindex $edges 3]} {
                puts "macro $name overlaps $other"
                incr faults
            }
        }
        lappend boxes $name $edges
    }
    if {$faults > 0} {
        stop_flow "$faults macro placement faults"
    }
    puts "check: [expr {[llength $boxes] / 2}] macros placed, fixed, on grid and apart"
}

# Count the router's markers in a report written anew
# The checker returns nothing, so the markers are counted in its report.
proc count_markers {report} {
    file delete $report
    drt::check_drc -output_file $report
    if {![file exists $report]} {
        stop_flow "the routing check wrote no report to $report"
    }
    set stream [open $report]
    set markers [regexp -all -line {^violation type:} [read $stream]]
    close $stream
    return $markers
}
