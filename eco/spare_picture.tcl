# Picture of a level with its spare cells marked
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {{Misc/Scale bar} true}
set die [$block getDieArea]
set resolution [expr {[ord::dbu_to_microns [$die dx]] / $::env(IMAGE_WIDTH)}]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
    -resolution $resolution {*}$options $::env(IMAGE_FILE)

# Spare cells as rectangles in the picture's pixels, one file for those a
# fix uses and one for the rest, which convert draws over the picture
set used [dict create]
if {[info exists ::env(USED_REPORT)] && $::env(USED_REPORT) ne ""} {
    set report [open $::env(USED_REPORT)]
    foreach line [split [read $report] \n] {
        if {[string match "  used *" $line]} { dict set used [lindex $line 1] 1 }
    }
    close $report
}
set top [$die yMax]
set spare_file [open $::env(SPARE_RECTS) w]
set used_file [open $::env(USED_RECTS) w]
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    incr count
    set box [$inst getBBox]
    set x0 [expr {round([ord::dbu_to_microns [$box xMin]] / $resolution) - 1}]
    set x1 [expr {round([ord::dbu_to_microns [$box xMax]] / $resolution) + 1}]
    set y0 [expr {round([ord::dbu_to_microns [expr {$top - [$box yMax]}]] / $resolution) - 1}]
    set y1 [expr {round([ord::dbu_to_microns [expr {$top - [$box yMin]}]] / $resolution) + 1}]
    puts [expr {[dict exists $used $name] ? $used_file : $spare_file}] "rectangle $x0,$y0 $x1,$y1"
}
close $spare_file
close $used_file
if {!$count} { error "picture: $::env(DEF_FILE) holds no spare cell" }
