Top routing, sixth round
========================

Run top-16 is the first top with a buffer on every PHY port
(*Port buffers under the partitions*). The partition came from route-9, a
rebuild of route-7's inputs on a new machine, whose sign-off passes.

Flow
----

``make top-final`` at ``7ad2b5f`` built the top to the routed database, 8
threads. Global routing ended with no overflow, and detailed routing reached
0 violations in its fifth pass (11,584, 1,847, 1,414, 21, 0), where top-12
needed nine. The tree stage's report read fclk setup -5.0 ps at SS and hold
-24.6 ps at FF on placement estimates.

The ECO stage's threshold-voltage swaps took setup at SS from -67.4 ps to
+12.9 ps (19 cells faster on three failing endpoints, 42 drivers faster on
slew), and no endpoint missed hold in any mode, so the hold step added no
delay cell::

   eco_vt: after    slow  worst setup     12.9 ps, worst hold     22.3 ps
   eco_vt: after    fast  worst setup    216.5 ps, worst hold      6.5 ps
   eco_hold: round 1, no endpoint under 0 ps

The new slew step of the hold ECO put a repeater on each of the 8 ``scan_in``
nets whose port buffer input broke the slew limit. The router then stopped
twice on pins of the pool's free-list registers without an access point
(DRT-1231, ``u_pool/free_q[221][2]/SE`` and ``u_pool/free_q[155][2]/D``),
each time after a full first pass, and its passes after the second stop did
not settle (2,829, then 2,828 violations). That ECO was stopped after 70
minutes, the step was turned off by default (``WFM_ECO_SLEW_REPEATERS``), and
the stage was run again without it.

Sign-off
--------

The first sign-off run on top-16 (signoff-top-16) passed routing and levels
for the first time, and electrical's port rule, which had failed on 1,164
ports. Routing and levels failed only because their pending rows no longer
matched a miss. Grid and ir failed because the supply pins of the 1,164 port
buffers lay on no net::

   fail pins: 2328 supply pins are on no net of their kind (global_connect
   ties cells that were added late): band_buf_5920/VDD, band_buf_5920/VSS, ...
   error run: the current of band_buf_5920, band_buf_5906, band_buf_5959 and
   1161 more cannot be counted, since their supply pins are on no supply net

``global_connect`` skips cells marked do-not-touch (ODB-0383), and the flow
marks the port buffers so that repair leaves them alone. A session on
top-16's final database confirmed it: 2,328 pins stayed open after
``global_connect``, and none after the mark was lifted around it. The hold
ECO now lifts the mark around its ``global_connect``, and the ECO and final
stages were run again on the same routed database.

The second sign-off run (signoff-top-16b, ``c6c7230``, 8 jobs) ends::

   SIGNOFF OPEN bosten_wfm (not signed off): 28 passed; open: electrical

.. list-table:: Top sign-off, top-12 against top-16
   :header-rows: 1

   * - Item
     - signoff-top-12c
     - signoff-top-16b
   * - Checks passed
     - 26
     - 28
   * - Ports meeting a partition's pin with no buffer
     - 1,164
     - 0
   * - Router markers
     - 2
     - 0
   * - Levels
     - fails (run not found)
     - passes
   * - Setup at SS, worst
     - +2.9 ps
     - +12.9 ps
   * - Hold at FF, worst
     - +0.4 ps
     - +6.5 ps
   * - Clock slew at TT
     - 31.8 ps
     - 43.2 ps
   * - IR drop, VDD and VSS (estimates)
     - 0.88%, 1.02%
     - 1.13%, 1.35%
   * - Pins over the slew limit at SS
     - 14, up to 353.9 ps
     - 13, up to 651.5 ps

The electrical row left open is the slew on 8 ``scan_in`` nets. Their port
buffers (``input1231`` to ``input1252``) stand in the band, about 170 um below
their ports on the left edge. Global placement put them beside the
partitions' ``scan_in`` pins in the channels, where no row lies, and
legalization after the band's blockage was lifted took them to its rows, the
nearest. On top-12 the same buffers went to the strip. A fix for the next run
is to keep the band's blockage for every cell but the PHY port buffers, which
``flow/bosten_wfm/pre_resize.tcl`` would then place on legal sites itself.

Project checks (checks-16)
--------------------------

``make checks`` on top-16 and route-9: scan shift (24 chains of 13,574
flops, and the partition's 4 of 1,880), the power-up run, idle power (2.07%
and 2.21%, *Bosten-WFM idle power*), utilization and SLVT share, per-partition
skew and insertion, Gray skew and IR shares pass. The partition's IR check
with sign-off's own activity reads 0.73% (VDD) and 0.67% (VSS) against its
1.0% share. Two checks fail.

Flat shift hold inside the partitions, worst at FF::

   FAIL  shift fast hold inside u_chan0   flat -36.2 ps, alone 11.4 ps, loss 47.5 ps (margin 15)
   FAIL  shift fast hold inside u_chan1   flat -36.0 ps, alone 11.4 ps, loss 47.4 ps (margin 15)
   FAIL  shift fast hold inside u_chan2   flat  -3.1 ps, alone 11.4 ps, loss 14.5 ps (margin 15)
   FAIL  shift fast hold inside u_chan3   flat  -7.9 ps, alone 11.4 ps, loss 19.2 ps (margin 15)

A flat path report (the flat loader with ``report_checks``) shows the worst
path, ``u_chan0/u_chan_reset/xf_rst_q`` on the fclk tree into
``u_sync_xreset/meta_q`` on the lclk tree. The launch reaches ``u_chan0``'s
``fclk`` pin at about 182 ps, and the capture reaches its ``scan_clk`` pin at
255 ps, one branch stage taking 80.8 ps::

   14.3  142.3 ^ scan_clk_branch_u_chan010145/Y (BUFx8_ASAP7_75t_L)
   15.2  157.5 ^ scan_clk_branch_u_chan010144/Y (BUFx8_ASAP7_75t_L)
   80.8  238.3 ^ scan_clk_branch_u_chan010143/Y (BUFx8_ASAP7_75t_L)
   17.1  255.3 ^ scan_clk_leaf_u_chan010142/Y (BUFx8_ASAP7_75t_L)

The tree stage had matched the two pins within 2 ps at FF
(``scan_clock: after u_chan0: scan_clk pin -0.5 ps at SS, +1.7 ps at FF``) on
placement estimates. The branch repeaters are meant to stand in the channels,
which have no rows, so where legalization puts them and how the router then
runs that stage decide the routed gap. Where that stage's wire runs was not
read. The next step is to measure the gaps on the routed database and trim
each branch's chain there.

fclk skew across the hierarchy, 136.5 ps at SS (76.9 ps at FF), and the free
branch balance, +20.4 ps against 20 ps. On the tree stage's database the
top's own registers spread from 498.0 ps (ingest's ``pool_wr_beat``) to
597.5 ps (the pool's ``free_q``) at SS. The pool's branch runs through six
delay buffers of the tree builder (``delaybuf_58_fclk`` to
``delaybuf_63_fclk``) and two more (``delaybuf_48_fclk``,
``u_pool/delaybuf_47_fclk``). A trial of one-step threshold-voltage swaps on
the clock buffers between the latest registers and their gate, on that
database, moved the spread by 0.5 ps (104.4 to 103.9 ps) and then found no
further swap, so it was not added to the ECO. The cause lies in the tree
builder's balancing of that branch and was not changed in this round.

What was not run
----------------

The hand-off read-back is in *Hand-off views* (handoff-2). No other top run
was made after top-16, so neither the ``scan_in`` placement nor the scan
branch trim nor the tree's pool branch was tried.
