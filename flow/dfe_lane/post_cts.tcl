# After the tree: SRAM clock, port budgets and repair

# SRAM clock on the register tree
# The SRAM's clock pin joins the tree at the input of the leaf buffer of the
# nearest register that is clocked, through buffers alone, from the same
# port, so never behind a clock gate. It gets a leaf buffer of its own there.
# On the registers' leaf net it came 45 ps after them, and its 50 ps of hold
# took three buffers on every data and address pin; its pin alone on the net
# above slowed the raw-sample flops of that branch by 20 ps.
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
    set leaf_buffer [[$best getFirstOutput] getInst]
    set branch [[$leaf_buffer findITerm A] getNet]
    set pin [$ram findITerm clk]
    $pin connect $branch
    lassign [$pin getAvgXY] found pin_x pin_y
    insert_buffer -load_pins [get_pins $name/clk] \
        -buffer_cell [[$leaf_buffer getMaster] getName] -buffer_name ram_clock -net_name ram_clock \
        -location [list [expr {[ord::dbu_to_microns $pin_x] - 3.0}] [ord::dbu_to_microns $pin_y]]
    puts "$name clocked from [$branch getName] through its own [[$leaf_buffer getMaster] getName]"
}

# Scan enable tree
# The constraints hold scan_en at 0, so the timer gives its nets no slew and
# repair leaves them as they stand: 43 enable pins came 18% over the slew
# limit at sign-off. The case analysis is lifted while they are repaired,
# and the constraints read again below set it back.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10

# Port budgets count from the tree's mean arrival, so the constraints are
# read again now that the tree stands.
set ::clock_tree_built 1
source $::env(LANE_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
