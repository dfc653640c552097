# Fill and streaming of the power respin of the lane
#
# Release 1.0's finishing stage for the lane, but that the chains are traced through the delay cells too,
# which hold repair may put into scan links in this respin.

set flow_dir [file normalize [file join [file dirname [file normalize [info script]]] ..]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl

set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set build $::env(BUILD)
set start_time [clock seconds]

# Read the routed layout, after the top's hold ECO
if {$level eq "holm_twe"} {
    read_db $build/6_eco.odb
} else {
    read_db $build/6_route.odb
}
set block [ord::get_db_block]

# Fill every gap in the rows
# Offer fillers of every flavor, since a gap takes the implant of the cells beside it. Decap cells are left out,
# because placed after routing they can break spacing to the wires.
set fillers {}
foreach flavor {L R SL} {
    lappend fillers FILLERxp5_ASAP7_75t_$flavor FILLER_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect

# Check placement, supplies, routing and antennas
check_placement
check_supplies
set markers [count_markers $build/final_drc.rpt]
set faults [check_wiring]
set antennas [check_antennas -report_file $build/final_antenna.rpt]
puts "check: $markers router markers, $faults wiring faults and $antennas antenna violations after fill"
if {$markers > 0 || $faults > 0 || $antennas > 0} {
    stop_flow "the filled layout has $markers markers, $faults wiring faults and $antennas antenna violations"
}

# Count the empty sites left in the rows
# Blocks stand outside the rows, and the top's rows are cut into pieces around them, so the widths are summed by height.
set covered {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set cell [$inst getBBox]
    dict incr covered [$cell yMin] [$cell dx]
}
set row_widths {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict incr row_widths [$box yMin] [$box dx]
    set site_width [[$row getSite] getWidth]
}
set empty_sites 0
dict for {y width} $row_widths {
    set filled [expr {[dict exists $covered $y] ? [dict get $covered $y] : 0}]
    incr empty_sites [expr {($width - $filled) / $site_width}]
}
if {$empty_sites != 0} {
    stop_flow "$empty_sites sites of the rows are left empty"
}
puts "check: every site of the [llength [$block getRows]] rows is filled"

# Find the scan inputs and scan outputs that a net reaches through buffers and inverters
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
                } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    return $sinks
}

# Trace each scan chain from its input to its output
# Repair put hold buffers and delay cells into the chains, so each link is followed through them.
# A chain that enters a lane goes on from the lane's scan output of the same index.
set traced {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
        continue
    }
    set net [$bterm getNet]
    set length 0
    set blocks {}
    while 1 {
        set sinks [scan_sinks $net]
        if {[llength $sinks] != 1} {
            stop_flow "chain $chain reaches [llength $sinks] scan inputs or outputs after $length flops"
        }
        set sink [lindex $sinks 0]
        if {[$sink getTypeName] eq "dbBTerm"} {
            break
        }
        set inst [$sink getInst]
        if {[[$inst getMaster] isBlock]} {
            set block_pin "[$inst getName]/[[$sink getMTerm] getName]"
            if {[dict exists $traced $block_pin]} {
                stop_flow "chain $chain runs through $block_pin a second time"
            }
            dict set traced $block_pin $chain
            lappend blocks [$inst getName]
            set net [[$inst findITerm [string map {scan_in scan_out} [[$sink getMTerm] getName]]] getNet]
            continue
        }
        if {[dict exists $traced [$inst getName]]} {
            stop_flow "chain $chain runs through [$inst getName] a second time"
        }
        dict set traced [$inst getName] $chain
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    if {[$sink getName] ne "scan_out\[$chain\]"} {
        stop_flow "chain $chain ends at [$sink getName]"
    }
    if {[llength $blocks] > 0} {
        puts "check: chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] through $length flops and [join $blocks {, }]"
    } else {
        puts "check: chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] through $length flops"
    }
}
set scan_flops 0
set block_chains 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[string match scan_in* [[$iterm getMTerm] getName]]} {
                incr block_chains
            }
        }
    }
}
if {[dict size $traced] != $scan_flops + $block_chains} {
    stop_flow "the chains hold [dict size $traced] of the $scan_flops scan flops and $block_chains block chains"
}

# Write the final database, layout and netlist
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
puts "finish: wrote $build/final.odb, $build/final.def and $build/final.v"

# Stream the layout with the kit's cell layouts
# The platform's technology file names its LEF files relative to the folder of the DEF, which would lose
# the vias of a DEF from any other folder, so a copy with absolute paths is written beside the layout.
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
set gds_files {}
foreach flavor {L R SL} {
    lappend lef_files $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    lappend gds_files $platform/gds/asap7sc7p5t_28_${flavor}_220121a.gds
}
if {$level eq "holm_twe"} {
    lappend lef_files $platform/lef/fakeram_256x128.lef $::env(LANE_LEF)
}
set stream [open $platform/KLayout/asap7.lyt]
set technology [read $stream]
close $stream
set lef_entries [join [lmap file $lef_files {string cat "<lef-files>" [file normalize $file] "</lef-files>"}] ""]
if {[regsub {<lef-files>.*?</lef-files>} $technology $lef_entries technology] != 1} {
    stop_flow "the platform's technology file names no LEF files"
}
set stream [open $build/final.lyt w]
puts -nonewline $stream $technology
close $stream
set merge_script [file normalize $platform/../../util/def2stream.py]
set streamed $build/final.gds
if {$level eq "holm_twe"} {
    # Stream the top with the lane and the SRAMs empty, then put the routed lane's layout in.
    # The kit has no SRAM layout. The lane's file brings its own copies of the cells, which replace
    # those of the same name rather than adding their shapes a second time.
    set ::env(GDS_ALLOW_EMPTY) {^(fakeram_256x128|twe_lane)$}
    set streamed $build/final_top.gds
}
if {[catch {exec klayout -zz -rd design_name=$level -rd in_def=$build/final.def -rd in_files=[join $gds_files] \
        -rd seal_file= -rd layer_map= -rd tech_file=$build/final.lyt -rd out_file=$streamed \
        -r $merge_script >& $build/final_gds.log} message]} {
    stop_flow "streaming failed: $message (see $build/final_gds.log)"
}
if {$level eq "holm_twe"} {
    if {[catch {exec strm2gds --blend-mode=1 $streamed+$::env(LANE_GDS) $build/final.gds >& $build/final_merge.log} message]} {
        stop_flow "merging the lane layout failed: $message (see $build/final_merge.log)"
    }
}

# Rewrite the GDS without time stamps
# The streamer stamps the library and every cell with the time of writing, so a rebuild from the same
# database would give another file, which the sign-off report of the lane no longer names.
set rewrite_script [file normalize $flow_dir/../scripts/gds_rewrite.py]
if {[catch {exec klayout -zz -rd gds=$build/final.gds -r $rewrite_script >& $build/final_rewrite.log} message]} {
    stop_flow "rewriting the GDS failed: $message (see $build/final_rewrite.log)"
}
puts "finish: wrote $build/final.gds"

# Draw the routed layout in a session that draws
set picture {
    set platform $::env(PLATFORM_DIR)
    set build $::env(BUILD)
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavor {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    set width 1200
    if {$::env(LEVEL) eq "holm_twe"} {
        read_lef $platform/lef/fakeram_256x128.lef
        read_lef $::env(LANE_LEF)
        set width 3000
    }
    read_def $build/final.def
    save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/final.png
}
set ::env(QT_QPA_PLATFORM) offscreen
if {[catch {exec openroad -no_init -no_splash -exit << $picture >& $build/final_picture.log} message]} {
    stop_flow "no picture written: $message (see $build/final_picture.log)"
}
puts "finish: wrote $build/final.png after [expr {[clock seconds] - $start_time}] s"
