# Settings and procedures shared by the stages of the lane's power respin

# Cells that repair may not use, as in release 1.0: the thin cells crowd the router, and the flops and
# clock gates are the netlist's. The delay cells below are thin cells too, and are freed for hold repair alone.
set power_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Settings of this respin, each with the figure of the power breakdown that it is aimed at
# - hold_with_delay_cells: hold padding on the tile-buffer inputs and the scan links as delay cells in
#   place of buffer chains (release 1.0: 4,837 buffers, 0.52 mW at the power virus).
# - recover_power_percent: power recovery on the paths with setup slack, in percent of them (0: none),
#   keeping recover_setup_margin ps of setup slack at the clock tree (logic and repair buffers: 1.51 mW).
# - tree_max_sink_slew: the slew that the tree aims at at the register clock pins, in ps at SS (release 1.0:
#   45; the clock network draws 1.11 mW).
# - tree_trunk_buffer: the cell of the tree's buffers above the leaves ("" for the builder's choice from the
#   release's list), which sets how fast the trunk is and so the insertion that the leaves add to.
# - tree_root_buffer: the cell at the tree's root.
# - tree_cluster_size: the most registers on a leaf of the tree ("" for the builder's choice under the
#   placement's fan-out limit of 24): fewer, fuller leaves have fewer buffers to switch.
# - inner_flops_rvt: the flops that no port reaches, and that reach no port, as RVT flops of the same size,
#   whose clock pin draws about 4% less than the LVT one's (release 1.0: all 6,464 LVT, 3.47 mW). The port
#   registers stay LVT, so that the lane's port timing, which the top was built against, stays as released.
# - port_delay_cell: the delay cell that an input port's buffer becomes where it drives one register alone,
#   before hold repair, so that the port's own buffer carries the hold padding of the tile-buffer inputs
#   ("" to keep the buffers; release 1.0: 512 port buffers and 1,228 hold buffers on these inputs).
# - keep_release_tree: start from release 1.0's tree stage, with its tree, its repairs and the padding of
#   its port paths, in place of a tree of the respin's own. The port paths, the port registers' clocks and so
#   the lane's port timing then stay as released, which the top's tree was balanced against.
# - keep_port_paths: hold every cell between a port and its first register as it stands (dont_touch).
# - rebuild_scan_padding: take release 1.0's hold buffers off the scan links (the chain from a flop's QN
#   to the next SI only) and let hold repair pad them again with delay cells (release 1.0: 3,609 buffers).
# A trial run may set POWER_<NAME> in the environment; the release of the respin runs on these values.
set power_settings {
    hold_with_delay_cells 1
    recover_power_percent 0
    recover_setup_margin 60
    tree_max_sink_slew 45
    tree_trunk_buffer {}
    tree_root_buffer BUFx16f_ASAP7_75t_L
    tree_cluster_size {}
    port_delay_cell {}
    inner_flops_rvt 1
    keep_release_tree 0
    keep_port_paths 1
    rebuild_scan_padding 1
}
dict for {name value} $power_settings {
    set env_name POWER_[string toupper $name]
    if {[info exists ::env($env_name)]} {
        set value $::env($env_name)
        puts "power: trial setting $name = $value"
    }
    set $name $value
}

# Hold repair, with the delay cells freed for it alone
proc repair_hold_power {margin {extra {}}} {
    global hold_with_delay_cells hold_delay_cells power_dont_use
    if {$hold_with_delay_cells} {
        unset_dont_use $hold_delay_cells
    }
    repair_timing -hold -hold_margin $margin -max_buffer_percent 40 {*}$extra
    set_dont_use $power_dont_use
}

# Power recovery on the paths with setup slack, keeping the setup margin
proc recover_power_stage {} {
    global recover_power_percent recover_setup_margin
    if {$recover_power_percent > 0} {
        repair_timing -recover_power $recover_power_percent -setup_margin $recover_setup_margin
    }
}

# Count the cells of the layout by the group of the power breakdown that their names and masters give
# The breakdown script traces the netlist for the causes of hold cells; this count is the stage's quick view.
proc report_cell_groups {stage} {
    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[regexp {^(FILLER|TAPCELL|PHY_EDGE|TAP_)} $name] || [regexp {^(FILLER|TAPCELL)} $master]} {
            continue
        }
        if {[regexp {^SDF|^DFF} $master]} {
            set group registers
        } elseif {[regexp {^clkbuf|^clkload|^ICG} $name$master]} {
            set group clock
        } elseif {[regexp {^hold} $name]} {
            set group [expr {[regexp {^HB} $master] ? "hold_delay_cells" : "hold_buffers"}]
        } elseif {[regexp {^(input|output|rebuffer|load_slew|max_length|split|wire|remap|scan_en_port)} $name]} {
            set group repair
        } else {
            set group logic
        }
        dict incr counts $group
    }
    set text {}
    foreach group {clock registers hold_buffers hold_delay_cells repair logic} {
        set count [expr {[dict exists $counts $group] ? [dict get $counts $group] : 0}]
        lappend text "$group $count"
    }
    puts "$stage: cells [join $text {, }]"
}

# Follow a net through buffers, inverters and delay cells, forward to its loads or back to its source
proc through_buffers {net direction} {
    set found {}
    set front [list $net]
    set seen {}
    while {[llength $front] > 0} {
        set next {}
        foreach net $front {
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach bterm [$net getBTerms] {
                lappend found $bterm
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set io [[$iterm getMTerm] getIoType]
                set buffer [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
                if {$direction eq "forward" && $io eq "INPUT"} {
                    if {$buffer} {
                        lappend next [[$inst findITerm Y] getNet]
                    } else {
                        lappend found $iterm
                    }
                } elseif {$direction eq "back" && $io eq "OUTPUT"} {
                    if {$buffer} {
                        lappend next [[$inst findITerm A] getNet]
                    } else {
                        lappend found $iterm
                    }
                }
            }
        }
        set front $next
    }
    return $found
}

# Tell a flop whose QN reaches an output port through buffers and inverters
proc flop_reaches_port {inst} {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} {
        return 0
    }
    foreach load [through_buffers [[$inst findITerm QN] getNet] forward] {
        if {[$load getTypeName] eq "dbBTerm"} {
            return 1
        }
    }
    return 0
}

# Swap the lane's inner flops to RVT
proc swap_inner_flops {} {
    global inner_flops_rvt
    if {!$inner_flops_rvt} {
        return
    }
    set db [ord::get_db]
    set swapped 0
    set kept 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(SDFH\w+)_ASAP7_75t_L$} $master -> base]} {
            continue
        }
        set port 0
        foreach pin {D SI} {
            foreach source [through_buffers [[$inst findITerm $pin] getNet] back] {
                if {[$source getTypeName] eq "dbBTerm"} {
                    set port 1
                }
            }
        }
        foreach load [through_buffers [[$inst findITerm QN] getNet] forward] {
            if {[$load getTypeName] eq "dbBTerm"} {
                set port 1
            }
        }
        if {$port} {
            incr kept
            continue
        }
        set rvt [$db findMaster ${base}_ASAP7_75t_R]
        if {$rvt eq "NULL"} {
            stop_flow "no RVT master for $master"
        }
        $inst swapMaster $rvt
        incr swapped
    }
    puts "power: $swapped inner flops swapped to RVT, $kept port registers kept LVT"
}

# Make the buffer of each input port that drives one register alone a delay cell
proc port_delay_cells {} {
    global port_delay_cell
    if {$port_delay_cell eq ""} {
        return
    }
    set master [[ord::get_db] findMaster $port_delay_cell]
    if {$master eq "NULL"} {
        stop_flow "no cell $port_delay_cell"
    }
    set changed 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
            continue
        }
        set loads [[$bterm getNet] getITerms]
        if {[llength $loads] != 1} {
            continue
        }
        set buffer [[lindex $loads 0] getInst]
        if {![regexp {^BUF} [[$buffer getMaster] getName]]} {
            continue
        }
        set sinks [[[$buffer findITerm Y] getNet] getITerms]
        set registers 0
        foreach sink $sinks {
            if {[[$sink getMTerm] getIoType] eq "INPUT" && [regexp {^SDF} [[[$sink getInst] getMaster] getName]]
                && [[$sink getMTerm] getName] eq "D"} {
                incr registers
            }
        }
        if {[llength $sinks] != 2 || $registers != 1} {
            continue
        }
        $buffer swapMaster $master
        incr changed
    }
    puts "power: $changed input port buffers made $port_delay_cell"
}

# Buffers, inverters and delay cells between the ports and the first other cell: each port's buffer, the
# padding on its path and the inverters beside it
proc port_path_cells {} {
    set cells {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getName] in {clk scan_en}} {
            continue
        }
        set direction [$bterm getIoType]
        set front [list $net]
        while {[llength $front] > 0} {
            set next {}
            foreach net $front {
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    set io [[$iterm getMTerm] getIoType]
                    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                        continue
                    }
                    if {$direction eq "INPUT" && $io eq "INPUT"} {
                        lappend next [[$inst findITerm Y] getNet]
                    } elseif {$direction eq "OUTPUT" && $io eq "OUTPUT"} {
                        lappend next [[$inst findITerm A] getNet]
                    } else {
                        continue
                    }
                    dict set cells [$inst getName] $inst
                }
            }
            set front $next
        }
    }
    return [dict values $cells]
}

proc hold_port_paths {} {
    global keep_port_paths
    if {!$keep_port_paths} {
        return
    }
    set cells [port_path_cells]
    foreach inst $cells {
        $inst setDoNotTouch 1
    }
    puts "power: [llength $cells] cells on port paths held as they stand"
}

# Take the hold buffers off the scan links: chains of hold cells that end only on SI pins or scan outputs.
# The SI pins of the links so joined again are left in ::relinked_pins.
proc remove_scan_padding {} {
    global rebuild_scan_padding
    if {!$rebuild_scan_padding} {
        return
    }
    set names {}
    set ::relinked_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match hold* [$inst getName]] || [$inst isDoNotTouch]} {
            continue
        }
        set ends [through_buffers [[$inst findITerm Y] getNet] forward]
        if {[llength $ends] == 0} {
            continue
        }
        set scan 1
        foreach end $ends {
            if {[$end getTypeName] eq "dbBTerm"} {
                if {![string match scan_out* [$end getName]]} {
                    set scan 0
                }
            } elseif {[[$end getMTerm] getName] ne "SI"} {
                set scan 0
            }
        }
        # A link from a register that drives an output keeps its padding, which shields the output's path
        # from the link's wire, so that the lane's clock-to-output stays as released
        foreach source [through_buffers [[$inst findITerm A] getNet] back] {
            if {[$source getTypeName] eq "dbITerm" && [flop_reaches_port [$source getInst]]} {
                set scan 0
            }
        }
        if {$scan} {
            lappend names [$inst getName]
            foreach end $ends {
                if {[$end getTypeName] eq "dbITerm"} {
                    lappend ::relinked_pins $end
                }
            }
        }
    }
    if {[llength $names] == 0} {
        stop_flow "no hold buffers found on the scan links"
    }
    remove_buffers {*}$names
    puts "power: [llength $names] hold buffers taken off the scan links"
}
