# Port buffers, the raw-sample pipe and the fence, ahead of global placement
source [file join [file dirname [info script]] geometry.tcl]

source [file join [file dirname [info script]] settings.tcl]
set block [ord::get_db_block]

# The top's own logic, taken before the port buffers exist
# A gate that drives an output port (the inverter behind a raw_o register's
# QN, say) is left out, so that it can stand on the way to its port.
set port_drivers [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver ne "NULL"} { dict set port_drivers [[$driver getInst] getName] 1 }
}
set top_logic {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [dict exists $port_drivers [$inst getName]]} continue
    lappend top_logic $inst
}

# Port buffers
# The flow's own port buffering comes after its buffer removal, too late to
# place the buffers, so we buffer here and keep the buffers out of the
# removal until global placement is done. scan_en is under case analysis,
# which buffer_ports passes over, so it gets its buffer by hand.
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_en_port -net_name scan_en_buffered

set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    lappend port_buffers [list $inst [$bterm getBBox]]
}
set ::lane_port_buffers [lmap entry $port_buffers { [lindex $entry 0] getName }]
set ::lane_held_cells $::lane_port_buffers
foreach name $::lane_port_buffers { set_dont_touch [get_cells $name] }

# Free places
# Each row keeps a list of taken spans, starting with the taps and end caps
# already there.
set north [expr {$lane::die_height - $lane::strip_y}]
set east [expr {$lane::die_width - $lane::strip_x}]
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set taken [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[dict exists $row_spans [$box yMin]]} {
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# The free place nearest to x in the row at y, between low and high, or nothing
proc lane::free_place {y x width {limit_low 0} {limit_high 1e12}} {
    upvar 1 row_spans row_spans taken taken
    variable site_width
    set spans_taken [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    set best {}
    foreach span [dict get $row_spans $y] {
        lassign $span low high
        set low [expr {max($low, $limit_low)}]
        set high [expr {min($high, $limit_high)}]
        if {$high - $low < $width} continue
        set start [expr {$low + ($x - $low) / $site_width * $site_width}]
        set start [expr {min(max($start, $low), $high - $width)}]
        set found {}
        for {set step 0} {$found eq "" && $step <= ($high - $low) / $site_width} {incr step} {
            foreach candidate [list [expr {$start - $step * $site_width}] [expr {$start + $step * $site_width}]] {
                if {$candidate < $low || $candidate + $width > $high} continue
                set clear 1
                foreach span_taken $spans_taken {
                    lassign $span_taken taken_low taken_high
                    if {$candidate < $taken_high && $candidate + $width > $taken_low} { set clear 0; break }
                }
                if {$clear} { set found $candidate; break }
            }
        }
        if {$found ne "" && ($best eq "" || abs($found - $x) < abs($best - $x))} { set best $found }
    }
    return $best
}

# Port buffers at their pins
# Each buffer stands in the strip of its pin's edge, in the nearest free
# place to the pin, and is held there through global placement.
set rows_up [lsort -integer [dict keys $row_spans]]
foreach entry $port_buffers {
    lassign $entry inst pin
    set width [[$inst getMaster] getWidth]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set limits {0 1e12}
    if {[$pin yMin] == 0} {
        set rows [lmap y $rows_up { if {$y < $lane::strip_y} { set y } else continue }]
    } elseif {[$pin yMax] == $lane::die_height} {
        set rows [lreverse [lmap y $rows_up { if {$y >= $north} { set y } else continue }]]
    } else {
        set limits [expr {[$pin xMin] == 0 ? [list 0 $lane::strip_x] : [list $east $lane::die_width]}]
        set rows [lane::nearest_rows $rows_up [expr {$pin_y - $lane::row_height / 2}]]
    }
    set placed 0
    foreach y $rows {
        set x [lane::free_place $y [expr {$pin_x - $width / 2}] $width {*}$limits]
        if {$x eq ""} continue
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend taken $y [list $x [expr {$x + $width}]]
        set placed 1
        break
    }
    if {!$placed} { error "no place in the strips for port buffer [$inst getName]" }
}
puts "port buffers placed at their pins: [llength $port_buffers]"

# Strips
# The strips along the edges are kept mostly for the port buffers, so that
# repeaters go into the channels and each long net keeps to its own height.
# Soft blockages keep global placement out of them; the strips above
# and below the mid-array region belong to the region's logic instead.
set pieces [list \
    [list 0 0 $lane::strip_x $lane::die_height] \
    [list $east 0 $lane::die_width $lane::die_height] \
    [list $lane::strip_x 0 $lane::region_west $lane::strip_y] \
    [list $lane::region_east 0 $east $lane::strip_y] \
    [list $lane::strip_x $north $lane::region_west $lane::die_height] \
    [list $lane::region_east $north $east $lane::die_height]]
foreach box $pieces {
    set blockage [odb::dbBlockage_create $block {*}$box]
    $blockage setSoft
}

# Raw-sample pipe
# Both flop stages stand in the mid-array region, in two columns: the first
# stage on its west side and the second 6 um west of the SRAM, which leaves
# room for the histogram's cells at the SRAM's pins. Each bit stands at the
# height of its own pins, so that its wires run straight east and west.
# Like the port buffers they are held through global placement.
set raw_bits [lane::width raw_i]
set raw_columns [dict create \
    first [expr {$lane::region_west + [lane::microns 1.0]}] \
    raw_o [expr {$lane::ram_x - [lane::microns 6.0]}]]
set raw_flops {}
foreach inst [$block getInsts] {
    # the database keeps the netlist's escapes before the brackets
    if {[regexp {^u_raw[./]+(first|raw_o)\\?\[(\d+)\\?\]} [$inst getName] -> stage bit]} {
        lappend raw_flops [list $inst $stage $bit]
    }
}
if {[llength $raw_flops] != 2 * $raw_bits} {
    error "found [llength $raw_flops] raw-sample flops, expected [expr {2 * $raw_bits}]"
}
foreach entry $raw_flops {
    lassign $entry inst stage bit
    set pin [[$block findBTerm "raw_i\[$bit\]"] getBBox]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2 - $lane::row_height / 2}]
    set width [[$inst getMaster] getWidth]
    set column [dict get $raw_columns $stage]
    set rows [lane::nearest_rows [lmap y $rows_up { if {$y >= $lane::strip_y && $y < $north} { set y } else continue }] $pin_y]
    set placed 0
    foreach y $rows {
        set x [lane::free_place $y [expr {$column - $width / 2}] $width $lane::region_west $lane::region_east]
        if {$x eq "" || abs($x + $width / 2 - $column) > [lane::microns 4.0]} continue
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend taken $y [list $x [expr {$x + $width}]]
        set placed 1
        break
    }
    if {!$placed} { error "no place in the region for [$inst getName]" }
    lappend ::lane_held_cells [$inst getName]
}
puts "raw-sample flops placed in two columns: [llength $raw_flops]"

# Fence
# Global placement keeps the top's own logic in the mid-array region, so
# that the boundary loop and the resolver's group maps stay together there. The fence goes again after global placement, since the
# router's repair and legalization would push new cells out of it.
set held [dict create]
foreach name $::lane_held_cells { dict set held $name 1 }
set region [odb::dbRegion_create $block mid_array]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $lane::region_west $lane::strip_y $lane::region_east $north
set group [odb::dbGroup_create $region mid_array]
foreach inst $top_logic {
    if {![dict exists $held [$inst getName]]} { $group addInst $inst }
}
puts "mid-array fence: [llength [$group getInsts]] cells"

