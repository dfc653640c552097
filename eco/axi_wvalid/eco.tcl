# Metal-only ECO axi_wvalid on the base's routed top

set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file normalize $eco_dir/../../flow]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/top_flow.tcl

set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set build $::env(BUILD)
set start_db $::env(START_DB)
set start_time [clock seconds]
file mkdir $build

# Keep the changed wires on M2 to M4, so that V4 and every layer above it stay as in the base
set eco_top_layer M4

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

# Read the base's routed top, fill included
read_db $start_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "eco: read $start_db, [llength [$block getInsts]] instances"

# Read the constraints on extracted wires
proc read_constraints {} {
    set ::clock_tree_built 1
    read_checked_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
}

# Report the worst slacks, and the worst paths through the changed gate
proc report_eco_timing {label report pin} {
    set setup [sta::worst_slack -max -scene SS]
    set hold [sta::worst_slack -min -scene FF]
    puts [format "eco: %s, func mode: SS setup WNS %.1f ps, FF hold WNS %.1f ps" $label $setup $hold]
    set path [lindex [find_timing_paths -path_delay max -scenes SS -through $pin -group_path_count 1] 0]
    if {$path eq ""} {
        stop_flow "no setup path through $pin"
    }
    puts [format "eco: %s, worst setup path through %s %.1f ps, to %s" $label [get_full_name $pin] \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    report_checks -path_delay max -scenes SS -group_path_count 5 -format end > $report
    report_checks -path_delay min -scenes FF -group_path_count 5 -format end >> $report
    report_checks -path_delay max -scenes SS -through $pin -fields {slew cap fanout} -digits 1 >> $report
    return [list $setup $hold]
}

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_extraction_rules_file $platform/rcx_patterns.rules

# Return the driving pin of a net, or nothing for a port or an undriven net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# Return a net's wire as a list of steps: each point and patch with its layer, and each via with its two metals
# A path's start carries no point of its own, so only the points, patches and vias are compared.
proc wire_steps {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set steps {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
            set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            lappend steps [list via [[$via getBottomLayer] getName] [[$via getTopLayer] getName] [$decoder getPoint]]
        } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            lappend steps [list point [[$decoder getLayer] getName] [$decoder getPoint]]
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            lappend steps [list rect [[$decoder getLayer] getName] [$decoder getRect]]
        }
    }
    return $steps
}

# Return the steps of a wire that touch a metal above M4
proc upper_steps {steps} {
    return [lsearch -all -inline -not -regexp $steps {^(via (M1|M2|M3|M4) (M1|M2|M3|M4)|(point|rect) (M1|M2|M3|M4)) }]
}

# Return the registers whose outputs reach a net through logic alone
proc source_registers {net} {
    if {[dict exists $::sources_of [$net getName]]} {
        return [dict get $::sources_of [$net getName]]
    }
    set found {}
    set driver [net_driver $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
            set found [list [$inst getName]]
        } else {
            foreach iterm [signal_inputs $inst] {
                set found [lsort -unique [concat $found [source_registers [$iterm getNet]]]]
            }
        }
    }
    dict set ::sources_of [$net getName] $found
    return $found
}
set sources_of [dict create]

# Sort registers into the writer's groups by name, with or without the escaped bus index
proc register_groups {registers} {
    set groups {}
    foreach name $registers {
        if {[regexp {^u_writer\.(entry_first|mark_pointer|address_credit|buffer_count)\\?\[} $name -> group]} {
            lappend groups $group
        } else {
            lappend groups other
        }
    }
    return [lsort -unique $groups]
}

# Find the gate that joins the burst's first mark, the AW credit and the buffer count
# The W register's pop is the buffer count and, for a burst's first row, a non-zero credit. The gate
# that joins them has one input from the first mark alone (through its read pointer), one from the
# credit alone and one from the buffer count alone.
set candidates {}
foreach inst [$block getInsts] {
    if {![string match u_writer.address_credit* [$inst getName]]} {
        continue
    }
    set output [$inst findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        stop_flow "credit register [$inst getName] has no QN net"
    }
    set nets [list [$output getNet]]
    for {set depth 0} {$depth < 6} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set gate [$iterm getInst]
                set master [$gate getMaster]
                if {[[$iterm getMTerm] getIoType] ne "INPUT" || [$master isSequential] || [$master isBlock]} {
                    continue
                }
                lappend candidates $gate
                foreach out [$gate getITerms] {
                    if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
        set nets [lsort -unique $next]
    }
}
set joins {}
foreach gate [lsort -unique $candidates] {
    set roles [dict create]
    foreach iterm [signal_inputs $gate] {
        set groups [register_groups [source_registers [$iterm getNet]]]
        if {$groups eq {entry_first mark_pointer}} {
            dict lappend roles first $iterm
        } elseif {$groups eq {address_credit}} {
            dict lappend roles credit $iterm
        } elseif {$groups eq {buffer_count}} {
            dict lappend roles count $iterm
        }
    }
    if {[dict exists $roles first] && [dict exists $roles credit] && [dict exists $roles count]} {
        lappend joins [list $gate $roles]
    }
}
if {[llength $joins] != 1} {
    stop_flow "[llength $joins] gates join the first mark, the credit and the buffer count, where one is expected"
}
lassign [lindex $joins 0] gate roles
set gate_name [$gate getName]
set master_name [[$gate getMaster] getName]
set first_pins [dict get $roles first]
if {[llength $first_pins] != 1} {
    stop_flow "$gate_name takes the first mark on [llength $first_pins] pins"
}
set first_pin [lindex $first_pins 0]
set pin_name [[$first_pin getMTerm] getName]
set first_net [$first_pin getNet]
puts "eco: $gate_name ($master_name) joins the first mark on $pin_name ([$first_net getName]), the credit on\
 [join [lmap iterm [dict get $roles credit] {[$iterm getMTerm] getName}] {, }] and the count on\
 [join [lmap iterm [dict get $roles count] {[$iterm getMTerm] getName}] {, }]"

# Tie the first mark's input low
# In an AO32 (A1 A2 A3 + B1 B2) the first mark and the credit form the A product, the empty count the B
# product, so a low A pin leaves the output high exactly when the buffer is empty.
if {![string match AO32x* $master_name] || ![string match A? $pin_name]} {
    stop_flow "$gate_name is a $master_name with the first mark on $pin_name, not an AO32 with it in the A product"
}
foreach iterm [dict get $roles credit] {
    if {![string match A? [[$iterm getMTerm] getName]]} {
        stop_flow "$gate_name takes the credit outside its A product"
    }
}

# Time the base before anything changes
read_constraints
extract_parasitics -for_timing
read_constraints
set before [report_eco_timing "base" $build/eco_timing_before.rpt [get_pins $gate_name/Y]]

# Record every instance and pin of the base
set old_cells [dict create]
set old_pins [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set old_cells $name [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        dict set old_pins $name/[[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
}
puts "eco: recorded [dict size $old_cells] instances and [dict size $old_pins] of their pins"

# Take the tie-low net of a near spare group, the nearest unless ECO_TIE_RANK asks for a later one
# The finishing rule runs the stage again with the next group when the nearest one's wire leaves M1 to M4.
set gate_box [$gate getBBox]
set gate_x [expr {([$gate_box xMin] + [$gate_box xMax]) / 2}]
set gate_y [expr {([$gate_box yMin] + [$gate_box yMax]) / 2}]
set ties {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(.+)_tielo$} [$inst getName] -> group]} {
        continue
    }
    set net [$block findNet spare_${group}_lo]
    if {$net eq "NULL" || [$inst findITerm L] eq "NULL" || [[$inst findITerm L] getNet] ne $net} {
        stop_flow "[$inst getName] does not drive spare_${group}_lo"
    }
    set box [$inst getBBox]
    lappend ties [list [expr {abs(([$box xMin] + [$box xMax]) / 2 - $gate_x) + abs(([$box yMin] + [$box yMax]) / 2 - $gate_y)}] $net]
}
set ties [lsort -integer -index 0 $ties]
set tie_rank [expr {[info exists ::env(ECO_TIE_RANK)] ? $::env(ECO_TIE_RANK) : 0}]
if {$tie_rank >= [llength $ties]} {
    stop_flow "the base holds [llength $ties] spare tie-low cells, so there is no tie of rank $tie_rank"
}
lassign [lindex $ties $tie_rank] tie_distance tie_net
puts [format "eco: %s is the tie-low net of rank %d, %.2f um from %s" [$tie_net getName] $tie_rank \
    [expr {double($tie_distance) / $dbu}] $gate_name]

# Record the wires of every net near the gate and the tie
# The detailed router may move a neighbour to make room, and such a move must stay on M1 to M4 too.
set tie_box [[[net_driver $tie_net] getInst] getBBox]
set reach [expr {20 * $dbu}]
set area_x0 [expr {min([$gate_box xMin], [$tie_box xMin]) - $reach}]
set area_y0 [expr {min([$gate_box yMin], [$tie_box yMin]) - $reach}]
set area_x1 [expr {max([$gate_box xMax], [$tie_box xMax]) + $reach}]
set area_y1 [expr {max([$gate_box yMax], [$tie_box yMax]) + $reach}]
set near_steps [dict create]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set box [$wire getBBox]
    if {$box eq "NULL" || [$box xMax] < $area_x0 || [$box xMin] > $area_x1 || [$box yMax] < $area_y0 || [$box yMin] > $area_y1} {
        continue
    }
    dict set near_steps [$net getName] [wire_steps $net]
}
puts "eco: recorded the wires of [dict size $near_steps] nets near the gate and the tie"

# Set the layers and adjustments of the routing stage, with the signals held below V4
set_routing_layers -signal $min_layer-$eco_top_layer -clock M4-[set max_layer_$level]
set_global_routing_layer_adjustment $min_layer-$eco_top_layer 0.2
set_top_route_adjustments

# Move the pin onto the tie net and route both nets again
# The tie net carries dont_touch from the spare stage, which stops any connection, so it is lifted for
# the move and set again.
global_route -start_incremental
set changed_nets [list $first_net $tie_net]
$tie_net setDoNotTouch 0
$first_pin disconnect
$first_pin connect $tie_net
$tie_net setDoNotTouch 1
foreach net $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts "eco: $gate_name/$pin_name moved from [$first_net getName] to [$tie_net getName], both nets globally routed again"

foreach net $changed_nets {
    set layers [lsort -unique [lmap guide [$net getGuides] {[$guide getLayer] getName}]]
    puts "eco: [$net getName] guided on [join $layers {, }]"
}

# Route the two nets in detail
detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer [set max_layer_$level]
set markers [count_markers $build/eco_drc.rpt]
set faults [check_wiring]
puts "eco: detailed route done after [expr {[clock seconds] - $start_time}] s, $markers router markers and $faults wiring faults"
if {$markers > 0 || $faults > 0} {
    write_db $build/eco_failed.odb
    stop_flow "the ECO's routing left $markers markers and $faults wiring faults (see $build/eco_drc.rpt)"
}

# Hold the changed wires below V4, and every neighbour's wires above M4 as they were
foreach net $changed_nets {
    if {[$net getWire] eq "NULL"} {
        stop_flow "[$net getName] has no wire after routing"
    }
    set upper [upper_steps [wire_steps $net]]
    if {[llength $upper] > 0} {
        write_db $build/eco_failed.odb
        stop_flow "[$net getName] is routed on [lindex [lindex $upper 0] end-1]"
    }
    set layers [lsort -unique [lmap step [wire_steps $net] {lindex $step end-1}]]
    puts "eco: [$net getName] routed on [join $layers {, }]"
}
set moved_nets {}
dict for {name steps} $near_steps {
    if {$name in [lmap net $changed_nets {$net getName}]} {
        continue
    }
    set now [wire_steps [$block findNet $name]]
    if {$now eq $steps} {
        continue
    }
    lappend moved_nets $name
    if {[upper_steps $now] ne [upper_steps $steps]} {
        puts "eco: $name above M4 before: [upper_steps $steps]"
        puts "eco: $name above M4 after: [upper_steps $now]"
        write_db $build/eco_failed.odb
        stop_flow "$name is routed on a layer above M4 that it did not use, or lost a wire there"
    }
}
puts "eco: [llength $moved_nets] neighbours rerouted on M1 to M4 alone[expr {[llength $moved_nets] ? ": [join $moved_nets {, }]" : ""}]"

# Compare every instance and pin with the base: only the moved pin differs
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old_cells $name]} {
        stop_flow "instance $name is new"
    }
    set now [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] [[$inst getMaster] getName]]
    if {$now ne [dict get $old_cells $name]} {
        stop_flow "instance $name changed from [dict get $old_cells $name] to $now"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin $name/[[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
        if {$net_name ne [dict get $old_pins $pin]} {
            if {$pin ne "$gate_name/$pin_name"} {
                stop_flow "pin $pin moved from [dict get $old_pins $pin] to $net_name"
            }
            incr moved
        }
    }
}
if {[llength [$block getInsts]] != [dict size $old_cells] || $moved != 1} {
    stop_flow "[llength [$block getInsts]] instances against [dict size $old_cells], and $moved pins moved"
}
puts "eco: every instance is where it was with its master, and only $gate_name/$pin_name moved"

# Time the ECO on extracted wires
read_constraints
extract_parasitics -for_timing
read_constraints
set after [report_eco_timing "ECO" $build/eco_timing_after.rpt [get_pins $gate_name/Y]]
puts [format "eco: SS setup WNS %.1f to %.1f ps, FF hold WNS %.1f to %.1f ps" \
    [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1]]

# Write the change and the routed database in the finishing stage's place
set stream [open $build/eco_changes.txt w]
puts $stream "$gate_name/$pin_name [$first_net getName] [$tie_net getName]"
close $stream
write_db $build/6_eco.odb
puts "eco: wrote $build/6_eco.odb after [expr {[clock seconds] - $start_time}] s"
