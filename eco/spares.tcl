# Spare cells on a routed level

read_db $::env(SPARE_START)

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(SPARE_REPORT) w]

proc spare_note {text} {
    puts $::report $text
    utl::report "spares: $text"
}

# Cluster contents
# Every spare is RVT. The tie-low cell drives every spare input of its
# cluster, and the tie-high cell is left open as a constant for a fix.
set cluster_cells {
    sdfh    SDFHx1_ASAP7_75t_R   {D SI SE CLK}
    nand2_0 NAND2x1_ASAP7_75t_R  {A B}
    nand2_1 NAND2x1_ASAP7_75t_R  {A B}
    nor2_0  NOR2x1_ASAP7_75t_R   {A B}
    nor2_1  NOR2x1_ASAP7_75t_R   {A B}
    aoi22   AOI22x1_ASAP7_75t_R  {A1 A2 B1 B2}
    oai22   OAI22x1_ASAP7_75t_R  {A1 A2 B1 B2}
    xor2    XOR2x2_ASAP7_75t_R   {A B}
    inv_0   INVx2_ASAP7_75t_R    {A}
    inv_1   INVx2_ASAP7_75t_R    {A}
    buf     BUFx4_ASAP7_75t_R    {A}
    hold    HB1xp67_ASAP7_75t_R  {A}
    tielo   TIELOx1_ASAP7_75t_R  {}
    tiehi   TIEHIx1_ASAP7_75t_R  {}
}

# Fillers make way
set fillers {}
set filler_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match DECAP* $master]} {
        if {$master ni $fillers} { lappend fillers $master }
        odb::dbInst_destroy $inst
        incr filler_count
    }
}
spare_note "filler cells removed before the edit: $filler_count"

# Held cells
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held [$inst getName]
    }
}

if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
    source $::env(FASTROUTE_TCL)
} else {
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
    set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
global_route -start_incremental

# Clusters from the plan
# Each plan line gives a cluster's name and its target in microns. The
# cells start at the target and the placer puts them on free sites nearby.
set added {}
set tie_nets {}
set targets [dict create]
set plan [open $::env(SPARE_PLAN)]
foreach line [split [read $plan] \n] {
    if {![regexp {^cluster\s+(\S+)\s+(\S+)\s+(\S+)} $line -> cluster x y]} continue
    dict set targets $cluster [list $x $y]
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    set tie [odb::dbNet_create $block "spare_${cluster}_tie0"]
    lappend tie_nets $tie
    foreach {kind master pins} $cluster_cells {
        set cell [$db findMaster $master]
        if {$cell eq "NULL"} { error "spares: no master $master" }
        set inst [odb::dbInst_create $block $cell "spare_${cluster}_$kind"]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend added $inst
        foreach pin $pins { [$inst findITerm $pin] connect $tie }
        if {$kind eq "tielo"} { [$inst findITerm L] connect $tie }
    }
}
close $plan
if {![llength $added]} { error "spares: the plan holds no cluster" }
spare_note "clusters: [llength $tie_nets], spare cells: [llength $added]"

# Supplies of the new cells
global_connect

# Legal places for the spares alone
set_placement_padding -instances [lmap inst $added {$inst getName}] -left 1 -right 1
detailed_placement
check_placement
set moved 0.0
foreach inst $added {
    lassign [dict get $targets [lindex [split [$inst getName] _] 1]] x y
    set box [$inst getBBox]
    set distance [expr {abs([ord::dbu_to_microns [$box xCenter]] - $x) + abs([ord::dbu_to_microns [$box yCenter]] - $y)}]
    if {$distance > $moved} { set moved $distance }
}
spare_note "largest move from a cluster's target: [format %.2f $moved] um"

# Routing of the tie nets
# Every net of the start is held as routed, so the router only adds wires.
global_route -end_incremental
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [lsearch -exact $tie_nets $net] >= 0} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
spare_note "nets held as routed: [llength $held_nets]"
for {set call 0} {$call < 3} {incr call} {
    detailed_route -output_drc $::env(SPARE_DRC) -verbose 1
    set drc [open $::env(SPARE_DRC)]
    set violations [regexp -all -line {^\s*bbox} [read $drc]]
    close $drc
    spare_note "detailed route call [expr {$call + 1}]: $violations violations"
    if {$violations == 0} break
}
if {$violations} { error "spares: detailed routing left $violations violations" }
foreach net $held_nets { $net setDoNotTouch 0 }
foreach net $tie_nets {
    if {[$net getWire] eq "NULL"} { error "spares: [$net getName] has no wires" }
}

# Fill and the held cells' status back
filler_placement $fillers
check_placement
foreach name $held {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}
foreach inst $added { $inst setPlacementStatus PLACED }

# Record
spare_note "cells added: [llength $added]"
foreach inst $added {
    set box [$inst getBBox]
    puts $report [format "  added %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
}
spare_note "nets rerouted: [llength $tie_nets]"
foreach net $tie_nets { puts $report "  rerouted [$net getName]" }
close $report

write_db $::env(SPARE_RESULT)
