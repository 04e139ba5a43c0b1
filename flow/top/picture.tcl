# Top layout picture

set stage $::env(PICTURE_STAGE)
read_db $::env(BUILD_DIR)/$stage.odb
set reports [file normalize $::env(BUILD_DIR)/reports]
file mkdir $reports

# show the macros, the notch and the density of the top's cells
# At the die's scale a cell is under a pixel, and the viewer leaves it out, so the cells show as a density map.
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Placement Density" visible true

# show the M9 straps until cells hide under them
if {![string match 4_* $stage]} {
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} { gui::set_display_controls "Layers/$layer" visible false }
}

# name the area, without which the offscreen view renders nothing
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
save_image -area $area -width 1200 $reports/$stage.png
if {![file exists $reports/$stage.png]} { error "no picture written" }
puts "picture: wrote $reports/$stage.png"
