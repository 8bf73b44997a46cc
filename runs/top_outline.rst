Top layout inside its outline
=============================

Runs top-27a, top-27b and top-27 (see the run index), each a rebuild of the
top from the floorplan to its merged GDS and views with the partition views of
ink-15. The die, the bump plan and the partition placement are those of
top-26.

Cause
-----

The final GDS of top-26 reached 27 nm below the die's south edge: extent
(0, -0.027; 250.992, 471.96) um against the LEF outline (0, 0; 250.992,
471.96). The west half of the die had a row at y = 0, so three kinds of shape
stood on the edge line:

* the M1 and M2 half rail of that row (9 nm), with the base layers of the
  cells in it (gate cut 22 nm, gate 5 nm, LIG 8 nm, V0 9 nm);
* the grid's stacked vias from the M7 straps down to that rail, whose pads
  reach 17 nm on M3, 12 nm on M4 and 27 nm on M5 to M7;
* the M9 straps, which the grid ends at the core edge plus the rail's half
  width (9 nm).

The hand-off read-back allowed 50 nm between the GDS extent and the LEF SIZE,
so it passed.

Fix
---

The core now starts two rows (0.54 um) above the south edge, as it stops two
rows short of the north edge. The rail, the cells and the via stacks on the
south edge are gone, and the M9 straps end at y = 0.531 um. The grid's strap
offsets count from the core, so the M8 straps moved 0.54 um north with it (VDD
at y = 10.54 um and every 10 um on). The M9 and M7 straps, whose offsets are
along x, did not move, and the bump feed points, which lie on the M9 straps,
are the same (``make top-bumps`` writes the committed list unchanged).

The rows on the die's south edge held no partition and no pin. The rows lost
71 um2 in all, two rows of 131.3 um in the west half.

=======  ==============================================  ============================================
run      change                                          result
=======  ==============================================  ============================================
top-27a  core one row above the south edge               route stage's setup repair undone, SS setup
                                                         -127.4 ps at the final stage, not taken
top-27b  top-27, with the M8 offset moved back so that   flow figures met, flat hold at SS -23.3 ps at
         the M8 straps stay on the die's 10 um grid      the ingress inputs, not taken
top-27   core two rows above the south edge              taken
=======  ==============================================  ============================================

In top-27a every row changed orientation, so each rail changed net. Its route
stage could not mend a hold miss of 10.9 ps on a scan link in the limiter
(``capture_limit[8]`` to ``capture_limit[5]``, 64 ps of clock skew), and so
took its whole setup repair back. We did not follow this further. Two rows
keep every rail on the net it had in top-26. In top-27b the M8
straps were back where top-26 had them, but the placement differed from
top-27, and flat timing failed hold at SS on ``in_cfg`` into
``u_ingress.t1_cfg`` by 23.3 ps. The flow's own stages, which time the top
with the partition's models, gave a worst hold slack of +7.3 ps at SS.

Results
-------

Flow figures from the final stage (extracted parasitics), flat timing from
``make top-flat``:

==========================  ==================  ==================
figure                      top-26              top-27
==========================  ==================  ==================
GDS extent (um)             (0, -0.027;         (0, 0;
                            250.992, 471.96)    250.992, 471.96)
layers past the outline     21, up to 27 nm     none
setup at SS                 +71.3 ps            +77.5 ps
hold at SS                  +28.5 ps            +14.6 ps
setup at FF                 +271.2 ps           +282.3 ps
hold at FF                  +9.3 ps             +2.0 ps
standard cells              27,936              28,245
route overflow              0                   0
router violations           0                   0
flat setup / hold at SS     +40.3 / +28.5 ps    +40.3 / +9.0 ps
flat setup / hold at FF     +280.5 / +5.4 ps    +278.2 / +5.4 ps
core clock skew, SS / FF    54.3 / 40.9 ps      61.9 / 46.4 ps
die area                    118,458 um2         118,458 um2
==========================  ==================  ==================

Lowest point of each layer that crossed the south edge, from KLayout on the
final GDS:

==================  ==========  ==========
layer               top-26      top-27
==================  ==========  ==========
gate (7/0)          -0.005 um   0.535 um
gate cut (10/0)     -0.022 um   0.518 um
LIG (16/0)          -0.008 um   0.532 um
V0, M1, V1, M2, V2  -0.009 um   0.531 um
M3                  -0.017 um   0.523 um
V3, M4, V4          -0.012 um   0.528 um
M5, M6, M7          -0.027 um   0.513 um
V5, V6              -0.016 um   0.524 um
M9                  -0.009 um   0.531 um
==================  ==========  ==========

Hand-off read-back
------------------

The read-back now requires every GDS layer to lie within the LEF outline, to
the database unit, and names each layer past it with the distance on each
side. On the views of release 1.0 it fails on both levels:

.. code-block:: text

   handoff: mpa_top GDS M7 drawing 70/0 (0.128,-0.027;248.848,471.851): 27 nm south of the outline
   handoff: FAIL mpa_ink GDS extent (0,-0.023;114.264,66.173) past the LEF outline (0,0;114.264,66.15) on 15 layers, by up to 23 nm (M5 drawing)
   handoff: FAIL mpa_top GDS extent (0,-0.027;250.992,471.96) past the LEF outline (0,0;250.992,471.96) on 21 layers, by up to 27 nm (M7 drawing)

On top-27 the top passes every part of the read-back. The partition is
unchanged here, and its GDS still reaches 23 nm past its south and north
edges, so ``make handoff`` fails on ``mpa_ink`` until that layout is brought
inside its outline:

.. code-block:: text

   handoff: ok mpa_top GDS extent (0,0;250.992,471.96) within the LEF outline (0,0;250.992,471.96)
   handoff: FAIL mpa_ink

A fault in one part of a level (ports, layout, constraints and reads) no
longer stops the others, so the partition's other views were still read back.
The partition was brought inside its outline afterwards, in ink-19
(``ink_utilization.rst``), and the top laid out again on it (top-28,
``top_reclose.rst``); the release run of 1.0.1 reads both back.
``make check-selftest`` fails the check on a generated block whose M1 rail
stands 9 nm over its south edge and whose M4 pin stands 5 nm over its east
edge.

Sign-off and checks
-------------------

The sign-off command ran its DRC step alone on top-27
(``signoff run signoff/mpa_top.toml --only drc``, 1,678 s):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1678 s
           note: the deck ran on 250 of the die's 1248 windows; --seed draws others
           note: 163130 markers lie in 16 rules that stock blocks break too, and are not judged

The rest of the sign-off command was not run on top-27, so its IR drop, LVS,
and slack at SS, TT and FF are unchecked. The drop should move little: the M8
straps moved 0.54 um and the M9 straps and feed points did not. Of the own
checks, floorplan, channels, pin order, macros, SLVT share, flat timing, the
hand-off read-back (top level) and the self-tests were run on top-27 and
passed. The scan shift simulation of the top was not run, although the
chains were stitched again by location.
