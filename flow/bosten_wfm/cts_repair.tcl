# Top repair after the tree

# Leaf nets across the SRAM row
# Retire's clock gates each clock 64 registers, most of them in one corner
# above the pool and a tail of up to 14 beside the SRAMs, 120 to 145 um away.
# The tree builder gives every gate an H-tree of eight leaves with nearly
# equal sink counts, so the tail shares leaves placed at the corner, and run
# top-10's tree left leaf nets of 100 to 160 um (clock slew 128 ps at TT).
# Each leaf whose registers lie more than 40 um from its buffer is split here
# into groups no wider than 30 um, each driven by a buffer at its centre, so
# that the long wire ends at buffer inputs only.
proc wfm_group_by_span { sinks index span } {
  set groups {}
  set group {}
  set start 0
  foreach sink [lsort -real -index $index $sinks] {
    if { [llength $group] > 0 && [lindex $sink $index] - $start > $span } {
      lappend groups $group
      set group {}
    }
    if { [llength $group] == 0 } {
      set start [lindex $sink $index]
    }
    lappend group $sink
  }
  lappend groups $group
  return $groups
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set split_nets 0
set group_buffers 0

# Keep the registers that stand for the SRAM clock pins on their leaf nets,
# since each SRAM's pin follows its register's net (flow/common/cts_repair.tcl)
# and gets a leaf buffer of its own only on a tree leaf. Split into groups on
# release-4's first tree, eight pool SRAM pins joined two group nets
# behind one leaf and took the clock about 75 ps after the pool's registers.
set sram_proxies [dict create]
if { [info exists ::macro_clock_pins] } {
  foreach pair $::macro_clock_pins {
    dict set sram_proxies [[[lindex $pair 1] getInst] getName] 1
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { ![string match clkbuf_* [[$driver getInst] getName]] } {
    continue
  }

  # Find the registers far from the leaf buffer
  lassign [$driver getAvgXY] found driver_x driver_y
  set sinks {}
  set reach 0.0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] || ![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]] ||
         [dict exists $sram_proxies [[$iterm getInst] getName]] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr { (abs($x - $driver_x) + abs($y - $driver_y)) / double($micron) }]
    set reach [expr { max($reach, $distance) }]
    lappend sinks [list [$iterm getInst] [expr { double($x) / $micron }] [expr { double($y) / $micron }]]
  }
  if { $reach <= 40.0 } {
    continue
  }

  # Group the registers along x, then each column along y
  set groups {}
  foreach column [wfm_group_by_span $sinks 1 30.0] {
    lappend groups {*}[wfm_group_by_span $column 2 30.0]
  }

  # Drive each group from a buffer at its centre
  foreach group $groups {
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $group {
      lassign $sink inst x y
      lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == CLK"]
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set count [llength $group]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $pins \
      -location [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]] \
      -buffer_name clkbuf_group -net_name clknet_group
    incr group_buffers
  }
  puts [format "cts_repair: %s reaches %.1f um, %d registers split into %d groups" \
    [$net getName] $reach [llength $sinks] [llength $groups]]
  incr split_nets
}
puts "cts_repair: $split_nets leaf nets split, $group_buffers buffers added"

source $::env(WFM_ROOT)/flow/common/clock_chain.tcl
source $::env(WFM_ROOT)/flow/bosten_wfm/fclk_trim.tcl

# Hold with the kit's delay cells
# Most of the top's hold buffers sit on scan-in pins, where one register's
# output reaches its neighbour on the chain, and on the fabric inputs. The
# first top runs put 7,264 BUFx2 cells there (530 um2), and the strip above
# the partitions reached 80 to 90% density after the tree. The HB delay cells
# give more delay for less area than BUFx2, but the platform's list bars them
# with every other *xp* cell. They are freed for the hold pass alone, so that
# setup repair never takes a delay cell for a buffer, and only in the RVT
# flavour, which leaks least.
set ::wfm_hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R \
  HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
set names {}
foreach cell $::wfm_hold_cells {
  lappend names [get_name $cell]
}
if { [llength [lsort -unique $names]] != 4 } {
  error "cts_repair: the four HB delay cells were not found"
}
if { [info commands orfs_repair_timing_helper] eq "" } {
  rename repair_timing_helper orfs_repair_timing_helper
}

# Free branch balance
# The tree builder pads the free fclk branch ahead of u_free_gate with a chain
# of delay buffers, sized to the latest gated sink that it sees. In the first
# routed top that put the AHB slave's registers 300 ps after the gated ones, so
# hold failed on scan hops into them and their port budgets missed. The chain
# is rebuilt here to the gated registers' mean arrival at the slow corner,
# less WFM_FREE_BRANCH_LEAD, before the constraints are read again and timing
# is repaired. The lead is there because these estimates read the gated
# tree's long wires later than routing does and the free branch's short chain
# about as routed: run top-16 matched the two means within 2 ps here and
# ended +20.4 ps apart at SS after routing (target 20 ps).
proc wfm_clock_sinks { iterm } {
  lassign [wfm_trim_sinks $iterm] names
  return [lmap name $names { get_pins $name }]
}

proc wfm_mean_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $total / [llength $pins] }]
}

# Rebuild the delay chain ahead of one clock pin: remove the tree builder's
# delay buffers (delaybuf_*) there, then add BUFx8 cells ahead of the pin, as
# many as bring the mean arrival of SINKS closest to TARGET less LEAD.
proc wfm_balance_branch { label inst_name pin_name sinks_proc target_proc lead } {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    error "cts_repair: $label: $inst_name not found"
  }
  set iterm [$inst findITerm $pin_name]

  # Remove the tree builder's delay chain ahead of the pin
  set chain {}
  foreach cell [wfm_clock_chain $iterm 1] {
    if { [string match delaybuf_* [$cell getName]] } {
      lappend chain [$cell getName]
    }
  }
  if { [llength $chain] > 0 } {
    remove_buffers {*}[get_cells $chain]
  }
  puts "cts_repair: $label: [llength $chain] delay buffers removed ahead of $inst_name"

  # Measure the branch against its target
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set sinks [$sinks_proc]
  set target [$target_proc]
  if { [llength $sinks] == 0 } {
    error "cts_repair: $label: no registers found on the branch"
  }
  set mean [wfm_mean_arrival $sinks]
  puts [format "cts_repair: %s: %d registers, mean %.1f ps against %.1f ps" $label [llength $sinks] $mean $target]

  # Add buffers ahead of the pin until its registers reach the target
  lassign [$inst getLocation] x y
  set micron [$block getDbUnitsPerMicron]
  set location [list [expr { double($x) / $micron }] [expr { double($y) / $micron }]]
  set aim [expr { $target - $lead }]
  set added 0
  set last {}
  while { $mean < $aim } {
    if { $added >= 60 } {
      error "cts_repair: $label: still [expr { $aim - $mean }] ps early after $added buffers"
    }
    set before $mean
    set last [insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [get_pins $inst_name/$pin_name] \
      -location $location -buffer_name ${label}_delay_$added -net_name ${label}_delay_net_$added]
    incr added
    estimate_parasitics -placement
    set mean [wfm_mean_arrival $sinks]
    if { $mean >= $aim && $mean - $aim > $aim - $before } {
      remove_buffers $last
      incr added -1
      estimate_parasitics -placement
      set mean [wfm_mean_arrival $sinks]
      break
    }
  }
  puts [format "cts_repair: %s: %d buffers added, mean %.1f ps against %.1f ps (aim %.1f ps)" \
    $label $added $mean $target $aim]
  if { $mean > $target + 20.0 } {
    puts "cts_repair: $label: late by [format %.1f [expr { $mean - $target }]] ps even without delay buffers"
  }
}

proc wfm_gated_sinks {} {
  set root_gate [[ord::get_db_block] findInst u_clk_ctrl/u_root_gate/u_cell]
  return [wfm_clock_sinks [$root_gate findITerm GCLK]]
}

# The free branch: the registers behind u_free_gate, to the gated registers' mean
proc wfm_free_sinks {} {
  set free_gate [[ord::get_db_block] findInst u_clk_ctrl/u_free_gate/u_cell]
  return [wfm_clock_sinks [$free_gate findITerm GCLK]]
}
proc wfm_gated_mean {} {
  return [wfm_mean_arrival [wfm_gated_sinks]]
}
proc wfm_balance_free_branch {} {
  set block [ord::get_db_block]
  if { [$block findInst u_clk_ctrl/u_free_gate/u_cell] eq "NULL" || [$block findInst u_clk_ctrl/u_root_gate/u_cell] eq "NULL" } {
    error "cts_repair: fclk root gates not found"
  }
  wfm_balance_branch free u_clk_ctrl/u_free_gate/u_cell CLK wfm_free_sinks wfm_gated_mean \
    $::env(WFM_FREE_BRANCH_LEAD)
}

# The register branch of the gated tree
# The tree builder gives the registers that no clock gate of their own drives
# (454 of them, among them the pool's free-list pointers) a tree of their own
# behind a delay chain, sized against the clock gates' branches as it
# estimates them. On run top-8's tree that chain (8 buffers, 230 ps) put them
# at 608 to 765 ps at SS on placement estimates, against 540 to 620 ps for the
# registers behind the clock gates. The chain is rebuilt here to the mean of
# the gated registers outside this branch.
proc wfm_regs_root {} {
  set net [[ord::get_db_block] findNet fclk_gated_regs]
  if { $net eq "NULL" || [$net getFirstOutput] eq "NULL" } {
    error "cts_repair: the register branch fclk_gated_regs was not found"
  }
  return [[[$net getFirstOutput] getInst] getName]
}
proc wfm_regs_sinks {} {
  set root [[ord::get_db_block] findInst [wfm_regs_root]]
  return [wfm_clock_sinks [$root findITerm Y]]
}
proc wfm_icg_mean {} {
  set regs [dict create]
  foreach pin [wfm_regs_sinks] {
    dict set regs [get_full_name $pin] 1
  }
  set others {}
  foreach pin [wfm_gated_sinks] {
    if { ![dict exists $regs [get_full_name $pin]] } {
      lappend others $pin
    }
  }
  return [wfm_mean_arrival $others]
}
proc wfm_balance_regs_branch {} {
  wfm_balance_branch regs [wfm_regs_root] A wfm_regs_sinks wfm_icg_mean 10.0
}

# SRAM clocks from higher up their branch
# Hung beside a leaf buffer, the pool's SRAM clock pins took their clock 30 to
# 60 ps after the registers that write them (610 to 646 ps at SS in a trial on
# the first routed top's placement), and their write pins were the worst hold
# endpoints before repair (-105 ps). Each SRAM's buffer is fed instead from
# the first net up its branch that the clock reaches 90 ps before the
# registers' mean. It climbs through buffers only and never passes a clock
# gate, so every SRAM keeps its enable. The read side gains what the write
# side gives away.
# The buffers that land on one net are then driven through BUFx12 cells of
# their own, one for each half of the row by x. On run top-8's tree all 24
# had landed on the level-0 net of the register branch, a 160 um wire with 26
# loads, which took 155 ps at SS from that net's driver to the next level and
# left the branch's leaf pins with slow edges (clock slew 136.9 ps at TT on 84
# register pins on top-7).
proc wfm_sram_drivers { net_name insts } {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set placed {}
  foreach name $insts {
    lassign [[$block findInst $name] getLocation] x y
    lappend placed [list $name $x $y]
  }
  set placed [lsort -integer -index 1 $placed]
  set half [expr { ([llength $placed] + 1) / 2 }]
  set groups [list [lrange $placed 0 [expr { $half - 1 }]] [lrange $placed $half end]]
  foreach group $groups {
    if { [llength $group] == 0 } {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set pins {}
    foreach entry $group {
      lassign $entry name x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      lappend pins [get_pins $name/A]
    }
    set location [list [expr { $sum_x / [llength $group] / $micron }] [expr { $sum_y / [llength $group] / $micron }]]
    set index $::wfm_sram_driver_index
    incr ::wfm_sram_driver_index
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins -location $location \
      -buffer_name sram_clkdrv_$index -net_name sram_clkdrv_net_$index
    puts [format "cts_repair: sram_clkdrv_%d at (%.1f, %.1f) drives %d SRAM clock buffers from %s" \
      $index {*}$location [llength $group] $net_name]
  }
}
set ::wfm_sram_driver_index 0

proc wfm_sram_clocks_early {} {
  set block [ord::get_db_block]
  set root_gate [$block findInst u_clk_ctrl/u_root_gate/u_cell]
  set target [expr { [wfm_mean_arrival [wfm_clock_sinks [$root_gate findITerm GCLK]]] - 90.0 }]
  set moved 0
  set by_net [dict create]
  foreach inst [$block getInsts] {
    if { ![string match clkbuf_sram_* [$inst getName]] } {
      continue
    }
    set input [$inst findITerm A]
    set net [$input getNet]
    foreach cell [wfm_clock_chain $input] {
      set arrival [get_property [get_pins [$cell getName]/Y] arrival_max_rise]
      if { $arrival <= $target || ![string match BUF* [[$cell getMaster] getName]] } {
        break
      }
      set net [[$cell findITerm A] getNet]
    }
    if { $net ne [$input getNet] } {
      set pin [get_pins [$inst getName]/A]
      disconnect_pin [get_nets -of_objects $pin] $pin
      connect_pin [get_nets [$net getName]] $pin
      incr moved
      dict lappend by_net [$net getName] [$inst getName]
    }
  }
  estimate_parasitics -placement
  foreach net_name [dict keys $by_net] {
    if { [llength [dict get $by_net $net_name]] >= 4 } {
      wfm_sram_drivers $net_name [dict get $by_net $net_name]
    }
  }
  estimate_parasitics -placement
  set pins [get_pins -of_objects [get_cells clkbuf_sram_*] -filter "direction == output"]
  set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
  puts [format "cts_repair: %d SRAM clock buffers fed from higher up, now at %.1f to %.1f ps (target %.1f ps at their input)" \
    $moved [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]
}

proc repair_timing_helper { args } {
  if { ![info exists ::wfm_clocks_adjusted] } {
    set ::wfm_clocks_adjusted 1
    set_propagated_clock [all_clocks]
    wfm_balance_regs_branch
    wfm_sram_clocks_early
    wfm_trim_fclk wfm_gated_mean
    wfm_balance_free_branch
    read_sdc $::env(WFM_FLOW_SDC)
    estimate_parasitics -placement
  }
  orfs_repair_timing_helper -setup {*}$args
  unset_dont_use $::wfm_hold_cells
  orfs_repair_timing_helper -hold {*}$args
  set_dont_use $::wfm_hold_cells
}
source $::env(WFM_ROOT)/flow/common/cts_repair.tcl
