# Ahead of the clock tree

# SRAM clock pin off the tree
# The builder puts a macro's clock pin on the tree of the tile pins, which
# would clock the SRAM far earlier than the histogram's registers. Its pin
# leaves the clock net here and joins the register tree once it is built.
set block [ord::get_db_block]
set ::lane_ram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
    set pin [$inst findITerm clk]
    set ports [[$pin getNet] getBTerms]
    if {[llength $ports] != 1} { error "the clock of [$inst getName] does not come straight from a port" }
    lappend ::lane_ram_clocks [list [$inst getName] [[lindex $ports 0] getName]]
    $pin disconnect
}
puts "clock pins taken off the tree: [llength $::lane_ram_clocks]"

# Clock wire estimate
# The platform prices clock wires at 51 ohm/um, well above the upper layers
# that the top's clock takes; M5 is the nearest of them.
set_wire_rc -clock -layer M5
