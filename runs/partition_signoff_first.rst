First sign-off run on the routed partition
==========================================

``signoff run signoff/wfm_channel.toml -D results=FOLDER -j 8`` on the
partition routed by ``make chan-final`` (record *Partition clock tree and
routing, first pass*). The verdict was SIGNOFF FAIL, but every FAIL item was a
pending row under which nothing failed any more: the routed partition passes
lock, size, design, bench, coverage, mutants, gatesim, equiv, rtl, placement,
macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, sdc,
constrained and exceptions. Those rows were removed from ``signoff/pending``.
The deck ran on 36 of the die's 65 windows, with the FIFO macros taken as their
LEF pins, and rtl was compared with ``scan_en`` and ``test_mode`` at 0.

What fails, now the open rows of ``signoff/pending``::

  OPEN  structure    fail unread_input: 45 unread inputs not listed under
        [[allow]] what = "unread_input": phy_rx_ack[16], phy_rx_ack[17], ...
  OPEN  electrical   fail port_buffers: 4 ports meet logic with no buffer or
        pad between: scan_in[0], scan_in[1], scan_in[2], scan_in[3]
  OPEN  slack        fail hold/shift/SS: -0.060385 ns (at least 0), scan_in[2]
        to u_framer/head_q[78]$_DFFE_PP_/SI; 3 of 4159 endpoints miss
  OPEN  crossings    fail unlisted/full: 3 crossings with no [[crossing]]
        entry: u_framer.carry_q[85] (lclk_hi) to scan_out[2] (fclk), ...
  OPEN  clocks       fail slew/full/TT: 124.57 ps (at most 60),
        u_framer/carry_q[199]$_SDFFE_PP0P_/CLK; 29 of 1901 pins over
  OPEN  record       runs/signoff.csv has no row for wfm_channel

Figures: setup slack +7.1 ps, hold slack -60.4 ps (shift), 7,843 synthesized
cells, cell area 1,684.6 um2, die 5,361.8 um2, wire length 82,433 um, power
51.82 mW on the workload at the typical corner (the FIFO macros counted at
3 mW each; an estimate, since they have only a typical view).

Causes and next steps, not yet done:

* The shift-mode hold misses and the missing scan_in buffers share one cause:
  the flow's constraints hold ``scan_en`` at 0, so the shift paths get neither
  port buffers nor hold repair. The flow needs a constraint file with
  ``scan_en`` left free, as the tool notes advise.
* The three crossings are chain ends: the last flop of three lclk chains drives
  ``scan_out``, which the functional modes time against ``fclk``. Either an
  entry with scheme ``other`` for the functional modes (the pins are read only
  in shift) or a chain order that ends on an fclk flop.
* The clock slew at the typical corner comes from 29 framer flops on one
  leaf; the tree needs a tighter slew target or a smaller cluster.
* The unread inputs are the reserved ack-word bits and unused register-bus
  bits; each needs an ``[[allow]]`` entry with its reason.
