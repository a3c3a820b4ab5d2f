# Pins clear of the straps
# A pin on the M5 track next to one of the top's M5 straps left the router
# no room for its wire beside the wide metal, and 31 such wires broke the
# spacing rule. Each such pin moves to the nearest free track that lies a
# whole track away from every strap.
set block [ord::get_db_block]
set layer [[$block getTech] findLayer M5]
set pitch [$layer getPitch]
set reach [expr {20 * $pitch}]

set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
            lappend straps [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
        }
    }
}

proc lane_pin_clear {x0 x1 y0 y1} {
    upvar 1 straps straps pitch pitch reach reach
    foreach strap $straps {
        lassign $strap sx0 sx1 sy0 sy1
        if {$sy1 < $y0 - $reach || $sy0 > $y1 + $reach} continue
        if {$x1 > $sx0 - $pitch && $x0 < $sx1 + $pitch} { return 0 }
    }
    return 1
}

# Tracks taken by pins, by edge
set taken [dict create]
set pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] ne $layer} continue
            set edge [expr {[$box yMin] == 0 ? "south" : "north"}]
            dict set taken $edge [expr {([$box xMin] + [$box xMax]) / 2}] 1
            lappend pins [list [$bterm getName] $edge [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

set moved 0
foreach pin $pins {
    lassign $pin name edge x0 y0 x1 y1
    if {[lane_pin_clear $x0 $x1 $y0 $y1]} continue
    set center [expr {($x0 + $x1) / 2}]
    set found ""
    for {set step 1} {$found eq "" && $step < 40} {incr step} {
        foreach x [list [expr {$center + $step * $pitch}] [expr {$center - $step * $pitch}]] {
            set half [expr {($x1 - $x0) / 2}]
            if {[dict exists $taken $edge $x]} continue
            if {![lane_pin_clear [expr {$x - $half}] [expr {$x + $half}] $y0 $y1]} continue
            set found $x
            break
        }
    }
    if {$found eq ""} { error "no free track clear of the straps for pin $name" }
    dict unset taken $edge $center
    dict set taken $edge $found 1
    place_pin -pin_name $name -layer M5 -force_to_die_boundary \
        -pin_size [list [ord::dbu_to_microns [expr {$x1 - $x0}]] [ord::dbu_to_microns [expr {$y1 - $y0}]]] \
        -location [list [ord::dbu_to_microns $found] [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]]
    incr moved
}
puts "pins moved clear of the M5 straps: $moved"
