Mask allocator
==============

The mask allocator splits every drop of the eight inks of a wide-format press
across eight passes, the head rows that print each ink. It reads a stochastic
rank per pixel from a mask tile, compares it with seven pass boundaries that a
density balancer keeps even, thins the passes to the region's total-ink limit
and aligns them to their nozzle offsets, at 16 pixels per cycle per ink and
1.06 GHz. It is built in ASAP7 as eight hardened per-ink partitions
(``mpa_ink``) and a top level (``mpa_top``) that holds the ingress, the
configuration decoder, the mask-load port and the area-coverage limiter.

.. toctree::
   :maxdepth: 2

   specification
   interface
   verification
   rebanking
   integration
   design_review
   building
   releases
