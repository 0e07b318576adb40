# Tile layout and congestion pictures

set pictures $::env(TILE_PICTURES)
read_db $::env(TILE_GRT_DB)
puts "Tile images: read $::env(TILE_GRT_DB)"
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

# Show cells, macros and pins without the supply grid
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/Physical/*" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
save_image -area $area -width 900 $pictures/layout.png
puts "Tile images: wrote $pictures/layout.png"

# Route again in this session, since the heat map needs the router's own data
source $::env(FASTROUTE_TCL)
set_routing_layers -signal M2-M7
global_route -allow_congestion -congestion_iterations 5
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
save_image -area $area -width 900 $pictures/congestion.png
puts "Tile images: wrote $pictures/congestion.png"
