# Placed tile: constraints and supplies complete
source [file join [file dirname [info script]] .. common checks.tcl]
check_constraints
check_supplies
