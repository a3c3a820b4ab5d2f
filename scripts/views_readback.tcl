# Worst slack of each port group at one corner, on a routed database or on its views

# Inputs of each session
set role $::env(READBACK_ROLE)
set cell $::env(READBACK_CELL)
set inputs [dict create \
    signoff {READBACK_LIBS READBACK_ODB READBACK_SPEF READBACK_SDC} \
    delivered {READBACK_LIBS READBACK_ODB READBACK_SPEF READBACK_SDC} \
    database {READBACK_LIBS READBACK_ODB READBACK_SPEF READBACK_SDC} \
    view {READBACK_LIBS READBACK_TECH_LEF READBACK_VIEW_LEF READBACK_DEF READBACK_BOUNDARY}]
if {![dict exists $inputs $role]} { error "readback: unknown role $role" }
foreach name [dict get $inputs $role] {
    foreach file $::env($name) {
        if {![file readable $file]} { error "readback: $name $file is missing" }
    }
}

# Worst of the slacks in a report, or none where no path is timed
proc slack_of {text what} {
    set found [regexp -all -inline {(-?[0-9]+\.[0-9]+)\s+slack \((?:MET|VIOLATED)\)} $text]
    if {![llength $found]} {
        if {[string match "*No paths found*" $text]} { return none }
        error "readback: no $what in the report: [string range [string trim $text] 0 300]"
    }
    set worst {}
    foreach {match value} $found {
        if {$worst eq "" || $value < $worst} { set worst $value }
    }
    return $worst
}

# Commands of a written SDC, continuation lines joined
proc sdc_commands {file} {
    set in [open $file]
    set text [string map [list "\\\n" " "] [read $in]]
    close $in
    set commands {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line ne "" && [string index $line 0] ne "#"} { lappend commands $line }
    }
    return $commands
}

# Timer settings of our own sessions
source $::env(TIMER_SETUP)
foreach lib $::env(READBACK_LIBS) { read_liberty $lib }

# Design
if {$role eq "view"} {
    read_lef $::env(READBACK_TECH_LEF)
    read_lef $::env(READBACK_VIEW_LEF)
    set db [ord::get_db]
    set master [$db findMaster $cell]
    if {$master eq "NULL" || $master eq ""} { error "readback: the LEF has no macro $cell" }
    set micron [[$db getTech] getDbUnitsPerMicron]

    # Outline against the routed layout
    set def [open $::env(READBACK_DEF)]
    set used {}
    set die {}
    while {[gets $def line] >= 0} {
        if {[regexp {^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x0 y0 x1 y1]} {
            set die [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        }
        foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER) (M[0-9]+)} $line] {
            dict set used $layer 1
        }
    }
    close $def
    set outline [list [$master getWidth] [$master getHeight]]
    if {$die ne $outline} { error "readback: LEF outline $outline differs from the DEF's die $die (database units)" }

    # Pins and blockages
    set signals {}
    set supplies {}
    foreach mterm [$master getMTerms] {
        set type [$mterm getSigType]
        if {$type in {POWER GROUND}} {
            if {![llength [$mterm getMPins]]} { error "readback: supply pin [$mterm getName] has no shape" }
            dict lappend supplies $type [$mterm getName]
        } else {
            lappend signals [$mterm getName]
        }
    }
    if {![dict exists $supplies POWER] || ![dict exists $supplies GROUND]} {
        error "readback: the LEF lacks a power or a ground pin: $supplies"
    }
    set blocked {}
    foreach box [$master getObstructions] { dict set blocked [[$box getTechLayer] getName] 1 }
    set unblocked {}
    foreach layer [dict keys $used] {
        if {![dict exists $blocked $layer]} { lappend unblocked $layer }
    }
    if {[llength $unblocked]} { error "readback: layers used in the layout without a blockage in the LEF: $unblocked" }

    # Liberty ports against the LEF pins
    set lib_cell [get_lib_cells -quiet */$cell]
    if {[llength $lib_cell] != 1} { error "readback: [llength $lib_cell] Liberty cells $cell, not one" }
    set ports [lmap pin [get_lib_pins -of_objects $lib_cell] { get_name $pin }]
    set unmatched {}
    foreach name $signals {
        if {$name ni $ports} { lappend unmatched "LEF $name" }
    }
    foreach name $ports {
        if {$name ni $signals} { lappend unmatched "Liberty $name" }
    }
    if {[llength $unmatched]} { error "readback: [llength $unmatched] pins in one view only, first [lrange $unmatched 0 9]" }
    set out [open $::env(READBACK_PORTS) w]
    foreach name $signals { puts $out "pin $name" }
    dict for {type names} $supplies {
        foreach name $names { puts $out "supply $name [string tolower $type]" }
    }
    foreach pin [get_lib_pins -of_objects $lib_cell] {
        if {[get_property $pin is_clock]} { puts $out "clock_pin [get_name $pin]" }
    }
    close $out
    puts [format "lef %s: outline %.3f x %.3f um, %d signal pins, power %s, ground %s, blockages on %s, layers used %s" \
        $cell [expr {[lindex $outline 0] / double($micron)}] [expr {[lindex $outline 1] / double($micron)}] \
        [llength $signals] [dict get $supplies POWER] [dict get $supplies GROUND] \
        [join [lsort -dictionary [dict keys $blocked]] " "] [join [lsort -dictionary [dict keys $used]] " "]]

    # Wrapper with the block as its one instance, buses by their LEF bits
    set width {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set name [$mterm getName]
        set direction [string tolower [$mterm getIoType]]
        if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
            set high [expr {[dict exists $width $base] ? max($bit, [lindex [dict get $width $base] 1]) : $bit}]
            dict set width $base [list $direction $high]
        } else {
            dict set width $name [list $direction {}]
        }
    }
    set wrapper [file join $::env(READBACK_WORK) ${cell}_wrapper.v]
    set out [open $wrapper w]
    puts $out "module ${cell}_wrapper ([join [dict keys $width] {, }]);"
    dict for {name shape} $width {
        lassign $shape direction high
        puts $out "  $direction [expr {$high eq {} ? {} : "\[$high:0\] "}]$name;"
    }
    puts $out "  $cell u_block ([join [lmap name [dict keys $width] { string cat . $name ( $name ) }] {, }]);"
    puts $out "endmodule"
    close $out
    read_verilog $wrapper
    link_design ${cell}_wrapper
} else {
    read_db $::env(READBACK_ODB)
    read_spef $::env(READBACK_SPEF)
}

# Constraints
switch $role {
    signoff {
        # The committed SDC, as sign-off reads it
        set ::clock_tree_built 1
        read_sdc $::env(READBACK_SDC)
        set_propagated_clock [all_clocks]
    }
    delivered {
        # The SDC written into the views
        read_sdc $::env(READBACK_SDC)
    }
    database {
        # Boundary constraints for the database and the view alike
        # A view has no register for a budget to refer to, so each budget is
        # moved to the clock pin by the clock arrival at its reference
        # register. Clocks, drivers, loads, derates and exceptions that name
        # only ports and clocks pass as they are, and derates on library
        # cells stay with the database.
        # A view's arcs hold the block's clock insertion, so a bound on a port
        # path that ignores clock latency would read the insertion as data
        # against the view. Such bounds lose -ignore_clock_latency here and
        # count the insertion in both sessions alike.
        set passed {}
        set delays {}
        set derates {}
        set skipped {}
        set latency 0
        foreach command [sdc_commands $::env(READBACK_SDC)] {
            regexp {^(\S+)} $command -> name
            set inner [regexp {get_(pins|cells|nets|lib_cells|lib_pins)} $command]
            if {$name in {set_max_delay set_min_delay} && [string match "*get_ports*" $command]
                && [regsub { -ignore_clock_latency} $command "" command]} {
                incr latency
            }
            if {$name in {set_input_delay set_output_delay}} {
                lappend delays $command
            } elseif {$name eq "set_timing_derate" && $inner} {
                lappend derates $command
            } elseif {$name ne "current_design" && !$inner} {
                lappend passed $command
            } else {
                dict incr skipped $name
            }
        }
        set boundary $::env(READBACK_BOUNDARY)
        set out [open $boundary.clocks w]
        puts $out [join $passed \n]
        close $out
        read_sdc $boundary.clocks
        foreach command $derates { eval $command }

        # Budgets from the clock pin
        set translated {}
        set reference {}
        foreach command $delays {
            if {![regexp {^set_(input|output)_delay (-?[0-9.]+) (.*)$} $command -> kind value rest]} {
                error "readback: can't read '$command'"
            }
            if {![regexp -- {-clock \[get_clocks \{[^\}]+\}\]} $rest]} { error "readback: no clock in '$command'" }
            if {![regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\] } $rest match pin]} {
                lappend translated $command
                continue
            }
            set sides [regexp -all -inline -- {-min|-max} $rest]
            if {![llength $sides]} { set sides {-min -max} }
            set rest [string map [list $match "" "-min " "" "-max " "" "-add_delay " ""] $rest]
            if {![dict exists $reference $pin]} {
                set object [get_pins $pin]
                dict set reference $pin [list [get_property $object arrival_min_rise] [get_property $object arrival_max_rise]]
            }
            lassign [dict get $reference $pin] early late
            foreach side $sides {
                if {$kind eq "input"} {
                    set shifted [expr {$value + ($side eq "-max" ? $late : $early)}]
                } else {
                    set shifted [expr {$value - ($side eq "-max" ? $early : $late)}]
                }
                lappend translated [format "set_%s_delay %.4f %s -add_delay %s" $kind $shifted $side $rest]
            }
        }
        set out [open $boundary.ports w]
        puts $out [join $translated \n]
        close $out
        read_sdc $boundary.ports

        # Dead ends
        # An input pin with no arc of its own (each tile's unused ov_i[0])
        # ends a path that a bound from a port turns into an endpoint. The
        # view has no such pin, so these ends are cut here.
        set ends {}
        foreach pin [get_pins -hierarchical -quiet -filter "direction == input"] {
            if {[llength [get_timing_edges -from $pin]]} continue
            set owner [get_full_name [get_property $pin instance]]
            set own 0
            foreach edge [get_timing_edges -to $pin] {
                if {[get_full_name [get_property [get_property $edge from_pin] instance]] eq $owner} { set own 1; break }
            }
            if {!$own} { lappend ends $pin }
        }
        if {[llength $ends]} { set_false_path -to $ends }
        puts "dead ends cut: [llength $ends][expr {[llength $ends] ? ", first [get_full_name [lindex $ends 0]]" : ""}]"

        set out [open $boundary w]
        puts $out [join [concat $passed $translated] \n]
        close $out
        dict for {pin times} $reference {
            puts [format "reference %s clock arrival early %.2f late %.2f ps" $pin {*}$times]
        }
        puts "boundary: [llength $passed] commands passed, [llength $translated] port delays,\
            [llength $derates] derates on library cells kept to the database, $latency port bounds\
            with clock latency counted, left out $skipped"
    }
    view {
        # The view's setup and hold arcs hold the block's own derates and its
        # clock-to-output arcs are nominal, so it takes the global derates of
        # the boundary constraints as any cell does.
        read_sdc $::env(READBACK_BOUNDARY)
    }
}

# Worst slack by port group
# A group gives its ports, its direction and the checks that its constraints
# ask for (both, or setup alone where hold is a false path). Every check is
# reported, a check without a timed path as none, and the table judges them.
set lines {}
set members {}
foreach {pattern direction checks} $::env(READBACK_GROUPS) {
    if {$direction ni {in out} || $checks ni {both setup}} { error "readback: can't read group '$pattern $direction $checks'" }
    set objects [get_ports -quiet $pattern]
    if {![llength $objects]} { error "readback: no port matches $pattern" }
    set wanted [expr {$direction eq "in" ? "input" : "output"}]
    foreach port $objects {
        if {[get_property $port direction] ne $wanted} { error "readback: port [get_full_name $port] of group $pattern is no $wanted" }
        dict lappend members [get_full_name $port] $pattern
    }
    set option [expr {$direction eq "in" ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
        with_output_to_variable text { report_checks $option $objects -path_delay $delay -digits 2 }
        set slack [slack_of $text "$check path $option $pattern"]
        lappend lines [format "%s %s %s %s %s" $pattern $direction $checks $check \
            [expr {$slack eq "none" ? $slack : [format %.2f $slack]}]]
    }
}
set out [open $::env(READBACK_OUT) w]
puts $out [join $lines \n]
close $out
puts "readback $role\n[join $lines \n]"

# Ports of the routed design
# Sign-off's session lists every port with its worst slack and its groups,
# and the clocks with their source ports, for the table's coverage check.
if {$role eq "signoff"} {
    set out [open $::env(READBACK_PORTS) w]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set slacks {}
        foreach property {slack_max slack_min} {
            set slack [get_property $port $property]
            # The timer gives INF where no timed path passes the port.
            if {[string is double -strict $slack] && abs($slack) < 1e20} {
                lappend slacks [format %.2f $slack]
            } elseif {[string toupper $slack] eq "INF"} {
                lappend slacks none
            } else {
                error "readback: $property of port $name is '$slack'"
            }
        }
        set groups [expr {[dict exists $members $name] ? [join [dict get $members $name] ,] : "-"}]
        puts $out "port $name [get_property $port direction] [join $slacks { }] $groups"
    }
    foreach clock [get_clocks *] {
        puts $out "clock [get_name $clock] [join [lmap source [get_property $clock sources] { get_full_name $source }] { }]"
    }
    close $out
}
