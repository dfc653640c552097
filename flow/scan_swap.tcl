# Scan flop swap

# Find the scan enable net
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    stop_flow "scan_en drives nothing"
}

# Replace each plain flop by its scan twin
# The twin has the same D, CLK and QN pins, so the function is kept, and SE joins scan_en.
# Flops with an asynchronous clear (reset synchronizers) have no twin and stay out of the chains.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQx4_} $master]} {
        stop_flow "[$inst getName] is a $master, which has no scan twin"
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavor]} {
        if {[[$inst getMaster] isSequential]} {
            incr kept
        }
        continue
    }
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename "${name}_plain"
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
}
puts "scan: $swapped flops swapped to scan flops, $kept other sequential cells kept"
