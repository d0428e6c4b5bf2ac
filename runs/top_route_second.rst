Shift hold that the flow could not see, and the top's crowded corner
=====================================================================

Runs route-4 (``wfm_channel``), top-5 (a trial of the top on route-3's views)
and top-6 (``bosten_wfm``, ``make top-final``).

Why the routed partition missed shift hold
------------------------------------------

Sign-off on route-3 found shift hold at -41.9 ps (SS) from ``scan_in[2]`` to
``u_framer/spare_q[163]`` SI, while the flow's shift session after the tree
had found nothing there. The same path in a session of the flow's kind, on the
routed database with extracted wires::

  Startpoint: scan_in[2] (input port clocked by scan_clk)
  Endpoint: u_framer/spare_q[163]$_DFFE_PP_ (rising edge-triggered flip-flop)
  Path Group: unconstrained

OpenSTA passes no rising edge through an ICG whose SE or ENA pin is held at 1.
The shift constraints hold ``test_mode`` and ``scan_en`` at 1, so every
register behind a clock gate or the test clock mux was unclocked in that
session, and the mean clock arrival that ``scan_in`` counts from was taken
over the fclk-tree registers alone (reference pin
``u_chan_regs/reg_rdata_q[31]`` in the flow, ``u_framer/carry_q[81]`` in
sign-off). Sign-off times those registers.

Fix: ``flow/common/shift_case.tcl``. The shift session reads the constraints
without the two holds at 1, then holds ``scan_en`` at 1 on the scan flops' own
SE pins only, so the clock gates pass the clock and the flops' functional D
checks stay off as in shift. On route-3's routed database this session found
the sign-off's endpoints (worst -41.5 ps, 10 endpoints at SS), where it had
found none.

With the gated registers clocked, the shift session's own margin of 20 ps
buffered 836 endpoints with 849 buffers, nearly all chain hops that the
functional repair (15 ps) had left between 15 and 20 ps on the same trees.
The shift margin is now 15 ps as well; the session then repaired 14 endpoints
with 33 buffers (worst -39.5 ps before, +15.0 after, wires estimated).

A hold ECO on the routed database was tried on a copy of route-3 (extraction,
hold repair in shift, the new cells legalized with all others locked, wires
removed from the 20 nets whose pins changed, incremental global route,
detailed route). The detailed router reported 143,618 violations at 30% and
225,774 at 60% of its first pass, since it routed every net again over the
wires that stood; it was stopped after 9 minutes, and the flow has no ECO
stage. The shift fix above makes the tree stage repair what the ECO was for.

The partition was rebuilt from its floorplan (its stage stamps had been keyed
to other paths), as run route-4.

The top's crowded corner
------------------------

On the top-4 placement after the tree (wires estimated), cell density in
8 um bins reached 76 to 91% in the strip between the pool's SRAMs and the top
edge, and up to 89% in the strip above the partitions. Of 4,942 um2 of cells,
7,264 were BUFx2 hold buffers (530 um2): 1,727 on ``u_pool`` scan inputs, 961
on ``u_dispatch``'s, 477 on ``u_retire``'s, 431 on ``u_ingest``'s, 417 on
``u_ingest`` D pins behind the fabric inputs, and 2,737 in chains. The fclk
tree reached the top's registers in 284 to 364 ps at FF; its clock gates
(most of them in ``u_pool``, 8 registers each) had mean arrivals from 301 to
352 ps, and chains stitched by location cross them.

The pin placer, given the whole top edge, put 86 fabric, 36 ack and 7 release
ports in the edge's first 20 um, beside the AHB ports at the top of the left
edge.

Fixes:

* ``flow/bosten_wfm/pins.tcl``: fabric ports over the top edge's left three
  fifths, release and ack over its right third, AHB and test ports on the
  left edge beside the strip, each group in slots of about 5 um in name
  order. On top-5's placement the fabric ports spread over 0 to 110 um and
  the release and ack ports over 117 to 180 um.
* ``flow/bosten_wfm/cts_repair.tcl``: the hold pass after the tree may use
  the kit's RVT HB delay cells, which the platform's list bars with every
  other ``*xp*`` cell. A trial tree on the top-4 placement took the hold
  cells from 7,264 (530 um2) to 4,171 (426 um2), and all cells from 4,942 to
  4,731 um2. ``-balance_levels`` on the tree builder changed nothing on the
  same placement (identical repair counts) and was not kept.
* ``flow/bosten_wfm/setup_after_shift.tcl``: the shift session cannot see
  fclk setup, and at the top it buffered the release inputs' logic (0 ps of
  hold and 400 ps of setup at those ports). On top-5's tree fclk setup was
  -61.6 ps at SS, on ``rel_data[2]`` to ``u_release/input_conflict_q``
  through one HB4xp67 (115 ps) and four BUFx2. A session of its own now
  repairs setup after the shift session with every hold buffer kept as it
  is: on that tree -69.1 to +20.2 ps, functional hold +15.0 to +7.7 ps. Let
  free to resize them, the same repair took hold to -36.7 ps.

Run top-5: the trial
--------------------

Run by hand (``make``'s recipe commands, 6 threads) in a folder of its own on
route-3's views, with the new pin slots and delay cells, before the
setup session existed. After the tree: 4,542 hold cells (461 um2), 4,804 um2
of cells, density in the strip above the SRAMs 72 to 87%; fclk at the top's
registers 498 to 635 ps at SS. Global routing converged with no overflow at
the 22% reduction, 360,127 um of wire against 420,404 um in top-4::

  M2   289694   108250   37.37%
  M3   375571   140608   37.44%
  M4   288664   112367   38.93%
  Total 2344385 521968   22.26%   0 / 0 / 0

Run route-4 and its sign-off
----------------------------

``make chan-route``, then ``make top-final``, rebuilt the partition from its
floorplan with the partition's inputs of commit
``49b9c19`` (8 threads): the shift session repaired 14 endpoints with 33
buffers, detailed routing ended with 0 violations after 28 minutes, and the
final report (extracted wires, each corner's SPEF) gave fclk setup +36.9 ps
at SS and hold +6.4 ps at FF.

``signoff run signoff/wfm_channel.toml -j 6 --record`` on route-4 ended::

  PASS  slack        63 of 63 items passed, 149 s
  PASS  drc          3 of 3 items passed, 754 s
  SIGNOFF PASS wfm_channel: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +27.6 ps (full, SS), hold +5.3 ps (full, FF), shift hold +11.1 ps (FF)
and +35.3 ps (SS), 12,973 placed cells with 1,726.9 um2 of cells, 51.88 mW
and 0.73% IR drop (the fakeregfiles' typical-only models: estimates). The
pending row for the partition's shift hold was removed, since sign-off fails
a pending row under which nothing fails.

The partition-side project checks on route-4 (``make check-scan-chan
check-flat-timing-chan check-utilization-chan check-skew-chan
check-gray-skew-chan check-ir-chan``) all passed::

  SCAN SHIFT PASS: 4 chains, 1880 flops
  PASS  flat_timing wfm_channel: all 6 sessions passed
  PASS  wfm_channel utilization at RTL freeze        54.9% (target 54% within 3 points)
  PASS  wfm_channel SLVT share                       19.8%, 2569 of 12973 cells without taps (at most 32%)
  PASS  full  slow partition fclk skew                    31.4 ps over 566 sinks (target 80)
  PASS  full  slow partition lclk_hi skew                 58.3 ps over 1350 sinks (target 80)
  PASS  full  slow partition lclk_hi insertion           380.3 ps from the port (target 420)
  PASS  full  slow u_marker_count/acked_gray_q bit skew  115.2 ps over 5 bits, lclk_hi to fclk (target 400)
  PASS  wfm_channel VDD drop                     0.79% of 0.63 V (share 1.0%)
  PASS  wfm_channel VSS drop                     0.73% of 0.63 V (share 1.0%)

The pending row for the partition's flat timing in shift was removed.

Its detailed routing (6 threads) kept the pace of top-4's and ended its first
pass with 14,841 violations after 55 minutes::

  Completing 50% with 3496 violations.    elapsed time = 00:13:29
  Completing 90% with 9252 violations.    elapsed time = 00:46:45
  [INFO DRT-0199]   Number of violations = 14841.

It was stopped there, once run top-6 had reached detailed routing, since
the two would have shared the cores. Where its violations lie was not read.
The strip between the SRAMs and the top edge still holds 72 to 87% cell
density after the tree (8 um bins): the pin slots spread the ports and their
logic along the strip, and did not lower the strip's density.

Run top-6
---------

``make top-final`` at commit ``49b9c19`` built the top on route-4's views
(8 threads): synthesis, floorplan (pin sides and slots pass
``scripts/check_floorplan.tcl``: top 423, left 144, bottom 1,176 pins, 0
faults), placement (24,056 cells, 3,859.9 um2), the tree with delay cells
for hold, the shift session (287 endpoints, 99 buffers, -77.4 to -17.5 ps),
the setup session (-21.3 to +20.1 ps, hold +15.0 ps kept, 5,476 hold cells
untouched), and global routing with no overflow (362,200 um). After the tree
(wires estimated): 4,798 um2 of cells, 4,649 hold cells (471 um2); fclk at
the top's registers 492.6 to 612.5 ps at SS, at the partitions' and SRAMs'
clock pins 329.8 to 629.0 ps; density in the strip above the SRAMs 72 to 91%.

Detailed routing::

  [INFO DRT-0199]   Number of violations = 14727.        (first pass, 46 min)
  Viol/Layer          M1     M2     V2     M3     V3     M4
  Short                0   1282     51    423     14    444
  eolKeepOut           0   3225      0    731      0    697
  Recheck             12   1914      0   1373      0    412
  Metal Spacing       35    372      0   1332      0    441
      Completing 50% with 11713 violations.             (second pass, 28 min)

Most violations are on M2 and M3, where the cells' pins are reached, and by
its half the second pass had removed few. The run was stopped there. Its global-route result
was copied to a folder of its own, where the same route, fill and final
recipes ran by hand with ``DETAILED_ROUTE_END_ITERATION=2`` (passes 0 to 2,
8 threads), alongside the uncapped run until it was stopped. There, pass 1
ended with 2,845 violations after 50 minutes: the uncapped run had been
stopped at the point where the second pass's count was still high, before
its second half removed most of them. The top's configuration now
carries that setting (commit ``86ccf9e``), so ``make top-final`` repeats it.

The capped route ended its passes with::

  [INFO DRT-0199]   Number of violations = 14727.   (pass 0)
  [INFO DRT-0199]   Number of violations = 2845.    (pass 1, 50 min)
  [INFO DRT-0199]   Number of violations = 2386.    (pass 2, 43 min)

The first GDS step then stopped::

  [ERROR] LEF Cell 'wfm_channel' has no matching GDS/OAS cell. Cell will be empty.

since the top had never reached it: the top's configuration now names the
partition's GDS (``ADDITIONAL_GDS``), and the GDS step ran again. The final
report on extracted wires gave fclk setup -158.7 ps at SS (TNS -668.1 ps) and
hold -6.0 ps at FF. The worst setup path runs from a ``u_pool`` free-list
register through a 64-load inverter and a BUFx6f of 322 ps to
``u_ingest/pool_wr_link[7]``, launched at 595.7 ps and captured at 445.3 ps
of clock insertion. The routed picture is ``img/bosten_wfm_routed.png``.

Sign-off of top-6
-----------------

``signoff run signoff/bosten_wfm.toml -D top=<top-6 results> -j 10 --record``
ran every check in every mode (23 minutes) and ended::

  SIGNOFF FAIL bosten_wfm (not signed off): 7 passed; failed: equiv, crossings, placement, macros, grid, antenna, power, corners, parasitics, sdc, constrained, exceptions, levels, record; open: gatesim, rtl, structure, routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, faults

Every check in the "failed" list failed only on a pending row written before
the top was routed, under which nothing failed any more. The misses are:

* routing: 1,969 violations (25 of 28 rule items); drc: 233 (10 of 13); lvs:
  85 shorts. All follow from the unfinished detailed route.
* slack: full setup -158.7 ps (the path above), ``hrdata`` output setup
  -134 ps, hold -396 ps at SS on scan hops from ``u_dispatch`` repeaters into
  ``u_regs``; half setup -194 ps (``phy1_rx_valid`` into ``u_chan1``) and PHY
  output setup -393 ps on 1,065 outputs.
* clocks: port registers up to 316 ps from the mean arrival at SS
  (``u_regs/reg_wdata[0]`` at 850 ps against a mean of 534 ps).
* electrical: slew on 181 pins (worst 656 ps against 320 ps, in the free-list
  search), and 1,165 PHY-side ports with no buffer at the top.
* ir: VDD 3.88%, VSS 3.67% against 2.0%.
* gatesim: the final netlist fails the bench's scan test (``ack_valid`` high
  during reset); rtl: 483 of 5,529 registers differ from the RTL in the
  random comparison, while equiv proves the final netlist equal to the
  synthesized one. Neither was diagnosed in this session.
* structure: ``hresp`` constant and 23 unread inputs, all as the
  specification has them; they are now listed with their reasons, and
  ``--only structure`` then passes.

Passed: lock, size, design, equiv, crossings, placement, macros, grid,
power (321.65 mW, 307.8 mW of it in macros: an estimate), corners,
parasitics, sdc, constrained, exceptions, coverage, bench, mutants, goals,
levels. The pending rows were rewritten from these figures.

The top-side project checks on top-6: scan shift passes (24 chains, 13,584
flops), utilization 51.5% at RTL freeze and SLVT 13.6% pass; flat timing
(setup -191.1 ps, hold -396.9 ps at SS), fclk skew across the hierarchy
(372.2 ps, at most 100) and insertion (850.1 ps, at most 600), and IR at the
top (VDD 2.17%, VSS 2.05%, share 2.0%) fail.
Idle power on route-4 and top-6 passes (``make check-idle-power``: idle is
1.99% of full load at full rate and 2.12% at half rate, estimates resting on
the fakeregfiles' typical-only views), and so does the four-state power-up
run (``make check-powerup``).

With the pending rows rewritten and the ignored inputs listed, the same
sign-off run on top-6 (``--record``, 26 minutes) ended::

  SIGNOFF OPEN bosten_wfm (not signed off): 20 passed; open: gatesim, rtl, routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Its record rows in ``signoff.csv`` replace those of the first run.
