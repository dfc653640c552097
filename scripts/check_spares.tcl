# Spare cell check

set started [clock seconds]

# Group contents and the tie of each gate's inputs
set spare_cells {
    tiehi TIEHIx1_ASAP7_75t_L  {}
    tielo TIELOx1_ASAP7_75t_L  {}
    flop  SDFHx1_ASAP7_75t_L   {}
    xnor  XNOR2x1_ASAP7_75t_L  lo
    buf   BUFx4_ASAP7_75t_L    lo
    inv0  INVx2_ASAP7_75t_L    lo
    inv1  INVx2_ASAP7_75t_L    lo
    nand0 NAND2x1_ASAP7_75t_L  hi
    nand1 NAND2x1_ASAP7_75t_L  hi
    nor0  NOR2x1_ASAP7_75t_L   lo
    nor1  NOR2x1_ASAP7_75t_L   lo
    aoi22 AOI22x1_ASAP7_75t_L  hi
    oai22 OAI22x1_ASAP7_75t_L  lo
}
set group_names {
    twe_lane {^core\d+$}
    holm_twe {^(west_ring_clk|west_clk|band\d+|center\d+|north\d+)$}
}

# Limits in um
set max_width 8.0
set max_height 1.1
set sample_step 0.54
set block_clearance 1.08
set reach_twe_lane 20.0
set reach_south 30.0
set reach_north 40.0
set west_length 27.0
set neighbours 8
set lane_flop_limit 36

# Cells that a clock, scan or scan enable path passes through
# Repair builds the scan_en tree with inverter pairs, so SE is traced through inverters too and
# must pass an even number of them.
set repeater_cells {^(BUF|HB|INV|CKINV)}

set faults {}
proc fault {item message} {
    global faults
    dict lappend faults $item $message
    set count [llength [dict get $faults $item]]
    if {$count <= 10} {
        puts "spares: fault: $message"
    } elseif {$count == 11} {
        puts "spares: fault: further $item faults left out"
    }
}

proc verdict {summary} {
    global faults
    set count 0
    set firsts {}
    dict for {item messages} $faults {
        incr count [llength $messages]
        lappend firsts [lindex $messages 0]
    }
    puts "spares: check took [expr {[clock seconds] - $::started}] s"
    if {$count == 0} {
        puts "spares: PASS, $summary"
        exit 0
    }
    puts "spares: FAIL, $count fault[expr {$count == 1 ? "" : "s"}], [join $firsts {; }]"
    exit 1
}

proc stop {message} {
    fault run $message
    verdict ""
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc position {x y} {
    format "(%.2f, %.2f)" [um $x] [um $y]
}

proc box_of {object} {
    set box [$object getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc center_of {box} {
    lassign $box x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# Find a net's driver behind buffers and inverters
# The top's scan_en reaches its far corners through more than 30 buffers, so the depth is bounded
# only against loops.
proc source_of {net} {
    global repeater_cells
    set inverters 0
    for {set depth 0} {$depth < 1000 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list $bterm $inverters]
            }
        }
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                lappend drivers $iterm
            }
        }
        if {[llength $drivers] != 1} {
            return [list "" $inverters]
        }
        set driver [lindex $drivers 0]
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set input [$inst findITerm A]
        if {![regexp $repeater_cells $master] || $input eq "NULL"} {
            return [list $driver $inverters]
        }
        if {[regexp {^(INV|CKINV)} $master]} {
            incr inverters
        }
        set net [$input getNet]
    }
    return [list "" $inverters]
}

# Find the port and clock gates behind a clock pin
# Results are kept by net, since a leaf of the tree feeds many registers.
set clock_sources {}
proc clock_source {iterm} {
    global clock_sources
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return [list "" 0 "no net"]
    }
    set key [$net getName]
    if {[dict exists $clock_sources $key]} {
        return [dict get $clock_sources $key]
    }
    set gates 0
    set result ""
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [lindex [source_of $net] 0]
        if {$driver eq ""} {
            set result [list "" $gates "no single driver"]
            break
        }
        if {[$driver getTypeName] eq "dbBTerm"} {
            set result [list [$driver getName] $gates ""]
            break
        }
        set inst [$driver getInst]
        if {![regexp {^ICG} [[$inst getMaster] getName]] || [$inst findITerm CLK] eq "NULL"} {
            set result [list "" $gates "[$inst getName] ([[$inst getMaster] getName])"]
            break
        }
        incr gates
        set net [[$inst findITerm CLK] getNet]
    }
    if {$result eq ""} {
        set result [list "" $gates "more than 8 clock gates"]
    }
    dict set clock_sources $key $result
    return $result
}

# Find the scan pins that a net reaches
proc scan_sinks {net} {
    global repeater_cells
    set sinks {}
    set nets [list $net]
    for {set depth 0} {$depth < 1000 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    lappend sinks $bterm
                }
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set pin [[$iterm getMTerm] getName]
                if {($pin eq "SI" && [$master isSequential]) || ([$master isBlock] && [string match scan_in* $pin])} {
                    lappend sinks $iterm
                } elseif {$pin eq "A" && [regexp $repeater_cells [$master getName]] && [$inst findITerm Y] ne "NULL"} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend next $output
                    }
                }
            }
        }
        set nets $next
    }
    return $sinks
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc main {} {
    global spare_cells group_names max_width max_height sample_step block_clearance neighbours
    global reach_twe_lane reach_south reach_north west_length lane_flop_limit

    # Read the database
    foreach name {DB LEVEL} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            stop "$name is not set"
        }
    }
    set database $::env(DB)
    set level $::env(LEVEL)
    if {![dict exists $group_names $level]} {
        stop "LEVEL is $level, not twe_lane or holm_twe"
    }
    if {![file isfile $database] || ![file readable $database]} {
        stop "missing database $database"
    }
    read_db $database
    set block [ord::get_db_block]
    if {$block eq "NULL" || $block eq ""} {
        stop "no block in $database"
    }
    if {[$block getName] ne $level} {
        stop "$database holds [$block getName], not $level"
    }
    set ::dbu [$block getDbUnitsPerMicron]
    set area [$block getCoreArea]
    set core [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
    set rows {}
    foreach row [$block getRows] {
        lappend rows [box_of $row]
    }
    if {[llength $rows] == 0} {
        stop "$database has no rows"
    }
    set row_height [expr {[lindex $rows 0 3] - [lindex $rows 0 1]}]
    puts [format "spares: %s from %s, %d rows, core %.2f x %.2f um" $level $database [llength $rows] \
        [um [expr {[lindex $core 2] - [lindex $core 0]}]] [um [expr {[lindex $core 3] - [lindex $core 1]}]]]

    # Collect the groups
    set roles {}
    foreach {role cell tie} $spare_cells {
        dict set roles $role $cell
    }
    set groups {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} {
            continue
        }
        if {![regexp {^spare_(.+)_([a-z0-9]+)$} $name -> group role] || ![dict exists $roles $role]
            || ![regexp [dict get $group_names $level] $group]} {
            fault groups "$name is a stray spare cell"
            continue
        }
        dict set groups $group $role $inst
    }
    set groups [lsort -stride 2 -index 0 $groups]
    if {[dict size $groups] == 0} {
        fault groups "no spare group in $level"
    }

    # Check each group's roles and masters
    set whole {}
    set flops {}
    dict for {group members} $groups {
        set complete 1
        dict for {role cell} $roles {
            if {![dict exists $members $role]} {
                fault groups "group $group lacks $role"
                set complete 0
            } elseif {[[[dict get $members $role] getMaster] getName] ne $cell} {
                fault groups "spare_${group}_$role is [[[dict get $members $role] getMaster] getName], not $cell"
                set complete 0
            }
        }
        if {$complete} {
            lappend whole $group
        }
        if {[dict exists $members flop] && [[[dict get $members flop] getMaster] getName] eq [dict get $roles flop]} {
            dict set flops $group [dict get $members flop]
        }
    }
    puts "spares: [dict size $groups] groups, [llength $whole] of them whole with [dict size $roles] cells"

    # Check placement, core and group size
    # Two ASAP7 rows are 0.54 um high, so two abutting rows limit the height before 1.1 um does.
    set height_limit [expr {min(round($max_height * $::dbu), 2 * $row_height)}]
    set width_limit [expr {round($max_width * $::dbu)}]
    lassign $core core_x0 core_y0 core_x1 core_y1
    set widest 0
    set highest 0
    set group_boxes {}
    dict for {group members} $groups {
        set box ""
        dict for {role inst} $members {
            set status [$inst getPlacementStatus]
            if {$status ni {PLACED FIRM LOCKED FIXED}} {
                fault placed "[$inst getName] is $status"
                continue
            }
            lassign [box_of $inst] x0 y0 x1 y1
            if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
                fault placed "[$inst getName] at [position $x0 $y0] is outside the core"
            }
            if {$box eq ""} {
                set box [list $x0 $y0 $x1 $y1]
            } else {
                set box [list [expr {min($x0, [lindex $box 0])}] [expr {min($y0, [lindex $box 1])}] \
                    [expr {max($x1, [lindex $box 2])}] [expr {max($y1, [lindex $box 3])}]]
            }
        }
        if {$box eq ""} {
            continue
        }
        dict set group_boxes $group $box
        lassign $box x0 y0 x1 y1
        set widest [expr {max($widest, $x1 - $x0)}]
        set highest [expr {max($highest, $y1 - $y0)}]
        if {$x1 - $x0 > $width_limit || $y1 - $y0 > $height_limit} {
            fault placed [format "group %s spreads over %.2f x %.2f um, over %.2f x %.2f um" $group \
                [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]] [um $width_limit] [um $height_limit]]
        }
    }
    puts [format "spares: groups at most %.2f x %.2f um, limit %.2f x %.2f um" [um $widest] [um $highest] \
        [um $width_limit] [um $height_limit]]

    # Check the ties, the flop's D and the open gate outputs
    dict for {group members} $groups {
        foreach tie {hi lo} role {tiehi tielo} pin {H L} {
            set net [$block findNet spare_${group}_$tie]
            if {$net eq "NULL"} {
                fault tied "net spare_${group}_$tie is missing"
                continue
            }
            set drivers {}
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                    lappend drivers [pin_name $iterm]
                }
            }
            foreach bterm [$net getBTerms] {
                lappend drivers "port [$bterm getName]"
            }
            if {$drivers ne [list spare_${group}_$role/$pin]} {
                fault tied "spare_${group}_$tie is driven by [expr {[llength $drivers] ? [join $drivers {, }] : "nothing"}], not spare_${group}_$role/$pin"
            }
        }
        foreach {role cell tie} $spare_cells {
            if {![dict exists $members $role]} {
                continue
            }
            set inst [dict get $members $role]
            if {$role eq "flop"} {
                set inputs [list [$inst findITerm D]]
                set tie lo
            } elseif {$tie ne ""} {
                set inputs {}
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                        lappend inputs $iterm
                    }
                }
            } else {
                continue
            }
            foreach iterm $inputs {
                if {$iterm eq "NULL"} {
                    fault tied "[$inst getName] has no pin D"
                    continue
                }
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    fault tied "[pin_name $iterm] is on no net"
                } elseif {[$net getName] ne "spare_${group}_$tie"} {
                    fault tied "[pin_name $iterm] is on [$net getName], not spare_${group}_$tie"
                }
            }
            if {$role eq "flop"} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || $net eq "NULL"} {
                    continue
                }
                set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
                if {$loads > 0} {
                    fault tied "[pin_name $iterm] drives [$net getName] with $loads load[expr {$loads == 1 ? "" : "s"}]"
                }
            }
        }
    }
    puts "spares: tie nets, gate inputs, flop D pins and gate outputs checked"

    # Check dont_touch on the gates and ties
    set kept 0
    dict for {group members} $groups {
        dict for {role inst} $members {
            if {$role eq "flop"} {
                continue
            }
            if {[$inst isDoNotTouch]} {
                incr kept
            } else {
                fault dont_touch "[$inst getName] has no dont_touch"
            }
        }
    }
    puts "spares: $kept gates and ties with dont_touch"

    # Collect the registers and their clocks
    set registers {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [string match spare_* [$inst getName]]} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL"} {
            continue
        }
        lassign [clock_source $clock_pin] port gates reason
        if {$port eq ""} {
            fault clock "no clock port found behind [$inst getName], stopped at $reason"
            continue
        }
        lappend registers [list {*}[center_of [box_of $inst]] $port]
    }
    set register_clocks {}
    foreach register $registers {
        dict incr register_clocks [lindex $register 2]
    }
    puts "spares: [llength $registers] registers, on [join [lmap {clock count} $register_clocks {string cat "$clock $count"}] {, }]"

    # Check each flop's clock against its nearest registers
    set agreed 0
    set flop_clocks {}
    dict for {group flop} $flops {
        set clock_pin [$flop findITerm CLK]
        lassign [clock_source $clock_pin] port gates reason
        if {$port eq ""} {
            fault clock "no clock port found behind [$flop getName], stopped at $reason"
            continue
        }
        dict set flop_clocks $group $port
        if {$gates > 0} {
            fault clock "[$flop getName] is on $port behind $gates clock gate[expr {$gates == 1 ? "" : "s"}]"
        }
        lassign [center_of [box_of $flop]] x y
        set ranked [lmap register $registers {
            lassign $register rx ry clock
            list [expr {abs($rx - $x) + abs($ry - $y)}] $clock
        }]
        set votes {}
        foreach pair [lrange [lsort -integer -index 0 $ranked] 0 [expr {$neighbours - 1}]] {
            dict incr votes [lindex $pair 1]
        }
        set most [tcl::mathfunc::max 0 {*}[dict values $votes]]
        if {![dict exists $votes $port] || [dict get $votes $port] < $most} {
            set word [join [lmap {clock count} $votes {string cat "$count on $clock"}] {, }]
            fault clock "[$flop getName] is on $port, its $neighbours nearest registers $word"
        } elseif {$gates == 0} {
            incr agreed
        }
    }
    set flop_counts {}
    dict for {group clock} $flop_clocks {
        dict incr flop_counts $clock
    }
    set flop_words [join [lmap {clock count} $flop_counts {string cat "$clock $count"}] {, }]
    if {$flop_words eq ""} {
        set flop_words none
    }
    puts "spares: [dict size $flop_clocks] flops traced to their clock ports, $agreed ungated and on their nearest registers' clock: $flop_words"

    # Check each flop's scan enable and chain links
    set scan_enable [$block findBTerm scan_en]
    if {$scan_enable eq "NULL"} {
        fault chain "no scan_en port"
    }
    set linked 0
    dict for {group flop} $flops {
        set name [$flop getName]
        set links 0
        set enable [$flop findITerm SE]
        lassign [source_of [$enable getNet]] driver inverters
        if {$driver eq "" || $driver ne $scan_enable} {
            fault chain "$name/SE is not on scan_en through buffers"
        } elseif {$inverters % 2} {
            fault chain "$name/SE is on scan_en through $inverters inverters"
        } else {
            incr links
        }
        set output [[$flop findITerm QN] getNet]
        set sinks [expr {$output eq "NULL" ? {} : [scan_sinks $output]}]
        set own [$flop findITerm SI]
        if {[llength $sinks] == 0} {
            fault chain "$name/QN reaches no scan input or scan_out port"
        } elseif {$own in $sinks} {
            fault chain "$name/QN reaches its own SI"
        } else {
            incr links
        }
        set input [$own getNet]
        set driver [expr {$input eq "NULL" ? "" : [lindex [source_of $input] 0]}]
        if {$driver eq ""} {
            fault chain "$name/SI is driven by no scan flop or scan_in port"
        } elseif {[$driver getTypeName] eq "dbBTerm"} {
            if {[string match scan_in* [$driver getName]]} {
                incr links
            } else {
                fault chain "$name/SI is driven by port [$driver getName]"
            }
        } else {
            set source [$driver getInst]
            set pin [[$driver getMTerm] getName]
            if {$source eq $flop} {
                fault chain "$name/SI is driven by its own QN"
            } elseif {($pin eq "QN" && [[$source getMaster] isSequential]) || ([[$source getMaster] isBlock] && [string match scan_out* $pin])} {
                incr links
            } else {
                fault chain "$name/SI is driven by [pin_name $driver]"
            }
        }
        if {$links == 3} {
            incr linked
        }
    }
    puts "spares: $linked flops on scan_en and linked into a chain"

    # Collect the blocks and blockages
    set blocks {}
    set lanes {}
    set rams {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [box_of $inst]
            lappend blocks [list {*}$box [$inst getName]]
            if {[[$inst getMaster] getName] eq "twe_lane"} {
                lappend lanes $box
            } else {
                lappend rams $box
            }
        }
    }
    set blockages {}
    foreach blockage [$block getBlockages] {
        lappend blockages [box_of $blockage]
    }

    # Sort the rows into regions
    set row_regions {}
    if {$level eq "twe_lane"} {
        set limits [dict create lane $reach_twe_lane]
        foreach row $rows {
            lappend row_regions [list $row lane]
        }
    } else {
        if {[llength $lanes] == 0 || [llength $rams] == 0} {
            stop "the top holds [llength $lanes] lanes and [llength $rams] other blocks"
        }
        set ram_bottom [tcl::mathfunc::min {*}[lmap box $rams {lindex $box 1}]]
        set ram_top [tcl::mathfunc::max {*}[lmap box $rams {lindex $box 3}]]
        set limits [dict create south $reach_south north $reach_north]
        foreach row $rows {
            lassign $row x0 y0 x1 y1
            if {$y1 <= $ram_bottom} {
                lappend row_regions [list $row south]
            } elseif {$y0 >= $ram_top} {
                lappend row_regions [list $row north]
            } else {
                lappend row_regions [list $row outside]
            }
        }
        puts [format "spares: south region below %.2f um, north region above %.2f um" [um $ram_bottom] [um $ram_top]]
    }

    # Sample the rows and measure to the nearest whole group
    set centers {}
    foreach group $whole {
        lappend centers [list {*}[center_of [dict get $group_boxes $group]] $group]
    }
    set centers [lsort -integer -index 0 $centers]
    set keep_outs [concat $blockages [lmap box $blocks {lrange $box 0 3}]]
    set step [expr {round($sample_step * $::dbu)}]
    set results {}
    foreach pair $row_regions {
        lassign $pair row region
        lassign $row x0 y0 x1 y1
        set y [expr {($y0 + $y1) / 2}]

        # Merge the keep-outs across the row's middle
        set spans {}
        foreach box $keep_outs {
            lassign $box a0 b0 a1 b1
            if {$b0 <= $y && $y <= $b1 && $a0 <= $x1 && $x0 <= $a1} {
                lappend spans [list $a0 $a1]
            }
        }
        set merged {}
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span a0 a1
            if {[llength $merged] > 0 && $a0 <= [lindex $merged end 1]} {
                lset merged end 1 [expr {max($a1, [lindex $merged end 1])}]
            } else {
                lappend merged $span
            }
        }

        # Take each step and the row's end outside the keep-outs
        set xs {}
        set index 0
        for {set x $x0} {$x <= $x1} {incr x $step} {
            lappend xs $x
        }
        if {[lindex $xs end] != $x1} {
            lappend xs $x1
        }
        set free {}
        foreach x $xs {
            while {$index < [llength $merged] && [lindex $merged $index 1] < $x} {
                incr index
            }
            if {$index >= [llength $merged] || $x < [lindex $merged $index 0]} {
                lappend free $x
            }
        }
        if {[llength $free] == 0} {
            continue
        }
        if {![dict exists $results $region]} {
            dict set results $region [dict create positions 0 over 0 worst -1 at "" nearest ""]
        }
        dict set results $region positions [expr {[dict get $results $region positions] + [llength $free]}]
        if {[llength $centers] == 0} {
            continue
        }

        # Sweep both ways for the nearest center
        set west {}
        set best ""
        set best_group ""
        set next 0
        foreach x $free {
            while {$next < [llength $centers] && [lindex $centers $next 0] <= $x} {
                lassign [lindex $centers $next] cx cy group
                set value [expr {abs($y - $cy) - $cx}]
                if {$best eq "" || $value < $best} {
                    set best $value
                    set best_group $group
                }
                incr next
            }
            lappend west [expr {$best eq "" ? "" : $x + $best}] $best_group
        }
        set best ""
        set best_group ""
        set next [expr {[llength $centers] - 1}]
        set limit [expr {[dict exists $limits $region] ? round([dict get $limits $region] * $::dbu) : 0}]
        set over [dict get $results $region over]
        set worst [dict get $results $region worst]
        for {set i [expr {[llength $free] - 1}]} {$i >= 0} {incr i -1} {
            set x [lindex $free $i]
            while {$next >= 0 && [lindex $centers $next 0] >= $x} {
                lassign [lindex $centers $next] cx cy group
                set value [expr {abs($y - $cy) + $cx}]
                if {$best eq "" || $value < $best} {
                    set best $value
                    set best_group $group
                }
                incr next -1
            }
            lassign [lrange $west [expr {2 * $i}] [expr {2 * $i + 1}]] distance nearest
            if {$best ne "" && ($distance eq "" || $best - $x < $distance)} {
                set distance [expr {$best - $x}]
                set nearest $best_group
            }
            if {$distance > $limit} {
                incr over
            }
            if {$distance > $worst} {
                set worst $distance
                dict set results $region at [position $x $y]
                dict set results $region nearest $nearest
            }
        }
        dict set results $region over $over
        dict set results $region worst $worst
    }
    set worst_words {}
    dict for {region limit} $limits {
        if {![dict exists $results $region]} {
            fault distance "no free row position in the $region region"
            continue
        }
        set result [dict get $results $region]
        if {[llength $centers] == 0} {
            fault distance "no whole group to measure the $region region from"
            continue
        }
        set worst [um [dict get $result worst]]
        puts [format "spares: %s region: worst distance %.2f um at %s from %s, limit %.0f um, %d positions" $region \
            $worst [dict get $result at] [dict get $result nearest] $limit [dict get $result positions]]
        lappend worst_words [format "%s %.2f of %.0f um" $region $worst $limit]
        if {[dict get $result over] > 0} {
            fault distance [format "%d positions of the %s region over %.0f um, worst %.2f um at %s from %s" \
                [dict get $result over] $region $limit $worst [dict get $result at] [dict get $result nearest]]
        }
    }
    if {[dict exists $results outside]} {
        set result [dict get $results outside]
        fault distance [format "%d row positions outside every region, farthest %.2f um at %s from %s" \
            [dict get $result positions] [um [dict get $result worst]] [dict get $result at] [dict get $result nearest]]
    }

    # Check the band's west end for a group on each clock
    if {$level eq "holm_twe"} {
        set lowest [lindex [lsort -integer -index 1 [lsort -integer -index 0 $rows]] 0]
        set west_x [lindex $lowest 0]
        set east_x [expr {$west_x + round($west_length * $::dbu)}]
        set west_groups {}
        foreach group $whole {
            lassign [dict get $group_boxes $group] x0 y0 x1 y1
            if {$x0 >= $west_x && $x1 <= $east_x && $y1 <= $ram_bottom} {
                lappend west_groups $group
            }
        }
        set west_clocks [lmap group $west_groups {
            expr {[dict exists $flop_clocks $group] ? [dict get $flop_clocks $group] : "none"}
        }]
        puts [format "spares: west end to %.2f um: %s" [um $east_x] \
            [join [lmap group $west_groups clock $west_clocks {string cat "$group on $clock"}] {, }]]
        if {[llength $west_groups] < 2} {
            fault west "[llength $west_groups] whole groups within $west_length um of the band's west end, not 2"
        }
        foreach clock {clk ring_clk} {
            if {$clock ni $west_clocks} {
                fault west "no flop on $clock within $west_length um of the band's west end"
            }
        }
    }

    # Check the keep-outs
    set clearance [expr {round($block_clearance * $::dbu)}]
    set nearest_block ""
    dict for {group members} $groups {
        dict for {role inst} $members {
            lassign [box_of $inst] x0 y0 x1 y1
            foreach box $blockages {
                lassign $box a0 b0 a1 b1
                if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
                    fault keep_out "[$inst getName] overlaps the blockage at [position $a0 $b0]"
                }
            }
            foreach box $blocks {
                lassign $box a0 b0 a1 b1 name
                set gap [expr {max($a0 - $x1, $x0 - $a1, $b0 - $y1, $y0 - $b1)}]
                if {$nearest_block eq "" || $gap < [lindex $nearest_block 0]} {
                    set nearest_block [list $gap [$inst getName] $name]
                }
                if {$gap < $clearance} {
                    fault keep_out [format "%s is %.2f um from %s" [$inst getName] [um [expr {max($gap, 0)}]] $name]
                }
            }
        }
    }
    if {$nearest_block ne ""} {
        lassign $nearest_block gap name block_name
        puts [format "spares: keep-outs checked, nearest to a block %s, %.2f um from %s" $name [um $gap] $block_name]
    } else {
        puts "spares: keep-outs checked, [llength $blockages] blockages and no blocks"
    }

    # Count the groups and flops
    set flop_total [tcl::mathop::+ 0 {*}[dict values $flop_counts]]
    puts "spares: [dict size $groups] groups, $flop_total flops by clock: $flop_words"
    if {$level eq "twe_lane" && $flop_total > $lane_flop_limit} {
        fault count "$flop_total spare flops in the lane, over $lane_flop_limit"
    }
    verdict "[dict size $groups] groups, $flop_total flops ($flop_words), worst distance [join $worst_words {, }]"
}

if {[catch {main} message options]} {
    puts [dict get $options -errorinfo]
    stop "the check stopped on an error: [lindex [split $message \n] 0]"
}
