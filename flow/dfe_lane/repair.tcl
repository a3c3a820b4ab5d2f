# Timing repair on the legal placement
# The repair places its buffers legally once the cells stand in rows; on
# the global placement, legalizing its buffers into the channels afterwards
# cost about 130 ps on the nets to the far tiles. Cells already placed do
# not move, so that the raw-sample columns and the port buffers stay.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_cell_moves
detailed_placement
check_placement
estimate_parasitics -placement
