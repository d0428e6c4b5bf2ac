Testbench on the RTL
====================

``signoff run signoff/bosten_wfm.toml --only lock,design,bench,coverage,mutants``
and the same for ``signoff/wfm_channel.toml`` (the partition is tested where it
stands, as ``dut.u_chan0`` to ``dut.u_chan3`` of the top's bench), with
``EPOCHS`` = 8.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Measured
     - Run
   * - ``bench_write_cycles_per_write``
     - at most 1.0
     - 1.000
     - ``+test=workload``
   * - ``bench_release_interval_ns`` x ``bench_epochs_in_flight`` / 128
     - at most 1.0
     - 13.657 x 8 / 128 = 0.854
     - ``+test=fences``
   * - ``bench_write_latency_full_ns``
     - at most 16.4906
     - 12.323
     - ``+test=latency``
   * - half-rate latency
     - at most 24.49 ns
     - 19.5 ns (printed, asserted)
     - ``+test=latency``
   * - half-rate write cycles per write
     - at most 1.0 (asserted)
     - 1.000
     - ``+test=workload_half``

The fence loop at half rate was printed at 14.9 ns per epoch, 119 ns for eight
epochs in flight; it is reported and not held to the goal.

A first run of ``reset_cold`` failed: at a cold reset with the channel at half
rate, ``phy_tx_half`` fell on the first edge of ``lclk_hi`` while a flit
launched on the last ``lclk_lo`` edge was still valid, so the PHY model took it
twice::

  [712.059 ns] ERROR: channel 3: phy_tx_valid high on the last edge of the old
  clock before phy_tx_half changed

The cold reset had forced the full-rate select at once. The RTL now resets the
framer with the cold term and hands the clock back to ``lclk_hi`` through the
normal select handover, and all runs pass.

Model counterexamples
---------------------

Both faults that the message model found (*Protocol models*, cases 1 and 2)
are bench tests, run by ``signoff run signoff/bosten_wfm.toml --only
lock,design,bench`` (10 runs, all pass on the RTL with both fixes, 53 s wall
time at 4 jobs including the build, each run under 0.5 s of simulation):

* ``+test=reset_lclk`` ends with a lone write on channel 2 cut by a link
  reset between its first and its last flit (the cut point is found by moving
  the reset one lclk edge at a time), a release offered in the first cycle
  after the reset, and a check that ``CHSTAT.LOST`` is set once the release is
  acked without the write. On the RTL of the previous commit with the
  held-word term taken out of ``LOST`` the run fails::

    [4678.321 ns] ERROR: channel 2: CHSTAT.LOST clear after a reset that lost a word or marker

  (``+test=idle`` fails on the same mutant.) The previous commit's RTL itself,
  which recorded a word inside the framer in a separate flag, passes this run.
* ``+test=reset_cold`` starts with a marker on every channel whose ack word
  the remote model holds back while the PHY still shows the echo {0, 0}, a
  cold reset, a release in the first cycle after it, and checks that each
  channel waits for its SYNC echo and that the release is not acked before
  the remote has counted its marker. ``+test=scan`` expects the SYNC
  generation that the held word sets. On the previous commit's RTL, which
  loads generation 0, both fail::

    [390.411 ns] ERROR: channel 1: SYNC generation 0, expected 1
    [545.000 ns] ERROR: channel 0: flit c000...82c3 in test mode is not a generation 1 SYNC

Weak points of the fixed RTL, found by a sweep of the reset phase at half rate
and not by a failing run: ``LOST`` is also set when the last flit of a word is
on the port as the link reset falls (60 of 306 sweep points), which the
specification allows; and the mutant draw changed with the RTL. Rerun with both
tests and the fixed RTL (``make ci-function-top`` and ``make
ci-function-chan``, 4 jobs): lines 99.9% and branches 99.4% at the top, 99.7%
and 99.4% at the partition (the one line missed is the default of the partition's register read,
line 130 of its register block, which no run reaches); mutants 29 of 30 and 17 of 20 at
the top (survivors 27, 92, 102, 107), 26 of 30 and 18 of 20 at the partition
(survivors 7, 9, 10, 17, 103, 105). Every bar passes.

Mutants
-------

The first function run caught 28 of 30 mutants over all modules and 15 of 20
in control logic at the top, and 25 of 30 (against a bar of 26) and 17 of 20 at
the partition. The bench then got checks aimed at the survivors, each taken
from the specification: the block must sleep after every drain, an
asynchronous link-reset pulse while asleep must still give SYNC and its echo,
two and three marker returns in one cycle are driven at every epoch index, an
ack count above the markers sent must be ignored across the 16-bit wrap, rate
switches are swept over the lclk phase, and a new ``+test=scan`` run resets the
block under ``scan_clk`` with ``test_mode`` high and expects one SYNC flit per
channel.

The last function runs, ``signoff run signoff/wfm_channel.toml --only
lock,design,bench,coverage,mutants -j 2`` and the same for
``signoff/bosten_wfm.toml`` with ``goals``, on the frozen RTL and this bench,
drew the same mutants as before and gave the same verdicts:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - All modules
     - Control logic
     - Survivors
   * - ``wfm_channel``
     - 99.7% (343 of 344)
     - 99.4% (157 of 158)
     - 26 of 30 (bar 26)
     - 18 of 20 (bar 14)
     - 7, 9, 10, 17, 103, 105
   * - ``bosten_wfm``
     - 99.9% (717 of 718)
     - 99.4% (342 of 344)
     - 29 of 30
     - 17 of 20
     - 27, 92, 102, 107

Both mutant and coverage bars pass. The ``goals`` group of the top run failed
on ``die_area_um2``, which the locked goals now hold and which a run without a
layout cannot measure. The bench, coverage and mutant checks do not depend on
it.

Survivors
~~~~~~~~~

A test can judge only the ports. The sign-off's design check refuses a bench
that reaches inside ``dut``, and its mutants check builds each mutant from a
flattened netlist in which the internal names are gone, so white-box
assertions on named signals cannot serve. Each survivor was therefore either
given a run that sees it at the ports, or kept with the reason why the
specification leaves its change free.

The mutants checks were run on both levels before and after the new run, with
the same mutant draw:

.. code-block:: none

   signoff run signoff/wfm_channel.toml --only lock,design,bench,mutants -j 4 --out <folder>
   signoff run signoff/bosten_wfm.toml --only lock,design,bench,mutants -j 4 --out <folder>

The runs after the change used ``-j 3``, because a proof ran beside them.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules, before
     - All modules, after
     - Control logic, before
     - Control logic, after
     - Survivors after
   * - ``wfm_channel``
     - 26 of 30
     - 26 of 30
     - 18 of 20
     - 20 of 20
     - 7, 9, 10, 17
   * - ``bosten_wfm``
     - 29 of 30
     - 30 of 30
     - 17 of 20
     - 19 of 20
     - 92

The sign-off's own lines after the change::

  PASS  mutants      2 of 2 items passed, 99 s
          note: survivor 7 (all): rtl/channel/wfm_lclk_mux.sv:143: u_lclk_mux.cold_lo stuck at 1 in '!cold_lo', in the logic of u_lclk_mux.u_sync_sel_hi.rst_n
          note: survivor 9 (all): rtl/lib/wfm_reset_sync.sv:11: u_lclk_mux.u_rst_sync_link_lo.rst_n_out is never reset
          note: survivor 10 (all): rtl/lib/wfm_sram_2c_64x64.sv:13: u_xfifo.g_slice[0].u_sram.wr_en stuck at 1 at pin wen_in of u_xfifo.g_slice[5].u_sram.u_macro
          note: survivor 17 (all): rtl/channel/wfm_channel.sv:280: 'outstanding != 6'd0' stuck at 0, in the logic of chan_busy_q
  PASS  mutants      2 of 2 items passed, 176 s
          note: survivor 92 (control): rtl/top/wfm_dispatch.sv:196: '!pending' stuck at 1, in the logic of u_dispatch.g_marker[3].target_q

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Settled by
     - Verdict
   * - 103 (partition)
     - The lclk_hi root gate's hold counter wraps, so the gate stays open three edges in four while idle.
     - ``+test=wake``
     - caught
   * - 105 (partition), 102 (top, ``u_chan0``)
     - The lclk_lo root gate stays open while idle.
     - ``+test=wake``
     - caught
   * - 27, 107 (top)
     - Channel 3's ``lclk_wake`` is high while its repeater is idle (27) or while its list is empty (107), so the channel's root gates stay open while the block sleeps.
     - ``+test=wake``
     - caught
   * - 7 (partition)
     - The lclk_lo side stops waiting for the full-rate select to be seen low.
     - formal run ``lclk_select`` (no overlap of the selected clocks); no test
     - survives
   * - 9 (partition)
     - The lclk_lo copy of the link reset asserts one ``lclk_lo`` edge late.
     - none
     - survives
   * - 10 (partition)
     - Slice 5 of the crossing FIFO writes the next free slot in every cycle.
     - proof attempted, undecided
     - survives
   * - 17 (partition)
     - ``chan_busy`` ignores outstanding markers.
     - none
     - survives
   * - 92 (top)
     - A pending marker of channel 3 takes the count of a later epoch.
     - none
     - survives

The wake run
^^^^^^^^^^^^

The specification asks that each channel's lclk root gates close while the
channel is idle (*Bosten-WFM interface*, section Idle and clock gating), and the
plan derives the idle-power target from it. No port shows a gate, but a closed
gate delays the first thing that the link side does. Work from the fclk side
must first pass the two-stage wake synchronizer and the gate enable register on
the raw PHY clock. That section now states the consequence that a test can see.
A ``CHRATE`` write changes ``phy<c>_tx_half`` on a sleeping channel at least
three cycles of the clock in use later than on a channel that is awake.

``+test=wake`` times that delay from the end of the AHB write to the change of
``phy<c>_tx_half``, on every channel, from full rate and from half rate. For
the awake case the remote model holds back the ack of one marker, so the
channel keeps its gates open with nothing to send. For the sleeping case the
bench first waits until the block sleeps. Each case is timed twice at a random
fclk offset. The run fails when the fastest sleeping switch is not at least one
cycle of the clock in use slower than the slowest awake switch, which allows up
to a cycle of phase on either side. The run takes about 3 us of simulation and
0.1 s of wall time.

At seed 1 every sleeping switch came 3.0 to 6.9 ns after the awake ones::

  [2758.060 ns] channel 1 from full rate: slowest awake switch 11.105 ns, fastest sleeping switch 14.084 ns
  [2758.060 ns] channel 1 from half rate: slowest awake switch 12.614 ns, fastest sleeping switch 19.103 ns

The bench was also built against the mutated designs from the sign-off's
mutants folders and run directly. Without a mutant, at seeds 1 to 30, the
smallest margin was 2.0 cycles from full rate and 2.6 cycles of ``lclk_lo``
from half rate, against the 1.0 cycle that the run asks for, and seeds 1 to 40
all pass. With mutant 103, whose gate closes one edge in four, the channel
with the smallest margin showed at most 0.04 cycles at seeds 1 to 30. Mutants
102, 103, 105, 27 and 107 fail the run at each of seeds 1 to 8. The lines of the
sign-off's mutants runs::

  mutant 102: ERROR: channel 0: a rate switch from half rate starts as soon asleep as awake (12.341 ns against 13.511 ns), so its lclk root gates stayed open while idle
  mutant 103: ERROR: channel 0: a rate switch from full rate starts as soon asleep as awake (11.776 ns against 11.400 ns), so its lclk root gates stayed open while idle
  mutant 27:  ERROR: channel 3: a rate switch from full rate starts as soon asleep as awake (10.634 ns against 11.690 ns), so its lclk root gates stayed open while idle

Coverage with the new run, from ``signoff run ... --only
lock,design,bench,coverage -j 4`` on each level, is unchanged: 343 of 344
lines and 157 of 158 branches at the partition, 717 of 718 lines and 342 of
344 branches at the top. The bench passes 17 of 17 items at the partition and
23 of 23 at the top.

Survivors that stay
^^^^^^^^^^^^^^^^^^^

A probe built each mutated RTL with a monitor of the top's outputs and ran the
ten earlier runs at seed 1 beside the unmutated RTL. The monitor is not part of
the bench. What each remaining survivor changes, and why no check taken from
the specification can fail it:

* Mutant 7 changes the outputs in 7 of 10 runs. At a switch to half rate,
  ``phy_tx_half`` rises and traffic resumes one ``lclk_lo`` cycle (2 ns)
  sooner. The specification bounds the switch at 64 lclk cycles and asks that
  the mux deselect the old clock before it selects the new one, which the
  formal run below proves for the mutant. It does not fix the switch to the
  cycle, and a rule written only to pin this one would state the
  implementation, not a need.
* Mutant 9 changes the outputs in 1 of 10 runs (``reset_cold``). At a cold
  reset from half rate, ``phy_tx_half`` falls 2 ns later, inside the reset,
  where the specification asks nothing of the PHY ports beyond
  ``phy_tx_valid`` low.
* Mutant 10 changes no output in any run. Its extra write lands in the slot
  that the write pointer names, which holds no word still to be read as long
  as the credit keeps the FIFO from filling. See the formal runs below.
* Mutant 17 changes no output in any run. At the top, ``chan_busy`` only
  feeds the idle term, and the retire unit is busy while any epoch is in
  flight, which covers every outstanding marker. By reading the RTL, at the
  partition's own ports ``chan_busy`` falls up to one ``fclk`` cycle sooner
  after the last marker returns, after ``mk_return`` has reported it, so the
  partition's port description still holds. This was not simulated at the
  partition alone.
* Mutant 92 changes the outputs in 5 of 10 runs. The marker follows later
  writes, so its epoch retires later (``workload``: 59 ack words after 750
  writes, against 63), while the release interval of ``fences`` stays
  13.657 ns. The interface allows a release to cover more writes than
  required, and the plan lets the marker go out in the cycle of the last
  covered write or later.

Formal runs
~~~~~~~~~~~

``make proofs`` runs ``scripts/mutant_proofs.sh``, which calls SymbiYosys
(``abc pdr``, multiclock) on ``tests/cases/lclk_select.sby``, one task after another. The harness holds
``wfm_lclk_mux`` with ``lclk_hi`` and ``lclk_lo`` at 2:1 and any fixed phase,
free requests, a cold reset of 12 ``lclk_lo`` cycles at power-up and no reset
after it, and asserts that the two selected clocks are never high together.
The clock cells are modelled in ``tests/cases/clock_cell_models.sv``.

.. list-table::
   :header-rows: 1

   * - Task
     - Expected
     - Result
   * - ``original``, the RTL
     - pass
     - pass, 54 s
   * - ``mutant7``
     - pass
     - pass, 53 s
   * - ``unlocked``, both interlocks removed
     - fail
     - fail at step 83, 9 s

``make proofs`` was run again for this record and ended ``PROOFS PASS``, with
the three tasks at 54 s, 39 s and 5 s.

The first two results prove that mutant 7 keeps the mux glitch-free outside
resets, so its interlock is redundant while the clocks keep their 2:1
relation. They do not make it equivalent, because the switch ends sooner. The
same assertion fails, as it must, once both interlocks are removed.

An earlier form of ``lclk_select`` that allowed resets after power-up failed on
the unmodified RTL. A cold reset that arrives as ``sel_lo_q`` rises during a
switch to half rate resets the full-rate target, and ``sel_hi_q`` rises two
``lclk_hi`` edges later, before ``sel_lo_q`` has been seen high. Two resets of
one side within the synchronizer depth do the same. Both selected clocks then
pulse together once, inside the reset. The RTL is frozen and was not changed, so
this stands as an open point on the clock mux.

For mutant 10, two harnesses have been tried. The first held the whole
partition with free clocks and asserted that the framer never reads the slot
that the write pointer names. ``abc pdr`` reached frame 127 in 13 minutes
without a result, and that harness was not kept. The second held only
``wfm_xfifo``, with the macros cut, free and pausable ``fclk`` and lclk, a
reset of three edges of each clock at power-up and none after it, a framer
that reads only a word that has crossed, and a dispatch that sends at most 8
words after ``in_ready`` falls, as the interface allows. It asserted that the
write pointer stays less than 64 words ahead of the framer's read address,
which is what makes the mutant's extra writes harmless, together with the
ordering of every pointer copy between them and the credit bound. The base
case passed to depth 8. ``abc pdr`` ran 20 minutes to frame 181 and was
stopped by its time limit. A one-step induction with ``smtbmc`` waited on
yices for 30 minutes until its time limit, and a shorter try with z3 was
stopped after 2 minutes. None gave a verdict. An undecided proof settles nothing, so
this harness was not added to ``make proofs`` either, and mutant 10 stays a
survivor.

By reading the RTL, the one place where the mutant's write can meet a word
still to be read is an ``fclk_rst_n`` of its own. The write pointer is cleared
two ``fclk`` edges before the link side enters reset, so the mutant writes
slot 0 while a word there may still be read on the second-to-last lclk edge,
for a narrow range of phases. That word would need three more lclk edges to
reach the port, and the framer is reset before then. A probe run aimed at it
sent 64 writes to channel 0, then a 65th, which lands in slot 0 again, and
asserted ``fclk_rst_n`` at a random time up to 15 ns after it, 2000 times. The
outputs of the RTL and of the mutant were the same in all of them.

Weak points: covering every epoch index with double and triple returns
depends on the seed (seed 1, which signoff uses, covers all of them). The
fences run slows ``fclk`` to as much as 9.7 ns for a while, outside the
specified clock, to reach those return patterns; its figures come from the
window at the specified clock.
