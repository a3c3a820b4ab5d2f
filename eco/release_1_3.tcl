# Release 1.3 in metal: HIST_SAMPLES holds at 2^32 - 1, ID revision 0x03
# Gate and net names are those of the spare lane's routed database.

# Saturating sample count
# A spare flop holds the count's all-ones term (samples_full). _08562_ is
# low when bits 30:0 are all 1, and QN of bit 31 is low when bit 31 is 1.
# The counter's next state sees the write slot only through _03360_, low in
# a write slot (slot 2 with an update in flight), and its four counter
# loads move to a copy that is also high while samples_full is set, so a
# full count holds. The flight flop keeps the old hold term.
set ones_gate [take_spare nor2 _15246_]
join_input $ones_gate A [net_of _15246_ Y]
join_input $ones_gate B [net_of {u_histogram.hist_samples[31]$_DFFE_PP_} QN]
set all_ones [drive $ones_gate Y eco13_samples_all_ones]

set full_flop [take_spare sdfh _15246_]
join_input $full_flop D $all_ones
join_input $full_flop CLK [net_of {u_histogram.hist_samples[31]$_DFFE_PP_} CLK]
join_input $full_flop SE [net_of {u_histogram.hist_samples[31]$_DFFE_PP_} SE]
drive $full_flop QN eco13_samples_full_n
chain_before $full_flop {u_histogram.hist_samples[31]$_DFFE_PP_}

set slot_inv [take_spare inv _10221_]
join_input $slot_inv A [net_of _10221_ Y]
set write_slot [drive $slot_inv Y eco13_write_slot]

set idle_gate [take_spare nand2 _10221_]
join_input $idle_gate A $write_slot
join_input $idle_gate B [net_of $full_flop QN]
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
# Bit 0 of the register block's read data rises for address 0x000.
# eco__07652_ is a term of that bit's read multiplexer with one load, off
# the critical path, and net151538 is low for address 0x000, so the OR of
# the two gives release 1.3's read data.
set term_inv [take_spare inv eco__14440_]
join_input $term_inv A [net_of eco__14440_ Y]
set term_n [drive $term_inv Y eco13_read0_term_n]

set term_gate [take_spare nand2 eco__14440_]
join_input $term_gate A $term_n
join_input $term_gate B [net_of rebuffer152150 Y]
set term [drive $term_gate Y eco13_read0_term]
move_load eco__14441_ D $term
