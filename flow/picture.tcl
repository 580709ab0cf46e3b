# Layout and congestion pictures

read_db $::env(PICTURE_DB)
set out $::env(PICTURE_PREFIX)
set block [ord::get_db_block]
set die [$block getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# The first image of an offscreen session is never written, so draw a
# throwaway one before fitting the view.
save_image -width 100 ${out}_unused.png
file delete ${out}_unused.png
gui::fit

# show macros, pins and the cell density
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement ShowLegend 1
save_image -area $area -width 400 ${out}_layout.png

# show the estimated routing congestion
gui::set_display_controls "Heat Maps/Placement Density" visible false
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
gui::set_heatmap RUDY ShowLegend 1
save_image -area $area -width 400 ${out}_congestion.png
exit
