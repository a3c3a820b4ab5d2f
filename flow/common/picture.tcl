# Picture of a placed layout
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF_FILE)

# Cells, pins and the straps, without the rails that hide the cells
set options {}
foreach layer {M1 M2} { lappend options -display_option [list Layers/$layer false] }
lappend options -display_option {{Misc/Scale bar} true}

set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
save_image -resolution [expr {$height / 1200.0}] {*}$options $::env(IMAGE_FILE)
