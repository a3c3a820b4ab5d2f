# Functional ECO on the routed lane

source $::env(TIMER_SETUP)
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
set_dont_use $::env(ECO_DONT_USE)
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(ECO_REPORT) w]
set touched [dict create]
set added {}

proc eco_note {text} {
    puts $::report $text
    utl::report "eco: $text"
}

proc eco_touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

proc eco_find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "eco: no instance $name in the start database" }
    return $inst
}

proc eco_new_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Filler cells make way and come back after routing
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
eco_note "filler cells removed before the edit: $filler_count"

# Held cells
# Every cell of the start stays where it is: the placer takes them as fixed.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held [$inst getName]
    }
}

# Routing, as the flow sets it up
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Nets of the change list
proc eco_net {reference} {
    set kind [lindex $reference 0]
    switch $kind {
        new {
            set name [lindex $reference 1]
            set net [$::block findNet $name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
            return $net
        }
        inst {
            lassign $reference kind name pin
            set iterm [[eco_find_inst $name] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block "eco_[string map {[ _ ] _ . _ $ _} $name]_$pin"]
                $iterm connect $net
            }
            return $net
        }
        port {
            set bterm [$::block findBTerm [lindex $reference 1]]
            if {$bterm eq "NULL"} { error "eco: no port [lindex $reference 1]" }
            return [$bterm getNet]
        }
        const {
            set value [lindex $reference 1]
            set master [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
            set pin [expr {$value ? "H" : "L"}]
            set name "eco_tie[incr ::tie_count]"
            set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
            lappend ::added $inst
            set net [odb::dbNet_create $::block "${name}_$pin"]
            [$inst findITerm $pin] connect $net
            return $net
        }
    }
    error "eco: unknown reference $reference"
}
set tie_count 0

# New registers, as scan flops
# The clock, scan enable and chain place come once the flop has a place.
set registers {}
proc eco_register {name master connections siblings} {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} {
        error "eco: new register $name is a $master, which has no scan twin"
    }
    set inst [odb::dbInst_create $::block [$::db findMaster SDFHx${drive}_ASAP7_75t_$vt] [eco_new_name $name]]
    lappend ::added $inst
    set net [odb::dbNet_create $::block "eco_[string map {[ _ ] _ . _ $ _} $name]_QN"]
    [$inst findITerm QN] connect $net
    lappend ::registers [list $inst $siblings]
}

proc eco_cell {name master connections} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} { error "eco: no master $master" }
    set inst [odb::dbInst_create $::block $cell $name]
    lappend ::added $inst
    foreach {pin reference} $connections {
        set net [eco_net $reference]
        [$inst findITerm $pin] connect $net
        eco_touch $net
    }
}

# Endpoints take their new cones
proc eco_endpoint {target reference} {
    if {[lindex $target 0] eq "port"} {
        error "eco: output port [lindex $target 1] changes, which this stage does not handle"
    }
    set net [eco_net $reference]
    set iterm [[eco_find_inst [lindex $target 1]] findITerm [lindex $target 2]]
    dict set ::ends "[lindex $target 1]/[lindex $target 2]" 1
    eco_touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    eco_touch $net
}

set ends [dict create]
source $::env(ECO_CHANGES)

# Dead logic
# Gates whose outputs no longer reach a pin go, and so do the gates behind
# them in turn. Registers, clock gates, macros and physical cells stay.
set removed {}
set sweeping 1
while {$sweeping} {
    set sweeping 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isDoNotTouch]} continue
        if {[regexp {^(SDF|DFF|ICG|DHL|DLL|ASYNC|TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        set outputs 0
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]]} { set loaded 1 }
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} { set loaded 1 }
            }
        }
        if {$outputs == 0 || $loaded} continue
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend nets $net }
        }
        lappend removed "[$inst getName] [$master getName]"
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                dict unset touched [$net getName]
                odb::dbNet_destroy $net
            } else {
                eco_touch $net
            }
        }
        set sweeping 1
    }
}

# First places
# Each new cell starts at the mean place of the pins it meets on existing
# nets, then of its new neighbours, before the placer makes it legal.
proc eco_center {inst} {
    set box [$inst getBBox]
    list [$box xCenter] [$box yCenter]
}

set place [dict create]
foreach inst $added { dict set place [$inst getName] {} }
for {set round 0} {$round < 20} {incr round} {
    foreach inst $added {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                set name [$neighbour getName]
                if {[dict exists $place $name]} {
                    set at [dict get $place $name]
                    if {$at eq {}} continue
                } else {
                    set at [eco_center $neighbour]
                }
                lassign $at x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count} { dict set place [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
    }
}
foreach inst $added {
    set at [dict get $place [$inst getName]]
    if {$at eq {}} { error "eco: [$inst getName] meets no placed pin" }
    lassign $at x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# New flops on their clock branch and scan chain
# Each new flop takes the clock leaf and scan enable of the nearest flop of
# its branch, and enters the chain just before that flop.
set chains_in [open $::env(ECO_CHAINS_IN)]
set chain_lines [split [string trimright [read $chains_in] \n] \n]
close $chains_in
foreach entry $registers {
    lassign $entry inst siblings
    lassign [dict get $place [$inst getName]] x y
    set nearest ""
    set best Inf
    foreach sibling $siblings {
        set other [$block findInst [eco_new_name $sibling]]
        if {$other eq "NULL" || ![string match SDFH* [[$other getMaster] getName]]} continue
        lassign [eco_center $other] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $other
        }
    }
    if {$nearest eq ""} { error "eco: no scan flop on the clock branch of [$inst getName]" }
    foreach pin {CLK SE} {
        set net [[$nearest findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
        eco_touch $net
    }
    set shift_in [[$nearest findITerm SI] getNet]
    [$nearest findITerm SI] disconnect
    [$inst findITerm SI] connect $shift_in
    [$nearest findITerm SI] connect [[$inst findITerm QN] getNet]
    eco_touch $shift_in
    eco_touch [[$inst findITerm QN] getNet]

    set plain_new [string map {\\ {}} [$inst getName]]
    set plain_next [string map {\\ {}} [$nearest getName]]
    set at [lsearch -exact $chain_lines $plain_next]
    if {$at < 0} { error "eco: $plain_next is on no chain" }
    set chain_lines [linsert $chain_lines $at $plain_new]
    eco_note "register $plain_new: clock and scan enable of $plain_next, in the chain before it, [format %.1f [ord::dbu_to_microns $best]] um away"
}

# Chain file with the new lengths
set chains_out [open $::env(ECO_CHAINS_OUT) w]
set header -1
set count 0
set lines {}
foreach line $chain_lines {
    if {[string match "chain *" $line]} {
        if {$header >= 0} { lset lines $header [regsub {\S+$} [lindex $lines $header] $count] }
        set header [llength $lines]
        set count 0
    } else {
        incr count
    }
    lappend lines $line
}
lset lines $header [regsub {\S+$} [lindex $lines $header] $count]
foreach line $lines {
    if {[string match "chain *" $line]} { eco_note "scan $line" }
    puts $chains_out $line
}
close $chains_out

# Legal places for the new cells alone
# A site of room on either side of each new cell leaves the router a way
# into its pins among the held cells.
set_placement_padding -instances [lmap inst $added {$inst getName}] -left 1 -right 1
detailed_placement
set moved 0.0
foreach inst $added {
    lassign [dict get $place [$inst getName]] x y
    lassign [eco_center $inst] new_x new_y
    set distance [ord::dbu_to_microns [expr {abs($new_x - $x) + abs($new_y - $y)}]]
    if {$distance > $moved} { set moved $distance }
}
eco_note "largest move from the first place to a legal one: [format %.2f $moved] um"
check_placement

# Repair of the new logic
# The cones come sized for synthesis's estimate of the wires, and in the
# routed lane their wires are longer and their loads larger. Held cells
# and the nets the ECO did not touch are dont_touch for the repair, so it
# sizes and buffers only the new cells and the touched nets.
set_propagated_clock [all_clocks]
set pinned {}
set known [dict create]
set added_names [dict create]
foreach inst $added { dict set added_names [$inst getName] 1 }
foreach inst [$block getInsts] {
    dict set known [$inst getName] 1
    if {![$inst isDoNotTouch] && [lsearch -exact $added $inst] < 0} {
        $inst setDoNotTouch 1
        lappend pinned $inst
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $touched [$net getName]]} continue
    $net setDoNotTouch 1
    lappend pinned $net
}
# Timing of this session is scoped to the endpoints that the ECO can
# reach: those of the changed registers and those behind a touched net.
# The rest is held and keeps its sign-off slack, and the estimate of its
# long routed wires would only stop the repair at paths that it may not
# change.
set reached [dict create]
set seen [dict create]
set queue [dict keys $touched]
while {[llength $queue]} {
    set name [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[regexp {^(SDF|DFF|ICG|DHL|DLL|ASYNC)} [$master getName]]} {
            dict set reached [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"] 1
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [[$output getNet] getName] }
        }
    }
}
set others {}
foreach pin [all_registers -data_pins] {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {![dict exists $ends $name] && ![dict exists $reached $name]} { lappend others $pin }
}
set_false_path -to $others
set_false_path -to [all_outputs]
eco_note "endpoints timed for the repair: [expr {[llength [all_registers -data_pins]] - [llength $others]}], others set false: [llength $others]"
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 40 -repair_tns 100
repair_timing -hold -hold_margin 10
foreach object $pinned { $object setDoNotTouch 0 }

# The repair may also remove or replace new cells, so the list of new
# cells is taken again by name.
set added {}
set repaired 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $added_names $name]} {
        lappend added $inst
    } elseif {![dict exists $known $name]} {
        lappend added $inst
        incr repaired
    }
}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { eco_touch $net }
    }
}
eco_note "cells added by the repair: $repaired"
set_placement_padding -instances [lmap inst $added {$inst getName}] -left 1 -right 1
detailed_placement
check_placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Routing of the touched nets
set rerouted 0
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
global_route -end_incremental
set_propagated_clock [all_clocks]

# The detailed router may push a sound wire aside to make way. Every net
# that the ECO did not touch is held as it is for the route.
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $touched [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
eco_note "nets held as routed: [llength $held_nets]"
# The router goes on from its own wires when a call leaves violations.
for {set call 0} {$call < 3} {incr call} {
    detailed_route -output_drc $::env(ECO_DRC) -verbose 1
    set drc [open $::env(ECO_DRC)]
    set violations [regexp -all -line {^\s*bbox} [read $drc]]
    close $drc
    eco_note "detailed route call [expr {$call + 1}]: $violations violations"
    if {$violations == 0} break
}
if {$violations} { error "eco: detailed routing left $violations violations" }
foreach net $held_nets { $net setDoNotTouch 0 }
set open_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr open_nets }
}
if {$open_nets} { error "eco: $open_nets nets are left without wires" }

# Fill and the held cells' status back
filler_placement $fillers
check_placement
foreach name $held {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}

# Record
eco_note "cells added: [llength $added]"
foreach inst $added { puts $report "  added [$inst getName] [[$inst getMaster] getName]" }
eco_note "cells removed: [llength $removed]"
foreach line $removed { puts $report "  removed $line" }
eco_note "nets rerouted: $rerouted"
foreach name [lsort [dict keys $touched]] { puts $report "  rerouted $name" }
close $report

write_db $::env(ECO_RESULT)
