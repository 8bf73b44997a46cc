Wide top at 869 ps
==================

Runs wide-1 to wide-3, the rectangular top ``mpa_wide`` of release 1.5,
built from main's RTL around eight copies of release 1.4's partition
(ink-34, unchanged). The outline, pins and decisions are derived in the
specification (*Specification of the mask allocator*, section Wide-outline
top of release 1.5). Slacks are the flow's own at SS (setup) and FF (hold),
on placement estimates before the tree and on extracted parasitics from the
final stage on, in the functional mode unless the layout's own mode is
named. Flat timing (``make wide-flat``) reads both levels' netlists and
extractions as one design, one corner a session.

.. image:: ../doc/images/mpa_wide.png
   :width: 520
   :alt: Routed wide top: hub strip under the north edge, inks 0 to 3 above inks 4 to 7

Routed wide top of run wide-3 (``make wide-readme-picture``).

Runs
----

Each run is the one before it with one change. The flow is the L's, with the
wide outline's floorplan, bump die and settings (``flow/mpa_wide.mk``).

=======  ===============================================  =========  ==========  ========
run      change                                           placed /   overflow    die
                                                          groute     at groute   (um2)
                                                          SS (ps)
=======  ===============================================  =========  ==========  ========
wide-1   first floorplan, write registers at their        +44.6 /    25          93,138
         sources as in the L                              +24.6
wide-1a  strip channel 12 um in place of 10               -- /       34          94,088
                                                          +23.9
wide-2   write registers left where placement puts them   +50.6 /    0           93,138
                                                          +30.8
wide-3   lower row's egress driven by HB2xp67             +70.9 /    0           93,138
                                                          -18.8
=======  ===============================================  =========  ==========  ========

wide-3 was taken through the clock tree, repair, routing and the finishing
stage (48 s for the whole top flow, 6 threads), and signed off. Its global
route estimate read -18.8 ps of setup, which the clock stage's repair took up
(+28.1 ps in the flow on the final top). Read again afterwards from its
global-route database and guides, the path is the head bus to ink 7's write
register (``head_data[18]`` to ``mw_data[466]``), 814 ps through nine small
slew buffers (BUFx3 to BUFx5) along the strip. It is the cost of leaving the
write registers beside their partitions (wide-2): the busy head bus now runs
the strip's whole length.

Global route of the first floorplan
-----------------------------------

wide-1's first global route overflowed in 25 gcells, 22 of them on M6::

    M4              948890        139010           14.65%             1 /  0 /  2
    M6              641572         92435           14.41%             1 /  0 / 22
    Total          6382179        674165           10.56%             3 /  0 / 25

The congestion report put every gcell in a vertical line at x = 76.4, 96.3,
161.3, 206.3 and 241.1 um, from y = 155 to 171 um, just over the upper row's
north edge. Those are the M7 strap pairs of the grid, whose via stacks down
to the M2 rails take horizontal tracks in every row. The nets in them were
the hub's trunks and the mask-write registers' runs. In the L the router's
592 write registers stand next to their sources in the hub and their quiet
runs go down the columns on M7. In the strip all of them run east along the
strip's horizontal tracks from the west end.

A 2 um wider strip channel (wide-1a) gave 34 gcells, since the overflow sits
where the wires cross the straps and not where the channel is tight. Leaving
the write registers where global placement puts them, beside their
partitions (wide-2), cut M4 demand from 139,010 to 94,613 and M6 from 92,435
to 60,013, and the overflow to 0. Only the 74-bit head bus runs east. The
placed setup rose from +44.6 to +50.6 ps. The L's 0.27 mW saving from the move
is given up in the wide top, whose power is held to the same goals below.

Egress hold of the lower row
----------------------------

The lower row's egress drops 9.9 um to the south edge, as ink 2's does to
the L's notch. ``make wide-egress-hold`` reads each ink's worst egress hold
at FF on the placed top, less the partition's smallest insertion delay at FF
(90.9 ps), which a balanced tree gives back. On wide-2 (BUFx3 on the lower
row, BUFx5 on the upper row)::

    egress hold: ink 0 worst eg0_data[123]    run   88.1 um, placed slack    74.9 ps, less insertion   -16.0 ps
    egress hold: ink 4 worst eg4_data[125]    run   10.1 um, placed slack    60.7 ps, less insertion   -30.2 ps

The same reading on top-41 gives ink 1 (88.4 um, met hold with the balanced
clock) -16.3 ps and ink 2 (10.5 um, met it only when clocked one buffer
later) -30.3 ps, so the lower row needs about 14 ps. The reading is
pessimistic as an absolute figure, because the top alone counts its budget
from a reference register about 12 ps later than flat timing's (*Top at
869 ps*, section Egress hold readings), so it was used only to compare rows
and layouts. Swapping the lower row's 1,028 drivers on wide-2's placed top
gave, at FF, +2.7 ps for BUFx2, +15.3 ps for HB1xp67 and +24.8 ps for
HB2xp67 over BUFx3. A later clock for four partitions would have widened the
flat skew, so wide-3 drives the short drops with HB2xp67, a setting of the
wide outline (``short_drop_fix driver``). The L keeps its clock buffer on
ink 2, and its layouts are unchanged (``make check-layouts``).

Paths by class
--------------

``make wide-path-classes`` on wide-3, setup at SS and hold at FF, budgets
counted from the top's own reference register:

=============  ===========  ===========  ===========  ===========
class          setup,       setup,       hold,        hold,
               placed (ps)  final (ps)   placed (ps)  final (ps)
=============  ===========  ===========  ===========  ===========
ingress to     196.7        116.0        63.4         29.3
upper row
hub to lower   148.9        70.9         77.7         40.6
row
coverage to    136.5        200.9        109.4        36.6
limiter
thinning       321.7        170.1        73.4         44.7
mask writes    389.7        334.2        47.1         17.8
mask credits   232.0        211.3        87.9         39.6
egress, upper  317.5        251.4        74.8         3.1
egress, lower  287.3        217.3        85.4         8.6
egress         121.3        198.5        31.2         24.8
credits
ingress ports  70.9         27.6         4.8          18.7
mask load      184.2        238.9        36.3         10.8
scan inputs    135.3        45.1         4.2          39.0
scan outputs   78.0         46.6         111.3        49.6
resets         729.0        768.6        --           --
=============  ===========  ===========  ===========  ===========

* Every class meets its budget at placement and at the final stage, so no
  class needed a fix of its own. The tightest are the ingress ports (the
  ``in_valid`` enable of the ingress clock gate, +27.6 ps) and the hub's
  configuration trunk to ink 7 at the far end of the lower row (+70.9 ps).
* The scan ports stand over their columns (DR-36). The worst scan output is
  ink 5's chain at +46.6 ps on the final top, against +1.9 ps for
  ``scan_out[3]`` in the L's flat timing. Flat timing of wide-3 reads the
  worst setup inside a partition (``cov_value[4]``, +9.5 ps).
* The resets have no hold check (released through synchronizers).
* The egress hold is read here from the top's own reference, which is about
  12 ps later than flat timing's. Flat timing reads the worst egress output
  at +15.9 ps (``eg2_data[117]``, upper row, ``make top-readings``).

Kept cells
----------

``make wide-kept-cells`` on wide-3:

=======================  =====  ==============  ==============  ==============
kept cells               cells  setup SS,       setup SS,       hold FF,
                                placed (ps)     final (ps)      final (ps)
=======================  =====  ==============  ==============  ==============
trunk BUFx12f            158    148.9           70.9            118.5
trunk BUFx16f            248    148.9           70.9            31.5
egress BUFx5, upper row  1,028  317.5           251.4           3.1
egress HB2xp67, lower    1,028  287.3           217.3           8.6
row
=======================  =====  ==============  ==============  ==============

The upper row's drops (88 um, 97 um with the 10 % allowance) take BUFx5 by
the L's table for a drop, the least-energy buffer within 150 ps of slew. Both
driver kinds keep more than 200 ps of setup at SS and stay RVT. The egress
hold at FF binds, as in the L.

Drop at placement
-----------------

``make wide-placed-drop`` solves the top's grid on the placed layout of
wide-3, with each partition drawing its goal of 43.2 mW and the top's own
cells their placed power scaled to 4.66 mW, fed at the committed bump
points. It was written and run after the first sign-off of wide-3, on that
run's placed database, and on top-41's for comparison:

=========  ===========  ===========  =====================
layout     VDD, placed  VSS, placed  sign-off, final
=========  ===========  ===========  =====================
top-41     1.827 %      1.593 %      2.224 %
wide-3     1.367 %      1.729 %      2.255 %
=========  ===========  ===========  =====================

The estimate reads about a quarter low against sign-off. Its voltage file
holds one node for each partition, so the solve seems to draw each
partition's current at one point; how sign-off spreads it was not read. Scaled by the L's ratio, wide-3's placed estimate is 2.10 %, under
the 2.3 % at which the grid would have been strengthened, and sign-off
measured 2.255 %. The grid is the L's, unchanged.

Cells by kind
-------------

Placed cells of each top by the step that put them in (``make costs-cells``,
``COSTS_TOP=mpa_wide`` for the wide top), fill aside:

=============  ==============  ==============
kind           top-41 (L)      wide-3
=============  ==============  ==============
logic          5,689           5,690
repeaters      6,850           4,281
hold cells     1,848           1,641
egress         2,056           2,056
clock          353             418
port buffers   364             364
spares         185             185
taps           9,085           7,244
scan           3               3
all            26,433          21,882
=============  ==============  ==============

The wide top needs 2,569 fewer repeaters, since no partition lies more than
one row from the strip: by ``make costs-chains``, the hub's other nets take
2,111 repeaters on 75 mm of wire against the L's 4,152 on 176 mm, and the
``px_data`` fan-out 250 against 1,001. It also has 207 fewer hold cells from
hold repair, although both rows sit close to the hub. The 1,028 HB2xp67
egress drivers of the lower row are delay cells as well, and they are
counted with the egress drivers: with them the wide top holds 2,669 delay
cells against the L's 1,848, and the wide block 5,589 (112.1 % of release
1.1's 4,987). Its egress drivers
take 194.8 um2 against the L's 323.1 um2, because the longest drops are
88 um where the L's reach 210 um.

Clock and power
---------------

Flat timing of wide-3 reads the core_clk spread over all 27,965 registers of
both levels at 518.5 to 595.7 ps at SS (77.1 ps) and 265.2 to 323.3 ps at FF
(58.1 ps). The latest register is a partition's (``u_ink4``), and no spare
flop lies outside the functional spread at either corner (``make
top-readings``), so none sits on the latest leaf. The spare flops of the wide
top are each on a free-running leaf of their own clock (``make
spare-clocks``, 20 spare flops).

Sign-off
--------

The first sign-off of wide-3 (``signoff run signoff/mpa_wide.toml``) passed
every check but ``record``, since ``runs/signoff.csv`` had no row for
``mpa_wide`` yet::

    PASS  slack        42 of 42 items passed, 931 s
    PASS  ir           2 of 2 items passed, 1310 s
    PASS  goals        6 of 6 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL mpa_wide (not signed off): 31 passed; failed: record; not applicable: frozen, antenna

The run was repeated with ``--record`` on the same layout and passed (SIGNOFF
PASS, 31 checks, 1,766 s), and the record was committed.

The top's own power like for like is sign-off's instances less the eight
partitions, 3.861 mW (``make costs-power COSTS_TOP=mpa_wide``), with the
port-driven ``in_data`` nets' 0.022 mW that no instance carries (``make
costs-ingress COSTS_TOP=mpa_wide``, checked against sign-off's switching of
the driven nets, 0.1759 against 0.1760 mW). It is 0.19 mW above the L's,
about what the L saved by moving the write registers to their sources, and
0.78 mW under its goal. Repeaters draw 1.220 mW of it and hold cells
0.141 mW.

=============================  ============  ============  ==================
figure                         top-41 (L)    wide-3        bar
=============================  ============  ============  ==================
setup at SS, sign-off          +16.8 ps      +33.9 ps      >= 0
hold at FF, sign-off           +6.6 ps       +7.3 ps       >= 0
flat setup at SS, ``func``     +1.9 ps       +9.5 ps       >= 0
flat hold at FF, ``func``      +8.7 ps       +5.3 ps       >= 0
flat skew at SS, FF            91.6, 50.4    77.1, 58.1    <= 100 ps
block power                    345.28 mW     345.47 mW     <= 350.3 mW
top's own power, with the      3.691 mW      3.883 mW      <= 4.66 mW
ingress wire
top IR drop                    2.224 %       2.255 %       <= 2.4 %
with the partition's 0.417 %   2.641 %       2.672 %       <= 3 %
die                            118,254 um2   93,138 um2    <= 98,000 (wide)
placed cells, taps and spares  17,163        14,453        <= 18,200
aside
repeaters (``costs-chains``)   6,850         4,281         <= 11,000
hold cells of the top          1,848         1,641         (open, DR-37)
SLVT                           13.0 %        8.8 %         <= 32 %
widest channel                 11.988 um     11.988 um     <= 12 um
input arrivals at or above     640 of 640    640 of 640    all
the partition's minimums
=============================  ============  ============  ==================

What was not run on wide-3: an ECO, and a layout of the alternatives that
were judged on the placed top (the clock lead for the lower row, a longer
drop by pin offset).
