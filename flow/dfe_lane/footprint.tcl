# Tiles, SRAM and top pins, placed from the lane geometry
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

# Pin tracks
# Pins sit on the routing tracks of their layer: M5 on the north and south
# edges, the layer of the tile pins they face, and M4 on the west and east.
proc lane::track {layer_name along} {
    set block [ord::get_db_block]
    set layer [[$block getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    expr {$origin + round(double($along - $origin) / $step) * $step}
}

proc lane::pin {name layer x y} {
    set tech [[ord::get_db_block] getTech]
    set width [[$tech findLayer $layer] getWidth]
    set length [expr {8 * $width}]
    if {[[$tech findLayer $layer] getDirection] eq "VERTICAL"} {
        set size [list [ord::dbu_to_microns $width] [ord::dbu_to_microns $length]]
    } else {
        set size [list [ord::dbu_to_microns $length] [ord::dbu_to_microns $width]]
    }
    place_pin -pin_name $name -layer $layer -pin_size $size -force_to_die_boundary \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# The x of a tile pin on the tile's south or north edge, or a spread
# position across the tile when the abstract has the pin elsewhere.
proc lane::above_tile_pin {tile pin_name edge index count} {
    variable tile_master
    variable tile_width
    set tile_x [lindex $::lane::tile_x $tile]
    set mterm [$tile_master findMTerm $pin_name]
    if {$mterm ne "NULL"} {
        set box [$mterm getBBox]
        if {$edge eq "south"} {
            set on_edge [expr {[$box yMin] == 0}]
        } else {
            set on_edge [expr {[$box yMax] == [$tile_master getHeight]}]
        }
        if {$on_edge} { return [expr {$tile_x + ([$box xMin] + [$box xMax]) / 2}] }
    }
    expr {$tile_x + ($index * 2 + 1) * $tile_width / (2 * $count)}
}

# Equalizer word, south edge under each symbol's own tile
set symbols [expr {[lane::width eq_i] / 8}]
if {$symbols != 4 * $lane::tiles} { error "eq_i holds $symbols symbols, expected [expr {4 * $lane::tiles}]" }
for {set symbol 0} {$symbol < $symbols} {incr symbol} {
    set tile [expr {$symbol / 4}]
    set position [expr {$symbol % 4}]
    for {set bit 0} {$bit < 8} {incr bit} {
        set tile_bit [expr {8 * $position + $bit}]
        set x [lane::above_tile_pin $tile "x_i\[$tile_bit\]" south $tile_bit 32]
        lane::pin "eq_i\[[expr {8 * $symbol + $bit}]\]" M5 [lane::track M5 $x] 0
    }
}

# Decisions and error signs, north edge above each symbol's tile
for {set symbol 0} {$symbol < $symbols} {incr symbol} {
    set tile [expr {$symbol / 4}]
    set position [expr {$symbol % 4}]
    for {set bit 0} {$bit < 2} {incr bit} {
        set tile_bit [expr {2 * $position + $bit}]
        set x [lane::above_tile_pin $tile "dec_o\[$tile_bit\]" north $tile_bit 12]
        lane::pin "dec_o\[[expr {2 * $symbol + $bit}]\]" M5 [lane::track M5 $x] $lane::die_height
    }
    set x [lane::above_tile_pin $tile "err_o\[$position\]" north [expr {8 + $position}] 12]
    lane::pin "err_o\[$symbol\]" M5 [lane::track M5 $x] $lane::die_height
}

# Raw samples and ring, west in and east out
# Each output bit lies at the height of its input bit, so that lanes placed
# side by side join by straight wires.
set edge_pins {}
for {set bit 0} {$bit < [lane::width raw_i]} {incr bit} { lappend edge_pins raw $bit }
for {set bit 0} {$bit < [lane::width ring_i]} {incr bit} { lappend edge_pins ring $bit }
set count [expr {[llength $edge_pins] / 2}]
set span [expr {$lane::die_height - 2 * $lane::strip_y}]
set index 0
foreach {bus bit} $edge_pins {
    set y [lane::track M4 [expr {$lane::strip_y + ($index * 2 + 1) * $span / (2 * $count)}]]
    lane::pin "${bus}_i\[$bit\]" M4 0 $y
    lane::pin "${bus}_o\[$bit\]" M4 $lane::die_width $y
    incr index
}

# Clocks, resets and scan at the south edge of the region, clk in the middle
set chains [lane::width scan_in]
set region_pins {}
for {set chain 0} {$chain < $chains} {incr chain} { lappend region_pins "scan_in\[$chain\]" }
lappend region_pins rst_n ring_clk clk ring_rst_n scan_en
for {set chain 0} {$chain < $chains} {incr chain} { lappend region_pins "scan_out\[$chain\]" }
set count [llength $region_pins]
set span [expr {$lane::region_east - $lane::region_west}]
set index 0
foreach name $region_pins {
    set x [expr {$lane::region_west + ($index * 2 + 1) * $span / (2 * $count)}]
    lane::pin $name M5 [lane::track M5 $x] 0
    incr index
}

# Every signal port must have a pin.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        error "port [$bterm getName] has no pin"
    }
}
