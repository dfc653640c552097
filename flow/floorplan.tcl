# Floorplan

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl

# Read layers, cells and blocks
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
if {$::env(LEVEL) eq "holm_twe"} {
    read_lef $platform/lef/fakeram_256x128.lef
    read_lef $::env(LANE_LEF)
}
source $flow_dir/libraries.tcl

set level $::env(LEVEL)
set build $::env(BUILD)

# Silence the pin snapping notes, since every pin is put on a track on purpose
suppress_message PPL 70

# Read the netlist and its constraints
read_verilog $::env(NETLIST)
link_design $level
read_checked_sdc $::env(SDC)
check_constraints $build/2_floorplan_constraints.rpt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
    set site [$library findSite asap7sc7p5t]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set m3_pitch [expr {double([[[ord::get_db_tech] findLayer M3] getPitch]) / $dbu}]
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set tap_width [expr {double([$tap_master getWidth]) / $dbu}]

# Snap a length in microns to a grid
proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}
proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Spread pins over one edge, in list order from west to east or from south to north
# Each pin goes onto a track of its layer, so a mirrored copy of the lane stays on the top's tracks.
proc spread_pins {pins edge layer start end} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set grid [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX]
    if {$edge in {west east}} {
        set grid [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridY]
    }
    set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $dbu}]
    set size [list $width 0.27]
    if {$edge in {west east}} {
        set size [list 0.27 $width]
    }
    set count [llength $pins]
    set step [expr {($end - $start) / max($count, 1)}]
    set index 0
    foreach pin $pins {
        set along [expr {$start + ($index + 0.5) * $step}]
        set track [lindex $grid 0]
        foreach line $grid {
            if {abs($line - $along * $dbu) < abs($track - $along * $dbu)} {
                set track $line
            }
        }
        set along [expr {double($track) / $dbu}]
        switch $edge {
            north {set location [list $along [expr {double([$die yMax]) / $dbu}]]}
            south {set location [list $along [expr {double([$die yMin]) / $dbu}]]}
            west {set location [list [expr {double([$die xMin]) / $dbu}] $along]}
            east {set location [list [expr {double([$die xMax]) / $dbu}] $along]}
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# Expand a bus into its bit names
proc bits {name width {low 0}} {
    set names {}
    for {set bit $low} {$bit < $low + $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# Add to a group the logic that serves it alone
# A combinational cell joins when every load of its output is already in the group, so a cell
# shared with other logic stays free. Returns the number of cells added.
proc add_own_logic {group} {
    set members {}
    foreach inst [$group getInsts] {
        dict set members [$inst getName] 1
    }
    set front [$group getInsts]
    set added 0
    while {[llength $front] > 0} {
        set next {}
        foreach inst $front {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [[$iterm getMTerm] getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                foreach driver [$net getITerms] {
                    set source [$driver getInst]
                    set master [$source getMaster]
                    if {[[$driver getMTerm] getIoType] ne "OUTPUT" || [$master isSequential] || [$master isBlock]
                        || [dict exists $members [$source getName]] || [$source getGroup] ne "NULL"} {
                        continue
                    }
                    set own 1
                    foreach output [$source getITerms] {
                        set output_net [$output getNet]
                        if {[[$output getMTerm] getIoType] ne "OUTPUT" || $output_net eq "NULL"} {
                            continue
                        }
                        if {[llength [$output_net getBTerms]] > 0} {
                            set own 0
                        }
                        foreach load [$output_net getITerms] {
                            if {[$load getInst] ne $source && ![dict exists $members [[$load getInst] getName]]} {
                                set own 0
                            }
                        }
                    }
                    if {$own} {
                        dict set members [$source getName] 1
                        $group addInst $source
                        lappend next $source
                        incr added
                    }
                }
            }
        }
        set front $next
    }
    return $added
}

if {$level eq "twe_lane"} {

    # Size the lane at its utilization with scan flops and taps counted
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavor]} {
            set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
        }
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set core_height [expr {$lane_core_rows * $row_height}]
    set core_width [expr {$cell_area / $lane_utilization / $core_height}]
    set tap_area [expr {$lane_core_rows * (ceil($core_width / $tap_distance) + 2) * $tap_width * $row_height}]
    set core_width [snap_up [expr {($cell_area + $tap_area) / $lane_utilization / $core_height}] [expr {2 * $site_width}]]
    set die_width [expr {$core_width + 2 * $lane_margin}]
    set die_height [expr {$core_height + 2 * $lane_margin}]
    # A grade that keeps the released abstract gives the released die width instead
    if {[info exists ::env(LANE_DIE_WIDTH)]} {
        set die_width $::env(LANE_DIE_WIDTH)
        set core_width [expr {$die_width - 2 * $lane_margin}]
    }
    puts [format "floorplan: lane cells %.0f um2 with scan flops, core %.3f x %.3f um, die %.3f x %.3f um" \
        $cell_area $core_width $core_height $die_width $die_height]

    initialize_floorplan -site asap7sc7p5t \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $lane_margin $lane_margin [expr {$die_width - $lane_margin}] [expr {$die_height - $lane_margin}]]
    source $platform/openRoad/make_tracks.tcl

    source $flow_dir/scan_swap.tcl

    # Insert taps
    tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

    # Put the beat and scan pins on the north edge
    # Each chain's scan pins stand over the middle of its column. The chain ends are timed at the
    # clock in functional operation, so each chain starts and ends next to its own pins.
    set north {}
    set data [bits tb_data 512]
    set columns $lane_chains
    for {set chain 0} {$chain < $columns} {incr chain} {
        set first [expr {$chain * 512 / $columns}]
        set middle [expr {(2 * $chain + 1) * 512 / (2 * $columns)}]
        set last [expr {($chain + 1) * 512 / $columns - 1}]
        set north [concat $north [lrange $data $first [expr {$middle - 1}]] \
            [list "scan_in\[$chain\]" "scan_out\[$chain\]"] [lrange $data $middle $last]]
    }
    set north [concat $north {tb_valid tb_ready scan_en}]
    spread_pins $north north M3 $lane_margin [expr {$die_width - $lane_margin}]

    # Put the drain port on the south edge, with clock and reset in the middle
    set out_pins [concat [bits out_data 512] {out_valid out_push out_push_mask} [bits out_push_rows 5] {out_grant out_grant_mask}]
    set middle [expr {[llength $out_pins] / 2}]
    set south [concat [lrange $out_pins 0 [expr {$middle - 1}]] {rst_n clk} [lrange $out_pins $middle end]]
    spread_pins $south south M3 $lane_margin [expr {$die_width - $lane_margin}]

} else {

    # Measure the blocks
    set lane_master [[ord::get_db] findMaster twe_lane]
    set ram_master [[ord::get_db] findMaster fakeram_256x128]
    set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
    set lane_height [expr {double([$lane_master getHeight]) / $dbu}]
    set ram_width [expr {double([$ram_master getWidth]) / $dbu}]
    set ram_height [expr {double([$ram_master getHeight]) / $dbu}]
    set lane_rows [expr {round(ceil($lane_height / $row_height - 1e-9))}]

    # Find the lanes and the SRAMs
    set lanes {}
    set rams {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $lane_master} {
            regexp {u_lane(\d)$} [$inst getName] -> index
            dict set lanes $index $inst
        } elseif {[$inst getMaster] eq $ram_master} {
            regexp {u_ram_([ab])(\d)} [$inst getName] -> bank index
            dict set rams "$index$bank" $inst
        }
    }
    if {[dict size $lanes] != 8 || [dict size $rams] != 8} {
        stop_flow "expected 8 lanes and 8 SRAMs, found [dict size $lanes] and [dict size $rams]"
    }

    # Size the strip
    # From west to east it holds a channel, lanes 0 to 3, the center, lanes 4 to 7 and a channel.
    if {$lane_channel > $max_lane_channel} {
        stop_flow "channels of $lane_channel um between lanes exceed $max_lane_channel um"
    }
    set pair_width [expr {2 * $ram_width}]
    set center_width [expr {2 * $center_margin + 4 * $pair_width + 5 * $ram_channel}]
    set core_width [snap_up [expr {8 * $lane_width + 9 * $lane_channel + $center_width}] [expr {2 * $site_width}]]
    set core_height [expr {($band_rows + $lane_rows + $north_rows) * $row_height}]
    set die_width [expr {$core_width + 2 * $top_margin}]
    set die_height [expr {$core_height + 2 * $top_margin}]
    puts [format "floorplan: top core %.3f x %.3f um, die %.3f x %.3f um, center %.3f um" \
        $core_width $core_height $die_width $die_height $center_width]

    initialize_floorplan -site asap7sc7p5t \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $top_margin $top_margin [expr {$die_width - $top_margin}] [expr {$die_height - $top_margin}]]
    source $platform/openRoad/make_tracks.tcl

    # Place the lanes in a row under the north strip
    # Lanes 4 to 7 are mirrored so that their drain ports face the center. Lane origins sit on a common
    # multiple of the site and the M3 pitch, and the mirrored lanes half an M3 pitch off it, which keeps
    # every lane pin on the top's M3 tracks.
    set lane_y [expr {$top_margin + $band_rows * $row_height}]
    set lane_x {}
    set x [expr {$top_margin + $lane_channel}]
    for {set index 0} {$index < 8} {incr index} {
        if {$index == 4} {
            set center_x $x
            set x [expr {$x + $center_width}]
        }
        set orientation R0
        set offset 0.0
        if {$index >= 4} {
            set orientation MY
            set offset [expr {$m3_pitch / 2}]
        }
        set origin [expr {[snap $x [expr {2 * $site_width}]] + $offset}]
        place_macro -macro_name [[dict get $lanes $index] getName] -location [list $origin $lane_y] -orientation $orientation -exact
        dict set lane_x $index $origin
        set x [expr {$x + $lane_width + $lane_channel}]
    }

    # Place the SRAMs in the north part of the center, banks interleaved in back-to-back pairs
    # Bank A stands unrotated with its pins to the west and bank B mirrored with its pins to the east,
    # so bits 128j+127:128j of both banks meet in one pair. The pin channels take the hold buffers.
    # SRAM origins sit on multiples of 2.16 um, which the rows and the M4 pitch share, so that the
    # M4 pins are on the top's tracks.
    set ram_top [expr {$lane_y + $lane_rows * $row_height}]
    set ram_y [expr {floor(($ram_top - $ram_height) / 2.16) * 2.16}]
    set center_gap [expr {$lane_channel + $center_width}]
    set x [expr {$center_x - $lane_channel + ($center_gap - 4 * $pair_width - 5 * $ram_channel) / 2 + $ram_channel}]
    for {set index 0} {$index < 4} {incr index} {
        set origin [snap $x $site_width]
        place_macro -macro_name [[dict get $rams ${index}a] getName] -location [list $origin $ram_y] -orientation R0 -exact
        place_macro -macro_name [[dict get $rams ${index}b] getName] -location [list [expr {$origin + $ram_width}] $ram_y] -orientation MY -exact
        set x [expr {$x + $pair_width + $ram_channel}]
    }
    foreach inst [concat [dict values $lanes] [dict values $rams]] {
        $inst setPlacementStatus FIRM
    }

    source $flow_dir/scan_swap.tcl

    # Cut the rows around the blocks and insert taps
    # Rows in the channels between lanes are narrower than the least row width and are dropped.
    # One row is left out above and below each block, so that no rail runs along its edge.
    tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
        -halo_width_x $macro_halo -halo_width_y $row_height -row_min_width $min_row_width

    # Keep the channels between lanes plain
    set band_top [expr {round($lane_y * $dbu)}]
    set strip_bottom [expr {round($ram_top * $dbu)}]
    for {set index 0} {$index < 8} {incr index} {
        if {$index == 4} {
            continue
        }
        set west [expr {$index == 0 ? round($top_margin * $dbu) : [[[dict get $lanes [expr {$index - 1}]] getBBox] xMax]}]
        odb::dbBlockage_create $block $west $band_top [[[dict get $lanes $index] getBBox] xMin] $strip_bottom
    }
    set last [[[dict get $lanes 7] getBBox] xMax]
    odb::dbBlockage_create $block $last $band_top [expr {round(($die_width - $top_margin) * $dbu)}] $strip_bottom

    # Keep the SRAM pin channels free for hold buffers
    set center_west [[[dict get $lanes 3] getBBox] xMax]
    set center_east [[[dict get $lanes 4] getBBox] xMin]
    set ram_bottom [expr {round($ram_y * $dbu)}]
    set edges [list $center_west]
    for {set index 0} {$index < 4} {incr index} {
        lappend edges [[[dict get $rams ${index}a] getBBox] xMin] [[[dict get $rams ${index}b] getBBox] xMax]
    }
    lappend edges $center_east
    foreach {west east} $edges {
        set blockage [odb::dbBlockage_create $block $west $ram_bottom $east $strip_bottom]
        $blockage setSoft
    }

    # Hold the ring node and its synchronizers at the west end of the band
    set ring_cells {}
    foreach inst [$block getInsts] {
        if {[regexp $ring_node_pattern [$inst getName]]} {
            lappend ring_cells $inst
        }
    }
    if {[llength $ring_cells] == 0} {
        stop_flow "no ring node cells found"
    }

    # Take the logic in front of those registers along, so that the register read mux sits beside the
    # ring node. The crossing from ring_clk is bounded to one clk period, while the values that
    # the mux reads have a whole cycle on clk to come from the center.
    set members {}
    foreach inst $ring_cells {
        dict set members [$inst getName] 1
    }
    set front $ring_cells
    for {set depth 0} {$depth < 16 && [llength $front] > 0} {incr depth} {
        set next {}
        foreach inst $front {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [[$iterm getMTerm] getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                foreach driver [$net getITerms] {
                    set source [$driver getInst]
                    set master [$source getMaster]
                    if {[[$driver getMTerm] getIoType] ne "OUTPUT" || [$master isSequential] || [$master isBlock]
                        || [dict exists $members [$source getName]] || [$net getName] in {clk ring_clk}} {
                        continue
                    }
                    dict set members [$source getName] 1
                    lappend ring_cells $source
                    lappend next $source
                }
            }
        }
        set front $next
    }

    set region [odb::dbRegion_create $block ring_node]
    $region setRegionType INCLUSIVE
    set ring_east [expr {[[[dict get $lanes 0] getBBox] xMin] + round($ring_node_width * $dbu)}]
    odb::dbBox_create $region [expr {round($top_margin * $dbu)}] [expr {round($top_margin * $dbu)}] $ring_east $band_top
    set group [odb::dbGroup_create $region ring_node]
    foreach inst $ring_cells {
        $group addInst $inst
    }
    puts "floorplan: [llength $ring_cells] ring node cells at the west end of the band"

    # Hold each merge chain stage in the band under its lane, with the lane's reset flop and the logic
    # that serves the stage alone. Global placement keeps every cell outside a region's group out of
    # its boxes, so a mux left out would be pushed over the lane and legalized into the north strip.
    foreach inst [$block getInsts] {
        if {[regexp $chain_stage_pattern [$inst getName] -> index] || [regexp $lane_reset_pattern [$inst getName] -> index]} {
            lappend chain_stages($index) $inst
        }
    }
    for {set index 0} {$index < 8} {incr index} {
        if {![info exists chain_stages($index)]} {
            stop_flow "no merge chain stage found for lane $index"
        }
        set box [[dict get $lanes $index] getBBox]
        set west [$box xMin]
        if {$index == 0} {
            set west $ring_east
        }
        set region [odb::dbRegion_create $block chain_stage$index]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region $west [expr {round($top_margin * $dbu)}] [$box xMax] $band_top
        set group [odb::dbGroup_create $region chain_stage$index]
        foreach inst $chain_stages($index) {
            $group addInst $inst
        }
        set added [add_own_logic $group]
        puts "floorplan: [llength $chain_stages($index)] registers and $added cells of chain stage $index in the band"
    }

    # Put each north pin straight over the lane pin that it feeds
    set lane_pins 0
    foreach index [dict keys $lanes] {
        foreach iterm [[dict get $lanes $index] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            if {![regexp {^(tb_|scan_in|scan_out)} $pin]} {
                continue
            }
            set box [$iterm getBBox]
            set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
            place_pin -pin_name [[lindex [$net getBTerms] 0] getName] -layer M3 \
                -location [list $x $die_height] -pin_size {0.018 0.27} -force_to_die_boundary
            incr lane_pins
        }
    }

    # Put ports that reach their lane through top logic (tb_ready, gated by the top's reset)
    # over the lane pin of the same name, on the nearest free track
    foreach bterm [$block getBTerms] {
        if {[$bterm getFirstPinPlacementStatus] ne "NONE" || ![regexp {^(tb_valid|tb_ready)\[(\d)\]$} [$bterm getName] -> pin index]} {
            continue
        }
        set box [[[dict get $lanes $index] findITerm $pin] getBBox]
        set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        place_pin -pin_name [$bterm getName] -layer M3 -location [list $x $die_height] -pin_size {0.018 0.27} -force_to_die_boundary
        incr lane_pins
    }
    puts "floorplan: $lane_pins north pins over their lanes"

    # Put the command pins north over the center
    set commands [concat {tb_flush_valid tb_flush_ready} [bits tb_flush_addr 40] {tb_done_valid} [bits tb_done_rows 8] {tb_done_error}]
    set center_west [expr {double($center_west) / $dbu}]
    set center_east [expr {double($center_east) / $dbu}]
    spread_pins $commands north M5 $center_west $center_east

    # Put AXI, clock and reset south under the center
    set write_address [concat {axi_awvalid axi_awready} [bits axi_awid 4] [bits axi_awaddr 40] [bits axi_awlen 8] \
        [bits axi_awsize 3] [bits axi_awburst 2] {axi_awlock} [bits axi_awcache 4] [bits axi_awprot 3] [bits axi_awqos 4]]
    set write_data [concat {axi_wvalid axi_wready axi_wlast}]
    for {set byte 0} {$byte < 64} {incr byte} {
        set write_data [concat $write_data [bits axi_wdata 8 [expr {8 * $byte}]] [list "axi_wstrb\[$byte\]"]]
    }
    set write_response [concat {axi_bvalid axi_bready} [bits axi_bid 4] [bits axi_bresp 2]]
    set south [concat $write_address $write_data $write_response]
    set middle [expr {[llength $south] / 2}]
    set south [concat [lrange $south 0 [expr {$middle - 1}]] {rst_n clk} [lrange $south $middle end]]
    spread_pins $south south M3 $center_west $center_east

    # Put the ring and top scan pins on the west edge beside the band
    set west [concat {ring_clk ring_rst_n ring_in_valid} [bits ring_in_data 16] {ring_out_valid} [bits ring_out_data 16] \
        {scan_en} [bits scan_in 8 40] [bits scan_out 8 40]]
    spread_pins $west west M4 $top_margin [expr {$lane_y - $row_height}]
}

# Stop on any port left without a place
set loose {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend loose [$bterm getName]
    }
}
if {[llength $loose] > 0} {
    stop_flow "[llength $loose] ports have no place, such as [lrange $loose 0 4]"
}

check_macros
write_db $build/2_floorplan.odb
puts "floorplan: wrote $build/2_floorplan.odb"
