# Release 1.2's top: release 1.1's routed top as it stands, streamed again with the respun lane
#
# The top's database, DEF and netlist are release 1.1's, copied unchanged into this folder, so that the views
# and checks that read a level's folder run on it. Its GDS is streamed from the DEF as release 1.1's finishing
# stage streams it, with the lane and the SRAMs empty, and the respun lane's layout is then put in.

set flow_dir [file normalize [file join [file dirname [file normalize [info script]]] ..]]
source $flow_dir/checks.tcl

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set start $::env(START_LAYOUT)

# Copy release 1.1's layout, and check that each copy is the file itself
file mkdir $build
foreach name {final.odb final.def final.v} {
    file copy -force $start/$name $build/$name
    if {[exec sha256sum $start/$name | cut -c1-64] ne [exec sha256sum $build/$name | cut -c1-64]} {
        stop_flow "the copy of $start/$name differs from it"
    }
}
puts "finish: copied release 1.1's final.odb, final.def and final.v from $start"

# Stream the top with the kit's cell layouts and the lane and SRAMs empty, as release 1.1 does
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
set gds_files {}
foreach flavor {L R SL} {
    lappend lef_files $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    lappend gds_files $platform/gds/asap7sc7p5t_28_${flavor}_220121a.gds
}
lappend lef_files $platform/lef/fakeram_256x128.lef $::env(LANE_LEF)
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
set ::env(GDS_ALLOW_EMPTY) {^(fakeram_256x128|twe_lane)$}
if {[catch {exec klayout -zz -rd design_name=holm_twe -rd in_def=$build/final.def -rd in_files=[join $gds_files] \
        -rd seal_file= -rd layer_map= -rd tech_file=$build/final.lyt -rd out_file=$build/final_top.gds \
        -r $merge_script >& $build/final_gds.log} message]} {
    stop_flow "streaming failed: $message (see $build/final_gds.log)"
}

# Put the respun lane's layout in, and rewrite the GDS without time stamps
if {[catch {exec strm2gds --blend-mode=1 $build/final_top.gds+$::env(LANE_GDS) $build/final.gds >& $build/final_merge.log} message]} {
    stop_flow "merging the lane layout failed: $message (see $build/final_merge.log)"
}
set rewrite_script [file normalize $flow_dir/../scripts/gds_rewrite.py]
if {[catch {exec klayout -zz -rd gds=$build/final.gds -r $rewrite_script >& $build/final_rewrite.log} message]} {
    stop_flow "rewriting the GDS failed: $message (see $build/final_rewrite.log)"
}
puts "finish: wrote $build/final.gds with the lane of $::env(LANE_GDS)"
