# Tile power grid
# M1 and M2 rails follow the rows, and M5 straps carry both supplies across
# them. The straps are the block's supply pins, which the top reaches from
# above with via stacks.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins M5

# Rails
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_connect -grid tile -layers {M1 M2}

# Straps
# A rail runs at most 2.7 um to a strap of its net. The straps are the
# tile's supply pins, and the top joins each with a via stack at every M8
# crossing. 0.408 um is the widest strap on the track grid below the
# deck's 0.48 um limit on M5; the lane's static drop draws each tile's
# current at its middle, and a wide strap carries it to more crossings.
add_pdn_stripe -grid tile -layer M5 -width 0.408 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_connect -grid tile -layers {M2 M5}
