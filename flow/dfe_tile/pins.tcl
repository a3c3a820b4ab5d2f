# Tile pins, placed by the data flow
# Equalizer symbols enter from the south under their own tile and the
# western neighbour's, decisions leave north, and tentative decisions pass
# west to east. Everything from the top's mid-array region sits on the north
# and south edges: tiles on both sides of that region then reach their pins
# alike, over the tile on M6 and down, with no pin facing away from it.

proc port_bits {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    if {![llength $names]} { error "no port matches $pattern" }
    return [lsort -dictionary $names]
}

# Spreads the ports evenly over a stretch of one edge, given as shares of
# the edge from its west or south end.
proc place_on_edge {edge from to ports} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set width [ord::dbu_to_microns [$die dx]]
    set height [ord::dbu_to_microns [$die dy]]
    set layer [expr {$edge in {north south} ? "M5" : "M4"}]
    set length [expr {$edge in {north south} ? $width : $height}]
    set count [llength $ports]
    set step [expr {($to - $from) * $length / $count}]
    set index 0
    foreach port $ports {
        set along [expr {$from * $length + ($index + 0.5) * $step}]
        switch $edge {
            south { set location [list $along 0] }
            north { set location [list $along $height] }
            west  { set location [list 0 $along] }
            east  { set location [list $width $along] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# South: equalizer word, set selector, coefficient writes, controls
place_on_edge south 0.01 0.23 [port_bits ov_i*]
place_on_edge south 0.25 0.74 [port_bits x_i*]
place_on_edge south 0.76 0.99 [concat \
    [port_bits sel_i] [port_bits ctl_enable_i] [port_bits rst_n] [port_bits clk] \
    [port_bits scan_en] [port_bits scan_in] [port_bits cw_valid_i] [port_bits cw_set_i] \
    [port_bits cw_index_i*] [port_bits cw_data_i*]]

# North: resolver, decisions, correlation counters, histogram sample
place_on_edge north 0.01 0.18 [concat [port_bits map_o*] [port_bits hyp_i*]]
place_on_edge north 0.20 0.50 [concat [port_bits dec_o*] [port_bits err_o*]]
place_on_edge north 0.52 0.80 [concat \
    [port_bits cc_clear_i] [port_bits cc_count_i] [port_bits cc_index_i*] [port_bits cc_data_o*]]
place_on_edge north 0.82 0.99 [concat \
    [port_bits mon_symbol_i*] [port_bits mon_level_o*] [port_bits mon_bin_o*] [port_bits scan_out]]

# West and east: tentative decisions, at the height of R2 and R3
place_on_edge west 0.20 0.45 [port_bits td_i*]
place_on_edge east 0.25 0.40 [port_bits td_o*]

# Every port must have a place.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no pin"
    }
}
