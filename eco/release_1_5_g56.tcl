# Release 1.5 in metal on the 56 GBd grade's lane: a timed command counts
# as armed until it acts
# Gate and net names are those of the grade's routed database.

# armed_before
# The spare flop holds armed for one cycle on the armed flop's clock leaf.
# _14276_ inverts the flop's QN (_02623_), so its output _07541_ is armed,
# and has lost its read-multiplexer load to waiting below.
set armed_flop {u_control.u_registers.armed$_DFFE_PP_}
set armed_n [net_of $armed_flop QN]

set before_flop [take_spare sdfh $armed_flop]
join_input $before_flop D [net_of _14276_ Y]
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

# CMD readback of bit 0
# _10515_ is the switch term, NOT(armed AND command[0]), which the read
# multiplexer also takes for bit 0 of CMD (_14142_). That load takes
# NOT(waiting AND command[0]) instead, from command[0]'s QN (_02269_).
set command0_inv [take_spare inv $armed_flop]
join_input $command0_inv A [net_of {u_control.u_registers.command[0]$_DFFE_PP_} QN]
set command0 [drive $command0_inv Y eco15_command0]

set readback_gate [take_spare nand2 $armed_flop]
join_input $readback_gate A $waiting
join_input $readback_gate B $command0
set readback0_n [drive $readback_gate Y eco15_cmd_readback0_n]
move_load _14142_ B1 $readback0_n

# Loads that move to waiting
# The CMD and CMD_TIME write checks (_10799_, _10800_, _14853_), the CMD
# readback (_14252_ for bit 1, _14277_ for bits 4:2) and STATUS bit 2
# (_14272_). The switch term of draining, of the set lock and of the flip
# (_10515_ to _10519_, _10728_, _16201_), the compare (_16396_), the armed
# flop's next state (_16437_) and the scan chain keep armed.
foreach {gate pin} {_14252_ B2 _14252_ B3 _14272_ B2 _14272_ B3 _10799_ A1 _10800_ B _14853_ B3} {
    move_load $gate $pin $waiting_n
}
move_load _14277_ A $waiting
