# Metal-only ECO on the spare lane

read_db $::env(METAL_START)

set block [ord::get_db_block]
set report [open $::env(METAL_REPORT) w]
set touched [dict create]
set used {}

proc metal_note {text} {
    puts $::report $text
    utl::report "metal: $text"
}

proc metal_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "metal: no instance $name" }
    return $inst
}

proc metal_pin {name pin} {
    set iterm [[metal_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "metal: $name has no pin $pin" }
    return $iterm
}

proc metal_touch {net} {
    dict set ::touched [$net getName] 1
}

# The net on a pin of the start
proc net_of {name pin} {
    set net [[metal_pin $name $pin] getNet]
    if {$net eq "NULL"} { error "metal: $name/$pin has no net" }
    return $net
}

# An unused spare of a kind, nearest to an instance
# A spare is unused while every input is on its cluster's tie net.
proc take_spare {kind near} {
    set box [[metal_inst $near] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    set best ""
    set best_distance Inf
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![regexp "^spare_c\\d+_${kind}(_\\d+)?\$" $name] || [lsearch -exact $::used $name] >= 0} continue
        set free 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match "spare_*_tie0" [$net getName]]} { set free 0 }
        }
        if {!$free} continue
        set other [$inst getBBox]
        set distance [expr {abs([$other xCenter] - $x) + abs([$other yCenter] - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "metal: no unused $kind spare is left" }
    # Spares placed with the logic are held against the repair's changes.
    $best setDoNotTouch 0
    lappend ::used [$best getName]
    metal_note [format "spare %s for %s, %.1f um from %s" [$best getName] $kind [ord::dbu_to_microns $best_distance] $near]
    return [$best getName]
}

# A spare's input leaves its tie net for a net of the design
proc join_input {spare pin net} {
    set iterm [metal_pin $spare $pin]
    metal_touch [$iterm getNet]
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    metal_touch $net
}

# A spare's output drives a new net
proc drive {spare pin name} {
    set net [odb::dbNet_create $::block $name]
    [metal_pin $spare $pin] connect $net
    metal_touch $net
    return $net
}

# A load of the design moves to another net
proc move_load {name pin net} {
    set iterm [metal_pin $name $pin]
    metal_touch [$iterm getNet]
    metal_note "load $name/$pin: [[$iterm getNet] getName] -> [$net getName]"
    $iterm disconnect
    $iterm connect $net
    metal_touch $net
}

# A used spare flop enters the scan chain just before a flop of its clock
# branch, and the chain file is written again with the new lengths.
set chains_in [open $::env(METAL_CHAINS_IN)]
set chain_lines [split [string trimright [read $chains_in] \n] \n]
close $chains_in

proc chain_before {spare next} {
    set shift_in [net_of $next SI]
    join_input $spare SI $shift_in
    move_load $next SI [net_of $spare QN]
    set at [lsearch -exact $::chain_lines $next]
    if {$at < 0} { error "metal: $next is on no chain" }
    set ::chain_lines [linsert $::chain_lines $at $spare]
    metal_note "scan: $spare enters the chain before $next"
}

if {[info exists ::env(FASTROUTE_TCL)]} { source $::env(FASTROUTE_TCL) }
global_route -start_incremental

source $::env(METAL_CHANGES)

# Inputs of a used spare that the change left on the tie net
foreach name $used {
    foreach iterm [[metal_inst $name] getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [string match "spare_*_tie0" [$net getName]]} {
            error "metal: $name/[[$iterm getMTerm] getName] is still tied"
        }
    }
}

# Routing of the nets whose pins changed
# Every other net is held as routed.
set rerouted 0
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
global_route -end_incremental
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $touched [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
metal_note "nets held as routed: [llength $held_nets]"
for {set call 0} {$call < 3} {incr call} {
    detailed_route -output_drc $::env(METAL_DRC) -verbose 1
    set drc [open $::env(METAL_DRC)]
    set violations [regexp -all -line {^\s*bbox} [read $drc]]
    close $drc
    metal_note "detailed route call [expr {$call + 1}]: $violations violations"
    if {$violations == 0} break
}
if {$violations} { error "metal: detailed routing left $violations violations" }
foreach net $held_nets { $net setDoNotTouch 0 }
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        error "metal: $name has no wires"
    }
}

# Chain file
set chains_out [open $::env(METAL_CHAINS_OUT) w]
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
    if {[string match "chain *" $line]} { metal_note "scan $line" }
    puts $chains_out $line
}
close $chains_out

# Record
metal_note "spares used: [llength $used]"
foreach name $used { puts $report "  used $name [[[metal_inst $name] getMaster] getName]" }
metal_note "nets rerouted: $rerouted"
foreach name [lsort [dict keys $touched]] { puts $report "  rerouted $name" }
close $report

write_db $::env(METAL_RESULT)
