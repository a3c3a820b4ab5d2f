# Picture of the ECO's region, with the new cells marked
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# Box around the new cells, with a margin
set x0 Inf
set y0 Inf
set x1 -Inf
set y1 -Inf
set report [open $::env(ECO_REPORT)]
set wanted [dict create]
foreach line [split [read $report] \n] {
    if {[string match "  added *" $line]} { dict set wanted [string map {\\ {}} [lindex $line 1]] 1 }
}
close $report
set new {}
foreach inst [$block getInsts] {
    if {![dict exists $wanted [string map {\\ {}} [$inst getName]]]} continue
    lappend new $inst
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
if {![llength $new]} { error "picture: none of the new cells is in $::env(DEF_FILE)" }
set margin [ord::microns_to_dbu 5]

set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {{Misc/Scale bar} true}
set resolution 0.02
set left [expr {$x0 - $margin}]
set top [expr {$y1 + $margin}]
save_image -area [list [ord::dbu_to_microns $left] [ord::dbu_to_microns [expr {$y0 - $margin}]] \
                      [ord::dbu_to_microns [expr {$x1 + $margin}]] [ord::dbu_to_microns $top]] \
    -resolution $resolution {*}$options $::env(IMAGE_FILE)

# The new cells, as rectangles in the picture's pixels, which make draws
# over it: highlights of the viewer are not drawn without its window.
set rectangles [open $::env(RECT_FILE) w]
foreach inst $new {
    set box [$inst getBBox]
    set pixel_x0 [expr {round([ord::dbu_to_microns [expr {[$box xMin] - $left}]] / $resolution)}]
    set pixel_x1 [expr {round([ord::dbu_to_microns [expr {[$box xMax] - $left}]] / $resolution)}]
    set pixel_y0 [expr {round([ord::dbu_to_microns [expr {$top - [$box yMax]}]] / $resolution)}]
    set pixel_y1 [expr {round([ord::dbu_to_microns [expr {$top - [$box yMin]}]] / $resolution)}]
    puts $rectangles "rectangle $pixel_x0,$pixel_y0 $pixel_x1,$pixel_y1"
}
close $rectangles
