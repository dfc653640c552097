# Hold ECO on the routed top

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/top_flow.tcl

set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set build $::env(BUILD)
set start_time [clock seconds]

# Insert buffers in at most three rounds
set eco_rounds 3

# Read the fast corner alone, as sign-off times hold
foreach flavor {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_FF_nldm_*.lib*]] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
set lane_view [regsub {_SS\.lib$} $::env(LANE_LIB) _FF.lib]
if {![file exists $lane_view]} {
    stop_flow "no FF view of the lane at $lane_view"
}
read_liberty $lane_view

# Read the routed layout, and read the constraints again once the wires are extracted
read_db $build/6_route.odb
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Return the load pins of the input port paths short of a hold margin, with their slack
proc short_port_paths {margin} {
    set found [dict create]
    foreach path [find_timing_paths -path_delay min -from [all_inputs] -slack_max $margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
        dict set found [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return $found
}

# Return the worst input port path at FF as text
proc worst_port_path {} {
    set worst ""
    foreach path [find_timing_paths -path_delay min -from [all_inputs] -group_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return [format "the worst at %.1f ps into %s" [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
}

# Time the input port paths in the sign-off timer too, on the same wires
# Sign-off times them in another timer, which can read a port path worse than this session. The paths
# within the bound are compared, and the most by which this session reads one better is the difference.
set port_hold_bound 40
set port_hold_file $build/6_eco_ports.txt
set ::env(PORT_HOLD_BOUND) $port_hold_bound
set ::env(PORT_HOLD_FILE) $port_hold_file
set ::env(PORT_HOLD_SPEF) $build/6_eco_ports.spef
write_spef $::env(PORT_HOLD_SPEF)
if {[catch {exec openroad -no_init -no_splash -threads 4 -exit $flow_dir/port_hold.tcl >& $build/6_eco_ports.log} message]} {
    stop_flow "the sign-off timer did not time the port paths: $message (see $build/6_eco_ports.log)"
}
set stream [open $port_hold_file]
set other [dict create]
foreach line [split [string trim [read $stream]] "\n"] {
    if {[scan $line "%s %f" endpoint slack] != 2} {
        stop_flow "unreadable line in $port_hold_file: $line"
    }
    dict set other $endpoint $slack
}
close $stream
set here [short_port_paths $port_hold_bound]
set difference 0.0
set compared 0
dict for {endpoint slack} $here {
    if {[dict exists $other $endpoint]} {
        set difference [expr {max($difference, $slack - [dict get $other $endpoint])}]
        incr compared
    }
}
if {$compared == 0 && ([dict size $here] > 0 || [dict size $other] > 0)} {
    stop_flow "the two timers share no port path within $port_hold_bound ps ([dict size $here] here, [dict size $other] there)"
}
set difference [expr {ceil($difference * 10) / 10.0}]

# Set the hold margin of the input ports in ps
# The tree and routing stages repair hold to 6 ps, and the port paths get the same in the sign-off timer.
set hold_margin 6
set port_hold_margin [expr {$hold_margin + $difference}]
puts [format "eco: %d port paths timed in both timers, this one reads them at most %.1f ps better, so the margin is %.1f ps" \
    $compared $difference $port_hold_margin]
report_port_registers "AXI input" {axi_awready axi_wready axi_bvalid axi_bid* axi_bresp*} ""

set short [short_port_paths $port_hold_margin]
puts "eco: [dict size $short] input port paths below $port_hold_margin ps at FF, [worst_port_path]"

# Keep the repair cells as at routing
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}
set max_layer [set max_layer_$level]
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.2
set_top_route_adjustments

# Put a buffer in front of each short load pin, beside the pin, until every path has the margin
# Each BUFx2 adds about 12 ps at FF, and a pin that is still short gets another in the next round.
global_route -start_incremental
set inserted 0
set dbu [$block getDbUnitsPerMicron]
for {set round 1} {$round <= $eco_rounds && [dict size $short] > 0} {incr round} {
    foreach pin_name [dict keys $short] {
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL"} {
            stop_flow "the short hold path ends on $pin_name, which is not a cell pin"
        }
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        incr inserted
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin_name] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_hold_$inserted -net_name eco_hold_$inserted
    }
    estimate_parasitics -placement
    set short [short_port_paths $port_hold_margin]
    puts "eco: round $round leaves [dict size $short] input port paths below $port_hold_margin ps"
}
detailed_placement
global_connect
global_route -end_incremental
check_placement
check_supplies
puts "eco: $inserted buffers inserted after [expr {[clock seconds] - $start_time}] s"

# Route the changed nets in detail
detailed_route -output_drc $build/6_eco_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer
set markers [count_markers $build/6_eco_drc.rpt]
set faults [check_wiring]
puts "eco: $markers router markers and $faults wiring faults"
write_db $build/6_eco.odb
write_def $build/6_eco.def
puts "eco: wrote $build/6_eco.odb and $build/6_eco.def"
if {$markers > 0 || $faults > 0} {
    stop_flow "the ECO routing left $markers markers and $faults wiring faults (see $build/6_eco_drc.rpt)"
}

# Time the result on extracted wires
extract_parasitics -for_timing
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set short [short_port_paths $port_hold_margin]
set hold_after [sta::worst_slack -min]
puts [format "eco: FF hold WNS %.1f ps, %d input port paths below %.1f ps, %s, after %d s" $hold_after \
    [dict size $short] $port_hold_margin [worst_port_path] [expr {[clock seconds] - $start_time}]]
report_port_registers "AXI input" {axi_awready axi_wready axi_bvalid axi_bid* axi_bresp*} ""
if {$hold_after < 0} {
    stop_flow "hold misses by [format %.1f [expr {-$hold_after}]] ps at FF after the ECO"
}
