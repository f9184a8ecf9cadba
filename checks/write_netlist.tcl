# ---------------------------------------------------------------
# write_netlist.tcl  Netlist of a database for the scan simulation
# ---------------------------------------------------------------

read_db $::env(CHECK_DB)

# Fill, tap and decap cells hold no logic. At the top they are about 1.6
# million instances, which the simulation would load as empty modules, so
# they are left out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
