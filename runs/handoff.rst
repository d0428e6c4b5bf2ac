Hand-off views of route-5 and top-10 (run handoff-1)
====================================================

The hand-off views of both levels were written from the partition's run
route-5 and the top's run top-10, and read back, with::

  make BUILD=FOLDER CHAN_RESULTS=ROUTE5/results/asap7/wfm_channel/base \
    TOP_RESULTS=TOP10/results/asap7/bosten_wfm/base handoff check-handoff

With the results folders given on the command line, make takes them as they
stand and runs no flow stage. Each session ran with 2 threads. ``make handoff``
took 168 s for the partition and 352 s for the top, and a second call skipped
both stages (``stage bosten_wfm: inputs unchanged, skipped``). The views were
then written once more, after the SDC header was changed to name the top's
PHY clocks as reaching no register of the top instead of giving them a mean
arrival of 0.0 ps. Every Liberty view, netlist, LEF, SPEF and GDS came out
byte for byte as before, and the final read-back ran on that last set.

What was built
--------------

Each level's folder holds 17 files: the GDS copy, the LEF abstract, nine
Liberty views (``full``, ``half`` and ``shift`` at slow, typical and fast),
the netlist with and without supply pins, the final stage's SPEF and one SDC
for each mode. The views of ``full`` and ``half`` differ in 901 lines on the
partition and 3,620 on the top, and ``shift`` has 2,100 timing groups on the
partition against 1,050. The SPEF was accepted for the partition with 274
drivers and for the top with 509 drivers without parasitics, none of them
partly annotated, and the read-back matched its names.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wfm_channel``
     - ``bosten_wfm``
   * - Instances in the netlist and the DEF, all matched
     - 12,979
     - 31,690
   * - Connected nets, all found in the DEF
     - 13,509
     - 33,719
   * - Signal pins in the LEF and the Liberty views
     - 726
     - 1,743
   * - Mean ``fclk`` arrival at the registers, slow, typical, fast (ps)
     - 203.6, 144.5, 110.6
     - 508.2, 365.8, 284.2
   * - Port slacks compared in each ``full`` session
     - 1,330
     - 3,188

Read-back and tolerance
-----------------------

For each mode and corner the check takes the worst setup and hold slack at
every budgeted port twice: in sta on the handed-off netlist, SPEF and SDC, and
in openroad with both levels' LEF and Liberty loaded and the level wrapped as
one cell. Both sessions drop the port budgets, which name registers inside the
block, put a delay of 0 on each port against its budget's clocks, and set the
derates aside, because ``write_timing_model`` writes its arcs without them.

The view may give at most 10 ps more slack than the netlist at a port, and at
most 25 ps less. The 10 ps cover the scalar setup and hold arcs, which were
written with an ideal edge at the ports, while the check drives every input
with ``BUFx2_ASAP7_75t_R`` as the block's budgets assume. With the driving cell
dropped from both sessions (partition in ``shift``, top in ``full``, slow
corner), every input came out within 0.01 ps. The 25 ps cover the
outputs, where the views came out up to 22.6 ps late on the partition in
``shift`` and 14.6 ps on the top at the slow corner, both on the safe side.
Part of the top's figure is the 14.2 ps by which the top's arc from
``lclk_hi0`` to ``phy0_tx_data[0]`` exceeds the partition's own, with no wire
between them in the netlist. The rest was not traced. Hold at the outputs is
bounded on one side only, because ``write_timing_model`` keeps the longest
clock-to-output path and the view's hold slack there is always too large.

Worst differences, view slack less netlist slack in ps:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup, slow / typical / fast
     - Input hold, slow / typical / fast
     - Output hold, slow / typical / fast
     - Verdict
   * - ``wfm_channel``, ``full`` and ``half``
     - +9.1 / -8.6 / -7.4
     - +9.6 / +8.1 / +6.3
     - +107.6 / +74.3 / +55.5
     - pass
   * - ``wfm_channel``, ``shift``
     - -22.6 / -16.0 / -12.4
     - -15.3 / -9.6 / -6.4
     - +95.4 / +66.9 / +50.5
     - pass
   * - ``bosten_wfm``, ``full`` and ``half``
     - -14.6 / -9.5 / -8.1
     - +8.6 / +7.9 / +6.5
     - +60.6 / +45.0 / +59.7
     - pass
   * - ``bosten_wfm``, ``shift``
     - +40.2 / +42.8 / +41.6
     - -32.8 / -41.5 / -38.7
     - +267.6 / +194.9 / +147.9
     - fail

The first read-back held every port to 10 ps either way. It failed 3 of the
partition's 20 sessions and 8 of the top's, all on the pessimistic side
except the top's ``shift``:

.. list-table::
   :header-rows: 1

   * - Limit
     - ``wfm_channel`` sessions failed
     - ``bosten_wfm`` sessions failed
   * - 10 ps either way
     - 3 of 20
     - 8 of 20 (one an interrupted session)
   * - 10 ps optimistic, 25 ps pessimistic
     - 0 of 20
     - 3 of 20 (``shift`` at every corner)

The top's ``shift`` views fail on their own merits. ``scan_clk`` reaches the
top's test mux on an unbuffered port net of 65.5 fF, the open electrical row
of sign-off. In the netlist the driving cell gives 183.8 ps and a 530 ps slew
into that net, while in the wrapper it drives the view's lumped pin capacitance
and gives 212.2 ps, so that every capture in shift comes about 40 ps late by
the view::

  FAIL  bosten_wfm view shift slow setup by the view  1642 ports from -25 to +10 ps,
        1631 outside, largest difference +40.21 ps (wr_data[204] view 10151.64 netlist 10111.43)

Until a buffer sits on ``scan_clk`` at the top's port, time shift at the top
with the netlist and SPEF. *Bosten-WFM integration notes* says so.

Failing inputs
--------------

The check was run on the partition, ``full`` at the slow corner, with two bad
inputs in copies of the views. In the first, ``in_ready``'s rising
clock-to-output in ``wfm_channel_full_slow.lib`` was raised by 50 ps::

  FAIL  wfm_channel view full slow setup by the view  665 ports from -25 to +10 ps,
        1 outside, largest difference -51.81 ps (in_ready view 503.75 netlist 555.56)

In the second, instance ``input808`` was renamed ``input808_renamed`` in
``wfm_channel.v``::

  FAIL  wfm_channel names  instance names  12979 in the netlist, 1 of the layout's
        missing, 1 not in the layout {input808 BUFx2_ASAP7_75t_L} {input808_renamed ...}
  FAIL  wfm_channel names  spef names  6 SPEF names not found in the netlist,
        2 drivers partly annotated
  FAIL  wfm_channel view full slow setup by the view  ... largest difference
        -30.43 ps (in_valid view 873.48 netlist 903.91)

Both runs ended with ``FAIL  handoff check wfm_channel`` and a non-zero exit.
A missing input fails too. A first call with the clock gate Liberty copies
absent from the build folder stopped every session with ``... is missing``.

Not run or not checked
----------------------

* ``make handoff`` through ``chan-final`` and ``top-final`` was not run, since
  the build folder held no flow run of its own. Only the path with the results
  folders on the command line was used.
* The GDS is checked only for a structure named after the level. Neither copy
  went through DRC or LVS here.
* The kit's extraction rules have one corner, so there is one SPEF for the
  three corners. No extraction was rerun.
* The views were not used in a chip-level placement or route, and the top's
  views were not compared with a flat run of both netlists.
* The views carry no on-chip variation, and the 10% derate of the typical-only
  SRAM views is left out with the rest. Every timing figure that rests on
  those views is an estimate.
* One session of the first read-back (the top, ``half`` at typical) ended
  with status 1, and its log was overwritten before it was read. The script
  was being edited for the driving-cell trial at about that time. In the
  final read-back every session ran to its end.

Views of route-9 and top-16 (run handoff-2)
-------------------------------------------

``make handoff`` and then ``make check-handoff`` ran on route-9 and top-16 in
the main checkout (the view scripts as at handoff-1, 2 threads). Each level's
folder again holds the GDS, the LEF, nine Liberty views, both netlists, the
SPEF and one SDC a mode. The read-back, with the 10 ps optimistic and 25 ps
pessimistic bounds, fails 3 of the partition's 20 sessions and 5 of the
top's::

  FAIL  wfm_channel view full slow input hold by the view   369 ports from -25 to +10 ps, 1 outside,
        largest difference +13.22 ps (in_data[139] view -122.75 netlist -135.97)
  FAIL  wfm_channel view shift slow input hold by the view  373 ports from -25 to +10 ps, 1 outside,
        largest difference -15.82 ps (phy_rx_ack[6] view 300.44 netlist 316.26)
  FAIL  bosten_wfm view full slow setup by the view         1594 ports from -25 to +10 ps, 2 outside,
        largest difference -14.18 ps (phy1_tx_data[163] view 473.00 netlist 487.18)
  FAIL  bosten_wfm view shift slow setup by the view        1642 ports from -25 to +10 ps, 13 outside,
        largest difference -44.67 ps (scan_in[14] view 9782.15 netlist 9826.82)
  FAIL  bosten_wfm view shift slow input hold by the view   486 ports from -25 to +10 ps, 9 outside,
        largest difference +36.52 ps (scan_in[15] view -156.65 netlist -193.17)

The failures are ``full`` and ``half`` at the slow corner at both levels,
the partition's ``shift`` at the slow corner, and the top's ``shift`` at every
corner. The top's ``shift`` misses lie on the ``scan_in`` ports, whose port buffers stand about 170 um
from the ports with up to 651.5 ps of slew at their inputs, the open
electrical row of signoff-top-16b. The ``scan_clk`` miss of handoff-1 is gone,
since ``scan_clk`` now has its buffer beside the port. The other ports that
lie outside the bounds were not traced. Until the ``scan_in`` nets are
mended, time shift at the top with the netlist and SPEF.

Views of release-1 (run handoff-3)
----------------------------------

``make handoff`` and ``make check-handoff`` ran in the clean clone of
``8bc2ce7`` right after its ``make signoff`` (release run release-1, 2 threads
a session). ``make handoff`` built both levels' views in 13 minutes. The
partition is rebuilt from the same inputs as route-9, and its read-back is the
same as handoff-2, 3 of 20 sessions failing on one port each::

  FAIL  wfm_channel view full slow input hold by the view       369 ports from -25 to +10 ps, 1 outside,
        largest difference +13.22 ps (in_data[139] view -122.75 netlist -135.97)
  FAIL  wfm_channel view shift slow input hold by the view       373 ports from -25 to +10 ps, 1 outside,
        largest difference -15.82 ps (phy_rx_ack[6] view 300.44 netlist 316.26)

At the top the ``scan_in`` ports no longer stand out. In ``full`` and ``half``
at the slow corner, 10 of the byte-enable inputs come out optimistic for
setup by the view, up to 20.6 ps, and 15 in ``shift``, up to 26.0 ps::

  FAIL  bosten_wfm view full slow setup by the view            1594 ports from -25 to +10 ps, 10 outside,
        largest difference +20.56 ps (wr_byte_en[29] view 1061.16 netlist 1040.60)
  FAIL  bosten_wfm view shift slow setup by the view            1642 ports from -25 to +10 ps, 15 outside,
        largest difference +25.98 ps (wr_byte_en[29] view 9892.74 netlist 9866.76)

The top fails 4 of 20 sessions: the slow corner of each mode and ``shift`` at
the typical corner (``wr_byte_en[29]``, 10.9 ps)::

  FAIL  handoff check bosten_wfm: 4 of 20 sessions failed

Each ``wr_byte_en`` bit fans out to the pool's write logic across the strip,
and the view gives its pin a lumped capacitance, so the netlist's slower edge
through the wire's resistance is missing from the view. The cause was read
from the figures, not traced path by path. Time these inputs with the netlist
and SPEF, as *Bosten-WFM integration notes* says for the outputs' hold.

The top's views give ``wr_byte_en[29]`` scalar setup and hold arcs, as every
input has, written with an ideal edge at the port (``setup_rising``
-147.3 ps rise, ``hold_rising`` 186.0 ps rise in ``bosten_wfm_full_slow.lib``).
The check drives the port with ``BUFx2_ASAP7_75t_R`` in both sessions, so
the view's arc sees only the lumped pin capacitance of 11.5 fF, while the
netlist's first cell, a hold buffer beside the port, sees the slew that the
buffer gives through the wire. Writing each view with a
``set_input_transition`` on the data inputs at the slew that the budgets'
driving cell gives into that port's load, which adds no driver delay to the
arcs as ``set_driving_cell`` would, is the change that follows from this.

It was tried on the partition alone (run handoff-4, not kept). A session a
mode and corner read each data input's slew with the driving cells in place
(``get_property`` on the port, 423 ports), and the view's session set it with
``set_input_transition``. The partition's views were rebuilt from release-1's
layout in 4 min 20 s and read back against release-1's top views:

.. list-table::
   :header-rows: 1

   * - Slews set in the views
     - Worst input hold by the view, full, SS
     - Worst setup by the view, shift, SS
     - Sessions failed
   * - none (handoff-3)
     - +13.22 ps, 1 port outside
     - within the bounds
     - 3 of 20
   * - max and min
     - +25.38 ps, 369 ports outside
     - -34.47 ps, 64 ports outside
     - 9 of 20
   * - max only
     - +13.22 ps, 1 port outside
     - -34.47 ps, 64 ports outside
     - 3 of 20

With the slews on both bounds, every input's hold arc came out optimistic,
because the lumped pin load already makes the check's driving cell slower
than it is on the routed net, and the slower input edge adds to that. With
the slew on setup only, hold was as before, and setup moved from optimistic
to pessimistic, past the 25 ps bound in ``shift`` at SS. The scalar arcs cannot
carry both the driver's load and the port's edge, so neither form was kept,
and the top's views were not rebuilt this way.

Clock-port edge in the views (run handoff-5, not kept)
------------------------------------------------------

The partition's views of release-1 were written once more with the edge that
the budgets' driving cell gives at each clock port set as that port's
transition, measured in a session of its own for each mode and corner
(``fclk`` 49.9 ps rise at SS). Input hold came within the bounds, and setup
by the view moved out of them on both sides (+21.4 ps at SS in ``full``,
-26.8 ps in ``shift``). 5 of 20 sessions failed, and the view scripts stay
without it. *Port cells and slew margin, release 1.1* gives the lines.

Partition views of release-2 (run handoff-6)
--------------------------------------------

``make handoff-chan`` and ``make check-handoff-chan`` ran on release-2's
partition, whose data ports each reach one cell beside the pin, with
``BUILD`` set to a folder of their own and release-1's top views copied in,
since the view sessions load both levels' LEF and Liberty. The views carry a
320 ps ``max_transition`` on every input pin. All 20 sessions pass::

  PASS  wfm_channel view full slow setup by the view        665 ports from -25 to +10 ps, 0 outside, largest difference -7.18 ps (in_marker_epoch[2])
  PASS  wfm_channel view full slow input hold by the view   369 ports from -25 to +10 ps, 0 outside, largest difference +9.75 ps (reg_wdata[2])
  PASS  wfm_channel view shift slow setup by the view       673 ports from -25 to +10 ps, 0 outside, largest difference -22.34 ps (scan_out[3])
  PASS  handoff check wfm_channel: all 20 sessions passed

``in_data[139]``, 13.2 ps optimistic in handoff-3, now has a pin
capacitance of 0.64 fF against 12.49 fF. The worst input hold difference,
+9.75 ps at SS, lies 0.25 ps inside the bound. It is the term that the trace
found on every ``fclk`` input (the driving cell's edge at the ``fclk`` port),
so the margin there is small. The top's views of release 1.1 were not
written, because its release run stopped before the final stage.
