# Clock tree preparation

# Estimate clock wires as M5
# The platform estimates clock wires at about 51 ohm/um, though the router
# keeps clock nets on M4 and M5 (about 20 ohm/um).
set_wire_rc -clock -layer M5

# Free the idle side of the rate mux
# With the low-rate gate held off, the tree builder sees lclk_lo only at the
# mux control and delays the lclk_hi control registers alone to the muxed
# tree's latency, which left 380 ps of hold between the two. Both PHY clocks
# must reach the muxed tree so that both control branches are balanced. The
# repair after the tree reads the constraints again, which holds the gate off
# once more.
unset_case_analysis [get_pins u_lclk_mux/u_mux_lo/u_cell/ENA]

# Take the FIFO macros off the tree
# The tree builder gives macros a tree of their own, which clocked their write
# side up to 180 ps after the registers that feed it, and hold repair then ran
# out of buffers (RSZ-0060). Each macro clock pin leaves its net here and joins
# the leaf net of its nearest register on that net once the tree is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach pin_name {wclk rclk} {
    set iterm [$inst findITerm $pin_name]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    set best 0
    foreach sink [$net getITerms] {
      if { ![regexp {^(DFF|SDF)} [[[$sink getInst] getMaster] getName]] } {
        continue
      }
      lassign [$sink getAvgXY] found sink_x sink_y
      set distance [expr { abs($sink_x - $x) + abs($sink_y - $y) }]
      if { $nearest eq "" || $distance < $best } {
        set nearest $sink
        set best $distance
      }
    }
    if { $nearest eq "" } {
      error "cts_prepare: no register beside [$inst getName]/$pin_name"
    }
    $iterm disconnect
    lappend ::macro_clock_pins [list $iterm $nearest]
  }
}
puts "cts_prepare: [llength $::macro_clock_pins] macro clock pins taken off the tree"
