# Spare clusters placed with the logic, before the clock tree

source $::env(SPARE_LEVEL_HOOK)

# Cluster places from the repaired placement
set spare_def [file join $::env(RESULTS_DIR) spare_start.def]
set spare_plan [file join $::env(RESULTS_DIR) spare_plan.txt]
write_def $spare_def
exec python3 $::env(SPARE_PLAN_SCRIPT) $spare_def {*}$::env(SPARE_PLAN_OPTIONS) --out $spare_plan
file delete $spare_def

# Cluster contents
# As in the spare stage of release 1.3: every spare is RVT, the tie-low cell
# drives every spare input of its cluster, and the tie-high cell stays open.
# Spares and tie nets are dont_touch, since repair would otherwise give each
# spare input a tie cell of its own and could size or remove the spares.
set spare_kinds {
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

# Clusters at their targets
set spare_block [ord::get_db_block]
set spare_cells {}
set spare_targets [dict create]
set plan [open $spare_plan]
foreach line [split [read $plan] \n] {
    if {![regexp {^cluster\s+(\S+)\s+(\S+)\s+(\S+)} $line -> cluster x y]} continue
    dict set spare_targets $cluster [list $x $y]
    set tie [odb::dbNet_create $spare_block "spare_${cluster}_tie0"]
    foreach {kind master pins} $spare_kinds {
        set cell [[ord::get_db] findMaster $master]
        if {$cell eq "NULL"} { error "spares: no master $master" }
        set inst [odb::dbInst_create $spare_block $cell "spare_${cluster}_$kind"]
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $inst setPlacementStatus PLACED
        lappend spare_cells $inst
        foreach pin $pins { [$inst findITerm $pin] connect $tie }
        if {$kind eq "tielo"} { [$inst findITerm L] connect $tie }
    }
    $tie setDoNotTouch 1
}
close $plan
if {![llength $spare_cells]} { error "spares: the plan holds no cluster" }
global_connect
foreach inst $spare_cells { $inst setDoNotTouch 1 }

# Legal places for the spares
# Every cell may move, so that the spares find room beside their targets
# rather than the nearest gap wide enough for a flop.
detailed_placement
check_placement
set spare_moved 0.0
foreach inst $spare_cells {
    lassign [dict get $spare_targets [lindex [split [$inst getName] _] 1]] x y
    set box [$inst getBBox]
    set distance [expr {abs([ord::dbu_to_microns [$box xCenter]] - $x) + abs([ord::dbu_to_microns [$box yCenter]] - $y)}]
    set spare_moved [expr {max($spare_moved, $distance)}]
}
utl::report "spares: [dict size $spare_targets] clusters, [llength $spare_cells] cells,\
    largest move from a target [format %.2f $spare_moved] um"
