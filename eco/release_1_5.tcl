# Release 1.5 in metal on release 1.3's lane: a timed command counts as
# armed until it acts
# Gate and net names are those of release 1.3's routed database.

# armed_before
# _02619_ is the armed flop's QN and _02615_ the QN of the register block's
# reset flop, so their NOR is armed with the reset applied. The spare flop
# holds it for one cycle on the armed flop's clock leaf.
set armed_flop {u_control.u_registers.armed$_DFFE_PP_}
set armed_n [net_of $armed_flop QN]

set next_gate [take_spare nor2 $armed_flop]
join_input $next_gate A $armed_n
join_input $next_gate B [net_of {u_control.local_rst_n$_DFF_P_} QN]
set armed_next [drive $next_gate Y eco15_armed_next]

set before_flop [take_spare sdfh $armed_flop]
join_input $before_flop D $armed_next
join_input $before_flop CLK [net_of $armed_flop CLK]
join_input $before_flop SE [net_of $armed_flop SE]
set before_n [drive $before_flop QN eco15_armed_before_n]
chain_before $before_flop $armed_flop

# waiting = armed | armed_before, in both polarities
set waiting_gate [take_spare nand2 $armed_flop]
join_input $waiting_gate A $armed_n
join_input $waiting_gate B $before_n
set waiting [drive $waiting_gate Y eco15_waiting]

set waiting_inv [take_spare inv $armed_flop]
join_input $waiting_inv A $waiting
set waiting_n [drive $waiting_inv Y eco15_waiting_n]

# Loads that move to waiting
# The CMD and CMD_TIME write checks (_10727_, _10732_, eco__11006_), the CMD
# readback (eco__14436_ for bit 0, eco__14458_ for bit 1, eco__14535_ for
# bits 4:2) and STATUS bit 2 (eco__14529_). The switch term of draining,
# of the set lock and of the flip (_10459_), the compare (_16134_), the
# armed flop's next state (_16341_) and the scan chain keep armed.
foreach {gate pin} {_10727_ A1 _10727_ B1 _10732_ A2 _10732_ A3 eco__14436_ B2 eco__14458_ B2 eco__14458_ B3 eco__14529_ A1} {
    move_load $gate $pin $waiting_n
}
foreach {gate pin} {eco__11006_ B1 eco__14535_ A} {
    move_load $gate $pin $waiting
}
