# Scan flops in place of the synthesized ones
source [file join [file dirname [info script]] .. common scan.tcl]
scan_swap scan_en
