# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the driver of a net, through buffers and inverters
proc net_driver {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return $bterm
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getInst] getMaster]
        if {![regexp {^(BUF|INV)} [$master getName]]} {
            return $driver
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Remove the tie cell and buffers that drove a scan output before it was stitched
# Synthesis puts a buffer between the RTL's tie-low and each scan output, so removing the tie alone
# would leave the buffer driving nothing.
proc remove_unloaded_cone {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        if {![regexp {^(BUF|INV|TIE)} [[$inst getMaster] getName]]} {
            return
        }
    }
    set inputs {}
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        puts "scan: removed [$inst getName] ([[$inst getMaster] getName]), which drove nothing once stitched"
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_unloaded_cone $input
    }
}

# Find the clock port behind a clock pin, through clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        if {[$driver getTypeName] eq "dbBTerm"} {
            return [$driver getName]
        }
        set gate_clock [[$driver getInst] findITerm CLK]
        if {$gate_clock eq "NULL"} {
            return ""
        }
        set net [$gate_clock getNet]
    }
    return ""
}

# Tell a first synchronizer stage, whose D comes straight from a flop of another clock
proc first_sync_stage {inst root} {
    set driver [net_driver [[$inst findITerm D] getNet]]
    if {$driver eq "" || [$driver getTypeName] eq "dbBTerm"} {
        return 0
    }
    set source_clock [[$driver getInst] findITerm CLK]
    if {$source_clock eq "NULL"} {
        return 0
    }
    return [expr {[clock_root $source_clock] ne $root}]
}

# Order cells as a loop that starts and ends at the scan pins' side of their column
# Cells come as {inst along across}, where across grows toward the pins. The half lower along
# the edge runs away from the pins and the other half back, each in serpentine strips.
proc loop_order {cells strip} {
    set cells [lsort -real -index 1 $cells]
    set half [expr {[llength $cells] / 2}]
    set order {}
    foreach part [list [lrange $cells 0 [expr {$half - 1}]] [lrange $cells $half end]] direction {away back} {
        set strips {}
        foreach cell $part {
            dict lappend strips [expr {int(floor([lindex $cell 2] / $strip))}] $cell
        }
        set keys [lsort -integer [dict keys $strips]]
        if {$direction eq "away"} {
            set keys [lreverse $keys]
        }
        set forward 1
        foreach key $keys {
            set row [lsort -real -index 1 [dict get $strips $key]]
            if {!$forward} {
                set row [lreverse $row]
            }
            set order [concat $order $row]
            set forward [expr {!$forward}]
        }
    }
    return $order
}

# Turn a place into coordinates along and across the edge of the scan pins
proc edge_coordinates {edge x y} {
    switch $edge {
        north {return [list $x $y]}
        south {return [list $x [expr {-$y}]]}
        west {return [list $y [expr {-$x}]]}
        east {return [list $y $x]}
    }
}

# Find the die edge nearest to a port
proc port_edge {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [$bterm getBBox]
    set distances [dict create \
        north [expr {[$die yMax] - [$box yMax]}] south [expr {[$box yMin] - [$die yMin]}] \
        west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
    return [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
}

# Collect the scan flops by clock domain with their centers
set domains {}
set first_stages {}
set edge [port_edge [$block findBTerm "scan_in\[[lindex [set scan_ports_$::env(LEVEL)] 1 0]\]"]]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
        stop_flow "no clock port found behind [$inst getName]"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict lappend domains $root [list $inst {*}[edge_coordinates $edge $x $y]]
    if {[first_sync_stage $inst $root]} {
        dict set first_stages [$inst getName] 1
    }
}
puts "scan: chains start and end on the $edge edge"

set chain_ports [set scan_ports_$::env(LEVEL)]
foreach root [dict keys $domains] {
    if {![dict exists $chain_ports $root]} {
        stop_flow "scan flops on clock $root have no chain ports"
    }
}

dict for {root ports} $chain_ports {
    if {![dict exists $domains $root]} {
        stop_flow "no scan flops on clock $root"
    }

    # Give the columns to the scan ports in their order along the edge
    set placed_ports {}
    foreach port $ports {
        set box [[$block findBTerm "scan_in\[$port\]"] getBBox]
        set along [lindex [edge_coordinates $edge [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]] 0]
        lappend placed_ports [list $port $along]
    }
    set ports {}
    foreach pair [lsort -real -index 1 $placed_ports] {
        lappend ports [lindex $pair 0]
    }
    set cells [lsort -real -index 1 [dict get $domains $root]]
    set count [llength $ports]
    set total [llength $cells]
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {

        # Cut a column of equal flop count along the pin edge
        set end [expr {($chain + 1) * $total / $count}]
        set order [loop_order [lrange $cells $start [expr {$end - 1}]] $scan_strip_height]
        set start $end
        set port [lindex $ports $chain]
        if {[llength $order] > $max_chain_length} {
            stop_flow "chain $port on $root would hold [llength $order] flops"
        }

        # Keep a first synchronizer stage off the chain's end
        set last [expr {[llength $order] - 1}]
        while {$last > 0 && [dict exists $first_stages [[lindex $order $last 0] getName]]} {
            incr last -1
        }
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

        # Join the scan input to the first flop
        set scan_in [$block findBTerm "scan_in\[$port\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in_$port"]
            $scan_in connect $net
        }

        # Join each flop's QN to the next flop's SI
        # SDFH has only QN, so the chain inverts at every flop.
        foreach cell $order {
            set inst [lindex $cell 0]
            [$inst findITerm SI] connect $net
            set output [$inst findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan"]
                $output connect $net
            }
        }

        # Join the last flop to the scan output in place of its tie cell
        set scan_out [$block findBTerm "scan_out\[$port\]"]
        set tie_net [$scan_out getNet]
        $scan_out disconnect
        remove_unloaded_cone $tie_net
        $scan_out connect $net
        puts "scan: chain $port on $root holds [llength $order] flops"
    }
}
