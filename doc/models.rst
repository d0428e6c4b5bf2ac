Protocol models
===============

The fence ordering protocol of Bosten-WFM is checked in two Murphi models.
They were written beside the release, retire and dispatch RTL rather than
before it, so what they found has still to reach the RTL. The message model
(``model/wfm_msg.m``) follows writes, releases, markers, flits and ack words
between the top, one partition and the remote die, with every kind of
channel reset. The cycle model (``model/wfm_retire.m``) follows the epoch
table and the retire loop one fclk cycle at a time. Both are explicit-state
models for rumur (Debian package ``rumur``), kept at the smallest size at
which requests collide: two channels, two epochs in flight and two units.

Running the models
------------------

Run ``make model``, or the script behind it::

   model/run_models.sh

The script translates each model with rumur (4 threads), compiles the
checker with ``cc -std=c11 -O2 -mcx16``, runs it under a limit of 300 s and
prints the state count every 20 s. It exits non-zero when rumur or the
compiler fails, when a checker reports an error, when a cover is never hit,
or when a run has no verdict within the limit. Generated C, binaries and
logs go to ``build/model`` (set ``MODEL_BUILD`` to
use another folder), never into the repository. You can pass model files as
arguments to check other copies, for example a model that you have changed
on purpose. The models do not run in CI.

Rumur has no command-line option that undefines fields. Each model
undefines every field that carries no information (empty queue slots, the
ack path of the ideal channel, the held unit while no release is held), so
that equal states compare equal.

Message model
-------------

Channel 0 carries the whole partition protocol. The second channel (the
ideal channel) sends its pool list straight onto its link and returns each
marker as soon as the remote takes it. It shares the top with channel 0, so
every epoch still needs a marker back from both channels, and its writes
are checked like those of channel 0.

.. list-table::
   :header-rows: 1

   * - Part
     - Channel 0
   * - Top
     - Pool list of writes and queued markers, dispatch of a beat, a beat
       with its marker, or a marker-only word, exact credit, release
       collector, epoch table, retire, ``next_return`` per channel
   * - Partition fclk side
     - Dispatch pipeline (``in_*``), crossing FIFO, reset handshake, drain,
       FIFO reset, ``mk_flush``, CHSTAT.LOST
   * - Partition lclk side
     - Framer with SYNC, generation bit and echo hold, ack receive with
       difference from the last count, acked counter, Gray crossing back to
       fclk as a count that is seen late and once
   * - Link and remote
     - Ordered flits, remote count and generation, the ack word that the
       PHY holds, which can lag the remote by any amount
   * - Resets
     - ``lclk_rst_n`` alone, ``fclk_rst_n`` alone (all channels) and both
       together, each at any time, repeated without limit

.. list-table:: Sizes
   :header-rows: 1

   * - Parameter
     - Value
   * - Channels, epochs, units
     - 2, 2, 2
   * - Writes per channel between ingest and the remote
     - 1
   * - Dispatch pipeline, FIFO, link
     - 1 word, 2 words, 1 flit
   * - Marker counts
     - modulo 3 (at most two markers are outstanding per channel)

The model checks the following.

.. list-table::
   :header-rows: 1

   * - Check
     - How
   * - Order of acks and writes
     - Every write carries ghost tags naming the epochs that must wait for
       it. An epoch may retire only when no write with its tag is left
       between ingest and the remote. A write that a reset drops must set
       CHSTAT.LOST, and a write on the link loses its tag when the reset
       sets CHSTAT.LOST.
   * - Markers in order
     - A return must set the bit of the oldest epoch with a marker sent on
       that channel, and only after that marker has reached the remote.
   * - Credit
     - A word that arrives at a full FIFO is an error. In every channel
       that is out of reset, the markers sent by the top equal those in
       the pipeline and FIFO plus those counted by the partition and not
       yet returned. An ack word that counts a marker never sent is an
       error.
   * - Unexpected messages
     - A return with no marker outstanding, a marker dispatched twice, an
       ack with no release behind it and a full epoch table are errors.
   * - Deadlock
     - From every reachable state the block must reach idle (nothing in
       flight, no reset in progress, no echo awaited) with no further write,
       release or reset. A ghost rule can stop the inputs in any state, and
       the inputs resume only from idle, so rumur's deadlock detection
       fails on any state that is stuck short of idle. Every internal rule
       moves a write, a marker or a count forward, so there is no loop that
       avoids idle.

Covers make sure that the model reaches the cases that matter: a write
dropped by a reset, a marker flushed while on the link, a marker returned
during the reset handshake, an old-generation marker counted by the
remote, an echo taken with an older flit still on the link, and both
epochs in flight.

The model leaves out:

* resets of the ideal channel other than ``fclk_rst_n``, and its FIFO,
  generation and ack word, because channel 0 checks that machinery and the
  top sees no other behavior from a channel;
* a second release of a unit while its first is in flight, and the held
  release, which the cycle model covers;
* more than one write per channel in flight, the packing of two writes into
  three flits, idle flits, CRC and sequence numbers;
* timing. The drain is complete when the dispatch pipeline is empty, and
  the 100 ns answer of the remote is any delay;
* the rate switch and clock gating;
* bit-level Gray code. The FIFO read pointer and the acked counter keep
  their values from the assertion of ``lclk_rst_n`` until both sides reset
  together, and the synchronizer stages reset with the fclk side;
* a faulty link or remote (corrupted or lost flits and ack words).

The model was cut to this size because the first versions did not finish
in 5 minutes. With the full protocol on both channels, two writes per
channel and a three-flit link, rumur had explored 19 million states after
300 s. With the full protocol on both channels, one write per channel, a
one-word FIFO and a one-flit link, it had explored 20.7 million states after
250 s. Neither run reached a verdict.

Retire model
------------

One rule firing is one fclk cycle. Its inputs in each cycle are a release
(or none), ``mk_return`` (0 to 3) and ``mk_flush`` for each channel, and
whether dispatch sends the next queued marker of each channel. Every
register is computed from its value at the start of the cycle, so only
the stalls and bypasses below exist:

* the retire condition reads the returned bits at the start of the cycle;
* the open epoch closes on the mask and the epoch count at the start of the
  cycle, so a slot freed by a retire is used in the next cycle;
* a release whose unit bit is set in the open epoch waits in the input
  register with ``rel_ready`` low and joins in the cycle after the close;
* a release that joins in the cycle of a close starts the next open epoch;
* returns and flushes set bits of later epochs in the cycle of a retire.

The partition never returns more markers than were sent to it, it sends
no increment in the cycle of a flush, and dispatch sends no marker in that
cycle. A return of 3 cannot happen with two epochs, so that input is
offered and refused. The model checks that every ack carries at least one
unit and only units with an accepted release, that the epoch table never
takes a third epoch, that every return and flush sets the bit of the
oldest marker sent (kept apart as a ghost), that no ack comes before both
channels returned the epoch's marker, and that every state can drain to an
idle table with no release waiting, so that every accepted release gets
its ack. That last check is rumur's liveness property ``can drain to
idle``, and a ghost rule can stop further flushes so that the path to idle
never relies on a channel reset. The model leaves out writes, the
partition and ``fclk_rst_n``.

Results
-------

Measured with rumur 2025.02.02, 4 threads, on the project's build machine.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``wfm_msg``
     - 5,886,600
     - 33,975,150
     - 46 s
     - no error, all covers hit
   * - ``wfm_retire``
     - 13,820
     - 214,160
     - 5 s
     - no error, all covers hit

Each check was seen to fail on a copy of the model with one fault put in.

.. list-table::
   :header-rows: 1

   * - Fault
     - Check that failed
   * - Retire when channel 0's marker was only dispatched
     - marker count conserved
   * - Cold reset sets the generation to 0 (case 2)
     - ack word counts a marker that was never sent
   * - Generation flips although an echo is awaited
     - ack word counts a marker that was never sent
   * - Generation never flips
     - ack word counts a marker that was never sent
   * - Flits sent before the echo
     - deadlock (the remote's count is past 0 when the echo could be taken)
   * - Echo never taken in generation 1
     - deadlock
   * - No drain before the FIFO reset
     - marker count conserved
   * - No flush
     - marker count conserved
   * - CHSTAT.LOST set only for a word in the FIFO
     - release acked before a covered write reached the remote
   * - Retire model: retire on channel 0's bit alone
     - ack before the channel returned the epoch's marker
   * - Retire model: a release merged into the open epoch
     - pending count out of range (the release never gets its own ack)
   * - Retire model: close in the cycle of a retire when the table is full
     - epoch table overflow
   * - Retire model: a lone epoch never retires (covers removed)
     - liveness property ``can drain to idle``

Two rules of the protocol are not needed by the message model: taking the
echo only after the SYNC flit has left, and holding ``mk_return`` during
the drain. Each was removed in turn and the model still passed. They stay
in the design, the second because of the Gray code, which the model does
not show.

Counterexamples
---------------

Each case below is a fault in the protocol as first written, found by the
message model. Both fixes are in the model and in the RTL, and each case is
a bench test (*Testbench on the RTL*, section Model counterexamples).

**Case 1: write in the framer lost without CHSTAT.LOST.**
A write is accepted on a channel and dispatched with no release pending,
so no marker follows it. The framer reads it from the FIFO, and
``lclk_rst_n`` of the channel is asserted before the flit that ends the
write leaves the port. At the reset the FIFO is empty and no marker is
outstanding, so CHSTAT.LOST stays clear. The write is gone, and a release
accepted later covers it, gets its marker through the new generation and
is acked. The fix is that the FIFO read pointer moves only once the flit
that ends a word has left the port, so a word inside the framer still
counts as held by the FIFO and sets CHSTAT.LOST. The test asserts
``lclk_rst_n`` while a lone write is between the FIFO read and
``phy_tx_valid``, sends a release in the first cycle after the reset, and
checks that CHSTAT.LOST is set.

**Case 2: stale echo after a cold reset.**
After the echo of generation 0, a marker flit leaves the port and the
remote counts it, but its ack word {0, 1} has not yet reached the PHY,
which still holds {0, 0}. Then ``fclk_rst_n`` and ``lclk_rst_n`` are
asserted together, and the generation resets to 0. The SYNC flit of
generation 0 leaves, and the word {0, 0} that the PHY still holds is taken
as its echo. A release right after the reset sends a new marker, and the
late word {0, 1} is then counted as its ack before the remote has seen
it, so the new epoch is acked early. The fix is that a reset of both sides
loads the inverse of the generation bit that the PHY holds
(``phy_rx_ack[31]``), or 0 while ``phy_rx_valid`` has never been high.
The RTL reads the level of ``phy_rx_valid`` as the reset ends (*Bosten-WFM
interface*, generation rule); that is the same condition as long as the PHY,
once it holds a word, keeps one.
The model also passes when every reset loads the inverse of
``phy_rx_ack[31]`` instead of flipping, which needs no record of a pending
echo. The test asserts both resets together after a marker
flit, with the remote model's answer still on its way, sends a release in
the first cycle after the reset, and checks that no ack comes before the
remote model has counted that epoch's marker on every channel.

Decisions taken in the models
-----------------------------

* A write that has left the port when its channel resets is not lost, and
  it reaches the remote. Its epoch can be acked before it arrives, because
  the flush counts the marker behind it as returned. CHSTAT.LOST is always
  set in that case, since that marker was outstanding.
* The generation flips when ``lclk_rst_n`` is asserted, or, for
  ``fclk_rst_n`` alone, when the handshake reaches the lclk side. In the
  model, a reset that starts while the lclk side is already in reset is the
  same reset and flips nothing. The design takes any overlap of a channel's
  two resets as a cold reset of that channel (*Bosten-WFM interface*,
  Generation and SYNC).
* The FIFO read pointer and the acked counter are crossing registers. They
  hold from the assertion of ``lclk_rst_n`` and are reset only together
  with the fclk side, after the drain.
* In the message model ``mk_return`` may continue while the lclk side is in
  reset and the fclk side has not yet been told, because those markers
  were counted by the remote.
* In the model, a marker-only word is sent as a marker-only flit and is never
  folded into the header of the next write. The design may carry it on the
  padded middle flit of a lone write (*Bosten-WFM interface*, Flit format).
* An ack word that counts more markers than were sent is an error in the
  model. The clamp in the partition never acts on a good link.
* The deadlock check of the message model must not pass through a reset.
  A first version used rumur's liveness property and passed a copy in
  which the echo of generation 1 was never taken, because a reset always
  led back to idle. The inputs-stop rule replaced it.
