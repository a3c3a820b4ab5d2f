# Scan-enable tree, held from global routing on
# The flow's constraints hold scan_en at 0 (func mode), so timing repair sees
# no path through the buffers that spread it. In the global-route stage one
# of them went from BUFx8 to BUFx2 (its size in 4_cts.odb and 5_1_grt.odb),
# just inside the slew limit and without the 10% that the other repairs keep
# in hand for extracted wires, and its 37 scan-enable pins came 1% over the
# limit at sign-off. The repairs up to the clock tree size the tree with
# that margin; from global routing on its cells keep their size.
set block [ord::get_db_block]
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "no scan_en port with a net" }
set root [$port getNet]
set held {}
set seen [dict create]
set nets [list $root]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        lappend held [$inst getName]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
    }
}
if {![llength $held]} { error "the scan-enable tree has no buffers" }
set_dont_touch [get_cells $held]
puts "scan-enable tree held: [llength $held] buffers and inverters"
