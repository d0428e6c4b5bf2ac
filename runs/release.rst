Release run of 8bc2ce7 (release-1)
==================================

A clean clone of ``8bc2ce7`` was built from nothing with ``make signoff``
(8 threads; the build folder empty, no stage reused), and then
``make handoff`` and ``make check-handoff`` ran in the same clone. Sign-off
with the release bars (``signoff run --release``, 4 and 8 jobs) ran from a
second clone of the same commit, on the first clone's results, because the
lock check compares the project with the locked limits beside the checkout
and the first clone stood elsewhere, where that check is not applicable.

``make signoff`` ended with status 0 at 04:07 UTC after 2 h 35 min::

   SIGNOFF PASS wfm_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bosten_wfm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

and every project check of ``make checks`` passed, flat shift hold among
them::

   PASS  shift fast hold inside u_chan2                  flat     12.3 ps, alone     11.4 ps, loss  -0.9 ps (margin 15)
   PASS  full  slow fclk skew across the hierarchy         88.7 ps over 8346 sinks (target 100)
   PASS  flat_timing bosten_wfm: all 6 sessions passed

The release runs ended::

   SIGNOFF PASS wfm_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bosten_wfm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A first release run of the top, from the second clone with the results given
by ``-D``, failed levels and record, because that clone held no sign-off run
of the partition: levels found no run of its own that had judged the
partition's GDS, and the top's power left out the partitions (113.25 mW
against the recorded 320.38 mW). With the second clone's ``build`` linked to
the first clone's, where ``make signoff`` had judged the partition, the run
above passed both.

The tree stage and the router repeated top-17's tree exactly (the same 18
delay buffers trimmed, the same gaps), except for the ``scan_clk`` chains,
which now aim 5 ps early at FF. Detailed routing reached 0 violations after
its seventh pass (11,707, 1,904, 1,324, 34, 5, 5, 0).

.. list-table:: Top, top-17 against the release run
   :header-rows: 1

   * - Item
     - top-17
     - release-1
   * - Setup at SS, worst
     - +10.4 ps
     - +11.5 ps
   * - Hold at FF, worst
     - +3.2 ps
     - +3.7 ps
   * - Worst slew at SS (limit 320 ps)
     - 317.8 ps
     - 319.7 ps (``u_dispatch/_4133_/Y``)
   * - Clock slew at TT
     - 32.6 ps
     - 34.4 ps
   * - Flat shift hold at FF, worst partition
     - -4.4 ps (``u_chan2``)
     - +8.9 ps (``u_chan0``)
   * - fclk skew across the hierarchy, SS / FF
     - 88.2 / 54.7 ps
     - 88.7 / 59.9 ps
   * - fclk insertion, SS
     - 533.0 ps
     - 536.6 ps
   * - Free branch against the gated mean, SS
     - -9.6 ps
     - -9.4 ps
   * - IR drop VDD / VSS (estimates)
     - 1.13% / 1.35%
     - 1.13% / 1.35%
   * - Power on the workload, TT (estimate)
     - 320.4 mW
     - 320.4 mW
   * - Idle against full load, full / half rate (estimates)
     - 2.04% / 2.18%
     - 2.04% / 2.18%

The worst signal slew lies 0.3 ps under its limit. It passes, but a small
change in the routing can break it, and no margin was set aside for it.

Sign-off after the bench changes (run signoff-head-1)
-----------------------------------------------------

After 1.0 the benches gained the marker-order check and the partition bench
(record *Testbench on the RTL*, section Survivors after release 1.0), and the
interface gained the rules that they check. The RTL, constraints and flow are
those of ``8bc2ce7``. The sign-off command was run on release-1's layouts from
a checkout of ``39eaf13`` whose build folder links to release-1's flow results,
first on the partition and then on the top, each with ``-j 8 --record``::

  SIGNOFF PASS wfm_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bosten_wfm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures written to ``runs/signoff.csv`` are the same as release-1's. The
partition's mutants check caught 27 of 30 mutants over all modules (26 by the
main bench alone, which binds at a release) and 20 of 20 in control logic,
and the top's 30 of 30 and 20 of 20. The partition's gatesim check ran the
main bench's 11 runs on both netlists (22 items) and not the partition bench.
Of the project's own checks, only the idle-power check builds the top bench.
It was rerun in the same checkout (``make check-idle-power``, 3 min 20 s) and
gave release-1's figures, 2.04% at full rate and 2.18% at half rate
(``IDLE POWER PASS``). The other checks read neither bench and were not
rerun. The release itself stays at ``8bc2ce7``.
