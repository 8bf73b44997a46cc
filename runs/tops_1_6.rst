Both tops at SS
===============

Runs top-46 to top-51 and wide-4 to wide-6. Both tops are laid out again
around release 1.4's partition (ink-34, unchanged), after two repairs of the
top's RTL: a fabric reset alone no longer clears the mask-load FIFO's core
side (bench run ``packet_reset``), and the ingress judges an egress credit
against the count before a take (``surplus_take``). The static drop and the
power are now judged at SS, 0.63 V and 100 C, like every other target.
Slacks are the flow's own at SS (setup) and FF (hold) on the final stage,
and drops are the placed estimate (``make top-placed-drop``) unless a
sign-off run is named.

Runs
----

Each run is the one before it with one change.

=======  =================================================  ==============  =================
run      change                                             final, flow     top drop
                                                            SS / FF (ps)
=======  =================================================  ==============  =================
top-46   repaired RTL on top-41's flow, M8 and M9 2.0 um    +22.1 / +12.5   1.828 % placed,
         every 10 um                                                        TT
top-47   M8 and M9 2.0 um every 6 um (placed only)          --              1.190 % placed,
                                                                            TT
top-48   M8 and M9 1.5 um every 5 um (placed only)          --              1.364 % placed,
                                                                            TT
top-49   M8 and M9 1.9 um every 6 um                        +42.4 / +9.1    1.243 % placed,
                                                                            TT
top-50   every BUFx12f of the clock trees between the       -19.3 / +9.2    --
         straps (81 moved)
top-51   only each clock's root buffer between the straps   +26.1 / +12.0   sign-off below
wide-4   M8 and M9 1.9 um every 6 um                        +36.3 / +5.5    1.131 % placed,
                                                                            TT
wide-5   fab_clk's root between the straps                  +28.6 / +5.8    --
wide-6   core_clk's root too: a strap counts where it       +30.6 / +3.4    sign-off below
         reaches the row
=======  =================================================  ==============  =================

Grid
----

At TT the L's top dropped 2.224 % (top-41). At SS the same macro power
draws 11 % more current and its drop is a larger share of 0.63 V, which
comes to about 2.7 % against the top's 2.4 %. M8 and M9 carry nothing but
the mesh, so the mesh could grow without a routing cost. Straps of 1 um or
more need 1 um between them, so 2.0 um straps every 6 um (top-47) sit on the
rule, and 1.9 um (top-49) leaves 0.1 um. The denser 1.5 um every 5 um
(top-48) held less metal and dropped more. The bump plan is unchanged; each
pad now lands on two or three straps of its net.

A partial sign-off of top-49 (power and IR at SS, with the partitions at no
power because no whole partition run was yet there) showed a drop that the
mesh does not touch:

.. code-block:: text

   drop/VSS: 1.4808 % (at most 2.4), 9.33 mV at clkbuf_0_core_clk (130.302, 265.68)

The L's ``core_clk`` root, a BUFx12f, stood at the east end of a row in the
channel beside the notch corner. The row ends at 130.84 um, and its only VSS
strap is at 122 um, so the root drew its current over 8.3 um of 18 nm M1
rail. The root of each clock now moves to the middle of the nearest VSS and
VDD strap pair that reaches its row (top-51, 5.8 um in the L). Moving every
BUFx12f of the trees (top-50) cost 62 ps of setup. In the wide top the VDD
straps stop above the bottom row's lower edge, and the first rule passed the
root by; wide-6 counts a strap that reaches the row.

Sign-off
--------

Each level had one whole sign-off run with ``--record``, the partition first,
from main's build (the partition at ``97f8a58``, the L at ``6f33748`` and the wide top at
``35f7537``, all three on layouts built at ``9ea2cae``), and then ``make signoff``'s own steps on the same layouts.
The partition's layout is ink-34's, byte for byte (``make check-layouts``).

.. code-block:: text

   SIGNOFF PASS mpa_ink: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mpa_top: 32 passed; not applicable: antenna, record
   SIGNOFF PASS mpa_wide: 31 passed; not applicable: frozen, antenna, record
   mpa_top  drop/VDD: 2.1952 % (at most 2.4), 13.8 mV at u_ink0 (164.46, 416.601)
   mpa_top  drop/VSS: 1.8829 % (at most 2.4), 11.9 mV at u_ink7 (85.197, 27.637)
   mpa_wide drop/VDD: 2.1538 % (at most 2.4), 13.6 mV at u_ink2 (290.604, 104.211)
   mpa_wide drop/VSS: 2.1568 % (at most 2.4), 13.6 mV at u_ink6 (291.722, 25.747)

==================================  ================  ================  ================
figure                              top-41 / wide-3   top-51            wide-6
                                    (release 1.5)     (release 1.6)     (release 1.6)
==================================  ================  ================  ================
sign-off setup at SS / hold at FF   +16.8 / +6.6,     +19.0 / +9.8 ps   +37.0 / +6.1 ps
                                    +33.9 / +7.3 ps
flat setup at SS / hold at FF       +1.9 / +8.7,      +9.5 / +11.1 ps   +9.5 / +3.4 ps
                                    +9.5 / +5.3 ps
flat skew at SS / FF                91.6 / 50.4,      90.4 / 55.3 ps    81.9 / 46.9 ps
                                    77.1 / 58.1 ps
top drop                            2.224, 2.255 %    2.195 % at SS     2.157 % at SS
                                    at TT
drop with the partition             2.641, 2.672 %    2.710 % at SS     2.672 % at SS
block power                         345.28,           341.86 mW at SS   341.89 mW at SS
                                    345.47 mW at TT
top's own power, like for like      3.691, 3.883 mW   3.120 mW at SS    3.150 mW at SS
top hold cells                      1,848, 1,641      1,608             2,010
repeaters                           6,850, 4,281      7,007             4,245
placed cells, no taps or spares     17,163, 14,453    17,089            14,756
SLVT share                          13.0, 8.8 %       11.2 %            8.9 %
partition input arrivals            640, 640 of 640   640 of 640        634 of 640
==================================  ================  ================  ================

The partition at SS: +20.3 ps of setup, +6.1 ps of hold, 42.345 mW (42.701
at TT) and 0.515 % of drop (0.417 % at TT), against 0.6 %.

``make signoff``'s own steps were run one by one on the same layouts: the
macro, floorplan, scan shift, reset, bound, SLVT, channel, drop-share, flat
timing, pin order, spare clock and hand-off steps passed for all three
levels, ``make check-layouts`` held the partition to ink-34's DEF, and the
input arrivals passed on the L (640 of 640) and failed on the wide top (634
of 640, below).

The worst drop of both tops now lies on a partition's supply pin, where the
mesh's share of the path counts, and no longer at a clock buffer. Our own
estimate at SS on the final L (``DROP_STAGE=final make top-placed-drop``)
reads 1.535 % at the same pin of ``u_ink0``, so it reads about a third low,
as it did at TT.

Six of the wide top's partition input arrivals lie under the partition's
minimum of 50 ps at FF (``mw_addr[4]`` at 48.30 ps into ink 1 is the worst).
A route hold margin of 19 ps in place of 16 on wide-5 still left four under,
since the top's flow times the partition by its view, whose hold arcs ask less
than the budget. The wide top's flat timing holds there. The miss stands in
``signoff/pending``.

The mutant check by the design's bench alone is 29 of 30 and 20 of 20 in the
partition and 27 of 30 and 19 of 20 in each top, as at release 1.5, with the
second configuration seed and the count-wrap run now in the second bench.
Coverage stays 100 % of lines and branches by the design's bench alone.

Not run or not judged
---------------------

* No drop analysis with either chip's bump map or package.
* No fresh-clone release run was made for release 1.6. The whole runs
  above were made in main's build, one level at a time.
* The functional registers' spread and the egress hold readings of
  ``make top-readings`` were not read again on top-51.
