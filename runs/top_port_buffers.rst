Port buffers under the partitions
=================================

Sign-off of top-12 (signoff-top-12c) left the electrical check open on 1,164
PHY ports that reached a partition's pin with no buffer at the top. Each
partition buffers these ports inside, and its own sign-off passes the same
rule, but the top reads the partition as an abstract and sees only its pin.
The same run left two router markers where the ``lclk_rst_n`` nets of
``u_chan0`` and ``u_chan2`` ran 127 um down from their port buffers in the
strip to the partitions' bottom edge.

Cause
-----

On the floorplan of top-13 the die was 184.086 x 192.780 um (35,488 um2
against the outline's 35,500 um2), the core started 1.08 um above the die's
bottom edge and the partitions stood at y = 1.104 um. The macro row halo of
2 um removed every row below them, so no cell could stand between a PHY port
and its partition pin, and the flow kept those nets unbuffered
(``flow/bosten_wfm/pins.tcl``). Adding rows outside the core would have grown
the die past the outline.

Fix
---

The die keeps its size. The top's core starts 0.27 um above the die's bottom
edge, and a band of rows under the partitions holds one buffer for every PHY
port:

* ``flow/bosten_wfm/config.mk`` lowers the core's bottom edge and sets the
  band (``WFM_BAND_ROWS``, ``WFM_BAND_CLEARANCE``).
* ``flow/bosten_wfm/macros.tcl`` stands the partitions 0.3 um above the band.
* ``flow/bosten_wfm/tapcell.tcl`` runs the platform's tap step and then makes
  the band's rows again over the core's width, each with the end caps and taps
  of the lowest whole row of its orientation above the partitions.
* ``flow/bosten_wfm/pdn.tcl`` stops the M5 straps 0.3 um below the partitions,
  so that they feed the band's rails, and keeps the M6 pairs where they stood.
* ``flow/bosten_wfm/place_ports.tcl`` keeps the global placer out of the band,
  and ``flow/bosten_wfm/pre_resize.tcl`` then puts one LVT BUFx2 on each PHY
  port at the port's x, the band's rows taken in turn, kept from later repair.
  The ``lclk_rst_n`` port buffer moves into the band beside its port.

Runs
----

Top-14 also buffered the link clock ports. Its placement showed each buffer
adding 35 to 40 ps at SS, which a clock buffer would add to every transmit
path and to the lclk insertion (measured from the port), so it was stopped in
the tree stage and the clock ports were left unbuffered.

Top-15 had a band of three rows. A partition's PHY pins stand up to 34 to a
1.35 um stretch of its edge, which needs 6.8 rows of 0.27 um buffers, so
detailed placement moved the buffers a median 2.9 um and up to 8.5 um from
their ports. Global routing then failed on the jogs::

   [ERROR GRT-0116] Global routing finished with congestion.
   Total  2278360  535384  23.50%  24 / 23 / 4184

Top-16 has seven rows. The buffers stand a median 0.08 um and at most 0.65 um
from their ports, global routing ends with no overflow, and detailed routing
reached 0 violations after five passes (11,584, 1,847, 1,414, 21, 0).

.. list-table::
   :header-rows: 1

   * - Item
     - top-12
     - top-15 (three rows)
     - top-16 (seven rows)
   * - PHY ports with a top buffer
     - 0 of 1,164
     - 1,164
     - 1,164
   * - Buffer to port, median and worst (um)
     -
     - 2.9, 8.5
     - 0.08, 0.65
   * - Global route overflow
     - 0
     - 4,184
     - 0
   * - Partition origin y (um)
     - 1.104
     - 1.392
     - 2.496

The floorplan rule check (``scripts/check_floorplan.tcl``) allows band rows
and cells up to the clearance below a partition. Run on top-16's placement
it passes; with ``WFM_BAND_CLEARANCE=0.5`` given on make's command line it
fails three rules (rows and cells in the halo, partitions at the wrong
height), as it must.
