# Hand-off views of one level
source [file dirname [info script]]/physical_cells.tcl
source [file dirname [info script]]/view_limits.tcl

proc handoff_setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "handoff: $name is not set"
  }
  return $::env($name)
}

proc handoff_input { path } {
  if { ![file readable $path] } {
    error "handoff: $path is missing"
  }
  return $path
}

# Read a mode's constraints without their driving cell
# write_timing_model counts the driving cell of the clock port into every arc,
# so set_driving_cell is a no-op while the mode file is read.
proc read_mode_sdc { sdc drive } {
  if { $drive } {
    read_sdc $sdc
    return
  }
  rename ::set_driving_cell ::handoff_set_driving_cell
  proc ::set_driving_cell { args } {}
  set status [catch { read_sdc $sdc } message]
  rename ::set_driving_cell {}
  rename ::handoff_set_driving_cell ::set_driving_cell
  if { $status } {
    error $message
  }
}

set level [handoff_setting WFM_LEVEL]
set job [handoff_setting WFM_JOB]
set results [handoff_setting WFM_RESULTS]
set out [handoff_setting WFM_OUT]
set sdc_dir [handoff_setting WFM_ROOT]/flow/sdc/$level
file mkdir $out
puts "handoff: $level, $job"

# Netlist, abstract and parasitics
if { $job eq "netlist" } {
  foreach lib [handoff_setting WFM_LIBS] {
    read_liberty [handoff_input $lib]
  }
  read_db [handoff_input $results/6_final.odb]

  # Write the abstract and both netlists
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  set physical [physical_only_masters]
  write_verilog -remove_cells $physical $out/$level.v
  write_verilog -include_pwr_gnd -remove_cells $physical $out/$level.power.v
  puts "handoff: wrote $level.lef, $level.v and $level.power.v"

  # Check the flow's extraction against this database
  # The kit's extraction rules hold one corner, so the final stage's SPEF
  # serves slow, typical and fast alike. It is handed off only if no driver
  # of this database is left partly annotated, and the read-back check
  # matches its names net by net.
  set spef [handoff_input $results/6_final.spef]
  read_spef $spef
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
       || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
    error "handoff: unparsed annotation report:\n$annotation"
  }
  if { $partial > 0 } {
    error "handoff: $spef leaves $partial drivers partly annotated"
  }
  file copy -force $spef $out/$level.spef
  puts "handoff: $level.spef from the final stage, $unannotated drivers without parasitics"

  # Copy the layout
  file copy -force [handoff_input $results/6_final.gds] $out/$level.gds
  puts "handoff: $level.gds copied"
}

# Constraints of one mode, as the integrator reads them
# The three corners are loaded together, so that each port budget names the
# register nearest the clock's mean arrival at every corner, as in sign-off.
if { $job eq "sdc" } {
  set mode [handoff_setting WFM_MODE]
  set corners {slow typical fast}
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [handoff_setting WFM_[string toupper $corner]_LIBS] {
      read_liberty -corner $corner [handoff_input $lib]
    }
  }
  read_db [handoff_input $results/6_final.odb]
  read_spef [handoff_input $results/6_final.spef]
  set ::clock_tree_built 1
  read_mode_sdc [handoff_input $sdc_dir/$mode.sdc] 1
  set_propagated_clock [all_clocks]

  # Write the constraints with the clocks' mean arrival ahead of them
  set sdc $out/${level}_$mode.sdc
  write_sdc -no_timestamp $sdc.body
  set file [open $sdc w]
  puts $file "# $level, $mode mode"
  puts $file "# Port budgets count from the register named by -reference_pin, the one"
  puts $file "# nearest the clock's mean arrival. Mean arrival at the registers, in ps:"
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    lassign [::clock_arrival::measure $clock] name pins means
    if { [dict size $means] == 0 } {
      puts $file "#   $clock: reaches no register at this level"
      continue
    }
    set means {}
    foreach corner $corners {
      lappend means "$corner [format %.1f [mean_clock_arrival $clock $corner]]"
    }
    puts $file "#   $clock: [join $means {, }]"
  }
  set body [open $sdc.body]
  puts -nonewline $file [read $body]
  close $body
  close $file
  file delete $sdc.body
  puts "handoff: wrote [file tail $sdc]"
}

# Timing view of one mode at one corner
if { $job eq "liberty" } {
  set mode [handoff_setting WFM_MODE]
  set corner [handoff_setting WFM_CORNER]
  foreach lib [handoff_setting WFM_LIBS] {
    read_liberty [handoff_input $lib]
  }
  read_db [handoff_input $results/6_final.odb]
  read_spef [handoff_input $results/6_final.spef]
  set ::clock_tree_built 1
  read_mode_sdc [handoff_input $sdc_dir/$mode.sdc] 0
  set_propagated_clock [all_clocks]

  set name ${level}_${mode}_$corner
  write_timing_model -library_name $name $out/$name.lib
  wfm_view_input_limits $out/$name.lib [handoff_setting WFM_VIEW_MAX_TRANSITION]
  puts "handoff: wrote $name.lib"
}
