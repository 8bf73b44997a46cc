Partition pin access at the first routes
========================================

Runs ink-05 and ink-06 (see the run index).

Macro pins off the tracks
-------------------------

The first detailed route (ink-05) stopped before routing: 608 SRAM pins had no
access point. The floorplan placed the macros at exact computed positions, and
their M4 pins fell between M4 tracks. The macros are now placed with the
floorplan's own snapping to the track grid. The abutment of the mask macro
pairs and the 14.04 um logic columns are unchanged.

Pins against the straps
-----------------------

The second route (ink-06) ended with 27 violations that no further iteration
removed. All of them lay at the north and south edges, between a pin and a
supply strap:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:eg_data[190] net:VSS
     bbox = (16.5600, 0.0000) - (16.6080, 0.0840) on Layer M5
   violation type: Corner Spacing
     srcs: net:mw_data[14] net:VDD
     bbox = (22.0190, 66.1200) - (22.0400, 66.1380) on Layer M4

The pins were placed at the floorplan stage, before the grid existed, and
several sat on or next to the M5 straps, which reach both edges. Pin placement
has moved to the end of the power grid stage. It reads the M5 strap shapes
from the database and closes each strap, with 0.1 um either side, to pins on
the north and south edges. The pin regions over the logic columns are found
from the placed macros.

==========  =========================  ==================
run         stage reached              router violations
==========  =========================  ==================
ink-05      detailed route, no start   608 pins without access
ink-06      detailed route             27
ink-07      detailed route             0
==========  =========================  ==================

Global routing overflow was 0 on every layer in each run.
