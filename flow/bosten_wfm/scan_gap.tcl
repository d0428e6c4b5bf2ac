# Partition clock pin arrivals

# Clock arrival at a pin (an STA pin) at one corner, read from the launch side
# of a path from it: with -path_delay min the early arrival, with max the late
# one (the pin properties mix corners and derates)
proc wfm_clock_arrival { pin scene delay } {
  set name [get_full_name $pin]
  sta::redirect_string_begin
  report_checks -from $pin -path_delay $delay -scenes $scene -format full_clock_expanded -digits 2
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if { [regexp {^\s*\S+\s+(\S+)\s+\^\s+(\S+)\s+\(} $line all time found] && $found eq $name } {
      return $time
    }
  }
  error "scan_gap: no clock arrival at $name in $scene"
}

# The same for a partition pin by name
proc wfm_scan_arrival { pin scene { delay min } } {
  return [wfm_clock_arrival [get_pins $pin] $scene $delay]
}

# Gap of one partition: scan_clk pin less fclk pin, at SS and at FF, from the
# early arrivals, where the early derate applies to both pins alike
proc wfm_scan_gaps { partition } {
  set gaps {}
  foreach scene [sta::scenes] {
    lappend gaps [expr { [wfm_scan_arrival $partition/scan_clk $scene] - [wfm_scan_arrival $partition/fclk $scene] }]
  }
  return $gaps
}
