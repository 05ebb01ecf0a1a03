# =============================================================================
# images.tcl
# Pictures of the placed chip
# =============================================================================

read_db $::env(IMAGE_ODB)

set images $::env(IMAGE_DIR)
file mkdir $images

# Views, drawn in the GUI's own thread, then the GUI closes
set views {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # Placement: cells, macros, pads and blockages, no wiring
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/*" visible false
  save_image -width 1200 $images/placement.png

  # Floorplan with the supply grid
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  save_image -width 1200 $images/grid.png
  gui::set_display_controls "Shape Types/*" visible false

  # Cell density and estimated routing congestion
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement ShowLegend 1
  save_image -width 1200 $images/density.png
  gui::set_display_controls "Heat Maps/Placement Density" visible false

  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  gui::set_heatmap RUDY ShowLegend 1
  save_image -width 1200 $images/congestion.png
}

gui::show $views false
