Top routing, seventh round
==========================

Run top-17 takes on the three misses that top-16 left: the slew on the
``scan_in`` nets, flat shift hold inside the partitions and fclk skew across
the hierarchy. All three came from cells that were placed or timed where they
could not stay. The partition is route-9, as before.

Causes and fixes
----------------

**Port buffers over the partitions.** The partitions' scan and test pins
stand on their left edges, 85 to 115 um below the strip. Global placement put
the port buffers of those nets beside the pins, over the partitions, where no
row lies, and detailed placement took them to the band under the
partitions, about 170 um from their ports on the die's left edge. In
``flow/bosten_wfm/pre_resize.tcl`` each port buffer that stands over a
partition on a net between a port above the partitions and a partition pin
now moves to the strip's lowest row above that pin, before repair. On top-17
that moved 20 buffers (9 on ``scan_in`` ports and 11 on ``scan_out`` ports)::

   port buffers: input1236 (port scan_in[15], pin u_chan1/scan_in[3]) moved from (8.54, 40.14) to (47.30, 129.60)
   port buffers: 20 moved from over the partitions to the strip

**scan_clk branches.** ``flow/bosten_wfm/scan_clock.tcl`` had put a repeater
every 35 um down the channel beside each partition and a leaf beside its
``scan_clk`` pin, and matched each pin to the partition's ``fclk`` pin on
those places. The channels hold no rows, so legalization moved the leaf and
repeaters to the band or the strip, and after routing one stage to
``u_chan0`` took 80.8 ps at FF. Each branch now ends in one ``BUFx12`` leaf in
the strip's lowest row above its pin, which drives the wire down the
channel, and the delay chain that matches the pins stands beside it::

   scan_clock: after u_chan0: scan_clk pin -4.4 ps at SS, -4.1 ps at FF against fclk
   scan_clock: after u_chan3: scan_clk pin -6.2 ps at SS, +10.2 ps at FF against fclk

**Delay buffers of the tree builder.** The tree builder balances the gated
fclk tree with chains of delay buffers sized on its own estimate of each clock
gate's subtree, and on top-16 it overshot on several branches. The top's
registers spread from 479 to 577 ps at SS after routing, while the
partitions' SRAM clocks took fclk at 440 ps. The latest were the pool's
free-list registers behind eight delay buffers. The placement estimates of
the tree stage read about 30 ps above the routed figures, evenly over the
top's groups (from 506 to 608 ps, nominal, on top-16's tree database).
``flow/bosten_wfm/fclk_trim.tcl`` removes delay buffers, smallest groups
first, wherever the registers below one lie more than 15 ps later than the
gated registers' mean (late arrival at SS) and would stay no more than 60 ps
earlier than the mean without it. A buffer with a partition pin or an SRAM
clock below it stays. On top-17's tree it removed 18 of them in four rounds::

   fclk_trim: gated registers' mean 568.6 ps, trimming branches above 583.6 ps and keeping them above 508.6 ps
   fclk_trim: round 3: delaybuf_61_fclk (26.0 ps) over 1160 registers at 544.4 to 591.0 ps
   fclk_trim: 18 delay buffers removed; gated registers now 520.4 to 583.4 ps, mean 557.7 ps

The free branch is now aimed 20 ps under the gated mean, because on top-16
the two means, matched within 2 ps at the tree stage, ended 20.4 ps apart
after routing::

   cts_repair: free: 9 buffers added, mean 534.3 ps against 558.8 ps (aim 538.8 ps)

The supply pins of the PHY port buffers are now tied where the buffers are
made (``flow/common/supply_tie.tcl``, called from ``pre_resize.tcl`` and from
the hold ECO), since ``global_connect`` skips cells marked do-not-touch.

Flow
----

``make top-cts`` and ``make top-final`` at the state of ``6d9e301`` (the
commit also folds two repeated blocks into ``strip_row.tcl`` and
``wfm_trim_sinks``, with the same results on the placement probe), 8
threads. The tree stage's report read fclk setup +5.5 ps at SS and hold
-7.3 ps at FF on placement estimates (top-16: -5.0 and -24.6 ps). Global
routing ended with no overflow.
Detailed routing reached 0 violations in its seventh pass (11,882, 1,884,
1,331, 19, 3, 3, 0). The three left after the fifth pass were M3 spacing
markers between signal nets and the supply rails, which the sixth pass
cleared. The ECO's threshold-voltage swaps took setup at SS from -52.9 ps to
+10.2 ps, and no endpoint missed hold in any mode::

   eco_vt: after    slow  worst setup     10.2 ps, worst hold     26.5 ps
   eco_vt: after    fast  worst setup    232.3 ps, worst hold      3.2 ps
   eco_hold: round 1, no endpoint under 0 ps

Each ``scan_clk`` leaf's wire was routed straight down its channel, 99 um on
M3. M3 has nearly twice the resistance per um of the M5 wire that the tree
stage estimates clock nets with.

Sign-off
--------

``signoff run`` on top-17 (signoff-top-17, 8 jobs, ``--record``) passed every
check and 19 of electrical's 20 items, and ended ``SIGNOFF FAIL`` only because
the pending electrical row no longer matched a miss::

   FAIL  electrical   19 of 20 items passed, 186 s
           fail pending/*: nothing fails under the pending row bosten_wfm:electrical: remove the row
   SIGNOFF FAIL bosten_wfm (not signed off): 28 passed; failed: electrical

The row was removed in ``8bc2ce7``.

.. list-table:: Top sign-off, top-16 against top-17
   :header-rows: 1

   * - Item
     - signoff-top-16b
     - signoff-top-17
   * - Pins over the slew limit at SS
     - 13, up to 651.5 ps
     - 0, worst 317.8 ps (``u_regs/_0766_/Y``)
   * - Setup at SS, worst
     - +12.9 ps
     - +10.4 ps
   * - Hold at FF, worst
     - +6.5 ps
     - +3.2 ps
   * - Clock slew at TT
     - 43.2 ps
     - 32.6 ps
   * - Port-register skew at SS
     - passes
     - 18.4 ps (at most 47.2)
   * - IR drop, VDD and VSS (estimates)
     - 1.13%, 1.35%
     - 1.13%, 1.35%
   * - Cell area
     - 4,516 um2
     - 4,535 um2
   * - Power (estimate)
     - 320.4 mW
     - 320.4 mW

Project checks (checks-17)
--------------------------

``make checks`` on top-17 and route-9 passes scan shift (24 chains), the
power-up run, idle power, utilization and SLVT share (whole design 18.9%),
skew and insertion at both levels, Gray skew and IR. The two fclk items that
failed on top-16 now pass::

   PASS  full  slow fclk skew across the hierarchy         88.2 ps over 8346 sinks (target 100)
   PASS  full  slow fclk insertion                        533.0 ps from the port (target 600)
   PASS  full  slow fclk free branch balance             mean  491.5 ps over 104 free sinks,  501.1 ps over 8242 gated,   -9.6 ps (target 20)

Flat shift hold passes inside ``u_chan0`` and ``u_chan1`` and still fails
inside the other two::

   PASS  shift fast hold inside u_chan0                  flat      9.3 ps, alone     11.4 ps, loss   2.1 ps (margin 15)
   PASS  shift fast hold inside u_chan1                  flat     11.6 ps, alone     11.4 ps, loss  -0.3 ps (margin 15)
   FAIL  shift fast hold inside u_chan2                  flat     -4.4 ps, alone     11.4 ps, loss  15.7 ps (margin 15)
   FAIL  shift fast hold inside u_chan3                  flat     -2.9 ps, alone     11.4 ps, loss  14.3 ps (margin 15)

The worst path is the same crossing as on top-16, ``u_chan_reset/xf_rst_q``
on the fclk tree into ``u_sync_xreset/meta_q`` on the lclk tree, now in
``u_chan2``. Its capture clock reaches the partition's ``scan_clk`` pin
through the chain and the leaf at 218.5 ps, and its launch clock reaches the
``fclk`` pin at 198.4 ps. A session on top-17's final database with its own
parasitics measured each pin pair:

.. list-table:: scan_clk pin less fclk pin (ps)
   :header-rows: 1

   * - Partition
     - Tree stage, SS / FF
     - Routed, SS / FF
     - Flat shift hold at FF
   * - ``u_chan0``
     - -4.4 / -4.1
     - -22.4 / -19.7
     - +9.3
   * - ``u_chan1``
     - -6.9 / +5.4
     - -17.8 / -2.0
     - +11.6
   * - ``u_chan2``
     - -10.1 / +7.5
     - -7.7 / +9.9
     - -4.4
   * - ``u_chan3``
     - -6.2 / +10.2
     - -9.3 / +8.1
     - -2.9

A ``scan_clk`` pin that comes late at FF costs flat hold on the crossings from
the fclk tree into the lclk tree, while one that comes 20 ps early cost 2 ps.
The chains had been sized for the mean of both corners to be closest to zero,
and the gap is about 18 ps wider at FF than at SS, because the leaf's wire
does not scale with the corners. ``scan_clock.tcl`` now takes the chain length
whose gap at FF is closest to -5 ps (``WFM_SCAN_PIN_LEAD``), and checks the
gap at SS against -45 to +15 ps. On top-17's tree database (a session that
ran the script on ``4_1_cts.odb``) that gives::

   scan_clock: after u_chan1: scan_clk pin -28.2 ps at SS, -7.2 ps at FF against fclk
   scan_clock: after u_chan2: scan_clk pin -31.4 ps at SS, -5.1 ps at FF against fclk
   scan_clock: after u_chan3: scan_clk pin -27.5 ps at SS, -2.4 ps at FF against fclk

This change was not run through routing on top-17. The clean-checkout run of
``8bc2ce7`` is the first top built with it.
