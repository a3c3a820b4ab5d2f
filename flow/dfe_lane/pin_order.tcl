# Pin table of the lane, by the placement rule on a floorplan's grid
# The pins' places in the database are not read, only its outline, tiles,
# tracks and supply wires.
read_db $::env(PIN_ORDER_DB)
source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] pin_table.tcl]

set block [ord::get_db_block]
set places [dict create]

proc lane::place {name edge layer along} {
    upvar 1 places places
    dict set places $name [list $edge $layer [lane::track $layer $along]]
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

# Pins sit on the routing tracks of their layer: M5 on the north and south
# edges, the layer of the tile pins they face, and M4 on the west and east.

# Equalizer word, south edge under each symbol's own tile
set symbols [expr {[lane::width eq_i] / 8}]
if {$symbols != 4 * $lane::tiles} { error "eq_i holds $symbols symbols, expected [expr {4 * $lane::tiles}]" }
for {set symbol 0} {$symbol < $symbols} {incr symbol} {
    set tile [expr {$symbol / 4}]
    set position [expr {$symbol % 4}]
    for {set bit 0} {$bit < 8} {incr bit} {
        set tile_bit [expr {8 * $position + $bit}]
        set x [lane::above_tile_pin $tile "x_i\[$tile_bit\]" south $tile_bit 32]
        lane::place "eq_i\[[expr {8 * $symbol + $bit}]\]" south M5 $x
    }
}

# Decisions and error signs, north edge above each symbol's tile
for {set symbol 0} {$symbol < $symbols} {incr symbol} {
    set tile [expr {$symbol / 4}]
    set position [expr {$symbol % 4}]
    for {set bit 0} {$bit < 2} {incr bit} {
        set tile_bit [expr {2 * $position + $bit}]
        set x [lane::above_tile_pin $tile "dec_o\[$tile_bit\]" north $tile_bit 12]
        lane::place "dec_o\[[expr {2 * $symbol + $bit}]\]" north M5 $x
    }
    set x [lane::above_tile_pin $tile "err_o\[$position\]" north [expr {8 + $position}] 12]
    lane::place "err_o\[$symbol\]" north M5 $x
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
    set y [expr {$lane::strip_y + ($index * 2 + 1) * $span / (2 * $count)}]
    lane::place "${bus}_i\[$bit\]" west M4 $y
    lane::place "${bus}_o\[$bit\]" east M4 $y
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
    lane::place $name south M5 [expr {$lane::region_west + ($index * 2 + 1) * $span / (2 * $count)}]
    incr index
}

# Every signal port has a place
set signal_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $places [$bterm getName]]} { error "the rule gives port [$bterm getName] no place" }
    lappend signal_pins [$bterm getName]
}
if {[dict size $places] != [llength $signal_pins]} { error "the rule places pins that the design does not have" }

# Clear of the supply wires
# A pin on the M5 track next to one of the top's M5 straps left the router
# no room for its wire beside the wide metal, and 31 such wires broke the
# spacing rule. Each such pin goes to the nearest free track a whole track
# away from every supply wire, the pins taken in the design's port order.
set supply [lane::m5_supply]
set pitch [[[$block getTech] findLayer M5] getPitch]
set taken [dict create]
dict for {name place} $places {
    lassign $place edge layer along
    if {$layer eq "M5"} { dict set taken $edge $along 1 }
}
set moved 0
foreach name $signal_pins {
    lassign [dict get $places $name] edge layer along
    if {$layer ne "M5" || [lane::clear_of_supply $supply [lane::pin_box $edge M5 $along]]} continue
    set found ""
    for {set step 1} {$found eq "" && $step < 40} {incr step} {
        foreach candidate [list [expr {$along + $step * $pitch}] [expr {$along - $step * $pitch}]] {
            if {[dict exists $taken $edge $candidate]} continue
            if {![lane::clear_of_supply $supply [lane::pin_box $edge M5 $candidate]]} continue
            set found $candidate
            break
        }
    }
    if {$found eq ""} { error "no free track clear of the supply wires for pin $name" }
    dict unset taken $edge $along
    dict set taken $edge $found 1
    dict set places $name [list $edge M5 $found]
    incr moved
}

# One pin a track
set by_track [dict create]
dict for {name place} $places {
    if {[dict exists $by_track $place]} { error "$name and [dict get $by_track $place] on one track: $place" }
    dict set by_track $place $name
}

# Table, by edge and then west to east or south to north
set out [open $::env(PIN_ORDER_TABLE) w]
puts $out "# Written by flow/dfe_lane/pin_order.tcl (make pin-order-lane), which holds the rule."
puts $out [join $lane::pin_columns ,]
foreach edge {south north west east} {
    set along_edge {}
    dict for {name place} $places {
        lassign $place pin_edge layer along
        if {$pin_edge eq $edge} { lappend along_edge [list $along $name $layer] }
    }
    set order 0
    foreach entry [lsort -integer -index 0 $along_edge] {
        lassign $entry along name layer
        set bus $name
        set bit ""
        regexp {^(\w+)\[(\d+)\]$} $name -> bus bit
        set symbol ""
        set symbol_bit ""
        switch -- $bus {
            eq_i { set symbol [expr {$bit / 8}]; set symbol_bit [expr {$bit % 8}] }
            dec_o { set symbol [expr {$bit / 2}]; set symbol_bit [expr {$bit % 2}] }
            err_o { set symbol $bit; set symbol_bit 0 }
        }
        set tile [expr {$symbol eq "" ? "" : $symbol / 4}]
        set microns [format %.3f [ord::dbu_to_microns $along]]
        if {[ord::microns_to_dbu $microns] != $along} { error "$name at $along dbu is not exact in nanometres" }
        puts $out [join [list $edge $order $name $layer $microns $bus $bit $symbol $symbol_bit $tile] ,]
        incr order
    }
}
close $out
puts "pin table: [dict size $places] pins, $moved moved clear of the M5 supply wires, written to $::env(PIN_ORDER_TABLE)"
