# Constraints of one mode as the timer holds them
# The committed SDC sources the sign-off installation's procedure for the
# port budgets. Written back from the timer, each budget stands as a plain
# number against a reference register, so the file needs no other Tcl.

# Timer settings of our own sessions
source $::env(TIMER_SETUP)
foreach lib $::env(MODE_LIBS) { read_liberty $lib }
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc $::env(OUT_FILE)
