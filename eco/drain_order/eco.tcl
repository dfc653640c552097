# Functional ECO drain_order on the routed top

set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file normalize $eco_dir/../../flow]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/top_flow.tcl

set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set build $::env(BUILD)
set start_db $::env(START_DB)
set start_netlist $::env(START_NETLIST)
set start_time [clock seconds]
set eco_prefix eco_drain_order_
file mkdir $build

# Set the repair targets in ps, as at routing
set setup_margin 20
set hold_margin 6

# Read the slow and the fast corner of every flavor
define_corners SS FF
foreach corner {SS FF} {
    foreach flavor {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*]] 0]
        }
    }
    read_top_blocks $corner
}

# Read the released routed top and take the fill out
read_db $start_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
remove_fillers
puts "eco: read $start_db and removed the fill, [llength [$block getInsts]] instances left"

# Read the constraints on extracted wires
proc read_constraints {} {
    set ::clock_tree_built 1
    read_checked_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
}

# Report the worst slacks of the design and of the paths into the arbiter registers
proc report_eco_timing {label report} {
    set arbiter [get_pins -quiet {u_drain.u_arbiter.*/D}]
    set setup [sta::worst_slack -max -scene SS]
    set hold [sta::worst_slack -min -scene FF]
    puts [format "eco: %s, func mode: SS setup WNS %.1f ps, FF hold WNS %.1f ps" $label $setup $hold]
    foreach {delay scene} {max SS min FF} {
        set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -to $arbiter -group_path_count 1] 0]
        set kind [expr {$delay eq "max" ? "setup" : "hold"}]
        if {$path eq ""} {
            stop_flow "no $kind path into the arbiter registers"
        }
        puts [format "eco: %s, worst %s path into the arbiter %.1f ps at %s, from %s" $label $kind \
            [get_property $path slack] [get_full_name [get_property $path endpoint]] \
            [get_full_name [get_property $path startpoint]]]
    }
    report_checks -path_delay max -scenes SS -to $arbiter -group_path_count 5 -format end > $report
    report_checks -path_delay min -scenes FF -to $arbiter -group_path_count 5 -format end >> $report
    report_checks -path_delay max -scenes SS -to $arbiter -fields {slew cap fanout} -digits 1 >> $report
    report_checks -path_delay min -scenes FF -to $arbiter -fields {slew cap fanout} -digits 1 >> $report
    return [list $setup $hold]
}

# Time the release on its extracted wires
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_extraction_rules_file $platform/rcx_patterns.rules
read_constraints
extract_parasitics -for_timing
read_constraints
set before [report_eco_timing "release" $build/eco_timing_before.rpt]

# Keep the repair cells and layers of the routing stage
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}
set max_layer [set max_layer_$level]
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.2
set_top_route_adjustments

# Record every released instance: place, status, pins and dont_touch
set old_cells [dict create]
set old_pins [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set old_cells $name [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] [$inst isDoNotTouch] [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        dict set old_pins $name/[[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
}
puts "eco: recorded [dict size $old_cells] released instances and [dict size $old_pins] of their pins"

# Work out the cones of the changed registers from the patched netlist
set changes $build/eco_cones.tcl
set cone_command [list python3 $eco_dir/cones.py --netlist $::env(NETLIST) --routed $start_netlist \
    --platform $platform --lef $::env(LANE_LEF) --output $changes --registers $build/eco_registers.txt]
if {[info exists ::env(ECO_CHANGED_FROM)]} {
    lappend cone_command --changed-from $::env(ECO_CHANGED_FROM)
}
if {[catch {exec {*}$cone_command 2>@1} message]} {
    stop_flow "the cone script failed: $message"
}
puts $message
source $changes
puts "eco: [llength $eco_changed_registers] changed registers in the release and [llength $eco_new_registers] new, [llength $eco_cells] cone cells to add"

# Return the driving pin of a net, an instance pin or a port, or nothing
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return ""
}

proc is_logic {inst} {
    set master [$inst getMaster]
    return [expr {![$master isSequential] && ![$master isBlock]}]
}

# Check the changed registers and take their data pins
set data_pins [dict create]
foreach name $eco_changed_registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        stop_flow "changed register $name is not in the release"
    }
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        stop_flow "changed register $name is a [[$inst getMaster] getName], not a scan flop"
    }
    dict set data_pins $name [$inst findITerm D]
}

# Resolve every cone input in the release before anything changes
# A port input is taken after its input buffer, so that the port net keeps its single load.
set new_nets [dict create]
proc resolve {reference} {
    set block [ord::get_db_block]
    lassign $reference kind name pin
    switch $kind {
        net {
            if {![dict exists $::new_nets $name]} {
                if {[$block findNet $name] ne "NULL"} {
                    stop_flow "new net $name is already in the release"
                }
                dict set ::new_nets $name [odb::dbNet_create $block $name]
            }
            return [dict get $::new_nets $name]
        }
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                stop_flow "cone input $name/$pin: no such instance in the release"
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                stop_flow "cone input $name/$pin: no such pin, or it is on no net"
            }
            return [$iterm getNet]
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                stop_flow "cone input port $name is not in the release"
            }
            set loads [[$bterm getNet] getITerms]
            set buffer [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : ""}]
            if {$buffer eq "" || ![regexp {^BUF} [[$buffer getMaster] getName]]} {
                stop_flow "port $name has no single input buffer"
            }
            return [[$buffer findITerm Y] getNet]
        }
    }
    stop_flow "unknown cone reference $reference"
}
set references 0
foreach cell $eco_cells {
    foreach {pin reference} [lindex $cell 2] {
        if {[lindex $reference 0] ne "net"} {
            resolve $reference
            incr references
        }
    }
}
foreach entry $eco_register_inputs {
    if {[lindex $entry 1 0] ne "net"} {
        resolve [lindex $entry 1]
        incr references
    }
}
puts "eco: every one of the $references cone input references resolves in the release"

# Find the released logic in the data cones of the changed registers
set cone [dict create]
set pending [lmap pin [dict values $data_pins] {$pin getNet}]
while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set driver [net_driver $net]
    if {$driver eq "" || [$driver getTypeName] ne "dbITerm" || ![is_logic [$driver getInst]]} {
        continue
    }
    set inst [$driver getInst]
    if {[dict exists $cone [$inst getName]]} {
        continue
    }
    dict set cone [$inst getName] $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
        }
    }
}
set cone_size [dict size $cone]

# Keep the cone cells that feed anything outside the cones, and what feeds them
set data_pin_names [lmap name [dict keys $data_pins] {string cat $name/D}]
set stable 0
while {!$stable} {
    set stable 1
    dict for {name inst} $cone {
        set shared 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [set net [$iterm getNet]] eq "NULL"} {
                continue
            }
            if {[llength [$net getBTerms]] > 0} {
                set shared 1
            }
            foreach load [$net getITerms] {
                set load_inst [$load getInst]
                if {$load_inst eq $inst} {
                    continue
                }
                if {![dict exists $cone [$load_inst getName]] && "[$load_inst getName]/[[$load getMTerm] getName]" ni $data_pin_names} {
                    set shared 1
                }
            }
        }
        if {$shared} {
            dict unset cone $name
            set stable 0
        }
    }
}
puts "eco: $cone_size released cells in the data cones, [dict size $cone] of them feed only the cones and go, [expr {$cone_size - [dict size $cone]}] are shared and stay"

# Remove the cone cells and the nets they drove
# Incremental global routing follows every change of a net from here to its end.
global_route -start_incremental
set touched [dict create]
set dropped_nets [dict create]
foreach pin [dict values $data_pins] {
    dict set touched [[$pin getNet] getName] 1
    $pin disconnect
}
set removed [lsort [dict keys $cone]]
foreach name $removed {
    set inst [dict get $cone $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [set net [$iterm getNet]] eq "NULL"} {
            continue
        }
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            dict set dropped_nets [$net getName] $net
        } else {
            dict set touched [$net getName] 1
        }
    }
    odb::dbInst_destroy $inst
}
dict for {name net} $dropped_nets {
    if {[llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 0} {
        stop_flow "net $name keeps [llength [$net getITerms]] pins after its driver went"
    }
    odb::dbNet_destroy $net
    dict unset touched $name
}
set stream [open $build/eco_removed.txt w]
puts $stream [join $removed \n]
close $stream
puts "eco: removed [llength $removed] cells and [dict size $dropped_nets] nets left without a driver"

# Add the cone cells of the patched netlist
set added [dict create]
proc add_cell {name master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        stop_flow "no cell $master_name for $name"
    }
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        stop_flow "instance $name is already in the release"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    dict set ::added $name $inst
    return $inst
}
foreach cell $eco_cells {
    lassign $cell name master_name connections
    set inst [add_cell $name $master_name]
    foreach {pin reference} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            stop_flow "$master_name has no pin $pin"
        }
        $iterm connect [resolve $reference]
    }
}

# Add the new registers as scan flops, as the release's other flops are
set new_flop_master SDFHx1_ASAP7_75t_L
foreach entry $eco_new_registers {
    lassign $entry name master_name output
    set inst [add_cell $name $new_flop_master]
    [$inst findITerm QN] connect [resolve $output]
    puts "eco: new register $name as $new_flop_master, $master_name in the patched netlist"
}

# Connect the data pins of the changed registers to the new cones
foreach entry $eco_register_inputs {
    lassign $entry name reference
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        stop_flow "register $name is missing"
    }
    [$inst findITerm D] connect [resolve $reference]
}

# Check that every new net has one driver and a load
dict for {name net} $new_nets {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1 || $loads == 0} {
        stop_flow "new net $name has $drivers drivers and $loads loads"
    }
}
puts "eco: added [dict size $added] cells and [dict size $new_nets] nets"

# Place each new cell at the mean of the cells it connects to
# New cells start at the middle of the changed registers and settle over some rounds, the released cells holding still.
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set sum_x 0.0
set sum_y 0.0
foreach pin [dict values $data_pins] {
    lassign [center [$pin getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set start [list [expr {$sum_x / [dict size $data_pins]}] [expr {$sum_y / [dict size $data_pins]}]]
set spots [dict create]
set neighbours [dict create]
dict for {name inst} $added {
    dict set spots $name $start
    set others {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND CLOCK} || [set net [$iterm getNet]] eq "NULL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend others [[$other getInst] getName]
            }
        }
    }
    dict set neighbours $name $others
}
for {set round 0} {$round < 30} {incr round} {
    dict for {name others} $neighbours {
        set sum_x 0.0
        set sum_y 0.0
        foreach other $others {
            if {[dict exists $spots $other]} {
                lassign [dict get $spots $other] x y
            } else {
                lassign [center [$block findInst $other]] x y
            }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        if {[llength $others] > 0} {
            dict set spots $name [list [expr {$sum_x / [llength $others]}] [expr {$sum_y / [llength $others]}]]
        }
    }
}
dict for {name inst} $added {
    lassign [dict get $spots $name] x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}

# Return the nearest released instance of a list to a point
proc nearest {names x y} {
    set best ""
    set best_distance 0
    foreach name $names {
        lassign [center [[ord::get_db_block] findInst $name]] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# Trace the top-level chains, each flop with the scan pin of the link after it
proc scan_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    lappend sinks $bterm
                }
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
                    lappend sinks $iterm
                } elseif {$pin eq "A" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    return $sinks
}
set chain_flops [dict create]
set chain_lengths [dict create]
set chain_clocks [dict create]
foreach {clock chains} $scan_ports_holm_twe {
    foreach chain $chains {
        dict set chain_clocks $chain $clock
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        if {$bterm eq "NULL"} {
            stop_flow "no port scan_in\[$chain\]"
        }
        set net [$bterm getNet]
        set flops {}
        while 1 {
            set sinks [scan_sinks $net]
            if {[llength $sinks] != 1} {
                stop_flow "chain $chain reaches [llength $sinks] scan pins after [llength $flops] flops"
            }
            set sink [lindex $sinks 0]
            if {[llength $flops] > 0} {
                dict set chain_flops [lindex $flops end] [list $chain [llength $flops] $sink]
            }
            if {[$sink getTypeName] eq "dbBTerm" || [[[$sink getInst] getMaster] isBlock]} {
                break
            }
            set inst [$sink getInst]
            lappend flops [$inst getName]
            set net [[$inst findITerm QN] getNet]
        }
        dict set chain_lengths $chain [llength $flops]
    }
}
puts "eco: traced chains [join [lmap {chain length} $chain_lengths {string cat $chain ":" $length}] {, }]"

# Clock, enable and stitch each new flop
# The flop takes the clock leaf and scan enable of the nearest arbiter register, and goes into its chain
# after the nearest chain flop whose link ends at another flop, between the two.
set arbiter_registers [lmap name [dict keys $old_cells] {
    if {![string match u_drain.u_arbiter.* $name] || ![string match SDFH* [lindex [dict get $old_cells $name] 4]]} continue
    set name
}]
foreach entry $eco_new_registers {
    set name [lindex $entry 0]
    set inst [dict get $added $name]
    lassign [center $inst] x y
    lassign [nearest $arbiter_registers $x $y] neighbour distance
    set neighbour_inst [$block findInst $neighbour]
    foreach pin {CLK SE} {
        set net [[$neighbour_inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            stop_flow "$neighbour/$pin is on no net"
        }
        [$inst findITerm $pin] connect $net
    }
    puts [format "eco: %s clocked on %s and enabled by %s, as %s %.1f um away" $name \
        [[[$inst findITerm CLK] getNet] getName] [[[$inst findITerm SE] getNet] getName] $neighbour [expr {$distance / $dbu}]]

    set candidates [lmap flop [dict keys $chain_flops] {
        lassign [dict get $chain_flops $flop] chain position sink
        if {[dict get $chain_clocks $chain] ne "clk" || [$sink getTypeName] ne "dbITerm"} continue
        set flop
    }]
    lassign [nearest $candidates $x $y] previous distance
    lassign [dict get $chain_flops $previous] chain position sink
    if {[dict get $chain_lengths $chain] + 1 > $max_chain_length} {
        stop_flow "chain $chain would hold [expr {[dict get $chain_lengths $chain] + 1}] flops, over $max_chain_length"
    }
    set link [$sink getNet]
    dict set touched [$link getName] 1
    $sink disconnect
    [$inst findITerm SI] connect $link
    $sink connect [[$inst findITerm QN] getNet]
    dict incr chain_lengths $chain
    puts [format "eco: %s stitched into chain %d after flop %d of %d, %s (%.1f um away), ahead of %s" $name $chain \
        $position [expr {[dict get $chain_lengths $chain] - 1}] $previous [expr {$distance / $dbu}] [[$sink getInst] getName]]
}

# Print the chain lengths in the form of the placement log, which the scan checks read
dict for {chain length} $chain_lengths {
    puts "scan: chain $chain on [dict get $chain_clocks $chain] holds $length flops"
}
global_connect


# Hold the released cells for the legalizer and the repair
# Placed released cells become FIRM and all of them dont_touch, as do the nets that no new cell is on, so the
# repair can only size new cells and add buffers. free_released_cells gives every one its own status back.
proc hold_released_cells {} {
    set ::firmed {}
    set ::held_nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $::old_cells [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] ni {POWER GROUND} && [set net [$iterm getNet]] ne "NULL"} {
                    dict set ::touched [$net getName] 1
                }
            }
            continue
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend ::firmed $inst
        }
        $inst setDoNotTouch 1
    }
    foreach net [[ord::get_db_block] getNets] {
        if {![dict exists $::touched [$net getName]] && ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
            $net setDoNotTouch 1
            lappend ::held_nets $net
        }
    }
}

proc free_released_cells {} {
    foreach inst $::firmed {
        $inst setPlacementStatus PLACED
    }
    foreach net $::held_nets {
        $net setDoNotTouch 0
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $::old_cells $name]} {
            $inst setDoNotTouch [lindex [dict get $::old_cells $name] 3]
        }
    }
}

# Give the cells that the repair added the ECO's prefix, and return how many there were
proc name_repair_cells {} {
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::old_cells $name] || [dict exists $::added $name]} {
            continue
        }
        if {![string match $::eco_prefix* $name]} {
            set label $::eco_prefix[regsub -all {[^A-Za-z0-9]+} $name _]
            if {[$block findInst $label] ne "NULL"} {
                stop_flow "repair cell $name cannot take the name $label"
            }
            $inst rename $label
            set name $label
        }
        dict set ::added $name $inst
        incr count
    }
    dict for {name inst} $::added {
        if {[$block findInst $name] eq "NULL"} {
            dict unset ::added $name
        }
    }
    return $count
}

# Return master, place and pin nets of every instance that is not released, and the nets of the released pins
proc cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set released [dict exists $::old_cells $name]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
            if {$released} {
                dict set state $name/[[$iterm getMTerm] getName] [list $net_name]
            } else {
                lappend pins [[$iterm getMTerm] getName] $net_name
            }
        }
        if {!$released} {
            dict set state $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
        }
    }
    return $state
}

# Return the nets whose pins changed between two states
proc changed_nets {before after} {
    set nets [dict create]
    foreach {one other} [list $before $after $after $before] {
        dict for {key value} $one {
            if {[dict exists $other $key] && [dict get $other $key] eq $value} {
                continue
            }
            set net_names [expr {[llength $value] == 1 ? $value : [lmap {pin net} [lindex $value 3] {set net}]}]
            foreach net_name $net_names {
                if {$net_name ne "" && [[ord::get_db_block] findNet $net_name] ne "NULL"} {
                    dict set nets $net_name 1
                }
            }
        }
    }
    return [dict keys $nets]
}

# Repair the new logic, with the released cells held, and legalize what the repair added
# scan_en is left free, as at routing, so that the shift paths are repaired with the functional ones.
proc repair_new_logic {} {
    hold_released_cells
    unset_case_analysis [get_ports scan_en]
    repair_design
    repair_timing -setup -setup_margin $::setup_margin
    repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent 40
    set count [name_repair_cells]
    detailed_placement
    check_placement
    free_released_cells
    read_constraints
    return $count
}

# Route the nets whose pins changed, their old wires taken off first
# The router keeps a net's wire where it can, and a wire that no longer reaches the pins would stay.
# A route that stalls in the crowd round the arbiter is given one more call, which goes on from its wires.
proc route_changes {nets} {
    foreach name $nets {
        set wire [[[ord::get_db_block] findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::build/6_eco_drc.rpt -bottom_routing_layer $::min_layer -top_routing_layer $::max_layer
    set markers [count_markers $::build/6_eco_drc.rpt]
    if {$markers > 0} {
        puts "eco: $markers router markers left, routing again from the wires"
        detailed_route -output_drc $::build/6_eco_drc.rpt -bottom_routing_layer $::min_layer -top_routing_layer $::max_layer
        set markers [count_markers $::build/6_eco_drc.rpt]
    }
    set faults [check_wiring]
    puts "eco: routed [llength $nets] nets, $markers router markers and $faults wiring faults, after [expr {[clock seconds] - $::start_time}] s"
    if {$markers > 0 || $faults > 0} {
        write_db $::build/6_eco_failed.odb
        stop_flow "the ECO routing left $markers markers and $faults wiring faults (see $::build/6_eco_drc.rpt and 6_eco_failed.odb)"
    }
}

# Legalize the new cells around the released ones
set state [cell_state]
dict for {name inst} $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [set net [$iterm getNet]] ne "NULL"} {
            dict set touched [$net getName] 1
        }
    }
}
hold_released_cells
detailed_placement
check_placement
free_released_cells
puts "eco: placed [dict size $added] new cells with [llength $firmed] released cells held FIRM, [dict size $touched] nets touched by the edits"

# Repair on placement wires
estimate_parasitics -placement
read_constraints
puts [format "eco: edited, on placement wires: SS setup WNS %.1f ps, FF hold WNS %.1f ps" \
    [sta::worst_slack -max -scene SS] [sta::worst_slack -min -scene FF]]
set repair_cells [repair_new_logic]
puts [format "eco: repaired with %d new cells, on placement wires: SS setup WNS %.1f ps, FF hold WNS %.1f ps" \
    $repair_cells [sta::worst_slack -max -scene SS] [sta::worst_slack -min -scene FF]]

# Route every net that the edits and the repair touched
set rerouted [dict create]
foreach net [dict keys $touched] {
    if {[$block findNet $net] ne "NULL"} {
        dict set rerouted $net 1
    }
}
foreach net [changed_nets $state [cell_state]] {
    dict set rerouted $net 1
}
route_changes [dict keys $rerouted]

# Repair again on extracted wires, and route what changed, until setup and hold are met
# Placement wires read the new logic some tens of ps faster than the routed wires, which detour round the
# released ones, so the miss is taken up on the routed wires in at most three rounds.
set repair_rounds 3
for {set round 1} {1} {incr round} {
    extract_parasitics -for_timing
    read_constraints
    unset_case_analysis [get_ports scan_en]
    set setup [sta::worst_slack -max -scene SS]
    set hold [sta::worst_slack -min -scene FF]
    read_constraints
    puts [format "eco: routed, scan_en free: SS setup WNS %.1f ps, FF hold WNS %.1f ps" $setup $hold]
    if {($setup >= 0 && $hold >= 0) || $round > $repair_rounds} {
        break
    }
    global_route -start_incremental
    set state [cell_state]
    set count [repair_new_logic]
    incr repair_cells $count
    set nets [changed_nets $state [cell_state]]
    puts [format "eco: round %d repaired with %d new cells, %d nets changed" $round $count [llength $nets]]
    foreach net $nets {
        dict set rerouted $net 1
    }
    route_changes $nets
}
check_placement
check_supplies

# Check that no released cell moved or changed, and list the released pins on other nets
set moved 0
set changed_pins [dict create]
dict for {name record} $old_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {$name ni $removed} {
            stop_flow "released cell $name is gone"
        }
        continue
    }
    lassign $record location orient status touch master
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [[$inst getMaster] getName] ne $master
        || [$inst getPlacementStatus] ne $status || [$inst isDoNotTouch] != $touch} {
        puts "eco: released cell $name moved or changed"
        incr moved
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin $name/[[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
        if {$net_name ne [dict get $old_pins $pin]} {
            dict set changed_pins $pin [list [dict get $old_pins $pin] $net_name]
        }
    }
}
if {$moved > 0} {
    stop_flow "$moved released cells moved or changed"
}
set flop_outputs [lmap entry $eco_new_registers {[[[dict get $added [lindex $entry 0]] findITerm QN] getNet] getName}]
set other_changes {}
dict for {pin nets} $changed_pins {
    if {[string match */D $pin] && [dict exists $data_pins [string range $pin 0 end-2]]} {
        continue
    }
    lappend other_changes $pin
    set driver [net_driver [$block findNet [lindex $nets 1]]]
    set reason "behind repair buffer [expr {$driver eq "" ? "?" : [[$driver getInst] getName]}]"
    if {[string match */SI $pin] && [lindex $nets 1] in $flop_outputs} {
        set reason "after the new flop in the scan chain"
    }
    puts "eco: released pin $pin moved from net [lindex $nets 0] to [lindex $nets 1], $reason"
}

# Count what the ECO did to the new cells
set resized 0
set unbuffered 0
foreach cell $eco_cells {
    lassign $cell name master_name
    if {![dict exists $added $name]} {
        incr unbuffered
    } elseif {[[[dict get $added $name] getMaster] getName] ne $master_name} {
        incr resized
    }
}

# Write the layout and the lists of the change
write_db $build/6_eco.odb
write_def $build/6_eco.def
set stream [open $build/eco_added.txt w]
puts $stream [join [lsort [dict keys $added]] \n]
close $stream
puts "eco: wrote $build/6_eco.odb, $build/6_eco.def, $build/eco_removed.txt and $build/eco_added.txt"

# Time the result on extracted wires, in func mode and then in shift mode
extract_parasitics -for_timing
read_constraints
set after [report_eco_timing "after the ECO" $build/eco_timing_after.rpt]
set ::env(SIGNOFF_MODE) shift
read_constraints
set shift_setup [sta::worst_slack -max -scene SS]
set shift_hold [sta::worst_slack -min -scene FF]
puts [format "eco: after the ECO, shift mode: SS setup WNS %.1f ps, FF hold WNS %.1f ps" $shift_setup $shift_hold]
unset ::env(SIGNOFF_MODE)

# Sum up
puts "eco: [expr {[llength $eco_changed_registers] + [llength $eco_new_registers]}] changed registers, [llength $removed] cells removed,\
[dict size $added] added ([llength $eco_cells] cone cells less $unbuffered taken out by repair, [llength $eco_new_registers] new registers,\
$repair_cells by repair), $resized resized, [dict size $rerouted] nets rerouted"
puts [format "eco: func SS setup WNS %.1f ps before, %.1f ps after; FF hold WNS %.1f ps before, %.1f ps after" \
    [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1]]
puts "eco: released cells changed other than at the data pins of changed registers: [expr {[llength $other_changes] > 0 ? [join $other_changes {, }] : {none}}]"
foreach {slack kind} [list [lindex $after 0] "func setup" [lindex $after 1] "func hold" $shift_setup "shift setup" $shift_hold "shift hold"] {
    if {$slack < 0} {
        stop_flow [format "%s misses by %.1f ps after the ECO" $kind [expr {-$slack}]]
    }
}
puts "eco: done after [expr {[clock seconds] - $start_time}] s"
