Runs
====

Each row is one run of the flow or of ``signoff``. Slack is in ps: WNS and TNS
are setup at the slow corner over all clocks of the mode named, hold is the
worst hold slack at the fast corner. Placement-stage figures use wires
estimated from placement and ideal clocks. Overflow is that of a trial global
route. DRC is that of the detailed router, and is empty before routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - sizing
     - ``bosten_wfm``
     - synthesis alone, EPOCHS 8 to 24
     -
     -
     -
     -
     -
     - 23,363 cells at EPOCHS 8
     - ``epochs_sizing.rst``
   * - place-1
     - ``wfm_channel``
     - placement (3_place)
     - +58.7 (full)
     - 0
     - -11.7
     - 0
     -
     - 1,378 um2 cells, 1,405 um2 macros, 54.9%
     - ``first_placement.rst``
   * - place-1
     - ``bosten_wfm``
     - placement (3_place)
     - +46.2 (full)
     - 0
     - -2.6 (full), -1,184 (shift, view artefact)
     - 0
     -
     - 3,844 um2 cells, 3,371 um2 pool macros, 54.7%
     - ``first_placement.rst``
   * - route-1
     - ``wfm_channel``
     - routed, GDS (flow's figures, extracted SPEF)
     - +7.1 (full)
     - 0
     - +7.4
     - 0
     - 0
     - 3,163 hold buffers, +8% cell area
     - ``partition_cts_first.rst``
   * - signoff-1
     - ``wfm_channel``
     - full sign-off run on route-1
     - +7.1
     - 0
     - -60.4 (shift, scan_in)
     - 0
     - 0 (router), deck clean on 36 of 65 windows
     - 1,684.6 um2 cells, 51.82 mW
     - ``partition_signoff_first.rst``
   * - route-2
     - ``wfm_channel``
     - routed, GDS, views (flow's figures, repair constraints)
     - +26.3 (full)
     - 0
     - +10.1
     - 0
     - 0
     - 3,301 hold buffers
     - ``partition_route_second.rst``
   * - signoff-2
     - ``wfm_channel``
     - full sign-off run on route-2
     - -190.4 (PHY budgets from the mean arrival)
     - -2,899
     - -41.5 (shift, scan_in)
     - 0
     - 0
     - 1,713.6 um2 cells, 51.86 mW
     - ``partition_route_second.rst``
   * - signoff-2b
     - ``wfm_channel``
     - timing checks on route-2, PHY budgets from the lclk port
     - +29.3
     - 0
     - -41.5 (shift, scan_in)
     -
     -
     -
     - ``partition_route_second.rst``
   * - top-1
     - ``bosten_wfm``
     - clock tree; global route stopped (DRT-0073, pins off track)
     - -12.7 (CTS, estimated)
     -
     - -405.7 (shift, unrepaired scan_in nets)
     -
     -
     - 5,713 hold buffers
     - ``top_route_first.rst``
   * - route-3
     - ``wfm_channel``
     - routed, GDS, views (PHY budgets from the lclk ports)
     - +31.3 (full)
     - 0
     - +10.6
     - 0
     - 0
     - 3,500 + 71 hold buffers
     - ``partition_route_third.rst``
   * - signoff-3
     - ``wfm_channel``
     - full sign-off run on route-3, OPEN
     - +29.6
     - 0
     - -41.9 (shift, scan_in and a Gray synchronizer)
     - 0
     - 0
     - 1,729.8 um2 cells, 51.88 mW
     - ``partition_route_third.rst``
   * - top-2
     - ``bosten_wfm``
     - clock tree, then global routing; stopped twice (DPL-0036 after repair, GRT-0116 overflow 222)
     - +3.0 (CTS, estimated)
     -
     - -14.3 (FF, estimated); shift -36.1
     - 222, top-left corner
     -
     - 6,675 hold buffers
     - ``top_route_first.rst``
   * - top-3
     - ``bosten_wfm``
     - global route converged (22%), repair after it stopped in an incremental route that did not converge
     -
     -
     -
     - 0 before repair
     -
     -
     - ``top_route_first.rst``
   * - top-4
     - ``bosten_wfm``
     - detailed routing without repair after global routing; stopped after 50 minutes, inside the first pass
     -
     -
     -
     - 0
     - 14,465 at 90% of the first pass
     -
     - ``top_route_first.rst``
   * - tree-trial
     - ``bosten_wfm``
     - the tree stage alone on top-4's placement, twice: delay cells for hold, and the same with balanced levels
     - +14.3 (CTS, estimated)
     -
     - -14.2 (FF, estimated)
     -
     -
     - 4,731 um2 cells, 4,171 hold cells; balanced levels changed nothing
     - ``top_route_second.rst``
   * - eco-trial
     - ``wfm_channel``
     - hold ECO in shift on a copy of route-3; stopped in detailed routing
     -
     -
     - -41.5 to +10.1 (shift, SS, before routing)
     -
     - 225,774 at 60% of the first pass
     - 10 hold buffers
     - ``top_route_second.rst``
   * - top-5
     - ``bosten_wfm``
     - trial on route-3's views, ports in slots, delay cells for hold; detailed routing stopped in its second pass
     - -61.6 (CTS, estimated)
     -
     - -15.8 (FF, estimated)
     - 0
     - 14,841 after the first pass (55 min)
     - 4,804 um2 cells, 4,542 hold cells
     - ``top_route_second.rst``
   * - top-6
     - ``bosten_wfm``
     - ``make top-final`` to global routing; detailed routing, fill, final and GDS by hand with three routing passes
     - -158.7 (full, final report)
     - -668.1
     - -6.0 (fclk, FF)
     - 0
     - 2,386
     - 31,500 cells, 4,733.1 um2
     - ``top_route_second.rst``
   * - signoff-top-6
     - ``bosten_wfm``
     - full sign-off run on top-6, SIGNOFF FAIL (pending rows still those from before routing)
     - -158.7
     -
     - -245.1 (full, FF); -396.3 at SS
     - 0
     - 1,969 (routing check), 233 (deck)
     - 321.65 mW (307.8 in macros, estimate), IR 3.88%
     - ``top_route_second.rst``
   * - signoff-top-6b
     - ``bosten_wfm``
     - the same run again with the pending rows rewritten, SIGNOFF OPEN
     - -158.7
     -
     - -245.1 (full, FF); -396.3 at SS
     - 0
     - 1,969 (routing check), 233 (deck)
     - 20 checks pass, 9 open
     - ``top_route_second.rst``
   * - route-4
     - ``wfm_channel``
     - rebuilt from the floorplan; shift hold repaired with gated registers clocked; routed, GDS, views
     - +36.9 (full, final report)
     -
     - +6.4 (fclk)
     - 0
     - 0
     - 12,973 cells, 1,726.9 um2
     - ``top_route_second.rst``
   * - signoff-4
     - ``wfm_channel``
     - full sign-off run on route-4, SIGNOFF PASS
     - +27.6
     - 0
     - +5.3 (full); shift +11.1
     - 0
     - 0
     - 51.88 mW, IR 0.73%
     - ``top_route_second.rst``
   * - gatesim-top6
     - ``bosten_wfm``
     - ``signoff run --only gatesim`` on top-6 with the bench's reset check fixed: twenty runs pass
     -
     -
     -
     -
     -
     -
     - ``top_route_third.rst``
   * - rtl-synth
     - ``bosten_wfm``
     - ``signoff run --only rtl`` on the synthesized netlist with register arrays mapped word by word: 6,079 of 6,103 next states proved, no difference in 64 random runs
     -
     -
     -
     -
     -
     - 3,693.2 um2 of cells at SDFH size
     - ``top_route_third.rst``
   * - tree-trial-2
     - ``bosten_wfm``
     - tree stage on top-6's placement with ICG views, free branch rebuilt and SRAM clocks moved (four trials)
     - +19.8 (estimated wires)
     -
     - +14 (estimated wires)
     -
     -
     - 5,567 hold cells
     - ``top_route_third.rst``
   * - sdc-trial
     - ``bosten_wfm``
     - ``signoff run --only sdc,exceptions,constrained`` on top-6, three versions of the idle-rate cut: plain false paths fail constrained, a 2 ns bound fails sdc's max-delay limit, a half-rate multicycle passes all three
     -
     -
     -
     -
     -
     -
     - ``top_route_third.rst``
   * - chan-clean
     - ``wfm_channel``
     - clean-checkout rebuild to GDS and views (``make chan-abstract``, then ``make signoff``); netlist and DEF byte for byte route-4's
     - as route-4
     -
     - as route-4
     - 0
     - 0
     - 12,973 cells, 1,726.9 um2
     - ``top_route_third.rst``
   * - signoff-chan-clean
     - ``wfm_channel``
     - full sign-off run in the clean checkout, SIGNOFF PASS
     - +27.6
     - 0
     - +5.3 (full); shift +11.1
     - 0
     - 0
     - 26 checks pass
     - ``top_route_third.rst``
   * - top-7
     - ``bosten_wfm``
     - clean-checkout ``make signoff`` at ``144b214``: synthesis to GDS with three routing passes
     - -97.4 (full, final report)
     - -980.2
     - -4.9 (fclk, FF)
     - 0
     - 2,264
     - 34,379 instances without fill, 4,791.9 um2
     - ``top_route_third.rst``
   * - signoff-top-7
     - ``bosten_wfm``
     - full sign-off run of ``make signoff``, SIGNOFF FAIL (sdc and crossings on the constraints of ``144b214``)
     - -97.4
     -
     - -4.9 (FF); shift PHY output -89.7 at SS
     - 0
     - 1,810 (routing check), 181 (deck)
     - 321.1 mW (estimate), IR 3.02%
     - ``top_route_third.rst``
   * - signoff-top-7b
     - ``bosten_wfm``
     - sign-off of top-7 with the constraints of ``cc75dd4`` naming the clean checkout's partition results: partitions drew only their Liberty power (IR 0.93%); stopped before drc
     - -97.4
     -
     - -4.9 (FF)
     - 0
     - 1,810 (routing check)
     - not used
     - ``top_route_third.rst``
   * - signoff-top-7c
     - ``bosten_wfm``
     - full sign-off run on top-7 with the constraints of ``cc75dd4`` and the partition's recorded run, SIGNOFF OPEN
     - -97.4
     -
     - -4.9 (FF); shift PHY output -89.7 at SS
     - 0
     - 1,810 (routing check), 181 (deck)
     - 22 checks pass, 7 open; IR 3.02%
     - ``top_route_third.rst``
   * - drt-continue
     - ``bosten_wfm``
     - trial: ``detailed_route`` on top-7's routed database; it ran track assignment and pass 0 again (logs lost with the machine)
     -
     -
     -
     -
     -
     -
     - ``top_route_fourth.rst``
   * - eco-trial
     - ``bosten_wfm``
     - trial: data-path threshold-voltage swaps on top-7's routed database, 78 swaps (logs lost with the machine)
     - -24.4 (fclk, from -97.4)
     -
     - +2.1 (from -4.9)
     -
     -
     - SL cells 4,633 to 4,680 of 31,291
     - ``top_route_fourth.rst``
   * - route-5
     - ``wfm_channel``
     - ``make chan-abstract`` at ``6545b76`` on a new machine: final figures line for line as route-4's
     - +27.6 (as route-4)
     - 0
     - +5.3 (as route-4)
     - 0
     - 0
     - as route-4
     - ``top_route_fourth.rst``
   * - eco-test-chan
     - ``wfm_channel``
     - ECO stage on route-5's database with fclk uncertainty raised to 110 ps (setup) and 20 ps (hold)
     - +0.1 (from -43.1)
     -
     - -2.5 (from -6.4, two port inputs)
     -
     -
     - 149 cells faster, 5 slower
     - ``top_route_fourth.rst``
   * - top-8
     - ``bosten_wfm``
     - ``make top-final`` at ``c0a3235``; stopped in detailed routing after pass 0 (top-7's count), once its tree had been read
     - -47.9 (tree report)
     -
     - -62.8 (tree report)
     - 0
     - 14,619 after pass 0
     - 24,938 placed cells
     - ``top_route_fourth.rst``
   * - tree-9t
     - ``bosten_wfm``
     - side test of place and tree stages of ``13b28f7`` at 4 threads on top-8's floorplan
     - +11.1 (tree report)
     -
     - -16.1 (tree report)
     -
     -
     - fclk registers 488.6 to 607.6 ps at SS
     - ``top_route_fourth.rst``
   * - signoff-chan-5
     - ``wfm_channel``
     - full sign-off run on route-5 (``--record``), SIGNOFF PASS
     - +27.6
     -
     - +5.3
     - 0
     - 0
     - 27 checks pass
     - ``top_route_fourth.rst``
   * - top-9
     - ``bosten_wfm``
     - ``make top-final`` at ``13b28f7``: nine routing passes, ECO stage, GDS
     - +0.2 (after the ECO; -84.0 before)
     - 0
     - -0.9 (fclk, FF)
     - 0
     - 68
     - 24,916 placed cells
     - ``top_route_fourth.rst``
   * - signoff-top-9
     - ``bosten_wfm``
     - full sign-off run on top-9 (``--record``), SIGNOFF OPEN; the ECO's extraction had dropped the router's patches
     - +0.2
     -
     - -0.9 (FF); shift PHY output -74.2 at SS
     - 0
     - thousands of corner-spacing markers (patches lost)
     - 22 checks pass, 7 open; IR 3.02%
     - ``top_route_fourth.rst``
   * - top-9b
     - ``bosten_wfm``
     - top-9's route through the ECO stage of ``fdc6fee`` and the final stage, by hand (4 threads)
     - +0.2
     -
     - -0.9
     - 0
     - 68
     - as top-9
     - ``top_route_fourth.rst``
   * - signoff-top-9b
     - ``bosten_wfm``
     - ``signoff run --only routing,lvs,drc`` on top-9b, SIGNOFF PARTIAL
     -
     -
     -
     -
     - 68 routing markers, 1 short group, 24 deck markers (76 of 380 windows)
     - routing, lvs, drc open
     - ``top_route_fourth.rst``
   * - t9eco
     - ``bosten_wfm``
     - ECO stage of ``d3f9431`` (slew round) on top-9's routed database, 4 threads
     - +0.2
     -
     - -0.9
     -
     -
     - slew misses at SS 72 to 5
     - ``top_route_fourth.rst``
   * - checks-9b
     - both
     - ``make sta-checks`` and ``make sim-checks`` on top-9b and route-5 (second build folder)
     - -191.1 (flat, PHY inputs)
     -
     - -0.9 (flat, FF)
     -
     -
     - fclk skew 137.0 ps (fails), insertion 571.6 ps at SS
     - ``top_route_fourth.rst``
   * - top-10
     - ``bosten_wfm``
     - ``make top-final`` at ``f157849``, ECO and final stages again at ``e83b14c``: nine routing passes, GDS
     - +3.7 (after the ECO; -72.4 before)
     - 0
     - -2.8 (fclk, FF)
     - 0
     - 14
     - 24,932 placed cells
     - ``top_route_fourth.rst``
   * - t10eco
     - ``bosten_wfm``
     - ECO stage of ``e83b14c`` (clock-buffer rounds for hold) on top-10's routed database, 4 threads
     - +3.7
     -
     - -2.8 (from -21.9 after the data-path rounds)
     -
     -
     - 17 clock buffers swapped for hold
     - ``top_route_fourth.rst``
   * - signoff-top-10
     - ``bosten_wfm``
     - ``make signoff-top`` on top-10 (``--record``), SIGNOFF FAIL: drc and lvs pass but their pending rows stood
     - +3.7
     -
     - -2.8 (FF); shift PHY output -70.1 at SS
     - 0
     - 14 (routing check), 0 (deck)
     - 22 checks pass; IR 3.02%
     - ``top_route_fourth.rst``
   * - signoff-top-10b
     - ``bosten_wfm``
     - ``make signoff-top`` on top-10 with the drc and lvs rows removed (``--record``), SIGNOFF OPEN
     - +3.7
     -
     - -2.8 (FF); shift PHY output -70.1 at SS
     - 0
     - 14 (routing check), 0 (deck)
     - 24 checks pass, 5 open; IR 3.02%; 321.2 mW (estimate)
     - ``top_route_fourth.rst``
   * - checks-10
     - both
     - ``make -k checks`` on top-10 and route-5: all pass but top flat timing
     - -191.1 (flat, PHY inputs)
     -
     - -2.8 (flat, FF)
     -
     -
     - fclk skew 99.0 ps, insertion 554.8 ps at SS
     - ``top_route_fourth.rst``
   * - flat-10b
     - ``bosten_wfm``
     - ``make check-flat-timing-top`` on top-10 with the constraints of ``9ac508d``
     - +3.7 (flat)
     - 0
     - -2.8 (flat, FF); shift -154.0 at SS
     -
     -
     - 4 of 6 sessions fail
     - ``top_route_fourth.rst``
   * - hold-1
     - ``wfm_channel``
     - ``make chan-final`` (4 threads) at ``d39eae6``, scan chains ordered by clock gate
     - +33.4 (full)
     - 0
     - +6.5 (full)
     - 0
     - 0
     - 1,703.7 um2, 3,298 hold buffers
     - ``hold_buffers.rst``
   * - hold-2
     - ``wfm_channel``
     - ``make chan-final`` (4 threads) at ``3359074``, and FIFO write clocks two levels up
     - +19.2 (full)
     - 0
     - +3.5 (full)
     - 0
     - 0
     - 1,631.2 um2, 2,303 hold buffers
     - ``hold_buffers.rst``
   * - pins-1
     - ``wfm_channel``
     - ``make chan-gp`` at ``82f46b9`` (pin keep-outs at the M5 straps), 4 threads
     -
     -
     -
     -
     -
     - nearest M5 signal pin 0.084 um from a strap (route-5 0.060 um)
     - ``top_route_convergence.rst``
   * - pool-1
     - ``bosten_wfm``
     - floorplan to global route at ``9ecfec2`` (pool packed to the right), on top-10's netlist and route-5's views, 4 threads
     - +33.2 (after the tree)
     -
     - +15.0
     - 0
     -
     - rows 6,722 um2, 70.7% filled (top-10 5,974 um2, 79.4%)
     - ``top_route_convergence.rst``
   * - route-6
     - ``wfm_channel``
     - ``make chan-abstract`` in the main checkout (pins clear of the straps, PHY outputs in shift from the port), rebuilt from its tree stage once the shared settings changed, 8 threads
     - +32.9 (flow's final report)
     - 0
     - +8.5
     - 0
     - 0
     - 1,724.6 um2
     - ``top_route_fifth.rst``
   * - signoff-6
     - ``wfm_channel``
     - ``make signoff-chan`` on route-6 (``--record``), SIGNOFF PASS, 28 checks
     - +26.6
     - 0
     - +3.6
     -
     - 0
     - 1,724.6 um2
     - ``top_route_fifth.rst``
   * - top-11
     - ``bosten_wfm``
     - ``make top-final`` in the main checkout on route-6: scan_clk distribution, leaf split, pool packed, partition M6 pairs, hold step; routed, ECO stopped (router DRT-1231 in the hold step), not signed off
     - +14.9 (routed, before the ECO)
     - 0
     - +1.1 (fclk, FF)
     - 0
     - 2
     - 24,839 placed cells
     - ``top_route_fifth.rst``
   * - route-7
     - ``wfm_channel``
     - ``make BUILD=... chan-abstract`` in a clean checkout of the run branch (as route-6, plus scan chains ordered by clock gate, FIFO write clocks two levels up, shift window passes), 8 threads
     - +24.7 (flow's final report)
     - 0
     - +8.0
     - 0
     - 0
     - 1,632.6 um2, 2,346 hold buffers
     - ``hold_buffers.rst``
   * - signoff-7
     - ``wfm_channel``
     - ``signoff run`` on route-7 (``--record``, 4 jobs), SIGNOFF PASS, 28 checks
     - +25.3
     - 0
     - +8.6
     -
     - 0
     - 1,632.6 um2
     - ``top_route_fifth.rst``
   * - top-12
     - ``bosten_wfm``
     - ``make BUILD=... top-final`` in a clean checkout of the run branch (as top-11, plus the hold-buffer causes and route-7), 8 threads; ECO with Vt swaps only, the hold step added nothing
     - +2.9 (after the ECO)
     - 0
     - +0.4
     - 0
     - 2
     -
     - ``top_route_fifth.rst``
   * - signoff-top-12a
     - ``bosten_wfm``
     - ``signoff run`` on top-12, SIGNOFF FAIL: lock (the top's shift outputs given ``against = "pin"``)
     -
     -
     -
     -
     -
     -
     - ``top_route_fifth.rst``
   * - signoff-top-12c
     - ``bosten_wfm``
     - ``signoff run`` on top-12 with the top's shift budgets at the registers' mean arrival, SIGNOFF FAIL: 26 passed, routing, electrical and levels open
     - +2.9
     - 0
     - +0.4
     -
     - 2
     -
     - ``top_route_fifth.rst``
   * - checks-12
     - ``bosten_wfm``
     - ``make checks`` on top-12: scan shift, power-up and idle power pass; flat shift hold fails (-17.5 ps at FF in ``u_chan0``), fclk skew across the hierarchy 133.9 ps at SS fails
     -
     -
     - -17.5 (flat, shift)
     -
     -
     -
     - ``signoff/pending``
   * - route-8
     - ``wfm_channel``
     - ``make signoff-chan`` on a new machine at ``46dbd4b`` (same partition inputs as route-7), 8 threads
     - +25.3
     - 0
     - +8.6
     - 0
     - 0
     - 1,632.6 um2
     - this table
   * - signoff-8
     - ``wfm_channel``
     - ``signoff run`` on route-8 (``--record``, 8 jobs), SIGNOFF PASS, 28 checks, the same figures as signoff-7
     - +25.3
     - 0
     - +8.6
     -
     - 0
     - 1,632.6 um2
     - this table
   * - route-9
     - ``wfm_channel``
     - ``make signoff-chan`` on a new machine at ``ca3a1e1`` (same partition inputs as route-7), 8 threads
     - +25.3
     - 0
     - +8.6
     - 0
     - 0
     - 1,632.6 um2
     - this table
   * - signoff-9
     - ``wfm_channel``
     - ``signoff run`` on route-9 (``--record``, 8 jobs), SIGNOFF PASS, 28 checks, the same figures as signoff-7
     - +25.3
     - 0
     - +8.6
     -
     - 0
     - 1,632.6 um2
     - this table
   * - signoff-10
     - ``wfm_channel``
     - ``signoff run`` on route-9 with the bench's wake run (``fdce36e``, ``--record``, 4 jobs), SIGNOFF PASS, 28 checks
     - +25.3
     - 0
     - +8.6
     -
     - 0
     - 1,632.6 um2
     - ``bench.rst``
   * - top-13
     - ``bosten_wfm``
     - ``make signoff-top`` at ``46dbd4b``, lost in detailed routing when the session ended
     -
     -
     -
     -
     -
     -
     - this table
   * - top-14
     - ``bosten_wfm``
     - ``make signoff-top`` at ``2bab9f0`` (band of three rows, buffers on the PHY and link clock ports), stopped in the tree stage
     - -185.0 (placement, ideal clocks)
     -
     -
     -
     -
     - 26,042 placed cells
     - ``top_port_buffers.rst``
   * - top-15
     - ``bosten_wfm``
     - ``make signoff-top`` at ``813caa6`` (three rows, PHY ports only), global routing failed (GRT-0116)
     - +16.7 (tree stage, fclk)
     -
     - -2.8 (tree stage)
     - 4,184
     -
     - 26,034 placed cells
     - ``top_port_buffers.rst``
   * - top-16
     - ``bosten_wfm``
     - ``make top-final`` at ``7ad2b5f`` (band of seven rows), 8 threads; ECO and final stages again at ``dfb67b6`` (slew repeaters off, supply pins of the port buffers tied)
     - +12.9 (after the ECO)
     - 0
     - +6.5
     - 0
     - 0
     - 4,516 um2
     - ``top_route_sixth.rst``
   * - signoff-top-16
     - ``bosten_wfm``
     - ``signoff run`` on top-16's first final database (ECO at ``9752385``), SIGNOFF FAIL: grid and ir (port buffers' supply pins on no net), routing and levels (stale pending rows), electrical open
     - +12.9
     - 0
     - +6.5
     -
     - 0
     -
     - ``top_route_sixth.rst``
   * - signoff-top-16b
     - ``bosten_wfm``
     - ``signoff run`` on top-16 at ``c6c7230`` (``--record``, 8 jobs), SIGNOFF OPEN: 28 passed, electrical open (slew on 8 ``scan_in`` nets)
     - +12.9
     - 0
     - +6.5
     -
     - 0
     - 4,516 um2
     - ``top_route_sixth.rst``
   * - checks-16
     - ``bosten_wfm``
     - ``make checks`` on top-16 and route-9 at ``c6c7230``: scan shift, power-up, idle power, utilization, per-partition skew, Gray skew and IR pass (partition IR 0.73% with sign-off's activity); flat shift hold (-36.2 ps at FF in ``u_chan0``) and fclk skew across the hierarchy (136.5 ps at SS) fail
     -
     -
     - -36.2 (flat, shift)
     -
     -
     -
     - ``top_route_sixth.rst``
   * - top-17
     - ``bosten_wfm``
     - ``make top-cts`` and ``make top-final`` with the flow of ``6d9e301`` (scan port buffers to the strip, scan_clk leaves in the strip, fclk delay-buffer trim, free branch lead), 8 threads
     - +10.2 (after the ECO)
     - 0
     - +3.2
     - 0
     - 0
     - 4,535 um2
     - ``top_route_seventh.rst``
   * - signoff-top-17
     - ``bosten_wfm``
     - ``signoff run`` on top-17 (``--record``, 8 jobs), SIGNOFF FAIL only because the pending electrical row no longer matched a miss: every other check and electrical's 19 other items pass (worst slew 317.8 ps at SS)
     - +10.4
     - 0
     - +3.2
     -
     - 0
     - 4,535 um2
     - ``top_route_seventh.rst``
   * - checks-17
     - ``bosten_wfm``
     - ``make checks`` on top-17 and route-9: everything passes (fclk skew across the hierarchy 88.2 ps at SS, free branch -9.6 ps) but flat shift hold inside ``u_chan2`` and ``u_chan3`` (-4.4 and -2.9 ps at FF)
     -
     -
     - -4.4 (flat, shift)
     -
     -
     -
     - ``top_route_seventh.rst``
   * - release-1
     - both
     - clean checkout of ``8bc2ce7``, ``make signoff`` from nothing (8 threads): SIGNOFF PASS on ``wfm_channel`` (27 checks) and ``bosten_wfm`` (28 checks), ``make checks`` passes
     - +11.5 (top)
     - 0
     - +3.7 (top)
     - 0
     - 0
     - 4,534 um2 (top)
     - ``release.rst``
   * - release-chan-2
     - ``wfm_channel``
     - ``signoff run --release`` on release-1's partition (4 jobs), SIGNOFF PASS, 29 checks
     - +25.3
     - 0
     - +8.6
     -
     - 0
     - 1,633 um2
     - ``release.rst``
   * - release-top-1
     - ``bosten_wfm``
     - ``signoff run --release`` on release-1's top (8 jobs), SIGNOFF PASS, 30 checks; a first try with the results given by ``-D`` from a clone without the partition's sign-off run failed levels and record
     - +11.5
     - 0
     - +3.7
     -
     - 0
     - 4,534 um2
     - ``release.rst``
   * - signoff-head-1
     - both
     - ``signoff run`` on release-1's layouts from a checkout of ``39eaf13`` (benches with the marker-order check and the partition bench, 8 jobs): SIGNOFF PASS on ``wfm_channel`` (28 checks) and ``bosten_wfm`` (29 checks), figures as release-1; idle-power check rerun, 2.04% and 2.18%
     - +11.5 (top)
     - 0
     - +3.7 (top)
     - 0
     - 0
     - 4,534 um2 (top)
     - ``release.rst``
   * - handoff-4
     - ``wfm_channel``
     - trial, not kept: partition views of release-1 written with each data input's slew under its budget's driving cell; read-back fails 9 of 20 sessions with the slews on both bounds and 3 of 20 with setup only (``shift`` setup 34.5 ps pessimistic at SS)
     -
     -
     -
     -
     -
     -
     - ``handoff.rst``
   * - handoff-3
     - both
     - ``make handoff`` and ``make check-handoff`` on release-1 (clean clone of ``8bc2ce7``, 2 threads): views built; read-back fails 3 of 20 sessions on the partition (one port each) and 4 of 20 on the top (``wr_byte_en`` setup by the view up to 26.0 ps optimistic at SS)
     -
     -
     -
     -
     -
     -
     - ``handoff.rst``
   * - handoff-2
     - both
     - ``make handoff`` and ``make check-handoff`` on route-9 and top-16, 2 threads: views built; read-back fails 3 of 20 sessions on the partition and 5 of 20 on the top
     -
     -
     -
     -
     -
     -
     - ``handoff.rst``
   * - release-chan-1
     - ``wfm_channel``
     - ``signoff run --release`` on route-9 at ``fdce36e`` (4 jobs), SIGNOFF PASS, 29 checks
     - +25.3
     - 0
     - +8.6
     -
     - 0
     - 1,632.6 um2
     - this table

   * - release-3
     - ``wfm_channel``
     - clean clone laid at ``b283ba7`` on an empty build folder, ``make signoff-chan`` (8 threads): SIGNOFF PASS, 27 checks, the figures of release-2
     - +25.7
     - 0
     - +12.9
     - 0
     - 0
     - 1,637.7 um2
     - ``release_1_1.rst``
   * - release-chan-4
     - ``wfm_channel``
     - ``signoff run --release`` on release-3's partition from a checkout of ``91fe2b5`` (4 jobs), SIGNOFF PASS, 29 checks; again from ``21a3bdf``, the same
     - +25.7
     - 0
     - +12.9
     -
     - 0
     - 1,637.7 um2
     - ``release_1_1.rst``
   * - release-3 ECO trial
     - ``bosten_wfm``
     - release-3's top, tree at ``b283ba7``'s content, routed (8 passes to 0), ECO of ``91fe2b5``: a delay cell for a shift miss at -2.2 ps started a reroute of the whole top, stopped in its first pass
     - +3.1 (ECO's own)
     -
     - +1.1 (ECO's own)
     - 0
     - 0
     -
     - ``release_1_1.rst``
   * - release-3 pass 1
     - ``bosten_wfm``
     - the same routing, ECO of ``af3eaa6`` (shift clock swaps, no delay cell), final, sign-off: SIGNOFF FAIL on electrical alone (``u_chan2/scan_in[2]``, ``[0]`` at 343.8, 341.5 ps at SS)
     - +4.1
     - 0
     - +1.1
     - 0
     - 0
     - 4,603.9 um2
     - ``release_1_1.rst``
   * - release-3 pass 2
     - ``bosten_wfm``
     - routing again at ``21a3bdf`` with 6 port repeaters (7 passes to 0), ECO, final, sign-off: SIGNOFF FAIL on electrical alone (``output1693/A``, ``output1692/A`` at 398.1, 385.9 ps at SS)
     - +1.4
     - 0
     - +5.9
     - 0
     - 0
     - 4,604.5 um2
     - ``release_1_1.rst``
   * - release-3 pass 3
     - ``bosten_wfm``
     - routing again at ``3da3212`` with 10 port repeaters (8 passes to 0), ECO, final, sign-off: SIGNOFF FAIL on electrical alone (44 loads of ``u_pool/net4760`` over 320 ps at FF, up to 368.6 ps)
     - +0.2
     - 0
     - +4.5
     - 0
     - 0
     - 4,604.9 um2
     - ``release_1_1.rst``
   * - release-3 pass 4
     - ``bosten_wfm``
     - routing at ``bf5fb40`` with the slew repair on trial global routes (9 passes to 0); the ECO stopped at ``bf5fb40`` (its hold session ran the whole pre-route hook on the routed database, DPL-0033) and ran at ``99052ed`` with no delay cell; final; sign-off: SIGNOFF PASS, 28 checks; worst signal slew 311.9 ps at SS, clock skew 73.6 ps, 31,012 placed cells
     - +18.4
     - 0
     - +1.9
     - 0
     - 0
     - 4,629.3 um2
     - ``release_1_1.rst``
   * - release-chan-5
     - ``wfm_channel``
     - release-3's partition: sign-off recorded again in the clean clone at ``99052ed`` (SIGNOFF PASS, 27 checks, figures as release-2), and ``signoff run --release`` from a checkout of ``b94386d`` (4 jobs): SIGNOFF PASS, 29 checks
     - +25.7
     - 0
     - +12.9
     -
     -
     - 1,637.7 um2
     - ``release_1_1.rst``
   * - release-top-1
     - ``bosten_wfm``
     - ``signoff run --release`` on release-3 pass 4 from a checkout of ``b94386d`` (4 jobs): SIGNOFF PASS, 30 checks (not applicable: frozen, antenna, rebuilt, faults)
     - +18.4
     - 0
     - +1.9
     -
     -
     - 4,629.3 um2
     - ``release_1_1.rst``
   * - handoff-9
     - both
     - ``make handoff`` and ``make check-handoff`` in the clean clone on release-3 pass 4 (2 threads): all 20 partition sessions and all 20 top sessions within the bounds; top worst setup -14.18 ps, input hold +4.81 ps, output hold by the view up to 191.2 ps optimistic (bounded on the pessimistic side only)
     -
     -
     -
     -
     -
     -
     - ``release_1_1.rst``
   * - checks-4
     - both
     - ``make checks`` in the clean clone on release-3 pass 4: FAIL on two checks of the top, flat shift hold inside ``u_chan0`` (-4.1 ps at SS, -15.8 ps at FF, loss 39.9 and 29.6 ps against a margin of 15) and fclk skew across the hierarchy at SS (108.5 ps, target 100); every other check passes (scan shift, power-up, idle power 2.02% / 2.16%, IR, floorplan and scan rules, utilization, SLVT share, Gray skew, the partition's flat timing and skew)
     -
     -
     -
     -
     -
     -
     - ``release_1_1.rst``
   * - checks-4-probes
     - ``bosten_wfm``
     - queries on release-3 pass 4 after checks-4, with the check scripts' own sessions and a report appended (4 threads): the failing flat shift path inside ``u_chan0`` (``u_chan_reset/xf_rst_q`` into ``u_sync_xreset/meta_q``, fclk tree into lclk tree); the ``scan_clk`` branches are the same cells as pass 3's; fclk sinks at SS from 430.1 ps (``u_chan0``'s and ``u_chan1``'s FIFO macro clocks) to 538.6 ps (``u_dispatch`` ``g_rep[2]`` registers); ``u_chan0`` and ``u_chan1`` fed through ``clkbuf_3_1_0``, the other two through ``clkbuf_3_5_0``
     -
     -
     -
     -
     -
     -
     - ``release_1_1.rst``
   * - eco-scan-gap-test-1
     - ``bosten_wfm``
     - trial, not on main (branch ``trial-eco-scan-gap``): a scan_clk gap step ahead of the ECO on copies of pass 4's routed database (8 threads): ``u_chan0``'s chain and leaf to SL took its scan_clk pin from +14.6 to +4.6 ps after its fclk pin at FF (flat inside ``u_chan0`` still -4.4 ps at FF), the fclk leaf at its pin to R to +0.9 ps (-0.5 ps), the leaf's parent to R to -2.1 ps; run ahead of the ECO's own rounds (setup +18.2, hold +2.8 ps on its extraction, no delay cell), every flat shift session passed (inside ``u_chan0`` +2.5 ps at FF); fclk skew across the hierarchy at SS 104.5 ps
     - +18.2
     - 0
     - +2.8
     -
     -
     -
     - ``release_1_1.rst``
   * - release-2
     - both
     - clean clone, ``make signoff`` at the flow of ``f370b7c`` (8 threads; partition at ``e8fa381``'s content, equal for the partition): ``wfm_channel`` SIGNOFF PASS (27 checks); ``bosten_wfm`` routed to 0 violations, ECO swaps to +3.1 / +0.9 ps on its own extraction, then the router's rerun for two hold delay cells stayed at 2,942 violations after five passes and the run was stopped before the final stage
     - +25.7 (partition)
     - 0
     - +12.9 (partition)
     - 0
     - 0 (partition), 2,942 (top, ECO reroute)
     - 1,638 um2 (partition)
     - ``port_cells.rst``
   * - release-chan-3
     - ``wfm_channel``
     - ``signoff run --release`` on release-2's partition from a checkout of ``bb6dd9a`` (4 jobs), SIGNOFF PASS, 29 checks
     - +25.7
     - 0
     - +12.9
     -
     - 0
     - 1,638 um2
     - ``port_cells.rst``
   * - handoff-5
     - ``wfm_channel``
     - trial, not kept: release-1's partition views written with the driving cell's edge at the clock ports; read-back fails 5 of 20 sessions (setup +21.4 ps at SS in ``full``, -26.8 ps in ``shift``)
     -
     -
     -
     -
     -
     -
     - ``handoff.rst``
   * - handoff-6
     - ``wfm_channel``
     - ``make handoff-chan`` and ``make check-handoff-chan`` on release-2's partition (2 threads), against release-1's top views: all 20 sessions pass (worst input hold +9.75 ps at SS)
     -
     -
     -
     -
     -
     -
     - ``handoff.rst``
   * - trace-1
     - both
     - handoff-3's failing read-back sessions repeated with paths reported from each port to its first register, and again with the driving cells dropped (2 threads): view and netlist agree to 0.00 ps at an ideal edge; census of every port's first cell
     -
     -
     -
     -
     -
     -
     - ``port_cells.rst``
   * - slew-1
     - both
     - slews of release-1's databases with placement and global-route estimates against the final and sign-off extractions (2 threads): extraction higher by up to 125 ps (placement) and 77 ps (global route) at the 99th percentile; the ECO's extraction equals sign-off's
     -
     -
     -
     -
     -
     -
     - ``port_cells.rst``, *Bosten-WFM plan* (Slew margin)
   * - eco-test-1
     - ``bosten_wfm``
     - the ECO scripts of ``e8fa381`` on release-1's routed top with the partition views given the 320 ps input limit (4 threads): 233 pins over the 300 ps target at SS, 102 drivers swapped, 28 pins left; no delay cell
     -
     -
     -
     -
     -
     -
     - ``port_cells.rst``
   * - eco-test-2
     - ``wfm_channel``
     - the ECO scripts of ``91fe2b5`` on a copy of release-3's routed partition (4 threads), to try the shift session: 942 shift hold paths under the 20 ps guard (worst +13.8 ps), 1,148 cells held from faster flavours; no shift path under the 3 ps target, no swap; with the target at 16 ps, 233, 20 and 4 cells went slower in three rounds (worst +13.8 to +15.1 ps); ``eco_hold.tcl`` then found no endpoint under 0 ps in any mode
     -
     -
     -
     -
     -
     -
     - this table
   * - eco-test-3
     - ``bosten_wfm``
     - ``eco_vt.tcl`` of the working tree after ``91fe2b5`` on a copy of release-3's routed top (4 threads): the shift rounds took the worst shift hold from -5.1 to -2.1 ps (9 cells slower) and left ``scan_in[3]`` into ``u_dispatch/g_rep[2].rep_data_q[83]`` SI, whose port cell and hold buffers were R already; the capture leaf and its parent clock buffer, L to SL, took it to 0.0 ps with full setup +3.1 ps and hold +1.1 ps unchanged
     -
     -
     -
     -
     -
     -
     - this table
   * - port-rep-test-1
     - ``bosten_wfm``
     - the top's pre-route hook (``flow/bosten_wfm/grt_layers.tcl``) with port repeaters on a copy of release-3's tree database (4 threads): 6 nets from kept input port cells over the 256 ps target by the placement estimate (up to 475.5 ps at ``u_chan2/scan_in[0]``, 181 to 234 um), one BUFx4 each, the loads then at 141 to 184 ps; a plain ``repair_design`` on the same database had left all six alone
     -
     -
     -
     -
     -
     -
     - this table
   * - port-rep-test-2
     - ``bosten_wfm``
     - the same hook with repeaters also on nets from a partition's output pin to an output port cell longer than 120 um, on the same copy (4 threads): 10 nets, among them ``u_chan0/scan_out[2]`` and ``[3]`` (141 um, 221 to 225 ps by the placement estimate, 386 and 398 ps at release-3 pass 2's sign-off), whose port cells' inputs then read 54 and 55 ps
     -
     -
     -
     -
     -
     -
     - this table
   * - fanout-test-1
     - ``bosten_wfm``
     - trial, not kept: ``set_max_fanout 32`` and one ``repair_design`` in the pre-route hook, on a copy of release-3's tree database (8 threads): 138 nets over 32 loads split by 259 buffers and 195 cells resized; worst setup by the placement estimate -241.6 ps against -15.9 ps without the limit. The same database reads ``u_pool/net4760``'s loads at 173.6 ps by the placement estimate, where pass 3's sign-off read 333.7 ps at SS and 368.6 ps at FF
     -
     -
     -
     -
     -
     -
     - ``release_1_1.rst``
   * - fanout-test-2
     - ``bosten_wfm``
     - trial, not kept: the same with a limit of 64 (8 threads): 11 nets split by 20 buffers, estimated worst setup unchanged (-15.9 ps); but ``u_pool/net4760``'s loads went behind a new BUFx4 in R with 64 of them, read at 238.8 ps by the placement estimate against 173.6 ps before
     -
     -
     -
     -
     -
     -
     - ``release_1_1.rst``
   * - eco-test-4
     - ``bosten_wfm``
     - ``eco_vt.tcl`` of ``ee3183e`` and of the next commit, whose clock-buffer lookup is shared by the setup, hold and shift clock rounds, side by side on copies of release-3's first routed top (4 threads each): the two ECO reports are identical (both kinds of clock round swapped two buffers each)
     -
     -
     -
     -
     -
     -
     - this table
   * - port-rep-test-3
     - ``bosten_wfm``
     - the pre-route hook of ``ee3183e`` and of the next commit on a copy of release-3's tree database with a 60 um span, to force chains (4 threads): the old hook warned ``pin 'port_rep_0/A' not found`` and placed only the first repeater of each chain while reporting 26; the new one placed all 26. At the default span both give the same 10 repeaters and slews
     -
     -
     -
     -
     -
     -
     - this table
   * - slew-census-route
     - ``bosten_wfm``
     - query: release-3 pass 3's global route (``5_1_grt.odb``, global-route parasitics) against its final database with sign-off's SS and FF SPEF, worst load slew of every net (8 threads): ``u_pool/net4760`` 309.8 ps by the global route, 368.6 ps at sign-off (173.6 ps by the placement estimate); over the 708 nets read at 150 ps or more at sign-off, extraction over the route's estimate at the 95th / 99th percentile 58.5 / 71.8 ps and 1.31 / 1.39 as a ratio (1.61 at most); 26 nets over 256 ps by the route's estimate. Sets the route-stage target of 230 ps (plan, section Slew margin)
     -
     -
     -
     -
     -
     -
     - ``release_1_1.rst``
   * - route-slew-test-1
     - ``bosten_wfm``
     - trial: one round of ``repair_design`` on a trial global route's parasitics at a 20% margin (256 ps), then the flow's global route, on a copy of release-3's tree database (8 threads): 28 nets over 256 ps before the repair (worst 355.6 ps), 42 buffers in 23 nets and 12 cells resized; the flow's global route then read 14 nets over 256 ps (worst 300.3 ps). Release-3 pass 3's own global route read 26 nets over 256 ps, ``u_pool/net4760`` at 309.8 ps, setup -59.7 ps and hold +2.08 ps
     - -22.2
     - -35.2
     - -0.3
     - 0
     -
     -
     - ``release_1_1.rst``
   * - route-slew-test-2
     - ``bosten_wfm``
     - trial, not kept: two rounds at 230 ps: 81 nets over 230 ps before, 104 buffers; the flow's global route read 20 nets over 230 ps, 5 over 256 (worst 294.9 ps). Hold fell to -18.6 ps into an SRAM's write data, since the repair had sized the tree stage's weak hold buffers up
     - -39.9
     - -63.2
     - -18.6
     - 0
     -
     -
     - ``release_1_1.rst``
   * - route-slew-test-3
     - ``bosten_wfm``
     - trial, kept (the hook of ``bf5fb40``): three rounds at 230 ps with the 2,819 hold buffers kept from the repair: 81, 18 and 10 nets over 230 ps before each round, 175 buffers and 19 cells resized in all; the flow's global route read 14 nets over 230 ps and 6 over 256 (worst 290.6 ps, a scan_in repeater's net); the hook took 134 s
     - -34.4
     - -39.6
     - +0.8
     - 0
     -
     -
     - ``release_1_1.rst``
   * - handoff-8
     - both
     - trial read-back ahead of the release's own: ``make handoff`` and ``make check-handoff`` at ``bf5fb40`` (the view scripts of release-3's flow, 4 threads) on release-3's partition and on a copy of release-3 pass 3's final top (which failed sign-off on slew alone): all 20 partition sessions and all 20 top sessions within the bounds. Top, worst differences: setup -14.18 ps (``phy1_tx_data[12]``, full, SS), input hold +6.49 ps (``hwdata[0]``, SS); output hold by the view up to +198.7 ps optimistic (``rel_ready``, shift, SS), which the check bounds on the pessimistic side only
     -
     -
     -
     -
     -
     -
     - ``release_1_1.rst``
   * - handoff-7
     - ``wfm_channel``
     - ``make handoff-chan`` and ``make check-handoff-chan`` on release-3's partition before the top had views (2 threads): the views were written; the 9 view sessions of the read-back stopped on the missing top Liberty and the netlist sessions passed, so the read-back does not count
     -
     -
     -
     -
     -
     -
     - this table
   * - checks-stopped
     - both
     - ``make checks`` in release-3's clone on pass 2's top, stopped when pass 2 failed sign-off: the passes it printed (partition floorplan rules and flat timing, utilization, channels) do not count
     -
     -
     -
     -
     -
     -
     - this table
   * - pre-resize-compare
     - ``bosten_wfm``
     - the top's pre-resize hook with and without the lift of port buffers into the strip, on release-2's global placement: the written DEFs are identical
     -
     -
     -
     -
     -
     -
     - this table
   * - port-test-1
     - ``bosten_wfm``
     - trial placement and tree of the top with port cells on release-1's partition views (6 threads): repair after placement stopped with RSZ-3006 while output cells were kept; then setup repair after the shift session stopped with ODB-0373 (cloning) and RSZ-3006 (kept hold buffers); without both it ended at +21.0 ps on estimated wires
     -
     -
     -
     -
     -
     -
     - ``port_cells.rst``

Function checks (``signoff run --only lock,design,bench,coverage,mutants``):

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Bench
     - Coverage
     - Mutants (all / control)
     - Record
   * - function-1
     - ``bosten_wfm``
     - 21 of 21 items
     - pass
     - 28 of 30 / 15 of 20, pass
     - ``bench.rst``
   * - function-1
     - ``wfm_channel``
     - 15 of 15 items
     - pass
     - 25 of 30 / 17 of 20, fails the bar of 26
     - ``bench.rst``
   * - function-2
     - ``bosten_wfm``
     - pass, ten runs
     - pass
     - 29 of 30 / 17 of 20, pass
     - ``bench.rst``
   * - function-2
     - ``wfm_channel``
     - pass, ten runs
     - pass
     - 26 of 30 / 18 of 20, pass
     - ``bench.rst``
   * - function-3
     - ``bosten_wfm``
     - 22 of 22 items, reset check judged outside test mode
     - 99.9% lines, 99.4% branches, pass
     - 29 of 30 / 17 of 20, pass
     - ``top_route_third.rst``
   * - function-3
     - ``wfm_channel``
     - 16 of 16 items
     - 99.7% lines, 99.4% branches, pass
     - 26 of 30 / 18 of 20, pass
     - ``top_route_third.rst``
   * - function-4
     - ``bosten_wfm``
     - 22 of 22 items
     - 99.9% lines, 99.4% branches, pass
     - 29 of 30 / 17 of 20, pass (``goals`` fails on ``die_area_um2``, not measured without a layout)
     - ``bench.rst``
   * - function-4
     - ``wfm_channel``
     - 16 of 16 items
     - 99.7% lines, 99.4% branches, pass
     - 26 of 30 / 18 of 20, pass
     - ``bench.rst``
   * - function-5
     - ``bosten_wfm``
     - 23 of 23 items, with the wake run
     - 99.9% lines, 99.4% branches, pass
     - 30 of 30 / 19 of 20, pass
     - ``bench.rst``
   * - function-5
     - ``wfm_channel``
     - 17 of 17 items, with the wake run
     - 99.7% lines, 99.4% branches, pass
     - 26 of 30 / 20 of 20, pass
     - ``bench.rst``
   * - function-6
     - ``wfm_channel``
     - ``signoff run --only lock,design,bench,mutants`` (2 jobs) with the crossing FIFO harness added, bench passes
     - not run
     - 26 of 30 / 20 of 20, pass (survivors 7, 9, 10, 17)
     - ``bench.rst``
   * - m92-top
     - ``bosten_wfm``
     - 23 of 23 items, with the marker-order check
     - pass
     - 30 of 30 / 20 of 20, pass (mutant 92 caught in ``reset_cold``)
     - ``bench.rst``
   * - m92-chan
     - ``wfm_channel``
     - 17 of 17 items, with the marker-order check
     - pass
     - 26 of 30 / 20 of 20, pass (survivors 7, 9, 10, 17)
     - ``bench.rst``
   * - chan-bench-1
     - ``wfm_channel``
     - 17 of 17 items; partition bench runs ``busy`` (seeds 1, 2) and ``reset_lclk`` as an extra bench
     - 99.7% lines, 99.4% branches, pass
     - 27 of 30 / 20 of 20, pass (26 of 30 by the main bench alone; survivors 7, 9, 10)
     - ``bench.rst``
   * - proofs-9
     - ``wfm_channel``
     - ``make proofs`` in the main checkout after the ``reset_lo`` tasks were added (13 tasks): ``PROOFS PASS`` in 9 min 48 s
     - not run
     - mutant 9 settled by a formal run, not killed
     - ``bench.rst``
   * - mend-top
     - ``bosten_wfm``
     - 23 of 23 items, after the join cycles moved into the fence model (``a0dff40``)
     - pass
     - 30 of 30 / 20 of 20, pass
     - this table
   * - mend-chan
     - ``wfm_channel``
     - 17 of 17 items, at ``a0dff40``
     - pass
     - 27 of 30 / 20 of 20, pass (survivors 7, 9, 10)
     - this table
   * - ci-e1ca4e8
     - both
     - ``bash .ci/run`` from a clean clone of ``e1ca4e8`` (the pending rows of release-3 pass 4's failing project checks) with an empty HOME: 7 steps, 0 failed
     - pass (CI's coverage step)
     - pass (CI's mutant step)
     - README
   * - ci-28ccc61
     - both
     - ``bash .ci/run`` from a clean clone of ``28ccc61`` (release-3 pass 4's records, flow of ``b94386d``) with an empty HOME: 7 steps, 0 failed
     - pass (CI's coverage step)
     - pass (CI's mutant step)
     - README
   * - ci-b4f297b
     - both
     - ``bash .ci/run`` from a clean clone of ``b4f297b`` with an empty HOME (4 threads): 7 steps, 0 failed, about 20 min
     - pass (CI's coverage step)
     - pass (CI's mutant step)
     - README
   * - ci-3da3212
     - both
     - ``bash .ci/run`` from a clean clone of ``3da3212`` with an empty HOME (4 threads): 7 steps, 0 failed, about 21 min
     - pass (CI's coverage step)
     - pass (CI's mutant step)
     - README
   * - ci-5a59c6b
     - both
     - ``bash .ci/run`` from a clean clone of ``5a59c6b`` with an empty HOME (4 threads): 7 steps, 0 failed, about 16 min
     - pass (CI's coverage step)
     - pass (CI's mutant step)
     - README
   * - ci-3461f0d
     - both
     - ``bash .ci/run`` from a clean clone of ``3461f0d`` with an empty HOME (4 threads): 7 steps, 0 failed, about 12 min, with the port cell rule on the partition's global placement
     - pass (CI's coverage step)
     - pass (CI's mutant step)
     - README
   * - ci-ea2ec3c
     - both
     - ``bash .ci/run`` from a clean clone of ``ea2ec3c`` with an empty HOME (4 threads): 7 steps, 0 failed, 8 min 46 s
     - pass (CI's coverage step)
     - pass (CI's mutant step)
     - README
   * - ci-b8da545
     - both
     - ``bash .ci/run`` from a clean clone of ``b8da545`` with an empty HOME (4 threads): 7 steps, 0 failed, 9 min 13 s
     - pass (CI's coverage step)
     - pass (CI's mutant step)
     - README
   * - ci-5f66559
     - both
     - ``bash .ci/run`` from a clean clone of ``5f66559`` with an empty HOME (4 threads): 7 steps, 0 failed, 12 min 6 s, with the marker-order check and the partition bench
     - pass (CI's coverage step)
     - pass (CI's mutant step)
     - README
   * - ci-da0f211
     - both
     - ``bash .ci/run`` from a clean clone of ``da0f211`` with an empty HOME (4 threads): 7 steps, 0 failed
     - pass (CI's coverage step)
     - pass (CI's mutant step)
     - README
   * - ci-4cad334
     - both
     - ``bash .ci/run`` from a clean clone of ``4cad334`` with an empty HOME (4 threads): 7 steps, 0 failed
     - pass (CI's coverage step)
     - pass (CI's mutant step)
     - README
