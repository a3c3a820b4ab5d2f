# Lane outline and macro places, derived from the tile's and the SRAM's abstracts

namespace eval lane {
    variable db [ord::get_db]
    variable dbu [[$db getTech] getDbUnitsPerMicron]

    proc microns {value} {
        variable dbu
        expr {round($value * $dbu)}
    }

    proc round_up {value step} {
        expr {(($value + $step - 1) / $step) * $step}
    }

    proc round_down {value step} {
        expr {($value / $step) * $step}
    }

    # bits of a port bus
    proc width {bus} {
        set count 0
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match "$bus\\\[*" [$bterm getName]]} { incr count }
        }
        if {!$count} { error "no port bus $bus" }
        return $count
    }

    # rows sorted by their distance from y
    proc nearest_rows {rows y} {
        lsort -command [list apply {{target a b} {
            expr {abs($a - $target) < abs($b - $target) ? -1 : abs($a - $target) > abs($b - $target) ? 1 : 0}
        }} $y] $rows
    }

    proc lcm {a b} {
        set x $a
        set y $b
        while {$y} { lassign [list $y [expr {$x % $y}]] x y }
        expr {$a / $x * $b}
    }

    proc master {name} {
        variable db
        set found [$db findMaster $name]
        if {$found eq "NULL"} { error "no abstract of $name is loaded" }
        return $found
    }
}

# Placement grid, from the rows once the floorplan has them
set lane::site NULL
set lane::rows [[ord::get_db_block] getRows]
if {[llength $lane::rows]} {
    set lane::site [[lindex $lane::rows 0] getSite]
} else {
    foreach library [$lane::db getLibs] {
        set found [$library findSite $::env(PLACE_SITE)]
        if {$found ne "NULL"} { set lane::site $found }
    }
}
if {$lane::site eq "NULL"} { error "no placement site" }
set lane::site_width [$lane::site getWidth]
set lane::row_height [$lane::site getHeight]

# Tile and SRAM sizes, on the grid
set lane::tile_master [lane::master dfe_tile]
set lane::ram_master [lane::master fakeram7_256x32]
set lane::tile_width [lane::round_up [$lane::tile_master getWidth] $lane::site_width]
set lane::tile_height [lane::round_up [$lane::tile_master getHeight] $lane::row_height]
set lane::ram_width [$lane::ram_master getWidth]
set lane::ram_height [$lane::ram_master getHeight]

# Macro grid
# Macros stand on the site grid and where their pins, drawn on their own
# tracks, fall on the top's: a multiple of the M5 pitch across and of the M4
# pitch up. Off that grid the router finds no way into the pins on M4.
set lane::macro_step_x [lane::lcm $lane::site_width [[[$lane::db getTech] findLayer M5] getPitch]]
set lane::macro_step_y [lane::lcm $lane::row_height [[[$lane::db getTech] findLayer M4] getPitch]]

# Strips, channels and the mid-array region
set lane::strip_x [lane::round_up [lane::microns $::env(LANE_PORT_STRIP)] $lane::macro_step_x]
set lane::strip_y [lane::round_up [lane::microns $::env(LANE_PORT_STRIP)] $lane::macro_step_y]
set lane::channel [expr {[lane::round_down [expr {$lane::tile_width + [lane::microns $::env(LANE_CHANNEL)]}] \
    $lane::macro_step_x] - $lane::tile_width}]
set lane::region [expr {[lane::round_up [expr {$lane::tile_width + [lane::microns $::env(LANE_REGION)]}] \
    $lane::macro_step_x] - $lane::tile_width}]

# Tiles 0 to 5 west of the region, 6 to 11 east of it
set lane::tiles 12
set lane::tile_x {}
for {set tile 0} {$tile < $lane::tiles} {incr tile} {
    set x [expr {$lane::strip_x + $tile * ($lane::tile_width + $lane::channel)}]
    if {$tile >= $lane::tiles / 2} {
        set x [expr {$x + $lane::region - $lane::channel}]
    }
    lappend lane::tile_x $x
}
set lane::tile_y $lane::strip_y

# Die, with the core filling it so that the strips hold rows
set lane::die_width [expr {[lindex $lane::tile_x end] + $lane::tile_width + $lane::strip_x}]
set lane::die_height [expr {$lane::tile_y + $lane::tile_height + $lane::strip_y}]

# Global routing grid
# The global router divides this lane into square gcells of 0.57 um from the
# die's origin (the grid that it writes into 5_1_grt.odb). The M8 straps are
# laid out on it (pdn.tcl), and recover.tcl stops the flow if the router's
# grid is another.
set lane::gcell [lane::microns 0.57]

# Mid-array region between tiles 5 and 6
set lane::region_west [expr {[lindex $lane::tile_x 5] + $lane::tile_width}]
set lane::region_east [lindex $lane::tile_x 6]

# SRAM at the north end of the region, a gap from tile 6, with its pins
# (all on one edge, the west one as the abstract stands) facing the region.
set lane::ram_gap [lane::round_up [lane::microns $::env(LANE_RAM_GAP)] $lane::site_width]
set lane::ram_x [lane::round_down [expr {$lane::region_east - $lane::ram_gap - $lane::ram_width}] $lane::macro_step_x]
set lane::ram_y [lane::round_down [expr {$lane::die_height - $lane::strip_y - $lane::ram_height}] $lane::macro_step_y]
set lane::ram_orientation R0
