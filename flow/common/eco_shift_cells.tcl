# Cells on shift hold paths of the ECO database
# Runs as a session of its own in shift mode for the threshold-voltage ECO
# (flow/common/eco_vt.tcl), whose own session holds the full mode's
# constraints, where scan_en is held at 0 and no scan input is timed. Writes
# one line for each cell whose output lies on a shift hold path under
# WFM_ECO_SHIFT_LIMIT ps at either corner: the cell and the worst slack of
# those paths. A path that ends at an output port is listed as well, since a
# slower cell mends it just as much. With WFM_ECO_SHIFT_ENDS set, it writes
# the endpoints of those paths with their worst slack there as well.
set ::env(WFM_ECO_HOLD_MODE) shift
source [file join $::env(WFM_ROOT) flow/common/eco_session.tcl]

set limit $::env(WFM_ECO_SHIFT_LIMIT)
set cells [dict create]
set ends [dict create]
set endpoints 0
set worst ""
foreach scene [sta::scenes] {
  set paths [find_timing_paths -path_delay min -scenes $scene -slack_max $limit \
    -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
    incr endpoints
    set end [get_full_name [get_property $path endpoint]]
    if { ![dict exists $ends $end] || $slack < [dict get $ends $end] } {
      dict set ends $end $slack
    }
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] ne "output" } {
        continue
      }
      set inst [get_cells -quiet -of_objects $pin]
      if { $inst eq "" } {
        continue
      }
      set name [get_full_name $inst]
      if { ![dict exists $cells $name] || $slack < [dict get $cells $name] } {
        dict set cells $name $slack
      }
    }
  }
}
set out [open $::env(WFM_ECO_SHIFT_CELLS) w]
dict for {name slack} $cells {
  puts $out [list $name [format %.2f $slack]]
}
close $out
# The endpoints of those paths, when the ECO asks for them
if { [info exists ::env(WFM_ECO_SHIFT_ENDS)] && $::env(WFM_ECO_SHIFT_ENDS) ne "" } {
  set out [open $::env(WFM_ECO_SHIFT_ENDS) w]
  dict for {name slack} $ends {
    puts $out [list $name [format %.2f $slack]]
  }
  close $out
}
if { $worst eq "" } {
  puts "eco_shift_cells: no shift hold path under $limit ps"
} else {
  puts [format "eco_shift_cells: %d shift hold paths under %s ps (worst %.1f ps), %d cells on them" \
    $endpoints $limit $worst [dict size $cells]]
}
