# Spare cell groups

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level $::env(LEVEL)

# Group contents in LVT, the base flavor and that of every flop
# Gate inputs go to a tie cell of the group, the NAND and AOI inputs high and the rest low.
set spare_cells {
    tiehi TIEHIx1_ASAP7_75t_L  {}
    tielo TIELOx1_ASAP7_75t_L  {}
    flop  SDFHx1_ASAP7_75t_L   lo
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
set spare_rows {{tiehi tielo flop xnor buf} {inv0 inv1 nand0 nand1 nor0 nor1 aoi22 oai22}}

# Distance from any row position to a whole group, less a margin for the group's own size
set spare_margin 2.5
set spare_reach_twe_lane 20.0
set spare_reach_south 30.0
set spare_reach_north 40.0
set spare_west_length 27.0
set spare_neighbours 8

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Find the clock port behind a clock pin, through buffers, inverters and clock gates
proc spare_clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 24 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[[$pin getMTerm] getIoType] eq "OUTPUT"} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Collect the placed registers with their clocks
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
        continue
    }
    set root [spare_clock_root $clock_pin]
    if {$root eq ""} {
        stop_flow "no clock port found behind [$inst getName]"
    }
    set box [$inst getBBox]
    lappend registers [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $root [$inst getName]]
}

# Take the clock that most of the nearest registers use
proc nearest_clock {x y} {
    global registers spare_neighbours
    set ranked {}
    foreach register $registers {
        lassign $register rx ry root
        lappend ranked [list [expr {abs($rx - $x) + abs($ry - $y)}] $root]
    }
    set votes {}
    foreach pair [lrange [lsort -real -index 0 $ranked] 0 [expr {$spare_neighbours - 1}]] {
        dict incr votes [lindex $pair 1]
    }
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
}

# Collect the rows and the areas that no group may use
# Hard blockages keep channels plain and soft ones keep the SRAM pin channels for hold buffers. The
# north strip's own blockage only lasts through placement and is left out.
set keep_outs {}
foreach blockage [$block getBlockages] {
    if {[info exists north_blockage] && $blockage eq $north_blockage} {
        continue
    }
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $row]
}
set rows [lsort -integer -index 1 $rows]

proc overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            return 1
        }
    }
    return 0
}

# Choose the grid with the fewest groups that keeps every position of a rectangle within reach
proc spare_grid {x0 y0 x1 y1 reach} {
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set best {}
    for {set columns 1} {$columns <= 200} {incr columns} {
        set left [expr {$reach - $width / (2.0 * $columns)}]
        if {$left <= 0} {
            continue
        }
        set lines [expr {max(1, int(ceil($height / (2.0 * $left) - 1e-9)))}]
        set worst [expr {$width / (2.0 * $columns) + $height / (2.0 * $lines)}]
        set key [list [expr {$columns * $lines}] $worst $columns $lines]
        if {$best eq "" || [lindex $key 0] < [lindex $best 0]
            || ([lindex $key 0] == [lindex $best 0] && $worst < [lindex $best 1])} {
            set best $key
        }
    }
    lassign $best count worst columns lines
    set centers {}
    for {set line 0} {$line < $lines} {incr line} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend centers [list [expr {$x0 + ($column + 0.5) * $width / $columns}] [expr {$y0 + ($line + 0.5) * $height / $lines}]]
        }
    }
    puts [format "spares: grid of %d by %d over %.1f x %.1f um, %.1f um at worst" $columns $lines $width $height $worst]
    return $centers
}

# Find two stacked rows and a site for a group near a center, clear of fixed cells and keep-outs
proc find_group_place {cx cy zone_rows widths} {
    global fixed keep_outs taken
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set target_x [expr {round($cx * $dbu)}]
    set target_y [expr {round($cy * $dbu)}]
    set pairs {}
    foreach lower $zone_rows {
        foreach upper $zone_rows {
            if {[lindex $upper 1] != [lindex $lower 3]} {
                continue
            }
            set x0 [expr {max([lindex $lower 0], [lindex $upper 0])}]
            set x1 [expr {min([lindex $lower 2], [lindex $upper 2])}]
            if {$x1 <= $x0} {
                continue
            }
            set away [expr {abs([lindex $lower 3] - $target_y) + max(0, $x0 - $target_x, $target_x - $x1)}]
            lappend pairs [list $away $lower $upper]
        }
    }
    set site_width [[[lindex $zone_rows 0 4] getSite] getWidth]
    foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair -> lower upper
        for {set distance 0} {$distance <= 200} {incr distance} {
            foreach sign [expr {$distance == 0 ? 1 : "1 -1"}] {
                set boxes {}
                set clear 1
                foreach row [list $lower $upper] width [list [lindex $widths 0] [lindex $widths 1]] {
                    lassign $row rx0 ry0 rx1 ry1 row_object
                    set origin [lindex [$row_object getOrigin] 0]
                    set start [expr {$target_x - $width / 2 + $sign * $distance * $site_width}]
                    set start [expr {$origin + round(double($start - $origin) / $site_width) * $site_width}]
                    set box [list $start $ry0 [expr {$start + $width}] $ry1]
                    if {$start < $rx0 || $start + $width > $rx1 || [overlaps $box $fixed] || [overlaps $box $keep_outs] || [overlaps $box $taken]} {
                        set clear 0
                        break
                    }
                    lappend boxes $box
                }
                if {$clear} {
                    return [list $lower $upper [lindex $boxes 0 0] [lindex $boxes 1 0]]
                }
            }
        }
    }
    return ""
}

# Build one group at a center: name, center, rows of its zone, clock or "" for the nearest one
set scan_enable [[$block findBTerm scan_en] getNet]
set taken {}
set spare_groups {}
proc add_group {name cx cy zone_rows clock} {
    global spare_cells spare_rows taken spare_groups scan_enable
    set block [ord::get_db_block]
    set db [ord::get_db]
    set masters {}
    set ties {}
    foreach {role cell tie} $spare_cells {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} {
            stop_flow "spare cell $cell not found"
        }
        dict set masters $role $master
        dict set ties $role $tie
    }
    set widths {}
    foreach line $spare_rows {
        set width 0
        foreach role $line {
            incr width [[dict get $masters $role] getWidth]
        }
        lappend widths $width
    }
    set place [find_group_place $cx $cy $zone_rows $widths]
    if {$place eq ""} {
        stop_flow "no room for spare group $name near [format {%.1f %.1f} $cx $cy]"
    }
    lassign $place lower upper lower_x upper_x

    # Place the cells in two abutting rows, oriented as their rows
    set instances {}
    foreach line $spare_rows row [list $lower $upper] x [list $lower_x $upper_x] {
        lassign $row rx0 ry0 rx1 ry1 row_object
        set start_x $x
        foreach role $line {
            set master [dict get $masters $role]
            set inst [odb::dbInst_create $block $master spare_${name}_$role]
            $inst setOrient [$row_object getOrient]
            $inst setLocation $x $ry0
            $inst setPlacementStatus FIRM
            dict set instances $role $inst
            set x [expr {$x + [$master getWidth]}]
        }
        lappend taken [list $start_x $ry0 $x $ry1]
    }

    # Tie the inputs
    set nets [dict create \
        hi [odb::dbNet_create $block spare_${name}_hi] \
        lo [odb::dbNet_create $block spare_${name}_lo]]
    [[dict get $instances tiehi] findITerm H] connect [dict get $nets hi]
    [[dict get $instances tielo] findITerm L] connect [dict get $nets lo]
    dict for {role inst} $instances {
        set tie [dict get $ties $role]
        if {$role eq "flop" || $tie eq ""} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
                $iterm connect [dict get $nets $tie]
            }
        }
    }

    # Clock the flop as the registers around it, with D low and SE on scan_en
    # The chain stitcher joins SI and QN, so the flop needs no chain work in a later change.
    set flop [dict get $instances flop]
    set box [$flop getBBox]
    if {$clock eq ""} {
        set clock [nearest_clock [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    [$flop findITerm CLK] connect [[$block findBTerm $clock] getNet]
    [$flop findITerm D] connect [dict get $nets lo]
    [$flop findITerm SE] connect $scan_enable

    # Keep the gates and ties from repair, once every pin is joined
    dict for {role inst} $instances {
        if {$role ne "flop"} {
            $inst setDoNotTouch 1
        }
    }
    dict for {tie net} $nets {
        $net setDoNotTouch 1
    }
    lappend spare_groups [list $name $clock]
    return $clock
}

# Bounding box of a list of rows, in microns
proc rows_box {zone_rows} {
    set x0 [lindex $zone_rows 0 0]
    set y0 [lindex $zone_rows 0 1]
    set x1 [lindex $zone_rows 0 2]
    set y1 [lindex $zone_rows 0 3]
    foreach row $zone_rows {
        set x0 [expr {min($x0, [lindex $row 0])}]
        set y0 [expr {min($y0, [lindex $row 1])}]
        set x1 [expr {max($x1, [lindex $row 2])}]
        set y1 [expr {max($y1, [lindex $row 3])}]
    }
    return [list [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
}

if {$level eq "twe_lane"} {

    # Cover the lane's core
    set index 0
    foreach center [spare_grid {*}[rows_box $rows] [expr {$spare_reach_twe_lane - $spare_margin}]] {
        add_group [format core%02d $index] {*}$center $rows ""
        incr index
    }

} else {

    # Find the band, the center's south part and the north rows by the blocks around them
    set lane_bottom ""
    set lane_top ""
    set ram_bottom ""
    set ram_west ""
    set ram_east ""
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set box [$inst getBBox]
        if {$master eq "twe_lane"} {
            set lane_bottom [expr {$lane_bottom eq "" ? [$box yMin] : min($lane_bottom, [$box yMin])}]
            set lane_top [expr {$lane_top eq "" ? [$box yMax] : max($lane_top, [$box yMax])}]
        } elseif {[[$inst getMaster] isBlock]} {
            set ram_bottom [expr {$ram_bottom eq "" ? [$box yMin] : min($ram_bottom, [$box yMin])}]
            set ram_west [expr {$ram_west eq "" ? [$box xMin] : min($ram_west, [$box xMin])}]
            set ram_east [expr {$ram_east eq "" ? [$box xMax] : max($ram_east, [$box xMax])}]
        }
    }
    set band_rows {}
    set center_rows {}
    set north_rows {}
    foreach row $rows {
        lassign $row x0 y0 x1 y1
        if {$y1 <= $lane_bottom} {
            lappend band_rows $row
        } elseif {$y1 <= $ram_bottom && $x0 < $ram_east && $x1 > $ram_west} {
            lappend center_rows $row
        } elseif {$y0 >= $lane_top} {
            lappend north_rows $row
        }
    }
    if {[llength $band_rows] == 0 || [llength $center_rows] == 0 || [llength $north_rows] == 0} {
        stop_flow "band, center or north rows not found"
    }

    # Put two groups in the band's west end, beside the ring node on ring_clk and beside its register side on clk
    lassign [rows_box $band_rows] band_x0 band_y0 band_x1 band_y1
    set west_end [expr {$band_x0 + $spare_west_length}]
    foreach clock {ring_clk clk} {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach register $registers {
            lassign $register rx ry root
            if {$root eq $clock && $rx < $west_end && $ry < $band_y1} {
                set sum_x [expr {$sum_x + $rx}]
                set sum_y [expr {$sum_y + $ry}]
                incr count
            }
        }
        if {$count == 0} {
            stop_flow "no $clock registers in the band's west end"
        }
        set cx [expr {min(max($sum_x / $count, $band_x0 + 3.0), $west_end - 3.0)}]
        set cy [expr {min(max($sum_y / $count, $band_y0 + 1.0), $band_y1 - 1.0)}]
        add_group west_$clock $cx $cy $band_rows $clock
        puts [format "spares: group beside the %s registers of the west end at %.1f %.1f, from %d registers" $clock $cx $cy $count]
    }

    # Cover the rest of the band, the center's south part and the north rows
    set index 0
    foreach center [spare_grid $west_end $band_y0 $band_x1 $band_y1 [expr {$spare_reach_south - $spare_margin}]] {
        add_group [format band%02d $index] {*}$center $band_rows ""
        incr index
    }
    set index 0
    foreach center [spare_grid {*}[rows_box $center_rows] [expr {$spare_reach_south - $spare_margin}]] {
        add_group [format center%02d $index] {*}$center $center_rows ""
        incr index
    }
    set index 0
    foreach center [spare_grid {*}[rows_box $north_rows] [expr {$spare_reach_north - $spare_margin}]] {
        add_group [format north%02d $index] {*}$center $north_rows ""
        incr index
    }
}

set clocks {}
foreach group $spare_groups {
    dict incr clocks [lindex $group 1]
}
puts "spares: [llength $spare_groups] groups of [expr {[llength $spare_cells] / 3}] cells, flops on [join [lmap {clock count} $clocks {format {%s %d} $clock $count}] {, }]"
