# Global routing grid against the power grid
# pdn.tcl lays the M8 straps out on the gcells that geometry.tcl assumes.
# After global routing the router's own grid is in the database: this stops
# the flow if its gcells are another size, or if an M8 strap over the
# tiles' height does not have its centre in the middle of a gcell row.
source [file join [file dirname [info script]] geometry.tcl]

proc lane::check_gcells {} {
    variable gcell
    variable tile_y
    variable tile_height
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} { error "no global routing grid in the database" }
    foreach axis {X Y} {
        set lines [$grid getGrid$axis]
        if {[llength $lines] < 2} { error "global routing grid has no $axis lines" }
        set origin [lindex $lines 0]
        set step [expr {[lindex $lines 1] - $origin}]
        if {$origin != 0 || $step != $gcell} {
            error "global routing gcells are [ord::dbu_to_microns $step] um from [ord::dbu_to_microns $origin]\
                in $axis, the power grid assumes [ord::dbu_to_microns $gcell] um from 0 (geometry.tcl)"
        }
    }
    set straps 0
    set off {}
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
                if {[$box yMin] < $tile_y || [$box yMax] > $tile_y + $tile_height} continue
                incr straps
                set twice_center [expr {[$box yMin] + [$box yMax]}]
                # the centre is in a gcell's middle when 2*centre is an odd number of gcells
                if {$twice_center % $gcell != 0 || ($twice_center / $gcell) % 2 != 1} {
                    lappend off "$name at [ord::dbu_to_microns [$box yMin]] um"
                }
            }
        }
    }
    if {!$straps} { error "no M8 straps over the tiles" }
    if {[llength $off]} {
        error "[llength $off] of $straps M8 straps are not centred on a gcell row: [join [lrange $off 0 4] {, }]"
    }
    puts "M8 straps over the tiles centred on gcell rows of [ord::dbu_to_microns $gcell] um: $straps"
}
lane::check_gcells
