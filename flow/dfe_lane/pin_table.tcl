# Pin table of the lane: its rows, pin shapes and the M5 supply wires

namespace eval lane {
    variable pin_columns {edge order pin layer position_um bus bit symbol symbol_bit tile}

    # The track of a layer nearest to a place across the layer's direction
    proc track {layer_name along} {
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

    # Width and length of a pin on a layer (dbu)
    proc pin_shape {layer_name} {
        set width [[[[ord::get_db_block] getTech] findLayer $layer_name] getWidth]
        list $width [expr {8 * $width}]
    }

    # Box of a pin on an edge, reaching into the die from it
    proc pin_box {edge layer_name position} {
        set die [[ord::get_db_block] getDieArea]
        lassign [pin_shape $layer_name] width length
        set low [expr {$position - $width / 2}]
        set high [expr {$low + $width}]
        switch -- $edge {
            south { list $low [$die yMin] $high [expr {[$die yMin] + $length}] }
            north { list $low [expr {[$die yMax] - $length}] $high [$die yMax] }
            west { list [$die xMin] $low [expr {[$die xMin] + $length}] $high }
            east { list [expr {[$die xMax] - $length}] $low [$die xMax] $high }
            default { error "no edge $edge" }
        }
    }

    # Rows of the table as dicts by column, with the position in dbu
    proc read_pin_table {path} {
        variable pin_columns
        set in [open $path]
        set lines [split [read $in] \n]
        close $in

        set rows {}
        set header {}
        set number 0
        foreach line $lines {
            incr number
            set line [string trimright $line \r]
            if {[string trim $line] eq "" || [string match #* $line]} continue
            set fields [split $line ,]
            if {$header eq ""} {
                if {$fields ne $pin_columns} { error "$path:$number: the header is not [join $pin_columns ,]" }
                set header $fields
                continue
            }
            if {[llength $fields] != [llength $header]} {
                error "$path:$number: [llength $fields] fields, expected [llength $header]"
            }
            set row [dict create line $number]
            foreach column $header field $fields { dict set row $column $field }
            if {![string is double -strict [dict get $row position_um]]} {
                error "$path:$number: position [dict get $row position_um] is no number"
            }
            dict set row position [ord::microns_to_dbu [dict get $row position_um]]
            lappend rows $row
        }
        if {$header eq ""} { error "$path has no header line" }
        return $rows
    }

    # Supply wires on M5, as boxes
    proc m5_supply {} {
        set block [ord::get_db_block]
        set layer [[$block getTech] findLayer M5]
        set boxes {}
        foreach net [$block getNets] {
            if {[$net getSigType] ni {POWER GROUND}} continue
            foreach swire [$net getSWires] {
                foreach wire [$swire getWires] {
                    if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
                    lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
                }
            }
        }
        return $boxes
    }

    # An M5 pin is clear when a whole track separates it from every supply
    # wire that comes within 20 tracks of its ends.
    proc clear_of_supply {supply box} {
        set pitch [[[[ord::get_db_block] getTech] findLayer M5] getPitch]
        set reach [expr {20 * $pitch}]
        lassign $box x0 y0 x1 y1
        foreach wire $supply {
            lassign $wire wx0 wy0 wx1 wy1
            if {$wy1 < $y0 - $reach || $wy0 > $y1 + $reach} continue
            if {$x1 > $wx0 - $pitch && $x0 < $wx1 + $pitch} { return 0 }
        }
        return 1
    }
}
