# draws the placement of a database, with the flops of each unit in their own highlight colour, and with
# LAYOUT_ROUTING set the routing layers as well
read_db $::env(LAYOUT_ODB)

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/*" visible false
if {[info exists ::env(LAYOUT_ROUTING)]} {
  foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    gui::set_display_controls "Layers/$layer" visible true
  }
}
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Highlight selected" visible true

set group 0
foreach unit {window gradient dispatch gen_lane result_stage configuration ring/ pixel_in} {
  select -type Inst -name ${unit}* -highlight $group
  incr group
}

set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / 500.0}] $::env(LAYOUT_PNG)

