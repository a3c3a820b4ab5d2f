# Picture of the placed lane
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF_FILE)

# Cells, macros and pins, without the rails and the upper straps that hide them
set options {}
foreach layer {M1 M2 M5 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {{Misc/Scale bar} true}

set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr {$width / 3000.0}] {*}$options $::env(IMAGE_FILE)
