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

# Worst of the slacks in a report
proc slack_of {text what} {
    set found [regexp -all -inline {(-?[0-9]+\.[0-9]+)\s+slack \((?:MET|VIOLATED)\)} $text]
    if {![llength $found]} { error "readback: no $what in the report: [string range [string trim $text] 0 300]" }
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
        set passed {}
        set delays {}
        set derates {}
        set skipped {}
        foreach command [sdc_commands $::env(READBACK_SDC)] {
            regexp {^(\S+)} $command -> name
            set inner [regexp {get_(pins|cells|nets|lib_cells|lib_pins)} $command]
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

        set out [open $boundary w]
        puts $out [join [concat $passed $translated] \n]
        close $out
        dict for {pin times} $reference {
            puts [format "reference %s clock arrival early %.2f late %.2f ps" $pin {*}$times]
        }
        puts "boundary: [llength $passed] commands passed, [llength $translated] port delays,\
            [llength $derates] derates on library cells kept to the database, left out $skipped"
    }
    view {
        # The view's setup and hold arcs hold the block's own derates and its
        # clock-to-output arcs are nominal, so it takes the global derates of
        # the boundary constraints as any cell does.
        read_sdc $::env(READBACK_BOUNDARY)
    }
}

# Worst slack by port group
set lines {}
foreach {ports direction} $::env(READBACK_GROUPS) {
    set objects [get_ports $ports]
    if {![llength $objects]} { error "readback: no port matches $ports" }
    set option [expr {$direction eq "in" ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
        with_output_to_variable text { report_checks $option $objects -path_delay $delay -digits 2 }
        lappend lines [format "%s %s %s %.2f" $ports $direction $check [slack_of $text "$check path $option $ports"]]
    }
}
set out [open $::env(READBACK_OUT) w]
puts $out [join $lines \n]
close $out
puts "readback $role\n[join $lines \n]"
