Top floorplan: channels and grid
================================

Runs top-01 to top-04 (see the run index). They cover the two floorplan
findings of the design review, DR-12 (egress room in the southwest arm) and
DR-13 (the top's grid against the partitions' supply pins).

Egress channels (DR-12)
-----------------------

Each run below ended with the global route check of the place stage, which
derates every signal layer (M2 to M7) by 20% and lets congestion stand.

The first floorplan overflowed on 22,922 gcell edges. Widening the column
channel, which takes ink 3's egress beside the feeds of the northeast arm, to
12 um, and moving the egress pins of inks 0 to 2 on the notch north edge under
their partition pins, left 18,276 edges. Those three inks' egress was still buffered by the
placement repair, which pulled every net into the column channel. The nets are
now kept as unbuffered M7 drops over the rows below (dont_touch at placement),
which left 32 edges. With the views of the routed partition the count was 46,
nearly all at the east end of the channel between inks 4 and 3.

=======  ==========================================  ================
run      floorplan                                   overflow (edges)
=======  ==========================================  ================
top-01   first floorplan                             22,922
top-02   12 um column channel, arm pins moved        18,276
top-03   inks 0 to 2 egress as M7 drops              32
top-04   routed partition's views                    46
=======  ==========================================  ================

The rest of the overflow is followed in the route record. The channels were
placed by rounding up to the row and column grid, which made the 12 um
channels 12.15 um between rows and 12.31 um between columns. From top-22 on
they round down (11.88 um), and the project's channel check passes.

Grid (DR-13)
------------

The grid stage checks that every M6 supply strap of every partition carries at
least one V6 cut of its own net, from the vertical M7 straps (0.64 um wide,
10 um pitch). The partition abstract also has short stubs at the strap ends,
inside the straps, which are not counted.

.. code-block:: text

   grid: 208 of 208 partition supply straps joined to the M7 straps

Every floorplan since top-01 gave the same count. The IR drop of the top is
measured only by the sign-off run (see the sign-off record).
