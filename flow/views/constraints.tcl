# Constraints of one mode for the integrator

# load every corner
# The port budgets count from the register nearest the mean clock arrival,
# and with all corners loaded that register is picked across them.
source [file join [file dirname [info script]] load.tcl]

# read the mode's files as sign-off does
set ::clock_tree_built 1
foreach name $::env(VIEWS_MODE_SDC) {
  puts "views: reading $name"
  source $name
}

# write them out flat
set mode $::env(VIEWS_MODE)
set written $::env(VIEWS_OUT)/qmux_$mode.sdc
write_sdc -no_timestamp $written

# name the sources in the header
set here [list "[pwd]/" ""]
set file [open $written]
set body [read $file]
close $file
set file [open $written w]
puts $file "# qmux, mode $mode, written by make views (flow/views/constraints.tcl)"
puts $file "# from [string map $here [join $::env(VIEWS_MODE_SDC) {, }]]"
puts $file "# on [string map $here $::env(VIEWS_DB)] with the corners [join $corners {, }]"
puts -nonewline $file $body
close $file
