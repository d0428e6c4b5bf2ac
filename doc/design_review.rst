Bosten-WFM design review
========================

The plan was reviewed against the requirements before design work started.
Each finding (R1 to R10) was shown with a concrete failing case, and the plan
was changed for all but R10, which stands as a note to check. Rows C1 to C6
are cases from a second review of the plan, each settled when the interface was
written, rows M1 and M2 are faults that the protocol models found, and rows S1
to S7 come from a review of the shift clocking between the levels, given only
the requirements and the plan. Rows S8 to S15 come from a review, given the
same two documents, of the clock plan as changed after run top-16 (``scan_clk``
leaves in the strip and the trim of the tree builder's delay buffers). The
outcome named in each row is the one that *Bosten-WFM interface* specifies.

The last column names the testbench run (``+test=...``), protocol model or flow
check that covers the case. It does not say that the run passes, which the run
table records. Open means that nothing covers the case yet, or that the check
that covers it fails on the latest release run (open again where it passed
before).

.. list-table::
   :header-rows: 1
   :widths: 4 7 32 32 25

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Test or run
   * - R1
     - high
     - Markers took a dispatch slot and a whole flit. At one write per cycle and one release per 8 ns (8.48 ``fclk``), 4 of every 8.48 slots went to markers, so ``write_cycles_per_write`` was about 1.9 and the pool filled after about 500 ns. At half rate a channel needed 3.18 data flits, a marker flit and padding in every 8 ns against 4.
     - Marker lane beside the beat into each partition. The marker takes spare FIFO word bits or a marker-only word and travels as a flag in the flit header. A marker-only flit goes out only when no data flit is ready.
     - ``+test=workload`` (goal), ``+test=workload_half`` (asserted)
   * - R2
     - high
     - Resets broke marker accounting. A link reset with the acked count at 5 took the Gray bus from 00111 to 00000 in one edge, and the top counted 27 returns. After ``fclk_rst_n`` alone a stale ack returned a new epoch's marker, so a fence was acked before its writes. Waiting for lost markers instead left the oldest epoch, and ``rel_ready``, stuck.
     - Returns cross as per-cycle increments, none during reset. Both sides of each crossing reset together by handshake. A generation bit in the flit header, echoed by the ack word, drops stale acks. A link reset counts the channel's outstanding markers as returned (``mk_flush``) and sets ``CHSTAT.LOST``.
     - ``+test=reset_lclk``, ``+test=reset_fclk``, message model
   * - R3
     - high
     - The ack register sat on a raw PHY clock. On ``lclk_hi`` at half rate each 2 ns ack word was taken twice and a marker credited early. On ``lclk_lo`` at full rate half of the words were missed. The register also sat about 180 ps ahead of the transmit registers' mean arrival, against a 50 ps port window.
     - Ack register on the gated, muxed tree. The root gates stay open while a marker is outstanding. The ack word carries a cumulative count, so a double or missed sample changes nothing.
     - ``+test=fences`` at both rates, ``+test=rate_switch``. Skew inside the routed partition: 58.1 ps for lclk, 31.3 ps for ``fclk`` at SS (``make check-skew``, record *Partition rebuilt with the PHY budgets from the lclk ports*), and sign-off's clocks check passes at the partition
   * - R4
     - high
     - An AHB write in the first cycle after ``fclk_rst_n`` rose was dropped. The slave's synchronized reset was still low at the address-phase edge, ``hreadyout`` was 1, and the transfer completed OKAY.
     - Address-phase register without reset. Wait states while the slave or the register block behind the address is still in reset.
     - ``+test=reset_fclk`` (write and read-back in the first cycle after), ``+test=reset_lclk`` (channel register)
   * - R5
     - high
     - Synchronous reset behind idle root gates. At power-up the gate enable was 0 or X, so the free list, epoch table, ``wr_ready`` and ``rel_ready`` left reset unknown. A link reset of an idle channel left the write side at 37 and the read side at 0, so 37 old flits went out again. A write offered while asleep with ``wr_ready`` high was lost.
     - Each gate enable resets to on and stays on while its own domain or the paired side is in reset, and for the synchronizer depth after. Readies fall for a cycle before a gate closes and rise only once it runs.
     - ``+test=idle``, ``+test=reset_cold``, and the four-state Icarus run from power-up (``make check-powerup``): no control output or clock branch unknown in 2,000 idle ``fclk`` cycles
   * - R6
     - medium
     - Top area at 0.13 um2 a cell. The flops that the plan named (free list 2,048, repeaters 1,344, epoch masks 1,024, about 5,500 in all) already took 2,000 of the 2,210 um2 given to all 17,000 cells, and the strip would have sat at 69% before CTS.
     - Areas from the register inventory, flops at 0.3645 um2 and other cells at 0.09 um2 (*Bosten-WFM plan*, *Sizes*). The free list may become a bitmap if the strip is short.
     - First synthesis and placement of both levels (runs, *First placement of both levels*): 22,307 top cells at 3,646 um2, strip at 54.7%. Utilization held by the floorplan check in CI. At RTL freeze 54.9% for the partition and 54.7% for the top (record *RTL freeze*)
   * - R7
     - medium
     - Insertion caps at SS with RVT clock cells. For lclk, gate 48 + mux 70 + test mux 70 + tree 226 = 414 of 420 ps. For ``fclk``, 594 of 600 ps. One more buffer broke both.
     - LVT clock cells, ``scan_clk`` folded into the mux's output gate, and a split of 150 + 230 ps for lclk and 300 + 250 ps for ``fclk``.
     - ``make check-skew``: lclk through the mux 380.3 ps (full) and 381.7 ps (half) at SS in the routed partition (run route-4). Flat ``fclk`` insertion at the top: 850.1 ps at SS on run top-6 and 616.4 ps on top-7, over the 600 ps target; 554.8 ps at SS on run top-10, once the tree stage rebuilt the register branch's delay chain and moved the SRAM clock buffers off that branch's level-0 net (``runs/top_route_fourth.rst``)
   * - R8
     - medium
     - The free-running ``fclk`` branch (AHB, wake) arrived at about 200 ps and the gated branch at about 500 ps. The AHB port registers were 246 ps early against a 47 ps window, with about 300 ps of skew into gated logic against the 100 ps cap.
     - Free branch built from the same cells (a clock gate tied on) and balanced to the gated branch's mean within 20 ps at SS and FF.
     - On run top-6 the flow left the free branch untimed (the kit's ICG view) and the tree builder padded it 300 ps late: sign-off failed the AHB output budget (``hrdata`` -134 ps) and port-register skew (``u_regs`` up to 316 ps after the mean). The tree stage now rebuilds the free branch to the gated registers' mean. On run top-7 the free branch's mean is 564.5 ps against 573.7 ps (estimated wires), ``hrdata`` meets its budget, and port-register skew is down to 98 ps at SS (``u_release/input_valid_q``, 45 of 524 registers over the 47 ps window). On run top-10 sign-off's port-register skew passes, and ``make check-skew`` puts fclk skew across the hierarchy at 99.0 ps at SS (target 100) with the free branch 7.1 ps from the gated mean (``runs/top_route_fourth.rst``). On run top-16 the skew across the hierarchy is 136.5 ps at SS and the free branch +20.4 ps from the gated mean, both over their targets, while sign-off's port-register skew passes (``runs/top_route_sixth.rst``). On run top-17, with the tree builder's late delay buffers trimmed and the free branch aimed 20 ps under the gated mean, the skew across the hierarchy is 88.2 ps at SS and the free branch -9.6 ps (``runs/top_route_seventh.rst``), and 88.7 ps and -9.4 ps on release run release-1 (``runs/release.rst``); closed On release run release-3 pass 4 ``make check-skew`` reads 108.5 ps at SS (71.4 ps at FF): the fclk pins of ``u_chan0`` and ``u_chan1`` arrive 12.5 to 14 ps before the other two partitions' (run checks-4, ``runs/release_1_1.rst``). On release run release-4 the top's ECO balances the partitions' fclk pins on extracted wires, and it reads 93.9 ps at SS (75.0 ps at FF) (run checks-5, ``runs/release_4.rst``); closed
   * - R9
     - low
     - Waking the lclk tree from the FIFO pointer added 2 lclk (7.9 of 8), and a write arriving while asleep had no defined start of count.
     - Latency counted from the acceptance edge to the last flit on the port. Ingest raises ``lclk_wake`` as soon as the hash is known.
     - ``+test=latency`` (gates off before each write, both rates)
   * - R10
     - note
     - The top's 2.0% IR share may be tight, with 36 macros at 3 mW on about 0.04 mm2 (about 2.7 W/mm2). Not shown, because the feed into the top's grid was not fixed.
     - Kept. The split is checked at the first power grid run before it is relied on.
     - Sign-off's ir check passes at the partition, and ``make check-ir`` holds the split of 1.0% and 2.0%. The top on run top-6: 3.88% in sign-off and 2.17% in ``make check-ir``; on run top-7, with M7 straps every 6 um, 3.02% in sign-off, over its 2.0% share, and the same on top-10 (1.79% in ``make check-ir``). On run top-16 sign-off reads 1.13% (VDD) and 1.35% (VSS) at the top and ``make check-ir`` holds both levels' sums under 3% (``runs/top_route_sixth.rst``); estimates, closed
   * - C1
     - high
     - One ack word can ack several markers, so the acked count can jump by more than one per lclk cycle. A Gray crossing of that count changes several bits in one edge, and the ``fclk`` side can read a false count.
     - A local acked counter steps towards the received count by at most one per lclk cycle, and only that counter crosses, as 5-bit Gray. Outcome: each marker is returned once, at most a few lclk cycles later.
     - ``+test=rate_switch`` (acks during the pause), ``+test=fences``, and ``make check-gray-skew``: at most 109.1 ps of bit skew at SS on the acked count and both FIFO pointers
   * - C2
     - high
     - Two resets of a channel within one round trip flip the generation back to its old value. Acks of flits sent before the first reset then match again and return markers that never reached the remote die.
     - The generation does not flip again while a SYNC echo is pending. After any reset one SYNC flit goes out and all other flits wait for the echo with count 0. A cold reset sets the generation to 0 and relies on the same echo. Outcome: stale ack words are ignored.
     - ``+test=reset_lclk`` (second reset before the echo), message model
   * - C3
     - high
     - A link reset drops the words between the pool and the partition (up to 8 in the dispatch pipeline), and their markers with them, so an epoch waits for a marker that never arrives.
     - ``in_ready`` goes low and the partition takes the words that arrive in the 6 cycles after it falls before its ``fclk`` side resets, and ``mk_flush`` follows. Outcome: writes still in the pool are sent after the reset. Words already in the FIFO are lost, their markers count as returned, and ``CHSTAT.LOST`` is set.
     - ``+test=reset_lclk``, message model
   * - C4
     - high
     - Two releases of one unit in one open epoch set one mask bit and got one ack, so the unit waited for a second ack that never came.
     - The second release is held in the release input register with ``rel_ready`` low and joins the next epoch. Outcome: every accepted release gets its own ack.
     - ``+test=fences``, cycle model
   * - C5
     - high
     - The PHY could not tell when the transmit rate changed, so it could take the first flits at the new rate on the old clock.
     - ``phy<c>_tx_half``, registered on the muxed tree, changes at the first edge of the new clock, with ``phy<c>_tx_valid`` low on that edge and on the last edge of the old clock. Outcome: no flit is lost, repeated or reordered.
     - ``+test=rate_switch``
   * - C6
     - high
     - An AHB write whose address phase was taken before a reset could complete after it, with ``hwdata`` of a later transfer.
     - While the ``fclk_rst_n`` port is low the address-phase valid bit is cleared and ``hreadyout`` is high, both registered with the raw port as a synchronous input. Outcome: a transfer pending when reset falls is dropped, and one taken in the first cycle after reset is kept with wait states.
     - ``+test=reset_fclk``
   * - M1
     - high
     - A lone write that the framer has read from the FIFO, with no marker behind it, is lost when ``lclk_rst_n`` is asserted before its last flit leaves, and ``CHSTAT.LOST`` stays clear, since the FIFO is empty and no marker is outstanding. A later release then covers a write that never arrives. Found by the message model (*Protocol models*, case 1).
     - The FIFO's crossing read pointer moves only once the flit that ends a word has left the port, so a word in the framer still counts as held and sets ``CHSTAT.LOST``; the framer reads ahead with its own address.
     - ``+test=reset_lclk`` (a link reset between the first and the last flit of a lone write, then a release in the first cycle after it); it fails when the held-word term is taken out of ``LOST``
   * - M2
     - high
     - A cold reset sets the generation to 0 while the PHY still holds an older ack word of generation 0 with count 0, which is taken as the SYNC echo; a late ack word of the old generation then acks a new epoch's marker before the remote has it. Found by the message model (*Protocol models*, case 2).
     - A cold reset loads the inverse of the generation bit that the PHY holds (``phy_rx_ack[31]``), or 0 while ``phy_rx_valid`` is low.
     - ``+test=reset_cold`` (both resets with a marker's ack word held back and the old echo on the PHY) and ``+test=scan``; both fail on the RTL that loads generation 0
   * - S1
     - medium
     - The plan gave the lclk-to-``fclk`` paths in shift as the reason for matching the two pins, while chains never mix clock trees and every crossing has its hold check cut. A reader concludes that no shift path needs the match, and that capture cycles, which are no mode of their own, are left undefined.
     - The crossing exceptions apply in ``full`` and ``half`` only. In shift both trees carry ``scan_clk``, so the Gray pointers and the other synchronizer inputs are single-clock paths with hold checks, which the capture cycle after a shift uses as well. The plan now says so. Capture has no mode of its own, and its D paths are the ones that shift times.
     - ``make check-flat-timing-top`` (shift at SS and FF)
   * - S2
     - medium
     - A tolerance of 15 ps against a shift hold margin of 15 ps leaves nothing for the 5% derates on the roughly 300 ps of delivery that each pin does not share with the other (about 30 ps at SS), nor for the change from estimated to routed wires. A crossing path would then see up to 45 ps where the partition repaired for 15.
     - The partition's shift hold repair takes a second and a third pass with ``scan_clk`` on its ``scan_clk`` pin moved early and then late by the tolerance plus that derate allowance, as source latency in the repair session only, so that only the paths between the two trees gain the margin. The routed top is judged by flat timing, not by the tree stage's estimate.
     - ``make check-flat-timing-top`` (shift at SS and FF): fails on run top-16, -36.2 ps at FF inside ``u_chan0``, where after routing the ``scan_clk`` pin sees the clock about 74 ps after the ``fclk`` pin (``runs/top_route_sixth.rst``). On run top-17, with the leaves in the strip, it passes inside ``u_chan0`` and ``u_chan1`` and fails by 4.4 and 2.9 ps inside ``u_chan2`` and ``u_chan3``, whose ``scan_clk`` pins came about 9 ps late at FF; the chains now aim 5 ps early at FF (``runs/top_route_seventh.rst``). On release run release-1, built so, it passes inside every partition, at least +8.9 ps at FF (``runs/release.rst``); closed On release run release-3 pass 4 it fails again inside ``u_chan0``, -4.1 ps at SS and -15.8 ps at FF, its ``scan_clk`` pin 14.6 ps after its ``fclk`` pin at FF on routed wires (run checks-4, ``runs/release_1_1.rst``). On release run release-4 the ECO's scan balance takes that pin from 11.4 to 1.6 ps after the fclk pin at FF, and the check fails inside ``u_chan0`` by 0.7 ps at FF (run checks-5, ``runs/release_4.rst``). On release run release-5 the four ``scan_clk`` nets into the partitions take a wide rule, and it passes inside every partition, at least +2.2 ps at FF (run checks-6, ``runs/release_5.rst``). On release run release-6, whose rule keeps the minimum width (release-5's broke M5.W.3), it passes at FF (at least +6.2 ps) but fails inside ``u_chan2`` at SS on its loss, 15.1 ps against the margin of 15 ps at a flat slack of +23.3 ps (run checks-7, ``runs/release_6.rst``); open
   * - S3
     - medium
     - Counting only the PHY outputs' shift budgets from the ``scan_clk`` port left ``scan_out``, which the tester samples at the die's edge as well, and the inputs at the registers' mean arrival without a reason.
     - At the partition, outputs that leave the die in shift (PHY transmit and ``scan_out``) count from its own ``scan_clk`` pin, the earliest edge that a receiver can see, and inputs from the registers' mean arrival, because a tester applies them against the clock that the registers see. The constraints say so. At the top every shift budget counts from the registers' mean arrival, the reference that the specification's limits give the top's ports (the locked limits reject another). The top drives each partition's ``scan_clk`` pin as late as its ``fclk`` pin, so these outputs change no earlier than the top's own registers do.
     - sign-off's slack and sdc checks in shift at both levels
   * - S4
     - medium
     - The plan named no shift budget, so verification had nothing to hold the constraints to, and at the partition "the port" means its pin, about 300 ps before the die's ``scan_clk`` port.
     - The shift budgets are listed in the plan's port budget table. At the partition the reference is its own pin, which is earlier than the die's port by the top's delivery, so the partition's output hold is the stricter of the two.
     - sign-off's sdc check at both levels
   * - S5
     - medium
     - No channel lies to the left of ``u_chan0`` (the core leaves about 1 um there), and the pin table put the partition's test pins on its top edge, while the flow places them on its left edge.
     - The pin table now gives the left edge below the FIFO column, as the flow places them. Since run top-17, ``u_chan0``'s leaf stands at the core's left edge in the strip, and its wire runs down the core margin to the left of the partition (99 um on M3 in top-17's routing).
     - ``scripts/check_floorplan.tcl`` (pin sides), sign-off's routing check
   * - S6
     - low
     - Whether the crossing exceptions hold in shift was not stated. Without them, shift hold repair can add delay on the Gray bits, which the ``fclk`` and lclk modes hold to 900 ps and to 400 ps of bit-to-bit skew.
     - None in shift, as in S1. The delay that shift repair adds there is tens of ps, and the functional checks still hold those paths to their limits.
     - ``make check-gray-skew``, sign-off's slack check
   * - S7
     - low
     - One BUFx12 at the port drives the test mux and four branch chains across the die, and the plan placed neither, so its slew could not be judged.
     - The port buffer sits at the port on the left edge and each chain at the head of its branch, above the partition row. Slew and load are judged at sign-off.
     - sign-off's electrical check
   * - S8
     - medium
     - The trim of the gated branch's delay buffers lowers the gated mean after the free branch and the ``scan_clk`` chains were matched to it, and it could move a partition's ``fclk`` pin.
     - The tree stage runs in this order: register branch chain, SRAM clocks, trim, free branch chain, setup and hold repair, and then the shift session that sizes the ``scan_clk`` chains. A delay buffer with a partition pin or an SRAM clock below it is never removed. The plan now says so.
     - ``make check-skew`` (free branch balance -9.6 ps at SS on run top-17)
   * - S9
     - medium
     - The plan gave no latencies that show the 100 ps of fclk skew across the hierarchy, and the trim bounds only the late side.
     - The trim also keeps every trimmed branch no more than 60 ps under the gated mean. The figures come from the routed check rather than the plan: on run top-17 every fclk sink lies between 445 and 533 ps at SS.
     - ``make check-skew`` (88.2 ps at SS, 54.7 ps at FF, run top-17)
   * - S10
     - medium
     - Registers moved earlier by the trim lose hold slack on the paths they launch and setup slack on the paths they capture.
     - The trim runs before setup and hold repair in the same session, and the ECO and sign-off judge the routed result in every mode and corner.
     - sign-off's slack check (top-17: setup +10.4 ps at SS, hold +3.2 ps at FF)
   * - S11
     - low
     - The trim's threshold of about 15 ps was loose, and estimates had moved by tens of ps after routing before.
     - The settings are exact: 15 ps above and 60 ps below the gated registers' mean, in late arrival at SS with the 5% derate, on the tree stage's placement estimates (``WFM_FCLK_TRIM_CEILING``, ``WFM_FCLK_TRIM_FLOOR``). On top-16's database the estimates read about 30 ps above the routed figures, evenly over the top's groups.
     - ``make check-skew`` after routing, at SS and FF; release-3 pass 4: 108.5 ps at SS, over the target (run checks-4); release-4: 93.9 ps at SS (run checks-5); closed
   * - S12
     - medium
     - A leaf that drives 97 um of wire is matched to an ``fclk`` path of buffers, so the two scale differently between corners, and the 15 ps tolerance leaves little for that spread.
     - The ``fclk`` pins lie on the partitions' top edges, each driven from an ``fclk`` leaf in the strip. The gap is about 18 ps wider at FF than at SS, and run top-17 showed that a late ``scan_clk`` pin at FF is what costs flat hold. The chains now aim 5 ps early at FF, and the tree stage checks FF within the tolerance of that aim and SS within -45 to +15 ps.
     - ``make check-flat-timing-top`` (shift at SS and FF): passes on release-1, at least +8.9 ps at FF; fails on release-3 pass 4 inside ``u_chan0`` (-15.8 ps at FF, run checks-4) and on release-4 (-0.7 ps at FF, run checks-5); passes on release-5, at least +2.2 ps at FF (run checks-6); closed
   * - S13
     - medium
     - The gap is checked only at the tree stage, and later repair or legalization could change the branch.
     - Later repair adds no buffer on a clock net, though the ECO may swap the threshold voltage of a clock buffer ahead of a failing register. The flat timing check judges the routed top. On top-17 routing moved the gaps by -18 to +2.4 ps.
     - ``make check-flat-timing-top``: on release-3 pass 4 routing moved the gaps by -15 to +12 ps, and the check fails inside ``u_chan0`` (run checks-4, ``runs/release_1_1.rst``). On release-4 the ECO measures the gaps in a shift session on extracted wires and swaps the chains' flavours (routing had moved them by -31 to +9 ps against the tree stage); ``u_chan0`` keeps 1.6 ps after its fclk pin with nothing left to swap, and the check fails there by 0.7 ps (run checks-5). On release-5, with the wide rule on the leaves' wires, ``u_chan0``'s pin reads 27.1 ps ahead of its fclk pin at FF before the balance, and the check passes (run checks-6). On release-6 the balance leaves ``u_chan2``'s pin 45.4 ps ahead of its fclk pin at SS, past its bound of 45 ps, and the check fails inside ``u_chan2`` at SS on its loss (run checks-7); open
   * - S14
     - low
     - The plan gave no layer or slew for the leaf's 97 um wire, where the old branch had a repeater every 35 um.
     - Sign-off judges the slew. On run top-17 each leaf's wire ran 99 um on M3, and no pin broke the slew limit. On release-4 that wire gave ``u_chan0``'s pin 48.7 ps of delay and a 163 ps slew at FF and cost flat shift hold inside it; the route stage gives the four wires twice the spacing at the minimum width (``scan_clk_spaced``). Release-5's rule of twice the width broke M5.W.3, which M4 to M7 share (``runs/release_6.rst``).
     - sign-off's electrical and clocks checks; ``make check-flat-timing-top``
   * - S15
     - note
     - The route to ``u_chan0``'s ``scan_clk`` pin was no longer defined once the wire across the partition was dropped.
     - The leaf stands at the core's left edge, and the wire runs down the margin to the left of ``u_chan0`` (99 um on M3 in top-17's routing).
     - sign-off's routing check
