Top egress: partition orientation
=================================

Runs top-30a to top-30d, each a layout of the top through placement and
global route from one synthesis netlist, on the partition's views as built at
commit ``bb1f992`` (not compared with those of ink-21). Runs top-30a to
top-30c also went on to the final stage. The notch ports are those of release 1.1 in every run, and sign-off's
``frozen`` check passed on top-30c.

Cause
-----

Inks 3 to 7 drive their egress from the partition's south edge to the notch,
60 to 180 um away, and most of the top's repeaters sit on these nets. The
partition's 257 egress pins span x = 6.54 to 91.40 um of its 114.156 um south
edge, so in R0 the whole bus starts at the west end, away from the notch. Inks
0 to 2 drop each egress pin straight down on M7 to its own notch ports, so the
position of every bit along the partition edge is fixed by the frozen ports.
The bit order along the edge is therefore the order of the notch ports in R0
and the reverse in MY. No other egress bit order is possible, and the
partition was not changed.

A partition in MY has its egress pins at x = 22.75 to 107.62 um, 16 um nearer
the notch. Its bus reaches the notch in reverse order, so each bus crosses
itself. On the west notch edge that pairs the bits with the longest run along
the channel with the ports nearest the channel in inks 4 and 5, and shortens
their longest nets from 188 and 168 um to 115 and 112 um. In ink 3, whose ports
on the notch north edge run east in the partition's own order, the reversal
lengthens the longest net from 208 to 223 um. The orientations S and FS put
the egress on the north edge, away from the notch and into the channel of the
next ink's egress. Ink 7 in S was tried once (top-30d).

Trials
------

Repeaters are the buffers and inverters between each partition's egress pins
and its notch ports (``make top-egress EGRESS_STAGE=place``, also ``groute`` and
``final``). Inks 0 to 2 have one drop driver per bit in every run (771 in all).

======== ================================ ====== ====== ====== ====== ====== =======
run      orientation of inks 3 to 7       ink 3  ink 4  ink 5  ink 6  ink 7  3 to 7
======== ================================ ====== ====== ====== ====== ====== =======
top-30a  N N N N N (release 1.1)          1,247  870    764    758    826    4,465
top-30b  FN FN FN FN FN                   1,074  757    626    672    644    3,773
top-30c  N FN FN FN FN                    1,233  721    606    607    659    3,826
top-30d  FN FN FN FN S                    1,089  750    627    636    877    3,979
======== ================================ ====== ====== ====== ====== ====== =======

Overflow counts gcell edges at the place stage's global route. Egress slack is
the worst setup slack to the egress ports at SS, with ideal clocks. The
longest net is the sum of the half perimeters of the nets from the partition
pin through its repeaters to the port.

======== ======== ============== ============== ============================
run      overflow egress slack   egress slack   longest egress net
                  placed (ps)    global route
======== ======== ============== ============== ============================
top-30a  4        174.3          144.1          eg3_data[8], 207.7 um, 5
top-30b  0        157.3          132.4          eg3_data[249], 223.1 um, 6
top-30c  0        178.3          144.8          eg3_data[6], 208.5 um, 5
top-30d  92       157.2          135.2          eg3_data[247], 221.6 um, 5
======== ======== ============== ============== ============================

Longest egress net of each ink at placement (um):

========  =====  =====  =====  =====  =====
run       ink 3  ink 4  ink 5  ink 6  ink 7
========  =====  =====  =====  =====  =====
top-30a   207.7  187.6  168.4  149.1  130.0
top-30b   223.1  115.7  111.5  139.2  158.3
top-30c   208.5  115.3  112.1  139.3  158.9
========  =====  =====  =====  =====  =====

The three runs that reached the final stage, with the flow's own slacks on
extracted parasitics:

=============================  ========  ========  ========
figure                         top-30a   top-30b   top-30c
=============================  ========  ========  ========
egress repeaters, ink 3        1,393     1,434     1,326
egress repeaters, inks 4 to 7  4,554     3,894     3,863
egress repeaters, inks 3 to 7  5,947     5,328     5,189
egress setup slack at SS       77.1 ps   84.8 ps   116.2 ps
setup at SS                    40.0 ps   10.5 ps   59.0 ps
hold at FF                     -3.0 ps   9.7 ps    9.2 ps
standard cells                 28,085    27,355    27,670
route overflow                 0         1         1
router violations              0         0         0
=============================  ========  ========  ========

The worst setup path of top-30a and top-30b at the final stage is a scan
enable path into the hub (``u_limiter`` and ``u_ingress``), and the worst hold
path of top-30a at FF is ``in_valid`` into ``u_ingress.t1_valid``, so neither
figure comes from the egress. The repeaters of top-30a at the final stage (5,947)
agree with the 5,986 counted on top-26.

Plan taken
----------

Inks 4 to 7 are mirrored (MY) and inks 0 to 3 stay R0 (top-30c). Mirroring
took 625 repeaters off inks 4 to 7 at placement and 691 at the final stage.
Ink 3 stays R0: mirrored it had 173 fewer repeaters at placement but 41 to 108
more at the final stage, its longest net grew by 15 um and its egress slack
fell. A mirrored partition stands 0.108 um east of the column edge so that its
M5 pins stay on the top's tracks. The column channels are then 11.880 and
11.988 um.

.. code-block:: text

   floorplan: partitions 0 R0 1 R0 2 R0 3 R0 4 MY 5 MY 6 MY 7 MY, mirrored ones 0.108 um east
   egress: place, 4597 repeaters, 3826 on inks 3 to 7, worst slack 178.3 ps at eg3_data[178], longest eg3_data[6] 208.5 um
   egress: final, 5960 repeaters, 5189 on inks 3 to 7, worst slack 116.2 ps at eg3_data[134], longest eg3_data[10] 209.2 um
   channels: 8 channels between partitions, widest 11.988 um, limit 12.0 um
   PASS  frozen       4 of 4 items passed, 82 s

``make top-egress-picture`` drew the southwest arm of top-30c at placement
(``build/mpa_top/egress.png``), but with only part of each ink's egress nets
(see Egress picture below).

The floorplan check now holds each partition to its own orientation, and
fails on top-30a (inks 4 to 7 in R0), on top-30b (ink 3 in MY) and on a copy
of top-30c with ink 5 turned back to R0 (``make check-selftest-top``).
``make check-floorplan-top``, ``make check-channels`` and ``make
check-pin-order`` pass on top-30c.

What was not checked
--------------------

* Each plan was placed once, with the placer's fixed seed. An ink in the same
  orientation varied by up to 65 repeaters between runs (ink 6 in MY: 672, 607
  and 636), so the choice for ink 3 rests on its final count, its slack and
  its longest net more than on the count at placement.
* The slacks after global route come from routes rebuilt from the place
  stage's guides. The tool warns that it does not estimate parasitics from
  guides, but the worst slack of the top read this way equals the stage's own
  in every run (46.0, 66.0, 33.4 and 48.9 ps).
* The worst setup slack of top-30c after global route, 33.4 ps, is lower than
  top-30a's 46.0 ps, on a path that is not on the egress. It is 59.0 ps at the
  final stage.
* Only sign-off's ``frozen`` check was run. IR drop, flat timing across the
  levels, the scan shift simulation, DRC and LVS were not run on any of these
  layouts. The partitions' supply pins keep their height when mirrored, and
  the grid joined 208 of 208 partition supply straps.
* FS was not tried, and S only for ink 7.

Egress picture
--------------

``make top-egress-picture`` draws the southwest arm and ink 3 at placement, or
on the final layout with ``EGRESS_PICTURE_STAGE=final``. Each of inks 3 to 7
has its own colour, and other signal nets are hidden. Nets are drawn as
straight lines between their pins at placement and as routed wires on the
final layout.

The pictures of top-30c and of top-32 left out every egress net whose name
carries a bus index. The script handed each net name to the GUI's ``select``,
which reads the name as a pattern in which a bracket opens a class and a
backslash does not escape it, so neither ``eg7_data[5]`` nor
``eg7_data\[5\]`` matched anything. On top-32 each egress bit has
two nets, from the partition pin to its BUFx12f (``egress_drop*``) and from
the buffer to the notch port (``eg7_data[5]``). Only 258 of each ink's 514
nets were drawn, the 257 drop nets and the valid port net. Each pattern
character of a name now goes to ``select`` in a class of its own
(``eg7_data[[]5[]]``).

The script also checks what it draws, and draws nothing where a check fails.
For each of inks 3 to 7 it traces every egress output pin of the partition
through buffers and inverters to the top's ports, and it fails where

* a pin reaches no port, or a port other than its own (``eg_data[5]`` of
  ``u_ink7`` must reach ``eg7_data[5]`` alone),
* the ink has no egress pins, or their number differs from the ink's egress
  output ports,
* the number of nets that ``select`` highlighted differs from the number
  traced.

The GUI exits with 0 whatever the script exits with, and waits for input
after a Tcl error, so make reads the script's FAIL lines and stops the run
after 600 s.

Top-32 on the final layout, from release 1.2's build:

=====  =====  =====  ===========  ===================  ==================
ink    pins   ports  nets traced  highlighted before   highlighted after
=====  =====  =====  ===========  ===================  ==================
3      257    257    514          258                  514
4      257    257    514          258                  514
5      257    257    514          258                  514
6      257    257    514          258                  514
7      257    257    514          258                  514
=====  =====  =====  ===========  ===================  ==================

Run on release 1.2's final DEF, the script before the fix gives the picture
that was committed byte for byte, so the old and new pictures show the same
layout. At placement the fixed script also highlights 514 of 514 nets an ink
on top-32.

The check was seen to fail on three bad inputs, none of them kept. With the
old backslash pattern in place of the classes, on top-32 (inks 4 to 6
alike):

.. code-block:: text

   egress picture: FAIL ink 3, 258 nets highlighted of the 514 from its egress pins to its ports
   egress picture: FAIL ink 7, 258 nets highlighted of the 514 from its egress pins to its ports
   make: *** [flow/mpa_top.mk:322: top-egress-picture] Error 1

On a copy of top-32's final DEF with ports ``eg7_data[5]`` and
``eg7_data[6]`` swapped:

.. code-block:: text

   egress picture: FAIL ink 7, pin eg_data[5] reaches eg7_data[6], not eg7_data[5]
   egress picture: FAIL ink 7, pin eg_data[6] reaches eg7_data[5], not eg7_data[6]

With ``TOP_VIEWS`` set to a folder without the partition abstract, the LEF
reader's error (ORD-0001, file does not exist) left the GUI waiting, and make
failed at the 600 s limit with the log's last lines.

``doc/images/mpa_top_egress.png`` is top-34 (release 1.2.1) on the final
layout, where the check counted 514 nets of 514 for each of inks 3 to 7, drawn by ``make top-egress-picture EGRESS_PICTURE_STAGE=final`` and
copied there. At its scale the nets of one ink merge into one band, so the
count, not the picture, shows that none is missing. Top-30c was not drawn
again.
