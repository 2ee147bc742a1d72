# Picture of one checkpoint, the whole die at 2 um a pixel unless IMAGE_RESOLUTION says otherwise,
# without the supply nets
read_db $::env(IMAGE_DB)
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 2.0}]
save_image -area $area -resolution $resolution $::env(IMAGE_FILE)
if {![file exists $::env(IMAGE_FILE)]} {
  error "no picture written"
}
