# Tiles and SRAM placed from the lane geometry, top pins from the pin table
source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]

# Tiles in one row, tile 0 at the west
# The tile index is the first number in the instance's name (gen_tiles[t]).
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $lane::tile_master} continue
    if {![regexp {gen_tiles\D*(\d+)} [$inst getName] -> tile]} {
        error "tile [$inst getName] has no index in its name"
    }
    if {$tile in $placed || $tile >= $lane::tiles} {
        error "tile index $tile of [$inst getName] is repeated or out of range"
    }
    $inst setOrient R0
    $inst setLocation [lindex $lane::tile_x $tile] $lane::tile_y
    $inst setPlacementStatus FIRM
    lappend placed $tile
}
if {[llength $placed] != $lane::tiles} {
    error "found [llength $placed] tiles, expected $lane::tiles"
}

# Histogram SRAM
set rams {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $lane::ram_master} { lappend rams $inst }
}
if {[llength $rams] != 1} { error "found [llength $rams] histogram SRAMs, expected 1" }
set ram [lindex $rams 0]
$ram setOrient $lane::ram_orientation
$ram setLocation $lane::ram_x $lane::ram_y
$ram setPlacementStatus FIRM

# Pins from the pin table
# Every signal port has exactly one row, on a track of its layer along an
# edge that the layer runs across.
source [file join [file dirname [info script]] pin_table.tcl]
set table $::env(LANE_PIN_TABLE)
set die [$block getDieArea]
set listed [dict create]
set tracks [dict create]
foreach row [lane::read_pin_table $table] {
    set name [dict get $row pin]
    set edge [dict get $row edge]
    set layer_name [dict get $row layer]
    set position [dict get $row position]
    set where "$table:[dict get $row line]"

    if {[dict exists $listed $name]} { error "$where: $name is listed twice" }
    dict set listed $name 1
    if {[dict exists $tracks $edge $layer_name $position]} {
        error "$where: $name and [dict get $tracks $edge $layer_name $position] on one $layer_name track of the $edge edge"
    }
    dict set tracks $edge $layer_name $position $name
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getSigType] in {POWER GROUND}} { error "$where: the design has no signal port $name" }

    set layer [[$block getTech] findLayer $layer_name]
    if {$layer eq "NULL"} { error "$where: no layer $layer_name" }
    set across [expr {$edge in {south north} ? "VERTICAL" : "HORIZONTAL"}]
    if {[$layer getDirection] ne $across} { error "$where: $layer_name does not run across the $edge edge" }
    if {[lane::track $layer_name $position] != $position} {
        error "$where: $name at [dict get $row position_um] um is off the $layer_name tracks"
    }
    lassign [lane::pin_box $edge $layer_name $position] x0 y0 x1 y1
    if {$x0 < [$die xMin] || $x1 > [$die xMax] || $y0 < [$die yMin] || $y1 > [$die yMax]} {
        error "$where: $name at [dict get $row position_um] um lies off the $edge edge"
    }

    set size [list [ord::dbu_to_microns [expr {$x1 - $x0}]] [ord::dbu_to_microns [expr {$y1 - $y0}]]]
    set centre [list [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]]
    place_pin -pin_name $name -layer $layer_name -pin_size $size -location $centre -force_to_die_boundary
    set box [$bterm getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne [list $x0 $y0 $x1 $y1]} {
        error "$where: $name came to ([$box xMin] [$box yMin]) ([$box xMax] [$box yMax]), not ($x0 $y0) ($x1 $y1)"
    }
}

set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $listed [$bterm getName]]} { lappend missing [$bterm getName] }
}
if {[llength $missing]} { error "[llength $missing] ports missing from $table: [lrange $missing 0 9]" }
puts "pins placed from $table: [dict size $listed]"
