# Liberty model at one corner

source [file join [file dirname [info script]] load.tcl]
if {[llength $corners] != 1} {
  error "views: a model is written with one corner loaded, not $corners"
}
set corner [lindex $corners 0]

# constrain as the flow does, without input drivers
# The copy of the constraints has no set_driving_cell: write_timing_model
# would count the clock port's driver into every arc. scan_en stays free,
# so the model holds the arcs of both modes.
set ::clock_tree_built 1
source $::env(VIEWS_MODEL_SDC)

# write the model
puts "views: writing the $corner model"
write_timing_model -library_name qmux_$corner -cell_name qmux $::env(VIEWS_OUT)/qmux_$corner.lib
