# Routed block with its corners

# read the corners' Liberty files
set corners $::env(VIEWS_CORNERS)
set platform [dict create]
set listing [open $::env(VIEWS_PLATFORM)]
while {[gets $listing line] >= 0} {
  if {[regexp {^(\S+): (.+)$} $line -> key value]} {
    dict set platform $key $value
  }
}
close $listing
define_corners {*}$corners
foreach corner $corners {
  if {![dict exists $platform $corner]} {
    error "views: $::env(VIEWS_PLATFORM) lists no Liberty files for $corner"
  }
  foreach library [dict get $platform $corner] {
    read_liberty -corner $corner $library
  }
}

# read the database
read_db $::env(VIEWS_DB)

# read the extracted parasitics
foreach corner $corners {
  read_spef -corner $corner $::env(VIEWS_OUT)/qmux_$corner.spef
}
