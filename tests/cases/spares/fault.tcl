# Spare check faults

proc stop {message} {
    puts "fault: FAIL, $message"
    exit 1
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        stop "no instance $name"
    }
    return $inst
}

# Remove a cell, freeing its tie nets for the change
# The database refuses to disconnect a pin of a dont_touch cell or net.
proc remove_inst {inst} {
    set kept {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend kept $net
        }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    foreach net $kept {
        $net setDoNotTouch 1
    }
}

proc main {} {
    foreach name {DB FAULT OUT} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            stop "$name is not set"
        }
    }
    set fault $::env(FAULT)
    if {![file isfile $::env(DB)]} {
        stop "missing database $::env(DB)"
    }
    read_db $::env(DB)
    set block [ord::get_db_block]

    # Take the first group by name
    set groups {}
    foreach inst [$block getInsts] {
        if {[regexp {^spare_(.+)_flop$} [$inst getName] -> group]} {
            lappend groups $group
        }
    }
    if {[llength $groups] == 0} {
        stop "no spare group in $::env(DB)"
    }
    set group [lindex [lsort $groups] 0]

    switch $fault {
        missing_cell {
            remove_inst [find_inst spare_${group}_nand1]
            puts "fault: removed spare_${group}_nand1"
        }
        no_dont_touch {
            [find_inst spare_${group}_xnor] setDoNotTouch 0
            puts "fault: cleared dont_touch on spare_${group}_xnor"
        }
        floating_input {

            # Free the gate and its tie net for the change, then keep them again
            set inst [find_inst spare_${group}_nor0]
            set net [[$inst findITerm A] getNet]
            $inst setDoNotTouch 0
            $net setDoNotTouch 0
            [$inst findITerm A] disconnect
            $inst setDoNotTouch 1
            $net setDoNotTouch 1
            puts "fault: disconnected spare_${group}_nor0/A from [$net getName]"
        }
        group_removed {

            # Take the group nearest the core's south-west corner, which no other group covers
            set core [$block getCoreArea]
            set nearest ""
            foreach candidate $groups {
                set box [[find_inst spare_${candidate}_flop] getBBox]
                set distance [expr {[$box xMin] - [$core xMin] + [$box yMin] - [$core yMin]}]
                if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                    set nearest [list $distance $candidate]
                }
            }
            set group [lindex $nearest 1]

            # Join the flop's chain neighbours, so that only the distance is missed
            set flop [find_inst spare_${group}_flop]
            set input [[$flop findITerm SI] getNet]
            set output [[$flop findITerm QN] getNet]
            if {$input eq "NULL" || $output eq "NULL"} {
                stop "spare_${group}_flop is not in a chain"
            }
            foreach iterm [$output getITerms] {
                if {[$iterm getInst] ne $flop} {
                    $iterm connect $input
                }
            }
            foreach bterm [$output getBTerms] {
                $bterm connect $input
            }

            # Remove the cells and tie nets
            set removed 0
            foreach inst [$block getInsts] {
                if {[string match spare_${group}_* [$inst getName]]} {
                    remove_inst $inst
                    incr removed
                }
            }
            odb::dbNet_destroy $output
            foreach tie {hi lo} {
                set net [$block findNet spare_${group}_$tie]
                if {$net ne "NULL"} {
                    $net setDoNotTouch 0
                    odb::dbNet_destroy $net
                }
            }
            puts "fault: removed the $removed cells of group $group and joined its chain neighbours"
        }
        wrong_clock {
            set clock [[$block findBTerm clk] getNet]
            [[find_inst spare_west_ring_clk_flop] findITerm CLK] connect $clock
            puts "fault: moved spare_west_ring_clk_flop/CLK to [$clock getName]"
        }
        out_of_chain {
            [[find_inst spare_${group}_flop] findITerm SI] disconnect
            puts "fault: disconnected spare_${group}_flop/SI"
        }
        default {
            stop "unknown fault $fault"
        }
    }

    write_db $::env(OUT)
    puts "fault: wrote $::env(OUT)"
}

if {[catch {main} message options]} {
    puts [dict get $options -errorinfo]
    stop "the fault script stopped on an error: [lindex [split $message \n] 0]"
}
