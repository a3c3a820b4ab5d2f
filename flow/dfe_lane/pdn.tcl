# Lane power grid
source [file join [file dirname [info script]] geometry.tcl]

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid
# Rails on M1 and M2 and straps on M5 serve the top's own rows in the
# mid-array region, the channels and the strips. M8 and M9 run over the
# whole die and are the lane's supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.5
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# M8 and M9 straps
# The analysis of static drop draws each tile's whole current at its middle
# height, on its M5 pins, and the M5 stubs and via stacks there take much of
# the drop. So a VSS and a VDD strap straddle the tiles' middle. The deck
# allows at most 2 um of M8 or M9 width, so M9 takes straps of 2 um a
# wide-metal spacing apart.
#
# Over a tile the top routes its horizontal wires on M6 alone, and every
# via stack from a tile's M5 pin to an M8 strap puts a 0.444 um M6 pad in
# their way. With a pitch of 5.4 um the pads fell anywhere within the global
# router's gcells, and a gcell that a pad mostly covered kept one to three
# M6 tracks, which its 10% reserve then cut by a whole track. Ten of the
# eleven edges left over capacity in four global routes of one placement were
# such gcells, at tile 5's last two pins next to the mid-array region
# (runs/closure.rst). The straps now stand on
# the gcell grid: ten gcells a pitch, the VDD strap three gcells above the
# VSS one, and each strap's centre in the middle of a gcell. A pad then
# shuts one gcell row at its own column and leaves its neighbours whole.
set gcell [ord::dbu_to_microns $lane::gcell]
set middle [ord::dbu_to_microns [expr {$lane::tile_y + $lane::tile_height / 2}]]
set vss_center [expr {(floor(($middle - 1.5 * $gcell) / $gcell) + 0.5) * $gcell}]
set m8_offset [expr {fmod($vss_center, 10 * $gcell)}]
add_pdn_stripe -grid top -layer M8 -width 0.96 -spacing [expr {3 * $gcell - 0.96}] -pitch [expr {10 * $gcell}] \
    -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 3.0

# The via arrays above M5 are spread to the cut pitches that the V6 and V8
# spacing rules want, which the default arrays break.
# A via stack from M5 to M8 in the top's rows is three cuts tall, not the
# width of the strap: each stack shuts out the M6 tracks that it crosses
# over, and under full straps the top's wires overflowed.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 3
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tiles
# Each tile's M5 straps are its supply pins, and they are joined to the M8
# straps by via stacks at every crossing. A stack is six rows of cuts tall:
# its M6 shuts the top's horizontal wires out of that height over the
# whole tile, and with eight rows more gcells of M6 next to the mid-array
# region were over capacity after global routing. The drop has room for it
# (1.02% of the 2.0% with eight rows, 1.03% with six).
define_pdn_grid -name tile -macro -cells dfe_tile -voltage_domains CORE \
    -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid tile -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6

# Histogram SRAM
# Its supply pins run east-west on M4. Straps of its own on M5 cross them
# and are joined to the M8 straps.
define_pdn_grid -name ram -macro -cells fakeram7_256x32 -voltage_domains CORE \
    -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_stripe -grid ram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid ram -layers {M4 M5}
add_pdn_connect -grid ram -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 3
