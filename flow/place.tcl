# Placement

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/top_flow.tcl
source $flow_dir/libraries.tcl

set level $::env(LEVEL)
set build $::env(BUILD)
set start_time [clock seconds]

# Read the grid stage and the constraints
read_db $build/3_pdn.odb
read_checked_sdc $::env(SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Set the routing layers and the cells that repair may use
set max_layer [set max_layer_$level]
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}
set density [set place_density_$level]

# Keep a buffer of its own on every port through all repairs, and build trees for wide nets
# The synchronous resets and scan_en reach thousands of registers, and a fanout limit makes
# repair build balanced trees for them in place of chains.
set_opt_config -keep_port_buffers 1
set_opt_config -default_max_fanout $max_fanout

# Keep the north strip of the top free for the port buffers while the cells spread
# Cells that spread from the band over a lane otherwise settle in the strip, far from their logic.
set north_blockage ""
if {$level eq "holm_twe"} {
    set strip_bottom 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "twe_lane"} {
            set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax])}]
        }
    }
    set core [$block getCoreArea]
    set north_blockage [odb::dbBlockage_create $block [$core xMin] $strip_bottom [$core xMax] [$core yMax]]
}

# Place once, only to order the scan chains by location
global_placement -density $density

# Add the spare cell groups of a tapeout base before the chains are stitched
if {[info exists ::env(TWE_SPARES)] && $::env(TWE_SPARES) ne ""} {
    source $flow_dir/spares.tcl
}
source $flow_dir/scan_stitch.tcl

# Buffer the ports
# scan_en is held by case analysis in the SDC, so its port buffer and fan-out are added on request.
buffer_ports -inputs -outputs
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_en -buffer_name scan_en_port -net_name scan_en_port

# Pull the top's north port buffers into the strip of rows above the lanes
# Each buffer goes under its port, and so does a gate that drives an output buffer alone: tb_ready is
# the lane's ready gated by the top's reset, and only a gate beside the lane pin leaves the lane's
# late ready its port budget. They stay fixed while the other cells spread, so that timing-driven
# placement puts no buffers between a gate and its port, and legalization later spreads them over
# the strip's rows. The gates are kept from repair, which would rebuild them as new cells placed
# between their inputs, far from the pin.
set pulled {}
if {$level eq "holm_twe"} {
    set strip_y [expr {($strip_bottom + [[$block getCoreArea] yMax]) / 2}]
    set die_top [[$block getDieArea] yMax]
    set north_buffers 0
    set north_gates 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [[$bterm getBBox] yMax] != $die_top} {
            continue
        }
        set x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![regexp {^BUF} [[$inst getMaster] getName]]} {
                continue
            }
            $inst setLocation $x $strip_y
            lappend pulled $inst
            incr north_buffers
            if {[$bterm getIoType] ne "OUTPUT"} {
                continue
            }
            set input_net [[$inst findITerm A] getNet]
            if {[llength [$input_net getITerms]] != 2} {
                continue
            }
            foreach input [$input_net getITerms] {
                set gate [$input getInst]
                if {[[$input getMTerm] getIoType] eq "OUTPUT" && ![[$gate getMaster] isBlock] && ![[$gate getMaster] isSequential]} {
                    $gate setLocation $x $strip_y
                    $gate setDoNotTouch 1
                    lappend pulled $gate
                    incr north_gates
                }
            }
        }
    }
    foreach inst $pulled {
        $inst setPlacementStatus FIRM
    }
    puts "place: $north_buffers north port buffers and $north_gates gates pulled into the north strip"
}

# Place the stitched and buffered netlist for timing
# The top's merge chain logic crowds the band under some lanes, so its placement also makes room for the wires.
if {$level eq "holm_twe"} {
    set_top_route_adjustments
    global_placement -timing_driven -routability_driven -density $density
} else {
    global_placement -timing_driven -density $density
}
puts "place: global placement done after [expr {[clock seconds] - $start_time}] s"

# Free the north strip, the pulled cells and the regions for repair and legalization
# The legalizer keeps every cell that is not in a region's group out of the region's boxes, and the
# buffers that repair adds belong to no group, so regions left in place would push them far away.
if {$north_blockage ne ""} {
    odb::dbBlockage_destroy $north_blockage
}
foreach inst $pulled {
    $inst setPlacementStatus PLACED
}
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Repair slew, load and setup
# Setup repair buffers the long top wires that the timing-driven placement leaves for later.
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
detailed_placement
global_connect

# Check placement, supplies, blocks and constraints
check_placement
check_supplies
check_macros
check_constraints $build/4_place_constraints.rpt

# Report timing at the slow corner with placement parasitics
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end > $build/4_place_timing.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $build/4_place_timing.rpt
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * [rsz::design_area] * 1e12 / $core_area}]
puts [format "place: WNS %.1f ps, TNS %.1f ps, utilization %.1f%% after %d s" [sta::worst_slack -max] \
    [sta::total_negative_slack -max] $utilization [expr {[clock seconds] - $start_time}]]

write_db $build/4_place.odb
write_def $build/4_place.def
puts "place: wrote $build/4_place.odb and $build/4_place.def"

# Draw the picture from the DEF in a session that draws
set ::env(QT_QPA_PLATFORM) offscreen
if {[catch {exec openroad -no_init -no_splash -exit $flow_dir/picture.tcl >& $build/4_place_picture.log} message]} {
    puts "place: no picture written, see $build/4_place_picture.log"
} else {
    puts "place: wrote $build/4_place.png"
}
