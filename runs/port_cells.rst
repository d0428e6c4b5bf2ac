Port cells and slew margin (release 1.1, run release-2)
=======================================================

Release 1.0's hand-off views could not be timed against. Its read-back
(handoff-3) failed 3 of 20 sessions on ``wfm_channel`` and 4 of 20 on
``bosten_wfm``, all optimistic. This record traces the ports that failed,
gives the boundary that the flow now builds at both levels, and gives the
slew targets that replace the top's 0.3 ps of slew margin.

Ports outside the bounds in handoff-3
-------------------------------------

The read-back log prints three ports a group. Joining every view table with
its netlist table gives the whole list:

* ``bosten_wfm`` setup, ``full`` and ``half`` at SS: ``wr_byte_en`` bits 2,
  15, 17, 20, 21, 22, 25, 27, 28 and 29 (+10.0 to +20.6 ps).
* ``bosten_wfm`` setup, ``shift`` at SS: those bits and 5, 8, 14 and 16
  (+10.8 to +26.0 ps), and ``scan_in[20]`` (+13.9 ps).
* ``bosten_wfm`` setup, ``shift`` at TT: bit 29 (+10.9 ps).
* ``wfm_channel`` input hold, ``full``, ``half`` and ``shift`` at SS:
  ``in_data[139]`` (+13.2 ps).

``phy_rx_ack[6]`` (-15.8 ps in ``shift`` at SS) is the largest difference of
its group but lies inside the 25 ps pessimistic bound. It was traced anyway.

Each failing session was repeated with the read-back's own setup
(``BUFx2_ASAP7_75t_R`` on every input, budgets replaced by a delay of 0, no
derates), and the path from the port to its first register was reported in
both sessions. With the driving cells dropped, view and netlist agreed to
0.00 ps on every traced port::

  bosten_wfm full_slow wr_byte_en[29]   view   1061.44 netlist   1061.44 diff  +0.00
  wfm_channel full_slow in_data[139]    view   -136.04 netlist   -136.04 diff  +0.00
  wfm_channel shift_slow phy_rx_ack[6]  view    311.93 netlist    311.93 diff  +0.00

The arcs are exact at the ideal edge they were written for. Every difference
comes from the driving cell's edge and the lumped pin capacitance.

``wr_byte_en``. Every failing bit had a hold buffer as its first cell, 42 to
55 um from the pin on 7.1 to 12.9 fF of wire. Hold repair had put it on the
port's own net, half way to the port buffer. The driver's 94.6 ps edge reached
the slow hold cell, where the view's arc assumed an ideal edge. Bit 29,
``full`` at SS::

  netlist  1   11.50   93.65   41.40   41.40 ^ wr_byte_en[29] (in)
                       94.64    0.00   41.40 ^ hold10002/A (HB4xp67_ASAP7_75t_R)
           1   12.55  295.81  224.03  265.44 ^ hold10002/Y (HB4xp67_ASAP7_75t_R)
  view     1   11.50   86.46   38.85   38.85 ^ wr_byte_en[29] (in)
                              147.29 1100.01   library setup time

Of its +20.6 ps, the port stage gives +2.6 ps, the ``fclk`` port -4.1 ps and
the edge at the hold cell +22.1 ps. Bits whose hold cell stood within 8 um of
the pin came out 4 to 6 ps pessimistic. ``shift`` adds 5.4 ps on every bit,
because ``scan_clk`` reaches its port buffer beside the pin and offsets
nothing.

``in_data[139]``. Its port buffer ``input509`` stood 78.6 um from the pin on
12.0 fF of wire. The view lumps the wire on the pin and also counts its 18.2 ps
of RC inside the arc, which gives +1.6 ps. The larger part is the clock:
``fclk``'s 49.9 ps edge slows ``clkbuf_0_fclk`` from 21.5 to 33.3 ps, which the
ideal-edge hold arc leaves out (+12.1 ps). Every ``fclk`` input of the
partition shares that term, +8 to +9.6 ps where the first cell is near the
pin::

  netlist  1   12.35   80.65   43.34   43.34 v in_data[139] (in)
                      105.89    0.00   43.34 v input509/A (BUFx2_ASAP7_75t_L)
  view     1   12.49   67.99   34.04   34.04 v in_data[139] (in)
                              128.04  156.79   library hold time

``phy_rx_ack[6]``. A hold buffer 8.9 um from the pin heads a chain of 21. The
shift constraints define ``scan_clk`` on both ``fclk`` and ``scan_clk``, so
the view holds the same arc against both pins and times the worse one, on
``fclk``. The netlist clocks the register through ``scan_clk``, which gives
-12.3 ps, and the ideal-edge arc -3.7 ps.

First cells of release 1.0
--------------------------

The first cell on each port's net in release-1's final databases, by kind,
with the distance from the pin's centre to the cell's pin:

.. list-table::
   :header-rows: 1

   * - Level, ports
     - First cell
     - Ports
     - Distance
   * - ``wfm_channel`` inputs
     - hold buffer (``BUFx2_ASAP7_75t_R``)
     - 358
     - 9 under 2 um, 199 at 2 to 10 um, 150 at 10 to 50 um
   * - ``wfm_channel`` inputs
     - port buffer
     - 17
     - 10 at 50 um or more
   * - ``wfm_channel`` inputs
     - several loads (``scan_en``, ``test_mode`` and the clocks)
     - 5
     -
   * - ``wfm_channel`` inputs
     - none, read by no cell
     - 45
     -
   * - ``wfm_channel`` outputs
     - output buffer
     - 300
     - 250 under 5 um, 10 at 10 to 50 um
   * - ``bosten_wfm`` inputs
     - hold buffer (``HB4xp67`` or ``BUFx2_ASAP7_75t_R``)
     - 390
     - 181 at 10 um or more
   * - ``bosten_wfm`` inputs
     - band or port buffer
     - 156
     - 13 at 20 um or more
   * - ``bosten_wfm`` inputs
     - none, read by no cell
     - 23
     -
   * - ``bosten_wfm`` outputs
     - band or output buffer
     - 1,151
     - 16 at 50 um or more
   * - ``bosten_wfm`` outputs
     - repair buffer (``BUFx16f``) on ``scan_out``
     - 5
     - 4 at 62 to 65 um

Port buffers from ``buffer_ports`` were placed by global placement like any
other cell, and hold repair inserts its buffer on the path's driver net half
way to the load, which for an input is the port's own net.

Fix
---

``flow/common/port_cells.tcl`` runs after global placement in the partition
and after the band buffers at the top. It finds each data port's cell
(inserting a ``BUFx2`` where a port under case analysis had none), puts it in
the free site nearest its pin, fixes it, and keeps the port's net from repair
(and an input's cell too). Hold repair skips a kept net, so its delay goes
behind the port cell. *Bosten-WFM plan*, section Port cells, gives the rule.

The floorplan and scan rule check holds both levels to it. On release-1's
databases it fails, and on the new placement it passes::

  FAIL  port cells within 5.0 um   677 ports, 966 faults, farthest 84.68 um (in_data[333]), 45 inputs read by no cell
  FAIL  port cells within 5.0 um   1710 ports, 2039 faults, farthest 149.50 um (scan_out[19]), 23 inputs read by no cell
  PASS  port cells within 5.0 um   677 ports, 0 faults, farthest 4.24 um (reg_rdata[24]), 45 inputs read by no cell
  PASS  port cells within 5.0 um   1710 ports, 0 faults, farthest 2.46 um (scan_out[20]), 23 inputs read by no cell

The first two lines are release-1's partition placement (``3_3_place_gp``)
and the top's final database, and the last two the same databases after the
script. The partition's line at ``6_final`` of release-1 failed the same way
(924 faults).

A first top placement with every port cell kept from repair stopped in
repair after placement::

  [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'output1712/A' is dont_touch. Cannot insert a buffer.
  [ERROR RSZ-3006] Failed to insert buffer before loads for net u_retire/_0701_

An output's cell is therefore fixed in place but left free for repair, and
only its net to the pin is kept. Three more tools stopped on the kept marks,
each fixed in the script where it arose:

* The top's setup repair after the shift session, on a test placement::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net rel_data[0]

  Gate cloning copied a port cell and joined the copy to the port's kept net.
  The top's repair now runs without cloning (``SKIP_GATE_CLONING``). With
  cloning off, buffering then stopped at a net that feeds one of the hold
  buffers that this session keeps (``RSZ-3006``), so the session repairs by
  sizing and flavour alone. On the test placement it took ``fclk`` setup from
  -23.3 to +21.0 ps at SS on estimated wires.
* The top's ECO in the release run::

    eco_vt: before   slow  worst setup    -43.7 ps, worst hold    -11.1 ps
    [ERROR ODB-0368] Attempt to change master of dont_touch instance input1228

  A port cell lay on a failing setup path. A flavour swap leaves the cell's
  footprint, pins and place as they are, so the ECO lifts the mark around the
  swap. The rerun ended at +3.1 ps of setup at SS and +0.9 ps of hold at FF
  on its own extraction.

Slew
----

The partition's last repair now aims at 240 ps and the top's ECO at 300 ps on
extracted wires (*Bosten-WFM plan*, section Slew margin). The views give their
input pins the 320 ps limit, which ``write_timing_model`` leaves out. Read with
that limit, release-1's top had 60 partition input pins over 320 ps, up to
432.1 ps at ``u_chan3/reg_wdata[6]``, which neither repair nor sign-off had
checked.

The ECO script was tried on release-1's routed top with those views. It found
233 pins over 300 ps at SS, swapped 102 drivers in three rounds, and left 28
pins over the target whose drivers had no faster flavour.

Trial: the clock ports' edge in the views (not kept)
----------------------------------------------------

The trace left one term that the boundary does not remove: the edge that the
read-back's driving cell gives into a clock port slows the partition's first
clock buffer, which the ideal-edge arcs leave out (+8 to +12 ps of input hold
at SS). In a trial on release-1's partition, a session for each mode and
corner measured that edge under the budgets' driving cell (``fclk`` 49.9 ps
rise at SS, 32.2 ps at TT, 23.0 ps at FF) and the view's session set it with
``set_input_transition`` on the clock ports alone. Input hold then came out
within the bounds in every session, but setup by the view moved to the
optimistic side, and 5 of 20 sessions failed instead of 3::

  FAIL  wfm_channel view full slow setup by the view   665 ports from -25 to +10 ps, 158 outside,
        largest difference +21.41 ps (in_data[141] view 978.11 netlist 956.70)
  PASS  wfm_channel view full slow input hold by the view   369 ports from -25 to +10 ps, 0 outside,
        largest difference -15.17 ps (in_data[141] view -112.58 netlist -97.41)
  FAIL  wfm_channel view shift slow setup by the view  673 ports from -25 to +10 ps, 262 outside,
        largest difference -26.78 ps (phy_tx_data[225] view 9279.94 netlist 9306.72)

As with the data inputs' edges in handoff-4, a scalar arc cannot carry the
edge for setup and hold at once, so the view scripts stay without it. The
cause of the setup shift was not traced.

Release run release-2
---------------------

A clean clone was built with ``make signoff`` (8 threads). It was checked out
at ``e8fa381`` and brought to ``bb6dd9a`` while the partition's sign-off ran,
before the top's first stage, and to ``f370b7c`` after the top's ECO had
stopped (above). Every stage that completed therefore ran on the content of
``f370b7c``, whose partition inputs equal those of ``e8fa381``.

The partition reached SIGNOFF PASS (27 checks), and ``signoff run --release``
from a checkout of ``bb6dd9a`` beside the locked limits passed too::

  SIGNOFF PASS wfm_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS wfm_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top was placed, built its tree and routed to 0 violations after eight
passes (12,853, 2,021, 1,411, 34, 6, 6, 13, 0). Its ECO's flavour swaps
ended at +3.1 ps of setup at SS and +0.9 ps of hold at FF, and the hold step
then gave two shift scan inputs in ``u_dispatch`` a delay cell each (-5.1 and
-1.3 ps). Routing those nets restarts the router on the whole top from pass
0, and this time it did not settle: 1,487, 1,471, 2,963, 2,942 and 2,942
violations after passes 0 to 4, mostly metal spacing on M1 and M2, with one
restart for a pool free-list pin without an access point, the fault that
stopped the slew repeaters of run top-16. The run was stopped there at
19:22 UTC, so the top of release 1.1 has no final database, no sign-off, no
project checks and no hand-off views. Release 1.0 stays the signed-off
release.

The rule check passes on the top's routed database before the ECO
(``5_3_fillcell``) and on the partition's final database::

  PASS  port cells within 5.0 um   1710 ports, 0 faults, farthest 2.44 um (scan_out[23]), 23 inputs read by no cell
  PASS  port cells within 5.0 um   677 ports, 0 faults, farthest 4.24 um (reg_rdata[24]), 45 inputs read by no cell

Before and after
----------------

Release-3 rebuilt both levels from nothing on a new machine; its partition
repeated release-2 exactly, and its top signed off at the fourth pass (flow
of ``bf5fb40``, ECO of ``99052ed``; *Release run of 1.1 (release-3)*).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wfm_channel``, release-1
     - ``wfm_channel``, release-2 and release-3
     - ``bosten_wfm``, release-1
     - ``bosten_wfm``, release-3 pass 4
   * - Hand-off sessions outside the read-back bounds
     - 3 of 20 (handoff-3)
     - 0 of 20 (handoff-6, against release-1's top views)
     - 4 of 20 (handoff-3)
     - 0 of 20 (handoff-9)
   * - View pin capacitance at SS
     - ``in_data[139]`` 12.49 fF
     - ``in_data[139]`` 0.64 fF, largest data input 1.17 fF
     - ``wr_byte_en[29]`` 11.50 fF
     - ``wr_byte_en[13]`` 0.84 fF, largest data input 2.37 fF (``scan_in[23]``)
   * - First cell on an input's net
     - a hold buffer on 358 of 375, up to 84.7 um away
     - the port cell on every one, at most 4.24 um away
     - a hold buffer on 390 of 546, up to 149.5 um away
     - the port cell on every one, at most 2.44 um away (final database)
   * - Worst signal slew at SS (limit 320 ps)
     - 281.5 ps
     - 301.2 ps (``u_framer/_4050_/A1``)
     - 319.7 ps, and 432.1 ps unchecked at partition inputs
     - 311.9 ps (``u_chan0/scan_in[3]``); pass 3 had failed at 333.7 ps (368.6 ps at FF)
   * - Setup at SS / hold at FF, sign-off
     - +25.3 / +8.6 ps
     - +25.7 / +12.9 ps
     - +11.5 / +3.7 ps
     - +18.4 / +1.9 ps
   * - Placed cells, cell area
     - 11,697, 1,632.6 um2
     - 11,773, 1,637.7 um2
     - 30,671, 4,534.2 um2
     - 31,012, 4,629.3 um2
   * - Clock skew, sign-off (limit 80 ps)
     - 76.3 ps
     - 79.0 ps
     - 72.7 ps
     - 73.6 ps

The partition's worst slew rose by 19.7 ps although its repair now aims at
240 ps. The worst pin is a load of the framer's 49-fanout net, whose
extracted slew the global-route estimate reads far lower (section Slew).
That margin, 18.8 ps, is below the 77 ps that the plan derives, so the slew
item is met only in part at the partition.

The top's setup margin fell from +11.5 to +4.1, +1.4 and +0.2 ps in
release-3's sign-off passes 1 to 3, and came back to +18.4 ps in pass 4. Pass
4's global route read -34.4 ps on its estimate (pass 3's -59.7 ps), and its
ECO's first setup round ended at +18.4 ps with 16 swaps; why the ECO ended
above its 0 ps target this time was not traced. Pass 2's worst
path at SS was an input port's (``rel_valid`` into ``u_release``'s total),
whose port cell, a BUFx2 kept from repair, drives the two loads that the port
drove before: 40.8 ps of the path. The top's hold margin at FF is +1.9 ps
against release-1's +3.7 ps; the ECO closes hold to zero and no further.

Not run or not checked
----------------------

* Release-2's top had no final database. Release-3 rebuilt both levels; its
  record (*Release run of 1.1 (release-3)*) gives every pass, the release
  bars, the read-back and the project checks, two of which fail on the top.
* The report excerpts in ``runs/reports`` come from the release run named in
  each file (``scripts/report_excerpts.py``).
* ``runs/signoff.csv`` holds release-3's figures for both levels (pass 4 at
  the top).
