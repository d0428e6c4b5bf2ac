Bosten-WFM interface
====================

Bosten-WFM sits between the L2 crossbar and one die-to-die port. You give it
writes on the fabric port and fence releases on the release port, and it sends
the writes over four link channels and acknowledges each release once the
remote die has acknowledged every write that the release covers. This page
gives every port and register of the top level ``bosten_wfm`` and of the
channel partition ``wfm_channel``, with the outcome wherever two requests meet
on one address or resource.

All ports are active high unless the name ends in ``_n``. Every port on a
clock is sampled and driven at the rising edge of that clock.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``fclk``
     - in
     - Fabric clock, 1.06 GHz (943.4 ps). Fabric, release, ack and AHB-Lite ports. It may run slower, with any period up to 10 ns, and the port rules hold at that rate. The latencies and the rate switch's resume time are given at 1.06 GHz.
   * - ``fclk_rst_n``
     - in
     - Reset of the fclk domain and AHB-Lite ``HRESETn``. Asserted asynchronously, released through a synchronizer in each clock branch.
   * - ``lclk_hi0`` to ``lclk_hi3``
     - in
     - PHY word clock of channel c at full rate, 1.0 GHz. Asynchronous to ``fclk`` and to the other channels.
   * - ``lclk_lo0`` to ``lclk_lo3``
     - in
     - The same PHY clock at half rate, 500 MHz, related 2:1 to ``lclk_hi<c>``.
   * - ``lclk_rst_n0`` to ``lclk_rst_n3``
     - in
     - Reset of channel c's link side. Asserted asynchronously, released through a synchronizer.
   * - ``scan_clk``
     - in
     - Scan shift clock, 100 MHz, used only with ``test_mode`` high.

At power-up, assert ``fclk_rst_n`` and every ``lclk_rst_n<c>`` together, with
all clocks running, for at least 8 cycles of ``lclk_lo``: this cold reset is
what sets each channel's generation and clock gates to known values. Every
output has its reset value from 8 cycles of ``lclk_lo`` after the cold reset
begins, or 3 ``fclk`` cycles if that is longer, except ``phy<c>_tx_data``
and ``ack_units``, which have no reset and keep their last value. Each is
valid only with its valid signal. ``fclk_rst_n`` also resets
``CHRATE``, so after ``fclk_rst_n`` alone each channel at half rate switches
back to full rate, while a link reset alone keeps the rate. Hold each reset
port low for at least one cycle of the slowest clock that it reaches. Both PHY
clocks of a channel must run while either of its resets is asserted. In the
functional modes ``scan_clk`` is held low; in scan shift the PHY clocks are
held low.

Each PHY port of channel c is timed on the clock that the channel's rate
selects, ``lclk_hi<c>`` at full rate and ``lclk_lo<c>`` at half rate. The PHY
sees the selected clock at the partition's boundary.

Fabric ingest
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``wr_valid``
     - in
     - A write beat is offered. It stays high, with the data unchanged, until the write is accepted.
   * - ``wr_data[255:0]``
     - in
     - Write data.
   * - ``wr_byte_en[31:0]``
     - in
     - Byte enables, one per data byte.
   * - ``wr_header[47:0]``
     - in
     - Write header. Bits 47:6 are the line address and are hashed to a channel. The block carries the whole header to the link without changing it.
   * - ``wr_ready``
     - out
     - Registered. A write is accepted at every rising edge of ``fclk`` at which ``wr_valid`` and ``wr_ready`` are both high.

The channel of a write is the XOR fold of its line address,
``channel = ^{wr_header[47:6]}`` taken two bits at a time, that is
``wr_header[7:6] ^ wr_header[9:8] ^ ... ^ wr_header[47:46]``. Writes to one
address always take one channel, so they leave the die in the order in which
they were accepted. Writes to different channels have no order on the link.

Throughput is one write per ``fclk`` cycle. ``wr_ready`` falls when fewer than
8 pool entries are free, while the fclk domain is in reset, and for the cycle
before the fclk root gate closes. It rises again only once the gated clock runs.
``wr_ready`` and ``rel_ready`` fall as soon as ``fclk_rst_n`` falls, with no
clock edge, so nothing is accepted at an edge while the port is low. An
``ack_valid`` pulse launched at the last edge before ``fclk_rst_n`` falls stays
on the port until the next edge, and it acknowledges an epoch that retired
before the reset.

Release and ack
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``rel_valid``
     - in
     - A release is offered. It stays high, with the data unchanged, until the release is accepted.
   * - ``rel_data[15:0]``
     - in
     - Bits 5:0 are the unit (0 to 63) that releases. Bits 15:6 are reserved and ignored.
   * - ``rel_ready``
     - out
     - Registered. A release is accepted at every edge at which ``rel_valid`` and ``rel_ready`` are high.
   * - ``ack_valid``
     - out
     - Registered. High for one cycle for each retired epoch.
   * - ``ack_units[63:0]``
     - out
     - Registered, valid with ``ack_valid``. One bit for each unit whose release in that epoch is acknowledged.

A release covers every write accepted in an earlier ``fclk`` cycle. A write
accepted in the same cycle as the release is ordered after it: the release
does not wait for it, although the block may cover it anyway. Covering more
writes than required is always allowed.

Releases are grouped into fence epochs. The open epoch collects releases in a
64-bit unit mask. It closes at the edge after the one that accepted its first
release or, while ``EPOCHS`` (8) epochs are in flight, at the edge after
``ack_valid`` rises. On closing, one marker per
channel is queued behind every write accepted to that channel so far. The
marker is sent beside the last of those writes, or beside the first write of
its channel that is sent after them and after the channel's earlier markers,
or alone while the channel has nothing else to send. Between a channel's
previous marker and this one, at most one write accepted after the epoch
closed is therefore sent ahead of it. When all
four channels have returned the marker of the oldest epoch in flight, that epoch
retires: ``ack_valid`` is high for one cycle with ``ack_units`` set to its mask.
Epochs retire in the order in which they closed, at most one per cycle.

Every accepted release is acknowledged exactly once, by one bit of one
``ack_units`` word. A unit that releases again while its bit is already set in
the open epoch is held: the second release stays in the release input register
with ``rel_ready`` low until the open epoch closes, and then joins the next
epoch. Releases of different units in one epoch are acknowledged in one word.

Up to ``EPOCHS`` epochs are in flight. With a marker round trip of 128 ns one
epoch retires every 128 ns / ``EPOCHS`` (16 ns at 8), and every release that
arrives meanwhile joins the open epoch, so releases of different units are
still accepted at one per cycle. ``rel_ready`` is low while the fclk domain is in reset,
while a release is held, and for the cycle before the fclk root gate closes.
Otherwise a release is always accepted: while the epoch table is full it joins
the open epoch, which stays open.

AHB-Lite register port
----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``
     - in
     - Address phase. Only ``htrans`` NONSEQ and SEQ start a transfer. ``hburst`` and ``hprot`` are ignored.
   * - ``hwdata[31:0]``
     - in
     - Write data, in the data phase.
   * - ``hready``
     - in
     - The previous transfer on the bus has ended. An address phase is taken only when ``hsel`` and ``hready`` are high.
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     - Data phase response. ``hresp`` is always OKAY (0). ``hreadyout`` is registered.

Every register is 32 bits wide at a word address. A write of any size
writes the whole word from ``hwdata``. Reads of an unmapped address return 0,
and writes to it are ignored. ``hrdata`` comes from a register, so a read
takes wait states while its data is fetched, and a transfer that follows a
write waits until the write has taken effect. Outside reset no transfer takes
more than 4 wait states, and a read always returns the value left by every
earlier write.

Reset behaviour of the slave:

* While the ``fclk_rst_n`` port itself is low, no address phase is taken and
  ``hreadyout`` is high. A data phase pending when the port falls is dropped:
  it is never completed after the reset.
* A transfer whose address phase is taken in the first cycle after the port
  rises is kept. Its data phase gets wait states (``hreadyout`` low) until the
  slave and the register block that the address names are out of reset, and
  then completes normally. No transfer is lost in the first cycle after reset.
* The address-phase register has no reset.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5746_4D01
     - Block identity and version.
   * - 0x004
     - ``CTRL``
     - RW
     - 0x1
     - Bit 0 ``GATE_EN``: the fclk root gate may close while the block is idle. The ready outputs rise within 8 ``fclk`` cycles of the address phase of the write that clears it.
   * - 0x008
     - ``STATUS``
     - RO
     - 0x100
     - Bits 4:0 epochs in flight, bit 8 pool empty, bit 9 a release is held, bits 15:12 channel c's link side in reset.
   * - 0x00C
     - ``EPOCHS``
     - RO
     - 8
     - The number of epochs that can be in flight.
   * - 0x010
     - ``WRITES``
     - RO
     - 0
     - Writes accepted, modulo 2^32.
   * - 0x014
     - ``RELEASES``
     - RO
     - 0
     - Releases accepted, modulo 2^32.
   * - 0x018
     - ``EPOCHS_DONE``
     - RO
     - 0
     - Epochs retired, modulo 2^32.
   * - 0x100 + 0x20 c
     - ``CHRATE``
     - RW
     - 0x0
     - Bit 0 ``HALF``: channel c runs at half rate. A write starts a rate switch.
   * - 0x104 + 0x20 c
     - ``CHSTAT``
     - RO, bit 2 W1C
     - 0x0
     - Bit 0 the rate in use is half, bit 1 a rate switch is in progress, bit 2 ``LOST`` (sticky, write 1 to clear; a loss in the cycle of a write that clears it leaves it set), bit 3 link side in reset, bit 4 waiting for the SYNC echo, bit 5 current generation.
   * - 0x108 + 0x20 c
     - ``CHBEATS``
     - RO
     - 0
     - Write beats received by channel c, modulo 2^32.
   * - 0x10C + 0x20 c
     - ``CHMARKERS``
     - RO
     - 0
     - Markers received by channel c, modulo 2^32.
   * - 0x110 + 0x20 c
     - ``CHRETURNS``
     - RO
     - 0
     - Markers returned by channel c, including those counted as returned by a channel reset, modulo 2^32.

The channel registers live in the partition's fclk domain and are reset only by
``fclk_rst_n``, so a channel's link reset leaves them readable and keeps
``LOST`` set.

PHY transmit and ack receive, channel c
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``phy<c>_tx_data[255:0]``
     - out
     - Registered flit.
   * - ``phy<c>_tx_valid``
     - out
     - Registered. The PHY takes ``phy<c>_tx_data`` at each edge of the selected clock at which it is high.
   * - ``phy<c>_tx_half``
     - out
     - Registered. 1 while the channel sends at half rate. It changes only at the first edge of the new clock after a rate switch, with ``phy<c>_tx_valid`` low on that edge and on the last edge of the old clock.
   * - ``phy<c>_rx_ack[31:0]``
     - in
     - The latest ack word from the remote die, held by the PHY.
   * - ``phy<c>_rx_valid``
     - in
     - High while the PHY holds an ack word.

Flit format
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 255:254
     - Kind: 1 data, 2 marker only, 3 SYNC. Kind 0 is never sent.
   * - 253
     - Generation.
   * - 252
     - Marker flag: a marker follows the write that ends in this flit, or, in a marker-only flit, follows the last write sent.
   * - 251:247
     - The slot of the marker's epoch in the epoch table, its number modulo ``EPOCHS``, or 0 when the flag is clear.
   * - 246:245
     - Phase of a data flit: 0 first of a pair, 1 middle, 2 last, 3 middle with padding (the pair ends here).
   * - 244:240
     - Sequence, one more than the previous flit of the channel, modulo 32. A SYNC flit carries 0 and the flit after it 1.
   * - 239:16
     - Payload, 224 bits.
   * - 15:0
     - CRC-16 of bits 255:16.

A write is 336 bits, ``{wr_header, wr_byte_en, wr_data}`` with ``wr_data`` in
the low bits. Two writes W0 and W1 fill three flits. The first flit carries
W0[223:0], the middle flit carries W0[335:224] in payload bits 111:0 and
W1[111:0] in payload bits 223:112, and the last flit carries W1[335:112]. If no
second write is in the crossing FIFO when the middle flit is built, its upper
half is zero padding, its phase is 3, and the next write starts a new pair. A
lone write is therefore never held back.

The CRC is CRC-16/CCITT (polynomial 0x1021, initial value 0xFFFF, no reflection,
no final XOR) over bits 255 down to 16, most significant bit first.

The PHY and the link below it deliver every flit once and in order. The CRC
is for the remote die's own error detection; the block does not replay flits.

A marker is carried as the flag of the data flit in which the write that it
follows ends (the middle flit for W0, the last flit for W1). A marker-only
word is carried as the flag of the padded middle flit of a lone write that has
no marker of its own, when that flit is still to be built, and otherwise as a
marker-only flit. A marker-only flit is sent only when no data flit is ready
to go out. In SYNC and marker-only flits the phase field and the payload are
0, and a SYNC has the marker flag clear.

Ack word
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - Generation that the remote die is counting in.
   * - 30:16
     - Reserved, ignored.
   * - 15:0
     - Markers received by the remote die in this generation, modulo 65536.

The partition takes new acks as the difference between this count and the last
count it saw, so a word sampled twice, or one missed while the clock pauses,
changes nothing. A count that would ack more markers than were sent is limited
to the markers sent.

Generation and SYNC
~~~~~~~~~~~~~~~~~~~

After every reset of either side of a channel, the channel sends one SYNC flit
(kind 3, the current generation, zero payload) and then holds every other flit
until it sees an ack word with that generation and a count of 0. The remote
die takes the generation of each SYNC flit, sets its count to 0 and answers with
that word. Ack words of another generation are ignored.

The generation flips once at the start of each reset of one side of the
channel. It does not flip again while the channel is still waiting for the
echo of its SYNC flit, so two resets within one round trip cannot bring an old
generation back. No echo is taken while the link side is in reset. After a
reset that kept the generation, a count-0 word of that generation that the
PHY still holds also serves as the echo of the new SYNC flit, which is safe
because no other flit has left in that generation.

Any overlap of the two resets of a channel, however short, is a cold reset of
that channel. The generation is then loaded with the inverse of bit 31 of the
ack word that the PHY holds as the reset ends, or with 0 if
``phy<c>_rx_valid`` is low then, and the rate returns to full. The word that the
PHY still holds from before the reset can have a count of 0, and it must not
pass for the echo of the new SYNC flit, because answers to older flits can
still follow it.

Latency and throughput
----------------------

Write latency is counted from the ``fclk`` edge at which the write is accepted
to the edge of the selected lclk at which the last flit holding part of the
write is driven on ``phy<c>_tx_data`` with ``phy<c>_tx_valid`` high. With nothing
queued on the write's own channel it is at most 9 fclk plus 8 lclk cycles:
16.49 ns at full rate and 24.49 ns at half rate, whatever the other channels
hold, and whether or not the clocks were gated before the write.

The release figure is the mean time between ``ack_valid`` pulses while every
epoch is in flight and the remote die answers each marker 100 ns after its flit
leaves the port. Its product with the number of epochs in flight must not
exceed 128 ns.

Outcomes when requests meet
---------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A write and a release in the same cycle
     - The release covers only writes accepted in earlier cycles. The block may cover the write too.
   * - Two writes to one address
     - Both take the same channel and leave in order of acceptance. Neither is merged or dropped.
   * - A release from a unit already in the open epoch
     - Held with ``rel_ready`` low until the open epoch closes, then placed in the next epoch. Each release gets its own ack.
   * - Pool full
     - ``wr_ready`` is low while fewer than 8 entries are free. Releases are still accepted.
   * - Epoch table full
     - The open epoch stays open and keeps taking releases of units not yet in it. It closes as soon as the oldest epoch retires.
   * - Crossing FIFO full
     - The partition lowers ``in_ready``, and dispatch serves the other channels. Writes wait in the pool.
   * - ``fclk_rst_n`` alone
     - The whole fclk domain is reset: pool, epochs, open releases, registers. Every channel's link side is reset with it and sends SYNC. Writes and releases accepted before the reset are lost, and no ack is given for them. ``wr_ready`` and ``rel_ready`` stay low until the logic behind them is out of reset. ``CHRATE`` returns to 0, so each channel at half rate switches back to full rate as after a rate write. Flits keep leaving until the reset reaches the link side through the handshake: for at most one ``fclk`` cycle after the port falls and then three edges of the clock in use. That clock pauses during a rate switch, and the three edges wait for it. A flit can therefore leave later in ns while a switch is in progress. It carries a write accepted before the reset, and the SYNC still follows it. Without a rate switch, the latest flit in simulation left 3.9 ns after the port fell at full rate and 4.9 ns at half rate.
   * - ``lclk_rst_n<c>`` alone
     - A flit can still be launched at the first edge of the selected clock after the port falls. Channel c stops taking words (``in_ready`` low), takes the words that arrive in the 6 cycles after ``in_ready`` falls, then resets its FIFO, framer and counters. Every marker sent to it and not yet returned counts as returned. ``CHSTAT.LOST`` is set if a marker was outstanding or a word was still held. A word is held from the cycle in which the partition takes it until the PHY takes the flit in which it ends, so a word that the framer has read from the FIFO counts exactly as one still in the FIFO. A word whose last flit is on ``phy<c>_tx_valid`` when ``lclk_rst_n<c>`` is asserted can also set ``LOST``. Writes still in the pool are kept and sent after the reset. The other channels and the fclk domain go on until the pool fills with writes to channel c. ``wr_ready`` then stays low, and epochs wait for channel c's markers, until the reset ends. The rate is kept. Acks on its PHY port are ignored until its SYNC echo.
   * - Rate switch under traffic
     - The framer finishes the flit in hand, ``phy<c>_tx_valid`` goes low, the clock pauses and restarts at the new rate, and ``phy<c>_tx_half`` changes. No flit is lost, repeated or reordered, and traffic resumes within 64 cycles of ``lclk_hi<c>`` (64 ns). Acks that arrive during the pause are counted once the clock runs.
   * - The PHY's side of a rate switch
     - The PHY must sample on the clock given by ``phy<c>_tx_half`` and may switch at any time while ``phy<c>_tx_valid`` is low around the change.
   * - AHB access in the first cycle after reset
     - Taken, held with wait states until the slave and its register block are out of reset, then completed.
   * - A write or release offered in the cycle that a gate closes
     - Not accepted: the ready was low for that cycle. It is accepted once the clock runs again.

Idle and clock gating
---------------------

With no write in the pool, no epoch in flight, no release held and
``CTRL.GATE_EN`` set, the fclk root gate closes. Each channel's lclk root gates
close when its FIFO and framer are empty, no marker is outstanding, no rate
switch or SYNC echo is pending, and neither side of the channel has been in
reset within the synchronizer depth. Before a
gate closes the ready outputs behind it are low for a cycle. A write or a
release offered while the gate is closed wakes it, and is accepted a few
cycles later. The free-running branch keeps the AHB slave, the wake logic and
the reset synchronizers clocked.

A channel's link side stops while its lclk root gates are closed. Work that
reaches it from the fclk side, such as a ``CHRATE`` write, first opens the
gates through a two-stage synchronizer and the gate enable register on the
raw PHY clock. On a sleeping channel, ``phy<c>_tx_half`` therefore changes at
least three cycles of the clock in use later after a rate write than on a
channel that is awake. No port shows the gates themselves, so this delay is
how a test sees that they closed.

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``test_mode``
     - in
     - 0 in the functional modes. 1 selects ``scan_clk`` ahead of every clock tree.
   * - ``scan_en``
     - in
     - 0 in the functional modes. 1 shifts the scan chains and opens every clock gate.
   * - ``scan_in[23:0]``, ``scan_out[23:0]``
     - in, out
     - Scan chains: 8 of the top level and 4 of each channel partition. Until the chains are stitched, ``scan_out`` is driven low.

Channel partition ``wfm_channel``
---------------------------------

The partition's ports keep the top's names without the channel digit
(``lclk_hi``, ``phy_tx_data``). Its other ports face the top level, all on
``fclk``:

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``fclk``
     - in
     - The top's gated fclk branch.
   * - ``in_valid``, ``in_data[335:0]``
     - in
     - A write beat from dispatch, ``{header, byte_en, data}``.
   * - ``in_marker_valid``, ``in_marker_epoch[4:0]``
     - in
     - Marker lane. A marker beside a beat follows that beat. Alone it is a marker-only word, which the framer carries on the padded middle flit of a lone write without a marker of its own when that flit is still to be built, and otherwise as a marker-only flit. At most 63 markers may be outstanding, taken and not yet returned or flushed. The top keeps at most ``EPOCHS``.
   * - ``in_ready``
     - out
     - Registered credit. Up to 6 words may still arrive in the 6 cycles after it falls, and they are taken. The top's dispatch sends at most 4.
   * - ``mk_return[1:0]``
     - out
     - Markers returned by the remote in this cycle, 0 to 3. After either reset port falls it can still be non-zero in the cycle after the first ``fclk`` edge that follows the fall, and then stays 0 until the channel is out of reset.
   * - ``mk_flush``
     - out
     - One cycle: every marker sent to this channel and not yet returned counts as returned.
   * - ``lclk_wake``
     - in
     - The top has work for this channel. Opens the lclk root gates.
   * - ``chan_busy``
     - out
     - Registered. The channel holds a word, a marker is outstanding, or a reset or rate switch is in progress. After either reset port falls it is high from the next ``fclk`` edge. For a rate switch it is high from the edge after the one that takes a ``CHRATE`` write that changes the rate, at least until ``CHSTAT`` bit 0 shows the new rate. A marker is outstanding from the edge at which it is taken to the end of the cycle in which ``mk_return`` counts it or ``mk_flush`` is high, so ``chan_busy`` is high in every cycle in which ``mk_return`` is not zero. It is high from the second edge after a marker is taken.
   * - ``reg_sel``, ``reg_write``, ``reg_addr[2:0]``, ``reg_wdata[31:0]``
     - in
     - Register access, one cycle, for the channel registers at word offsets 0 to 4. Offsets 5 to 7 read 0 and ignore writes.
   * - ``reg_rdata[31:0]``, ``reg_ready``
     - out
     - Read data in the cycle after the access. ``reg_ready`` is low while the channel's fclk side is in reset.
