# After the tree: SRAM clock, port budgets and repair

# SRAM clock on the register tree
# The SRAM's clock pin joins the leaf net of the nearest register that is
# clocked, through buffers alone, from the same port, so that it is clocked
# with the histogram's registers and never behind a clock gate.
namespace eval lane {}
proc lane::ungated_from {net port} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} { return 1 }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set cell [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV)} [[$cell getMaster] getName]]} { return 0 }
        set net [[$cell findITerm A] getNet]
    }
    return 0
}

set block [ord::get_db_block]
foreach entry $::lane_ram_clocks {
    lassign $entry name port
    set ram [$block findInst $name]
    lassign [$ram getLocation] ram_x ram_y
    set leaves [dict create]
    set best ""
    set best_distance Inf
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {![dict exists $leaves [$net getName]]} {
            dict set leaves [$net getName] [lane::ungated_from $net $port]
        }
        if {![dict get $leaves [$net getName]]} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $ram_x) + abs($y - $ram_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no register leaf net of $port for $name" }
    [$ram findITerm clk] connect $best
    puts "$name clocked from [$best getName]"
}

# Port budgets count from the tree's mean arrival, so the constraints are
# read again now that the tree stands.
set ::clock_tree_built 1
source $::env(LANE_SDC)

estimate_parasitics -placement
repair_timing -repair_tns 100
detailed_placement
estimate_parasitics -placement
