# Floorplan, pin and scan targets of a placed level, held against its DEF, its flow
# settings and, for the lane, its pin table

set level $::env(CHECK_LEVEL)
if {$level ni {lane tile}} { error "CHECK_LEVEL must be lane or tile" }

foreach lef $::env(CHECK_LEFS) { read_lef $lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# Flow settings
set settings [dict create]
set in [open $::env(CHECK_CONFIG)]
foreach line [split [read $in] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $in

proc setting {name} {
    if {![dict exists $::settings $name]} { error "the flow settings have no $name" }
    dict get $::settings $name
}

# Results
set misses 0
proc check {name passed figure} {
    puts [format "%-4s %-28s %s" [expr {$passed ? "ok" : "MISS"}] $name $figure]
    if {!$passed} { incr ::misses }
}

proc um {dbu} { ord::dbu_to_microns $dbu }
proc size_x {box} { expr {[$box xMax] - [$box xMin]} }
proc size_y {box} { expr {[$box yMax] - [$box yMin]} }
proc center_x {box} { expr {([$box xMin] + [$box xMax]) / 2} }
proc center_y {box} { expr {([$box yMin] + [$box yMax]) / 2} }
proc area_um2 {box} { expr {[um [size_x $box]] * [um [size_y $box]]} }

# Macros and cells
set tiles [dict create]
set rams {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "dfe_tile"} {
        if {![regexp {gen_tiles\D*(\d+)} [$inst getName] -> index]} {
            check tile_names 0 "[$inst getName] has no tile index"
            continue
        }
        dict set tiles $index $inst
    } elseif {[$master getName] eq "fakeram7_256x32"} {
        lappend rams $inst
    } elseif {[string match CORE* [$master getType]]} {
        lappend cells $inst
    }
}
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um, %d cells" \
    [um [size_x $die]] [um [size_y $die]] [um [size_x $core]] [um [size_y $core]] [llength $cells]]

# Routing layers in the flow settings and in the pins
set top_layer [expr {$level eq "lane" ? "M7" : "M5"}]
set tech [$block getTech]
set limit [[$tech findLayer $top_layer] getRoutingLevel]
check max_routing_layer [expr {[setting MAX_ROUTING_LAYER] eq $top_layer}] \
    "MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER], target $top_layer"
check min_routing_layer [expr {[setting MIN_ROUTING_LAYER] eq "M2"}] "MIN_ROUTING_LAYER [setting MIN_ROUTING_LAYER]"
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $limit} { lappend high_pins [$bterm getName] }
        }
    }
}
check pin_layers [expr {![llength $high_pins]}] "[llength $high_pins] signal pins above $top_layer"

# Supply layers: the lane's straps reach M9, the tile's stop at M5
set supply_top [expr {$level eq "lane" ? 9 : 5}]
set supply_layers [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            dict set supply_layers [[$box getTechLayer] getName] 1
        }
    }
}
set levels [lmap name [dict keys $supply_layers] { [$tech findLayer $name] getRoutingLevel }]
set highest [expr {[llength $levels] ? [tcl::mathfunc::max {*}$levels] : 0}]
check supply_layers [expr {$highest == $supply_top}] \
    "supply shapes on [lsort [dict keys $supply_layers]], highest M$highest, target M$supply_top"

# Utilization
# The tile's core is sized for 58% at placement and may move by 5 points
# with repair. The lane's own cells stand in the mid-array region, which
# must stay at 70% or less to leave room for the clock tree and repair.
proc cell_area_in {box_list} {
    set total 0.0
    foreach inst $::cells {
        set cell [$inst getBBox]
        foreach box $box_list {
            lassign $box left bottom right top
            set x [center_x $cell]
            set y [center_y $cell]
            if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
                set total [expr {$total + [area_um2 $cell]}]
                break
            }
        }
    }
    return $total
}

if {$level eq "tile"} {
    set used [cell_area_in [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]]
    set share [expr {100.0 * $used / [area_um2 $core]}]
    check utilization [expr {abs($share - 58.0) <= 5.0}] [format "%.1f%% of the core, target 58 +- 5" $share]
}

# Lane floorplan
if {$level eq "lane"} {
    set count [dict size $tiles]
    check tile_count [expr {$count == 12 && [lsort -integer [dict keys $tiles]] eq [lsort -integer [lmap i {0 1 2 3 4 5 6 7 8 9 10 11} {set i}]]}] \
        "$count tiles"

    # One row, tile 0 at the west, all as their abstract (R0)
    set orients {}
    set rows {}
    set order_ok 1
    set previous -1
    for {set index 0} {$index < 12 && [dict exists $tiles $index]} {incr index} {
        set inst [dict get $tiles $index]
        lappend orients [$inst getOrient]
        dict set rows [[$inst getBBox] yMin] 1
        set x [[$inst getBBox] xMin]
        if {$x <= $previous} { set order_ok 0 }
        set previous $x
    }
    check tile_orientation [expr {[lsort -unique $orients] eq "R0"}] "orientations [lsort -unique $orients]"

    # Macros on the placement grid of the core's rows
    set row [lindex [$block getRows] 0]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    set off_grid {}
    foreach inst [concat [dict values $tiles] $rams] {
        lassign [$inst getLocation] x y
        if {($x - [$core xMin]) % $site_width || ($y - [$core yMin]) % $row_height} { lappend off_grid [$inst getName] }
    }
    check macro_grid [expr {![llength $off_grid]}] \
        [format "%d macros off the %.3f x %.3f um placement grid" [llength $off_grid] [um $site_width] [um $row_height]]
    check tile_row [expr {[dict size $rows] == 1 && $order_ok}] \
        "[dict size $rows] row(s), order west to east [expr {$order_ok ? "by index" : "broken"}]"

    # Channels, region and strips
    set channels {}
    for {set index 0} {$index < 11} {incr index} {
        set east_box [[dict get $tiles [expr {$index + 1}]] getBBox]
        set west_box [[dict get $tiles $index] getBBox]
        set gap [um [expr {[$east_box xMin] - [$west_box xMax]}]]
        if {$index == 5} { set region_width $gap } else { lappend channels $gap }
    }
    set widest [tcl::mathfunc::max {*}$channels]
    check channels [expr {$widest <= 12.0}] \
        [format "10 plain channels %.3f to %.3f um, at most 12" [tcl::mathfunc::min {*}$channels] $widest]
    check region [expr {abs($region_width - 32.0) <= 4.0}] [format "mid-array region %.3f um, about 32" $region_width]

    set first [[dict get $tiles 0] getBBox]
    set last [[dict get $tiles 11] getBBox]
    set strips [list [um [expr {[$first xMin] - [$die xMin]}]] [um [expr {[$die xMax] - [$last xMax]}]] \
        [um [expr {[$first yMin] - [$die yMin]}]] [um [expr {[$die yMax] - [$first yMax]}]]]
    set strips_ok 1
    foreach width $strips { if {abs($width - 6.0) > 2.0} { set strips_ok 0 } }
    check port_strips $strips_ok [format "west %.3f, east %.3f, south %.3f, north %.3f um, about 6" {*}$strips]

    set aspect [expr {double([size_x $die]) / [size_y $die]}]
    check outline [expr {$aspect >= 3.5 && $aspect <= 4.5}] [format "%.3f x %.3f um, %.2f:1, about 4:1" \
        [um [size_x $die]] [um [size_y $die]] $aspect]

    # Histogram SRAM in the region, its pins facing the region's logic
    set region_west [[[dict get $tiles 5] getBBox] xMax]
    set region_east [[[dict get $tiles 6] getBBox] xMin]
    check ram_count [expr {[llength $rams] == 1}] "[llength $rams] histogram SRAM"
    if {[llength $rams] == 1} {
        set ram [lindex $rams 0]
        set box [$ram getBBox]
        set inside [expr {[$box xMin] >= $region_west && [$box xMax] <= $region_east}]
        set pin_x {}
        foreach iterm [$ram getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            lappend pin_x [center_x [$iterm getBBox]]
        }
        set pin_side [expr {[tcl::mathfunc::max {*}$pin_x] < [center_x $box] ? "west" : "east"}]
        set room_west [um [expr {[$box xMin] - $region_west}]]
        set room_east [um [expr {$region_east - [$box xMax]}]]
        set facing [expr {$room_west > $room_east ? "west" : "east"}]
        check ram_place [expr {$inside && [$ram getOrient] eq "R0"}] \
            [format "%s at (%.3f, %.3f) um, %s, inside the region" [$ram getName] [um [$box xMin]] [um [$box yMin]] [$ram getOrient]]
        check ram_pins [expr {$pin_side eq $facing}] \
            [format "pins on its %s edge, region logic to the %s (%.3f um west, %.3f um east)" $pin_side $facing $room_west $room_east]
    }

    # Keep-outs: no cell within the row halo of a macro
    set halo_x [ord::microns_to_dbu [setting MACRO_ROWS_HALO_X]]
    set halo_y [ord::microns_to_dbu [setting MACRO_ROWS_HALO_Y]]
    set macros [concat [dict values $tiles] $rams]
    set intruders 0
    foreach inst $cells {
        set cell [$inst getBBox]
        foreach macro $macros {
            set box [$macro getBBox]
            if {[$cell xMax] > [$box xMin] - $halo_x && [$cell xMin] < [$box xMax] + $halo_x
                && [$cell yMax] > [$box yMin] - $halo_y && [$cell yMin] < [$box yMax] + $halo_y} {
                incr intruders
                if {$intruders <= 5} { puts "  [$inst getName] lies within the keep-out of [$macro getName]" }
                break
            }
        }
    }
    set overlaps 0
    foreach one $macros {
        foreach other $macros {
            if {$one eq $other} continue
            set a [$one getBBox]
            set b [$other getBBox]
            if {[$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]} { incr overlaps }
        }
    }
    check keep_outs [expr {$intruders == 0 && $overlaps == 0}] \
        [format "%d cells within %.2f x %.2f um of a macro, %d macro overlaps" $intruders \
            [setting MACRO_ROWS_HALO_X] [setting MACRO_ROWS_HALO_Y] [expr {$overlaps / 2}]]

    set region_box [list $region_west [$core yMin] $region_east [$core yMax]]
    set region_area [expr {[um [expr {$region_east - $region_west}]] * [um [size_y $core]]}]
    if {[llength $rams] == 1} {
        set box [[lindex $rams 0] getBBox]
        set region_area [expr {$region_area - [um [expr {[size_x $box] + 2 * $halo_x}]] * [um [expr {[size_y $box] + 2 * $halo_y}]]}]
    }
    set used [cell_area_in [list $region_box]]
    set share [expr {100.0 * $used / $region_area}]
    check utilization [expr {$share <= 70.0}] [format "mid-array region %.1f%% (%.0f of %.0f um2), at most 70" $share $used $region_area]
}

# Pin sides
proc edge_of {bterm} {
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}

set wrong {}
set placed_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr placed_pins
    set name [$bterm getName]
    set edge [edge_of $bterm]
    set x [center_x [$bterm getBBox]]
    set base [regsub {\[.*} $name {}]
    regexp {\[(\d+)\]} $name -> bit
    if {$level eq "lane"} {
        switch -- $base {
            eq_i { set want south; set tile [expr {$bit / 32}] }
            dec_o { set want north; set tile [expr {$bit / 8}] }
            err_o { set want north; set tile [expr {$bit / 4}] }
            raw_i - ring_i { set want west; set tile "" }
            raw_o - ring_o { set want east; set tile "" }
            default { set want south; set tile region }
        }
        set ok [expr {$edge eq $want}]
        if {$tile eq "region"} {
            set ok [expr {$ok && $x >= $region_west && $x <= $region_east}]
        } elseif {$tile ne ""} {
            set box [[dict get $tiles $tile] getBBox]
            set ok [expr {$ok && $x >= [$box xMin] && $x <= [$box xMax]}]
        }
    } else {
        switch -- $base {
            x_i - ov_i { set ok [expr {$edge eq "south"}] }
            dec_o - err_o { set ok [expr {$edge eq "north"}] }
            td_i { set ok [expr {$edge eq "west"}] }
            td_o { set ok [expr {$edge eq "east"}] }
            default { set ok [expr {$edge in {north south}}] }
        }
    }
    if {!$ok} {
        lappend wrong $name
        if {[llength $wrong] <= 5} { puts "  $name on the $edge edge" }
    }
}
check pin_sides [expr {![llength $wrong]}] "[llength $wrong] of $placed_pins pins off their side"

# Pin order
# Every signal pin of the lane stands where the pin table puts it: on its
# edge and layer, with its centre along the edge within one manufacturing
# grid of the table's.
if {$level eq "lane"} {
    if {![info exists ::env(CHECK_PINS)] || $::env(CHECK_PINS) eq ""} {
        check pin_order 0 "no pin table given"
    } else {
        set in [open $::env(CHECK_PINS)]
        set lines [split [read $in] \n]
        close $in
        set columns {}
        set table [dict create]
        set twice {}
        set number 0
        foreach line $lines {
            incr number
            set line [string trimright $line \r]
            if {[string trim $line] eq "" || [string match #* $line]} continue
            set fields [split $line ,]
            if {$columns eq ""} {
                set columns $fields
                foreach column {edge pin layer position_um} {
                    if {$column ni $columns} { error "$::env(CHECK_PINS) has no column $column" }
                }
                continue
            }
            if {[llength $fields] != [llength $columns]} { error "$::env(CHECK_PINS):$number: [llength $fields] fields" }
            set row [dict create]
            foreach column $columns field $fields { dict set row $column $field }
            set name [dict get $row pin]
            if {[dict exists $table $name]} { lappend twice $name }
            dict set table $name [list [dict get $row edge] [dict get $row layer] \
                [ord::microns_to_dbu [dict get $row position_um]]]
        }

        set grid [$tech getManufacturingGrid]
        set in_place 0
        set off {}
        set absent {}
        dict for {name place} $table {
            lassign $place edge layer position
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                lappend absent $name
                continue
            }
            set boxes {}
            foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
            if {[llength $boxes] != 1} {
                lappend off "$name has [llength $boxes] shapes"
                continue
            }
            set box [lindex $boxes 0]
            set found_edge [edge_of $bterm]
            set found_layer [[$box getTechLayer] getName]
            set along [expr {$found_edge in {west east} ? [center_y $box] : [center_x $box]}]
            if {$found_edge ne $edge || $found_layer ne $layer || abs($along - $position) > $grid} {
                lappend off [format "%s on the %s edge, %s at %.3f um; the table has %s, %s at %.3f um" \
                    $name $found_edge $found_layer [um $along] $edge $layer [um $position]]
            } else {
                incr in_place
            }
        }
        set unlisted {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} continue
            if {![dict exists $table [$bterm getName]]} { lappend unlisted [$bterm getName] }
        }

        set faults [concat $off [lmap name $absent { string cat "$name is not in the layout" }] \
            [lmap name $unlisted { string cat "$name is not in the table" }] \
            [lmap name $twice { string cat "$name is listed twice" }]]
        foreach fault [lrange $faults 0 4] { puts "  $fault" }
        check pin_order [expr {![llength $faults]}] [format "%d of %d pins as in %s, %d off, %d not in the layout, %d not in the table" \
            $in_place [dict size $table] [file tail $::env(CHECK_PINS)] [llength $off] [llength $absent] [llength $unlisted]]
    }
}

# Scan chains
# Each chain runs from its scan input through flops of one clock, each SI on
# the QN of the one before, to its scan output. No chain holds a plain flop
# or a synchronizer's first stage, and every scan flop is in one chain.
proc driver_of {net} {
    set iterm [$net getFirstOutput]
    if {$iterm eq "NULL"} { return "" }
    return [$iterm getInst]
}

proc is_register {inst} { regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName] }
proc is_scan_flop {inst} { string match SDFH* [[$inst getMaster] getName] }

# The input port behind a net, through buffers, inverters and clock gates
proc port_behind {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set cell [driver_of $net]
        if {$cell eq "" || ![regexp {^(BUF|INV|ICG|HB)} [[$cell getMaster] getName]]} { return "" }
        set through [$cell findITerm CLK]
        if {$through eq "NULL"} { set through [$cell findITerm A] }
        if {$through eq "NULL"} { return "" }
        set net [$through getNet]
    }
    return ""
}

# The output ports that a net reaches through buffers alone
proc ports_ahead {net {depth 0}} {
    if {$net eq "NULL" || $depth > 64} { return {} }
    set ports {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set cell [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$cell getMaster] getName]]} {
            lappend ports {*}[ports_ahead [[$cell findITerm Y] getNet] [expr {$depth + 1}]]
        }
    }
    return $ports
}

# The cell behind a net through buffers and pairs of inverters, with the
# port when the walk ends at one
proc source_behind {net} {
    set inverted 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $inverted] }
        }
        set cell [driver_of $net]
        if {$cell eq ""} { return {} }
        set master [[$cell getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set net [[$cell findITerm A] getNet]
        } elseif {[string match INV* $master]} {
            set inverted [expr {!$inverted}]
            set net [[$cell findITerm A] getNet]
        } else {
            return [list cell $cell $inverted]
        }
    }
    return {}
}

# A first stage takes D straight from a register of another clock
proc first_stage {inst} {
    set d [$inst findITerm D]
    if {$d eq "NULL" || [$d getNet] eq "NULL"} { return 0 }
    set source [driver_of [$d getNet]]
    if {$source eq "" || ![is_register $source]} { return 0 }
    expr {[port_behind [[$source findITerm CLK] getNet]] ne [port_behind [[$inst findITerm CLK] getNet]]}
}

if {[info exists ::env(CHECK_CHAINS)] && $::env(CHECK_CHAINS) ne ""} {
    if {$level eq "lane"} {
        set expected [dict create {scan_in[12]} clk {scan_in[13]} clk {scan_in[14]} clk {scan_in[15]} ring_clk]
    } else {
        set expected [dict create scan_in clk]
    }
    set chains [dict create]
    set in [open $::env(CHECK_CHAINS)]
    set current ""
    foreach line [split [read $in] \n] {
        if {$line eq ""} continue
        if {[regexp {^chain (\S+) (\S+) (\d+)$} $line -> scan_in scan_out length]} {
            set current $scan_in
            dict set chains $current [dict create out $scan_out length $length flops {}]
        } elseif {$current ne ""} {
            dict with chains $current { lappend flops $line }
        }
    }
    close $in

    check chain_ports [expr {[lsort [dict keys $chains]] eq [lsort [dict keys $expected]]}] \
        "chains from [lsort [dict keys $chains]]"

    # Chain files may give names with or without the netlist's escapes.
    set by_name [dict create]
    foreach inst [$block getInsts] { dict set by_name [string map {\\ {}} [$inst getName]] $inst }

    set in_chains [dict create]
    set faults {}
    dict for {scan_in chain} $chains {
        set clock [expr {[dict exists $expected $scan_in] ? [dict get $expected $scan_in] : ""}]
        set flops [dict get $chain flops]
        if {[llength $flops] != [dict get $chain length]} { lappend faults "$scan_in: length differs from its header" }
        set previous ""
        foreach name $flops {
            set plain [string map {\\ {}} $name]
            if {![dict exists $by_name $plain]} { lappend faults "$scan_in: no instance $name"; break }
            set inst [dict get $by_name $plain]
            dict incr in_chains $plain
            if {![is_scan_flop $inst]} { lappend faults "$scan_in: $name is no scan flop" }
            if {[port_behind [[$inst findITerm CLK] getNet]] ne $clock} { lappend faults "$scan_in: $name is not clocked from $clock" }
            if {[first_stage $inst]} { lappend faults "$scan_in: $name is a synchronizer's first stage" }
            set source [source_behind [[$inst findITerm SI] getNet]]
            if {$previous eq ""} {
                if {$source ne [list port $scan_in 0]} { lappend faults "$scan_in: the first flop's SI does not come from $scan_in" }
            } elseif {$source ne [list cell $previous 0]} {
                lappend faults "$scan_in: $name does not follow [$previous getName]"
            }
            set previous $inst
        }
        if {$previous ne "" && [dict get $chain out] ni [ports_ahead [[$previous findITerm QN] getNet]]} {
            lappend faults "$scan_in: the last flop does not reach [dict get $chain out]"
        }
    }
    # Spare flops stay off the chains until a fix uses them, so they are
    # counted apart and left out of the full-scan count.
    set outside 0
    set spares 0
    foreach inst $cells {
        if {![is_scan_flop $inst]} continue
        set plain [string map {\\ {}} [$inst getName]]
        if {[dict exists $in_chains $plain]} continue
        if {[string match spare_* $plain]} {
            incr spares
        } else {
            incr outside
        }
    }
    if {$spares} { puts "scan: $spares spare flops (spare_*) on no chain, left out of the full-scan count" }
    set twice [llength [lmap {name uses} $in_chains { if {$uses > 1} { set name } else continue }]]
    foreach fault [lrange $faults 0 4] { puts "  $fault" }
    set lengths [lmap {scan_in chain} $chains { llength [dict get $chain flops] }]
    check scan_chains [expr {![llength $faults] && $outside == 0 && $twice == 0}] \
        "lengths $lengths, [llength $faults] faults, $outside scan flops outside every chain, $twice in two"
} else {
    puts "scan chains not given: not checked"
}

puts [expr {$misses ? "LAYOUT CHECK FAILED: $misses misses" : "LAYOUT CHECK PASSED"}]
exit [expr {$misses ? 1 : 0}]
