# Release 1.5 in metal on release 1.3's lane: a timed command counts as
# armed until it acts
# Gate and net names are those of release 1.3's routed database.

# armed_before
# The spare flop takes the armed flop's QN (_02619_), so its own QN is
# armed_before. _16012_ inverts that QN into armed (_09328_), which
# rebuffer152099 buffers into net151487, a net that has lost its two loads
# below.
set armed_flop {u_control.u_registers.armed$_DFFE_PP_}
set armed_n [net_of $armed_flop QN]

set before_flop [take_spare sdfh $armed_flop]
join_input $before_flop D $armed_n
join_input $before_flop CLK [net_of $armed_flop CLK]
join_input $before_flop SE [net_of $armed_flop SE]
set before [drive $before_flop QN eco15_armed_before]
chain_before $before_flop $armed_flop

# waiting = armed | armed_before, in both polarities
# The CMD write check (_10727_) lies on the path to every register's write
# enable and leaves room for one gate, so a NOR of armed from the inverter
# and armed_before drives it and the CMD_TIME check alone. A second NOR,
# beside the spare flop, takes the buffered armed and serves the read
# multiplexer, and an inverter beside it gives waiting.
set check_gate [take_spare nor2 _10727_]
join_input $check_gate A [net_of _16012_ Y]
join_input $check_gate B $before
set waiting_n [drive $check_gate Y eco15_waiting_n]

set read_gate [take_spare nor2 $armed_flop]
join_input $read_gate A [net_of rebuffer152099 Y]
join_input $read_gate B $before
set waiting_read_n [drive $read_gate Y eco15_waiting_read_n]

set waiting_inv [take_spare inv $read_gate]
join_input $waiting_inv A $waiting_read_n
set waiting [drive $waiting_inv Y eco15_waiting]

# Loads that move to waiting
# The CMD and CMD_TIME write checks (_10727_, _10732_, eco__11006_), the CMD
# readback (eco__14436_ for bit 0, eco__14458_ for bit 1, eco__14535_ for
# bits 4:2) and STATUS bit 2 (eco__14529_). The switch term of draining,
# of the set lock and of the flip (_10459_), the compare (_16134_), the
# armed flop's next state (_16341_) and the scan chain keep armed.
foreach {gate pin} {_10727_ A1 _10727_ B1 _10732_ A2 _10732_ A3} {
    move_load $gate $pin $waiting_n
}
foreach {gate pin} {eco__14436_ B2 eco__14458_ B2 eco__14458_ B3 eco__14529_ A1} {
    move_load $gate $pin $waiting_read_n
}
foreach {gate pin} {eco__11006_ B1 eco__14535_ A} {
    move_load $gate $pin $waiting
}
