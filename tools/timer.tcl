# Timer settings for our own timing sessions in the router
#
# The router adds a delay term for gate inputs that switch together
# (set_joint_inputs, on by default), and picks the gates that get it by a
# draw keyed on the hierarchical instance name. Twelve copies of the tile
# then time differently from each other and from the tile alone: the flat
# lane read -13.2 ps on a carry chain that every copy meets with +49 ps once
# the term is off. Sign-off's timer has no such term, so our flat timing,
# view comparisons and the views themselves leave it out.
set_joint_inputs 0
