Bosten-WFM 1.1 release notes
============================

**Release 1.1 is not released.** These notes describe its candidate, built
in release run release-3. Both levels sign off and pass the release bars, and
all 40 hand-off read-back sessions pass, but the project's own checks fail
two checks on the top (section What is open). Release 1.0 (``8bc2ce7``)
stays the release of record and stays buildable from that commit.

Bosten-WFM 1.1 is the write-fence merger for one die-to-die port of the
compute die, in ASAP7 at a 1.06 GHz ``fclk``: the top level ``bosten_wfm`` over
four copies of the hardened channel partition ``wfm_channel``, in the modes
``full``, ``half`` and ``shift``. The RTL and the constraints' budgets are
those of 1.0. Release 1.1 changes the layout's boundary, so that the hand-off
views can be timed against, and the flow's slew repair, so that the worst
signal slew no longer passes by a routing accident.

Release commit
--------------

The candidate's flow is that of ``b94386d``: the top's routing ran the flow
of ``bf5fb40`` and its ECO that of ``99052ed``, and the later commits change
records and documents only. Release run release-3 built both levels from an
empty folder in a clean clone of the project, moved to later commits between
stages; every stage is keyed on the content of its inputs (*Release run of
1.1 (release-3)* in the run records).

What changed since 1.0, and why
-------------------------------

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
* **Repair without gate cloning at the top**, and setup repair after the
  shift session by sizing alone, since cloning copied kept port cells.
* **Bench and interface (after 1.0, unchanged here).** The partition takes up
  to 6 words after ``in_ready`` falls (the top sends at most 4); a marker
  follows at most one write accepted after its epoch closed; ``chan_busy`` is
  high whenever ``mk_return`` counts; ``fclk`` may run at any period up to
  10 ns. *Bosten-WFM 1.0 release notes*, section After 1.0, gives them.

What is signed off
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - ``wfm_channel``
     - ``bosten_wfm``
   * - Sign-off in the clean clone
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 28 checks (fourth pass)
   * - ``signoff run --release`` (checkout of ``b94386d``)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - Hand-off read-back, sessions within the bounds
     - 20 of 20
     - 20 of 20
   * - Setup at SS with 5% OCV, worst
     - +25.7 ps
     - +18.4 ps
   * - Hold at FF, worst
     - +12.9 ps
     - +1.9 ps
   * - Worst signal slew at SS (limit 320 ps)
     - 301.2 ps
     - 311.9 ps
   * - Largest data input pin capacitance in the SS view
     - 1.17 fF
     - 2.37 fF
   * - Placed cells, cell area
     - 11,773, 1,637.7 um2
     - 31,012, 4,629.3 um2
   * - Static IR drop, VDD / VSS (estimates)
     - 0.73% / 0.67%
     - 1.13% / 1.35%
   * - Idle against full load, full / half rate (estimates)
     -
     - 2.02% / 2.16%

Against 1.0: the top's setup margin rose from +11.5 to +18.4 ps and its hold
margin fell from +3.7 to +1.9 ps (the ECO closes hold to zero and no
further); the partition's worst slew rose from 281.5 to 301.2 ps and the
top's fell from 319.7 to 311.9 ps; the top's views' ``wr_byte_en`` pin
capacitance fell from 11.50 fF to 0.84 fF. Cell counts rose by 76 a partition
and 341 at the top (port cells, repeaters and the slew repair).

What is open
------------

* ``make checks`` fails two checks on the top. Flat shift hold inside
  ``u_chan0`` misses by 4.1 ps at SS and 15.8 ps at FF (its ``scan_clk`` pin
  sees the clock 14.6 ps after its fclk pin at FF after routing, where the
  tree stage aimed at 5 ps before on placement estimates), and fclk skew
  across the hierarchy reads 108.5 ps at SS against 100 ps (release 1.0:
  88.7 ps). Both concern the top's clock tree as built (the ``scan_clk``
  delay chains, and fclk at the partitions' pins against the top's deepest
  registers). The sign-off command, which times the partitions through their
  views, sees neither.
* Slew margin. The plan aims the repairs 90 ps (the top's route stage) and
  77 ps (the partition) under the limit; the run keeps 8.1 ps at the top and
  18.8 ps at the partition, each on a net whose extracted slew its repair
  estimate reads far lower.
* Output hold by the views is up to 191.2 ps optimistic at the top's
  ``rel_ready`` (shift, SS): time hold behind the outputs with the netlist
  and SPEF (*Bosten-WFM integration notes*, section Hand-off views).
* Mutant survivors 7 and 9 are neither killed nor equivalent, and 10 is
  proved harmless only outside resets. The partition's link reset drains 6
  of the 8 words that its own comment promised; the interface gives 6.
* The pool and FIFO macros have typical-only models, so power, IR and the
  timing figures that rest on them are estimates.
