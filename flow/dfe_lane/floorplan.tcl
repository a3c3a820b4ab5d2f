# Lane outline, set before the flow initializes the floorplan
source [file join [file dirname [info script]] geometry.tcl]

set die [list 0 0 [ord::dbu_to_microns $lane::die_width] [ord::dbu_to_microns $lane::die_height]]
set ::env(DIE_AREA) $die
set ::env(CORE_AREA) $die

puts [format "lane outline %.3f x %.3f um, tile %.3f x %.3f um, channel %.3f um, region %.3f um" \
    [ord::dbu_to_microns $lane::die_width] [ord::dbu_to_microns $lane::die_height] \
    [ord::dbu_to_microns $lane::tile_width] [ord::dbu_to_microns $lane::tile_height] \
    [ord::dbu_to_microns $lane::channel] [ord::dbu_to_microns $lane::region]]
