# Netlist of a level's layout for simulation and flat timing, and with
# EXPORT_SPEF its parasitics as estimated from the placement

foreach lef $::env(EXPORT_LEFS) { read_lef $lef }
read_def $::env(EXPORT_DEF)

# Fill, decaps and taps have no function and no timing.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(EXPORT_NETLIST)

if {[info exists ::env(EXPORT_SPEF)]} {
    # The wire values count in the libraries' units, so the libraries come
    # first. Without them the estimates came out 1e9 times too large.
    foreach lib $::env(EXPORT_LIBS) { read_liberty $lib }
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(EXPORT_SPEF)
}
