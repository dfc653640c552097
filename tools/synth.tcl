# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# Read a file list, one source a line
proc read_list {path} {
    set files {}
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} {
            continue
        }
        if {[string match "-f *" $line] || [string match "-F *" $line]} {
            lappend files {*}[read_list [string trim [string range $line 3 end]]]
            continue
        }
        if {[string match "+incdir+*" $line]} {
            lappend ::include_dirs [string range $line 8 end]
            continue
        }
        lappend files $line
    }
    close $handle
    return $files
}

# Libraries, macros last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Sources
set include_dirs {}
set sources {}
foreach list $::env(SYNTH_LISTS) {
    foreach file [read_list $list] {
        if {$file ni $sources} {
            lappend sources $file
        }
    }
}
set rtl_options [list -top $top]
foreach dir $include_dirs {
    lappend rtl_options -include $dir
}
foreach setting $::env(SYNTH_PARAMS) {
    lappend rtl_options -parameter $setting
}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$sources

# Resets
if {$::env(SYNTH_RESETS) ne ""} {
    set_reset_inputs $::env(SYNTH_RESETS)
}

# Register rules
# Keep every register of the text under its own name and polarity, so that the sign-off comparison with the RTL pairs them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build
synthesize -stages $out/stages

# Reports and netlist
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/synth.v
