# After global placement: held cells and the fence released, scan chains stitched

# The port buffers and raw-sample flops are free for repair and
# legalization again.
set block [ord::get_db_block]
foreach name $::lane_held_cells {
    [$block findInst $name] setPlacementStatus PLACED
}
foreach name $::lane_port_buffers { unset_dont_touch [get_cells $name] }

# The mid-array fence has served global placement.
set region [$block findRegion mid_array]
foreach group [$region getGroups] { odb::dbGroup_destroy $group }
odb::dbRegion_destroy $region

# Chains 12 to 14 take the top's clk flops and chain 15 its ring_clk flops.
# Chains 0 to 11 run through the tiles and are wired in the netlist.
source [file join [file dirname [info script]] .. common scan.tcl]
scan_stitch [list \
    [list clk {scan_in[12] scan_in[13] scan_in[14]} {scan_out[12] scan_out[13] scan_out[14]}] \
    [list ring_clk {scan_in[15]} {scan_out[15]}]] \
    $::env(RESULTS_DIR)/scan_chains.txt

# Scan port buffers
# Setup repair takes out a buffer between a port and a single flop, which
# left two scan inputs with no buffer at the port. Every scan port keeps its
# buffer through the later repairs.
foreach bterm [$block getBTerms] {
    if {![string match scan_* [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set cell [$iterm getInst]
        if {[string match BUF* [[$cell getMaster] getName]]} { set_dont_touch [get_cells [$cell getName]] }
    }
}
