# Settings of a speed grade
# LAYOUT_SETTINGS names a grade's own settings file, which sets entries of the array layout_settings. The flow
# reads each entry by [setting NAME DEFAULT], so the 900 MHz grade, which has no such file, takes the defaults
# and its layout does not change.

proc setting {name default} {
  if {[info exists ::layout_settings($name)]} {
    return $::layout_settings($name)
  }
  return $default
}

if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
  puts "Settings: [array size ::layout_settings] of [file tail $::env(LAYOUT_SETTINGS)]"
}

# Options of a setup repair that aims at the margin of setting NAME, or none where the grade sets none
proc setup_margin_args {name} {
  set margin [setting $name ""]
  if {$margin eq ""} {
    return {}
  }
  return [list -setup_margin $margin]
}
