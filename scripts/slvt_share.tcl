# Share of SLVT cells in one level's layout

set level $::env(SLVT_LEVEL)
foreach lef $::env(SLVT_LEFS) { read_lef $lef }
read_def $::env(SLVT_DEF)

# Logic cells by flavour
# Fill, decaps and taps are left out, and so are the tiles and the SRAM.
set counts [dict create R 0 L 0 SL 0]
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} continue
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        lappend unknown [$master getName]
        continue
    }
    dict incr counts $flavour
}
if {[llength $unknown]} {
    error "slvt: [llength $unknown] cells of no known flavour: [lrange [lsort -unique $unknown] 0 4]"
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} { error "slvt: no logic cells in $::env(SLVT_DEF)" }
set share [expr {100.0 * [dict get $counts SL] / $total}]
set met [expr {$share <= 32.0}]
puts [format "slvt %-8s %5.1f%% of %d cells (SLVT %d, LVT %d, RVT %d), at most 32%%  %s" $level $share $total \
    [dict get $counts SL] [dict get $counts L] [dict get $counts R] [expr {$met ? "ok" : "MISS"}]]
exit [expr {$met ? 0 : 1}]
