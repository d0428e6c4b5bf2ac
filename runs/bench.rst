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

Mutants
-------

At the top 28 of 30 mutants over all modules and 15 of 20 in control logic are
caught, which meets both bars. At the partition 25 of 30 are caught against a
bar of 26, so the partition's mutants check fails and stays open. Survivors,
each of which needs a better test:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - What it changes
   * - partition
     - 7
     - the lclk_lo copy of the lclk_hi select is held in reset, so the two gated clocks can overlap during a switch to half rate
   * - partition
     - 9
     - a link reset synchronizer never reset
   * - partition
     - 10
     - a FIFO slice's write enable stuck on (writes only the next free slot while the FIFO never fills)
   * - partition
     - 19
     - ``chan_busy`` ignores outstanding markers
   * - partition
     - 25
     - the fclk view of the link reset (``CHSTAT`` bit 3) stuck
   * - partition
     - 104, 106
     - the root-gate hold counters after a link reset
   * - partition
     - 107
     - bit 6 of the markers-sent count stuck at 0
   * - top
     - 20
     - the scan-clock input of the lclk output gate stuck at 0 (shift only)
   * - top
     - 27, 106
     - dispatch's per-channel wake term
   * - top
     - 92
     - a marker's pending flag in dispatch
   * - top
     - 93, 97
     - retire with two or three marker returns in one cycle
   * - top
     - 101
     - a lclk_lo root-gate enable held in reset
