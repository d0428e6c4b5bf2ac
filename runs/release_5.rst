Release run of 1.1 (release-5)
==============================

Release run release-5 routed the top again on release-4's tree, with a wide
rule on the four ``scan_clk`` nets into the partitions, and ran its ECO,
final stage, sign-off and the project's checks. The partition is release-4's
(layout at ``4142466``'s content), and its hand-off views are unchanged. Every
stage ran at 8 threads in the build folder of release-4, whose databases were
copied aside first.

Flat shift hold inside u_chan0
------------------------------

Release-4 failed one project check::

   FAIL  shift fast hold inside u_chan0                  flat     -0.7 ps, alone     13.5 ps, loss  14.2 ps (margin 15)

The failing path runs from ``u_chan_reset/xf_rst_q`` on the partition's fclk
tree to ``u_chan_reset/u_sync_xreset/meta_q`` on its lclk tree, which in
shift takes ``scan_clk`` from the partition's ``scan_clk`` pin. A flat
session with the path's clock expanded (sta, FF, shift) showed where the
capture clock lost its time::

   23.3    8.2   13.5  194.6 ^ scan_clk_leaf_u_chan010188/Y (BUFx12_ASAP7_75t_SL)
         163.2   53.9  248.5 ^ u_chan0/u_lclk_mux/u_mux_scan/u_cell/CLK (ICGx1_ASAP7_75t_L)

The clock gate sits at the partition's pin (0.18 fF of wire inside), so the
53.9 ps and the 163.2 ps slew are the top's wire. Each partition's
``scan_clk`` pin lies on its left edge at y = 30 um, and its leaf buffer above
the partition at y = 130 um: about 100 um of M3 in the channel, 3.3 kohm and
20.7 fF for ``u_chan0``. The other three nets are as long, but after
release-4's ECO their pins were 16.7 to 25.3 ps ahead of their fclk pins at
FF. The ECO's clock balance had
already made every buffer of ``u_chan0``'s ``scan_clk`` branch SL and every
buffer above its fclk pin R, and the SS side of the window (the pin at most
45 ps ahead of fclk) was nearly used up, since a flavour swap on the branch moves
the SS gap three to four times as far as the FF gap, while the wire moves
both alike.

Two ways to take delay out of the wire were tried:

* A routed-database ECO (a scratch session on release-4's
  ``5_3_fillcell.odb``, not part of the flow) gave the four nets a wide rule,
  asked the global router for M5 to M7 on clock nets, destroyed their wires
  and routed them again. The guides still used M2 to M4, because
  ``scan_clk`` is not a clock in the full mode's constraints, and the
  detailed router then routed the whole top again: 1,839 violations after
  its first pass, 31 minutes in. The run was stopped at 40 minutes.
* The route stage's hook (``flow/bosten_wfm/grt_layers.tcl``, ``514864d``)
  gives the four nets twice the width and spacing on M3 to M7 (spacing also
  on M2) before the global route. This is release-5.

Routing and ECO
---------------

The pre-route hook's slew rounds found 75, 18 and 13 nets over 230 ps
(release-4: 82, 19 and 13). Detailed routing went 12,602, 1,896, 1,363, 29
and 0 violations in five passes (75 minutes with the hook). ``u_chan0``'s
net now runs on M3 at 36 nm, and the extraction reads it at 3.3 kohm as
before but 9.4 fF in place of 20.7 fF, with the same figures in the sign-off
command's SS extraction.

The ECO (scripts at ``7e85103``'s content) read, before and after::

   eco_vt: before   slow  worst setup    -67.1 ps, worst hold     20.1 ps
   eco_vt: before   fast  worst setup    213.1 ps, worst hold      2.6 ps
   eco_clock_balance: before u_chan0 scan_clk pin -45.8 ps at SS, -27.1 ps at FF against fclk
   eco_clock_balance: after u_chan0 scan_clk pin -39.1 ps at SS, -25.1 ps at FF against fclk
   eco_clock_balance: after fclk pins at SS: u_chan0 324.3, u_chan1 314.9, u_chan2 324.9, u_chan3 321.9 ps; top sinks 492.1 to 556.4 ps; skew across the hierarchy 106.1 ps (target 92)
   eco_vt: after    slow  worst setup      4.8 ps, worst hold     14.0 ps
   eco_vt: after    fast  worst setup    204.5 ps, worst hold      3.6 ps

Before its balance ``u_chan0``'s pin came 27.1 ps ahead of its fclk pin at FF
(release-4: 11.4 ps after it). The balance made each ``scan_clk`` branch
slower only as far as the SS bound needs (1, 3, 2 and 3 buffers kept).
``u_chan1`` and ``u_chan3`` stay 4 and 7 ps beyond that bound at SS (-49.1
and -51.8 ps against -45), since the kept swaps are estimated in proportion
to a trial with the whole branch swapped; flat timing inside both passes at
SS. 36 clock buffers for the fclk balance, 19 cells faster and 2 clock
buffers on setup paths, 1 slew driver, and no delay cell.

Sign-off and checks
-------------------

``make signoff-top`` (8 jobs)::

   SIGNOFF PASS bosten_wfm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - release-4
     - release-5
   * - Setup at SS
     - +2.7 ps
     - +10.3 ps
   * - Hold at FF
     - +4.0 ps
     - +3.6 ps
   * - Worst signal slew (limit 320 ps)
     - 302.1 ps at SS (``u_chan0/scan_in[0]``)
     - 301.3 ps at SS (``u_chan0/scan_in[0]``)
   * - Register clock spread at SS (final figures)
     - 67.5 ps
     - 63.3 ps
   * - Placed cells, cell area
     - 30,981, 4,618.5 um2
     - 30,966, 4,615.4 um2
   * - Flat shift hold at FF inside ``u_chan0`` to ``u_chan3``
     - -0.7, +6.1 or more
     - +6.2, +2.2, +11.7, +6.5 ps
   * - fclk skew across the hierarchy at SS
     - 93.9 ps
     - 93.1 ps

``make checks`` (run checks-6) passes every check::

   PASS  shift fast hold inside u_chan0                  flat      6.2 ps, alone     13.5 ps, loss   7.4 ps (margin 15)
   PASS  shift fast hold inside u_chan1                  flat      2.2 ps, alone     13.5 ps, loss  11.4 ps (margin 15)
   PASS  half  slow fclk skew across the hierarchy         93.1 ps over 8354 sinks (target 100)
   PASS  sta-checks: 11 checks

Scan shift through all 24 chains, the power-up run, idle power (2.07% at full
rate, 2.21% at half, estimates), IR (top 1.13% VDD and 1.35% VSS, partition
0.73% and 0.67%, estimates), the floorplan and scan rules at both final
databases, utilization, SLVT share (top 14.7%, whole design 18.5%), Gray skew
(at most 112.3 ps), skew and insertion at both levels (fclk insertion
549.2 ps at SS) and flat timing at both levels in every mode pass. Flat
shift hold inside ``u_chan1`` at FF is the thinnest, +2.2 ps, where it lost
11.4 ps of the 15 ps margin.

``make handoff`` and ``make check-handoff-top`` (run handoff-11): all 20 top
sessions pass. The partition's views and their read-back were not run
again, since none of their inputs changed; handoff-10's result stands (3 of
20 sessions, input hold up to 10.18 ps optimistic against +10). Its tables
show the same shift on each of the three ports at SS::

   port                 setup view / netlist   hold view / netlist
   reg_wdata[2]         960.98 / 968.29        -114.88 / -125.06
   reg_sel              874.51 / 882.06        -114.12 / -124.18
   in_marker_epoch[1]   969.39 / 977.07         -96.87 / -107.04

Setup by the view is 7.3 to 7.7 ps pessimistic where hold is 10.1 to 10.2 ps
optimistic, so the view sees the capturing registers' clock about 9 ps
earlier than the netlist. The views are written with an ideal clock port
(no driving cell, since ``write_timing_model`` would count its delay into
every arc), while the read-back drives ``fclk`` through the constraints'
BUFx2, which a probe session on the partition read at 48.6 to 51.6 ps of
slew at SS.

A trial (run handoff-12, not kept) wrote every view with each clock port at
the slew that the constraints' driving cell gives it at that corner
(measured in the hand-off's constraints session, ``fclk`` 51.6 ps rising at
SS on the partition), and read both levels back:

.. list-table::
   :header-rows: 1

   * - Session
     - Ideal clock ports (handoff-10, handoff-11)
     - Clock ports at the driving cell's slew (handoff-12)
   * - Partition, input hold at SS, largest difference
     - +10.18 ps (3 ports outside)
     - -4.97 ps (none outside)
   * - Partition, shift setup at SS, largest difference
     - -23.37 ps
     - -27.88 ps (261 ports outside, ``scan_out`` and ``phy_tx_data``)
   * - Top, shift setup at SS
     - within the bounds
     - 2 inputs outside (``scan_in[20]`` +10.06, ``scan_in[23]`` +10.15 ps)
   * - Sessions passing
     - partition 17 of 20, top 20 of 20
     - partition 19 of 20, top 19 of 20

The clock port's slew is the cause of the input hold miss: with it, every
input hold session passes. The same slew moves the partition's clock-to-output
in shift 4.5 ps further to the pessimistic side, past the -25 ps bound, and
two of the top's scan inputs past +10 ps, so the trial was not kept and the
views stay as they were written in release-4 and release-5.

Release bars
------------

With the top bench of ``0eb909f`` (*Testbench on the RTL*, section Survivors
after release-4), ``signoff run --release`` passed on release-4's partition
(run release-chan-7) and on release-4's top (run release-top-3), each from a
checkout of ``0eb909f``::

   SIGNOFF PASS wfm_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bosten_wfm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

On release-5's top, from a checkout of ``5556643`` (8 jobs, run
release-top-4)::

   SIGNOFF PASS bosten_wfm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

CI (``bash .ci/run``) passed from a clean clone of ``0eb909f`` with an empty
HOME: 7 steps, 0 failed.

What was not run
----------------

The top was routed again from release-4's tree; the partition, synthesis,
placement and the tree were not run again. ``5556643`` corrects only the
hook's comment, but the route stage is keyed on the hook's content, so the
next ``make`` routes the top again. A plain ``make handoff`` did so before
the trial views above (run route-restart) and was stopped in the first
detailed-route pass; the trial then ran with ``TOP_RESULTS`` given on the
command line, which skips the top's stages.
