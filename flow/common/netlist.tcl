# Netlist of a layout for the equivalence check: no taps, and without the
# ports that the RTL leaves out of the comparison
read_db $::env(ODB_FILE)

set block [ord::get_db_block]
foreach port $::env(REMOVE_PORTS) {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "no port $port" }
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
}

set taps {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} { lappend taps [$master getName] }
}
write_verilog -remove_cells [lsort -unique $taps] $::env(NETLIST_FILE)
