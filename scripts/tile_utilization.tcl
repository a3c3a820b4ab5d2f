# Tile utilization without fill and decaps, so that it holds on a routed layout too

foreach lef $::env(UTILIZATION_LEFS) { read_lef $lef }
read_def $::env(UTILIZATION_DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]

# Cells standing in the core, by their centre
set used 0.0
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {![string match CORE* $type] || $type eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < [$core xMin] || $x >= [$core xMax] || $y < [$core yMin] || $y >= [$core yMax]} continue
    set used [expr {$used + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set share [expr {100.0 * $used / $area}]
set met [expr {abs($share - 58.0) <= 5.0}]
puts [format "%-4s %-28s %.1f%% of the core (%.0f of %.0f um2) without fill and decaps, target 58 +- 5" \
    [expr {$met ? "ok" : "MISS"}] utilization $share $used $area]
exit [expr {$met ? 0 : 1}]
