Release run of 1.1 (release-6)
==============================

Release run release-6 built both levels from an empty build folder on a new
machine, with the flow of ``890b87a`` and the top's final stage of
``7ed3f57``, 8 threads for every stage. The partition ran with ``make
chan-final`` and the top with ``make top-final``. Sign-off ran on each level
with ``--record`` (4 jobs at the partition, 8 at the top), and ``make checks``
followed. It mends three faults in release-4's and release-5's layouts that
neither sign-off nor any project check showed.

Faults in the earlier layouts
-----------------------------

**M5.W.3 on the scan_clk wires.** Release-5's route hook drew the four
``scan_clk`` nets into the partitions at twice the minimum width on M3 to M7
(``scan_clk_wide``). M4 to M7 may not be drawn at an even multiple of their
minimum width (M4.W.3 to M7.W.3), and 36 nm is not on M3's width table. The
flow's deck flags M5.W.3 at (47.244, 30.084) and (93.468, 30.084) um on
release-5's top, but sign-off's drc runs the deck on 76 of the top's 380
windows of 10 um, and its default draw left both places out. The router's
checker does not read the width rules. The rule is now ``scan_clk_spaced``:
the minimum width on every layer and twice the spacing (``4156ef2``).

**M3.S.2 at the supply via pads.** The grid's stacks from the M2 rails to
the M5 straps leave an M3 pad 90 nm wide and 28 to 34 nm high, so its ends are
edges of 36 nm or less. The router puts the signal wire on the next M3 track
21 nm from such an end, which its own rules allow (18 nm), but M3 takes M1's
rule S.2: 25 nm between an edge of 36 nm or less and a longer one. The
flow's deck codes S.2 to S.5 so that a marker is dropped whenever a facing
polygon also has a long edge, and it flags none of these. On the partition
rebuilt here with release-4's flow (the same layout as release-4: setup
+32.5 ps, hold +12.6 ps at sign-off) the new layout rules check found 553
such gaps, all 21 nm, each between a ``VIA23_1_3_36_36`` pad and a signal
wire::

   M3.S.2 553
     21.0 nm at (19.576, 63.450)
     21.0 nm at (19.576, 63.990)

A post-PDN hook (``flow/common/pdn_pads.tcl``, ``890b87a``) now draws an M3
box 40 nm high over each of these pads at both levels (2,646 in the
partition), whose ends are then long edges (S.1, 18 nm).

**M3 wire ends 2 nm apart at the partitions' pins.** The streamed GDS draws
block pins on the pin purpose (datatype 251) alone. At each partition pin on
the top's M3 the partition's wire ends at 124.991 um and the top's starts at
124.993 um in the partition's frame, both inside the pin. On the drawing layer
the two ends are 2 nm apart: 1,016 places on the top of this run before the
fix, all on the partitions' top edge. Sign-off's routing and lvs traces
count pin shapes as metal, and the deck drops these tip-to-tip markers as
above. The top's final stage now draws every pin rectangle of the top cell
and of the four partition copies on its drawing layer in the top cell
(``flow/common/gds_pins.py``, ``7ed3f57``): 2,710 on M3, 188 on M4, 1,989 on
M5, 48 on M6 and 182 on M7. Only the top's final stage ran again.

The layout rules check
----------------------

``make layout-checks`` (``scripts/layout_rules.py``, from ``1a0b6c4``) reads
each level's final GDS whole, flattened, on the drawing layers, and measures
every wire width on M4 to M7 against W.3, every M2 and M3 width against the
technology LEF's width table, and every gap at an edge of 36 nm or less on M2
and M3 against S.2 to S.5. ``check-layout-rules-fault`` draws a clean sample,
which passes, and a broken one with a fault for each of the twelve rules, on
which the check fails on every rule. The check was not run on release-5's
top, whose build folder was lost with the old machine.

.. list-table::
   :header-rows: 1

   * - Layout
     - Markers
   * - Partition with release-4's flow (rebuilt here)
     - 553 (M3.S.2, 21 nm)
   * - Partition of release-6
     - 0
   * - Top of release-6 before the pin drawing
     - 1,016 (M3.S.4-5, 2 nm)
   * - Top of release-6
     - 0

Sign-off
--------

The partition's detailed route ended at 0 violations. The top's route hook
found 59, 22 and 16 nets over 230 ps in its slew rounds (release-5: 75, 18
and 13), and detailed routing went 12,724, 2,039, 1,514, 70, 9, 5, 5 and 0
violations in its eight passes (70 minutes). The five left after the fifth
pass were M2 and M3 spacing and one end-of-line keep-out between signal nets
and VDD, one of them beside a stretched pad (M3, 132.28 to 132.32 um) and
four at one place in the crowded top-left corner, and the last pass cleared
them.

The ECO read, before and after::

   eco_vt: before   slow  worst setup    -34.8 ps, worst hold     -4.7 ps
   eco_vt: before   fast  worst setup    218.7 ps, worst hold     -6.8 ps
   eco_clock_balance: before fclk pins at SS: u_chan0 295.1, u_chan1 291.0, u_chan2 308.4, u_chan3 307.5 ps; top sinks 459.6 to 538.1 ps; skew across the hierarchy 111.6 ps (target 92)
   eco_clock_balance: after u_chan2 scan_clk pin -45.4 ps at SS, -18.0 ps at FF against fclk
   eco_clock_balance: after fclk pins at SS: u_chan0 305.2, u_chan1 301.2, u_chan2 318.6, u_chan3 317.6 ps; top sinks 468.8 to 528.6 ps; skew across the hierarchy 91.9 ps (target 92)
   eco_vt: after    slow  worst setup     17.1 ps, worst hold     17.5 ps
   eco_vt: after    fast  worst setup    215.5 ps, worst hold      1.9 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wfm_channel``
     - ``bosten_wfm``
   * - Sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - Setup at SS, worst
     - +30.2 ps (release-4: +32.5)
     - +17.1 ps (release-5: +10.3)
   * - Hold at FF, worst
     - +12.4 ps (+12.6)
     - +1.9 ps (+3.6)
   * - Worst signal slew
     - 280.3 ps (283.3)
     - 286.8 ps at SS, ``u_chan0/in_data[211]`` (301.3)
   * - Placed cells, cell area
     - 11,758, 1,636.1 um2
     - 30,840, 4,605.3 um2
   * - drc, sampled windows
     - pass
     - pass, 76 of 380 windows
   * - Layout rules over the whole die
     - 0 markers
     - 0 markers

The top's first sign-off on these databases gave SIGNOFF FAIL on the check
levels alone ("no run of its own has judged this GDS"), because the
partition's sign-off, run again beside it to record its figures, had emptied
its folder. Run again after the partition's had passed, the top passed. A
run with ``--only drc --seed 11``, which the report said covers the first of
release-5's two M5.W.3 places, passed on the top before its pins were drawn
(run drc-seed-11) and again after (drc-seed-11b), each on 76 of 380
windows.

``signoff run --release`` from the working tree of ``042b7ad`` then passed
on both levels: the partition with 29 checks (run release-chan-8; 26 of 30
and 19 of 20 mutants by the top bench) and the top with 30 (release-top-5).

After the review mends of ``96211f2`` the top's final stage ran again, since
it keys on ``gds_pins.py``. Its GDS is geometrically identical to the one
signed off (KLayout ``LayoutDiff``) and differs only in the header's date, and
the signed-off file was put back in the build folder.

Project checks
--------------

``make checks`` (run checks-7) passes scan shift (24 chains, 13,574 flops),
power-up, idle power (2.07% and 2.22%), utilization, SLVT share (21.1% and
14.7%), skew and insertion at both levels, Gray skew (at most 112.4 ps), IR
(top 1.13% and 1.35%, partition 0.73% and 0.67%; estimates), the floorplan
and scan rules on both final databases, the partition's flat timing and the
layout rules. Two checks fail at the top::

   FAIL  shift slow hold inside u_chan2                  flat     23.3 ps, alone     38.3 ps, loss  15.1 ps (margin 15)
   FAIL  full  slow fclk free branch balance             mean  470.2 ps over 112 free sinks,  497.1 ps over 8242 gated,  -26.9 ps (target 20)

The free branch fails the same way in half. Flat shift hold at FF inside the
four copies is +12.7, +10.1, +6.2 and +12.7 ps, and fclk skew across the
hierarchy 84.8 ps at SS and 58.4 ps at FF. The ECO's scan balance ended with
``u_chan2``'s ``scan_clk`` pin 45.4 ps ahead of its fclk pin at SS, past its
own bound of 45 ps, which matches the loss inside that copy; the path itself
was not traced. The ECO's clock balance does not look at the free branch,
whose sinks it left 26.9 ps ahead of the gated mean. Both stand in
``signoff/pending`` and were not worked on here.

Hand-off views
--------------

``make handoff`` and ``make check-handoff`` on release-6 (run handoff-13):
the top's 20 read-back sessions pass, and the partition's fail 3 of 20 on
the same three ports and by the same figures as release-4::

   outside: input hold in_marker_epoch[1] view -96.88 ps, netlist -107.06 ps
   outside: input hold reg_sel view -114.12 ps, netlist -124.19 ps
   outside: input hold reg_wdata[2] view -114.82 ps, netlist -125.00 ps
