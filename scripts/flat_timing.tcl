# Flat timing of the lane with its twelve tiles, in one mode at one corner

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set clocks $::env(FLAT_CLOCKS)
if {$clocks ni {propagated ideal}} { error "FLAT_CLOCKS must be propagated or ideal, not $clocks" }
foreach name {FLAT_TILE_NETLIST FLAT_LANE_NETLIST FLAT_TILE_SPEF FLAT_LANE_SPEF FLAT_SDC} {
    if {![file readable $::env($name)]} { error "flat timing: $name $::env($name) is missing" }
}

# Both levels' netlists, each tile instance linked to the tile's netlist
# Timer settings of our own sessions
source $::env(TIMER_SETUP)
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_LANE_NETLIST)
link_design -hier dfe_lane

set tiles [get_cells -filter "ref_name == dfe_tile" *]
if {[llength $tiles] != 12} { error "flat timing: [llength $tiles] tile instances, not 12" }

# Parasitics, the tile's file at each instance
read_spef $::env(FLAT_LANE_SPEF)
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}

# Every net that has loads must have parasitics, except the ties' constant
# nets, which the estimates leave out. A file that does not match its
# netlist would leave many out.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        lappend missing $name
        continue
    }
    if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set net [get_nets -of_objects $pin]
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] || [llength [get_ports -quiet -of_objects $net]]} {
        lappend missing [get_full_name $net]
    }
}
if {[llength $missing]} {
    error "flat timing: [llength $missing] loaded nets without parasitics, first [lrange $missing 0 4]"
}

# Constraints
# The port budgets count from the mean clock arrival once the tree is built.
if {$clocks eq "propagated"} { set ::clock_tree_built 1 }
# Port budgets count from the mean clock arrival at the lane's own
# registers, which sign-off sees with each tile as its view. Here the tiles'
# registers would join the mean and move the reference by tens of ps, so a
# copy of the constraints leaves them out of it, right after the file that
# measures the mean is sourced.
set text [read [set in [open $::env(FLAT_SDC)]]]
close $in
set source_line {source /opt/signoff/sdc.tcl}
set tile_paths [lmap tile $tiles { get_full_name $tile }]
set own_registers [string map [list TILES [list $tile_paths]] {
proc ::clock_arrival::in_tile {pin} {
    set name [get_full_name $pin]
    foreach tile TILES { if {[string first "$tile/" $name] == 0} { return 1 } }
    return 0
}
if {[info commands ::clock_arrival::sinks] ne ""} {
    rename ::clock_arrival::sinks ::clock_arrival::sinks_with_tiles
    proc ::clock_arrival::sinks {clock} {
        set found {}
        dict for {corner pins} [sinks_with_tiles $clock] {
            dict for {pin time} $pins { if {![in_tile $pin]} { dict set found $corner $pin $time } }
        }
        return $found
    }
} else {
    rename ::clock_arrival::latencies ::clock_arrival::latencies_with_tiles
    proc ::clock_arrival::latencies {{skip {}}} {
        set found {}
        dict for {clock pins} [latencies_with_tiles $skip] {
            dict for {pin corners} $pins { if {![in_tile $pin]} { dict set found $clock $pin $corners } }
        }
        return $found
    }
}
}]
set sdc $::env(FLAT_SDC)
if {[string first $source_line $text] >= 0} {
    set sdc [file join [file dirname $::env(FLAT_REPORT)] [file rootname [file tail $::env(FLAT_REPORT)]].sdc]
    set out [open $sdc w]
    puts $out [string map [list $source_line "$source_line\n$own_registers"] $text]
    close $out
}
read_sdc $sdc
if {$clocks eq "propagated"} { set_propagated_clock [all_clocks] }

# Every register clocked
# Unused spare flops (spare_*) have their clock tied low until a fix uses
# them, so they are counted apart.
set unclocked {}
set spares 0
foreach pin [all_registers -clock_pins] {
    if {[llength [get_property $pin clocks]]} continue
    set name [get_full_name $pin]
    set net [get_nets -of_objects $pin]
    if {[regexp {(^|/)spare_c\d+_sdfh/CLK$} $name] && [llength $net] \
            && [string match *spare_*_tie0 [get_full_name $net]]} {
        incr spares
    } else {
        lappend unclocked $name
    }
}
if {$spares} { puts "flat timing: $spares unused spare flops with a tied clock, not timed" }
if {[llength $unclocked]} {
    error "flat timing: [llength $unclocked] registers without a clock, first [lrange $unclocked 0 4]"
}

# Figures
proc figure {text pattern what} {
    if {![regexp $pattern $text -> value] || ![string is double -strict $value]} {
        error "flat timing: no $what in the report: [string trim $text]"
    }
    return $value
}

with_output_to_variable text { report_worst_slack -max -digits 1 }
set setup_wns [figure $text {worst slack max (\S+)} "setup slack"]
with_output_to_variable text { report_tns -max -digits 1 }
set setup_tns [figure $text {tns max (\S+)} "setup TNS"]
with_output_to_variable text { report_worst_slack -min -digits 1 }
set hold_wns [figure $text {worst slack min (\S+)} "hold slack"]
with_output_to_variable text { report_tns -min -digits 1 }
set hold_tns [figure $text {tns min (\S+)} "hold TNS"]

# Boundary loop
with_output_to_variable text { report_checks -path_group boundary_loop -path_delay max -format slack_only -digits 1 }
set loop_setup [figure $text {boundary_loop\s+(\S+)} "boundary_loop setup slack"]
with_output_to_variable text { report_checks -path_group boundary_loop -path_delay min -format slack_only -digits 1 }
set loop_hold [figure $text {boundary_loop\s+(\S+)} "boundary_loop hold slack"]

# Paths
set report [open $::env(FLAT_REPORT) w]
puts $report "Flat timing, mode $mode, corner $corner, $::env(FLAT_PARASITICS) parasitics, $clocks clocks\n"
with_output_to_variable text { report_checks -path_group boundary_loop -path_delay min_max -format full_clock_expanded -digits 1 }
puts $report "Boundary loop\n$text"
with_output_to_variable text { report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 }
puts $report "Worst setup paths\n$text"
with_output_to_variable text { report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 }
puts $report "Worst hold paths\n$text"
close $report

# Worst slack by class of tile boundary pins, to compare with the views
if {[info exists ::env(FLAT_BOUNDARY)]} {
    source [file join [file dirname [info script]] boundary_slack.tcl]
    boundary_slack $::env(FLAT_BOUNDARY)
}

# Clock arrival at every register of clk, for the skew across the hierarchy.
# The skew needs the tree's delays even where the slacks were taken with
# ideal clocks. Macros and clock gates are no sinks.
if {[info exists ::env(FLAT_ARRIVALS)]} {
    set_propagated_clock [all_clocks]
    set out [open $::env(FLAT_ARRIVALS) w]
    puts $out "# clk arrival at each register's clock pin at $corner, early and late (ps)"
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $output }]} continue
        puts $out "[get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
    }
    close $out
}

set met [expr {$setup_wns >= 0 && $hold_wns >= 0 && $loop_setup >= 0 && $loop_hold >= 0}]
puts [format "flat %-5s %s  setup WNS %.1f TNS %.1f  hold WNS %.1f TNS %.1f  boundary_loop setup %.1f hold %.1f ps  (%s parasitics, %s clocks)  %s" \
    $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $loop_setup $loop_hold \
    $::env(FLAT_PARASITICS) $clocks [expr {$met ? "ok" : "MISS"}]]
exit [expr {$met ? 0 : 1}]
