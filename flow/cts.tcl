# Clock tree

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/top_flow.tcl

set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set build $::env(BUILD)
set start_time [clock seconds]

# Set the tree and repair targets in ps
# Hold keeps 6 ps in hand inside the lane, because flat timing across both levels reads it 4 to 6 ps worse.
set tree_max_skew 20
set tree_max_sink_slew 45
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
    if {$level eq "holm_twe"} {
        read_top_blocks $corner
    }
}

# Read the placement and its constraints
read_db $build/4_place.odb
read_checked_sdc $::env(SDC)
set block [ord::get_db_block]

# Take the SRAM clock pins off the clock net of the top
# The tree builder would put them on a macro tree of their own, clocked well before the registers.
if {$level eq "holm_twe"} {
    set ram_clock_pins [detach_ram_clocks]
}

# Price clock wires on M5
# The platform's clock value (51 ohm/um) is that of the thin layers, and the tree is routed on M4 to M6.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Keep the tree's trunks on M4 to M6 and bar the cells that repair may not use
set max_layer [set max_layer_$level]
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}

# Build the tree from LVT buffers, the flavor of the flops
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew $tree_max_skew -max_sink_slew $tree_max_sink_slew
report_cts -out_file $build/5_cts_tree.rpt
puts "cts: tree built after [expr {[clock seconds] - $start_time}] s"

# Hang the SRAMs on the register tree, and give ring_clk a tree if the builder left it bare
if {$level eq "holm_twe"} {
    attach_ram_clocks $ram_clock_pins
    buffer_small_clock ring_clk
}

# Read the constraints again on priced wires, so that the port budgets count from the tree's mean arrival
# The constraints pick the register nearest the mean when they are read. Picked before the wires were
# priced, it was clocked 15 ps late at FF, and every input port seemed to have that much more hold.
set ::clock_tree_built 1
estimate_parasitics -placement
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Leave scan_en free while repairing
# Repair leaves the nets of a port under case analysis alone, but sign-off holds the scan_en tree to the
# slew limit too. Held at 0, its routed leaves reached 371 ps at the slow corner, over the 320 ps limit.
unset_case_analysis [get_ports scan_en]

# Clock the registers that miss an output earlier
if {$level eq "holm_twe"} {
    advance_output_launches 30
}

# Repair slew, load, setup and hold at both corners
# The chain links and the tile-buffer inputs take about 4,400 hold buffers, more than the 20% of the
# cell count that hold repair adds by default, so its cap is raised to 40%.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
detailed_placement
global_connect

# Check placement and supplies
check_placement
check_supplies

# Walk the buffer and inverter tree behind a port and return its depth and largest fan-out
proc buffer_tree {net} {
    set depth 0
    set widest 0
    set front [list $net]
    while {[llength $front] > 0} {
        incr depth
        set next {}
        foreach net $front {
            set loads 0
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                    continue
                }
                incr loads
                set inst [$iterm getInst]
                if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
            set widest [expr {max($widest, $loads)}]
        }
        set front $next
    }
    return [list $depth $widest]
}
# Check that scan_en reaches its flops through a buffer tree
lassign [buffer_tree [[$block findBTerm scan_en] getNet]] depth widest
if {$widest > $max_fanout} {
    stop_flow "a net of the scan_en tree drives $widest pins, over the limit of $max_fanout"
}
puts "cts: scan_en reaches its flops through $depth levels, at most $widest pins a net"

# Report skew and insertion delay at each corner
estimate_parasitics -placement
report_clock_skew > $build/5_cts_clock.rpt
report_clock_latency >> $build/5_cts_clock.rpt
foreach corner {SS FF} {
    with_output_to_variable text [list report_clock_latency -scenes $corner]
    if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+)\s+latency\s*\n\s*([-\d.]+)\s+skew} $text -> earliest latest skew]} {
        stop_flow "no clock latency reported at the $corner corner"
    }
    puts [format "cts: %s insertion %.1f to %.1f ps, skew %.1f ps with derates" $corner $earliest $latest $skew]
}

# Report the clock at the lane and SRAM pins, and at the registers behind the AXI inputs
if {$level eq "holm_twe"} {
    report_block_clocks
    report_port_registers "AXI input" {axi_awready axi_wready axi_bvalid axi_bid* axi_bresp*} FF
}

# Report timing at both corners
report_checks -path_delay max -group_path_count 5 -format end > $build/5_cts_timing.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $build/5_cts_timing.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $build/5_cts_timing.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $build/5_cts_timing.rpt
puts [format "cts: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps after %d s" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min] \
    [expr {[clock seconds] - $start_time}]]

# Write the tree stage
write_db $build/5_cts.odb
puts "cts: wrote $build/5_cts.odb"
