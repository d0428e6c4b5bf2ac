Bosten-WFM idle power
=====================

When no write, epoch or release is in flight, Bosten-WFM closes its clock
root gates. The ``fclk`` root gate (``u_clk_ctrl/u_root_gate``) stops the
ingest, pool, dispatch, release and retire logic, and in each channel the two
lclk root gates stop the link side. Only the free-running ``fclk`` branch
(the AHB slave, the wake logic and the reset synchronizers) and leakage
remain. The specification asks that idle standard-cell power is at most 15% of
the power at full load, at either rate (*Bosten-WFM plan*, section Idle
power).

This page gives the figures of the routed design, how they were made, and
what they leave out.

Results
-------

Release run release-1 (``make signoff`` on a clean checkout of ``8bc2ce7``)
on the routed partition and top. Every figure rests on the fakeregfiles'
typical-only models, so each one is an estimate.

.. list-table::
   :header-rows: 1

   * - Activity
     - Top cells (mW)
     - Four partitions' cells (mW)
     - All cells (mW)
     - Macros (mW)
   * - Idle
     - 0.408
     - 0.867
     - 1.276
     - 4.640
   * - Full load, full rate
     - 18.630
     - 43.760
     - 62.390
     - 206.828
   * - Full load, half rate
     - 18.654
     - 39.761
     - 58.415
     - 174.585

.. list-table::
   :header-rows: 1

   * - Idle against full load
     - Full rate
     - Half rate
     - Limit
   * - Top cells
     - 2.19%
     - 2.19%
     - 15%
   * - Partitions' cells
     - 1.98%
     - 2.18%
     - 15%
   * - Whole design, cells
     - 2.04%
     - 2.18%
     - 15%

Both rates pass with a wide margin. The idle figure is set by the
free-running branch and by leakage, since every gated register stops.

How the figures are made
------------------------

``make check-idle-power`` (``scripts/idle_power.sh``) simulates the
testbench's ``idle``, ``workload`` and ``workload_half`` runs on the RTL and
records the activity of the registers, the macro outputs and the clock cells
over each run's measurement window (idle 339.6 to 1839.6 ns, workload 717.0
to 3547.2 ns, workload at half rate 801.9 to 3632.1 ns). OpenSTA propagates
the rest and computes power at the typical corner, with all three threshold
flavours and the routed SPEF of each level. Each partition copy is computed
with its own activity.

The idle run is at full rate and stands for both rates. At half rate only the
selected link clock runs slower, and with the lclk root gates closed neither
link clock reaches a register.

What is not covered
-------------------

* Macro power is left out of the ratio, as the limit applies to standard
  cells. The macro column comes from the fakeregfiles' typical views and is
  shown for reference only.
* Nets into the macro pins are counted with the loads of those typical-only
  views.
* The activity comes from RTL simulation, so glitches in the gate-level
  netlist are not counted.
* Leakage is at the typical corner. At SS it is about seven times larger, and
  the idle figure at SS was not computed.
