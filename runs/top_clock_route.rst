Top scan, clock tree and routes
===============================

Runs top-05 to top-22 (see the run index). All figures are the flow's own,
SS setup and FF hold in the functional mode, on placement estimates up to the
clock stage and on extracted parasitics from the final stage on.

Scan
----

The top's plain flops are swapped for SDFHx1 after the grid, except both
stages of every instance of the synchronizer wrapper, which are found by the
wrapper's module name in the sources. The flops with an asynchronous clear
(the reset synchronizers) have no scan twin and stay as they are. After the
first global placement each chain is stitched by nearest neighbour from its
input port:

.. code-block:: text

   scan: 2113 flops swapped, 16 synchronizer stages kept plain
   scan: chain scan_in[16] to scan_out[16] on core_clk, 778 flops
   scan: chain scan_in[17] to scan_out[17] on core_clk, 777 flops
   scan: chain scan_in[18] to scan_out[18] on fab_clk, 558 flops

The layout stages time the functional mode with scan enable and test mode left
free, so that hold repair also sees the shift paths. The first such placement
(top-05) failed by 601 ps, because scan enable, on a core-clock input, then
reached the fabric side's clock gates and flops. Both ports are static in
each signed-off mode, so the flow's own mode does not time that crossing. The
placement then met timing (top-06).

Clock tree
----------

The tree builder takes the eight partition clock pins as sinks and counts
each with the insertion delay of the partition's timing view. At SS the top's
core registers were clocked 495 to 525 ps after the port and the partition
pins 230 to 246 ps, so the partitions' registers (a further 249 to 268 ps by
the view) sit with the top's. The trunk is deep because the tree holds the
top's registers back to the partitions' insertion.

After repair at SS and FF (top-07) only the egress outputs of ink 2 missed
hold, at FF:

.. code-block:: text

   eg2_data[119] (output)                300.31  295.58   -4.74 (VIOLATED)
   eg2_data[52] (output)                 300.31  295.61   -4.70 (VIOLATED)

The egress of inks 0 to 2 drops on M7 with no repeater, so these nets take no
hold cell. Ink 2 sits right over the notch north edge, so its drops are the
shortest. One buffer beside every partition clock pin (top-08 with BUFx4,
top-09 with BUFx12f) mended the hold, but ink 0's long drops then missed setup
at SS by 42 and 8 ps. The clock stage now adds the buffer only to partitions
whose unbuffered egress falls short of 10 ps of hold before repair. In every
run since, that was ink 2 alone (top-10).

Routes
------

The first detailed route (top-11) ended with 11,301 violations that no
iteration removed, all at the partitions' edges:

.. code-block:: text

   Short M6 net:net19554 inst:u_ink1 (150.7090, 389.5680) - (150.8030, 389.6000)
   Short M5 net:net715 inst:u_ink3 (30.2400, 323.4450) - (30.2640, 323.5440)
   Lef58EolKeepOut M6 net:eg0_data[230] net:eg0_data[232] (221.3700, 399.9040) - (221.4130, 399.9040)

The partition abstract's obstructions cover every layer from 23 nm outside its
outline, so each wire into an edge pin crossed an obstruction. The top now
reads a copy of the abstract whose obstructions end at the outline. They still
cover the pins and all of the partition's own metal, so the router keeps its
spacing from the outline. With that copy the detailed route closed with no
violation in every later run.

The remaining global route overflow sat at the east ends of the channels of
the west column and beside the notch corner, where the egress of inks 3 and 4
turns. Each step below changed one thing:

=======  ============================================  ========  =======  ===========
run      change                                        WNS (ps)  FF hold  overflow
=======  ============================================  ========  =======  ===========
top-12   abstract copy                                 48.5      -4.8     14
top-13   12 um channel under ink 3, hold margin 12 ps  -108.6    4.0      10
top-14   setup margin 30 ps in clock and route repair  65.8      5.4      8
top-15   notch 12 um beside the west column            -5.5      6.7      4
top-16   global route derate 0.15 in place of 0.2      62.9      6.2      6 (13)
top-17   egress drivers under inks 0 to 2              45.5      4.8      3 (1)
top-18   soft blockages at the channel ends            61.8      -1.8     3 (3)
top-19   a buffer on every input port                  72.0      5.9      2 (2)
top-20   same, on the FIFO's new row gates             -95.9     6.6      1 (11)
top-21   setup margin 60 ps in clock and route repair  68.3      6.7      1 (11)
top-22   channels rounded down to the grid             69.2      2.6      2 (4)
=======  ============================================  ========  =======  ===========

The overflow is that of the route stage's first global route, with the edges
of the report after the incremental route in brackets. It moves by a few edges
from run to run, and the detailed router clears it. The soft blockages of
top-18 (20 um at the east end of each channel of the west column) left the
overflow as it was and were not kept.

Setup at SS moved by up to 170 ps between runs that changed little. The
misses were the long paths between the hub and the far partitions (ink 7's
pixel and configuration inputs, ink 2's coverage into the limiter), which
repair on global routes left as chains of small buffers. A setup margin of
30 ps in both repairs gave top-14 to top-19 room on those paths. After the
mask-load FIFO's RTL changed (top-20), ink 7's configuration inputs missed by
96 ps again, and a margin of 60 ps (top-21) gave 68 ps on extracted
parasitics.

Egress drivers
--------------

Sign-off 1 (top-16) failed the electrical check on the egress outputs of inks
0 to 2, whose Liberty view allows 23 fF and 320 ps:

.. code-block:: text

   fail slew/func/SS: 339 pins over; worst u_ink0/eg_data[159] 0.7916 ns (at most 0.32)
   fail capacitance/func/SS: 24 pins over; worst u_ink0/eg_data[159] 32.53 fF (at most 23.04)

Each of these 771 outputs now drives one BUFx12f placed 1.5 um under its pin,
in the channel below the partition, and that buffer drives the M7 drop. The
buffers and both nets are kept from repair. The flow's electrical report at
the final stage is empty since (top-17), and setup and hold moved little.

Sign-off 2 (top-17) then found eight inputs, the egress credits among them,
that met logic with no buffer at the port. Every input but the two clocks now
drives one BUFx2 of its own, placed with the scan chains and kept from repair
(top-19). Hold repair may still put a delay cell between the port and it.

What was not done
-----------------

* The global route overflow is not yet 0 (2 edges at the route stage's first
  global route of top-22, 4 in the report after the incremental route, 9 at
  the place stage's check). A partial blockage with a density limit stops the
  placement check on the taps under it, and the soft one did not help. Pin
  moves at the notch corner and at the east ends of the channels are left.
* The flat skew across the hierarchy comes only from the flat timing run, not
  from the flow, whose clock reports take the partitions' early and late
  insertion from the view as they are (SRAMs included).
