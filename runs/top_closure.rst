Closing the top
===============

Runs top-25, top-26 and the trials top-26a to top-26f, and ink-16. The top
was open on its static IR drop alone (top-24). At RTL freeze the locked limits
moved the IR split to 0.6% for the partition and 2.4% for the top, and added
the outline of each level as a goal on ``die_area_um2`` (at most 7,560 um2 and
118,460 um2). Both levels measure 7,558.6 and 118,458 um2.

Static IR drop
--------------

``make ir-path`` on the top-24 database (see ``top_signoff.rst``) put about
half of the VDD drop and 70% of the VSS drop on the partitions' M6 pins, then
8 mV of M9 next to the three 1.6 um feed points of a bump and 3 to 6 mV of M8.
Both M8 and M9 have the resistance of M7 in this kit (0.401 ohm a square), so
the top grid's upper layers carried 330 mW through 1.6 um straps every 20 um
per net.

top-25 widened M8 and M9 to 2.0 um, the layers' maximum width, with one strap
of each net every 10 um (VDD on multiples of 10 um, VSS 5 um beside). The
bump plan kept one bump of each rail every 40 um across and 50 um up. The VSS
column moved from x = 45 + 40i to 40 + 40i um, so that every 16 um pad covers
two M9 straps of its own net. ``flow/mpa_top/bumps.py`` now writes the feed
points, 2 um apart along both straps under each pad (624 for VDD, 672 for
VSS), and sign-off compares the committed list with a rebuilt one
(``[[rebuilt]]``). The wide straps are 3 um apart, above the 1.0 um that the
kit's spacing table asks for wide metal.

``signoff run signoff/mpa_top.toml --only power,ir`` on top-25:

.. code-block:: text

   drop/VDD pass 2.1114 % (at most 2.4), 14.8 mV at u_ink0 (164.492, 416.565)
   drop/VSS pass 1.9447 % (at most 2.4), 13.6 mV at u_ink7 (39, 27.692)

The split of the whole sign-off run on top-26, against that of top-24
(``make ir-path``, model figures on the worst path):

==========  ===========  ===========  ===========  ===========
part        VDD top-24   VDD top-26   VSS top-24   VSS top-26
==========  ===========  ===========  ===========  ===========
M9          8.05         0.00         2.20         0.00
V8          0.20         0.06         0.34         0.05
M8          3.21         1.56         6.12         1.55
V7          0.26         0.02         0.09         0.08
M7          1.99         0.13         0.03         0.06
V6          2.51         0.22         0.36         1.44
M6 pins     14.64        13.16        21.62        11.00
model       30.85        15.15        30.76        14.18
sign-off    32.60        14.80        31.90        13.70
==========  ===========  ===========  ===========  ===========

On top-26 the model reads 0.35 mV high on VDD and 0.48 mV high on VSS. What
is left lies on the partitions' M6 pins (87% and 78%). The abstract has a
32 nm stub at each end of every M6 strap, and the analysis draws the
partition's current at the stubs too, up to 15.7 um from the nearest M7
strap. Extra M7 straps over the partitions' ends would take it to about 0.7%
by the model's prediction. They were not laid out, since the top passes with
0.29 points in hand on VDD. With the partition's 0.394%, the rails drop 2.51%
and 2.34% in all, against 3.0%.

The part rows and the model row of the table above, the split of top-24 in
the first paragraph of this section, and the prediction for extra M7 straps
came from an earlier ``make ir-path``. That script built and solved its own
copy of the grid, and it has since been removed, because the project does
not repeat the sign-off's drop analysis. The figures are kept as they were
recorded, and no what-if of the grid can be predicted now.

``make ir-path`` now reads a sign-off run's own results and solves nothing.
It takes the worst instance from the voltage file and walks from its pins to
a feed point over the solved grid in the current file. A wire edge's drop is
its current times its resistance, which is the run's ohms a square times the
edge's length over the width of its shape in the exported layout (M7 to M9
straps, the partition's M6 pins). A via edge takes its array's cut
resistance, shared evenly among the array's edges. The pins of a partition all hang on its one supply terminal, so each
pin node sits at the worst voltage, and the walk starts from the one whose
path of least summed drop is largest. Sign-off 6 on top-26, read this way
(mV):

=========  =====  =====
part       VDD    VSS
=========  =====  =====
M9         0.81   1.96
V8         0.15   0.10
M8         4.43   0.54
V7         0.09   0.03
M7         1.19   0.02
V6         0.65   0.28
M6 pins    7.02   10.36
path       14.33  13.28
sign-off   14.80  13.65
=========  =====  =====

The reading must come within 5% of the sign-off's drop, or ``make ir-path``
fails. It reads 3.1% low on VDD and 2.7% low on VSS. On VDD the path runs
from u_ink0's east stub at (245.576, 444.777) 8.4 um along the pin to the
M7 strap at x = 237 um, up to the M8 strap at y = 440 um, down the M9 strap
at x = 240 um to M8 at y = 430 um, and west on it to the bump's strap at
x = 220 um. On VSS it runs from u_ink7's east stub at (119.432, 34.263)
17 um along the pin to the M7 strap at x = 102 um, and north on the M9 strap
at x = 95 um. It passes through another of u_ink7's pins (y = 55.863 um,
0.42 mV of the M6 figure) on its way to a bump.

Other pins of the same partition read lower (12.95 mV on VDD and 10.62 mV on
VSS at the least), because the sign-off's solver lays a mesh of its own
inside every via array, and the widths of the layout do not describe it.
Paths that cross more of that mesh read up to 1.9 mV (VDD) and 3.0 mV (VSS)
low.

Global route
------------

top-24's route stage ended its first global route with 3 overflowing gcell
edges, each one track over the capacity less the 15% reserve, with free
tracks, and the detailed router cleared them. Two sat on the columns of the
VSS M7 straps at x = 92 and 122 um. The grid joined each M7 strap to every M1
and M2 rail through a stacked via as wide as the strap, once a row, so that
the stacks filled the vertical tracks of M3 to M6 beside each strap.

* top-26d: the stacks to the rails take two columns of cuts. The top's own
  cells draw 3.9 mW, so two columns serve. The hub's edge cleared, and the
  first global route ended with one edge over.
* top-26e: M5 to M7 keep 10% for pin access in place of 15%, since the top's
  cells have their pins on M1 and M2. The first global route ends at 0.
* After the route stage's repairs, the incremental global route still leaves
  one edge one track over, with free tracks, at ink 4's north-east corner
  (119.7, 311.8 um), where ink 3's egress turns down the channel between the
  columns. The detailed router ends with 0 violations.
* top-26f: soft blockages over the crossings of the west channels with the
  column channel (tried once before as top-18) kept the edge, and hold fell
  to -1.1 ps at SS and -1.3 ps at FF in the flow. Not taken.

The one edge after repair stays open.

Partition clock pins
--------------------

The clock stage chose the extra buffer at ink 2's clock pin by the egress
hold slack before the tree was trimmed, under 10 ps. In top-25 that slack
was 27.1 ps and ink 2 got no buffer. The stage now measures each east
partition's egress drop from its pins to the notch edge (164.3, 87.9 and
9.9 um for inks 0 to 2) and clocks a partition one buffer later when its drop
is under 20 um (top-26a). The rule is in the specification, section Clock
tree.

Cells
-----

``make cells`` counts the placed cells of each final layout by the step that
put them in:

==========  ========  ========
kind        top-24    top-26
==========  ========  ========
logic       4,621     4,621
taps        9,098     9,098
port        79        79
egress      771       771
repeaters   12,235    12,096
hold        812       997
clock       261       271
scan        2         3
placed      27,879    27,936
==========  ========  ========

The 19,198 of earlier records counted the cells of the threshold mix, without
taps and with some buffers aside. Walking each repeater back to the start of
its chain on top-26 gives 5,986 on the egress of inks 3 to 7, 3,954 behind
the hub's inverters that fan registers out to the partitions, 939 on other hub
nets, 794 on input ports and 421 on other partition outputs. The egress of
inks 3 to 7 leaves each partition's south edge and runs 60 to 180 um to the
notch's west or north edge. A partition output may drive 23 fF, and the
repair places about five repeaters a net, 15 to 50 um apart, for slew and
wire length. Two trials to spend fewer:

* top-26b: the placer's timing-driven passes only weigh nets and keep no
  buffer (``-keep_resize_below_overflow 0``). Repair after placement then put
  in 5,653 buffers for 1,451 slew and 1,723 wire-length misses, and the final
  threshold mix counted 384 cells more than top-24.
* top-26c: a setup margin of 20 ps in place of 60 ps at the clock and route
  stages. The final layout had 724 more repeaters than top-24 and 48 ps less
  setup slack than top-26a.

Neither was taken, and no buffering was removed. We found no repeater that
no slew, capacitance or timing figure needs, but did not test each one.

Timing
------

Sign-off 6 on top-26 (the partitions from ink-15):

.. code-block:: text

   setup/func/SS 0.079991 ns (at least 0), u_limiter.sum_total[2]$_DFF_P_/QN to u_limiter.factor_value[2]$_DFF_P_/D
   hold/func/FF 0.009986 ns (at least 0), in_data[50] to u_ingress.t1_data[50]$_DFF_P_/D
   output_hold/func/FF 0.050154 ns (at least 0), u_ink1/eg_data[119] to eg1_data[119]
   drop/VDD 2.1137 % (at most 2.4), 14.8 mV at u_ink0 (164.492, 416.565)
   drop/VSS 1.9503 % (at most 2.4), 13.7 mV at u_ink7 (39, 27.692)
   SIGNOFF PASS mpa_top: 30 passed; not applicable: frozen, antenna, faults, record

Flat timing (``make top-flat``): setup +40.3 ps at SS, hold +5.4 ps at FF,
core-clock skew 54.3 ps at SS and 40.9 ps at FF across 27,383 flops.

Partition area
--------------

The floorplan check counts standard cells without taps, fill and decap. With
the partition's 1,312 taps (38.3 um2) counted, as the architecture's
definition (fill and decap aside) can be read, the final partition is at
53.76%, 0.76 points over the window, against 52.87% without them. ink-16 gave
the route stage a power and area recovery (``repair_timing -recover_power``)
with 25 ps of setup kept: it resized no cell, and the final area did not move.
The partition was not changed.

=========  ====================================================  ===================
run        change                                                result
=========  ====================================================  ===================
top-25     M8/M9 2.0 um every 10 um a net, 16 um bump pads       drop 2.11 / 1.94%
top-26a    clock buffer by the egress drop under 20 um           ink 2 buffered
top-26b    placer keeps no buffer                                +384 cells, no
top-26c    setup margin 20 ps                                    +724 cells, no
top-26d    rail via stacks of two columns                        overflow 3 to 1
top-26e    10% reserve on M5 to M7                               overflow 0, then 1
top-26f    soft blockages at the channel crossings               hold -1.3 ps, no
top-26     all taken, hand-off abstract                          SIGNOFF PASS
ink-16     area recovery at the route stage                      no change, no
=========  ====================================================  ===================
