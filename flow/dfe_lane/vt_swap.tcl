# SLVT cells back to LVT where the slack allows
# The power recovery before this script gives back only slack beyond its
# margin, and takes its moves back as a whole when the worst slack ends
# under that margin. On the layout of the M8 straps on the gcell grid the
# timing repair left +3.6 ps on a raw_o path at this stage, the recovery
# changed nothing, and the top stood at 34.0% SLVT against the limit of 32%
# (run M4). Here each SLVT cell whose every path keeps more than
# swap_threshold of setup slack takes the LVT cell of the same footprint,
# largest slack first and timed again before each swap, so that no path
# through a swapped cell falls under the threshold by more than that one
# cell's change. The estimate at this stage has read 6 to 20 ps under
# sign-off's setup slack (L5, L7, M4). Cells held dont_touch keep their
# cell. The threshold is in the constraints' unit, ps.
set swap_threshold 40.0

proc lane::output_slack {name} {
    set worst 1e30
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $master] || [$inst isDoNotTouch]} continue
    set lvt [string map {_ASAP7_75t_SL _ASAP7_75t_L} $master]
    if {[[ord::get_db] findMaster $lvt] eq "NULL"} continue
    set slack [lane::output_slack [$inst getName]]
    if {$slack > $swap_threshold} { lappend candidates [list [$inst getName] $lvt $slack] }
}
set swapped 0
foreach entry [lsort -real -decreasing -index 2 $candidates] {
    lassign $entry name lvt
    if {[lane::output_slack $name] <= $swap_threshold} continue
    replace_cell [get_cells $name] [get_lib_cells */$lvt]
    incr swapped
}
estimate_parasitics -global_routing
puts "SLVT cells with over $swap_threshold ps of slack swapped to LVT: $swapped of [llength $candidates]"
report_worst_slack -max
