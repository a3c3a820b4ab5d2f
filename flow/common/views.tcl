# Timing view of a routed block at one corner
# Each corner is written in a session with that corner alone: with several
# loaded, every view gets the slow clock-to-output.

set cell $::env(VIEW_CELL)
set corner $::env(CORNER_NAME)
set name [file rootname [file tail $::env(LIB_FILE)]]
file mkdir [file dirname $::env(LIB_FILE)] $::env(WORK_DIR)

# Timer settings of our own sessions
source $::env(TIMER_SETUP)
foreach lib $::env(CORNER_LIBS) { read_liberty $lib }
read_db $::env(ODB_FILE)

# Parasitics
# Extraction alone leaves the timer without wires, so the SPEF is written
# and read back in. A view of a second mode reads the SPEF of the first.
if {[info exists ::env(GIVEN_SPEF)]} {
    read_spef $::env(GIVEN_SPEF)
} else {
    file mkdir [file dirname $::env(SPEF_FILE)]
    source $::env(PLATFORM_DIR)/setRC.tcl
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(SPEF_FILE)
    read_spef $::env(SPEF_FILE)
}

# Constraints without the port drivers
# A timing model counts the clock port's driving cell into every arc, so the
# view comes from a copy of the constraints without set_driving_cell.
# A port held by case analysis gets no arc at all. Ports in FREE_PORTS
# (scan_en in shift) lose that line, so the view keeps their setup and hold
# arcs. The view of every other port stays the same.
set free [expr {[info exists ::env(FREE_PORTS)] ? $::env(FREE_PORTS) : {}}]
set sdc [file join $::env(WORK_DIR) $name.sdc]
set in [open $::env(SDC_FILE)]
set out [open $sdc w]
set freed {}
foreach line [split [read $in] \n] {
    set command [string trim $line]
    if {[string match "set_driving_cell *" $command]} continue
    if {[regexp {^set_case_analysis \S+ \[get_ports \{?([^\s\}\]]+)\}?\]$} $command -> port] && $port in $free} {
        lappend freed $port
        continue
    }
    puts $out $line
}
close $in
close $out
foreach port $free {
    if {$port ni $freed} { error "views: no case analysis on port $port in $::env(SDC_FILE)" }
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Views
write_timing_model -library_name [string map {. _} $name] -cell_name $cell $::env(LIB_FILE)
if {[info exists ::env(LEF_FILE)]} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
}
