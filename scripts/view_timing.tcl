# The lane timed on the tile's Liberty views, as sign-off times the top, with
# the worst slack through each class of tile boundary pins

set mode $::env(VIEW_MODE)
foreach name {VIEW_LANE_NETLIST VIEW_LANE_SPEF VIEW_SDC} {
    if {![file readable $::env($name)]} { error "view timing: $name $::env($name) is missing" }
}

# Timer settings of our own sessions
source $::env(TIMER_SETUP)
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_verilog $::env(VIEW_LANE_NETLIST)
link_design dfe_lane
set tiles [get_cells -filter "ref_name == dfe_tile" *]
if {[llength $tiles] != 12} { error "view timing: [llength $tiles] tile instances, not 12" }
if {![get_property [lindex $tiles 0] is_macro] && [llength [get_cells -quiet [get_full_name [lindex $tiles 0]]/*]]} {
    error "view timing: the tiles are linked to a netlist, not to their view"
}
read_spef $::env(VIEW_LANE_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] boundary_slack.tcl]
boundary_slack $::env(VIEW_BOUNDARY)
with_output_to_variable text { report_worst_slack -max -digits 1 }
puts "view $mode [string trim $text]"
with_output_to_variable text { report_worst_slack -min -digits 1 }
puts "view $mode [string trim $text]"
