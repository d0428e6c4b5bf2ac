# Hold misses of one mode on the ECO database
# Runs as a session of its own for each mode (flow/common/eco_hold.tcl), since
# a session holds one set of constraints. Writes one line for each endpoint
# whose hold slack lies under the target at either corner: the pin, its worst
# hold slack and its worst setup slack in this mode.
source [file join $::env(WFM_ROOT) flow/common/eco_session.tcl]

# List the endpoints under the target
set target $::env(WFM_ECO_HOLD_TARGET)
# Take every endpoint name before asking for pin slacks, since a slack query
# can free the path objects
set names [dict create]
foreach scene [sta::scenes] {
  set paths [find_timing_paths -path_delay min -scenes $scene -slack_max $target \
    -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    set name [get_full_name [get_property [lindex [get_property $path points] end] pin]]
    if { ![dict exists $names $name] } {
      dict set names $name [list $scene [get_property $path slack]]
    }
  }
}
set out [open $::env(WFM_ECO_HOLD_LIST) w]
set count 0
dict for {name found} $names {
  lassign $found scene slack
  if { [string first / $name] < 0 } {
    puts "eco_hold_find: $mode: output $name misses hold by [format %.1f $slack] ps at $scene, left alone"
    continue
  }
  set pin [get_pins $name]
  puts $out [list $name [get_property $pin slack_min] [get_property $pin slack_max]]
  incr count
}

# Give the setup slack of the earlier modes' misses as well, so that no delay
# cell goes where this mode's setup cannot take it
set queried 0
if { [file exists $::env(WFM_ECO_HOLD_QUERY)] } {
  set stream [open $::env(WFM_ECO_HOLD_QUERY)]
  while { [gets $stream name] >= 0 } {
    if { $name eq "" || [dict exists $names $name] } {
      continue
    }
    puts $out [list $name 1e9 [get_property [get_pins $name] slack_max]]
    incr queried
  }
  close $stream
}
close $out
puts "eco_hold_find: $mode: $count endpoints under $target ps of hold, setup of $queried more"
report_worst_slack -min -digits 1

# Pins over their slew limit at each corner, when the ECO asks for them
# (flow/common/eco_hold.tcl, slew repeaters)
if { [info exists ::env(WFM_ECO_SLEW_LIST)] && $::env(WFM_ECO_SLEW_LIST) ne "" } {
  source [file join $::env(WFM_ROOT) flow/common/eco_common.tcl]
  set out [open $::env(WFM_ECO_SLEW_LIST) w]
  foreach scene [sta::scenes] {
    set names [eco_slew_pins $scene]
    foreach name $names {
      set pin [get_pins -quiet $name]
      set slew ""
      if { $pin ne "" } {
        set slew [format %.1f [get_property $pin slew_max]]
      }
      puts $out [list $name $scene $slew]
    }
    puts "eco_hold_find: $mode: [llength $names] pins over their slew limit at $scene"
  }
  close $out
}
