# Power grid

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/libraries.tcl

set level $::env(LEVEL)
set build $::env(BUILD)

# Read the floorplan
read_db $build/2_floorplan.odb
set block [ord::get_db_block]

# Connect the supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level eq "twe_lane"} {

    # Build rails with M5 and M6 straps, the M6 straps being the pins that the top drops onto
    define_pdn_grid -name lane -voltage_domains CORE -pins M6
    add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch $lane_m5_pitch -offset 1.5
    add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch $lane_m6_pitch -offset 1.5
    add_pdn_connect -grid lane -layers {M1 M2}
    add_pdn_connect -grid lane -layers {M2 M5}
    add_pdn_connect -grid lane -layers {M5 M6}

} else {

    # Build rails, M5 and M6 straps where the top has rows, M7 over everything, and M8 and M9 from the bumps
    # The lanes block M1 to M6, so those straps stop at the lane edges and only M7 crosses the lanes.
    define_pdn_grid -name top -voltage_domains CORE -pins M9
    add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $top_m5_pitch -offset 1.5
    add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $top_m6_pitch -offset 1.5
    add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch $top_m7_pitch -offset 1.5
    add_pdn_stripe -grid top -layer M8 -width $top_m8_width -spacing [expr {$top_m8_pitch / 2 - $top_m8_width}] \
        -pitch $top_m8_pitch -offset 2.0
    add_pdn_stripe -grid top -layer M9 -width $top_m9_width -spacing [expr {$top_m9_pitch / 2 - $top_m9_width}] \
        -pitch $top_m9_pitch -offset 2.0
    add_pdn_connect -grid top -layers {M1 M2}
    add_pdn_connect -grid top -layers {M2 M5}
    add_pdn_connect -grid top -layers {M5 M6}
    # Space the cuts between M6 and M7 and between M8 and M9 as the kit's rules ask,
    # because the default arrays put them too close
    add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid top -layers {M7 M8}
    add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

    # Drop the top's M7 straps onto the lanes' M6 strap pins
    define_pdn_grid -name lanes -macro -cells twe_lane -voltage_domains CORE -halo {0 0 0 0}
    add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

    # Cross the SRAMs' M4 supply pins with M5 straps
    define_pdn_grid -name rams -macro -cells fakeram_256x128 -voltage_domains CORE -halo {0 0 0 0}
    add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
    add_pdn_connect -grid rams -layers {M4 M5}
    add_pdn_connect -grid rams -layers {M5 M6}
}

pdngen
check_supplies

# Write the bump feed points of the top
# Bumps stand on two rows at the bump pitch, VDD and VSS alternating along each row and between the rows.
# Each bump feeds the M9 straps of its net along the whole length under its pad, so every strap gets a
# feed point at each quarter of the pad. One point a strap would crowd a bump's current into the thin M9.
if {$level eq "holm_twe"} {
    set dbu [$block getDbUnitsPerMicron]
    set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]
    set count [expr {int(floor($die_width / $top_bump_pitch))}]
    set first [expr {($die_width - ($count - 1) * $top_bump_pitch) / 2}]
    set straps {VDD {} VSS {}}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
                    dict lappend straps $net_name [expr {double([$wire xMin] + [$wire xMax]) / 2 / $dbu}]
                }
            }
        }
    }
    set stream [open $build/bumps.csv w]
    puts $stream "net,layer,x,y"
    set points 0
    for {set row 0} {$row < [llength $top_bump_rows]} {incr row} {
        set y [lindex $top_bump_rows $row]
        for {set index 0} {$index < $count} {incr index} {
            set x [expr {$first + $index * $top_bump_pitch}]
            set net_name [lindex {VDD VSS} [expr {($index + $row) % 2}]]
            set fed 0
            foreach strap [lsort -unique -real [dict get $straps $net_name]] {
                if {abs($strap - $x) <= $top_bump_pad / 2} {
                    for {set step -2} {$step <= 2} {incr step} {
                        puts $stream [format "%s,M9,%.3f,%.3f" $net_name $strap [expr {$y + $step * $top_bump_pad / 4}]]
                        incr points
                    }
                    incr fed
                }
            }
            if {$fed == 0} {
                stop_flow "bump at $x $y has no $net_name strap under its pad"
            }
        }
    }
    close $stream
    puts "pdn: [expr {$count * [llength $top_bump_rows]}] bumps with $points feed points written to $build/bumps.csv"
}
write_db $build/3_pdn.odb
puts "pdn: wrote $build/3_pdn.odb"
