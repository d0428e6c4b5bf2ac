Bosten-WFM 1.1 release notes
============================

**Release 1.1 is not released.** These notes describe its candidate: the
partition of release run release-4 and the top of release run release-5. Both
levels sign off, pass ``signoff run --release`` and every project check, but
the partition's hand-off read-back fails 3 of 20 sessions (section What is
open). Release 1.0 (``8bc2ce7``) stays the release of record and stays
buildable from that commit.

Bosten-WFM 1.1 is the write-fence merger for one die-to-die port of the
compute die, in ASAP7 at a 1.06 GHz ``fclk``: the top level ``bosten_wfm`` over
four copies of the hardened channel partition ``wfm_channel``, in the modes
``full``, ``half`` and ``shift``. The constraints' budgets are those of 1.0.
Release 1.1 mends two faults in the reset paths, changes the layout's
boundary, so that the hand-off views can be timed against, and the flow's
slew repair, so that the worst signal slew no longer passes by a routing
accident.

Release commit
--------------

In the candidate the partition's layout ran on the content of ``4142466``,
the top's tree on that of ``8cad5a7``, its routing on that of ``514864d`` and
its ECO on that of ``7e85103``. Release run release-4 built both levels from
an empty build folder on a new machine, and release run release-5 routed the
top again from release-4's tree; every stage is keyed on the content of its
inputs (*Release run of 1.1 (release-4)* and *Release run of 1.1
(release-5)* in the run records). ``5556643`` changes only a comment of the
routing hook, so a build from it routes the top again. Release run release-3
(*Release run of 1.1 (release-3)*) was the earlier candidate, on 1.0's RTL.

What changed since 1.0, and why
-------------------------------

* **A SYNC after every reset.** A link reset that began as the SYNC echo was
  taken, or a fabric reset whose handshake reached the link side then, left
  the channel with no SYNC after the reset and its data numbered from 0. The
  partition no longer takes an echo while its link side is in reset
  (*Bosten-WFM interface*, Generation and SYNC).
* **No asynchronous term in the sleep decision.** The partition's
  ``chan_busy`` followed a link reset between ``fclk`` edges and reached
  registers on both fclk branches, so a write and a release offered at the
  root gate's closing edge could be accepted and lost. ``chan_busy`` now
  leaves a flop, and clock control holds each link reset in a reset
  synchronizer ahead of its two-stage synchronizer, so even a reset shorter
  than an ``fclk`` cycle opens the gate.
* **Clock balance on the routed top.** The top's ECO estimates fclk skew
  across the hierarchy from each partition pin and the sinks behind it, and
  each partition's ``scan_clk`` pin against its ``fclk`` pin in a shift
  session, and swaps clock buffer flavours until both are met. The tree
  stage's leaf split no longer takes the pool SRAMs' clock pins off their
  leaf buffers.
* **One fixed cell beside each data port's pin, at both levels.** Release
  1.0's hand-off views failed the read-back in 3 of 20 sessions on the
  partition and 4 of 20 on the top, all on the optimistic side: the first
  cell on most input nets was a hold buffer or a port buffer up to 150 um
  from its pin, so the view's pin capacitance carried the block's wire. The
  flow now gives each data port one cell in the free site nearest its pin,
  fixes it, and keeps the port's net from repair, so that hold delay and
  fanout go behind that cell. The floorplan and scan rule check in CI holds
  each placed level to it (distance from each port's first cell to its pin,
  one load on each input port net). *Bosten-WFM plan*, section Port cells,
  gives the rule.
* **Input limits in the views.** ``write_timing_model`` writes no transition
  limit on input pins, so release 1.0's top left 60 partition input pins
  between 320 and 432 ps that neither repair nor sign-off checked. The views
  now give their input pins the 320 ps limit.
* **Slew repair under the limit.** The partition's last repair aims at
  240 ps, the top's ECO at 300 ps on extracted wires, and the top now also
  repairs slew on the parasitics of trial global routes before its own
  global route, aiming at 230 ps, with its hold buffers kept from that
  repair. The margins come from the gap between each stage's estimate and the
  extracted figure (*Bosten-WFM plan*, section Slew margin). Nets behind the
  top's kept input port cells, which ``repair_design`` never buffers, and
  nets longer than 120 um from a partition's output to an output port cell
  get repeaters before global routing.
* **Shift hold in the top's ECO without delay cells.** A delay cell on the
  routed top costs a detailed route of the whole top, which did not settle.
  Cells on shift hold paths keep their flavour in the ECO's faster rounds,
  shift misses go to slower flavours, and a miss that no data cell can close
  goes to the capture register's clock buffers, each swap judged in a shift
  session and in the full mode.
* **Wide wires for the scan clock into the partitions.** Each partition's
  ``scan_clk`` pin lies about 100 um from its leaf buffer. On M3 that wire
  made ``u_chan0``'s pin late at FF, and flat shift hold inside it missed by
  0.7 ps. The route stage now gives those four nets twice the width and
  spacing.
* **Repair without gate cloning at the top**, and setup repair after the
  shift session by sizing alone, since cloning copied kept port cells.
* **Bench and interface (after 1.0, unchanged here).** The partition takes up
  to 6 words after ``in_ready`` falls (the top sends at most 4); a marker
  follows at most one write accepted after its epoch closed; ``chan_busy`` is
  high whenever ``mk_return`` counts; ``fclk`` may run at any period up to
  10 ns. *Bosten-WFM 1.0 release notes*, section After 1.0, gives them.
  From ``0eb909f`` the top bench also asserts ``fclk_rst_n`` in a rate
  switch's clock pause with the first FIFO word in flight, which kills the
  partition's mutant 10 and lets its release bars pass.

What is signed off
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - ``wfm_channel``
     - ``bosten_wfm``
   * - Release run
     - release-4
     - release-5
   * - Sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - ``signoff run --release``
     - SIGNOFF PASS, 29 checks (checkout of ``0eb909f``)
     - SIGNOFF PASS, 30 checks (checkout of ``5556643``)
   * - Hand-off read-back, sessions within the bounds
     - 17 of 20
     - 20 of 20
   * - Setup at SS with 5% OCV, worst
     - +32.5 ps
     - +10.3 ps
   * - Hold at FF, worst
     - +12.6 ps
     - +3.6 ps
   * - Flat shift hold inside the partitions at FF, worst
     -
     - +2.2 ps (``u_chan1``)
   * - Worst signal slew (limit 320 ps)
     - 283.3 ps
     - 301.3 ps at SS
   * - fclk skew across the hierarchy at SS (target 100 ps)
     -
     - 93.1 ps
   * - Placed cells, cell area
     - 11,758, 1,636.1 um2
     - 30,966, 4,615.4 um2
   * - Static IR drop, VDD / VSS (estimates)
     - 0.73% / 0.67%
     - 1.13% / 1.35%
   * - Idle against full load, full / half rate (estimates)
     -
     - 2.07% / 2.21%

Against 1.0: the top's setup margin fell from +11.5 to +10.3 ps (the routed
top read -67.1 ps before the ECO) and its hold margin from +3.7 to +3.6 ps;
fclk skew across the hierarchy is 93.1 ps against 88.7 ps; the partition's
worst slew is 283.3 ps against 281.5 ps and the top's 301.3 ps against
319.7 ps.

What is open
------------

* The partition's hand-off read-back fails 3 of 20 sessions: input hold by
  its SS views reads up to 10.18 ps optimistic on ``reg_wdata[2]``,
  ``reg_sel`` and ``in_marker_epoch[1]``, against a bound of 10 ps.
* Mutants: the top bench catches 26 of 30 and 19 of 20 of the partition's.
  Survivors 7, 9, 17 and 24 (17 and 24 caught by the partition bench) and 109
  in the control draw have no test at the top's ports.
* Slew margin. The plan aims the repairs 90 ps (the top's route stage) and
  77 ps (the partition) under the limit; the runs keep 18.7 ps at the top and
  36.7 ps at the partition.
* Flat shift hold inside ``u_chan1`` is +2.2 ps at FF, and the ECO's scan
  balance leaves ``u_chan1``'s and ``u_chan3``'s ``scan_clk`` pins 4.1 and
  6.8 ps beyond its SS bound (flat timing inside both passes).
* Output hold by the views stays optimistic at the top's outputs (up to
  107.8 ps on ``wr_ready`` at SS): time hold behind the outputs with
  the netlist and SPEF (*Bosten-WFM integration notes*, section Hand-off
  views).
* Mutant survivors 7 and 9 are neither killed nor equivalent. The partition's link reset drains the
  words of 6 cycles after ``in_ready`` falls; the interface gives 6.
* The pool and FIFO macros have typical-only models, so power, IR and the
  timing figures that rest on them are estimates.
