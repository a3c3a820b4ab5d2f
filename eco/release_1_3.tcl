# Release 1.3 in metal: HIST_SAMPLES holds at 2^32 - 1, ID revision 0x03
# Gate and net names are those of the spare lane's routed database.

# Saturating sample count
# The counter's next state sees the write slot only through _03360_, which
# is low in a write slot (slot 2 with an update in flight). Its four counter
# loads move to a copy that also stays high once every bit is 1, so a full
# count holds. _08562_ is low when bits 30:0 are all 1, and QN of bit 31 is
# low when bit 31 is 1. The flight flop keeps the old hold term.
set full_gate [take_spare nor2 _15246_]
join_input $full_gate A [net_of _15246_ Y]
join_input $full_gate B [net_of {u_histogram.hist_samples[31]$_DFFE_PP_} QN]
set full [drive $full_gate Y eco13_samples_full]

set count_gate [take_spare nor2 _10221_]
join_input $count_gate A [net_of _10221_ Y]
join_input $count_gate B $full
set count [drive $count_gate Y eco13_samples_count]

set idle_gate [take_spare inv _10221_]
join_input $idle_gate A $count
set idle [drive $idle_gate Y eco13_samples_idle]

set flight_gate [take_spare nand2 _16378_]
join_input $flight_gate A [net_of _10221_ Y]
join_input $flight_gate B [net_of remap148657 B]
set flight_busy [drive $flight_gate Y eco13_flight_busy]

set flight_inv [take_spare inv _16378_]
join_input $flight_inv A $flight_busy
set flight_hold [drive $flight_inv Y eco13_flight_hold]
move_load _16378_ B $flight_hold

foreach {gate pin} {_15122_ B _15162_ C _15170_ C remap148657 A} {
    move_load $gate $pin $idle
}

# Revision 0x03
# Bit 0 of the response register also rises for a register read of address
# 0x000: net151538 is low for that address, _07548_ is low when no earlier
# branch of the response mux answers, and net151548 is high when the port
# executes an access that the register block answers.
set select_gate [take_spare nor2 _14232_]
join_input $select_gate A [net_of rebuffer152150 Y]
join_input $select_gate B [net_of _14232_ Y]
set id_select [drive $select_gate Y eco13_id_select]

set read_gate [take_spare nand2 rebuffer152160]
join_input $read_gate A $id_select
join_input $read_gate B [net_of rebuffer152160 Y]
set id_read_n [drive $read_gate Y eco13_id_read_n]

set data_inv [take_spare inv eco__14454_]
join_input $data_inv A [net_of eco__14454_ Y]
set data_n [drive $data_inv Y eco13_response0_n]

set bit_gate [take_spare nand2 eco__14454_]
join_input $bit_gate A $id_read_n
join_input $bit_gate B $data_n
set bit0 [drive $bit_gate Y eco13_response0]
move_load {u_control.u_port.cross_rdata[0]$_DFFE_PP_} D $bit0
