# ============================================================================
# layout_picture.tcl : picture of a placed or routed database
# ============================================================================

# Usage: openroad -no_init -exit scripts/layout_picture.tcl with HOOLOCK_ODB
# and HOOLOCK_PICTURE set. The GUI only draws inside gui::show, so the drawing
# steps are handed to it as a script.
read_db $::env(HOOLOCK_ODB)

set ::picture_steps {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.2 $::env(HOOLOCK_PICTURE)
}

set steps_file [file join [file dirname $::env(HOOLOCK_PICTURE)] picture_steps.tcl]
set channel [open $steps_file w]
puts $channel $::picture_steps
close $channel
gui::show "source $steps_file" false
