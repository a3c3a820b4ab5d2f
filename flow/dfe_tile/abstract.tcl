# Abstract of the tile at one corner
# Each corner's view is written in a session with that corner alone: with
# several loaded, every view gets the slow clock-to-output.

set corner $::env(CORNER_NAME)
set folder $::env(ABSTRACT_DIR)
set routed [expr {$::env(VIEW_STAGE) eq "final"}]
file mkdir $folder

# Timer settings of our own sessions
source $::env(TIMER_SETUP)
foreach lib $::env(CORNER_LIBS) { read_liberty $lib }
read_db $::env(ODB_FILE)

# Parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
# Extraction alone leaves the timer without wires: the views then missed
# 60 to 90 ps of the tree's insertion at SS. The SPEF is read back in.
if {$routed} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set spef [file join $folder dfe_tile_$corner.spef]
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# Constraints without the port drivers
# A timing model counts the clock port's driving cell into every arc, so the
# views come from a copy of the constraints without set_driving_cell. Once
# the tree stands, the port budgets count from its mean arrival and the
# model carries the tree's insertion delay.
set sdc [file join $folder dfe_tile_$corner.sdc]
set in [open $::env(SDC_FILE)]
set out [open $sdc w]
foreach line [split [read $in] \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} { puts $out $line }
}
close $in
close $out
set ::clock_tree_built $routed
read_sdc $sdc
if {$routed} { set_propagated_clock [all_clocks] }

write_timing_model -library_name dfe_tile_$corner -cell_name dfe_tile [file join $folder dfe_tile_$corner.lib]
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers [file join $folder dfe_tile.lef]
}
