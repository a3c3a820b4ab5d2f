# Tile utilization as the specification defines it, and the final density
#
# UTILIZATION_SIZED is the floorplan database: the scan netlist with its tap
# and end cells, which the core was sized for (58 +- 5%). UTILIZATION_DEF is
# a later layout, whose density is reported with what the flow added, and
# not judged.

proc cell_area {inst} {
    set master [$inst getMaster]
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# Cells that count: every core cell, taps and end cells too, but no filler
# or decap
proc counted {inst} {
    set master [$inst getMaster]
    set type [$master getType]
    if {![string match CORE* $type] || $type eq "CORE_SPACER"} { return 0 }
    return [expr {![regexp {^(FILLER|DECAP)} [$master getName]]}]
}

proc core_area {block} {
    set core [$block getCoreArea]
    expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}
}

set role $::env(UTILIZATION_ROLE)
if {$role eq "sized"} {
    read_db $::env(UTILIZATION_SIZED)
} else {
    foreach lef $::env(UTILIZATION_LEFS) { read_lef $lef }
    read_def $::env(UTILIZATION_DEF)
}
set block [ord::get_db_block]
set core [core_area $block]

# Cells by where they came from, by the names that the flow gives them
set parts [dict create netlist 0.0 taps 0.0 tree 0.0 hold 0.0 repair 0.0]
set counts [dict create netlist 0 taps 0 tree 0 hold 0 repair 0]
foreach inst [$block getInsts] {
    if {![counted $inst]} continue
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master]} {
        set part taps
    } elseif {[regexp {^(clkbuf|clkload|clone)} $name] || [string match "*_clk_*" $name]} {
        set part tree
    } elseif {[string match hold* $name]} {
        set part hold
    } elseif {[regexp {^(rebuffer|split|input|output|wire|max_cap|max_length|fanout|load_slew|gate_cloned)} $name]} {
        set part repair
    } else {
        set part netlist
    }
    dict set parts $part [expr {[dict get $parts $part] + [cell_area $inst]}]
    dict incr counts $part
}
set used 0.0
dict for {part area} $parts { set used [expr {$used + $area}] }
set share [expr {100.0 * $used / $core}]

if {$role eq "sized"} {
    set met [expr {abs($share - 58.0) <= 5.0}]
    puts [format "%-4s %-28s %.1f%% of the core (%.1f of %.1f um2: scan netlist %.1f, taps %.1f), target 58 +- 5" \
        [expr {$met ? "ok" : "MISS"}] utilization $share $used $core \
        [expr {[dict get $parts netlist] + [dict get $parts repair] + [dict get $parts hold]}] [dict get $parts taps]]
    exit [expr {$met ? 0 : 1}]
}

puts [format "info %-28s %.1f%% of the core (%.1f of %.1f um2), not judged" final_density $share $used $core]
foreach part {netlist taps tree hold repair} {
    puts [format "info   %-26s %5d cells %7.1f um2 %5.1f%%" $part [dict get $counts $part] \
        [dict get $parts $part] [expr {100.0 * [dict get $parts $part] / $core}]]
}
