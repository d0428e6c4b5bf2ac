Bosten-WFM 1.0 release notes
============================

Bosten-WFM 1.0 is the write-fence merger for one die-to-die port of the
compute die, in ASAP7 at a 1.06 GHz ``fclk``: the top level ``bosten_wfm`` over
four copies of the hardened channel partition ``wfm_channel``, in the modes
``full``, ``half`` and ``shift``.

Release commit
--------------

The release was built from a clean checkout of ``8bc2ce7`` with
``make signoff`` and ``make handoff`` (8 threads), and then judged with
``signoff run --release`` on each level (run release-1, *Release run of 8bc2ce7* in the run records). The commits after it
change documents only.

What is signed off
------------------

Both levels pass sign-off in every mode, built from nothing in one run, and
every check of the project's own passes on the result.

.. list-table::
   :header-rows: 1

   * - Item
     - ``wfm_channel``
     - ``bosten_wfm``
   * - Sign-off from the clean checkout
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 28 checks
   * - ``signoff run --release``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - Setup at SS with 5% OCV, worst
     - +25.3 ps
     - +11.5 ps
   * - Hold at FF, worst
     - +8.6 ps
     - +3.7 ps
   * - Flat shift hold inside the partitions at FF
     -
     - +8.9 ps
   * - fclk skew across the hierarchy, SS
     -
     - 88.7 ps (limit 100)
   * - Die area
     - 5,393.7 um2
     - 35,488 um2
   * - Static IR drop, VDD / VSS (estimates)
     - 0.73% / 0.67%
     - 1.13% / 1.35%
   * - Idle against full load, full / half rate (estimates)
     -
     - 2.04% / 2.18%

The hand-off views of both levels in all three modes come from this run with
``make handoff`` (*Bosten-WFM integration notes*, section Hand-off views).

What is open
------------

No item is pending at either level. These points stay open:

* The worst signal slew of the top lies 0.3 ps under its limit of 320 ps
  (``u_dispatch/_4133_/Y``, 319.7 ps at SS).
* The read-back of the hand-off views holds each view to 10 ps on the
  optimistic side and 25 ps on the pessimistic side of the routed netlist. It
  fails 3 of 20 sessions on the partition, one port each at SS (the worst
  ``in_data[139]``, 13.2 ps optimistic for input hold), and 4 of 20 on the
  top, where up to 15 ``wr_byte_en`` inputs are up to 26.0 ps optimistic for
  setup by the view at SS (run handoff-3). Time those inputs with the netlist and
  SPEF.
* Mutant survivors 7, 9, 17 and 92 are argued, not killed or proved, and
  survivor 10 is proved harmless only outside resets.

Known limits of the models and the bench
----------------------------------------

* The pool and FIFO macros are the kit's fakeregfiles, with a typical Liberty
  view only and the project's own behavioural models. Every timing figure
  that rests on them carries a 10% derate at every corner, and every power
  and IR figure is an estimate.
* Static IR drop is computed with sign-off's activity and ideal feeds on the
  top's M7 pin shapes. Package and bump resistance are not modelled.
* The testbench drives each channel's PHY from a behavioural model of the
  remote die. Rate switches are exercised in both directions under traffic on
  every channel, but only at the bench's seeds. What the bench leaves out is
  listed in *Bosten-WFM rate switch results*, section What the bench does not
  cover.
* Mutant survivors 7, 9, 17 and 92 change no behaviour that the specification
  fixes, as argued in the bench record, but no test kills them and no proof
  shows them equivalent. Survivor 10 is proved harmless outside resets only.
  The rate mux's formal run holds only without resets after power-up: a cold
  reset during a switch to half rate can pulse both selected clocks once,
  inside the reset.
* The hand-off Liberty views carry scalar arcs written with ideal edges at the
  ports. A few ports lie just outside the read-back's tolerance at SS, and
  each output's hold by the view is optimistic. Time hold at your registers
  behind the block with the netlist and SPEF (*Bosten-WFM integration notes*,
  section Hand-off views).

After 1.0
---------

These notes describe ``8bc2ce7``. Later commits change no RTL, constraint or
flow file. They add bench checks and state the rules that those checks read
in *Bosten-WFM interface*:

* A marker follows at most one write accepted after its epoch closed, beyond
  those ahead of the channel's previous marker (section Release and ack). The
  top bench checks it, and it kills mutant 92.
* ``chan_busy`` is high in every cycle in which ``mk_return`` counts a marker,
  and ``fclk`` may run at any period up to 10 ns (sections Clocks and resets,
  and Channel partition). A bench of the partition alone checks both, and it
  kills mutant 17.
* The partition takes up to 6 words after ``in_ready`` falls, not 8. The
  partition bench found that a link reset drains only the markers taken in
  the first 6 of those cycles. The top sends at most 4, so the block's ports
  are not affected, but the partition as a block does not meet the earlier
  text.

* A formal miter of the rate mux against mutant 9 (``make proofs``, task set
  ``reset_lo``) shows that it equals the RTL outside the reset windows, and
  that inside a cold reset it can open the ``lclk_lo`` select. Mutants 7 and
  9 stay survivors, since each moves a rate switch by one ``lclk_lo`` cycle,
  which the interface leaves free.

The sign-off command passed again on release-1's layouts with these benches
(run signoff-head-1). The bench record's section Survivors after release 1.0
gives the runs.
