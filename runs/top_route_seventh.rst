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
