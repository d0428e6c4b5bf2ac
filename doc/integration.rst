Bosten-WFM integration notes
============================

You place one ``bosten_wfm`` at each die-to-die port of the compute die. It
contains four ``wfm_channel`` partitions, hardened once and placed four times,
so you receive views for two levels. The ports and registers are specified in
*Bosten-WFM interface*, and the floorplan and clocking in *Bosten-WFM plan*.

Each figure on this page names the run that made it. Figures that rest on the
pool and FIFO macros' fakeregfile models, which have a typical view only, are
estimates. The figures come from release run release-1, a clean-checkout
``make signoff`` of ``8bc2ce7`` that signs off both levels, unless another run
is named.

Hand-off views
--------------

``make handoff`` writes every view from the routed database of each level into
``BUILD/handoff/wfm_channel`` and ``BUILD/handoff/bosten_wfm``, and
``make check-handoff`` reads them back. The views of this release were built
from release-1's routed databases (run handoff-3).

.. list-table::
   :header-rows: 1

   * - View
     - File, for LEVEL ``wfm_channel`` or ``bosten_wfm``
     - Corner
     - Mode
     - Use
   * - GDS
     - ``LEVEL.gds``
     - any
     - any
     - Layout for the chip's stream-out, DRC and LVS. The top's GDS contains
       the partition's four copies. Its top cell draws every pin, its own and
       the partitions', on the metal's drawing layer as well as on the pin
       purpose (datatype 251).
   * - LEF abstract
     - ``LEVEL.lef``
     - any
     - any
     - Placement and routing over the block. Pins and obstructions on the
       block's routing layers.
   * - Liberty
     - ``LEVEL_MODE_CORNER.lib``
     - slow (SS, 0.63 V, 100 C), typical, fast
     - ``full``, ``half``, ``shift``
     - Timing of the block as one cell. Setup against the slow view, hold
       against the slow and fast views, in the mode that the chip runs.
   * - Netlist
     - ``LEVEL.v``
     - any
     - any
     - Scan-inserted gate netlist for simulation, equivalence and flat timing.
       The top instantiates ``wfm_channel``, so read both levels' netlists.
   * - Netlist with supplies
     - ``LEVEL.power.v``
     - any
     - any
     - LVS and power-aware simulation, with ``VDD`` and ``VSS`` on every cell.
   * - SPEF
     - ``LEVEL.spef``
     - slow, typical, fast
     - any
     - Extracted wires of the routed block, for timing with the netlist. The
       kit's extraction rules have one corner, so one file serves all three.
   * - SDC
     - ``LEVEL_MODE.sdc``
     - slow, typical, fast
     - ``full``, ``half``, ``shift``
     - The block's own constraints of the mode, written from the routed
       database. Use them with the netlist and SPEF, or take the budgets
       from them for the chip's constraints.

Each Liberty view was written in a session of its own, with one corner
loaded, since with several corners the fast view would take the slow
corner's clock-to-output and hide hold misses. Choose the view of the mode in
which you time the chip, because case analysis inside the block (the rate mux,
``test_mode`` and ``scan_en``) has been applied when the view was written and
cannot be changed through it.

Note the following limits of the Liberty views:

* They contain no on-chip variation. Apply your own derate, as the block's
  constraints do (0.95 early and 1.05 late). The setup and hold arcs at the
  inputs take no derate of yours, so keep a margin for the variation inside
  the block.
* Each output carries its longest clock-to-output path only, at every corner.
  Time hold at your registers behind the block's outputs with the netlist and
  SPEF, because by the view hold slack there is too large, by up to 108 ps on
  the partition (``chan_busy``) and 268 ps on the top in shift (run
  handoff-1); release-3's top views read 191.2 ps too large at ``rel_ready``
  in shift at SS (run handoff-9), and release-4's 107.8 ps at ``wr_ready``
  (run handoff-10).
* The views agree with the netlist within 10 ps on the optimistic side and
  25 ps on the pessimistic side at almost every port. Release-4's partition
  views read input hold up to 10.18 ps optimistic at SS on ``reg_wdata[2]``,
  ``reg_sel`` and ``in_marker_epoch[1]`` (run handoff-10), so allow 0.2 ps
  more there. The read-back of
  handoff-3 in the run records lists the ports that lie outside. A Liberty
  pin carries a lumped capacitance, so an input whose wire inside the block
  is long comes out a few ps optimistic for input hold (the partition's
  ``in_data[139]``, 13.2 ps, run handoff-2). The partition built with the
  port cells of release 1.1 (release-2) reads back within the bounds in all
  20 sessions (run handoff-6), with ``in_data[139]`` at 0.64 fF. Release-3's
  views of both levels read back within the bounds in all 40 sessions (run
  handoff-9; the top's ``wr_byte_en[13]`` at 0.84 fF, where release-1's
  ``wr_byte_en[29]`` read 11.50 fF). They are not yet part of a release,
  since the project's checks fail two checks on that run's top.
* The arcs are written with an ideal edge at every port, and the read-back
  drives each input with ``BUFx2_ASAP7_75t_R``. The edge at the ``fclk`` port
  slows the partition's first clock buffer, which makes input hold by the
  view up to about 10 ps optimistic at SS (+9.75 ps in handoff-6). Keep that
  margin on the partition's input hold budgets.
* The pool and FIFO macros (``fakeregfile_128x64``, ``fakeregfile_64x64``)
  have a typical Liberty view only, so every timing figure that rests on them
  is an estimate. The block's constraints give them a 10% derate at every
  corner, which the views leave out with the rest of the derates. The macros'
  clock-to-output in their view is 218 ps.

For each budget that counts from a clock's mean arrival at the registers, the
SDC files name the register nearest that arrival as ``-reference_pin``. The
budgets that count from a clock port name the clock alone. The files' first
lines give the clocks' mean arrival at each corner (for example ``fclk`` at
209.9 ps on the partition and 503.7 ps on the top at the slow corner, run
handoff-3), which you add to a budget where you time against the clock pin
instead. They name the top's PHY clocks as reaching no register of the top.

The top's views contain the partitions as instances of ``wfm_channel``, so you
need both levels for a flat netlist or a flat timing run, and the top's
Liberty views were written with the partition's views of the same mode and
corner. Timing uses setup at SS with 5% OCV and hold at SS and FF.

Outline and pins
----------------

The top's die is 184.086 x 192.780 um (run top-7 and later, *Bosten-WFM
plan*, section Measured counts). The four partitions, each 43.146 x 125.010 um,
stand in a row 2.496 um above the bottom edge with ``u_chan0`` on the left and
3.078 um between them. A band of seven rows under them holds the PHY port
buffers. The top logic and the pool fill the strip above them.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Position
   * - Top
     - Fabric ingest (``wr_*``)
     - Left three fifths of the edge
   * - Top
     - Release and ack (``rel_*``, ``ack_*``)
     - Right third of the edge
   * - Top
     - ``fclk``, ``fclk_rst_n``
     - Middle third of the edge
   * - Left
     - AHB-Lite, ``test_mode``, ``scan_en``, ``scan_clk``, ``scan_in``, ``scan_out``
     - Beside the strip, above the partitions
   * - Bottom
     - PHY ports of channel c, ``lclk_hi<c>``, ``lclk_lo<c>``, ``lclk_rst_n<c>``
     - Under ``u_chan<c>``

Each group is spread along its part of the edge in slots of about 5 um in
name order. The signal pins lie on M3 and M5 on the top and bottom edges and
on M4 on the left edge. The exact positions are in the LEF abstract. The PHY
pins of each partition lie right above the die's PHY ports, and each PHY port
has one BUFx2 at the top, in the band beside the port, so each channel faces
its own PHY through one buffer. The link clock ports reach the partitions'
pins with no buffer.

From the flow of release 1.1, every data port at both levels, the scan and test ports
included, reaches exactly one cell, which stands within 5 um of its pin: an
input's port buffer or an output's driver. Your driver therefore sees one
cell's input and a few um of wire, which the view's pin capacitance gives.
The clock ports (``fclk``, ``scan_clk`` and the link clocks) feed their trees
directly, and inputs that no cell reads have no cell (*Bosten-WFM plan*,
section Port cells).

The block routes on M1 to M7, and you may route over it on M8 and above. The
partitions route on M1 to M5, and the top crosses them on M6 and M7.

The streamed partition draws its pins on the pin purpose alone, and its wires
stop inside them. The top's wires to a partition pin also stop inside it, so
on the drawing layer alone the two ends lie 2 nm apart at each partition pin
on M3. The top's final stage therefore draws each pin rectangle of the top and
of the four partition copies again on its drawing layer in the top cell. If
you use the partition's GDS on its own, take its pin purpose as metal, or draw
its pins in the same way.

Supply
------

The block has one supply, ``VDD`` and ``VSS``, which is timed at 0.63 V at
the slow corner. Its grid has the following layers.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Extent
   * - M1, M2
     - 0.018
     - 0.54
     - Rails along every row of both levels
   * - M5
     - 0.12
     - 4.32
     - Over the top's rows, stopping 1 um above and 0.3 um below each partition, and each partition's own straps over its full height
   * - M6
     - 0.288
     - 5.4
     - Over the whole die, joined to the partitions' M5 straps
   * - M6, over each partition
     - 0.288
     - single pairs
     - A VDD and VSS pair 0.192 um either side of the partition's mid-height, and one pair just inside its top edge
   * - M7
     - 0.544
     - 6.0
     - Over the whole die, as the top's supply pins

Feed the block through its M7 straps, which are its only supply pins. Drop
your grid from M8 onto every M7 strap of both rails, because the block's IR
figures take every M7 pin shape as an ideal supply. Sign-off fed each rail
over its 91 pin shapes on M7 in this way (release-1).

The specification's static IR limit is 3% per rail, counted from the block's
M7 pins, and it is shared as 1.0% inside a partition and 2.0% at the top. Any
drop in your grid before those pins is yours to budget (*Bosten-WFM plan*,
section IR drop). Sign-off takes each macro to draw 3 mW on top of its
Liberty power, and on that basis the block draws
320.4 mW at the typical corner (0.70 V) on the testbench's workload
(release-1, an estimate). Keep ``CTRL.GATE_EN`` set, its
reset value, because the specification's idle power limit assumes that the
``fclk`` root gate closes when the block is idle.

The M6 pairs over the partitions were added after run top-10, to carry each
partition's load onto its M5 straps at mid-height and at its top edge (record
*Static IR drop at the top level*, section The fix). The pairs' offsets
follow the partition's height of 125.01 um. With them sign-off reads 1.13%
(VDD) and 1.35% (VSS) at the top and 0.73% and 0.67% in the partition
(release-1, estimates).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Source
     - Notes
   * - ``fclk``
     - 1.06 GHz
     - SoC clock generator
     - Must run while any reset of the block is released. May run slower, with any period up to 10 ns. The latencies and the rate switch's resume time are given at 1.06 GHz.
   * - ``lclk_hi<c>``
     - 1.0 GHz
     - PHY PLL of channel c
     - Asynchronous to ``fclk`` and to the other channels.
   * - ``lclk_lo<c>``
     - 500 MHz
     - Same PLL, related 2:1 to ``lclk_hi<c>``
     - Both PHY clocks of a channel must run during a rate switch and while either reset of the channel is asserted or released.
   * - ``scan_clk``
     - 100 MHz
     - Tester
     - Shift only, with ``test_mode`` high.

The glitch-free mux in each partition deselects the old PHY clock before it
selects the new one, and each step is taken on the clock concerned. A stopped
PHY clock therefore stalls a rate switch. ``test_mode`` and ``scan_en`` must be
0 in functional operation.

Insertion and skew
~~~~~~~~~~~~~~~~~~

The table gives each clock's insertion from its port. The mean arrival is the
reference of the budgets that count from the registers, and your clock tree
can take it as the insertion delay of the block's clock pin.

.. list-table::
   :header-rows: 1

   * - Clock
     - Figure
     - Specification's limit (ps)
     - Measured (ps)
     - Run
   * - ``fclk``
     - Mean arrival at the top's registers, slow, typical, fast
     -
     - 503.7, 362.8, 281.9
     - release-1 (handoff-3)
   * - ``fclk``
     - Port to any sink, partition sinks included, slow and fast
     - 600
     - 536.6, 315.5
     - release-1 (``make check-skew``)
   * - ``lclk_hi<c>``, ``lclk_lo<c>``
     - Port to any sink through the rate mux, slow, full and half rate
     - 420
     - 384.0, 384.6
     - release-1 (``make check-skew``)
   * - ``scan_clk``
     - Mean arrival at the top's registers in shift, slow
     -
     - 547.1
     - release-1 (handoff-3)

The PHY budgets count from the lclk ports, so the lclk insertion lies inside
the block's share of each PHY transfer, and you need not balance your PHY's
clock against it.

The block expects no phase relation between ``fclk`` and any PHY clock, or
between the clocks of two channels. Every crossing between them lies inside
the partition and ends in a synchronizer. ``lclk_hi<c>`` and ``lclk_lo<c>``
are timed as one pair, with their rising edges aligned at the ports, so every
second rising edge of ``lclk_hi<c>`` must coincide with a rising edge of
``lclk_lo<c>``. Their uncertainty (30 and 60 ps for setup, 8 ps for hold) is
the only allowance made between them. The offset that the block tolerates
beyond that depends on the slack of the paths between the two clocks' raw
trees in the rate mux at sign-off. The testbench runs both clocks exactly
aligned (*Bosten-WFM rate switch results*, section What the bench does not
cover).

In shift, ``scan_clk`` is the only clock, and you feed it at its one port.
Inside, the top delivers it to each partition's ``scan_clk`` pin as late as to
the partition's ``fclk`` pin, within 15 ps at SS and FF (*Bosten-WFM plan*,
section Shift clocking between the levels).

Resets
------

``fclk_rst_n`` resets the whole ``fclk`` domain and every channel's link side
with it, and serves as ``HRESETn`` for the AHB-Lite port. ``lclk_rst_n<c>``
resets the link side of channel c alone. Both are asserted asynchronously and
released through synchronizers, so you may drive them from any clock. The
block's constraints hold each path from a reset port to 900 ps without the
clock trees, and the reset ports carry no budget against a clock.
Each reset may be asserted alone at any time, and the outcome of each is given
in *Bosten-WFM interface*, *Outcomes when requests meet*. Both sides of a
channel leave reset together through a handshake, so the clocks of both sides
must run while a reset is released.

At power-up, assert ``fclk_rst_n`` and every ``lclk_rst_n<c>`` together, with
every clock running, for at least 8 cycles of ``lclk_lo``. Only this cold
reset sets each channel's generation and clock gates to known values, and a
reset of one side alone keeps them. ``fclk_rst_n`` alone also returns
``CHRATE`` to 0, so each channel at half rate switches back to full rate as
after a rate write, while a link reset alone keeps the rate. In scan shift hold the PHY
clocks low, and in the functional modes hold ``scan_clk`` low.

PHY
---

Your PHY must do the following for each channel c:

* Take ``phy<c>_tx_data`` at each edge of the selected clock at which
  ``phy<c>_tx_valid`` is high. The selected clock is ``lclk_hi<c>`` while
  ``phy<c>_tx_half`` is 0 and ``lclk_lo<c>`` while it is 1.
* Switch its own capture clock while ``phy<c>_tx_valid`` is low around the
  change. ``phy<c>_tx_half`` changes only at the first edge of the new clock,
  and ``phy<c>_tx_valid`` is low on that edge and on the last edge of the old
  clock.
* Hold the latest ack word from the remote die on ``phy<c>_rx_ack`` with
  ``phy<c>_rx_valid`` high, driven on the selected clock. No handshake is
  needed, because the block takes the difference of a cumulative count, and a
  word taken twice or missed changes nothing.
* Deliver each flit once and in order. The block has no replay of its own.

The remote die must follow the SYNC and count rules in *Bosten-WFM interface*,
*Generation and SYNC* and *Ack word*:

* On a SYNC flit (kind 3) it takes the flit's generation, sets its count to 0
  and answers with that generation and a count of 0.
* It counts each flit of the current generation whose marker flag (bit 252)
  is set, data and marker-only flits alike, modulo 65536, and answers with
  the generation in bit 31 and the count in bits 15:0.

The fence figures assume that the remote's answer reaches ``phy<c>_rx_ack``
within 100 ns of the flit leaving the port. The specification then allows a
mean interval between epoch retirements of 128 ns over the epochs in flight,
16 ns with ``EPOCHS`` at 8, and the testbench's ``fences`` run on the frozen
RTL measured 13.66 ns. A slower remote lengthens the release interval in
proportion and loses nothing.

Rate switch
-----------

You change the rate of channel c by writing ``CHRATE.HALF`` (address
0x100 + 0x20 c), 1 for half rate and 0 for full rate, with both PHY clocks of
the channel running. The write is synchronized into the lclk side. The framer
then finishes the flit in hand and drives ``phy<c>_tx_valid`` low, the
glitch-free mux deselects the old clock and selects the new one, and
``phy<c>_tx_half`` changes at the first edge of the new clock. Your PHY
follows it as the previous section describes. ``CHSTAT`` bit 1 is set while
the switch is in progress, and bit 0 gives the rate in use.

No flit is lost, repeated or reordered, and acks that arrive during the pause
are counted once the clock runs. The specification's limit is a resume within 64 cycles of ``lclk_hi<c>``
(64 ns) of the request reaching the lclk side. The testbench's ``rate_switch`` run on the RTL
measured at most 21 ``lclk_hi`` cycles (20.5 ns) from the register write at
seed 1 and 34 cycles (33.7 ns) over seeds 2 to 20. When several writes follow
one another closely the last one wins, which the same run checks. Resets
during a switch and a phase error between the two clocks were not simulated
(*Bosten-WFM rate switch results*, section What the bench does not cover).

Port budgets
------------

The budgets below are the input and output delays of the block's constraints,
as given to sign-off (minimum to maximum, in ps). The fabric, release and AHB
budgets count from the mean arrival of ``fclk`` at the block's registers, so
your timing must use the block's clock latency, which the hand-off SDC carries
as a reference pin and as the mean arrival in its first lines. The PHY
budgets count from the lclk port of the channel, where the PHY launches and
captures. The Liberty views count every arc from the clock pin, with the
block's clock tree inside. Every input is assumed driven by
``BUFx2_ASAP7_75t_R`` and every output loaded with 5 fF.

In ``full`` and ``half``:

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Counted from
     - Input delay (ps)
     - Output delay (ps)
   * - Fabric ingest
     - ``wr_*``
     - ``fclk``
     - the registers' mean arrival
     - 0 to 450
     - 0 to 400
   * - Release and ack
     - ``rel_*``, ``ack_*``
     - ``fclk``
     - the registers' mean arrival
     - 0 to 400
     - 0 to 400
   * - AHB-Lite
     - ``h*``
     - ``fclk``
     - the registers' mean arrival
     - 0 to 500
     - 0 to 500
   * - PHY, ``full``
     - ``phy<c>_rx_*``, ``phy<c>_tx_*``
     - ``lclk_hi<c>``
     - the ``lclk_hi<c>`` port
     - 0 to 400
     - 0 to 400
   * - PHY, ``half``
     - ``phy<c>_rx_*``, ``phy<c>_tx_*``
     - ``lclk_lo<c>``
     - the ``lclk_lo<c>`` port
     - 0 to 800
     - 0 to 800

In each mode the constraints cut the launches of the rate not in use towards
the PHY transmit ports, so time each channel's PHY ports against the clock of
its rate only. ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_clk`` are
held at 0, and ``scan_out`` is not timed.

In ``shift``, every budget is on ``scan_clk``:

.. list-table::
   :header-rows: 1

   * - Ports
     - Counted from
     - Input delay (ps)
     - Output delay (ps)
   * - ``scan_in``
     - the registers' mean arrival
     - 0 to 2000
     -
   * - ``scan_out``
     - the registers' mean arrival
     -
     - 0 to 2000
   * - ``phy<c>_tx_*``
     - the registers' mean arrival
     -
     - 0 to 2000
   * - Every other input (``wr_*``, ``rel_*``, ``h*``, ``phy<c>_rx_*``)
     - the registers' mean arrival
     - 0 to 2000
     -
   * - Every other output (``wr_ready``, ``rel_ready``, ``ack_*``, ``hrdata``, ``hreadyout``, ``hresp``)
     - the registers' mean arrival
     -
     - 0 to 2000

Every shift budget counts from the registers' mean arrival, the reference
that the specification gives the block's ports. The block drives each
partition's ``scan_clk`` pin as late as its ``fclk`` pin, so the PHY transmit
ports and ``scan_out`` change no earlier than the block's own registers do
(*Bosten-WFM plan*, section Shift port budgets). ``test_mode`` and ``scan_en``
are held at 1 and the lclk ports at 0. Inside, each partition counts its PHY
outputs and ``scan_out`` from its own ``scan_clk`` pin, the earlier and
stricter reference, and gives its scan ports 3000 ps for the route across the
strip.

Test
----

The block has 24 scan chains on ``scan_in[23:0]`` and ``scan_out[23:0]``: 8 of
the top and 4 of each partition. The scan flops have only an inverted output,
so the data is inverted at each stage of a chain. ``test_mode`` high selects
``scan_clk`` ahead of every clock tree, and ``scan_en`` high shifts the chains
and opens every root clock gate. The chain order and length come with the
scan-inserted netlist.

To shift, hold ``lclk_hi<c>`` and ``lclk_lo<c>`` of every channel low, set
``test_mode`` and ``scan_en`` high and run ``scan_clk`` at up to 100 MHz. The
few flops on the raw PHY clocks stay out of the chains, and ``test_mode`` and
``scan_en`` override their outputs. The block's constraints time shift only,
with ``scan_en`` high, and no mode of theirs times a capture cycle with
``scan_en`` low. In functional operation hold ``test_mode``, ``scan_en``,
``scan_in`` and ``scan_clk`` at 0. Shift leaves every chained register with
the data shifted in, so apply the cold reset of the Resets section before you
return to functional operation.

Open items
----------

No item is pending at either level. The points that stay open, with their
figures, are listed in *Bosten-WFM 1.0 release notes*, section What is open,
and those found later in its section After 1.0.
