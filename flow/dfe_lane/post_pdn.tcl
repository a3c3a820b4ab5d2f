# Pins clear of the straps
# A pin on the M5 track next to one of the top's M5 straps left the router
# no room for its wire beside the wide metal, and 31 such wires broke the
# spacing rule. The pin table keeps every M5 pin a whole track from the
# supply wires, and a grid that no longer fits the table stops the
# floorplan here, because a pin moved now would leave the table.
source [file join [file dirname [info script]] pin_table.tcl]
set supply [lane::m5_supply]
set checked 0
set blocked {}
foreach row [lane::read_pin_table $::env(LANE_PIN_TABLE)] {
    if {[dict get $row layer] ne "M5"} continue
    incr checked
    if {![lane::clear_of_supply $supply [lane::pin_box [dict get $row edge] M5 [dict get $row position]]]} {
        lappend blocked "[dict get $row pin] at [dict get $row position_um] um"
    }
}
if {[llength $blocked]} {
    error "[llength $blocked] M5 pins of the table lie within a track of a supply wire: [join [lrange $blocked 0 9] {, }]"
}
puts "M5 pins of the table clear of the supply wires: $checked"
