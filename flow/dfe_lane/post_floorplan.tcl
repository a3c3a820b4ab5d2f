# Scan flops in place of the synthesized ones
# The first stages of synchronizers stay plain flops. The reset
# synchronizers keep their asynchronous reset, which no scan flop has.
source [file join [file dirname [info script]] .. common scan.tcl]
scan_swap scan_en {*sync.meta* u_reset_sync.* u_ring_reset_sync.*}
