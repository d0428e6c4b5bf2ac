# Late branches of the gated fclk tree
# The tree builder balances its branches with delay buffers (delaybuf_*),
# sized on its own estimate of each clock gate's subtree, and overshoots on
# some. After routing on run top-16 the top's gated registers reached from 479
# to 577 ps at SS: the pool's free-list registers behind six chained delay
# buffers and two more further down were the latest, while the partitions'
# own SRAM clocks took fclk at 440 ps, so that fclk skew across the hierarchy
# was 136.5 ps against 100 ps. The placement estimates of this stage read
# about 30 ps above the routed figures, evenly over the top's groups.
#
# Delay buffers are taken out here wherever a registers' branch lies later
# than the gated registers' mean by more than WFM_FCLK_TRIM_CEILING, and as
# long as every register below a buffer stays later than the mean less
# WFM_FCLK_TRIM_FLOOR without it. A buffer with anything but registers, clock
# gates and buffers below it (a partition's fclk pin, an SRAM clock) stays.
# Each round takes at most one buffer from any group of registers, smallest
# groups first, and times the tree again.

# Registers below ITERM's net, through buffers, inverters, delay cells and
# clock gates; the second element is 1 if anything else is loaded on the way.
# The tree builder's dummy loads (a buffer or inverter whose output drives
# nothing) add no register.
proc wfm_trim_sinks { iterm } {
  set sinks {}
  set foreign 0
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return [list $sinks 0]
  }
  foreach load [$net getITerms] {
    if { ![$load isInputSignal] } {
      continue
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(DFF|SDF)} $master] } {
      lappend sinks [$inst getName]/[[$load getMTerm] getName]
    } elseif { [regexp {^(BUF|INV|CKINV|ICG|HB)} $master] && [[$load getMTerm] getName] ne "ENA" \
        && [[$load getMTerm] getName] ne "SE" } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] } {
          lassign [wfm_trim_sinks $output] below below_foreign
          lappend sinks {*}$below
          set foreign [expr { $foreign || $below_foreign }]
        }
      }
    } else {
      set foreign 1
    }
  }
  return [list $sinks $foreign]
}

proc wfm_trim_arrival { pin } {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc wfm_trim_fclk { mean_proc } {
  set ceiling $::env(WFM_FCLK_TRIM_CEILING)
  set floor $::env(WFM_FCLK_TRIM_FLOOR)
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set mean [$mean_proc]
  set high [expr { $mean + $ceiling }]
  set low [expr { $mean - $floor }]
  puts [format "fclk_trim: gated registers' mean %.1f ps, trimming branches above %.1f ps and keeping them above %.1f ps" \
    $mean $high $low]

  set removed 0
  for { set round 1 } { $round <= 20 } { incr round } {
    # Candidates with their registers, smallest groups first
    set candidates {}
    foreach inst [$block getInsts] {
      if { ![regexp {(^|/)delaybuf_[0-9]+_fclk$} [$inst getName]] } {
        continue
      }
      set output "NULL"
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] } {
          set output $iterm
        }
      }
      lassign [wfm_trim_sinks $output] sinks foreign
      if { $foreign || [llength $sinks] == 0 } {
        continue
      }
      lappend candidates [list [$inst getName] [llength $sinks] $sinks]
    }

    # One buffer from each group of registers that no earlier pick touched
    set taken [dict create]
    set picks {}
    foreach candidate [lsort -integer -index 1 $candidates] {
      lassign $candidate name count sinks
      set overlap 0
      foreach sink $sinks {
        if { [dict exists $taken $sink] } {
          set overlap 1
          break
        }
      }
      if { $overlap } {
        continue
      }
      set arrivals [lmap sink $sinks { wfm_trim_arrival $sink }]
      set latest [tcl::mathfunc::max {*}$arrivals]
      set earliest [tcl::mathfunc::min {*}$arrivals]
      set delay [expr { [get_property [get_pins $name/Y] arrival_max_rise] \
        - [get_property [get_pins $name/A] arrival_max_rise] }]
      if { $latest > $high && $earliest - $delay >= $low } {
        lappend picks $name
        puts [format "fclk_trim: round %d: %s (%.1f ps) over %d registers at %.1f to %.1f ps" \
          $round $name $delay $count $earliest $latest]
        foreach sink $sinks {
          dict set taken $sink 1
        }
      }
    }
    if { [llength $picks] == 0 } {
      break
    }
    remove_buffers {*}[get_cells $picks]
    incr removed [llength $picks]
    estimate_parasitics -placement
  }

  # Report the gated registers as they now stand
  set pins [lmap pin [wfm_gated_sinks] { get_full_name $pin }]
  set arrivals [lmap pin $pins { wfm_trim_arrival $pin }]
  puts [format "fclk_trim: %d delay buffers removed; gated registers now %.1f to %.1f ps, mean %.1f ps" \
    $removed [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [$mean_proc]]
}
