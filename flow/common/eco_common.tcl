# ECO session helpers

# Setting from the environment, or its default
proc eco_env { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

# Print a line and keep it in the stage's report
proc eco_open_report { path } {
  set ::eco_report [open $path w]
}
proc record { text } {
  puts $text
  puts $::eco_report $text
}

# Pins over their slew limit at one scene, by name, from the checker's own
# report; an unparsed violation line stops the session
proc eco_slew_pins { scene } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes $scene -max_count 100000 -no_line_splits
  set text [sta::redirect_string_end]
  set names {}
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+\s+\(VIOLATED\)} $line -> name] } {
      lappend names $name
    } elseif { [string match "*VIOLATED*" $line] } {
      error "eco_slew_pins: unparsed line: $line"
    }
  }
  return $names
}
