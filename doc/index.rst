Bosten-WFM
==========

Bosten-WFM is the write-fence merger at one die-to-die port of the compute die.
It spreads writes from the L2 crossbar over four link channels and acknowledges
each fence release once the remote die has acknowledged every write that the
release covers.

.. toctree::
   :maxdepth: 2

   interface
   plan
   design_review
   integration
   rate_switch
   idle_power
   release_notes
   release_notes_1_1
