# Clock tree of the power respin of the lane
#
# The respin starts from release 1.0's placed lane (its synthesized netlist, floorplan, grid, placement and
# scan chains, rebuilt by the release's stages) and differs from release 1.0 from here on only by buffers,
# cell sizes and the order of the scan chains. The settings of this stage are those of release 1.0's tree
# stage but for the ones named below, each with the breakdown figure that it is aimed at.

set flow_dir [file normalize [file join [file dirname [file normalize [info script]]] ..]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/power/common.tcl

set platform $::env(PLATFORM_DIR)
set level twe_lane
set build $::env(BUILD)
set start_time [clock seconds]

# Tree and repair targets in ps, as in release 1.0; the tree's slew aim is a setting of the respin
set tree_max_skew 20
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
}

# Read release 1.0's placement, or its tree stage, and the constraints
if {$keep_release_tree} {
    read_db $::env(START_CTS_DB)
} else {
    read_db $::env(START_DB)
}
read_checked_sdc $::env(SDC)
set block [ord::get_db_block]

# Hold the port paths as they stand, and swap the inner flops to RVT, if the run asks for it
hold_port_paths
swap_inner_flops

# Price clock wires on M5, keep the trunks on M4 to M6 and bar the cells that repair may not use
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_layer-$max_layer_twe_lane -clock M4-$max_layer_twe_lane
set_dont_use $power_dont_use

if {!$keep_release_tree} {
    # Build the tree from release 1.0's buffers, with the respin's slew aim, trunk and root cells
    set tree_options {}
    if {$tree_trunk_buffer ne ""} {
        lappend tree_options -tree_buf $tree_trunk_buffer
    }
    if {$tree_cluster_size ne ""} {
        set_opt_config -default_max_fanout $tree_cluster_size
        lappend tree_options -sink_clustering_size $tree_cluster_size
    }
    clock_tree_synthesis -root_buf $tree_root_buffer \
        -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
        -max_skew $tree_max_skew -max_sink_slew $tree_max_sink_slew {*}$tree_options
    report_cts -out_file $build/5_cts_tree.rpt
    set_opt_config -default_max_fanout $max_fanout
    puts "cts: tree built after [expr {[clock seconds] - $start_time}] s"
} else {
    puts "cts: release 1.0's tree kept"
}

# Read the constraints again on priced wires, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
estimate_parasitics -placement
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Make the port buffers of the tile-buffer inputs delay cells, and take the padding off the scan links,
# if the run asks for them
port_delay_cells
remove_scan_padding

# Leave scan_en free while repairing, as release 1.0 does
unset_case_analysis [get_ports scan_en]

# Repair slew, load and setup as release 1.0 does, recover power on paths with setup slack if the run
# asks for it, then repair hold with the delay cells allowed
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
recover_power_stage
repair_hold_power $hold_margin
detailed_placement
global_connect
check_placement
check_supplies

# Report skew, insertion and timing at each corner, and the cells by cause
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
report_checks -path_delay max -group_path_count 5 -format end > $build/5_cts_timing.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $build/5_cts_timing.rpt
puts [format "cts: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps after %d s" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min] \
    [expr {[clock seconds] - $start_time}]]
report_cell_groups cts

write_db $build/5_cts.odb
puts "cts: wrote $build/5_cts.odb"
