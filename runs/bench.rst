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
     - formal run ``xfifo_slot`` (the framer never reads a word that the extra write changed, outside resets); no test
     - survives in the sign-off's count
   * - 17 (partition)
     - ``chan_busy`` ignores outstanding markers.
     - none (no top output changes, and the bench cannot see the partition's ``chan_busy``)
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
the bench. What each remaining survivor changes, and why no run of the bench
fails on it:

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
  as the credit keeps the FIFO from filling. The formal run ``xfifo_slot``
  below proves this from the end of a reset onwards. The sign-off still counts
  the mutant as a survivor, because its own check asks for no change under
  any inputs, and free inputs can overfill the FIFO.
* Mutant 17 changes no output in any run. At the top, ``chan_busy`` only
  feeds the idle term, and the retire unit is busy while any epoch is in
  flight, which covers every outstanding marker. At the partition's own
  ports the mutant does break the port description, but only with a slow
  ``fclk``. See *Mutant 17 at the partition's ports* below.
* Mutant 92 changes the outputs in 5 of 10 runs. The marker follows later
  writes, so its epoch retires later (``workload``: 59 ack words after 750
  writes, against 63), while the release interval of ``fences`` stays
  13.657 ns. The interface allows a release to cover more writes than
  required, and the plan lets the marker go out in the cycle of the last
  covered write or later.

The partition's mutants check was run again on this RTL and bench with
``signoff run signoff/wfm_channel.toml --only lock,design,bench,mutants -j 2``.
It drew the same mutants and gave the same verdicts in 114 s, 26 of 30 over
all modules and 20 of 20 in control logic::

  PASS  mutants      2 of 2 items passed, 114 s
          note: survivor 10 (all): rtl/lib/wfm_sram_2c_64x64.sv:13: u_xfifo.g_slice[0].u_sram.wr_en stuck at 1 at pin wen_in of u_xfifo.g_slice[5].u_sram.u_macro
          note: survivor 17 (all): rtl/channel/wfm_channel.sv:280: 'outstanding != 6'd0' stuck at 0, in the logic of chan_busy_q

Where the survivors stand:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Evidence
     - Open
   * - 7 (partition)
     - ``lclk_select`` proves the mux glitch-free with the mutant.
     - The switch ends one ``lclk_lo`` cycle sooner, which the specification leaves free.
   * - 9 (partition)
     - Reading only.
     - ``phy_tx_half`` falls 2 ns later, inside a cold reset.
   * - 10 (partition)
     - ``xfifo_slot`` proves that the framer reads the same words, outside resets.
     - A reset of one side alone rests on reading and a probe run.
   * - 17 (partition)
     - No top output changes in any run. A probe shows ``chan_busy`` low with markers outstanding at a slow ``fclk``.
     - Needs a bench of the partition itself.
   * - 92 (top)
     - Reading and the ``workload`` figures.
     - The marker follows later writes, which the interface allows.

Formal runs
~~~~~~~~~~~

``make proofs`` runs ``scripts/mutant_proofs.sh``, which calls SymbiYosys
(multiclock) on ``tests/cases/lclk_select.sby``,
``tests/cases/xfifo_slot.sby`` and ``tests/cases/reset_lo.sby``, one task
after another, and compares each
verdict with the expected one. Each task has a time limit, and a task that
reaches it counts as failed.

Rate select
^^^^^^^^^^^

``lclk_select`` runs ``abc pdr``. The harness holds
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

``make proofs`` was run again for this record and ended ``PROOFS PASS`` in
7 minutes 49 s, with the three ``lclk_select`` tasks at 68 s, 55 s and 10 s.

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

Crossing FIFO write slot
^^^^^^^^^^^^^^^^^^^^^^^^

``xfifo_slot`` holds ``wfm_xfifo`` alone for mutant 10. It starts from the
values that the FIFO's resets load, with no reset after that. Each clock
toggles at any step, so ``fclk`` and lclk take any ratio and phase, and edges
may fall in the same step. Dispatch may offer a word in any cycle and sends at
most 8 words after ``in_ready`` falls, as the interface allows. The framer
reads only while ``not_empty`` is high and never reports more words sent than
it has read. The macro model of ``tests/cases/regfile_watch_model.sv`` keeps
one word, at an address that the solver chooses, and returns any data for the
other addresses, so a proof covers every address. The harness keeps the last
word that the RTL's write enable put at that address, and asserts that the
framer never reads the address while the macro of slice 5 holds anything else.
The tasks ``mutant10`` and ``late10`` tie that macro's write enable high, as
the mutant does.

The invariants that make the assertion inductive are written as assertions
too. For each copy of a pointer (the two synchronizer stages each way, the
framer's read address, the done count, the read pointer and the credit's read
pointer), the harness counts how far it lags the write pointer, in a register
that moves with the clock edges. The assertions state that each copy equals the
write pointer less its count, that each synchronizer stage holds the Gray code
of that value, that the counts rise along the chain from the write pointer to
the credit's read pointer, and the credit bound: at most 53 words held or
entering while ``in_ready`` is high, and while it is low at most 54 less the
late words still allowed. k-induction at depth 4 then closes.

.. list-table::
   :header-rows: 1

   * - Task
     - Engine
     - Expected
     - Result
   * - ``original``, the RTL
     - ``smtbmc yices``, k-induction, depth 4
     - pass
     - pass, 17 s
   * - ``mutant10``
     - ``smtbmc yices``, k-induction, depth 4
     - pass
     - pass, 43 s
   * - ``late10``, mutant 10 with dispatch sending up to 10 words after ``in_ready`` falls
     - ``abc bmc3``, depth 150
     - fail
     - fail at step 131, 272 s

The failing trace of ``late10`` writes 64 words while the link clock stands
still. The next ``fclk`` edge writes the mutant's stale word over the oldest
one, which the framer then reads::

  summary:   failed assertion xfifo_slot_harness._witness_.check_assert_xfifo_slot_harness_sv_195_449 at xfifo_slot_harness.sv:195.7-195.43 step 131

The proof settles mutant 10 for every input that the interface allows while
both sides run, at any clock ratio. It does not cover a reset of one side
alone, where the write pointer is cleared while the link side may still read.
That case rests on the reading and the probe run that follow.

Two earlier harnesses gave no verdict and were not kept. The first held the
whole partition with free clocks and asserted that the framer never reads the
slot that the write pointer names (``abc pdr``, frame 127 after 13 minutes).
The second held ``wfm_xfifo`` with a reset at power-up and an environment
like that of ``xfifo_slot``, and asserted that the write pointer stays less
than 64 words ahead of the read address (``abc pdr``, frame 181 after 20
minutes, and ``smtbmc`` with yices for 30 minutes). Two first forms of
``xfifo_slot`` stated the pointer order through differences of the 7-bit
pointers, first as a sum along the chain and then from one base. The
induction step ran 10 minutes with yices on both and with z3 on the second,
and ``abc pdr`` 14 minutes on the second, all without a verdict. On a small
model of the pointers alone, z3 needed 33 s for the differences from one base
and 0.1 s for lag counts, so the counts replaced the differences.

By reading the RTL, the one place where the mutant's write can meet a word
still to be read is an ``fclk_rst_n`` of its own. The write pointer is cleared
two ``fclk`` edges before the link side enters reset, so the mutant writes
slot 0 while a word there may still be read on the second-to-last lclk edge,
for a narrow range of phases. That word would need three more lclk edges to
reach the port, and the framer is reset before then. A probe run aimed at it
sent 64 writes to channel 0, then a 65th, which lands in slot 0 again, and
asserted ``fclk_rst_n`` at a random time up to 15 ns after it, 2000 times. The
outputs of the RTL and of the mutant were the same in all of them.

Link reset synchronizer
^^^^^^^^^^^^^^^^^^^^^^^

``reset_lo`` holds two copies of ``wfm_lclk_mux`` on the same inputs, the RTL
and mutant 9. The script builds the mutant after flattening by tying the reset
input of ``u_rst_sync_link_lo.rst_n_out`` inactive, so the RTL is not changed.
Both copies start in the same arbitrary state, and the clocks are as in
``lclk_select``. ``wake``, ``link_busy``, ``rate_half`` and ``tx_idle`` are
free. A cold reset holds both resets low for 8 ``lclk_lo`` edges, at power-up
and at any later step. A reset of one side alone may have any length. Each
reset is asserted only after both have been high for 3 ``lclk_lo`` cycles,
because the RTL itself opens both selects when resets meet in the
synchronizers (above). ``cold`` is high while both resets are low and low once
either has been high for 3 ``lclk_lo`` cycles, which covers the channel's cold
term.

The proof shows that all 36 flip-flops of the copies are equal from the fourth
``lclk_lo`` edge after a cold reset is asserted, and the outputs from the
fifth. A reset of fclk alone changes nothing. In a reset of the link side
alone, the mutant's ``lclk`` can only lack the pulse of the second edge. That
happens when ``lclk_lo`` is selected and its root gate is closed, because the
RTL opens the gate one edge sooner. Every flip-flop is equal from that edge on,
unless a rate switch was requested or under way then.

.. list-table::
   :header-rows: 1

   * - Task
     - Engine
     - Expected
     - Result
   * - ``cold``, cold resets and fclk resets alone
     - ``abc pdr``
     - pass
     - pass, 6 s
   * - ``alone``, link resets alone too
     - ``abc pdr``
     - pass
     - pass, 33 s
   * - ``reach``, each case is reached
     - ``smtbmc yices``, cover, depth 80
     - pass
     - pass, 9 s
   * - ``inside``, outputs compared inside cold resets too
     - ``abc bmc3``, depth 80
     - fail
     - fail at step 48
   * - ``overlap``, the mutant's selected clocks pulse together where the RTL's do not
     - ``abc bmc3``, depth 80
     - fail
     - fail at step 53
   * - ``switch``, no exception for a rate switch
     - ``abc bmc3``, depth 80
     - fail
     - fail at step 56
   * - ``close``, no spacing between resets
     - ``abc bmc3``, depth 80
     - fail
     - fail at step 37

``make proofs`` ran all 13 tasks and ended ``PROOFS PASS`` in 9 minutes 29 s, and again in the main checkout after the merge in 9 minutes 48 s.

The traces of ``inside`` and ``overlap`` show a cold reset that lands during
a switch to half rate. The mutant's ``sel_lo_q`` rises at the first edge of
the reset, because its copy of the link reset has not fallen yet. Two
``lclk_hi`` edges later both copies raise ``sel_hi_q``, and the mutant's
selected clocks pulse together at step 53. The RTL's do not in that trace.
This is the same class of fault as the open point above, at another phase,
and it stays inside the reset. In ``switch``, a one-step link reset arrives
with the ``lclk_lo`` gate closed and a switch under way. The mutant lacks the
edge on which ``phy_tx_half_q`` rises, and it stays one ``lclk_lo`` cycle
behind. In ``close``, ``fclk_rst_n`` falls one step after a link reset pulse,
before the mutant has seen that pulse.

By reading the channel (``wfm_channel.sv``, ``wfm_chan_reset.sv``,
``wfm_framer.sv``, ``wfm_ack_rx.sv``, ``wfm_marker_count.sv``,
``wfm_xfifo.sv``, ``wfm_chan_regs.sv``), the mutant changes the ports in two
places. Inside a cold reset, ``phy_tx_half`` can fall one ``lclk_lo`` cycle
later, and ``lclk`` can glitch while every lclk register is held by the cold
term. In a link reset on a sleeping half-rate channel, a rate switch written
in the same few cycles can end one ``lclk_lo`` cycle later. The link side's
own lag of one edge is gone before the crossing reset arrives, by about
2.5 ns, which rests on reading alone. The interface leaves both timings free,
so mutant 9 is not equivalent and no test at the ports fails on it. A variant
of ``alone`` that lets the copies rejoin once both hold the requested rate for
8 ``lclk_lo`` edges passed in 17 minutes, over the task limit, and is not
kept.

A reset of one side alone was not added to ``xfifo_slot``. Its induction rests
on pointer lags that only grow, and a link reset clears the write pointer
before the read side, so every invariant would need a second form for each
state of the reset handshake. By reading, the framer is held in reset from the
first lclk edge after ``lclk_rst_n`` falls, at least 8 ``fclk`` cycles before
the crossing reset, and the read side is cleared before that reset ends, so the
mutant's writes to slot 0 are overwritten by the first new word before
anything reads them.

Mutant 17 at the partition's ports
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The interface (*Bosten-WFM interface*, section Channel partition) describes
``chan_busy`` as high while the channel holds a word, a marker is outstanding,
or a reset or rate switch is in progress. It gives no latency, so the check
that follows from it allows a cycle at each end. A probe bound a monitor to
every copy of the partition, counted the markers taken on ``in_marker_valid``
less those returned on ``mk_return`` (cleared by ``mk_flush`` and by
``fclk_rst_n``), and flagged every ``fclk`` cycle with ``chan_busy`` low while
markers were outstanding both before and after the previous cycle's returns.
The monitor is not part of the bench. It was built against the sign-off's
mutated partition and run on the bench's eleven runs at seed 1:

.. list-table::
   :header-rows: 1

   * - Design
     - Cycles checked
     - Cycles with ``chan_busy`` low
   * - RTL
     - 106,407
     - 0
   * - Mutant 17
     - 106,407
     - 28, all in ``fences``, at ``fclk`` periods of 6.5 to 9.7 ns

The monitor's line on the first of them::

  PROBE VIOLATION 3334060 wfm_tb.dut.u_chan1.u_probe busy low with 1 markers outstanding, fclk period 6.500 ns

At the specified
``fclk`` the mutant's ``chan_busy`` falls in the cycle after ``mk_return``
reports the last return, one cycle before the RTL's. With ``fclk`` slowed well
below the link clock, as ``fences`` does for a while, the link side's busy
level has crossed back low before the returns have, and the mutant drops
``chan_busy`` with up to four markers still outstanding. The mutant
therefore breaks the port description, but only with ``fclk`` below its
stated frequency, which the interface did not then mention. It now allows
any period up to 10 ns, and the partition bench below kills the mutant.

No run of the bench can see this. The partition is tested where it stands,
its ``chan_busy`` is not a port of the top, and the sign-off's design check
refuses a bench that reaches inside ``dut``. At the top, ``chan_busy`` only
feeds the idle term, which the retire unit's busy term holds low while any
epoch is in flight, so no top output changes. A test that kills the mutant
needs a bench with the partition itself as ``dut`` and a window of slow
``fclk``, entered as an extra bench in the partition's sign-off
configuration, which this record does not change. A proof that the mutant
changes no top output would need the whole fclk domain with the pool and the
four partitions, and was not attempted, because the partition alone did not
converge in 13 minutes (above). Mutant 17 stays a survivor.

Weak points: covering every epoch index with double and triple returns
depends on the seed (seed 1, which signoff uses, covers all of them). The
fences run slows ``fclk`` to as much as 9.7 ns for a while, below the
stated 1.06 GHz (the interface allows any period up to 10 ns), to reach those
return patterns; its figures come from the window at the stated clock.

Survivors after release 1.0
---------------------------

Two checks were added to the benches after the release commit ``8bc2ce7``.
The RTL is unchanged. Each was first built and run against the original RTL
and against a scratch copy with the survivor's change, outside the sign-off,
and then the sign-off's function checks were run on both levels.

Marker order at the top
~~~~~~~~~~~~~~~~~~~~~~~

The interface (*Bosten-WFM interface*, section Release and ack) now says when
a marker is sent: beside the last write that it covers, or beside the first
write of its channel sent after those and after the channel's earlier
markers, or alone while the channel has nothing else to send. Between a
channel's previous marker and this one, at most one write accepted after the
epoch closed is therefore sent ahead of it. The plan's marker lane does
exactly this, and the earlier text, which said only that the marker is queued
behind every write accepted so far, left it free.

The top bench records, for each marker, how many writes of its channel the
remote die had received before it. When the next epoch retires, the bench
knows the first cycle in which one of that epoch's releases joined the open
epoch (the cycle it was accepted, or for a held release the retire that let it
join). The marker's epoch closed no later than two cycles after that. The run
fails when more than one write between the channel's previous marker and this
one was accepted later. The check is off after a link or cold reset, because
markers are then flushed and the ordinals of markers and ack words part.

On the original RTL, all eleven runs passed at seeds 1 to 10, and the largest
count was 1 (29 of 110 runs reached it). With mutant 92 (a pending marker of
channel 3 takes the count of the epoch that closes next) built into a scratch
copy, ``workload``, ``workload_half``, ``reset_lclk`` and ``reset_cold``
failed at seed 1, with up to 28 such writes::

  [1029.721 ns] ERROR: channel 3: marker of epoch 35 follows 8 writes accepted after cycle 932, when the next epoch had a release

``signoff run signoff/bosten_wfm.toml --only lock,design,bench,coverage,mutants
-j 4`` (run m92-top) then caught 30 of 30 mutants over all modules and 20 of
20 in control logic, mutant 92 in ``reset_cold``. Coverage and the bench's 23
items passed.

chan_busy at the partition's ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/wfm_chan_tb.sv`` holds the partition itself as ``dut``, with the same
PHY and remote-die model as the top bench (``wfm_tb_link``) and a dispatch
model that sends beats and markers on the partition's credit. It is an extra
bench of ``signoff/wfm_channel.toml``, so it counts for coverage and mutants
but not at a release, where the top bench alone binds. Its runs:

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
   * - ``+test=busy``
     - Bursts of beats and markers at the stated ``fclk``, then 15 steps with
       ``fclk`` slowed to 6.5, 8.5, 2.3, 7.3 and 9.7 ns and the remote die
       answering in batches, so that ``mk_return`` reports two or three
       markers in a cycle. Up to 6 words follow each fall of ``in_ready``.
   * - ``+test=reset_lclk``
     - Link resets alone in mid-traffic, at the stated ``fclk`` and at 6.5 ns.
       The last words before each reset go in the 6 cycles after ``in_ready``
       falls, the last two with markers (``+late_words=N`` sets the count).

The bench checks the interface's ``chan_busy`` rule, now stated in full: a
marker is outstanding from the edge at which it is taken to the end of the
cycle in which ``mk_return`` counts it or ``mk_flush`` is high, and
``chan_busy`` is high from the second edge after a marker is taken. It also
checks that ``mk_return`` never reports more markers than are outstanding or
than the PHY has shown acks for, that markers return in the order taken,
every write on the link, and the channel registers at the end. The
interface's clock table now says that ``fclk`` may run at any period up to
10 ns, as both benches run it.

On the original RTL, ``busy`` and ``reset_lclk`` passed at seeds 1 to 10.
With mutant 17 (``chan_busy`` ignores outstanding markers), ``busy`` failed
at every seed, each time in the first slow step::

  [2810.604 ns] ERROR: chan_busy low with markers outstanding: 1, of which mk_return reports 1 in this cycle, the oldest taken 13 cycles ago

At the stated clocks the mutant's ``chan_busy`` falls in the cycle after
``mk_return`` has counted the last marker, which the rule allows, so the slow
steps are what catch it.

A fault in the partition's link reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first form of ``reset_lclk`` sent 8 words after the fall of ``in_ready``,
as the interface then allowed, and it failed on the original RTL at every seed
from 1 to 10 (``+late_words=8`` repeats it)::

  ERROR: chan_busy still high 2000 ns on, with every write delivered and every marker returned

Counting edges from the one at which ``in_ready`` falls, markers taken up to
the sixth edge are drained and returned. A marker taken at the seventh is
counted in ``CHMARKERS`` but never in ``CHRETURNS``. One taken at the eighth,
in the cycle before ``mk_flush``, counts as returned at the ports, but the
partition adds it to its outstanding count after the flush, so ``chan_busy``
and the channel's wake stay high until the next reset. By reading
``wfm_chan_reset.sv`` and ``wfm_marker_count.sv``: the drain's 8 cycles
count from the edge before ``in_ready`` falls, and the flush clears the
outstanding count without a marker taken at the same edge. The RTL's own comment says the drain covers 8
words.

The top never sends that late. By reading ``wfm_dispatch.sv``, the
repeater's registered copy of ``in_ready`` stops grants one edge after the
fall, and a granted word reaches the partition three edges after its grant,
so the last word arrives at the fourth edge. A probe that is not part of the
bench was bound to every partition of the top bench and counted the words
taken while ``in_ready`` was low, in the eleven runs at seed 1. It saw at
most 2 words after a fall, the latest at the fourth edge (``workload_half``
and ``reset_lclk``), so the bench never comes near the limit. The RTL is
frozen, so the
interface's ``in_ready`` row now gives the credit that the partition meets, 6
words in the 6 cycles after the fall, and says that the top's dispatch sends
at most 4. The 8-word form stays in the bench as ``+late_words=8``, outside
the sign-off's list, and its failure is an open point of the partition.

Where the survivors stand after 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mutant
     - Settled by
     - Verdict
     - Open
   * - 92 (top)
     - marker-order check of the top bench
     - caught
     -
   * - 17 (partition)
     - ``+test=busy`` of the partition bench
     - caught
     -
   * - 7 (partition)
     - formal run ``lclk_select`` (no overlap of the selected clocks); no test
     - survives
     - The switch to half rate ends one ``lclk_lo`` cycle sooner, which the interface leaves free, so the mutant is neither killed nor equivalent.
   * - 9 (partition)
     - formal run ``reset_lo`` (the mux equals the RTL outside the reset windows); no test
     - survives
     - ``phy_tx_half`` inside a cold reset and a switch next to a link reset on a sleeping channel end one ``lclk_lo`` cycle later. Inside a cold reset the mutant's ``lclk_lo`` select can open, and its selected clocks can overlap.
   * - 10 (partition)
     - formal run ``xfifo_slot``, outside resets; from ``0eb909f`` the top bench's fabric reset in a rate switch's pause (below)
     - caught
     -

The partition's mutants check (chan-bench-1 and signoff-head-1) draws the
same 30 mutants and reports 7, 9 and 10 as survivors. The top's reports none.

Survivors after release-4
-------------------------

Release-4's RTL moved two sites into the partition's draw, and at a release
the top bench caught 25 of 30 (all) and 19 of 20 (control), where 26 and 14
are needed. Survivors: 7, 9, 10, 17 (caught only by the partition bench),
24 (``link_rst_n_f`` stuck at 1 in ``link_down_f``) and 109
(``u_sync_link_busy.q`` stuck at 0 in ``chan_busy_q``).

Fabric reset in a rate switch's pause
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 10 writes slice 5 of the crossing FIFO (the header's top bits, the
marker flag, the marker epoch and the not-a-beat flag) at the write pointer on
every ``fclk`` edge, also while the crossing reset holds the pointer at entry
0. It first overwrites entry 0 at the third ``fclk`` edge after
``fclk_rst_n`` falls. A flit leaves after that only when the port falls in the
clock pause of a switch from half to full rate, more than about three ``fclk``
cycles before the first ``lclk_hi`` edge, and the first write since the
FIFO's last reset reached entry 0 just before the pause. The framer then
fetches it on the first new edge and sends it on the third (*Bosten-WFM
interface*, Outcomes when requests meet, ``fclk_rst_n`` alone). At full rate,
at half rate without a switch, and at link and cold resets, the framer fetches
nothing while entry 0 is overwritten.

``run_reset_fclk`` now ends with ``reset_in_rate_pause``: twelve steps in which
channel 0 switches to half rate and sleeps with ``CTRL.GATE_EN`` clear, a
``CHRATE0`` write of 0 starts the switch back, two writes to channel 0 follow
6 or 7 cycles later, and ``fclk_rst_n`` falls 15.75 to 18.25 ns after the rate
write. Each step checks that no channel sends a marker, since no release is
offered, besides the bench's checks of every write and of the SYNC. A setup
check fails the run when no step puts the reset more than three ``fclk``
cycles ahead of the first write's fetch (on the RTL, 6 of 12 steps do).

On the RTL both levels' benches pass (``signoff run ... --only design,bench``
on each, run bench-m10), ``reset_fclk`` ends at 4 us in 0.16 s, and the
step's setup check was met at 8 further ``lclk`` phases and seeds 2 to 6. With
mutant 10 built into a scratch copy (channel 0 only), the run failed at every
phase and seed with 7 to 9 errors, the first::

  [2594.350 ns] ERROR: channel 0: 1 markers sent around a fabric reset with no release accepted

``signoff run signoff/wfm_channel.toml --release`` from a checkout of
``0eb909f`` (run release-chan-7) then caught mutant 10 in ``reset_fclk`` and
passed, 26 of 30 (86.7%) and 19 of 20 (95.0%) by the top bench::

  SIGNOFF PASS wfm_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Survivors without a test at the top's ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

By reading the RTL, no check at the top's ports that the specification
supports was found for 24, 17 or 109:

* 24 delays ``link_down_f`` by one ``fclk`` edge after ``lclk_rst_n`` falls.
  At the top that changes ``CHSTAT`` bit 3 only in a read sampled in that
  cycle, for which the interface gives no timing, and may let the ``fclk``
  root gate close once in that cycle, which the interface's conditions for
  closing it (no write in the pool, no epoch in flight, no release held)
  allow. The partition bench catches it.
* 17 drops the outstanding markers from ``chan_busy``. A marker outstanding
  at the top always belongs to an epoch in flight, which keeps the block
  awake, so the term is redundant there. The partition bench catches it.
* 109 drops the link side's activity from ``chan_busy``. The interface ties
  the ``fclk`` gate to the pool, the epochs and the releases, not to a
  channel's link side, whose own gates keep it running.


Synchronizer output flops in a cold reset
-----------------------------------------

Every synchronizer (``wfm_sync``) resets both of its flops. With the output
flop's reset taken out (line 17 of ``rtl/lib/wfm_sync.sv`` emptied), the output
holds its old value for as long as its reset is asserted, and the top bench
passed every run. The change shows at the top's ports through the rate mux of
each channel at half rate, whose synchronizers a cold reset resets
(``u_sync_target_hi``, ``u_sync_target_lo``, ``u_sync_sel_hi`` and
``u_sync_rate`` in ``wfm_lclk_mux``). ``u_sync_target_hi`` keeps its stale 1,
no clock is selected through the reset, and ``phy<c>_tx_half`` stays high,
where *Bosten-WFM interface* gives every output but ``phy<c>_tx_data`` its
reset value from 8 ``lclk_lo`` cycles after a cold reset begins. After the
reset ``u_sync_rate`` still asks for half rate, so the channel switches to
half and back to full with ``CHRATE`` at 0, three changes of
``phy<c>_tx_half``.

``reset_cold`` now checks, 8 ``lclk_lo`` cycles into each of its two cold
resets, that every channel's ``phy_tx_valid`` and ``phy_tx_half`` are low, and
that no channel changes ``phy_tx_half`` after the mid-traffic reset, in which
channels 1 and 3 run at half rate. On the RTL both checks pass and the other
eleven runs are unchanged (``signoff run signoff/bosten_wfm.toml --only
design,bench``, 24 of 24 items). With the change built into a scratch copy,
``reset_cold`` fails (run bench-sync)::

  [993.023 ns] ERROR: channel 1: phy_tx_valid 0, phy_tx_half 1 8 lclk_lo cycles into a cold reset (expected 0 0)
  [993.023 ns] ERROR: channel 3: phy_tx_valid 0, phy_tx_half 1 8 lclk_lo cycles into a cold reset (expected 0 0)
  [1432.081 ns] ERROR: channel 1: phy_tx_half changed 3 times after the cold reset, with no rate write
  [1432.081 ns] ERROR: channel 3: phy_tx_half changed 3 times after the cold reset, with no rate write

No scenario was built for the fclk-side synchronizers (``wfm_chan_regs``,
``u_sync_xreset_ack``, and ``u_sync_lclk_rst`` at the top), so what the change
does through them alone is not known. The change also moves the first SYNC
after power-up, which no check reads, since the bench judges no output before
reset has acted. The interface exempts only ``phy<c>_tx_data`` from having
a reset value, but ``ack_units`` (valid only with ``ack_valid``) has no reset
in ``wfm_retire`` either, and the interface names no value for it. The new
check does not read it, and neither document nor RTL was changed for it.
