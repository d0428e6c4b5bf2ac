# Input transition limits in a timing view
# write_timing_model gives the view's input pins no max_transition, so the
# level above checks no slew at them. Run release-1 left 60 partition pins at
# the top between 320 and 432 ps unseen by repair and sign-off. Each input is
# read by one kit cell beside its pin, whose limit is the kit's 320 ps.
proc wfm_view_input_limits { path limit } {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set count [regsub -all -line {^(\s*)direction : input;$} $text "&\n\\1max_transition : $limit;" text]
  if { $count == 0 } {
    error "view limits: no input pin in $path"
  }
  set stream [open $path w]
  puts -nonewline $stream $text
  close $stream
  puts "view limits: max_transition $limit on $count input pins of [file tail $path]"
}
