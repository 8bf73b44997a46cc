Release 1.5
===========

Release 1.5 is commit ``71a23ee``: the wide top ``mpa_wide`` (wide-3) beside
release 1.4's partition (ink-34) and L top (top-41). In a fresh clone of it,
with no build folder, ``make signoff``, then ``make handoff``, then the
sign-off command with ``--release`` on each level ran in that order (started
12:46 UTC on 2026-12-27, ended 14:53). Documents were edited beside it, and
a few short report runs (``make wide-placed-drop``, ``make top-placed-drop``)
read the main build's placed databases while it ran.

make signoff
------------

4,734 s in all, 28 of 28 steps passed. The partition built from its RTL to
GDS and views in 48 s, the L top in 152 s and the wide top in 140 s.
``make check-layouts`` found both release 1.4 DEFs equal by digest, and the
wide top's final DEF equals wide-3's (``db84856e``).

.. code-block:: text

   base: PASS 2 of 2 equal to release 1.4's
   SIGNOFF PASS mpa_ink: 30 passed; not applicable: antenna, rebuilt, levels, faults [1015 s]
   SIGNOFF PASS mpa_top: 33 passed; not applicable: antenna [1674 s]
   SIGNOFF PASS mpa_wide: 32 passed; not applicable: frozen, antenna [1488 s]
   macros: PASS   floorplan: PASS (all three)   scan: PASS (all three)   reset: PASS   bound: PASS
   slvt: PASS (4.9 %, 13.0 %, 8.8 %)   channels: PASS (both tops, widest 11.988 um)
   ir: PASS (2.641 % with the L, 2.672 % with the wide top, of 3.0)
   flat func SS, L: setup 1.9 ps, skew 91.6 ps    flat func FF, L: hold 8.7 ps, skew 50.4 ps
   flat func SS, wide: setup 9.5 ps, skew 77.1 ps flat func FF, wide: hold 5.3 ps, skew 58.1 ps
   input-budgets: PASS 640 arrivals (both tops)
   pin-order: PASS (all three)   spares: PASS   handoff: PASS mpa_ink, mpa_top, mpa_wide=mpa_top
   signoff: 28 passed, 0 failed

make handoff
------------

50 s, PASS for all three levels, every view read back, every GDS inside its
outline. The wide top's views are ``build/handoff/mpa_wide/mpa_wide.*`` and
hold the cell ``mpa_top``.

--release
---------

.. code-block:: text

   SIGNOFF PASS mpa_ink: 30 passed; not applicable: antenna, rebuilt, levels, faults   [575 s]
   SIGNOFF PASS mpa_top: 33 passed; not applicable: antenna   [1194 s]
   SIGNOFF PASS mpa_wide: 32 passed; not applicable: frozen, antenna   [1045 s]

The partition and the L top pass with release 1.4's figures, each equal to
its record (17 of 17 and 18 of 18). The wide top passes with ``levels`` on
the partition's run, goals 6 of 6 (throughput 16, latency 8, loop 7, die
area 93,138 um2 of at most 98,000, block power 345.47 mW of at most 350.3,
14,638 placed cells with the 185 spares of at most 18,385), faults 10 of 10,
record 18 of 18, coverage 100 % of lines and branches, setup +33.9 ps, hold
+7.3 ps, IR drop 2.255 %. Its ``frozen`` check has nothing to judge, since the
wide top has no earlier interface.

Mutants by the first bench alone: the partition 29 of 30 and 20 of 20, each
top 27 of 30 and 19 of 20. The wide top's survivors are the L's four, since
the design and the draw are the same: the limiter's ``~reset_n`` stuck at 0
in a row gate's enable, a factor-table row gate's clock inverted,
``scan_en`` stuck at 0 in a gate's test enable, and (control) the
balancer's reset inverted in a mask-reader gate's enable. The bench is
locked, so no test was added.

The hold-cell bars stand open in ``signoff/pending`` under keys of the
project's own, for both tops: the partition's 365 against 150, the L block's
4,768 (95.6 %) and the wide block's 4,561 (91.5 %) against 60 % of release
1.1's 4,987.

Not run for the release: a drop analysis with either chip's bump map or
package.

Release 1.4
===========

Release 1.4 is commit ``300aee8``, the 1.15 GHz grade: both levels laid out
again at 869 ps (ink-34, top-41). In a fresh clone of it, with no build
folder, ``make signoff``, then ``make handoff``, then the sign-off command
with ``--release`` on each level ran in that order (started 09:27 UTC on
2026-12-27, ended 10:58). Documents were edited and one CI run (``make ci`` from a clone of
``135d729``) ran beside it.

make signoff
------------

2,915 s in all, 19 of 19 steps passed. The partition built from its RTL to
GDS and views in 53 s and the top in 132 s; both final DEFs equal those of
ink-34 and top-41 byte for byte.

.. code-block:: text

   SIGNOFF PASS mpa_ink: 30 passed; not applicable: antenna, rebuilt, levels, faults [761 s]
   SIGNOFF PASS mpa_top: 33 passed; not applicable: antenna [1752 s]
   macros: PASS     floorplan: PASS (both levels, partition at 52.31 %)   scan: PASS (both levels)
   reset: PASS      bound: PASS     slvt: PASS (4.9 %, 13.0 %)
   channels: PASS (widest 11.988 um)   ir: PASS (2.641 % of 3.0)
   flat func SS: setup 1.9 ps, hold 22.1 ps, skew 91.6 ps
   flat func FF: setup 209.7 ps, hold 8.7 ps, skew 50.4 ps
   input-budgets: PASS 640 arrivals at or above the partition's minimums
   pin-order: PASS mpa_ink, 439 ports; mpa_top, 2443 ports    spares: PASS    handoff: PASS mpa_ink, mpa_top
   signoff: 19 passed, 0 failed

The partition's ``frozen`` check held its ports, pins, pin order and outline
to release 1.3's extract, the top's to release 1.1's, 4 of 4 each. The
record check now passes at both levels against the figures recorded from
ink-34 and top-41.

make handoff
------------

54 s, PASS for both levels, every view read back, both GDS inside their
outlines.

--release
---------

.. code-block:: text

   SIGNOFF PASS mpa_ink: 30 passed; not applicable: antenna, rebuilt, levels, faults   [895 s]
   SIGNOFF PASS mpa_top: 33 passed; not applicable: antenna   [1588 s]

The partition passes with ``frozen`` 4 of 4, goals 2 of 2 (power 42.701 mW
of at most 43.2, die area), record 17 of 17, mutants by the first bench alone
29 of 30 and 20 of 20, setup +20.3 ps at SS, hold +6.1 ps (at TT), IR drop
0.417 %. The top passes with ``frozen`` 4 of 4 against release 1.1's
extract, ``levels`` on the partition's run, goals 6 of 6 (block power 345.28
mW of at most 350.3, 17,348 placed cells with the 185 spares of at most
18,385, throughput 16, latency 8, loop 7, die area), faults 10 of 10, record
18 of 18, mutants by the first bench alone 27 of 30 and 19 of 20, setup
+16.8 ps, hold +6.6 ps, IR drop 2.224 %.

The mutants that the first bench misses at a release: in the partition,
``g_bank[1].reading`` stuck at 1 in the high half's enable; at the top, the
limiter's ``~reset_n`` stuck at 0 in a row gate's enable, a factor-table row
gate's clock inverted, ``scan_en`` stuck at 0 in a gate's test enable, and
(control) the balancer's reset inverted in a mask-reader gate's enable. The
bench is locked for this release, so no test was added; release 1.3.1's
top missed one fewer of its own set.

The two hold-cell bars stand open in ``signoff/pending`` under keys of the
project's own, which the sign-off command does not judge: the partition's
365 hold cells against 150, and the block's 4,768, 95.6 % of release 1.1's,
against 60 % (*Partition at 869 ps*, section Hold cells).

Not run for the release: a drop analysis with the chip's own bump map or
package, and release 1.3.1's own sign-off in a clone made where no locked
limits lie beside it (only its lock check was run there, which was not
applicable, as the building notes say).

Release 1.3.1
=============

Release 1.3.1 is commit ``e5a274d``. It changes no layout, RTL, model,
testbench or flow script of release 1.3: the top's sign-off configuration
gets back release 1.2.1's ``[frozen]`` table (ports, pins, pin order and
outline against release 1.1's interface extract), ``signoff/pending`` loses
its one row and is empty, and the documents say that release 1.3's top
``[frozen]`` table compared the top with itself. In a fresh clone of it,
with no build folder, ``make signoff``, then ``make handoff``, then the
sign-off command with ``--release`` on each level ran in that order (started
05:08 UTC on 2026-12-27, ended 06:52). No other build or sign-off run shared
the machine; documents were edited beside it.

make signoff
------------

3,825 s in all, 24 of 24 steps passed.

.. code-block:: text

   base: PASS 4 of 4 equal to release 1.2.1's
   SIGNOFF PASS mpa_ink: 30 passed; not applicable: antenna, rebuilt, levels, faults [856 s]
   SIGNOFF PASS mpa_top: 33 passed; not applicable: antenna [1587 s]
   gds-layers: PASS exactly M2 V1 V2 M3 V3 M4 differ
   eco-equiv: Verdict: EQUIVALENT (exit 0) ... the run starts from a reset, 4 ticks of core_clk: rst_n=0 [857 s]
   macros: PASS     floorplan: PASS (both levels)   scan: PASS (both levels)
   reset: PASS      bound: PASS                     slvt: PASS
   channels: PASS   ir: PASS (2.503 % of 3.0)
   flat func SS: setup 27.5 ps, hold 23.6 ps, skew 63.2 ps
   flat func FF: setup 270.0 ps, hold 7.1 ps, skew 37.1 ps
   input-budgets: PASS 640 arrivals at or above the partition's minimums
   pin-order: PASS mpa_top, 2443 ports    spares: PASS    handoff: PASS mpa_ink, mpa_top
   signoff: 24 passed, 0 failed

The top's ``frozen`` check now judges its interface: 4 of 4 items, 0 changes
each (ports, pins, pin order, outline). Its report also counts figures of
the kinds that the table does not keep, since the extract holds only release
1.1's die area, rows, pins and eight partition instances: 17,636 cells added
(the top's own placed cells), 4 moved (inks 4 to 7, mirrored since release
1.2), 0 removed, 0 resized and 20,077 nets rerouted. No goal reads them.

make handoff
------------

40 s, PASS for both levels, every view read back, both GDS inside their
outlines. The partition's views are the ECO's.

--release
---------

.. code-block:: text

   SIGNOFF PASS mpa_ink: 30 passed; not applicable: antenna, rebuilt, levels, faults   [821 s]
   SIGNOFF PASS mpa_top: 33 passed; not applicable: antenna   [1497 s]

The partition passes as in release 1.3: ``frozen`` 17 of 17, goals 7 of 7
(cells added, removed, moved and resized 0, nets rerouted 21 of at most 21,
power 40.544 mW of at most 40.62), record 17 of 17, mutants by the first
bench alone 29 of 30 and 20 of 20, setup +34.4 ps at SS, hold +6.9 ps at FF,
IR drop 0.391 %.

The top passes with ``--release``: ``frozen`` 4 of 4 (ports, pins, pin order
and outline against release 1.1's extract, 0 changes each), ``levels`` on the
ECO'd partition's run, goals 6 of 6 (power 327.77 mW of at most 328.88),
faults 10 of 10, record 18 of 18, mutants by the first bench alone 28 of 30
and 19 of 20 (survivors 10, 14 and 105, as at release 1.2.1), setup +35.6 ps
at SS, hold +9.5 ps at FF. Release 1.3.1 is signed off at both levels.

After the release
-----------------

The commits after ``e5a274d`` change documents and run records, and add the
document check (``make check-docs``) with its self-test to CI; no file that
the build or sign-off reads changes. CI from a clean clone of ``8c30823``
passed 18 of 18 steps in 518 s, the document check among them, on an
otherwise idle machine.

Against release 1.3
-------------------

Every figure equals release 1.3's. The two release runs' reports (each
level's ``make signoff`` run and ``--release`` run) differ only in the bench's
simulation time, in their own folder names, in the order in which the top's
ten faults were listed, in which bench run caught a mutant first (every
mutant's verdict is the same), in the GDS digests, and in the top's ``frozen``
check, which now runs. The final DEFs of the base, the ECO'd partition and
the top, and the ECO'd partition's netlist and SPEF, are byte for byte those
of release 1.3's run; every GDS equals its release 1.3 copy with the write
dates zeroed (compared with the base check's digest). Only run times differ:
``make signoff`` took 251 s more than at release 1.3, 157 s of them in the
top's sign-off, which ends with its mutant check (finished at 1,250 s into
the run, against 1,152 s); its ``frozen`` check now compares two layouts and
finished at 92 s, where release 1.3's refused at 28 s.

Release 1.3
===========

Release 1.3 is commit ``db1bd0d``. From a fresh clone of it, with no build
folder, we ran ``make signoff``, then ``make handoff``, then the sign-off
command with ``--release`` on each level, in that order and in one clone
(started 02:57 UTC on 2026-12-27, ended 04:31). No other run shared the
machine.

make signoff
------------

3,574 s in all, 23 of 24 steps passed. The base partition built from release
1.2.1's kept RTL to GDS and views in 46 s and the base top in 114 s, and both
final DEFs and GDS matched release 1.2.1's digests. The ECO, its
resynthesised RTL and its views took 30 s, the top's merged GDS and views
90 s. The ECO's final DEF is byte for byte that of the work's build (ink-28),
and the top's final DEF that of top-34.

.. code-block:: text

   base: PASS 4 of 4 equal to release 1.2.1's
   SIGNOFF PASS mpa_ink: 30 passed; not applicable: antenna, rebuilt, levels, faults [858 s]
   SIGNOFF OPEN mpa_top (not signed off): 32 passed; open: frozen; not applicable: antenna [1430 s]
   gds-layers: PASS exactly M2 V1 V2 M3 V3 M4 differ
   eco-equiv: Verdict: EQUIVALENT (exit 0) ... the run starts from a reset, 4 ticks of core_clk: rst_n=0 [804 s]
   macros: PASS     floorplan: PASS (both levels)   scan: PASS (both levels)
   reset: PASS      bound: PASS                     slvt: PASS (6.9 % / 9.3 %)
   channels: PASS (widest 11.988 um of 12.0)        ir: PASS (2.503 % of 3.0)
   flat func SS: setup 27.5 ps, hold 23.6 ps, skew 63.2 ps
   flat func FF: setup 270.0 ps, hold 7.1 ps, skew 37.1 ps
   input-budgets: PASS 640 arrivals at or above the partition's minimums
   pin-order: PASS mpa_top, 2443 ports    spares: PASS    handoff: PASS mpa_ink, mpa_top
   signoff: 23 passed, 1 failed: signoff-top

The failed step is the top's sign-off, which ends OPEN on its ``frozen``
check alone (``signoff/pending``): the command refuses a start that is
byte-equal to the final layout, and release 1.3 keeps the top's DEF equal to
the base's. The base check, which holds that DEF to release 1.2.1's digest,
stands in for it.

make handoff
------------

38 s, PASS for both levels, every view read back, both GDS inside their
outlines. The partition's views are the ECO's.

--release
---------

.. code-block:: text

   SIGNOFF PASS mpa_ink: 30 passed; not applicable: antenna, rebuilt, levels, faults   [652 s]
   SIGNOFF FAIL mpa_top (not signed off): 32 passed; failed: frozen; not applicable: antenna   [1397 s]

The partition passes with ``--release``: ``frozen`` 17 of 17 (the clock tree
with ``spare_c5_flop_0`` under ``except``), goals 7 of 7 (cells added,
removed, moved and resized 0, nets rerouted 21 of at most 21, power 40.544
mW of at most 40.62), ``equiv`` against release 1.3's RTL synthesised again,
``rtl``, ``drc``, ``lvs``, record 17 of 17, mutants by the first bench alone
29 of 30 and 20 of 20 (the miss is survivor 7, ``mpa_mask_reader.sv:68``, as
at release 1.2.1). Setup +34.4 ps at SS, hold +6.9 ps at FF, IR drop
0.391 %.

The top fails with ``--release`` on ``frozen`` alone, which a release does not
allow to stay open. Every other check passes: ``levels`` on the ECO'd
partition's run, goals 6 of 6 (power 327.77 mW of at most 328.88), faults 10
of 10, record 18 of 18, mutants by the first bench alone 28 of 30 and 19 of 20
(survivors 10, 14 and 105, as at release 1.2.1), setup +35.6 ps at SS, hold
+9.5 ps at FF. Release 1.3's top is therefore not signed off with
``--release``; its layout is release 1.2.1's, which was.

Note after release 1.3: the record above is as it was run, and its reading of
the ``frozen`` refusal was wrong. The top's ``[frozen]`` table of release 1.3
kept every kind against the base top, whose final DEF is the top's own, so it
asked the check to compare a layout with itself. That cannot fail, and the
command refuses it on purpose; the ``tool:`` row in ``signoff/pending`` that
blamed the command was untrue. The requirement for that table was wrong.
Release 1.3.1 withdraws the row, gives the table back to the top's interface
against release 1.1's extract, and leaves the byte-equal top to ``make
check-base``.

Release 1.2.1
=============

Release 1.2.1 is commit ``bd7a419``. From a fresh clone of it, with no build
folder, we ran ``make signoff``, then ``make handoff``, then the sign-off
command with ``--release`` on each level, in that order and in one clone
(started 22:51 UTC on 2026-12-26, ended 23:54). No other run shared the
machine.

make signoff
------------

1,969 s in all, 17 of 17 steps passed. The partition built from its RTL to
GDS and views in 32 s and the top to its merged GDS in 93 s. With no patch in
``eco/`` no ECO was built.

.. code-block:: text

   SIGNOFF PASS mpa_ink: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults [544 s]
   SIGNOFF PASS mpa_top: 33 passed; not applicable: antenna [1227 s]
   PASS  equiv        6 of 6 items passed (top; compared with scan_en = 0, test_mode = 0)
   PASS  frozen       4 of 4 items passed (ports, pins, pin order, outline against release 1.1)
   PASS  goals        6 of 6 items passed (top)
   PASS  faults       10 of 10 items passed
   PASS  drc          3 of 3 items passed     PASS  lvs  7 of 7 items passed
   macros: PASS     floorplan: PASS (both levels)   scan: PASS (both levels)
   reset: PASS      bound: PASS                     slvt: PASS (6.9 % / 9.3 %)
   channels: PASS (widest 11.988 um of 12.0)        ir: PASS (2.503 % of 3.0)
   pin-order: PASS (2443 ports)                     spares: PASS
   flat func SS: setup 27.7 ps, hold 23.7 ps, skew 63.2 ps
   flat func FF: setup 270.0 ps, hold 7.1 ps, skew 37.1 ps
   signoff: 17 passed, 0 failed

Every figure of both sign-off runs equals that recorded for ink-27 and top-34
(sign-off's ``record`` check compares them, below). The DEFs were not
compared byte for byte with the record runs', whose build folder no longer
exists.

==========================  ================  ================
figure                      mpa_ink           mpa_top
==========================  ================  ================
setup at SS                 +34.7 ps          +35.6 ps
hold at FF                  +6.9 ps           +9.5 ps
power (bar)                 40.542 mW         327.751 mW
                            (40.62)           (328.88)
clock power                 0.761 mW          0.868 mW
static IR drop              0.391 %           2.112 %
placed cells                13,413            17,636
timed endpoints             14,528            17,534
clock skew                  29.0 ps           30.3 ps
SLVT share                  6.9 %             9.3 %
mutants, own bench alone    96.7 %, 100 %     93.3 %, 95.0 %
==========================  ================  ================

The partition's timing views are written one corner a session (section
*Views for the top* of the partition's makefile) from constraints without
the driving cell. In this run the fastest clock-to-output arc of the views
(``eg_data[105]``) is 276.95 ps at SS, 193.90 ps at TT and 147.07 ps at FF, so
the fast view carries the fast corner's arcs and not the slow ones.

make handoff
------------

50 s. Every view of both levels written and read back (40 items), each GDS
within its outline:

.. code-block:: text

   handoff: ok mpa_ink GDS extent (0,0;114.156,66.222) within the LEF outline (0,0;114.156,66.222)
   handoff: ok mpa_top GDS extent (0,0;250.56,471.96) within the LEF outline (0,0;250.56,471.96)
   handoff: PASS mpa_ink, mpa_top

Release bars
------------

``signoff run signoff/NAME.toml --release`` on each level, after the steps
above, each with its own ``--out`` (the partition 548 s, the top 1,179 s):

.. code-block:: text

   SIGNOFF PASS mpa_ink: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mpa_top: 33 passed; not applicable: antenna
   PASS  record       17 of 17 items passed (partition), 18 of 18 (top)
   PASS  levels       1 of 1 items passed     PASS  goals   6 of 6 items passed
   PASS  equiv        6 of 6 items passed     PASS  frozen  4 of 4 items passed
   PASS  faults       10 of 10 items passed   PASS  drc     3 of 3   PASS  lvs  7 of 7

At a release the mutant check counts the design's own bench alone: the
partition's catches 29 of 30 and 20 of 20 (96.7 %, 100 %), the top's 28 of 30
and 19 of 20 (93.3 %, 95.0 %), as at release 1.2. The first bench alone
misses, as sign-off lists them:

.. code-block:: text

   mpa_ink  survivor 7 (all): rtl/mpa_mask_reader.sv:68: u_mask_reader.g_bank[1].reading stuck at 1 in 'reading || writing', in the logic of u_mask_reader.g_bank[1].u_high.enable
   mpa_top  survivor 10 (all): rtl/mpa_clock_gate.sv:9: u_ink0.u_factor_table.g_row[0].u_gate.clock inverted at pin CLK of u_ink2.u_factor_table.g_row[59].u_gate.u_cell
   mpa_top  survivor 14 (all): rtl/mpa_ink.sv:84: u_ink0.scan_en stuck at 0 in 'scan_en || test_mode', in the logic of u_ink1.u_factor_table.g_row[0].u_gate.test_enable
   mpa_top  survivor 104 (control): rtl/mpa_mask_reader.sv:97: u_ink6.u_balancer.reset inverted in 'p1_valid || reset', in the logic of u_ink6.u_mask_reader.u_low_gate.enable

These stay as misses of the first bench: the release bar counts it alone,
while the sign-off runs of ``make signoff`` above, which count both benches,
give 100 % of all and of control mutants at both levels (figures
``mutants_percent`` and ``control_mutants_percent``;
``runs/mutant_survivors.rst``). ``signoff/pending`` is empty.

Not run for the release: a drop analysis with the chip's own bump map or
package.

The commits after ``bd7a419`` change records and the README only.

First run, at ``45c6877``
-------------------------

The first clone, of ``45c6877`` (ink-27 and top-33), ran ``make signoff`` in
2,715 s. The partition passed (SIGNOFF PASS, 29 passed; mutants 96.7 % and
100 % by the first bench), and all 16 own checks passed, the spare clock
check among them. The top failed two checks:

* ``equiv``: three spare flops of the mask-load cluster, which top-33 had put
  on gated leaves of ``fab_clk``, left their next states undecided, and an
  undecided proof is no pass.
* ``record``: the configuration still held top-32's count of timed endpoints
  (15,408 against 17,534 in that run).

DRC, LVS, the frozen interface (4 of 4), the ten faults, the goals (6 of 6)
and the mutants (93.3 % and 95.0 % by the first bench) passed at the top, and
``make handoff`` passed in 60 s. The release run of the partition was stopped
once the top's failure was known. The top's spare flops then moved to the
nearest free-running leaf of their own clock (``83f1f0c``, top-34, whose
equivalence check passes 6 of 6), and the record was run again on top-34
(``bd7a419``). Between the two runs the top's clock stage changed
(``83f1f0c``) and, besides the records, the specification's and the
interface note's change history entries for release 1.2.1 came in
(``907c7da``); no RTL or other flow file changed.


Release 1.2
===========

Release 1.2 is commit ``4a4bc48``. From a fresh clone of it, with no build
folder, we ran ``make signoff``, then ``make handoff``, then the sign-off
command with ``--release`` on each level, in that order and in one clone.

make signoff
------------

2,832 s in all. The partition rebuilt to GDS and views in 62 s and the top to
its merged GDS in 138 s, both DEFs byte for byte those of ink-25 and top-32.
With no patch in ``eco/`` no ECO was built.

.. code-block:: text

   SIGNOFF OPEN mpa_ink (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults [881 s]
   SIGNOFF OPEN mpa_top (not signed off): 31 passed; open: levels, goals; not applicable: antenna [1648 s]
   fail power_mw: 40.719 (at most 40.62) [open: ...]
   fail power_mw: 330.29 (at most 328.75) [open: ...]
   fail mpa_ink: build/signoff/mpa_ink/report.json says OPEN [open: listed at the block's level]
   PASS  frozen       4 of 4 items passed (ports, pins, pin order, outline against release 1.1)
   macros: PASS     floorplan: PASS (both levels)   scan: PASS (both levels)
   reset: PASS      bound: PASS                     slvt: PASS
   channels: PASS   ir: PASS (2.514 % of 3.0)       pin-order: PASS
   flat func SS: setup 22.0 ps, hold 24.6 ps, skew 44.5 ps
   flat func FF: setup 268.6 ps, hold 7.5 ps, skew 36.8 ps
   signoff: 14 passed, 2 failed: signoff-ink signoff-top

The two failed steps are the sign-off runs, whose verdict is OPEN on the
power goals; every own check passed.

==================  ==============  ==============
figure              mpa_ink         mpa_top
==================  ==============  ==============
setup at SS         +34.6 ps        +65.9 ps
hold at FF          +6.6 ps         +11.0 ps
static IR drop      0.391 %         2.123 %
power               40.72 mW        330.29 mW
placed cells        13,359          13,025
clock skew          22.7 ps         28.1 ps
mutants             30/30, 20/20    30/30, 20/20
==================  ==============  ==============

make handoff
------------

70 s. Every view of both levels written and read back, each GDS within its
outline:

.. code-block:: text

   handoff: ok mpa_ink GDS extent (0,0;114.156,66.222) within the LEF outline (0,0;114.156,66.222)
   handoff: ok mpa_top GDS extent (0,0;250.56,471.96) within the LEF outline (0,0;250.56,471.96)
   handoff: PASS mpa_ink, mpa_top

Release bars
------------

``signoff run signoff/NAME.toml --release`` on each level, after the steps
above (the partition 686 s, the top 1,697 s, each with its own ``--out``).
A release allows nothing open, so both fail on the power goals, and the top's
``levels`` check on the partition's FAIL:

.. code-block:: text

   SIGNOFF FAIL mpa_ink (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL mpa_top (not signed off): 31 passed; failed: levels, goals; not applicable: antenna
   PASS  record       17 of 17 items passed (partition), 18 of 18 (top)
   PASS  frozen       4 of 4 items passed, 0 changes each
   PASS  faults       10 of 10 items passed

At a release the mutant check counts the design's own bench alone: the
partition's catches 29 of 30 and 20 of 20, the top's 28 of 30 and 19 of 20,
as at release 1.1. CI from a clean clone of ``4a4bc48`` passed 14 of 14 steps
in 1,313 s while this run shared the machine, and of ``df3c229`` in 1,104 s.

Not run for the release: a drop analysis with the chip's own bump map.

First run, at ``df3c229``
-------------------------

The first clone, of ``df3c229``, rebuilt both layouts byte for byte (the
partition's DEF that of ink-25, the top's that of top-32) and gave SIGNOFF
OPEN for the partition (28 passed; open: goals, the power goal) but SIGNOFF
FAIL for the top:

.. code-block:: text

   SIGNOFF FAIL mpa_top (not signed off): 28 passed; failed: drc, lvs, faults; open: levels, goals
   fail gds/cells: 8 cells differ between the GDS and the database: u_ink4 (mpa_ink) is not at its place in the GDS, ...
   fail rule/ACTIVE.FIN.EX.1: 2088 of 'Min. vertical extension of ACTIVE past FIN : 10nm' at (2.54, 98.88) in mpa_top, ...
   error gate_test_enable_cut: the project could not be copied: [Errno 28] No space left on device: ...

The GDS merge had put each mirrored partition (inks 4 to 7) with its origin at
the DEF location, so its layout lay from x = -108.9 to 5.3 um, over the top's
cells along the west edge; every DRC marker and the LVS fault came from that.
The merge now moves each block until its outline's lower left corner is at
the DEF location (``4a4bc48``), and sign-off's LVS on the rebuilt GDS passed
(7 of 7). The planted faults could not run because the machine's disk was
full, which old build folders had taken; they were removed. No other figure
changed, and the own checks passed 14 of 16, the two sign-off steps aside.

Release 1.1
===========

Release 1.1 is commit ``728be20``. From a fresh clone of it, with no build
folder, we ran ``make signoff``, then ``make handoff`` and ``make
check-handoff-release``, then the sign-off command with ``--release`` on each
level, in that order and in one clone. The first hour shared the machine with
a CI run, which slowed the sign-off runs.

make signoff
------------

4,740 s in all. The partition rebuilt to GDS and views in 61 s, and the top,
release 1.0.1's layout and then the ECO, to its merged GDS in 177 s. The
partition's DEF is byte for byte that of ink-21, the rebuilt 1.0.1 top that
of top-28 (the release's hash), and the patched top that of top-29.

.. code-block:: text

   SIGNOFF PASS mpa_ink: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults [1860 s]
   SIGNOFF PASS mpa_top: 33 passed; not applicable: antenna [2566 s]
   PASS  frozen       11 of 11 items passed, 162 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       10 of 10 items passed, 105 s
   top-base-check: PASS
   macros: PASS     floorplan: PASS (both levels)   scan: PASS (both levels)
   reset: PASS      bound: PASS                     slvt: PASS
   channels: PASS   ir: PASS                        pin-order: PASS (both levels)
   flat func SS: setup 13.8 ps, hold 21.5 ps, skew 72.1 ps
   flat func FF: setup 267.9 ps, hold 4.5 ps, skew 45.9 ps
   signoff: 17 passed, 0 failed

==================  ==============  ============  =====================
figure              mpa_ink 1.0.1   mpa_top       mpa_top 1.1 (ECO)
                    and 1.1         1.0.1
==================  ==============  ============  =====================
setup at SS         +26.5 ps        +52.0 ps      +51.9 ps
hold at FF          +7.9 ps         +9.8 ps       +9.8 ps
static IR drop      0.391 %         2.118 %       2.118 %
power               40.63 mW        329.32 mW     329.32 mW
cells (synthesis)   12,414          4,621         4,619
ECO cells           --              --            20 added, 6 removed,
                                                  0 moved, 0 resized
ECO nets rerouted   --              --            71
==================  ==============  ============  =====================

make handoff
------------

58 s. Every view of both levels written and read back, each GDS within its
outline; then the views that 1.1 keeps compared with release 1.0.1's:

.. code-block:: text

   handoff: ok mpa_ink GDS extent (0,0;114.156,66.222) within the LEF outline (0,0;114.156,66.222)
   handoff: ok mpa_top GDS extent (0,0;250.56,471.96) within the LEF outline (0,0;250.56,471.96)
   handoff: PASS mpa_ink, mpa_top
   mpa_top/mpa_top.lef: OK
   mpa_top/mpa_top_pins.txt: OK
   GDS with dates set to zero: OK
   handoff-release: PASS

All eleven other views of the partition also read OK. The top's netlist,
SPEF, GDS and Liberty views are new; its LEF and pin order equal 1.0.1's byte
for byte.

Release bars
------------

``signoff run signoff/NAME.toml --release`` on each level, after the steps
above (the partition 1,551 s, the top 2,467 s, each with its own ``--out``):

.. code-block:: text

   SIGNOFF PASS mpa_ink: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   PASS  frozen       11 of 11 items passed, 172 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       10 of 10 items passed, 111 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mpa_top: 33 passed; not applicable: antenna

At a release the mutant check counts the design's own bench alone. The
partition caught 29 of 30 and 20 of 20 (its survivor the mask reader's enable
stuck on, which only the second bench catches), the top 28 of 30 and 19 of
20, its survivors the three that only the second bench catches, as at 1.0.1.

CI (``.ci/run`` from a clean clone of ``728be20``, empty home) passed 14 of 14
steps in 47 minutes, while the release run above shared the machine; its
bench compiles took most of that (790 s and 744 s for the two bench steps).
The 1.1 probes had grown the bench's Verilator model from 14.1 to 24.4 MB of
C++, nearly all in one file, whose compile alone ran over ten minutes on an
idle machine. Commit ``032a125``, after the release, reads the probe cases
from tables with one call site each (16.2 MB, the same 64 probes in the same
order, the planted fault failing with the same message). CI from a clean
clone of ``032a125`` then passed 14 of 14 steps in 16 minutes on an idle
machine, the two bench steps in 228 s and 197 s.

Not run for the release: a drop analysis with the chip's own bump map.

Release 1.0.1
=============

Release 1.0.1 is commit ``4e6ae4a``. From a fresh clone of it, with no build
folder, we ran ``make signoff``, then ``make handoff``, then the sign-off
command with ``--release`` on each level, in that order and in one clone.

make signoff
------------

2,435 s in all. The partition rebuilt to GDS and views in 63 s and the top to
its merged GDS in 150 s. Both final DEFs are byte for byte those of ink-21 and
top-28.

.. code-block:: text

   SIGNOFF PASS mpa_ink: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults [626 s]
   SIGNOFF PASS mpa_top: 32 passed; not applicable: frozen, antenna [1507 s]
   macros: PASS     floorplan: PASS (both levels)   scan: PASS (both levels)
   reset: PASS      bound: PASS                     slvt: PASS
   channels: PASS   ir: PASS                        pin-order: PASS (both levels)
   flat func SS: setup 13.8 ps, hold 21.2 ps, skew 72.1 ps
   flat func FF: setup 258.8 ps, hold 3.7 ps, skew 45.9 ps
   signoff: 16 passed, 0 failed

==================  ===========  ============  ===========  ============
figure              mpa_ink 1.0  mpa_ink       mpa_top 1.0  mpa_top
                                 1.0.1                      1.0.1
==================  ===========  ============  ===========  ============
setup at SS         +49.45 ps    +26.5 ps      +80.0 ps     +52.0 ps
hold at FF          +2.2 ps      +7.9 ps       +10.0 ps     +9.8 ps
static IR drop      0.394 %      0.391 %       2.114 %      2.118 %
power               40.82 mW     40.63 mW      330.44 mW    329.32 mW
die area            7,558.6 um2  7,559.6 um2   118,458 um2  118,254 um2
cells (synthesis)   12,414       12,414        4,617        4,621
utilization, taps   53.76 %      52.36 %       --           --
counted (final)
GDS past outline    23 nm        none          27 nm        none
==================  ===========  ============  ===========  ============

The utilization row is the floorplan check's, which counts taps since this
release; 1.0 measured 52.87 % without them. The GDS row is the hand-off
read-back's worst distance past the LEF outline.

make handoff
------------

71 s, from the layouts that ``make signoff`` had built. It wrote the views of
both levels into ``build/handoff`` and read them back, every GDS layer within
its outline:

.. code-block:: text

   handoff: ok mpa_ink GDS extent (0,0;114.156,66.222) within the LEF outline (0,0;114.156,66.222)
   handoff: ok mpa_top GDS extent (0,0;250.56,471.96) within the LEF outline (0,0;250.56,471.96)
   handoff: PASS mpa_ink, mpa_top

Release bars
------------

``signoff run signoff/NAME.toml --release`` on each level, after the two
steps above (the partition 539 s, the top 1,347 s):

.. code-block:: text

   SIGNOFF PASS mpa_ink: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mpa_top: 32 passed; not applicable: frozen, antenna
   PASS  faults       9 of 9 items passed, 110 s
   PASS  record       18 of 18 items passed, 0 s

At a release the mutant check counts the design's own bench alone. The
partition then caught 27 of 30 drawn mutants and 19 of 20 in control logic
(bars 85 % and 70 %), the top 28 of 30 and 19 of 20, its survivors the three that only the second
bench catches, as at 1.0. The partition's survivors were the
three named in the README and the mask reader's enable stuck on, which only
the second bench catches; runs extended after the release catch the three
(``mutant_survivors.rst``).

Not run for the release: a drop analysis with the chip's own bump map.

Release 1.0
===========

Release 1.0 is commit ``fd838b0``. From a fresh clone of it, with no build
folder, we ran ``make signoff``, then ``make handoff``, then the sign-off
command with ``--release`` on each level, in that order and in one clone.

make signoff
------------

2,042 s in all. The partition rebuilt to GDS and views in 42 s and the top to
its merged GDS in 125 s. Both final DEFs are byte for byte those of ink-15 and
top-26.

.. code-block:: text

   SIGNOFF PASS mpa_ink: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults [486 s]
   SIGNOFF PASS mpa_top: 32 passed; not applicable: frozen, antenna [1310 s]
   macros: PASS     floorplan: PASS (both levels)   scan: PASS (both levels)
   reset: PASS      bound: PASS                     slvt: PASS
   channels: PASS   ir: PASS                        pin-order: PASS (both levels)
   flat func SS: setup 40.3 ps, hold 28.5 ps, skew 54.3 ps: PASS
   flat func FF: setup 280.5 ps, hold 5.4 ps, skew 40.9 ps: PASS
   signoff: 16 passed, 0 failed

The sign-off figures equal those recorded in ``runs/signoff.csv``:

==================  ===========  ===========
figure              mpa_ink      mpa_top
==================  ===========  ===========
setup at SS         +49.45 ps    +80.0 ps
hold at FF          +2.2 ps      +10.0 ps
static IR drop      0.394 %      2.114 %
power               40.82 mW     330.44 mW
die area            7,558.6 um2  118,458 um2
cells (synthesis)   12,414       4,617
==================  ===========  ===========

The flat-timing step prints no line of the summary's form and passes on its
exit status, which fails on a negative slack or more than 100 ps of skew.

make handoff
------------

57 s, from the layouts that ``make signoff`` had built. It wrote 12 views a
level into ``build/handoff`` (74 MB for the partition and 266 MB for the top)
and read them back:

.. code-block:: text

   handoff: ok mpa_top SDC shift clocks core_clk, fab_clk
   handoff: PASS mpa_ink, mpa_top

Release bars
------------

``signoff run signoff/NAME.toml --release`` on each level, after the two
steps above (the partition 545 s, the top 1,235 s):

.. code-block:: text

   SIGNOFF PASS mpa_ink: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  faults       4 of 4 items passed, 74 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mpa_top: 32 passed; not applicable: frozen, antenna

At a release the mutant check counts the design's own bench alone. The top
then catches 28 of 30 drawn mutants and 19 of 20 in control logic (bars 85 %
and 70 %), against 30 and 20 with the second bench. The three survivors are the ones that only the second bench
catches: the inverted clock-gate clock and ``scan_en`` stuck at 0 among the
30, and the inverted reset in the rank register's gate enable among the 20.

Not run for the release: a drop analysis with the chip's own bump map, and
the partition's mutant check with the second bench.
