# Small PNG of a layout: LAYOUT_DEF with LAYOUT_LEFS, written to LAYOUT_IMAGE
foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# At this scale the power straps and pin markers hide the floorplan, so they are left out. Display settings exist only in a session with the viewer, hence gui::show.
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set draw [list \
    {gui::set_display_controls "Nets/Power" visible false} \
    {gui::set_display_controls "Nets/Ground" visible false} \
    {gui::set_display_controls "Misc/Instances/*" visible false} \
    {gui::set_display_controls "Shape Types/Pins*" visible false} \
    [list save_image -resolution [expr {$width / 1200.0}] $::env(LAYOUT_IMAGE)]]
gui::show [join $draw "; "] false
