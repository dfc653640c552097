# Top-level procedures

# Read the SRAM view and the lane view of one corner
# The SRAM has a typical view only, and the constraints derate it for the other corners.
proc read_top_blocks {corner} {
    read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
    set view [regsub {_SS\.lib$} $::env(LANE_LIB) _$corner.lib]
    if {![file exists $view]} {
        stop_flow "no $corner view of the lane at $view"
    }
    read_liberty -corner $corner $view
}

# Take each SRAM clock pin off its net, and return the pins with their nets
proc detach_ram_clocks {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
            continue
        }
        set iterm [$inst findITerm clk]
        lappend pins $iterm [$iterm getNet]
        $iterm disconnect
    }
    return $pins
}

# Return the net at the head of the buffer chain that drives a net
proc tree_source_net {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Hang each SRAM clock pin on the register tree
# Each SRAM gets a buffer of its own beside its clock pin, driven by the net that feeds the nearest leaf
# buffer, so that its clock arrives with the registers of that leaf. The pin's 25 fF would slow a leaf.
# Only leaves whose chain goes back to the SRAM's own clock net qualify, because a leaf behind a clock
# gate would clock the SRAM only while that gate is enabled.
proc attach_ram_clocks {pins} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Find the leaf buffers, those that drive register clock pins
    set leaves {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ne "CLK" || [set net [$iterm getNet]] eq "NULL"} {
                continue
            }
            foreach driver [$net getITerms] {
                if {[[$driver getMTerm] getIoType] eq "OUTPUT" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
                    dict set leaves [[$driver getInst] getName] [$driver getInst]
                }
            }
        }
    }

    foreach {iterm net} $pins {
        set inst [$iterm getInst]
        set pin [$iterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]

        # Find the nearest leaf buffer
        set nearest ""
        set best 0
        foreach candidate [dict values $leaves] {
            if {[tree_source_net [[$candidate findITerm A] getNet]] ne $net} {
                continue
            }
            lassign [$candidate getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $candidate
                set best $distance
            }
        }
        if {$nearest eq ""} {
            stop_flow "no leaf buffer on the tree of [$net getName] found for [$inst getName]"
        }

        # Drive the pin from the leaf's own input, through a buffer just outside the pin edge
        $iterm connect [[$nearest findITerm A] getNet]
        set side [expr {$pin_x < [[$inst getBBox] xCenter] ? -1.0 : 1.0}]
        set location [list [expr {double($pin_x) / $dbu + $side * 1.5}] [expr {double($pin_y) / $dbu}]]
        set name [string map {. _ / _} [$inst getName]]
        insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [list [$inst getName]/clk] -location $location \
            -buffer_name ${name}_clock -net_name ${name}_clock
        puts [format "cts: [$inst getName] clocked beside leaf [$nearest getName], %.1f um away" [expr {double($best) / $dbu}]]
    }
}

# Give a clock a buffer at its port if the tree builder left its registers on the port net
proc buffer_small_clock {clock} {
    set net [[[ord::get_db_block] findBTerm $clock] getNet]
    foreach load [$net getITerms] {
        if {[[$load getMTerm] getName] eq "CLK"} {
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -buffer_name ${clock}_root -net_name ${clock}_root
            puts "cts: $clock had no tree, buffered at its port"
            return
        }
    }
}

# Return the latest rising clock arrival at a pin in one corner, or nothing
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner $pin}
    if {[regexp {\(clk \^\) r [-\d.]+:([-\d.]+)} $text -> arrival]} {
        return $arrival
    }
    return ""
}

# Clock the launching registers of failing output paths earlier
# Such a register is moved up the tree, one buffer at a time, to the first net that arrives the miss
# and a margin earlier, and gets a buffer of its own there. The reset register that gates tb_ready
# for all lanes drives ports up to 400 um away and takes this useful skew.
proc advance_output_launches {margin} {
    set block [ord::get_db_block]
    set registers {}
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -slack_max 0] {
        set endpoint [get_full_name [get_property $path endpoint]]
        set start [get_property $path startpoint]
        if {[$block findBTerm $endpoint] eq "NULL" || [get_property $start is_port]} {
            continue
        }
        set name [get_full_name [get_cells -of_objects $start]]
        set slack [get_property $path slack]
        if {![dict exists $registers $name] || $slack < [dict get $registers $name]} {
            dict set registers $name $slack
        }
    }
    dict for {name slack} $registers {
        set inst [$block findInst $name]
        set clock_pin [$inst findITerm CLK]
        set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
        set target [expr {$arrival + $slack - $margin}]
        set net [$clock_pin getNet]
        set levels 0
        while 1 {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
                break
            }
            set net [[$driver findITerm A] getNet]
            incr levels
            if {[get_property [get_pins [$driver getName]/A] arrival_max_rise] <= $target} {
                break
            }
        }
        $clock_pin disconnect
        $clock_pin connect $net
        lassign [$inst getLocation] x y
        set dbu [$block getDbUnitsPerMicron]
        set label [string map {. _ / _ [ _ ] _ $ _} $name]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $name/CLK] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name ${label}_early -net_name ${label}_early
        puts [format "cts: %s missed an output by %.1f ps, clocked %d tree levels earlier" $name [expr {-$slack}] $levels]
    }
}

# Report the clock arrival at the registers that capture some input ports, against the mean of all registers
# Each arrival is midway between early and late, as the port budgets count it. Without a corner the session's
# only corner is taken.
proc report_port_registers {label ports corner} {
    set scene [expr {$corner eq "" ? {} : [list -scene $corner]}]
    set offsets {}
    foreach path [find_timing_paths -path_delay min -from [get_ports $ports] -group_path_count 100000 -endpoint_path_count 1] {
        set cell [get_cells -of_objects [get_property $path endpoint]]
        if {[get_property $cell is_macro]} {
            continue
        }
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {[llength $clock_pin] == 0} {
            continue
        }
        with_output_to_variable text {report_arrival {*}$scene $clock_pin}
        if {[regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
            dict set offsets [get_full_name $cell] [expr {($early + $late) / 2}]
        }
    }
    if {[dict size $offsets] == 0} {
        stop_flow "no register captures the ports $ports"
    }
    set mean [mean_clock_arrival clk $corner]
    set values [lsort -real [dict values $offsets]]
    puts [format "port registers: %d %s registers clocked %.1f to %.1f ps at %s, mean of all registers %.1f ps" \
        [dict size $offsets] $label [lindex $values 0] [lindex $values end] \
        [expr {$corner eq "" ? "the session's corner" : $corner}] $mean]
}

# Report the clock arrival at the lane and SRAM clock pins
proc report_block_clocks {} {
    foreach corner {SS FF} {
        set lanes {}
        set rams {}
        foreach pin [get_pins -hierarchical */clk] {
            set arrival [clock_arrival $pin $corner]
            if {$arrival eq ""} {
                continue
            }
            set cell [get_property [get_cells -of_objects $pin] ref_name]
            if {$cell eq "twe_lane"} {
                lappend lanes $arrival
            } elseif {$cell eq "fakeram_256x128"} {
                lappend rams $arrival
            }
        }
        puts [format "cts: %s clock at lane pins %s, at SRAM pins %s ps" $corner [range_text $lanes] [range_text $rams]]
    }
}

proc range_text {values} {
    if {[llength $values] == 0} {
        return "none"
    }
    set values [lsort -real $values]
    return [format "%.1f to %.1f" [lindex $values 0] [lindex $values end]]
}

# Keep a share of each routing layer of the top from the global router
# M2 keeps more, since the small gates of the merge chains take most of its tracks for their pins.
# Placement reads the same shares, so that it makes room for the wires where the router will need it.
proc set_top_route_adjustments {} {
    set_global_routing_layer_adjustment M2-M7 0.2
    set_global_routing_layer_adjustment M2 0.4
}
