Release run of 1.1 (release-3)
==============================

Release run release-3 built both levels from nothing in a clean clone of the
project, laid at ``b283ba7`` on an empty build folder (8 threads), after the
machine had been replaced and every earlier build was gone. The clone was
moved to later commits between stages, and every stage is keyed on the
content of its inputs, so each stage below names the commit whose content it
ran on. No partition input changed after ``b283ba7``, so the partition's
stages stand for every later commit.

Partition
---------

``make signoff-chan`` (synthesis to sign-off, about 25 minutes to GDS)::

   SIGNOFF PASS wfm_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

with the same figures as release-2 (setup +25.7 ps at SS, hold +12.9 ps at FF,
1,637.7 um2 of cells). ``signoff run --release`` from a second checkout
beside the locked limits (4 jobs) passed at ``91fe2b5`` and again at
``21a3bdf``::

   SIGNOFF PASS wfm_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top
---

The top's synthesis, floorplan, placement and tree ran once, at ``b283ba7``,
and repeated release-2's tree exactly (fclk registers 486.2 to 602.4 ps at SS
on estimates; fclk setup -15.9 ps and hold -20.6 ps at the tree stage). The
routing and ECO then ran five times, and sign-off four times (passes 1 to 4).

.. list-table::
   :header-rows: 1

   * - Pass
     - Flow at
     - Routing (violations after each pass)
     - ECO
     - Sign-off
   * - ECO trial
     - ``91fe2b5``
     - 12,853, 2,021, 1,411, 34, 6, 6, 13, 0 (as release-2)
     - the shift rounds took the worst shift hold from -5.1 to -2.1 ps;
       ``eco_hold.tcl`` then gave ``u_dispatch/g_rep[2].rep_data_q[83]``'s SI
       pin a delay cell, and the router's rerun of the whole top was stopped
       in its first pass
     - not run
   * - 1
     - ``af3eaa6``
     - the ECO trial's
     - two capture clock buffers of that SI pin L to SL took the worst shift
       hold to at least +1.0 ps; no delay cell, no rerouting; +3.1 ps setup,
       +1.1 ps hold on its own extraction
     - SIGNOFF FAIL, electrical alone: ``u_chan2/scan_in[2]`` and ``[0]`` at
       343.8 and 341.5 ps at SS (limit 320); setup +4.1 ps, hold +1.1 ps
   * - 2
     - ``21a3bdf``
     - 12,731, 1,939, 1,488, 60, 1, 1, 0, with 6 repeaters behind the
       ``scan_in`` port cells
     - no shift path under 3 ps; +0.8 ps setup, +5.9 ps hold
     - SIGNOFF FAIL, electrical alone: ``output1693/A`` and ``output1692/A``
       (the top's ``scan_out[11]`` and ``[10]`` port cells, driven 141 um from
       ``u_chan0/scan_out[3]`` and ``[2]``) at 398.1 and 385.9 ps at SS; setup
       +1.4 ps, hold +5.9 ps
   * - 3
     - ``3da3212``
     - 12,993, 2,014, 1,592, 57, 3, 3, 10, 0, with 10 repeaters (the 6 of
       pass 2 and 4 on ``u_chan0``'s ``scan_out`` nets to the top's port
       cells)
     - one hold swap, one shift swap; +0.2 ps setup, +4.5 ps hold; 45 pins
       over the 300 ps target at SS and 44 at FF with no driver left to swap
     - SIGNOFF FAIL, electrical alone: 28 pins over 320 ps at SS, 32 at TT
       and 44 at FF, all loads of one net, ``u_pool/net4760`` (worst
       ``u_pool/_19350_/C``, 333.7 ps at SS, 368.6 ps at FF); setup +0.2 ps,
       hold +4.5 ps, clock skew 75.1 ps, 30,837 placed cells
   * - 4
     - ``bf5fb40``, ECO of ``99052ed``
     - 12,555, 1,966, 1,553, 60, 9, 5, 5, 10, 0, after three rounds of slew
       repair on trial global routes (175 buffers, 19 cells resized)
     - at ``bf5fb40`` the ECO's hold session sourced the whole pre-route
       hook, whose slew repair resized cells that the ECO had locked, and
       legalisation stopped (DPL-0033); at ``99052ed`` it takes only the
       hook's layer adjustment. 16 cells faster for setup, 3 drivers faster
       for slew (1 pin left over the 300 ps target at SS), 1 hold and 6
       shift cells slower, 1 shift clock buffer faster, no delay cell;
       +18.4 ps setup, +1.9 ps hold on its own extraction
     - SIGNOFF PASS, 28 checks (not applicable: lock, frozen, antenna,
       rebuilt, faults, record); setup +18.4 ps, hold +1.9 ps, clock skew
       73.6 ps, worst signal slew 311.9 ps at SS (``u_chan0/scan_in[3]``),
       272.3 ps at FF; 31,012 placed cells, 4,629.3 um2

The ECO trial showed what release-2 had met: the full mode's session of the ECO does
not time scan inputs, and the tree stage's shift repair works on estimated
wires. Two shift paths from ``scan_in`` ports (``scan_in[3]`` through its port
cell and two hold buffers, all R already) missed after routing, and a delay
cell on a routed top costs a detailed route of the whole top, which did not
settle in release-2. The ECO now keeps shift paths' cells from faster
flavours, swaps shift misses' cells slower, and, where no data cell is left,
swaps the capture register's clock buffers faster, each swap judged in a
shift session and in the full mode.

Pass 1's slew misses come from the port cells: ``repair_design`` leaves
alone a net whose driver is kept, so the ``scan_in`` port cells on the left
edge drove ``u_chan2``'s scan inputs over about 230 um. A plain
``repair_design`` on the tree's database left all six such nets alone
(run port-rep-test-1). The pre-route hook now puts repeaters on them.

Pass 2's slew misses are nets from a partition's output pin to an output port
cell, 141 um long, which the placement estimate read at 221 to 225 ps and
sign-off at 386 to 398 ps. The hook now gives such nets over 120 um repeaters
as well (run port-rep-test-2).

Pass 3's slew misses are new in that pass: ``u_pool/net4760`` is a placement
buffer's net (``u_pool/place4769``, BUFx10 in SL) with 68 loads, 18.5 fF of
wire and 7.5 kOhm of resistance over 217 segments in the final stage's SPEF.
Its driver's own edge is 41.7 ps; the loads read 330 to 369 ps, worse at FF
than at SS. Its route changed with the repeaters of pass 3, and the ECO can
only swap flavours, which leaves nothing to try on an SL driver. The cause of
the route's resistance was traced only this far: the final DEF gives the net
41.2 um of wire on M2, 48.5 um on M3 and 13.8 um on M4, and the placement
estimate on the tree's database reads its loads at 173.6 ps, about half of
what sign-off reads; the plan's slew margin (77 ps at the 99th percentile of
the estimate's shortfall) does not cover such a net. One trial, a fanout
limit of 32 for a repair before global routing (run fanout-test-1), split 138
nets and took the estimated worst setup from -15.9 to -241.6 ps, so it was
not kept. A limit of 64 (run fanout-test-2) left the estimated setup as it
was, but moved 64 of the net's loads behind a new, weaker BUFx4, whose
estimate (238.8 ps) was worse than before, so it was not kept either, and
pass 3 was not routed again.

Among all of pass 3's nets (its final database and SPEF, full mode, every
corner), ``u_pool/net4760`` stands alone: the next worst is ``net1231``, a
port cell's single load, at 311.8 ps, and 70 nets lie over 260 ps, most of
them ``pool_rd_beat`` and ``in_data`` inputs into the partitions driven by
INVx1 and INVx2 cells. The top's slew margin is therefore 8 ps or less on its
second worst net, against the 20 ps that the ECO's target of 300 ps aims at.

Passes 1 to 3 moved the worst setup from release-1's +11.5 ps to +4.1, +1.4
and +0.2 ps. The ECO closes setup to 0 ps and stops (its target), and what it
leaves depends on the route. Pass 2's worst path enters at ``rel_valid``,
whose port cell, a BUFx2 kept from repair, drives the port's two loads
(40.8 ps of the path); pass 3's is ``u_retire/in_flight[3]`` into
``u_retire/mask_q[6][3]``.

Pass 4
------

Pass 4 adds a slew repair on trial global routes to the pre-route hook
(``bf5fb40``; *Bosten-WFM plan*, section Slew margin). Its three rounds found
81, 18 and 10 nets over 230 ps by the trial routes' parasitics and added 175
buffers (19 cells resized), with the 2,819 hold buffers kept from the repair.
The flow's global route then read 14 nets over 230 ps and setup at -34.4 ps
on its own estimate, where pass 3's had read -59.7 ps (the trial rows
route-slew-test-1 to 3 in the run table give the steps). Detailed routing
ended at 0 violations after its nine passes.

The ECO stopped at ``bf5fb40``: its hold session sources the pre-route hook
for the layer adjustment, and the whole hook ran again on the routed
database, where ``repair_design`` resized cells that the ECO had locked, and
legalisation stopped with DPL-0033. From ``99052ed`` the ECO takes only the
hook's layer adjustments; the route stage's output was kept. The ECO then
needed no delay cell and moved no wire (16 setup swaps, 3 slew, 8 slower,
one shift clock buffer).

Sign-off (``make signoff-top`` in the clean clone at ``99052ed``)::

   SIGNOFF PASS bosten_wfm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Setup +18.4 ps at SS, hold +1.9 ps at FF, clock skew 73.6 ps, worst signal
slew 311.9 ps at SS on ``u_chan0/scan_in[3]`` (the one pin that the ECO's
slew rounds left over 300 ps, behind a repeater) and 272.3 ps at FF, 31,012
placed cells and 4,629.3 um2 of cells. The partition's sign-off was recorded
again in the same clone (27 checks, release-2's figures), so
``runs/signoff.csv`` holds both levels' release-3 figures.

Release bars and hand-off
-------------------------

From a second checkout of ``b94386d`` (the commit that records pass 4, with
``signoff/pending`` empty) beside the locked limits, 4 jobs each::

   SIGNOFF PASS wfm_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bosten_wfm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` and ``make check-handoff`` in the clean clone (run
handoff-9)::

   PASS  handoff check wfm_channel: all 20 sessions passed
   PASS  handoff check bosten_wfm: all 20 sessions passed

At the top the worst differences are -14.18 ps for setup (``phy1_tx_data[12]``,
full, SS) and +4.81 ps for input hold (``rel_data[5]``, SS). Output hold by
the view is up to 191.2 ps optimistic (``rel_ready``, shift, SS), which the
check bounds on the pessimistic side only, since ``write_timing_model``
keeps the longest clock-to-output path. The top view's largest data input
capacitance is 2.37 fF (``scan_in[23]``), and ``wr_byte_en[13]`` reads
0.84 fF at SS, where release-1's ``wr_byte_en[29]`` read 11.50 fF. A trial
read-back on pass 3's layout (handoff-8) had also passed all 40 sessions.

Project checks
--------------

``make checks`` in the clean clone on pass 4 fails two of its checks; every
other check passes (scan shift of 24 chains at the top and 4 in the
partition, the power-up run, idle power 2.02% and 2.16%, IR drop, both
floorplan and scan rule checks, utilization, SLVT share, Gray skew, the
partition's flat timing and clock skew)::

   FAIL  shift slow hold inside u_chan0                  flat     -4.1 ps, alone     35.8 ps, loss  39.9 ps (margin 15)
   FAIL  shift fast hold inside u_chan0                  flat    -15.8 ps, alone     13.8 ps, loss  29.6 ps (margin 15)
   FAIL  full  slow fclk skew across the hierarchy        108.5 ps over 8346 sinks (target 100)
   FAIL  half  slow fclk skew across the hierarchy        108.5 ps over 8346 sinks (target 100)

Flat shift hold. The failing path crosses inside ``u_chan0`` from its fclk
tree (``u_chan_reset/xf_rst_q``) into its lclk tree (the first stage of
``u_sync_xreset``). In shift the test mux sends ``scan_clk`` down the fclk
tree to each partition's fclk pin, and a delay chain of the tree stage
(``flow/bosten_wfm/scan_clock.tcl``) feeds its ``scan_clk`` pin, aimed at 5 ps
ahead of the fclk pin at FF on placement estimates. The tree stage read
``u_chan0``'s ``scan_clk`` pin +2.5 ps after its fclk pin at FF (10 chain
buffers, within its 15 ps tolerance); on the ECO's extraction it is +14.6 ps
at FF and +18.6 ps at SS, while the other partitions' pins are 9.1 to 18.9 ps
ahead at FF and lose at most 3.6 ps. The chain's leaf drives about 97 um of
wire down the channel to the pin, which the placement estimate reads short.
The other partitions' gaps moved by -15 to -3 ps from the tree stage to
sign-off, ``u_chan0``'s by +12 ps. The chain's aim has no allowance for that.

Skew across the hierarchy. At SS the earliest fclk sinks are ``u_chan0``'s and
``u_chan1``'s FIFO macro clocks (430.1 ps; those partitions' fclk pins at
288.5 and 290.0 ps, against 302.5 ps for the other two), and the latest are
``u_dispatch``'s ``g_rep[2].rep_data_q`` registers (538.6 ps). Release-1
measured 88.7 ps; release-3's tree was built once, at ``b283ba7``, and this
figure was not measured on it before pass 4. FF reads 71.4 ps. In the routed
database ``u_chan0`` and ``u_chan1`` take fclk from one branch of the gated
tree (``clkbuf_1_0_0``, ``clkbuf_3_1_0``, then leaves 76 and 75) and
``u_chan2`` and ``u_chan3`` from the other (``clkbuf_1_1_0``,
``clkbuf_3_5_0``, leaves 74 and 73); the first pair's pins see fclk 12.5 to
14 ps earlier at SS. The tree stage's trim (``flow/bosten_wfm/fclk_trim.tcl``)
takes delay buffers out of late register branches only, and leaves the
partitions' pins as the tree builder balanced them on estimates.

Trial after pass 4 (eco-scan-gap-test-1, not on main). A step ahead of the
ECO's swaps read each partition's gap on the ECO's extraction and swapped
``u_chan0``'s 10 chain buffers and its leaf from L to SL (+14.6 to +4.6 ps at
FF), then the two fclk buffers nearest ``u_chan0``'s fclk pin from L to R
(to -2.1 ps). After the ECO's own rounds (setup +18.2 ps, hold +2.8 ps on its
extraction, no delay cell) the flat shift sessions all passed on a copy
(inside ``u_chan0`` +2.5 ps at FF and 35.8 ps at SS), and the skew across the
hierarchy read 104.5 ps at SS, still over 100: the earliest sinks moved
14.5 ps later and the latest 10.5 ps later. The ECO's hold round had
swapped a ``u_dispatch`` launch clock buffer (``clkbuf_1_1__f_u_dispatch/_4046_``)
from L to R; whether it feeds the latest sinks was not checked. Flavours alone reach the flat
hold with 2.5 ps to spare and do not close the skew, so the step was not
put into the flow: both want the tree stage to aim with the routing's drift
(the ``scan_clk`` chain further ahead, the early partitions' fclk pins
later). The script is kept on the branch ``trial-eco-scan-gap``.

Release 1.1 is therefore not released: both levels sign off and pass the
release bars, and all 40 read-back sessions pass, but ``make checks`` fails
the two checks above on the top.

