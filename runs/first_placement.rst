First placement of both levels
==============================

Both levels were taken from the RTL through placement at full size with
``make top-place CORES=8`` (which builds the partition, its abstract and then
the top), followed by ``make chan-modes top-modes`` for the timing in each mode
and ``make check-floorplan-chan check-floorplan-top``. Slack is setup at the
slow corner and hold at the fast one, with wires estimated from placement and
ideal clocks. No clock tree has been built and hold has not been repaired.

Decisions on the way
--------------------

The first partition floorplans put the top-edge pins over the FIFO macros.
Global routing then overflowed by 1,046 at the mouths of the central channel,
because every ``in_*`` net had to cross a macro to reach the logic. The pins
were moved to the stretch of the top edge above the central channel, and the
overflow went to 0.

At the top, the first placements let the resizer buffer the 1,196 nets that
run straight from a die port to a partition pin (PHY, lclk and test nets). The
buffers landed over the partitions, where only M6 and M7 are free, and the
trial global route overflowed by about 58,000 on M7. These nets are now marked
don't-touch, so they are routed as plain wires, and the overflow fell to 0.

The left FIFO column is mirrored (MY) rather than the right one, because the
macro's pins are on its LEF's left edge. Both columns then face the central
channel.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wfm_channel``
     - ``bosten_wfm``
   * - Cells at synthesis
     - 7,865
     - 22,307
   * - Placed cells, cell area
     - 8,846, 1,378 um2
     - 23,918, 3,844 um2
   * - Die
     - 43.0 x 124.7 um
     - 183.2 x 192.5 um
   * - Utilization at floorplan
     - 54.9%
     - 54.7% of the die minus the partitions
   * - Channels between partitions
     -
     - 3.0 um
   * - Scan flops, chains
     - 1,861 in 4 chains (558, 434, 434, 435)
     - 6,064 in 8 chains of 758
   * - Flops left out of scan
     - 16 reset synchronizer, 24 on a raw PHY clock
     - 4 reset synchronizer
   * - Trial global route overflow
     - 0
     - 0

Worst slack per clock (ps), from the mode timing reports:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - fclk setup / hold
     - lclk_hi setup / hold
     - lclk_lo setup / hold
     - scan_clk setup / hold
   * - ``wfm_channel`` full
     - +58.7 / -11.7
     - +207.8 / 0.0
     - +793.3 / +17.5
     -
   * - ``wfm_channel`` half
     - +58.7 / -11.7
     - +823.0 / +17.2
     - +784.2 / 0.0
     -
   * - ``wfm_channel`` shift
     -
     -
     -
     - +6,537 / +7.1
   * - ``bosten_wfm`` full
     - +46.2 / -2.6
     - +485.2 / +49.6
     - +455.2 / +2,371
     -
   * - ``bosten_wfm`` half
     - +46.2 / -2.6
     - +85.2 / +2,371
     - +1,055 / +49.6
     -
   * - ``bosten_wfm`` shift
     -
     -
     -
     - +6,296 / -1,184

Setup is met with margin in every mode at both levels: the tightest figure is
fclk at the top with 46 ps, about 5% of the period, ahead of the clock tree,
scan stitching delays and the hold buffers that are still to come. The small
hold misses at the fast corner are left for repair after the clock tree.

The top's shift-mode hold figure is not a real path. It comes from the
partition's timing view, written from the placed partition before its clock
tree: the view's ``scan_clk`` pin carries a clock-tree path of 613 to 1,120 ps
at the fast corner (the untreed scan clock through the rate mux), and with the
top's ideal clocks the path from ``u_chan0/scan_clk`` to ``phy0_tx_data`` then
reads -1,176 ps. That view is
to be rewritten after the partition's clock tree, and the top's shift timing
judged again then. It is open.

The partition's ``signoff run --early`` on its placed database ended SIGNOFF
PARTIAL with lock, placement (taps), constrained, exceptions and sdc passing.
The top's early run needs the partition's typical-corner view, which the first
abstract step did not write; the abstract step now writes all three corners.

The project's own checks of this stage were each seen to fail on a bad input
before being relied on. ``scripts/check_floorplan.tcl`` failed on a copy of the
partition's placed database with one FIFO macro turned to R0 (pin edge away
from the channel, macro not flush, halo intrusions), on a missing
``2_floorplan.odb``, and on pins standing in front of a macro.
``flow/common/ci_check.tcl`` failed seven of its eight checks on a damaged
database and SDC (an unmatched pin in the SDC, 2,913 unconstrained endpoints,
1,313 unclocked pins, an overlapping macro, a cut VDD pin, and both supply
grids). Its eighth check, that the SDC reads, passed there, since the damaged
SDC still parsed. These runs were made in scratch folders and are not kept.

A clean clone of the repository ran ``bash .ci/run`` with an empty ``HOME`` in
14 minutes 21 seconds and ended ``7 passed, 0 failed``.

The partition was rebuilt from synthesis to placement at commit ``882a0af``
(after the clock-tree settings were appended to its configuration and the
report scripts shared their slack procedure); its placement figures and mode
timing reports were identical to the excerpts in ``reports/``.

Pictures: ``img/wfm_channel_placed.png`` and ``img/bosten_wfm_placed.png``.
