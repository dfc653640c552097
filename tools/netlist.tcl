# Netlist of a placed database

read_db $::env(DB)

# Leave out the cells that carry no logic
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "netlist: wrote $::env(NETLIST_OUT)"
