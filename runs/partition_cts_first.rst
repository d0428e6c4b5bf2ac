Partition clock tree and routing, first pass
============================================

The partition was taken past placement with ``make chan-final CORES=8`` in a
scratch work folder, through clock tree, global and detailed routing, fill and
GDS. The first tables below rest on placement-estimated wires after the tree;
the last one is from the routed database with its extracted SPEF, in full mode.

What went wrong and what was changed
------------------------------------

The first tree left hold at -382 ps, and hold repair stopped at its buffer
limit (RSZ-0060) after 2,067 buffers. The worst path ran from ``sel_lo_q``
into the ``lclk_hi`` synchronizer of the low-rate select. In full mode the
low-rate mux gate is held off by case analysis, so the tree builder saw
``lclk_lo`` only at the mux control and built it no tree, while it gave the
``lclk_hi`` control registers 30 delay buffers to match the muxed tree (about
540 ps against 94 ps). The case on that gate is now lifted while the tree is
built, ``lclk_lo`` got 17 buffers of its own, and the lclk hold misses fell to
-48 ps.

Repair then stopped at its limit again, on ``wdata_in`` and ``raddr_in`` of
the FIFO macros, which need about 50 ps of hold at every corner. Taking the
macros' clock pins off the tree and joining each to a register leaf did not
cure it on its own (-70 ps left after 2,062 buffers). With the buffer limit at
40% the repair finished with 3,163 hold buffers, 8% more cell area. Setup
needed no repair.

Results after the tree
----------------------

.. list-table::
   :header-rows: 1

   * - Clock (sinks)
     - Insertion at SS
     - Spread at SS
     - Insertion at FF
   * - fclk (registers)
     - 184 to 227 ps
     - 43 ps
     - 103 to 126 ps
   * - lclk_hi (registers, through the mux)
     - 343 to 378 ps
     - 35 ps
     - 189 to 215 ps
   * - lclk_hi (FIFO macro ``rclk``)
     - 413 to 490 ps
     -
     - 243 to 317 ps

.. list-table::
   :header-rows: 1

   * - Worst slack (ps)
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - fclk
     - +26.5
     - +25.6
     - +187.0
     - +9.8
   * - lclk_hi
     - +189.2
     - +23.2
     - +443.8
     - +11.4
   * - lclk_lo
     - +692.7
     - +39.6
     - +824.4
     - +16.9

Global route finished with no overflow after 13 extra iterations (33% of the
resources used, 52.8% on M3). Detailed routing went from 3,696 violations to
986 and then about 574 in its first passes, mostly end-of-line keep-outs and
shorts on M2 and spacing on M3, and ended with none
(``[INFO DRT-0199] Number of violations = 0``).

Routed, with the extracted SPEF at each corner (``reports/wfm_channel_final_figures.txt``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
     - Insertion at SS (registers)
     - Spread at SS
   * - fclk
     - +7.1
     - +27.3
     - +190.4
     - +7.4
     - 175.9 to 218.5 ps
     - 42.6 ps
   * - lclk_hi
     - +139.9
     - +25.3
     - +451.1
     - +11.9
     - 336.0 to 374.4 ps
     - 38.4 ps
   * - lclk_lo
     - +694.0
     - +39.4
     - +828.3
     - +16.5
     - 339.4 to 340.3 ps (mux control only in full mode)
     - 0.9 ps

The FIFO macros' ``rclk`` pins are at 413.5 to 487.2 ps at SS. These are the
flow's own figures; ``signoff`` has not judged this layout.

Against the targets, with estimated wires: the lclk gate and mux stack takes
about 240 ps at SS against the planned 150 ps (ICGx1 74 ps, OR3x1 55 ps), and
the FIFO macros' ``rclk`` pins reach up to 490 ps mean and 524 ps late against
the 420 ps insertion cap. These are open. OpenSTA gives fclk a skew of 71 ps
with derates, close to the 80 ps limit. Half and shift modes were not yet
timed after the tree, and the free fclk branch balance is a top-level figure.

A timing view written from the post-tree database gives ``scan_clk`` to
``phy_tx_data`` an arc of 326 to 557 ps. The -1,176 ps that the top read in
shift mode came from the pre-tree view's clock-tree path on ``scan_clk`` with
the top's ideal clocks, not from a negative arc. The top's shift-mode hold is
to be judged again on the routed partition's views.
