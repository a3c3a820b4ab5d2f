# Placed timing of the lane at one corner, tiles by their timing view

foreach lib $::env(CORNER_LIBS) { read_liberty $lib }
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
estimate_parasitics -placement

set report $::env(REPORT_FILE)
set period [get_property [get_clocks clk] period]
set limit [expr {-0.05 * $period}]

# Summary
with_output_to_variable text { report_worst_slack -max -digits 1 }
regexp {worst slack max (\S+)} $text -> wns
with_output_to_variable text { report_tns -digits 1 }
regexp {tns max (\S+)} $text -> tns
with_output_to_variable text { report_checks -path_delay max -group_path_count 100000 -slack_max 0 -format end }
set failing [regexp -all {\(VIOLATED\)} $text]
set out [open $report w]
puts $out [format "clk period %.1f ps, limit on placed WNS %.1f ps (5%% of the period)" $period $limit]
puts $out "worst setup slack $wns ps"
puts $out "TNS $tns ps"
puts $out "failing setup endpoints $failing"
close $out

# Groups and worst paths
with_output_to_variable groups { report_checks -group_path_count 10 -format end -digits 1 }
with_output_to_variable worst { report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 }
with_output_to_variable loop { report_checks -path_group boundary_loop -format full_clock_expanded -digits 1 }
with_output_to_variable hold { report_checks -path_delay min -group_path_count 3 -digits 1 }
set out [open $report a]
puts $out "\nEndpoints by group\n$groups"
puts $out "\nBoundary loop\n$loop"
puts $out "\nWorst setup paths\n$worst"
puts $out "\nWorst hold paths (ideal clocks)\n$hold"
close $out

puts [format "placed worst setup slack %s ps, limit %.1f ps" $wns $limit]
