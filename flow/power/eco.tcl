# Power ECO on release 1.0's routed lane
#
# The respin keeps release 1.0's routed lane, its clock tree and wires, its port buffers and the padding of
# its port paths, so that the lane's port timing, which the top's tree was balanced against, stays as
# released. Inside, the flops that no port reaches and that reach no port become RVT flops of the same size
# and footprint, the hold buffers come off the scan links, and hold repair pads the links again, with the
# delay cells freed for it. Only the touched nets are routed again.

set flow_dir [file normalize [file join [file dirname [file normalize [info script]]] ..]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/power/common.tcl

set platform $::env(PLATFORM_DIR)
set level twe_lane
set build $::env(BUILD)
set start_time [clock seconds]

# Hold margin in ps, as at release 1.0's tree and routing stages
set hold_margin 6
set setup_margin 20
set eco_rounds 3

# Read the slow and the fast corner of every flavor
define_corners SS FF
foreach corner {SS FF} {
    foreach flavor {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*]] 0]
        }
    }
}

# Read release 1.0's routed lane and time it on extracted wires
read_db $::env(START_ROUTE_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
    puts [format "eco: release 1.0 at %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
        [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
set_dont_use $power_dont_use
set_routing_layers -signal $min_layer-$max_layer_twe_lane -clock M4-$max_layer_twe_lane
set_global_routing_layer_adjustment $min_layer-$max_layer_twe_lane 0.2

# Hold the port paths and the clock tree as they stand
hold_port_paths
set tree 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr tree
    }
}
puts "eco: $tree cells of the clock tree held as they stand"

# Keep every cell of the release where it stands while new cells are legalized
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# Swap the inner flops, which needs no wire, and take the padding off the scan links
swap_inner_flops
global_route -start_incremental
remove_scan_padding

# Pad hold again on the scan links with the delay cells, in rounds on estimated wires for the new nets
estimate_parasitics -placement
for {set round 1} {$round <= $eco_rounds} {incr round} {
    repair_hold_power $hold_margin
    set worst [sta::worst_slack -min]
    puts [format "eco: hold round %d, FF hold WNS %.1f ps" $round $worst]
    if {$worst >= $hold_margin} {
        break
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
global_connect

# Route the relinked scan nets and the nets of the new cells again
set touched {}
foreach iterm $::relinked_pins {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        dict set touched [$net getName] $net
    }
}
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]] && [regexp {^HB} [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
check_placement
check_supplies
puts "eco: [dict size $touched] nets to route again after [expr {[clock seconds] - $start_time}] s"
detailed_route -output_drc $build/6_route_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer_twe_lane
set markers [count_markers $build/6_route_drc.rpt]
set faults [check_wiring]
puts "eco: $markers router markers and $faults wiring faults"
write_db $build/6_route.odb
write_def $build/6_route.def
puts "eco: wrote $build/6_route.odb and $build/6_route.def"
if {$markers > 0 || $faults > 0} {
    stop_flow "the ECO routing left $markers markers and $faults wiring faults (see $build/6_route_drc.rpt)"
}

# Time the result on extracted wires at both corners
extract_parasitics -for_timing
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 5 -format end > $build/6_route_timing.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $build/6_route_timing.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $build/6_route_timing.rpt
foreach corner {SS FF} {
    puts [format "eco: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
report_cell_groups eco
if {[sta::worst_slack -min] < 0} {
    stop_flow "hold misses by [format %.1f [expr {-[sta::worst_slack -min]}]] ps after the ECO"
}
puts "eco: done after [expr {[clock seconds] - $start_time}] s"
