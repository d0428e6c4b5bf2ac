Bosten-WFM 1.1 release notes
============================

**Release 1.1 is not released.** These notes describe its candidate, both
levels of release run release-6. Both levels sign off, but two project
checks fail at the top and the partition's hand-off read-back fails 3 of 20
sessions (section What is open). Release 1.0 (``8bc2ce7``) stays
the release of record and stays buildable from that commit.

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

Release run release-6 built both levels from an empty build folder on a new
machine, with the flow of ``890b87a`` and the top's final stage of
``7ed3f57``; every stage is keyed on the content of its inputs (*Release run
of 1.1 (release-6)* in the run records). Release runs release-4 and release-5
were the earlier candidates. Their layouts break rules of the kit that
sign-off did not show (section What changed).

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
* **Spaced wires for the scan clock into the partitions.** Each partition's
  ``scan_clk`` pin lies about 100 um from its leaf buffer. On M3 that wire
  made ``u_chan0``'s pin late at FF, and flat shift hold inside it missed by
  0.7 ps. The route stage now gives those four nets twice the spacing at the
  minimum width. Release-5 drew them at twice the width, which M4 to M7
  forbid (W.3).
* **Supply via pads on M3 drawn 40 nm high.** The stacks from the M2 rails
  to the M5 straps left M3 pads whose ends are short edges, 21 nm from the
  signal wire on the next track, under the 25 nm of M3.S.2.
* **Block pins on the drawing layers.** The top's GDS draws every pin of
  the top and of the partition copies on its drawing layer too, because the
  wires on both sides of a partition pin stop inside it, 2 nm apart on M3.
* **Layout rules over the whole die.** ``make layout-checks`` measures wire
  widths (W.3 and the M2 and M3 width tables) and the M2 and M3 gaps at
  short edges (S.2 to S.5) over each level's final GDS, since sign-off's drc
  samples the top's windows and its deck drops those gap markers.
* **Bench.** ``reset_cold`` checks the PHY outputs during each cold reset and
  that no channel changes rate after it, which catches a synchronizer whose
  output flop keeps its value in reset.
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
     - release-6
     - release-6
   * - Sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - ``signoff run --release``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - Project checks (``make checks``)
     - pass
     - two fail (section What is open)
   * - Hand-off read-back, sessions within the bounds
     - 17 of 20
     - 20 of 20
   * - Setup at SS with 5% OCV, worst
     - +30.2 ps
     - +17.1 ps
   * - Hold at FF, worst
     - +12.4 ps
     - +1.9 ps
   * - Flat shift hold inside the partitions at FF, worst
     -
     - +6.2 ps (``u_chan2``)
   * - Worst signal slew (limit 320 ps)
     - 280.3 ps
     - 286.8 ps at SS
   * - fclk skew across the hierarchy at SS (target 100 ps)
     -
     - 84.8 ps
   * - Placed cells, cell area
     - 11,758, 1,636.1 um2
     - 30,840, 4,605.3 um2
   * - Static IR drop, VDD / VSS (estimates)
     - 0.73% / 0.67%
     - 1.13% / 1.35%
   * - Idle against full load, full / half rate (estimates)
     -
     - 2.07% / 2.22%

Against 1.0: the top's setup margin rose from +11.5 to +17.1 ps (the routed
top read -34.8 ps before the ECO) and its hold margin fell from +3.7 to
+1.9 ps; fclk skew across the hierarchy is 84.8 ps against 88.7 ps; the
partition's worst slew is 280.3 ps against 281.5 ps and the top's 286.8 ps
against 319.7 ps.

What is open
------------

* Two project checks fail on release-6's top. Flat shift hold inside
  ``u_chan2`` at SS loses 15.1 ps against the partition alone, over its
  15 ps margin (flat slack +23.3 ps), and the fclk free branch stands 26.9 ps
  ahead of the gated branches' mean at SS against a 20 ps target.
* The partition's hand-off read-back fails 3 of 20 sessions on release-6, as
  on release-4 (the top's 20 pass): input hold by its SS views reads up to
  10.18 ps optimistic on
  ``reg_wdata[2]``, ``reg_sel`` and ``in_marker_epoch[1]``, against a bound
  of 10 ps.
* Sign-off's drc samples 76 of the top's 380 windows, and its deck drops the
  M1 to M3 gap markers at short edges; ``make layout-checks`` stands in for
  those rules and the width rules only.
* Mutants: the top bench catches 26 of 30 and 19 of 20 of the partition's.
  Survivors 7, 9, 17 and 24 (17 and 24 caught by the partition bench) and 109
  in the control draw have no test at the top's ports.
* Slew margin. The plan aims the repairs 90 ps (the top's route stage) and
  77 ps (the partition) under the limit; release-6 keeps 33.2 ps at the top
  and 39.7 ps at the partition.
* The ECO's scan balance leaves ``u_chan2``'s ``scan_clk`` pin 0.4 ps beyond
  its SS bound, and the top holds at +1.9 ps at FF.
* Output hold by the views stays optimistic at the top's outputs (up to
  107.8 ps on ``wr_ready`` at SS): time hold behind the outputs with
  the netlist and SPEF (*Bosten-WFM integration notes*, section Hand-off
  views).
* Mutant survivors 7 and 9 are neither killed nor equivalent. The partition's link reset drains the
  words of 6 cycles after ``in_ready`` falls; the interface gives 6.
* The pool and FIFO macros have typical-only models, so power, IR and the
  timing figures that rest on them are estimates.
