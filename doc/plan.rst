Bosten-WFM plan
===============

Bosten-WFM merges the writes that leave the compute die through one
die-to-die port and orders them against fence releases. Writes from the L2
crossbar are spread over four link channels by address. A release from a
compute unit is acknowledged only when every write accepted before it has been
acknowledged by the remote die on all four channels, except across a link
reset, which counts the channel's outstanding markers as returned and reports
lost writes in ``CHSTAT.LOST``. The ports, registers, flit
format and outcomes are specified in *Bosten-WFM interface*.

The block is built in ASAP7 at a fabric clock (``fclk``) of 1.06 GHz
(943.4 ps) with OpenROAD-flow-scripts.

Levels
------

The design has two levels. The partition is hardened once and placed four
times.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Macros
   * - Top
     - ``bosten_wfm``
     - 1
     - 17,000
     - 12 x ``fakeregfile_128x64`` (pool)
   * - Partition
     - ``wfm_channel``
     - 4 (``u_chan0`` to ``u_chan3``)
     - 21,000 each
     - 6 x ``fakeregfile_64x64`` (crossing FIFO)

Every crossing between clocks lies inside the partition. Each partition pin is
therefore synchronous to ``fclk`` (the side facing the top), to its own lclk
(the PHY side), or is a clock, reset or scan pin. ``EPOCHS`` (planned at 16, accepted
range 8 to 24, set to 8 from the first synthesis) is the sizing parameter, and
changing it changes the top only.

Data flow
---------

A write passes through the top on ``fclk`` and through one partition, where it
crosses to the channel's lclk and leaves as flits. A release joins a fence
epoch, and the epoch sends one marker down every channel behind the writes it
covers. The epoch is acknowledged when all four markers have come back from the
remote die.

Top units, all on the gated ``fclk`` branch except the register slave and the
clock control:

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Job
   * - ``u_ingest``
     - ``wfm_ingest``
     - Registers the fabric beat, hashes the line address to a channel, takes a pool entry from the free list and raises the channel's ``lclk_wake``.
   * - ``u_pool``
     - ``wfm_pool``
     - 256 entries in 12 macros (two banks of 128 rows by six 64-bit slices), one ordered list per channel, and the free list.
   * - ``u_dispatch``
     - ``wfm_dispatch``
     - Reads the head of one ready channel per cycle, round robin, and sends the entry with its marker lane to that partition through the repeater registers in ``g_rep[c]``.
   * - ``u_release``
     - ``wfm_release``
     - Takes releases into the open epoch's 64-bit unit mask, holds a repeated unit, closes the epoch and queues one marker per channel.
   * - ``u_retire``
     - ``wfm_retire``
     - Counts marker returns per channel and retires the oldest epoch once all four have returned.
   * - ``u_regs``
     - ``wfm_regs``
     - AHB-Lite slave on the free-running branch, with the top's registers.
   * - ``u_clk_ctrl``
     - ``wfm_clk_ctrl``
     - Test clock mux, free and gated ``fclk`` branches, root gate enable, reset synchronizers.

Partition units:

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Job
   * - ``u_xfifo``
     - ``wfm_xfifo``
     - ``fclk`` write, lclk read
     - 64 words of 384 bits in six two-clock macros (``g_slice[0..5]``), Gray pointers, registered credit ``in_ready``.
   * - ``u_framer``
     - ``wfm_framer``
     - lclk
     - Packs writes into flits, sets marker flags, sends SYNC and marker-only flits, computes the CRC.
   * - ``u_marker_count``
     - ``wfm_marker_count``
     - lclk, read on ``fclk``
     - Markers sent and acked. Only the acked counter crosses to ``fclk``, in Gray code, and leaves as ``mk_return``.
   * - ``u_ack_rx``
     - ``wfm_ack_rx``
     - muxed lclk
     - Registers the ack word, checks its generation and turns the count into new acks.
   * - ``u_lclk_mux``
     - ``wfm_lclk_mux``
     - ``lclk_hi``, ``lclk_lo``
     - Root gates of both PHY clocks, the glitch-free mux and the rate switch sequence.
   * - register block
     - partition's own
     - ``fclk``
     - ``CHRATE``, ``CHSTAT`` and the channel counters, the reset handshake and the drain.

SRAMs, clock gates, clock muxes and synchronizers sit behind wrappers
(``wfm_sram_2p_128x64``, ``wfm_sram_2c_64x64``, ``wfm_icg``, ``wfm_clk_mux2``,
``wfm_clk_or3``, ``wfm_sync``, ``wfm_reset_sync``). The kit ships no usable
simulation model for the macros, so the project writes its own.

Pool lists
~~~~~~~~~~

Each channel keeps its writes in a linked list in the pool. An entry holds the
336-bit write and an 8-bit link, 344 of its 384 bits. Appending to a linked list
normally writes the old tail's link as well as the new entry, which one write
port cannot do in one cycle. Each channel therefore holds one empty,
pre-allocated entry as its tail. A write fills that entry and stores, in the
same row write, the index of a freshly allocated entry as its link. The fresh
entry becomes the new tail. Four entries are held in this way, so 252 are
usable for data, and ``wr_ready`` falls while fewer than 8 are free.

Dispatch reads the head entry, follows its link and returns the index to the
free list. A read at the edge that writes the same row returns the old row, so
dispatch reads an entry no earlier than the cycle after its write. The free
list is a FIFO of 256 8-bit indices in flops. If the strip above the partitions
turns out short, it can become a 256-bit bitmap with a find-first search, which
saves about 1,800 flops.

Markers
~~~~~~~

A marker is never stored in the pool and never takes a dispatch slot or a whole
flit. When an epoch closes, each channel's marker queue takes the number of
writes accepted to that channel so far. The epoch index follows from the
queue position. Dispatch raises the channel's marker lane
(``in_marker_valid``, ``in_marker_epoch``) once its dispatched write count has
reached the queued count. That is in the cycle of the last covered write or
later, and a marker beside a beat follows that beat. Counts are 9 bits wide,
which is enough because at most 252 writes of one channel can be waiting.

In the partition the marker takes spare bits of the FIFO word of its write, or
a marker-only word when no beat goes with it. A FIFO word is the 336-bit beat,
the marker valid bit and epoch, and a marker-only flag, 343 of 384 bits. The
framer sets the marker flag in the header of the flit in which the covered
write ends, and sends a marker-only flit only when no data flit is ready. While
writes flow, markers cost no link bandwidth.

Marker returns reach the top as a per-cycle increment (``mk_return``, 0 to 3)
from each partition. ``u_retire`` keeps, per channel, the epoch index of the
next marker to return, and sets that epoch's returned bit for the channel on
each increment. ``mk_flush`` sets all outstanding bits of the channel at once
after a channel reset.

Acked count crossing
~~~~~~~~~~~~~~~~~~~~

The ack word carries the remote's cumulative marker count. ``u_ack_rx`` takes
the difference from the last count it saw, modulo 65536, and limits it so that
acked never exceeds sent. That gives a target. A local acked counter steps
towards the target by at most one per lclk cycle, and only this counter crosses
to ``fclk``, as the 5-bit Gray code ``u_marker_count.acked_gray_q``. One lclk
edge then changes at most one bit of the crossing bus, so the ``fclk`` side
never reads a false count, however far the remote's count jumps. The ``fclk``
side converts the synchronized value to binary and subtracts the previous value
to give ``mk_return``. Since ``fclk`` is faster than either lclk, the difference
per ``fclk`` cycle is at most 2, well inside the 5-bit range.

Flits
~~~~~

A flit is 256 bits: the 16-bit header, a 224-bit payload and a CRC-16 over the
other 240 bits. Two 336-bit writes fill three flits, so the framer alternates
two phases. An empty FIFO at the half boundary pads the middle flit, so a lone
write is never held back. Padding happens only when the FIFO is empty, so it
costs no throughput when the link is behind.

Retire loop
~~~~~~~~~~~

The epoch table holds ``EPOCHS`` entries of a 64-bit unit mask and four
returned bits. In one ``fclk`` cycle, with no pipelining, ``u_retire`` selects
the head epoch's four returned bits, ANDs them, and on a match advances the
head, clears the bits and the mask, and registers ``ack_valid`` and
``ack_units``. Returns for later epochs set their bits in the same cycle. At
most one epoch retires per cycle. This is the one path that must close in a
single cycle by construction, and it is kept local to ``u_retire``.

Sizes
-----

The areas below come from the register inventory. Each flop counts as a scan
flop (``SDFHx1``, 1.35 x 0.27 = 0.3645 um2), and every other cell of the planned
count at 0.09 um2. Macro areas are the LEF outlines: 8.36 x 28.0 = 234 um2 for
``fakeregfile_64x64`` and 8.36 x 33.6 = 281 um2 for ``fakeregfile_128x64``.
These figures are replaced by the counts of the first synthesis.

Partition inventory
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Registers
     - Clock
     - Flops
   * - Input register (beat 336, valid, marker valid, epoch 5)
     - ``fclk``
     - 343
   * - Write pointer, binary and ``wr_gray_q``, and read pointer synchronizer (4 x 7)
     - ``fclk``
     - 28
   * - Occupancy and ``in_ready``
     - ``fclk``
     - 8
   * - Acked count synchronizer (2 x 5), previous count, ``mk_return``, ``mk_flush``, outstanding count
     - ``fclk``
     - 23
   * - Channel registers (``CHRATE``, ``CHSTAT``, three 32-bit counters, read data, ``reg_ready``)
     - ``fclk``
     - 136
   * - Reset handshake, drain counter, status synchronizers
     - ``fclk``
     - 18
   * - Read address and its Gray copy, words-sent count, committed read pointer and ``rd_gray_q``, and write pointer synchronizer (2 x 7)
     - lclk
     - 49
   * - Framer staging (one write and its marker)
     - lclk
     - 342
   * - Flit build register (header and payload, the CRC's input)
     - lclk
     - 240
   * - Flit output register (data, ``phy_tx_valid``, ``phy_tx_half``)
     - lclk
     - 258
   * - Framer state (sequence, phase, generation, SYNC wait, kind)
     - lclk
     - 12
   * - Marker counters (sent, acked, last received count, 16 each, and ``acked_gray_q``)
     - lclk
     - 53
   * - Ack register (32 and valid)
     - lclk
     - 33
   * - Rate switch sequence and reset handshake
     - lclk
     - 13
   * - Select flops ``sel_hi_q`` and ``sel_lo_q``, root gate enables, wake synchronizers
     - raw ``lclk_hi``, ``lclk_lo``
     - 8
   * - Total
     -
     - 1,564

Top inventory
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Registers
     - Unit
     - Flops
   * - Port register (beat 336 and valid)
     - ingest
     - 337
   * - Write stage register (beat, channel, entry, link, valid)
     - ingest
     - 355
   * - Accepted write counts (4 x 9) and ``wr_ready``
     - ingest
     - 37
   * - Free list (256 x 8), pointers and count
     - pool
     - 2,075
   * - List heads, tails and lengths (4 x 25)
     - pool
     - 100
   * - Read register (entry 344, valid, channel)
     - pool
     - 347
   * - Repeaters (4 x (336 + valid + marker valid + epoch 5))
     - dispatch
     - 1,372
   * - Dispatched counts, credit, round robin, marker pointers
     - dispatch
     - 76
   * - Release input register, open epoch mask, ``rel_ready``
     - release
     - 72
   * - Marker queues (4 x ``EPOCHS`` x 9)
     - release
     - 576
   * - Epoch table (``EPOCHS`` x (64 + 4))
     - retire
     - 1,088
   * - Head, tail and count, return pointers (4 x 5), ack register (65)
     - retire
     - 100
   * - AHB address phase, read data, ``hreadyout``, ``CTRL``, three 32-bit counters
     - registers
     - 150
   * - Root gate enable, wake
     - clock control
     - 12
   * - Total
     -
     - 6,697

The reset synchronizers use asynchronous flops that are not scan flops. They are
left out of the inventory because there are only a few of them.

Outlines
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Flops
     - Cells (um2)
     - Macros (um2)
     - Total at 54% (um2)
     - Outline
   * - Partition
     - 1,564
     - 1,564 x 0.3645 + 19,436 x 0.09 = 2,319
     - 6 x 234 = 1,405
     - 6,896
     - 48 x 144 um (6,912 um2, 53.9%)
   * - Top
     - 6,697
     - 6,697 x 0.3645 + 10,303 x 0.09 = 3,368
     - 12 x 281 = 3,371
     - 12,480
     - die minus partitions (12,737 um2, 52.9%)
   * - Die
     -
     -
     -
     - 40,128
     - 205 x 197 um (40,385 um2)

The die is 205 um wide: four partitions of 48 um, three channels of 3 um
between them and 2 um at each side. It is 197 um high: the 144 um partition
row and a 53 um strip above it. The top's share is the strip (205 x 53 =
10,865 um2) and the channels beside the partitions (13 x 144 = 1,872 um2).
Channel area counts against the top's utilization, which is why the channels
are narrow.

Measured counts
~~~~~~~~~~~~~~~

This table is filled from the flow's synthesis of the RTL at freeze and
replaces the inventory above. The outline joins the locked limits at RTL
freeze, from these areas at 54%.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Cell area (um2)
     - Macro area (um2)
     - Outline at 54%
     - Run
   * - ``wfm_channel``
     - 8,015
     - 1,920
     - 1,313.0
     - 1,404.5
     - core 40.986 x 122.850 um, die 43.146 x 125.010 um
     - RTL freeze (record *RTL freeze*)
   * - ``bosten_wfm``
     - 22,307
     - 6,068
     - 3,646.0
     - 3,370.8
     - core 181.926 x 190.080 um, die 184.086 x 192.240 um with the four partitions
     - RTL freeze (record *RTL freeze*)

Since synthesis maps the top's register arrays word by word (so that flops
keep their RTL names), the top measures 22,986 cells and 3,693.2 um2, and its
die grows by two rows to 184.086 x 192.780 um (run top-7); the RTL is
unchanged.

Cells are those of the flow's synthesis at the slow corner, before scan
replacement. Cell area counts every flop that scan replaces at the size of
``SDFHx1``. The top's channels between partitions are 3.078 um, because each
partition's origin stands on a multiple of 0.144 um across and 0.048 um up, so
that its M3, M4 and M5 pins meet the top's tracks. The partition came out at a
third of its 21,000-cell estimate, and
the top at 22,307 cells against 17,000 with ``EPOCHS`` set to 8, the value
nearest the estimate. Neither was padded or cut, so these measured counts
replace the planned sizes: about 8,000 cells for the partition, 22,300 for the
top, and about 54,400 synthesized cells for the whole design.
The top's excess is mainly the 256 x 8 free-list FIFO in flops and the four
336-bit repeater registers.

Latency and throughput
----------------------

Write latency
~~~~~~~~~~~~~

The limit is 9 ``fclk`` plus 8 lclk cycles, from the ``fclk`` edge at which the
write is accepted to the lclk edge at which its last flit is driven on the
port. That is 9 x 0.9434 + 8 x 1.0 = 16.49 ns at full rate and
9 x 0.9434 + 8 x 2.0 = 24.49 ns at half rate.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - Port register, hash and allocate, pool write
     - 3 ``fclk``
   * - Dispatch read, read register at the pool, repeater register above the partition
     - 3 ``fclk``
   * - Partition input register, FIFO write, ``wr_gray_q``
     - 3 ``fclk``
   * - Crossing phase
     - up to 1 lclk
   * - Two-stage synchronizer of the write pointer
     - 2 lclk
   * - FIFO read edge
     - 1 lclk
   * - Framer staging register
     - 1 lclk
   * - Flit build register
     - 1 lclk
   * - First flit on the output register, CRC in front of it
     - 1 lclk
   * - Middle flit, which ends a lone write
     - 1 lclk
   * - Total
     - 9 ``fclk`` + 8 lclk

The clocks may be gated when the write arrives. Latency counts from acceptance,
so the wake of the ``fclk`` root gate lies outside it. Ingest raises
``lclk_wake`` about one ``fclk`` cycle after acceptance. The path from
``lclk_wake`` to the first gated lclk edge is at most 4 lclk cycles (crossing
phase, synchronizer, gate enable register). At full rate the tree then runs at
about 4.9 ns, well before the pointer is stable at 8.49 ns. At half rate it
runs by about 8.9 ns, which falls inside the crossing phase cycle that the
budget already holds (the first edge after 8.49 ns may come as late as
10.49 ns). A bypass around the pool for an empty list is allowed if a stage
turns out short.

Fence loop
~~~~~~~~~~

The marker round trip is 128 ns, from an epoch's close to its ``ack_valid``. At
full rate it is shared as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - Budget (ns)
   * - Close to the marker's flit on the port, at most the write latency
     - 16.49
   * - Flit on the port to the ack word on ``phy<c>_rx_ack`` (remote die)
     - 100.0
   * - Ack word to ``ack_valid``
     - 11.5
   * - Total
     - 127.99

The return path at full rate is 4 lclk and 6 ``fclk``, or 9.66 ns:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - Ack register, target register, acked counter step, ``acked_gray_q``
     - 4 lclk
   * - Crossing phase and two-stage synchronizer
     - 3 ``fclk``
   * - Gray to binary, subtract, ``mk_return`` register
     - 1 ``fclk``
   * - Returned bit set in the epoch table
     - 1 ``fclk``
   * - Retire and ``ack_valid`` register
     - 1 ``fclk``

The 1.84 ns left covers a repeater on ``mk_return`` if placement needs one, and
a lag of one step when two markers of a channel are acked in one ack word.

With ``EPOCHS`` epochs in flight, one release retires every 128 / ``EPOCHS``
ns: 8 ns (8.48 ``fclk`` cycles) at 16 and 16 ns at 8, the value in use.
Releases of other units that arrive meanwhile join the open epoch, so the
release port still takes one release per cycle. At half rate the loop grows to
about 24.49 + 100 + 13.66 = 138.2 ns. That figure is reported and not held to
the goal.

Link load
~~~~~~~~~

One write per ``fclk`` cycle is 1.06 writes/ns, spread over four channels, so
0.265 writes/ns per channel. A write is 1.5 flits, so a channel carries
0.40 flits/ns. That is 40% of a channel at full rate (1 flit/ns) and 80% at half
rate (0.5 flit/ns).

The crossing FIFO holds 64 words. The credit loop (dispatch pipeline, the
8 words that can follow a falling ``in_ready``, the pointer crossing and back)
is about 15 words at half rate, so the FIFO can take a burst to one channel
while the pool holds the rest. The FIFO keeps room for those 8 words, but the
link reset's drain takes only 6, so the interface allows 6. The top's
repeater sends at most 4.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock (SDC name)
     - Level
     - Period (ns)
     - Setup / hold uncertainty (ps)
     - Modes
   * - ``fclk``
     - both
     - 0.9434
     - 28.3 / 8
     - full, half
   * - ``lclk_hi0`` to ``lclk_hi3`` (partition ``lclk_hi``)
     - both
     - 1.000
     - 30 / 8
     - full, half
   * - ``lclk_lo0`` to ``lclk_lo3`` (partition ``lclk_lo``)
     - both
     - 2.000
     - 60 / 8
     - full, half
   * - ``scan_clk``
     - both
     - 10.000
     - 300 / 8
     - shift

``lclk_hi<c>`` and ``lclk_lo<c>`` are asynchronous to ``fclk`` and to the other
channels. ``lclk_lo<c>`` comes from the same PHY PLL as ``lclk_hi<c>`` and is
related 2:1 to it.

Clock structure
~~~~~~~~~~~~~~~

``fclk`` enters on the top edge and passes the test mux
``u_clk_ctrl.u_test_mux`` (``scan_clk`` when ``test_mode`` is high). It then
splits into two branches built from the same cells:

* The free-running branch, from ``u_free_gate`` with its enable tied high,
  clocks the AHB slave, the wake logic and the reset synchronizers.
* The gated branch, from ``u_root_gate``, clocks everything else, including
  the pool macros and the four partitions' ``fclk`` pins.

The free branch is balanced to the gated branch's mean latency within 20 ps at
SS and FF, because its registers face both the AHB ports and the gated logic.
The tree builder's own delay buffers on the gated branch are trimmed after the
tree is built. A buffer goes where the registers below it lie more than 15 ps
after the gated registers' mean, as long as they stay no more than 60 ps
before it (late arrival at SS on the tree stage's estimates). A buffer with a
partition's ``fclk`` pin or an SRAM clock below it stays. The tree stage
rebuilds the register branch's chain, moves the SRAM clocks, trims, and only
then balances the free branch and repairs setup and hold, and the shift
session sizes the ``scan_clk`` chains last. Across the hierarchy the fclk
skew must stay within 100 ps, and each partition's SRAM clocks take ``fclk``
about 145 ps after its ``fclk`` pin, earlier than any register at the top.

Inside each partition, ``lclk_hi`` and ``lclk_lo`` each pass their own root gate
(``u_lclk_mux.u_gate_hi``, ``u_gate_lo``) and then a select gate (``u_mux_hi``,
``u_mux_lo``) whose enable comes from the select flop on that clock's raw tree
(``sel_hi_q``, ``sel_lo_q``). ``scan_clk`` passes ``u_mux_scan``, enabled by
``test_mode``. The OR cell ``u_clk_or`` combines the three gate outputs and is
the root of the muxed lclk tree. The test clock is folded into the mux in this
way to avoid a separate test mux stage, which the insertion cap does not leave
room for.

Only the mux control (select flops and root gate enables) and the wake
synchronizers run on the raw PHY clocks. The ack register in ``u_ack_rx`` is on
the muxed tree, so it always samples on the clock of the rate in use.

The root gates use ``scan_en`` as their test enable. The select gates must not,
because in shift mode ``scan_en`` would open a deselected PHY clock into the OR
cell. Their test enable is held low, and ``test_mode`` forces ``u_mux_hi`` and
``u_mux_lo`` off.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``u_mux_hi`` ENA
     - ``u_mux_lo`` ENA
     - PHY ports timed on
   * - ``full``
     - 0
     - 0
     - 1
     - 0
     - ``lclk_hi<c>``
   * - ``half``
     - 0
     - 0
     - 0
     - 1
     - ``lclk_lo<c>``
   * - ``shift``
     - 1
     - 1
     - 0
     - 0
     - ``scan_clk`` only

The modes are set by case analysis on these pins. No generated clock is created
on the mux output, because both PHY clocks are defined at the partition's
ports and the case analysis leaves only one of them on the tree.

Insertion and skew
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Part
     - Planned (ps)
     - Limit (ps)
   * - lclk
     - Root gate, select gate and OR cell
     - 150
     -
   * - lclk
     - Tree from ``u_clk_or`` to every sink
     - 230
     -
   * - lclk
     - Port to sink, through the mux
     - 380
     - 420
   * - ``fclk``
     - Port to the partition pin (test mux, root gate, top tree)
     - 300
     -
   * - ``fclk``
     - Partition pin to sink
     - 250
     -
   * - ``fclk``
     - Port to any sink, partition sinks included
     - 550
     - 600

At SS these caps close only with LVT clock cells, which are also the flops'
flavour. The skew limits are 80 ps per clock inside a partition and 100 ps for
``fclk`` across the hierarchy, measured flat. The top's clock tree balances each
partition ``fclk`` pin against the partition's own inside insertion, which is
the same for all four.

Shift clocking between the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In shift, ``scan_clk`` reaches each partition on two pins. The top's test mux
sends it down the ``fclk`` tree to the partition's ``fclk`` pin, and a
distribution of its own takes it to the partition's ``scan_clk`` pin, from
which it enters the lclk tree through ``u_mux_scan``. The partition's shift
constraints define ``scan_clk`` on both pins at once, so its own timing
assumes that the two arrive together.

The crossing exceptions of the next section apply in ``full`` and ``half``
only. In shift both trees carry ``scan_clk``, so the Gray pointers and the
other synchronizer inputs are single-clock paths whose hold is checked. The
capture cycle after a shift uses the same paths on the same trees, which is
why these checks stay. A mismatch between the two pins goes straight into
their hold.

The top therefore delivers ``scan_clk`` to each ``scan_clk`` pin as late as to
the ``fclk`` pin beside it:

* A BUFx12 beside the port on the left edge buffers ``scan_clk`` and drives the
  test mux and four branches.
* Each branch ends in a BUFx12 leaf in the strip's lowest row, above its
  partition's ``scan_clk`` pin (at the core's left edge for ``u_chan0``). The
  leaf drives the wire down the channel to the pin, about 97 um. The channels
  hold no rows, so no buffer of the branch can stand lower.
* A chain of BUFx8 cells ahead of each leaf, in the strip, makes up the rest.
  Its length is chosen so that the ``scan_clk`` pin comes closest to 5 ps
  before the ``fclk`` pin at FF (``WFM_SCAN_PIN_LEAD``). The leaf's wire does
  not scale with the corners as the ``fclk`` tree's buffers do, so the
  ``scan_clk`` pin is then about 25 ps earlier than the ``fclk`` pin at SS.

Every cell of a branch is timed where it is placed. On run top-16 the branches
still had repeaters in the channels, which legalization moved to the nearest
rows, and the gap to ``u_chan0`` that the tree stage had matched within 2 ps
grew to about 74 ps after routing. On run top-17 the chains were matched on
the mean of both corners, which left the ``scan_clk`` pins of ``u_chan2`` and
``u_chan3`` 9.9 and 8.1 ps late at FF after routing, and flat shift hold
missed by 4.4 and 2.9 ps inside them, while ``u_chan0``, 19.7 ps early, lost
2.1 ps. A ``scan_clk`` pin later than its ``fclk`` pin costs hold on the
crossings from the ``fclk`` tree into the lclk tree, which is why the chains
now aim early at FF.

The tolerance is 15 ps (``WFM_SCAN_PIN_TOLERANCE``), one BUFx8 step of about
17 ps split both ways plus some spread. The tree stage stops if any
partition's gap at FF lies more than the tolerance from the aim, or its gap at
SS lies outside -45 ps (the tolerance and the derate allowance below) to
+15 ps. Flat timing sees more
than the gap. About 300 ps of each pin's delivery is not shared with the other,
and the 5% derates, early on one and late on the other, add up to 30 ps at SS.
The partition's shift hold repair covers both, in a session of the flow only.
After its usual pass, it repairs hold twice more with ``scan_clk`` moved on its
``scan_clk`` pin by the tolerance plus the derate allowance, early and then
late, so that only the paths between the two trees
gain that margin. Ports take no hold check in those two passes, since their
budgets count from the registers' mean arrival, which the moved pin drags
along. The partition's own sign-off still clocks both pins together. The
tolerance and the derate allowance (``WFM_SCAN_PIN_DERATE``) stand with the
shift hold margin in the flow's shared settings.

Shift port budgets
~~~~~~~~~~~~~~~~~~

Inputs are applied by a tester against the clock that the registers see.
Outputs that leave the die during shift are sampled at the die's edge. The
specification's limits give every top port the registers' mean arrival as its
reference, so the top keeps it in shift, and the top drives each partition's
``scan_clk`` pin as late as its ``fclk`` pin, so that those outputs change no
earlier than the top's own registers do. The partition counts them from its own
``scan_clk`` pin:

.. list-table::
   :header-rows: 1

   * - Ports
     - Top (ps)
     - Partition (ps)
   * - PHY transmit, ``scan_out``
     - 0 to 2000 from the registers' mean arrival
     - 0 to 2000 (PHY), 0 to 3000 (``scan_out``) from the partition's ``scan_clk`` pin
   * - ``scan_in``
     - 0 to 2000 from the registers' mean arrival
     - 0 to 3000 from the registers' mean arrival
   * - every other port
     - 0 to 2000 from the registers' mean arrival
     - 0 to 2000 from the registers' mean arrival

At the partition the reference is its own ``scan_clk`` pin, which the top
drives later than the die's port by its delivery, so the partition's output
hold is the stricter of the two. The partition keeps 1000 ps more on its scan
ports for the route across the strip.

Resets and crossings
--------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Release
   * - ``fclk_rst_n``
     - ``fclk`` (both branches) and AHB ``HRESETn``
     - Asserted asynchronously, released through ``u_rst_sync_*`` in each branch
   * - ``lclk_rst_n0`` to ``lclk_rst_n3`` (partition ``lclk_rst_n``)
     - Link side of channel c
     - Asserted asynchronously, released through the partition's reset synchronizers, and held for clock control in ``u_clk_ctrl.g_link_rst``

ASAP7 has no scan flop with an asynchronous reset, so functional registers use
a synchronous reset and only ``wfm_reset_sync`` uses asynchronous flops. Each
reset may assert alone at any time. The partition's ``chan_busy`` leaves a
flop, so a link reset reaches the top's sleep decision only at ``fclk`` edges.
Clock control takes each link reset through a reset synchronizer on the
free-running branch and then a two-stage ``wfm_sync``, so the sleep decision
sees no asynchronous edge. A link reset shorter than an ``fclk`` cycle, which
the interface does not ask for, is held until that branch has seen it, so the
root gate still opens for it. The
outcome of each reset at the ports is given in *Bosten-WFM interface*, sections
*Outcomes when requests meet* and *Generation and SYNC*. Inside the partition a
link reset runs in this order:

1. The lclk side enters reset, and its request reaches the ``fclk`` side
   through the reset handshake.
2. The ``fclk`` side drives ``in_ready`` low and takes the words that arrive in
   the 6 cycles after ``in_ready`` falls, so that nothing that has left the
   pool is dropped.
3. The ``fclk`` side of the crossings resets (FIFO write side, marker
   counters) and ``mk_flush`` pulses once. ``CHSTAT.LOST`` is set if the FIFO
   or the framer held a word or a marker was outstanding. A word counts as
   held until the flit that ends it has left the port.
4. Both sides leave reset together through the handshake. The generation
   flips unless a SYNC echo is still pending, one SYNC flit goes out, and
   all other flits wait for the echo.
5. ``in_ready`` rises again, and the writes that the pool kept are sent.

The root gates hold their enables on while their own domain or the other side
of any crossing they serve is in reset, and for the synchronizer depth after.
Each enable flop resets to on. Before a gate closes, the ready outputs behind
it are low for one cycle, and they rise again only once the gate runs.

The AHB slave clears its address-phase valid bit and holds ``hreadyout`` high
while the ``fclk_rst_n`` port itself is low, with the raw port as a synchronous
input term. The address-phase register has no reset.

Every clock crossing lies inside the partition:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Form
   * - FIFO write pointer ``wr_gray_q``
     - ``fclk`` to lclk
     - 7-bit Gray, two-stage ``wfm_sync``
   * - FIFO read pointer ``rd_gray_q``
     - lclk to ``fclk``
     - 7-bit Gray, two-stage ``wfm_sync``
   * - Marker acked count ``acked_gray_q``
     - lclk to ``fclk``
     - 5-bit Gray, one step per lclk cycle
   * - ``CHRATE.HALF``
     - ``fclk`` to both raw PHY clocks
     - Level, ``wfm_sync``
   * - ``lclk_wake``
     - ``fclk`` to lclk
     - Level, ``wfm_sync``
   * - Status (rate in use, switch in progress, link reset, SYNC wait, generation)
     - lclk to ``fclk``
     - Levels, ``wfm_sync``
   * - Reset request and acknowledge
     - both ways
     - Levels between the reset synchronizers

Every crossing path and asynchronous input is bounded by ``set_max_delay``
0.9 ns with ``-ignore_clock_latency``, and its hold check is removed with
``set_false_path -hold``. The bound keeps each path inside one period of the
receiving clock. The bits of each Gray bus must also arrive within 400 ps of one
another. The FIFO data needs no constraint of its own, because the pointers
allow a read only after the write's pointer has crossed. A change-gated
synchronizer and a delayed clock enable after reset, as described in the
reference document on low-power clock domain crossing architectures, may be
used on the control crossings. Its phase-selected two-register FIFO assumes
related clocks and is not used.

Rate switch
~~~~~~~~~~~

A write to ``CHRATE`` is synchronized into the lclk side. The framer finishes
the flit in hand and drives ``phy_tx_valid`` low, then the glitch-free mux
deselects the old clock and selects the new one. ``phy_tx_half`` is a
registered output on the muxed tree, so it changes at the first edge of the new
clock. The framer keeps its state across the switch. Traffic must resume within
64 cycles of ``lclk_hi`` (64 ns) of the request reaching the lclk side. The sequence takes about
ten cycles of the slower clock (synchronizer, last flit, deselect and select
through the two select flops), so the limit leaves a wide margin.

Floorplan
---------

Die
~~~

The four partitions sit in a row along the bottom edge, ``u_chan0`` on the left,
so that each one's PHY pins lie right above the die's PHY ports. The channels
between partitions are plain and 2 to 4 um wide, never over 12 um. The top
logic and the pool fill the strip above.

Under the partitions lies a band of seven rows, 1.89 um tall, that holds one
buffer for every PHY port, since a port must not meet the partition's pin
directly. The core starts 0.27 um above the die's bottom edge, and the
partitions stand 0.3 um above the band, at y = 2.496 um. Seven rows are needed
because a partition's PHY pins stand up to 34 to a 1.35 um stretch of its edge,
and a buffer is 0.27 um wide. The die keeps its size, and the strip loses the
band's height.

Top strip
~~~~~~~~~

From the top edge down, the strip holds ingest, the pool and the dispatch
repeaters:

* Ingest sits under the fabric ports on the top edge. The release collector
  and retire sit beside it, near the release and ack ports.
* The fabric ports take the top edge's left three fifths and the release and
  ack ports its right third, with ``fclk`` in its middle third; the AHB and
  test ports take the left edge beside the strip. Each group fills slots of
  about 5 um in name order, so that the units behind the ports spread along
  the strip (``flow/bosten_wfm/pins.tcl``).
* The pool is six facing pairs of macros in one row. Each pair is one bank-0
  and one bank-1 macro of the same slice, the bank-0 macro mirrored about the y
  axis so that both pin edges face a shared channel of about 10 um. The
  slice's write data, bank mux and read register sit in that channel. A pair is
  8.36 + 10 + 8.36 = 26.7 um wide. The six pairs stand side by side against
  the right edge (160.3 um), so that the rest of the width is one column of
  rows about 21.6 um wide at the left end, beside the AHB and test ports, and
  not five gaps that the row halos would close. The row is 33.6 um high, which
  leaves about 19 um of the strip for ingest, release, retire and the
  repeaters.
* The repeaters ``u_dispatch.g_rep[c]`` sit right above ``u_chan<c>``. The
  336-bit read bus crosses the die in a full cycle, and each copy has a short
  last hop into its partition.
* The AHB slave is at the left end, beside the left edge pins.

Partition
~~~~~~~~~

The partition is 48 x 144 um. The six FIFO macros stand in two columns of three
along its left and right edges, in the upper part. The macro pins are on the
macro's left edge on M4, so the right column is placed in its normal
orientation and the left column is mirrored about the y axis, and both pin
edges face the central channel (48 - 2 x 8.36 = 31.3 um wide). That channel
holds the input register and the FIFO write and read logic. The three macros
of a column with gaps take about 88 um, and the bottom 50 um hold the framer and
the ack path next to the PHY pins.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Pins
   * - Top
     - top
     - Fabric ingest, release and ack, ``fclk`` and ``fclk_rst_n`` near the middle
   * - Top
     - left
     - AHB-Lite, ``test_mode``, ``scan_en``, ``scan_clk``, ``scan_in``, ``scan_out``
   * - Top
     - bottom
     - PHY ports of channel c, ``lclk_hi<c>``, ``lclk_lo<c>``, ``lclk_rst_n<c>``, each under ``u_chan<c>``
   * - Partition
     - top
     - ``in_*``, ``in_ready``, ``mk_return``, ``mk_flush``, ``lclk_wake``, ``chan_busy``, register bus, ``fclk``, ``fclk_rst_n``
   * - Partition
     - left
     - ``test_mode``, ``scan_en``, ``scan_clk``, ``scan_in``, ``scan_out``, below the FIFO column
   * - Partition
     - bottom
     - PHY ports, ``lclk_hi``, ``lclk_lo``, ``lclk_rst_n``

The partition's top edge carries about 430 pins. At a pitch of four tracks
they have room for about 580 on its 48 um (333 on M3 at 0.144 um and 250 on M5
at 0.192 um). The bottom edge carries 294.

Port cells
~~~~~~~~~~

A timing view gives each pin one lumped capacitance and scalar arcs, so it
can only stand for a port whose net is short and ends on one cell. At both
levels every data port's net therefore joins its pin to exactly one cell in
the rows next to the pin. An input gets a ``BUFx2`` port buffer, and hold delay
and fanout buffering go behind it. An output is driven by its output buffer,
or by a tie cell where the RTL ties it. The clock ports (``fclk``, ``scan_clk``
and the lclk inputs) feed their trees and are left out, and an input that no
cell reads (45 in the partition, 23 at the top, mainly unused AHB attribute
bits and the upper bits of ``reg_wdata`` and ``phy_rx_ack``) has no cell.

``flow/common/port_cells.tcl`` places the cells after global placement in the
partition and after the band buffers at the top. Each goes to the free site
nearest its pin, fixed, and the cell and the port's net are kept from repair.
The partition's top edge is the densest, with 421 pins on 20.2 um. Its
buffers need six rows, so a cell can stand up to about 4.3 um from its pin
(1.08 um of core margin, the rows, and the sideways step). The floorplan and
scan rule check allows 5.0 um (``WFM_PORT_CELL_REACH``) and one cell pin on
every such net. It runs on the partition's global placement in CI and on both
levels' final databases in ``make checks``.

Slew margin
~~~~~~~~~~~

The specification allows 320 ps of transition on every signal pin. Repair
reads the slew from estimated wires, and routing then lengthens the nets, so
each repair must aim under the limit by what extraction adds to its estimate.
On release 1.0's databases, extraction read the slews at SS higher than the
flow's estimates by these amounts (pins of 200 ps or more extracted):

.. list-table::
   :header-rows: 1

   * - Estimate
     - Partition, 95th / 99th percentile
     - Top, 95th / 99th percentile
   * - Placement (repair after global placement)
     - 124.0 / 124.9 ps
     - 116.8 / 136.1 ps
   * - Global route (the partition's last repair)
     - 73.5 / 76.8 ps
     - 60.5 / 76.9 ps
   * - The top's ECO extraction
     - no ECO
     - 0.0 ps, the same extraction as sign-off's

The partition's last repair runs on global-route estimates, so it aims
77 ps under the limit, at 240 ps (``SLEW_MARGIN`` of 25%). The top's last
repair of slew is its ECO on the routed database, whose extraction equals
sign-off's. Its slew rounds aim at 300 ps (``WFM_ECO_SLEW_TARGET``) and run
again after the hold swaps, since a slower flavour softens the edges it
drives. The 20 ps cover the delay cells that the ECO's hold step adds after
the rounds, each loading its net with one more input. The top's repair after
placement keeps its 20% margin (256 ps). A margin that covers the 130 ps by
which placement estimates fall short would aim at about 190 ps on every net of
the crowded strip, and the ECO reads the real figure anyway.

The ECO swaps flavours only, so a net whose driver is already in SL has no
repair left after routing. Release-3's third sign-off pass failed on such a
net (``u_pool/net4760``, 68 loads, 368.6 ps at FF, 173.6 ps by the placement
estimate). The top therefore also repairs slew before its global route, on
the parasitics of trial global routes (flow/bosten_wfm/grt_layers.tcl). On
pass 3's nets read at 150 ps or more at sign-off (708 nets, SS and FF, the
ECO's swaps included), extraction exceeded that estimate by 58.5 / 71.8 ps at
the 95th / 99th percentile (64.6 / 78.5 ps on the 293 nets of 200 ps or
more), and by a ratio of 1.31 / 1.39 (1.61 at most, on a port cell's single
load). The repair aims at 320 / 1.39 = 230 ps (``WFM_ROUTE_SLEW_TARGET``), a
margin of 90 ps, so that it covers the 99th percentile both as a ratio and as
a difference. Hold buffers keep their cells in this repair.

The partition's timing views give their input pins the kit's 320 ps limit.
``write_timing_model`` writes none, so release 1.0's top left 60 partition
input pins between 320 and 432 ps that neither repair nor sign-off checked
(mainly ``reg_wdata`` into ``u_chan2`` and ``u_chan3``).

Routing layers
~~~~~~~~~~~~~~

The partitions route on M1 to M5, with signal pins on M3 and M5 and power
straps on M5. The top routes on M1 to M7 and crosses the partitions on M6 and
M7. The top's grid joins each partition's M5 straps from M6.

At both levels the grid drops from the M5 straps to the M2 rails through via
stacks whose M3 pad is drawn 40 nm high (``flow/common/pdn_pads.tcl``). A
signal wire on the next M3 track passes 21 nm from the pad, which is legal
beside a long edge (M3.S.1, 18 nm) but not beside an end of 36 nm or less
(M3.S.2, 25 nm), and the stacks alone give pads 28 to 34 nm high. The four
``scan_clk`` nets from the top's leaf buffers to the partitions take twice the
spacing at the minimum width (``scan_clk_spaced``). Wider wires are not an
option there, because M4 to M7 may not be drawn at an even multiple of their
minimum width (W.3) and M2 and M3 take only the widths of their width table.
The top's final stage draws each pin of the top and of the partition copies on
its metal's drawing layer as well as on the pin purpose
(``flow/common/gds_pins.py``), because the wires on both sides of a partition
pin stop inside it, 2 nm apart on M3.

Power
-----

Idle power
~~~~~~~~~~

Idle standard-cell power must be at most 15% of full load at either rate. Idle
means no traffic, no epoch in flight and no release held. The ``fclk`` root
gate and both lclk root gates of each channel are then off, and only the
free-running branches, the AHB slave and leakage remain. Each channel's lclk
root gates stay open while a marker is outstanding, while a rate switch is in
progress, and while either side of the channel is in reset or within the
synchronizer depth after.

Leakage at SS is about seven times that at typical, and SLVT cells leak most.
SLVT is therefore used only where slack needs it, and at most 32% of cells may
be SLVT. Idle and full-load power come from the same netlist with the
testbench's idle and workload activity.

IR drop
~~~~~~~

Static IR drop may be at most 3% per rail. Since the drops of the two levels
add, the budget is shared as 1.0% inside a partition and 2.0% at the top. Each
macro is taken as 3 mW.

.. list-table::
   :header-rows: 1

   * - Level
     - Macros
     - Macro power (mW)
     - Current through its grid
   * - Partition
     - 6
     - 18
     - its own macros and cells
   * - Top
     - 12
     - 36
     - its own and the four partitions' (108 mW of macros in all)

The 36 macros put about 2.7 W/mm2 on the 0.04 mm2 die before any standard cell
is counted. The top's 2.0% may be tight for that reason, and it must be checked
at the first power grid run before the split is relied on. The figures assume
that the chip grid feeds the top's upper straps as block pins.

Test
----

Every functional flop is scan-replaced with ``SDFHx1``, which has only a QN
output, so the chains invert. Chains never mix clock trees, so no lockup latch
is needed, and a chain never ends on a synchronizer's first stage. Clock gates
use ``ICGx1`` with the test enable on ``scan_en``, except the partition's
select gates described above. The RTL declares ``scan_in`` and ``scan_out``
with the outputs tied low, and the flow stitches the chains.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Clock trees
     - Flops a chain (inventory)
   * - Partition
     - 4
     - 1 on ``fclk``, 3 on the muxed lclk tree
     - about 560 and 330
   * - Top
     - 8
     - 1 on the free-running branch, 7 on the gated branch
     - about 160 and 930

The few flops on the raw PHY clocks (select flops, root gate enables, wake
synchronizers) are left out of the chains, because those clocks do not run in
shift mode and ``test_mode`` and ``scan_en`` override their outputs. The top
has 24 chain ports in all (8 of its own and 4 from each partition). The lengths
follow from the first synthesis. At the inventory count the top's gated-branch chains hold about 930 flops against the
600 planned, and the free list bitmap would bring them to about 670.

Protocol models
---------------

The fence ordering protocol is checked in Murphi (rumur) at the smallest size
at which requests collide: two channels, two epochs and two units. The message
model covers releases, epochs, markers, the link with its generation and SYNC,
and a reset of either side of a channel. The cycle model covers the epoch
table and the retire loop, cycle by cycle, with the stalls and bypasses that
this page states. Both check order, data and deadlock. No result of either
model is recorded yet. Their findings, and anything their writer had to decide, belong in this
section, and each counterexample becomes a testbench run.

Verification
------------

The testbench is written from *Bosten-WFM interface*. Its runs and figures:

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - Figure and goal
   * - ``workload``
     - One write per cycle and one release per 8 ns at full rate, activity for power
     - ``write_cycles_per_write`` at most 1.0
   * - ``workload_half``
     - The same at half rate, asserted
     -
   * - ``fences``
     - All epochs in flight, remote answering 100 ns after each flit
     - ``release_interval_ns`` times ``epochs_in_flight`` at most 128
   * - ``latency``
     - Lone writes with empty queues and gated clocks, random phases, both rates
     - ``write_latency_full_ns`` at most 16.4906
   * - ``rate_switch``
     - Switches both ways under traffic with markers outstanding
     -
   * - ``reset_fclk``, ``reset_lclk``
     - Each reset alone in mid-traffic, an access in the first cycle after
     -
   * - ``reset_cold``
     - Both resets together in mid-traffic with two channels at half rate, the PHY outputs at their reset values 8 ``lclk_lo`` cycles in, no rate change after
     -
   * - ``idle``
     - No traffic, each reset while asleep, accesses as a gate closes, activity for idle power
     -

The project's own scripts cover what sign-off does not measure: scan shift
through every chain, a four-state run with no unknown control output after
reset, flat timing across the hierarchy, utilization, SLVT share, skew,
insertion delay, Gray bus skew, the idle power ratio, and wire widths and
short-edge gaps over the whole die of each level. Sign-off's drc samples
windows of a large die, and the flow's deck drops its M1 to M3 tip markers
wherever a facing polygon also has a long edge.
