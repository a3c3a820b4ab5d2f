# Timing view of a routed block at one corner
# Each corner is written in a session with that corner alone: with several
# loaded, every view gets the slow clock-to-output.

set cell $::env(VIEW_CELL)
set corner $::env(CORNER_NAME)
file mkdir [file dirname $::env(LIB_FILE)] [file dirname $::env(SPEF_FILE)] $::env(WORK_DIR)

# Timer settings of our own sessions
source $::env(TIMER_SETUP)
foreach lib $::env(CORNER_LIBS) { read_liberty $lib }
read_db $::env(ODB_FILE)

# Parasitics
# Extraction alone leaves the timer without wires, so the SPEF is written
# and read back in.
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
read_spef $::env(SPEF_FILE)

# Constraints without the port drivers
# A timing model counts the clock port's driving cell into every arc, so the
# view comes from a copy of the constraints without set_driving_cell.
set sdc [file join $::env(WORK_DIR) ${cell}_$corner.sdc]
set in [open $::env(SDC_FILE)]
set out [open $sdc w]
foreach line [split [read $in] \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} { puts $out $line }
}
close $in
close $out
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Views
write_timing_model -library_name ${cell}_$corner -cell_name $cell $::env(LIB_FILE)
if {[info exists ::env(LEF_FILE)]} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
}
