# Run as QT_QPA_PLATFORM=offscreen openroad -exit flow/images.tcl, with
# IMAGE_DEF and IMAGE_DIR in the environment.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x28.lef
read_def $::env(IMAGE_DEF)

proc draw_images {} {
  set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
  gui::fit

  # LAYOUT
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Layers/M1" visible false
  gui::set_display_controls "Layers/M2" visible false
  gui::set_display_controls "Layers/M8" visible false
  gui::set_display_controls "Layers/M9" visible false
  # A routed layout shows its signal wires over the macros, without the cells.
  if {[info exists ::env(IMAGE_ROUTED)]} {
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
  }
  # Standard cells are drawn only where a pixel is smaller than about 0.2 um.
  save_image -resolution [expr {$width / 1000.0}] $::env(IMAGE_DIR)/layout.png

  # DENSITY
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement GridX 5
  gui::set_heatmap Placement GridY 5
  gui::set_heatmap Placement ShowLegend 1
  gui::set_heatmap Placement rebuild
  save_image -resolution [expr {$width / 640.0}] $::env(IMAGE_DIR)/density.png
}

# The pictures are drawn by a window that opens for them alone.
gui::show draw_images false
