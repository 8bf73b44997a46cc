Release history of the mask allocator
=====================================

This note holds the full record behind the README: release 1.6's sign-off
runs of every level at SS, release 1.5's wide top against the L, release 1.4's table of targets with release 1.3's figures
beside it, release 1.3's table in full, the
status in full (RTL changes, what is closed, and every open and weak point
with its cause), and each release's changes and release run. Every figure
names its run (the table in ``runs/index.rst``), and each release run is
recorded in ``runs/release.rst``. How each release is built, and what every
make target does, is in *Building the mask allocator*.

Release 1.6
-----------

Release 1.6 repairs two faults of the top's RTL and judges the static drop and
the power at SS, 0.63 V and 100 C, like every other target. Both tops are laid
out again around release 1.4's partition (ink-34, unchanged), and every level
passes the sign-off command again (*Both tops at SS*). Release 1.6 is not
signed off: the two hold-cell bars for each top and one own check on the wide
top stay open (Open and weak points, below). The changes:

* Mask load: a fabric reset alone clears only ``ml_tready`` and the write
  side's packet-start flag. The FIFO's pointers, the router and the write
  queues follow the core reset alone, so every beat that the port has taken
  reaches its tile (bench run ``packet_reset``; review rows DR-39 to DR-41).
* Egress credits: a credit is judged against the count before the beat taken
  at the same edge, so a surplus credit with every credit home is ignored
  (bench run ``surplus_take``).
* Bench: the design's bench holds the two new runs; the second configuration
  seed and the count-wrap run move to the second bench, because the design's
  bench holds twelve runs at most.
* Top grid: M8 and M9 straps 1.9 um wide, one of each net every 6 um, in place
  of 2.0 um every 10 um, and each clock's root buffer between the nearest VSS
  and VDD M7 straps of its row (*Specification of the mask allocator*,
  section Power grid).

The figures below come from one whole sign-off run of each level with
``--record``, from main's build (layouts built at ``9ea2cae``, runs at
``97f8a58`` to ``35f7537``), and from ``make
signoff``'s own steps on the same layouts (*Both tops at SS*). No
fresh-clone release run was made for release 1.6.

========================================  ================  ================  ================
target                                    limit             ``mpa_top``       ``mpa_wide``
========================================  ================  ================  ================
sign-off, top                             PASS              SIGNOFF PASS      SIGNOFF PASS
                                                            (top-51)          (wide-6)
sign-off, partition                       PASS              SIGNOFF PASS      the same
                                                            (ink-34)          partition
setup at SS / hold at FF, top             slack >= 0        +19.0 / +9.8 ps   +37.0 / +6.1 ps
setup at SS / hold at FF, flat            slack >= 0        +9.5 / +11.1 ps   +9.5 / +3.4 ps
core-clock skew across the levels         at most 100 ps    90.4 at SS,       81.9 at SS,
                                                            55.3 at FF        46.9 at FF
partition input arrivals                  at or above the   640 of 640        634 of 640
                                          minimums                            (open)
top IR drop at SS, and with the           2.4 %, 3 %        2.195 %,          2.157 %,
partition                                                   2.710 %           2.672 %
block power at SS (top run)               at most 350.3 mW  341.86 mW         341.89 mW
top's own power at SS, like for like      at most 4.66 mW   3.120 mW          3.150 mW
partition power and drop at SS            43.2 mW, 0.6 %    42.345 mW,        the same
                                                            0.515 %           partition
top repeaters                             at most 11,000    7,007             4,245
top placed cells, no taps/spares          at most 18,200    17,089            14,756
SLVT share of the top                     at most 32 %      11.2 %            8.9 %
block hold cells                          60 % of 4,987     4,528, 90.8 %     4,930, 98.9 %
                                                            (open)            (open)
========================================  ================  ================  ================

Release 1.5
-----------

Release 1.5 adds a second top level, ``mpa_wide``, for a narrow-web press
chip whose serializer runs along the block's whole south side. It is a
rectangle built from main's RTL (``mpa_top`` as its top module) around eight
copies of release 1.4's partition, unchanged (run ink-34). The L top
``mpa_top`` stays release 1.4's layout (top-41), and main builds and signs
off all three levels (*Design review*, section Plan review of release 1.5,
DR-36 to DR-38):

* Limits: ``signoff/mpa_wide.limits.toml`` is release 1.4's top limits with a
  die-area goal of at most 98,000 um2. The testbench stays locked, and the
  bench, the second bench and the bound checks run on ``mpa_wide``'s
  netlists as on the L's.
* Floorplan: the hub in a strip under the north edge with each ink's ingress
  slice over its column, columns of inks k and k + 4, partition chains on the
  north edge over their columns (DR-36), mask load and test ports on the west
  edge, egress on the south edge under each column, ``core_clk`` at the middle
  of the south edge (*Specification of the mask allocator*, section
  Wide-outline top of release 1.5).
* Flow: the top's stages take an outline's floorplan, bump die and settings.
  In the wide top the router's write registers stay where placement puts
  them (the L's move to their sources overflowed the strip's global route),
  and the lower row's 10 um egress drops are driven by HB2xp67 delay cells
  for hold at FF, where the L clocks ink 2 one buffer later. The L's
  settings are unchanged, and ``make check-layouts`` holds the partition and
  the L top to release 1.4's final DEFs (*Wide top at 869 ps*).
* Release 1.4's open readings on top-41: flat timing's +9.1 ps is the egress
  hold that holds for the chip, and the functional registers' spread is
  87.0 ps at SS beside the 91.6 ps skew (*Integration of the mask
  allocator*, section Port budgets).
* The hold-cell bars stay open for ``mpa_wide`` as for the L (DR-37): the
  wide block holds 4,561 hold cells (91.5 % of release 1.1's 4,987), the wide
  top's own 1,641 against the L top's 1,848.

Release 1.5 is commit ``71a23ee``. In a fresh clone of it, with no build
folder, ``make signoff`` passed 28 of 28 steps in 4,734 s, with the partition
and the L top equal to release 1.4's DEFs and the wide top's equal to
wide-3's, ``make handoff`` passed for all three levels, and the sign-off
command with ``--release`` passed on each (``runs/release.rst``). The
hold-cell bars stood open at both tops, so release 1.5 is not signed off. The
figures below are those of that run, which repeats wide-3's sign-off.

========================================  ================  ================  ==========
target                                    limit             ``mpa_wide``      run
========================================  ================  ================  ==========
sign-off                                  PASS              SIGNOFF PASS      wide-3
setup at SS / hold at FF, top             slack >= 0        +33.9 / +7.3 ps   wide-3
setup at SS / hold at FF, flat            slack >= 0        +9.5 / +5.3 ps    wide-flat
core-clock skew across the levels         at most 100 ps    77.1 at SS,       wide-flat
                                                            58.1 at FF
partition input arrivals                  at or above the   640 of 640        input-
                                          minimums                            arrival
die area                                  at most           93,138 um2        wide-3
                                          98,000 um2
top repeaters                             at most 11,000    4,281             wide-3
top placed cells, no taps/spares          at most 18,200    14,453            wide-3
block power (top run)                     at most 350.3 mW  345.47 mW         wide-3
top's own power, like for like            at most 4.66 mW   3.883 mW          wide-3
top IR drop, and with the partition       2.4 %, 3 %        2.255 %, 2.672 %  wide-3
SLVT share of the top                     at most 32 %      8.8 %             check-slvt
widest channel                            at most 12 um     11.988 um         check-
                                                                              channels
block hold cells                          at most 60 % of   4,561, 91.5 %,    wide-3
                                          release 1.1       open
========================================  ================  ================  ==========

Release 1.4
-----------

Release 1.4 is a speed grade: ``core_clk`` at 869 ps (1.15 GHz) for presses
of up to 76 m/min, 18.4 Gpixel/s per ink, with every other target kept. Both
levels are laid out again from main's RTL in release 1.3's outlines, the
partition's pins and the top's ports, pins and pin order as before (*Design
review*, section Plan review of release 1.4, DR-30 to DR-35):

* The limits and the testbench are locked at 869 ps. The constraints, the
  bound checks and the reset check take the period from the top's design
  description, which sign-off compares with the limits, as it does the
  partition's.
* RTL: the balancer's read-modify-write selects are registered at P3
  (``p4_bypass``, ``p4_held``), so only the add and the halving mux follow the
  coverage read (DR-30).
* Partition flow: the clock gates' test enable is repaired for slew, the scan
  input delay cell is one size smaller, every pin takes release 1.3's place
  from that layout's interface extract, and every spare flop sits on a
  free-running leaf (*Partition at 869 ps*).
* Top flow: synthesis builds the limiter's factor stage 90 ps inside the
  period, soft blockages keep the hub's logic out of the row channels during
  global placement, the flow's own mode lets the serializer's side hold 30 ps
  of egress hold and gives scan enable the shift budget (DR-35), and the
  finish stage swaps VT of the same footprint on paths under 20 ps on the
  routed wires. The trunks and egress drivers keep their sizes and RVT after
  their slack was measured at 869 ps (DR-32). The spare latency cycle and the
  loop's spare cycle stay unspent (DR-33, DR-34) (*Top at 869 ps*).
* ``make signoff`` builds and checks release 1.4 alone. The partition's
  metal-only ECO stage of release 1.3 stays for later fixes and is not part of
  it.

Release 1.4 is commit ``300aee8``. In a fresh clone of it, with no build
folder, ``make signoff`` passed 19 of 19 steps in 2,915 s, ``make handoff``
passed, and the sign-off command with ``--release`` passed on both levels,
with both final DEFs equal to those of ink-34 and top-41 (``runs/release.rst``).
The partition's and the block's hold-cell bars stay open in
``signoff/pending``, so release 1.4 is not signed off.

Targets of release 1.4
----------------------

From the sign-off runs of ink-34 and top-41 at ``a2888c4`` and ``make
signoff``'s own steps on the same layouts, with release 1.3's figures
(ink-28, top-34, top-35, at 943 ps) beside them.

=====================================  ================  ==========================================  ==========
target                                 limit             measured (release 1.3)                      run
=====================================  ================  ==========================================  ==========
throughput per ink                     at least 16 px    16.00 pixels per cycle                      workload
ingress-to-egress latency              at most 9         8 cycles, equal to the model                workload
cross-ink loop                         at most 8         7 cycles, equal to the model                workload
partition sign-off                     PASS              SIGNOFF PASS                                ink-34
top sign-off                           PASS              SIGNOFF PASS                                top-41
partition setup at SS / hold at FF     slack >= 0        +20.3 / +6.8 ps (+34.4 / +6.9)              ink-34
top setup at SS / hold at FF           slack >= 0        +16.8 / +6.6 ps (+35.6 / +9.5)              top-41
flat setup at SS / hold at FF          slack >= 0        +1.9 / +8.7 ps (+27.5 / +7.1)               top-flat
core-clock skew across the levels      at most 100 ps    91.6 at SS, 50.4 at FF (63.2, 37.1)         top-flat
partition input arrivals               at or above the   640 of 640                                  input-arrival
                                       minimums
top repeaters                          at most 11,000    6,850 (6,913)                               top-41
top placed cells, no taps/spares       at most 18,200    17,163 (17,451)                             top-41
partition hold cells                   at most 150       365 (98), open                              ink-34
block hold cells, all levels           at most 60 % of   4,768, 95.6 % of 4,987 (57.1 %), open       ink-34,
                                       release 1.1                                                   top-41
partition power                        at most 43.2 mW   42.701 mW (40.544 at 943 ps)                ink-34
top's own power, like for like         at most 4.66 mW   3.691 mW (3.437)                            top-41
block power (top run)                  at most 350.3 mW  345.28 mW (327.770)                         top-41
partition utilization                  52 % +- 1         51.70 % placed, 52.31 % final               ink-34
channels between partitions            at most 12 um     11.99 um at most                            top-41
SLVT share, partition / top            at most 32 %      4.9 % / 13.0 % (6.9 / 9.3)                  check-slvt
static IR drop, partition              at most 0.6 %     0.417 % (0.391)                             ink-34
static IR drop, top                    at most 2.4 %     2.224 % (2.11)                              top-41
static IR drop, both levels            at most 3.0 %     2.641 % (2.50)                              check-ir
interface, partition / top             release 1.3 /     frozen 4 of 4 at both levels                ink-34,
                                       release 1.1                                                   top-41
outline, partition / top               7,560 / 118,460   7,559.6 / 118,254 um2                       ink-34, top-41
withdrawn 256x128 shape                in no netlist     none                                        check-macros
=====================================  ================  ==========================================  ==========

Every figure that passes through an SRAM rests on a single typical view with
a 10 % derate, and power and drop rest on the SRAMs' stated power, so these
are estimates.

Release 1.3.1
-------------

Release 1.3.1 signs off release 1.3's layouts at both levels, with no
layout, RTL, model, testbench or flow script changed:

* Release 1.3's plan (the fix of DR-29) asked for a top ``[frozen]`` table
  that keeps every kind and layer against the base top. The base top's final
  DEF is the top's own, so the check was asked to compare a layout with
  itself, which cannot fail; sign-off refuses that on purpose ("frozen.start
  is the final layout itself"). Release 1.3's top therefore failed
  ``--release`` on ``frozen`` alone, and a ``signoff/pending`` row with a
  ``tool:`` reason blamed the command. The requirement was wrong, not the
  command (*Design review*, section Correction to DR-29, after release 1.3).
* The top's ``[frozen]`` table is release 1.2.1's again: ports, pins, pin
  order and outline against release 1.1's interface extract
  (``archive/release-1.1``). The byte-equal top is shown by ``make
  check-base`` alone (the final DEF byte for byte, the GDS with its write
  dates zeroed, against the digests of a build of ``bd7a419``).
  ``signoff/pending`` is empty.
* The README is brought back to a short form; its former sections stand
  here and in *Building the mask allocator*, and a document check (``make
  check-docs``, in CI) holds every citation, path, picture and table of the
  documents.

Release 1.3.1 is commit ``e5a274d``. In a fresh clone of it, with no build
folder, ``make signoff`` passed 24 of 24 steps in 3,825 s (SIGNOFF PASS on the
partition with 30 checks and on the top with 33, the top's ``frozen`` 4 of 4),
``make handoff`` passed, and the sign-off command with ``--release`` passed on
both levels: the partition at 40.544 mW, +34.4 ps setup at SS and +6.9 ps hold
at FF, the top at 327.77 mW, +35.6 ps and +9.5 ps, with mutants by the first
bench alone 29 of 30 and 20 of 20 in the partition and 28 of 30 and 19 of 20
at the top, and faults 10 of 10. Every figure, every final DEF and, with the
write dates zeroed, every GDS equals release 1.3's (``runs/release.rst``).
Release 1.3.1 is signed off. Not run for the release: a drop analysis with
the chip's own bump map or package.

Targets of release 1.3 in full
------------------------------

Layout figures come from the record runs of release 1.3: ink-28, the partition
of release 1.2.1 (ink-27) with ``BALANCE.line`` put in by a metal-only ECO, and
top-35, the top of release 1.2.1 (top-34, unchanged byte for byte) with the
eight ECO'd partitions merged in. They were made at commit ``73f95d5`` and
rebuilt with the same figures from a fresh clone of release 1.3, ``db1bd0d``,
in its release run (``runs/release.rst``).
Bench figures come from the testbench, read again with the same values by
every sign-off run since ``0df0966``. Cell counts come from
``make cells``, the own checks from ``make signoff``'s steps on the same
layouts. Run names point to the table in ``runs/index.rst``; release 1.1's
figures (ink-21, top-29) stand beside the new ones where release 1.2 set a
bar, and release 1.2's (ink-25, top-32) where release 1.2.1 changed them.

=====================================  ================  ==========================================  ==========
target                                 limit             measured                                    run
=====================================  ================  ==========================================  ==========
throughput per ink                     at least 16 px    16.00 pixels per cycle                      workload
ingress-to-egress latency              at most 9         8 cycles, equal to the model                workload
cross-ink loop                         at most 8         7 cycles, equal to the model                workload
partition sign-off                     PASS              SIGNOFF PASS, also with --release           ink-28
top sign-off                           PASS              1.3: OPEN, FAIL with --release on           top-35
                                                         ``frozen`` alone, whose table compared the
                                                         top with itself; 1.3.1: SIGNOFF PASS, also
                                                         with --release
partition setup at SS / hold at FF     slack >= 0        +34.4 ps / +6.9 ps                          ink-28
top setup at SS / hold at FF           slack >= 0        +35.6 ps / +9.5 ps                          top-35
flat setup at SS / hold at FF          slack >= 0        +27.5 ps / +7.1 ps                          top-35 flat
core-clock skew across the levels      at most 100 ps    63.2 ps at SS, 37.1 ps at FF                top-35 flat
ECO cells added/removed/moved/resized  0 each            0 each                                      ink-28
ECO nets rerouted, partition           at most 21        21                                          ink-28
ECO masks, partition                   M2 to M4, V1 to   M2, V1, V2, M3, V3, M4; top DEF             eco-masks,
                                       V3                unchanged byte for byte                     check-base
top repeaters (1)                      at most 11,000    6,913 (14,014 at 1.1, 4,168 at 1.2)         top-34
top placed cells, no taps/spares (1)   at most 18,200    17,451 (21,207 at 1.1, 12,840 at 1.2)       top-34
partition hold cells (1)               at most 150       98 (443 at 1.1, 67 at 1.2)                  ink-28
block hold cells, all levels (1)       at most 60 % of   2,846, 57.1 % of 4,987                      ink-28,
                                       release 1.1                                                   top-34
partition power                        at most 40.62 mW  40.544 mW (40.542 at 1.2.1)                 ink-28
top's own power, like for like (2)     at most 3.92 mW   3.437 mW (4.585 at 1.2)                     top-34
block power (top run)                  at most 328.88    327.770 mW (327.751 at 1.2.1)               top-35
                                       mW
spare cells, partition / top           about 1 % /       135 (126 and 9 ties), 10 used by 1.3 /      ink-28,
                                       clusters of 30    185 in five clusters of 37                  top-34
top interface against release 1.1      unchanged         unchanged, top-34 byte for byte             check-base
partition utilization (taps, spares)   52 % +- 1         51.73 % placed, 52.27 % final               ink-28
channels between partitions            at most 12 um     11.99 um at most                            top-35
partition cells                        48,000 ceiling    12,414 synthesis, 13,413 placed (1)         ink-28
top cells                              30,000 ceiling    5,698 synthesis, 17,636 placed (1)          top-35
SLVT share, partition / top            at most 32 %      6.9 % / 9.3 %                               ink-28, top-35
static IR drop, partition              at most 0.6 %     0.391 %                                     ink-28
static IR drop, top                    at most 2.4 %     2.11 % VDD, 1.92 % VSS                      top-35
static IR drop, both levels            at most 3.0 %     2.50 %                                      check-ir
outline, partition / top               7,560 / 118,460   7,559.6 / 118,254 um2                       ink-28, top-35
GDS within the outline                 exactly           both levels, every layer                    check-handoff
routing layers, partition / top        M6 / M7           M2 to M6 / M2 to M7, no router violation    ink-28, top-35
withdrawn 256x128 shape                in no netlist     none                                        check-macros
=====================================  ================  ==========================================  ==========

(1) Placed cells, taps and fill aside, from ``make cells``; spares are counted
in the placed cells and in utilization, and set aside only where the bar
says so. The block has about 125,000 placed cells without taps, against the
first estimate of 207,000: ``NOZZLE_OFFSET_MAX`` stands at 48, the top of its
range, and the partition's logic is about half the planned 24,000 cells.
Release 1.1's hold cells are 8 x 443 in the partitions and 1,443 in the top.

(2) The power of every instance outside the partitions in the top's sign-off
run plus the switching of the port-driven ``in_data`` nets, which no
instance carries (``make costs-ingress``); no sign-off figure gives it. Its
bar is the lower of 3.92 mW and the block's goal less eight times the
partition's figure (*Power budget of release 1.2.1*).

Every figure that passes through an SRAM rests on a single typical view with a
10 % derate, and power and drop rest on the SRAMs' stated power, so these are
estimates.

Status in full
--------------

The RTL is frozen at commit ``ae5f79d``. Later RTL changes need a reason from a
report, a review or a failing test. Release 1.1 changed the limiter alone
(commit ``b34d6ba``); release 1.2 changes no RTL; release 1.2.1 gives each
partition write registers of its own in the mask-write router (commit
``15aa249``, reason: *Power budget of release 1.2.1*); release 1.3 adds
``BALANCE.line`` to the balancer (commit ``dfcab3e``, reason: the release 1.3
function, reviewed as DR-25 in the review table); release 1.4 registers the
balancer's read-modify-write selects at P3 (commit ``e1a931a``, reason:
DR-30 and the placed report of ink-29); release 1.5 changes no RTL; release
1.6 keeps the mask-load FIFO's pointers and the router's head through a fabric
reset (commit ``8447fcc``, reason: the failing bench run ``packet_reset``) and
ignores a surplus credit at a take (commit ``e188126``, reason: the failing
bench run ``surplus_take``). The
outline is a partition of
114.156 x 66.222 um (rows 36 nm inside its south and north edges), a top
bounding box of 250.56 x 471.96 um (118,254 um2), and an L-shaped die of
90,118 um2 once the serializer's 119.232 x 235.98 um notch is taken out.

Closed
~~~~~~

* Specification, interface note and review table (``doc/``), reference model
  and testbench (twelve runs), a second bench of six runs with bound checks
  on every clock gate, on each mask macro of each partition and on the mask
  write waits, a load bench of one run on the mask-load port's credit loop
  (*Verification*, section Load bench), and the RTL of both levels, all at
  869 ps since release 1.4. Coverage is 100 % of lines and branches. Mutants
  at a release count the first bench alone (``runs/mutant_survivors.rst``).
  The top's faults check plants eleven faults from ``tests/cases/faults`` and
  catches all.
* Release 1.4 lays out both levels again at 869 ps and passes the sign-off
  command at both (ink-34, top-41), with the partition's interface held to
  release 1.3's extract and the top's to release 1.1's.
* Every power goal of release 1.4 is met and the goals add up (*Power budget
  of release 1.2.1*, section Release 1.4 at 869 ps).
* Release 1.5 adds the wide top ``mpa_wide`` around the same partition and
  passes the sign-off command on it (wide-3), with every bar of release 1.4
  met there but the two hold-cell bars, and the partition and the L top
  still build to ink-34's and top-41's DEFs (``make check-layouts``).
* Release 1.6 repairs the mask-load FIFO's fabric reset and the count of a
  surplus credit at a take, and passes the sign-off command at every level
  with the drop and the power at SS: the partition (ink-34, 0.515 %), the L top (top-51, 2.195 %)
  and the wide top (wide-6, 2.157 %).
* Every level's GDS lies within its outline on every layer, and the hand-off
  views of all three levels (``make handoff``) read back without a fault.
* The partition views' clock-to-output arcs carry no derate, and the top's
  timing applies its 5 % to them exactly once (``runs/model_derate.rst``, on
  release 1.2's layouts; not measured again at 869 ps).

Open and weak points
~~~~~~~~~~~~~~~~~~~~

* Open: the partition holds 365 hold cells against the bar of 150, and the
  L block 4,528 (top-51), 90.8 % of release 1.1's, against 60 %. Most input
  cells come in pairs, and input minimums high enough to spare them were not
  delivered by the next layout of the top; four attempts are in *Partition
  at 869 ps*, section Hold cells. Both stand in ``signoff/pending``, and so
  do the same two bars for ``mpa_wide``, whose block holds 4,930 (98.9 %,
  wide-6): the eight partitions alone take 2,920 of the 2,992 that the bar
  allows.
* Open: six of the wide top's 640 partition input arrivals lie up to 1.7 ps
  under the partition's minimum of 50 ps at FF (wide-6, mask writes into
  inks 1 and 4, whose write registers stand beside them). The top's flow
  times the partition by its view, whose hold arcs ask less than the
  budget, so no repair sees these ends; flat timing holds there (+3.4 ps).
* Release 1.6's sign-off runs were made from main's build, one whole run a
  level, and not from a fresh clone.
* Flat skew at SS is 90.4 ps in the L (top-51) against 100 ps, and the wide
  top's flat hold at FF +3.4 ps (wide-6).
* The top's layout moved a lot between near-identical inputs at 869 ps: the
  tree came out 120 ps deeper on one netlist, hub logic landed in a channel
  on another, and setup repair was taken back whole for egress hold that no
  repair can mend (*Top at 869 ps*). The flow's fixes held the runs recorded,
  not every possible layout.
* The egress hold at FF reads +12.5 ps in the L's flat timing (top-51) and
  +23.1 ps in the wide top's (wide-6). The flow's own timing reads it about 10 ps lower, because the top alone counts
  the budget from its own registers, and sign-off reads it from the
  reference's early arrival (*Top at 869 ps*, section Egress hold readings).
* In the wide top the write registers stand beside their partitions, not at
  their sources, which costs about 0.19 mW against the L, and the lower
  row's egress relies on 1,028 HB2xp67 delay cells as drivers. A later clock
  for the lower row and a longer drop by pin offset were weighed on the
  placed top only (*Wide top at 869 ps*).
* The partition's power margin is 0.50 mW; the top's own 0.97 mW.
* The pins of release 1.3 doubled the partition's hold cells against pins
  placed from the netlist (172 against 412 in one flow); we did not find why.
* Release 1.3's metal-only ECO stage is kept but not run; it applies only to
  release 1.2.1's routed partition, and a later fix replaces its edits.
* Mutants at a release, by the first bench alone: partition 29 of 30 and 20
  of 20, top 27 of 30 and 19 of 20 (ink-34 and top-51 at release 1.6); with
  the second bench both levels catch all. Since release 1.6 the second bench
  also holds the second configuration seed and the count-wrap run, which the
  design's bench of twelve runs no longer fits. The bench is locked, so the
  survivors (``runs/release.rst``) got no new test.
* Bit 14 of the balancer's count is out of every run's reach, and the top's
  spare cells are untested in use.
* ``line`` is read twice for a step, with the beat and one slot later, so a
  ``BALANCE`` write in the slot right after a pixel beat changes only the
  second reading (*Interface of the mask allocator*, section Density
  balancer). The line register's reset value is not visible at the ports.
* The partition's abstract has a 32 nm stub at each end of every M6 supply
  strap, where the drop analysis draws part of its current (``make
  ir-path``).
* No drop analysis with the chip's own bump map or package was run, for
  either chip.

Release 1.3
-----------

Release 1.3 adds ``BALANCE[1]`` line: while it is set, the boundaries change
only at line starts, so every pixel beat of a line is compared against one
set of boundaries (*Interface of the mask allocator*, section Density
balancer). With line 0 the function is release 1.2.1's. Ports, latencies and
the top are unchanged. The change is made in metal alone on release 1.2.1:

* Main's RTL, model, bench and documents are release 1.3's. The base layouts
  are built from release 1.2.1's partition RTL kept in
  ``archive/release-1.2.1``, and ``make check-base`` holds their final DEF
  (byte for byte) and GDS (with the write dates zeroed, since every GDS write
  stamps them) to digests of a build of ``bd7a419`` (``eco/base_1_2_1.sha256``).
* The bench gained eleven cases in ``+test=balance`` (``runs/bench_1_3.rst``).
  Nine fail on release 1.2.1's RTL; all pass on release 1.3's RTL and
  netlists. Sign-off's mutants in the new logic are caught by the first bench
  alone.
* The partition's ECO (``make ink-eco``, ``runs/eco_1_3.rst``) uses ten cells
  of spare cluster ``c5``, moves the spare flop's clock pin 6.7 um to a
  free-running leaf, and routes the 21 touched nets on M2 to M4 with every
  other net held. No cell is added, removed, moved or resized. The masks M2,
  V1, V2, M3, V3 and M4 change and no other (``make ink-eco-masks``).
* The top's database is release 1.2.1's. Its merged GDS, flat timing, input
  arrivals and sign-off use the ECO's partition views, written into
  ``build/mpa_ink_eco/views``. The partition's Liberty arcs move by at most
  2.2 ps (*Integration of the mask allocator*, section Hand-off).
* ``make ink-input-arrival`` now holds every partition input's earliest
  arrival, over the eight copies, to the partition's input minimums at FF and
  SS, and runs in ``make signoff``.

Release 1.2.1 builds from a clone of ``bd7a419``, and main builds it too, as
the base of release 1.3 (``make ink-final top-final``, then ``make
check-base``). Release 1.2 builds from a clone of ``4a4bc48`` and release 1.1
from one of ``728be20``.

Release 1.3 is commit ``db1bd0d``. From a fresh clone of it, with no build
folder, ``make signoff`` passed 23 of its 24 steps in 3,574 s: the base check,
SIGNOFF PASS on the partition (30 checks), the ECO's mask list and its own
equivalence proof, flat timing, the input arrivals and every other own check;
the top's sign-off passed 32 checks and ended OPEN on ``frozen`` alone. ``make
handoff`` passed. With ``--release`` the partition passed and the top failed on
``frozen`` alone (``runs/release.rst``). The partition of release 1.3 is
signed off; the top is not signed off with ``--release``, because release
1.3 asked its ``[frozen]`` table to compare the top with itself, which the
command refuses on purpose (the ``tool:`` row that blamed the command was
untrue and is withdrawn in release 1.3.1), and its layout is release 1.2.1's,
which was. CI, with its ECO steps in the make lane, passed 17 of 17
steps from a clean clone of ``73f95d5`` in 477 s while a ``make signoff`` run
shared the machine, and from a clean clone of ``d661171``, the release
record's commit, in 432 s on an otherwise idle machine.

Release 1.2.1
-------------

Release 1.2.1 closes release 1.2's power goals at their causes, with the
function, the latencies and the top's interface unchanged:

* The goals first (*Power budget of release 1.2.1*): the port-driven
  ``in_data`` wire, which no instance carries, was computed from the sign-off
  runs of top-29 (0.142 mW) and top-32 (0.050 mW) and added to release 1.1's
  figure, and the goals were derived again by the same rule and written to
  add up: 40.62 mW for the partition, 3.92 mW for the top's own cells and
  328.88 mW for the top run.
* Partition: the spare flops' clock pins join their nearest leaf after the
  tree is built (ink-27); its repeaters and hold cells against ink-25 are
  traced in ``runs/ink_clock_power.rst``.
* Top: each ``t1_data`` register stands under its ``in_data`` port, so that
  the run behind it is the quiet one; each partition has write registers of
  its own, next to the head registers that load them (an RTL change); egress
  drivers are sized by their run (*Integration of the mask allocator*,
  section Sizes by stage); the clock tree offers BUFx12f to the root alone;
  the spare flops join the nearest free-running leaf of their own clock.
  Twelve trials were
  judged through the clock and repair stages on one power estimate
  (``make stage-power``); repair at BUFx6f was rejected for the setup it
  lost.
* The egress picture draws every egress net, and CI runs in four lanes
  (7 minutes).

The top's own power fell from 4.585 to 3.437 mW like for like, the top run's
from 330.288 to 327.751 mW and the partition's from 40.719 to 40.542 mW.

Release 1.2.1 is commit ``bd7a419``. From a fresh clone of it, with no build
folder, ``make signoff`` passed 17 of 17 steps in 1,969 s with SIGNOFF PASS on
both levels (the partition 29 checks passed, the top 33, only ``antenna`` not
applicable there), every sign-off figure equal to ink-27's and top-34's;
``make handoff`` built and read back every view with both GDS inside their
outlines; and the sign-off command with ``--release`` passed on both levels
(record 17 of 17 and 18 of 18, frozen 4 of 4, faults 10 of 10; mutants by the
first bench alone 29 of 30 and 20 of 20 in the partition, 28 of 30 and 19 of
20 at the top). Release 1.2.1 is signed off (``runs/release.rst``).
``signoff/pending`` is empty. Not run for the release: a drop analysis with
the chip's own bump map or package. A first release run, of
``45c6877``, failed at the top: sign-off's equivalence check left three
spare flops on gated leaves undecided, and the record still held top-32's
count of timed endpoints. The top's spare flops then moved to free-running
leaves (top-34), and the record was run again. Release 1.2 builds from
``4a4bc48`` and release 1.1 from ``728be20``, each from a clone of its
commit; main builds 1.2.1.

CI runs its steps in four lanes side by side: the top's bench and coverage,
the partition's bench, the top's mutants, and the make steps in their order.
From a clean clone of ``cb78a40`` it passed 14 of 14 steps in 440 s (7
minutes), against 1,372 s with the steps one after another at ``3d512a7``. The
top's mutant step (434 s), alone in its lane, sets the time. The load
average was 1.2 when the run started and rose to about 16 with its own lanes.
From a clean clone of ``141fd80``, with the new RTL and layouts, it passed 14
of 14 steps in 446 s while a sign-off run of the top shared the machine. From
a clean clone of ``43d99f0``, the release record's commit, it passed 14 of 14
steps in 338 s on an otherwise idle machine.

Release 1.2
-----------

Release 1.2 lays out both levels again from the release 1.1 RTL and spends far
fewer cells, with function, latencies and the top's interface unchanged:

* The costs were measured on release 1.1 before any change
  (``runs/recovery_1_2.rst``): cells by kind, the top's 14,014 repeaters walked
  back by cause, and power by group at both levels, from which the power
  goals were drawn.
* Egress: one BUFx12f under every egress pin, and inks 4 to 7 mirrored, whose
  egress pins then lie 16 um nearer the notch (``runs/top_egress.rst``).
* A repeater plan from the kit's wire RC and buffer delays at SS: BUFx12f and
  larger at most 150 um apart, estimates on M4, M6 and M7 (*Integration of the
  mask allocator*, section Repeater plan).
* The hub's broadcast nets as trunks along the partition columns
  (``runs/top_fanout.rst``).
* Partition input minimums by corner, from the top's earliest arrivals over
  three layouts: 67 hold cells in the partition, against 443.
* Spare cells: nine clusters in the partition (135 cells) and five at the top
  (185), their flops stitched into the chains of their clock domain.
* The top's ``frozen`` check holds ports, pins, pin order and outline to
  release 1.1's routed top.

The top's repeaters fell from 14,014 to 4,168, its placed cells without taps
and spares from 21,207 to 12,840, and the block's hold cells from 4,987 to
1,913; flat timing has +22.0 ps of setup at SS and +7.5 ps of hold at FF
(``runs/release_1_2.rst``). Power did not fall: the top's ``in_data`` inputs
drew 0.63 mW more (``runs/top_power.rst``) and the partition's clock tree
came out larger (``runs/ink_clock_power.rst``), so both power goals are open. The
ECO stage and its self-test stay for the next change, which brings its RTL
patch in ``eco/`` and a sign-off configuration of its own.

Release 1.2 is commit ``4a4bc48``. From a fresh clone of it, with no build
folder, ``make signoff`` rebuilt both layouts byte for byte (ink-25, top-32)
and gave SIGNOFF OPEN on both levels, the power goals being the only open
items (with the top's ``levels`` check, which reads the partition's OPEN);
DRC, LVS, the frozen interface and the ten planted faults passed at the top,
and all 14 own checks passed. ``make handoff`` built and read back every
view, both GDS inside their outlines. The sign-off command with ``--release``
fails on both levels, since a release allows nothing open
(``runs/release.rst``). Release 1.2 is therefore not signed off. A first
release run, of ``df3c229``, had failed DRC and LVS at the top because the
GDS merge put the mirrored partitions in the wrong place; ``4a4bc48`` mends
the merge. CI from a clean clone of ``4a4bc48`` passed 14 of 14 steps in 22
minutes, sharing the machine with the release run.

Release 1.1
-----------

Release 1.1 changes the limiter's factor: a region whose limit is not 0 keeps
at least one drop in sixteen when ``T > 16 L``, where 1.0.1 gave a factor of
0 and printed a void (*Interface of the mask allocator*, section Coverage and
the limiter, and the change histories of the specification and the interface
note). Ports, latencies, the cross-ink loop, the factor table and the
partition are unchanged.

* The model, then the bench's limiter run (64 probes at the rule's edges,
  which fail on the 1.0.1 limiter), then the limiter changed; a tenth fault
  takes the floor out again and is caught.
* The top was not laid out again. Its 1.0.1 layout is rebuilt byte for byte
  from the archived limiter (``make top-base-check``), and the new netlist's
  cone of ``factor_value[0]`` goes into it by ECO: 20 cells added, 6 removed,
  0 moved, 0 resized, 71 nets rerouted, with sign-off's ``frozen`` check
  judged (``runs/eco_1_1.rst``).
* The partition's views and the top's LEF and pin order are those of 1.0.1
  (``make check-handoff-release``).

Release 1.1 is commit ``728be20``. From a fresh clone of it, with no build
folder, ``make signoff`` gave SIGNOFF PASS for ``mpa_ink`` and ``mpa_top``
with all 17 steps passing, the partition's DEF byte for byte that of ink-21,
the rebuilt 1.0.1 top that of top-28 and the patched top that of top-29;
``make handoff`` built and read back every view, and ``make
check-handoff-release`` found the partition's views and the top's LEF and pin
order equal to 1.0.1's; the sign-off command with ``--release`` passed on
both levels (``runs/release.rst``). The top's ``frozen`` check is judged, not
N/A. After the release, commit ``032a125`` puts the bench's 1.1 probe cases in
tables with one call site each, the same probes in the same order, because
the compiled bench had grown from 14.1 to 24.4 MB of C++ and CI took 47
minutes; it is now 16.2 MB, and CI from a clean clone of ``032a125`` passed
14 of 14 steps in 16 minutes. ``signoff/pending`` is empty. The sign-off reports as not applicable
``antenna`` on both levels (the kit has no antenna rules) and, on the
partition, ``frozen``, ``rebuilt``, ``levels`` and ``faults``
(``doc/verification.rst``). What stays open is listed above under Open and
weak points; not run for the release is a drop analysis with the chip's own
bump map or package.

Main no longer rebuilds release 1.1: its layout, the 1.0.1 top under its ECO
and the checks against 1.0.1's views are built from a clone of ``728be20``.

Release 1.0.1
-------------

Release 1.0.1 mends what was found in release 1.0. Since 1.0:

* The utilization check counts taps and end caps. The partition's taps follow
  the kit's latch-up rule with wells shared between rows (1,312 to 423), the
  register files' tied mask bits share one tie each, the clock tree is
  balanced at FF, an area pass runs before global route, and hold is repaired
  one corner at a time on global routes: 53.76 % to 52.36 % final.
* The partition's rows stand 36 nm inside its south and north edges (die
  114.156 x 66.222 um, 7,559.6 um2) and the top's start two rows above its
  south edge, so both GDS lie within their outlines; the hand-off read-back
  checks every layer against the LEF outline exactly.
* The partition's M5 straps stand every 3.6 um (was 5.4) so that no rail end
  between the macros hangs over 2.4 um from one, which held its drop at
  0.391 %.
* The top repairs setup and SS hold with the slow corner alone and FF hold
  with the fast corner alone, and both levels read their constraints again on
  global routes.
* The drop split (``make ir-path``) reads the sign-off run's own results and
  solves nothing; the model that solved its own copy of the grid is gone.
* The bound checks hold each mask macro of each partition and the mask write
  wait, the partition's sign-off runs them, and nine faults are planted.
* The checks that sign-off reports as not applicable are listed with their
  reasons in ``doc/verification.rst``.

Release 1.0.1 is commit ``4e6ae4a``. From a fresh clone of it, with no build
folder, ``make signoff`` gave SIGNOFF PASS for ``mpa_ink`` and ``mpa_top``
with all 16 steps passing and both final layouts byte for byte those of ink-21
and top-28, ``make handoff`` built and read back every view with both GDS
inside their outlines, and the sign-off command with ``--release`` passed on
both levels (``runs/release.rst``). ``signoff/pending`` is empty. The
sign-off reports some checks as not applicable, none of them waived:
``antenna`` on both levels (the kit has no antenna rules), ``frozen`` on both
(the configuration freezes nothing, no ECO having been made), and on the
partition ``rebuilt`` (no ``[[rebuilt]]`` view is listed), ``levels`` (no
macro is a hardened block with a GDS and no netlist) and ``faults`` (no
``[[fault]]`` is listed for this run; the top plants them), as
``doc/verification.rst`` lists them. What stays open is listed above under
Open and weak points; not run for the release is
a drop analysis with the chip's own bump map or package. The bench runs
extended for the partition's mutant survivors came after the release, at
commit ``84451c5``, with the same bench figures.

Release 1.0
-----------

Release 1.0 is commit ``fd838b0``. From a fresh clone of it, ``make signoff``
gave SIGNOFF PASS for ``mpa_ink`` and ``mpa_top`` with all 12 own checks
passing, ``make handoff`` built and read back every view, and the sign-off
command with ``--release`` passed on both levels (``runs/release.rst``).
``signoff/pending`` is empty.

Not run for release 1.0: the partition's own mutant check with the second
bench, the per-cycle bound on mask write waits, and any drop analysis with the
chip's own bump map or package. Its partition stood at 53.76 % with taps
counted, and both levels' GDS reached 23 and 27 nm past their outlines.
