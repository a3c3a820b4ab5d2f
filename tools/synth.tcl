# Synthesis of one level with gatesyn, driven by the make include's variables
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out

# Libraries
foreach lib [setting SYNTH_LIBS] { read_liberty $lib }
set_dont_use [setting SYNTH_DONT_USE]
foreach lef [setting SYNTH_LEFS] { read_lef $lef }
set_thread_count [setting SYNTH_THREADS 4]

# Sources
set defines {}
foreach define [setting SYNTH_DEFINES] { lappend defines -define $define }
set boxes {}
foreach box [setting SYNTH_BLACKBOXES] { lappend boxes -blackbox $box }
read_rtl -top $top {*}$defines {*}$boxes [setting SYNTH_FILES]

# Registers as written
# Registers that are constant or equal from reset on stay, and none holds
# its complement, so that the RTL check and equivalence pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# Instantiated clock gates stay as placed, also one whose enable is constant.
# Every gate sits in the wrapper as u_icg.
set gates [get_cells -quiet -hierarchical *u_icg]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} { set_dont_touch $gates }

synthesize -stages $out/stages

# Results
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 20 -digits 1 > $out/paths.txt
write_netlist $out/$top.v
