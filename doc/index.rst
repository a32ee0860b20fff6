Alfonsino-WMV
=============

Alfonsino-WMV checks a head-up display's warp engine as it works. It checks every
tile's mesh record for corruption and folds, recomputes a sample of the output
pixels from that record with its own shadow lanes, and raises ``freeze`` when a
frame holds too many faults, so that the display keeps its last good frame. One
flat RTL is hardened on ASAP7 at 1.06 GHz and on IHP SG13G2 at 175 MHz, with the
same latencies on both. A faster ASAP7 grade runs release 1.1 of the same RTL
at 1.2 GHz.

.. toctree::
   :maxdepth: 1

   specification
   interface
   design_review
   integration
