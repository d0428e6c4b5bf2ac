EPOCHS sizing at first synthesis
================================

The top level was synthesized alone, with the partition as a black box, for
four values of ``EPOCHS``. Each run read the RTL with ``read_slang``, ran
``synth -flatten``, mapped flops with ``dfflibmap`` and logic with ``abc -D 943``
onto the ASAP7 LVT libraries at the typical corner, and counted cells with
``stat``. The RTL was that of the commit that introduced this record, with only
``EPOCHS`` changed in a copy of the package.

.. list-table::
   :header-rows: 1

   * - EPOCHS
     - Top cells
     - Cell area (um2)
   * - 8
     - 23,363
     - 3,490
   * - 12
     - 25,140
     - 3,744
   * - 16
     - 26,736
     - 3,990
   * - 24
     - 29,312
     - 4,530

The plan's estimate for the top is 17,000 cells. ``EPOCHS`` = 8 comes nearest,
so the package sets it to 8. The top is still about 6,400 cells over its
estimate, mostly the 256 x 8 free-list FIFO in flops (about 11,000 cells in the
pool unit) and the four 336-bit repeater registers in dispatch, which the plan
did not count. The planned size in the specification is corrected to the
measured count instead, as nothing is padded or cut. The partition, which
``EPOCHS`` does not change, mapped to about 9,400 cells in the same way against
its estimate of 21,000, and its planned size is corrected too.

These counts come before scan replacement, buffering and the clock tree, and
the flow's own synthesis at the slow corner replaces them (see the runs table).
