Bosten-WFM integration notes
============================

You place one ``bosten_wfm`` at each die-to-die port of the compute die. It
contains four ``wfm_channel`` partitions, hardened once and placed four times,
so you receive views for two levels. The ports and registers are specified in
*Bosten-WFM interface*, and the floorplan and clocking in *Bosten-WFM plan*.

No view listed here has been built yet, and no power, timing or IR figure on
this page has been measured. Figures marked "to be measured" name the run that
gives them.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - ``bosten_wfm``
     - ``wfm_channel``
     - Status
   * - GDS
     - yes
     - yes
     - not yet built
   * - LEF abstract
     - yes
     - yes
     - not yet built
   * - Liberty, SS (0.63 V, 100 C) and FF, for each mode
     - yes
     - yes
     - not yet built
   * - Netlist, scan inserted
     - yes
     - yes
     - not yet built
   * - SPEF, SS and FF
     - yes
     - yes
     - not yet built
   * - SDC, one each for ``full``, ``half`` and ``shift``
     - yes
     - yes
     - not yet built

The top's views contain the partitions as instances of ``wfm_channel``, so you
need both levels for a flat netlist or a flat timing run. Timing uses setup at
SS with 5% OCV and hold at SS and FF.

The pool and FIFO macros (``fakeregfile_128x64``, ``fakeregfile_64x64``) have
a typical Liberty view only. Their timing takes a 10% derate at every corner,
and every figure that rests on them (macro timing, macro power, IR drop) is an
estimate. The macros' clock-to-output in that view is 218 ps.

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
     - Must run while any reset of the block is released.
   * - ``lclk_hi<c>``
     - 1.0 GHz
     - PHY PLL of channel c
     - Asynchronous to ``fclk`` and to the other channels.
   * - ``lclk_lo<c>``
     - 500 MHz
     - Same PLL, related 2:1 to ``lclk_hi<c>``
     - Both PHY clocks of a channel must run during a rate switch and while the channel leaves reset.
   * - ``scan_clk``
     - 100 MHz
     - Tester
     - Shift only, with ``test_mode`` high.

The glitch-free mux in each partition deselects the old PHY clock before it
selects the new one, and each step is taken on the clock concerned. A stopped
PHY clock therefore stalls a rate switch. ``test_mode`` and ``scan_en`` must be
0 in functional operation.

Resets
------

``fclk_rst_n`` resets the whole ``fclk`` domain and every channel's link side
with it, and serves as ``HRESETn`` for the AHB-Lite port. ``lclk_rst_n<c>``
resets the link side of channel c alone. Both are asserted asynchronously and
released through synchronizers, so you may drive them from any clock. Each may
be asserted alone at any time, and the outcome of each is given in
*Bosten-WFM interface*, *Outcomes when requests meet*. Both sides of a channel
leave reset together through a handshake, so the clocks of both sides must run
while a reset is released.

At power-up, assert ``fclk_rst_n`` and every ``lclk_rst_n<c>`` together, with
every clock running, for at least 8 cycles of ``lclk_lo``. Only this cold
reset sets each channel's rate select, generation and clock gates to known
values; a reset of one side alone keeps them. In scan shift hold the PHY clocks
low, and in the functional modes hold ``scan_clk`` low.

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
within 100 ns of the flit leaving the port. With 16 epochs in flight, one
release retires every 8 ns at full rate. A slower remote lengthens the release
interval in proportion and loses nothing.

Port budgets
------------

Budgets count from the mean arrival of the clock at the block's port
registers. Your timing must therefore use the block's clock latency for the
clock concerned, which the hand-off Liberty will carry. Every input is assumed
driven by ``BUFx2_ASAP7_75t_R`` and every output loaded with 5 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - Fabric ingest
     - ``wr_*``
     - ``fclk``
     - 450
     - 400
   * - Release and ack
     - ``rel_*``, ``ack_*``
     - ``fclk``
     - 400
     - 400
   * - AHB-Lite
     - ``h*``
     - ``fclk``
     - 500
     - 500
   * - PHY transmit, full rate
     - ``phy<c>_tx_*``
     - ``lclk_hi<c>``
     -
     - 400
   * - PHY transmit, half rate
     - ``phy<c>_tx_*``
     - ``lclk_lo<c>``
     -
     - 800
   * - PHY ack receive, full rate
     - ``phy<c>_rx_*``
     - ``lclk_hi<c>``
     - 400
     -
   * - PHY ack receive, half rate
     - ``phy<c>_rx_*``
     - ``lclk_lo<c>``
     - 800
     -
   * - Scan, shift mode
     - ``scan_in``, ``scan_out``
     - ``scan_clk``
     - 2000
     - 2000

Power and IR drop
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Macro power
     - 36 x 3 mW = 108 mW
     - Assumed figure per macro, estimate
   * - Standard-cell power at full load, full and half rate
     - to be measured
     - testbench ``workload`` and ``workload_half`` activity on the final netlist
   * - Standard-cell power when idle
     - to be measured, at most 15% of full load
     - testbench ``idle`` activity on the final netlist
   * - Static IR drop inside the block
     - at most 3% per rail (1.0% partition, 2.0% top)
     - to be measured at the first power grid run, estimate

The block's 3% counts from its own supply pins. Any drop in the chip grid
before those pins is yours to budget. The IR figures assume that the chip grid
feeds the top's upper power straps as block pins. The block routes on M1 to M7,
so you may route over it on M8 and above.

Idle power assumes ``CTRL.GATE_EN`` set (its reset value), so that the ``fclk``
root gate closes when the block is idle.

Test
----

The block has 24 scan chains on ``scan_in[23:0]`` and ``scan_out[23:0]``: 8 of
the top and 4 of each partition. The scan flops have only an inverted output,
so the data is inverted at each stage of a chain. ``test_mode`` high selects ``scan_clk`` ahead
of every clock tree, and ``scan_en`` high shifts the chains and opens every
root clock gate. The chain order and length come with the scan-inserted
netlist.
