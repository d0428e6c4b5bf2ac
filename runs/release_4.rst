Release run of 1.1 (release-4)
==============================

Release run release-4 built both levels from an empty build folder on a new
machine, after the RTL changes to the channel resets and the top's clock
control, at 8 threads. Every stage is keyed on the content of its inputs, so
each stage below names the commit whose content it ran on.

RTL
---

Two faults in the reset paths were mended (``11617f4``, ``4142466``):

* ``wfm_chan_reset`` took the SYNC echo in the first lclk edges of a link
  reset, since the framer's SYNC flag and the registered ack word clear one
  edge after ``link_reset_q`` rises. A reset that met the echo then left the
  channel waiting for nothing: no SYNC after it, and data from sequence 0.
  The echo is no longer taken while ``link_reset_q`` is high.
* The partition's ``chan_busy`` was ``chan_busy_q || link_down``, with
  ``link_down`` straight from the link reset's synchronizer, which
  ``lclk_rst_n`` clears asynchronously. It reached the top's sleep decision
  between ``fclk`` edges, where registers on both fclk branches sampled it.
  ``chan_busy`` now leaves its flop. Clock control holds each ``lclk_rst_n`` in
  a reset synchronizer on the free-running branch ahead of its two-stage
  synchronizer, so that a link reset shorter than an ``fclk`` cycle still
  opens the root gate. Without that, the bench's ``idle`` run failed on its
  0.47 ns link reset while asleep (no SYNC within 1,000 ns).

A first version (``11617f4``) also put two-stage synchronizers behind the
partition's own link reset synchronizers on both sides. Its partition
(layout at ``11617f4``'s content) failed sign-off on three items: coverage and
mutants, whose builds of the partition bench's ``reset_lclk`` run saw
``in_ready`` still high three edges into a link reset, and goals, since the
four flops moved the outline up one row and site step::

   FAIL  goals        0 of 1 items passed
           fail die_area_um2: 5412.1 (at most 5400)

``4142466`` removed those synchronizers; the partition keeps its reset timing,
and a probe simulation found the same flit, ``mk_return`` and power-up figures
as before the change.

The new tests (``e74307c``) fail on the RTL before the change and pass after
it: ``reset_echo`` (top bench) and ``reset_idle`` with the ``chan_busy`` edge
check (partition bench). The sweep of a link reset across the root gate's
closing edge in the ``idle`` run passes on both, since in zero-delay
simulation every register samples ``chan_busy`` alike.

Partition
---------

``make chan-abstract`` at ``4142466``'s content, then ``signoff run`` with the
benches of ``e74307c`` (6 jobs)::

   SIGNOFF PASS wfm_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - release-3
     - release-4
   * - Setup at SS
     - +25.7 ps
     - +32.5 ps
   * - Hold at FF
     - +12.9 ps
     - +12.6 ps
   * - Worst signal slew
     - 301.2 ps
     - 283.3 ps (FF)
   * - Clock skew
     - 79.0 ps
     - 70.0 ps
   * - Placed cells, cell area
     - 11,773, 1,637.7 um2
     - 11,758, 1,636.1 um2
   * - Die
     - 5,393.7 um2
     - 5,393.7 um2

The abstract stage now also writes the earliest and latest ``fclk`` sinks
behind the partition's pin at each corner, for the top's ECO: 135.5 to
192.4 ps at SS (566 sinks).

Top
---

The top's synthesis, floorplan and placement ran once, at ``4142466``'s
content.

First tree (``4142466``): the tree stage's leaf split moved the registers that
stand for the SRAM clock pins onto group nets, and the shared reattachment
then joined eight of the pool's SRAM clock pins to two group nets behind one
long leaf, with no leaf buffer of their own and none fed from higher up. On
placement estimates those SRAMs and three registers took the clock up to
731.7 ps at SS (late), and the gated registers spanned 515.6 to 703.2 ps. A
query on its global route (guides and global-route parasitics) read the same
SRAMs 74 ps after the rest of the top's sinks. The route was stopped in its
first passes. From ``8cad5a7`` those registers stay on their leaf nets; the
tree then gave all 24 SRAM pins leaf buffers fed from higher up, and the
gated registers 491.7 to 593.4 ps (release-3: 486.2 to 602.4 ps).

Routing (``8cad5a7``): the pre-route hook's three slew rounds found 82, 19 and
13 nets over 230 ps on its trial routes (release-3 pass 4: 81, 18 and 10), 11
port repeaters; detailed routing went 12,423, 2,132, 1,449, 77, 8, 8, 0
violations in seven passes.

ECO. The routed top read -75.9 ps of setup at SS and +1.3 ps of hold at FF
on the ECO's extraction. The first clock balance (``8cad5a7``) slowed the
buffers above the partitions' fclk pins (its skew estimate 154.8 to
118.0 ps) and swapped each scan branch whole; u_chan2's seven chain cells
slower took its pin from -22.2 to +1.9 ps at FF. It was stopped after
``eco_vt.tcl``, and ``7e85103`` also speeds up the latest top sinks'
branches and keeps only as many scan branch swaps as the trial shows are
needed. The ECO of record (``7e85103``)::

   eco_clock_balance: before fclk pins at SS: u_chan0 281.7, u_chan1 275.6, u_chan2 296.4, u_chan3 293.8 ps; top sinks 467.7 to 565.8 ps; skew across the hierarchy 154.8 ps (target 92)
   eco_clock_balance: after fclk pins at SS: u_chan0 320.5, u_chan1 312.3, u_chan2 316.6, u_chan3 313.9 ps; top sinks 485.4 to 555.7 ps; skew across the hierarchy 107.9 ps (target 92)
   eco_clock_balance: scan u_chan0, +11.4 ps at FF and -4.0 ps at SS; all 11 buffers faster read +1.8 and -42.0 ps, 11 kept
   eco_clock_balance: after u_chan0 scan_clk pin -42.1 ps at SS, +1.6 ps at FF against fclk
   eco_vt: after    slow  worst setup      1.4 ps, worst hold     10.7 ps
   eco_vt: after    fast  worst setup    201.5 ps, worst hold      4.0 ps

34 clock buffers for the balance, 67 cells faster on setup paths, 3 clock
buffers for setup, 1 slew driver, 2 shift cells slower, and no delay cell
(``eco_hold.tcl``: no endpoint under 0 ps). The ECO's skew figure is an
estimate: the flat check read 93.9 ps where it read 107.9 ps, since the
partition's latencies come from its view constraints, which drive the fclk
pin ideally.

Sign-off (``make signoff-top``, 8 jobs)::

   SIGNOFF PASS bosten_wfm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - release-3 pass 4
     - release-4
   * - Setup at SS
     - +18.4 ps
     - +2.7 ps
   * - Hold at FF
     - +1.9 ps
     - +4.0 ps
   * - Worst signal slew (limit 320 ps)
     - 311.9 ps at SS (``u_chan0/scan_in[3]``)
     - 302.1 ps at SS (``u_chan0/scan_in[0]``)
   * - Clock skew (sign-off)
     - 73.6 ps
     - 67.5 ps
   * - Placed cells, cell area
     - 31,012, 4,629.3 um2
     - 30,981, 4,618.5 um2

Project checks
--------------

``make checks`` (run checks-5), with the floorplan and scan rule check run
again at ``54b688e``::

   FAIL  shift fast hold inside u_chan0                  flat     -0.7 ps, alone     13.5 ps, loss  14.2 ps (margin 15)
   PASS  half  slow fclk skew across the hierarchy         93.9 ps over 8354 sinks (target 100)
   PASS  half  slow fclk insertion                        546.8 ps from the port (target 600)

Every other check passes: scan shift through all 24 chains, the power-up run,
idle power (2.07% at full rate, 2.21% at half), IR (top 1.13% VDD and 1.35%
VSS, partition 0.73% and 0.67%, estimates), utilization and channels, SLVT
share (top 14.8%, whole design 18.6%), Gray skew (at most 112.3 ps), skew
and insertion in each partition copy (fclk 56.9 ps, lclk 51.7 ps, lclk
insertion 367.5 ps), the partition's flat timing, and the top's flat timing in
full and half. Flat shift hold inside the other copies is at least +6.1 ps at
FF. In that first ``make checks`` the floorplan and scan rule check failed
the top's final database on 8 plain flops: clock control's new link reset
synchronizers, which it knew by name only. From ``54b688e`` it takes a flop
with an asynchronous reset from a reset port as a reset synchronizer, and it
passes (12 reset synchronizer flops left out, 0 faults).

The flat shift miss sits on the crossing from ``u_chan0``'s fclk tree into its
lclk tree, where the capture clock in shift is the partition's ``scan_clk``
pin. The ECO took that pin from 11.4 to 1.6 ps after the fclk pin at FF, but
every buffer of its branch is SL and every buffer above its fclk pin is R,
so flavours have nothing more to give. Routing moved the four pins' gaps by
+9.2, -31.2, -17.3 and -11.8 ps against the tree stage's estimates. Neither
a new aim at the tree stage nor a sized cell after routing was tried.

Hand-off and release bars
-------------------------

``make handoff`` and ``make check-handoff`` (run handoff-10): all 20 top
sessions pass (setup at most 14.3 ps pessimistic, input hold at most 4.5 ps
optimistic; output hold by the view up to 107.8 ps optimistic at ``wr_ready``,
which the check bounds on the pessimistic side only). The partition fails 3 of 20::

   FAIL  wfm_channel view full slow input hold by the view       369 ports from -25 to +10 ps, 3 outside, largest difference +10.18 ps (reg_wdata[2] view -114.88 netlist -125.06)

The same three ports, ``reg_wdata[2]``, ``reg_sel`` and
``in_marker_epoch[1]``, read 10.07 to 10.18 ps optimistic in each SS session
(full, half and shift). Release-3's partition passed all 20; the cause was
not traced.

``signoff run --release`` from a checkout of ``54b688e`` (4 jobs):

::

   SIGNOFF FAIL wfm_channel (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bosten_wfm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition fails on mutants alone: at a release only the design's own
bench counts, and it catches 25 of 30 (all) and 19 of 20 (control), where
85% is needed. Survivors 7, 9 and 10 are those of every earlier run, 17 is
killed by the partition bench only, and 24 (``link_rst_n_f`` stuck at 1 in
``link_down_f``, which delays ``chan_busy`` by one edge since the state
leaves RUN an edge later) and 109 (``u_sync_link_busy.q`` stuck at 0 in
``chan_busy_q``) are new sites of this RTL. No test at the top's ports kills
24 or 109 yet; none was written in this run.

CI (``bash .ci/run``) passed from a clean clone of ``54b688e`` with an empty
HOME: 7 steps, 0 failed.
