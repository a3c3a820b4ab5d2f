# One scan chain through the tile, stitched by location
source [file join [file dirname [info script]] .. common scan.tcl]
scan_stitch {{clk scan_in scan_out}} $::env(RESULTS_DIR)/scan_chains.txt
