# Abstract of the placed tile at one corner

set corner $::env(CORNER_NAME)
set folder $::env(ABSTRACT_DIR)
file mkdir $folder

foreach lib $::env(CORNER_LIBS) { read_liberty $lib }
read_db $::env(ODB_FILE)

# Constraints without the port drivers
# A timing model counts the clock port's driving cell into every arc, so the
# views come from a copy of the constraints without set_driving_cell.
set sdc [file join $folder dfe_tile_$corner.sdc]
set in [open $::env(SDC_FILE)]
set out [open $sdc w]
foreach line [split [read $in] \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} { puts $out $line }
}
close $in
close $out
read_sdc $sdc

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name dfe_tile_$corner -cell_name dfe_tile [file join $folder dfe_tile_$corner.lib]
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers [file join $folder dfe_tile.lef]
}
