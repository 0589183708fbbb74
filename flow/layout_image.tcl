# Picture of a placed or routed database for runs/
#
#   ODB=... PNG=runs/placed.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/layout_image.tcl

# The display settings need the GUI, so the script loads the database and runs
# itself again inside it.
if {![gui::enabled]} {
  read_db $::env(ODB)
  gui::show "source [file normalize [info script]]" false
} else {
  # Cells, macros and pins; the power grid is left out so the placement shows
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  save_image -width 800 $::env(PNG)
}
