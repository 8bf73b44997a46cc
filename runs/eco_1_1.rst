Release 1.1 ECO on the routed top
=================================

Run top-29 is the routed top of release 1.0.1 (top-28) with the 1.1 limiter
put in by ECO. The change: a region whose limit is not 0 keeps a factor of at
least 1 when ``T > 16 L``, where 1.0.1 gave 0 and blanked the region
(*Interface of the mask allocator*, section Coverage and the limiter). Only
``u_limiter.factor_value[0]`` changes its next state. The partition is not
touched, and no cell of top-28 moved.

Start
-----

``make top-base`` lays out the top again from the 1.0.1 limiter in
``archive/release-1.0.1`` (a folder of commit ``728be20``, dropped from main at
release 1.2) and ``make top-base-check`` compares the DEF with the release's
hash::

   release 1.0.1 top DEF: expected 9ad49dc3c26549bb95c8276252320daedaddb6c8ea1c40903be757f80843aad9
   release 1.0.1 top DEF: rebuilt  9ad49dc3c26549bb95c8276252320daedaddb6c8ea1c40903be757f80843aad9
   top-base-check: PASS

Patch
-----

The new RTL synthesises to 4,619 cells (4,621 for 1.0.1). Simulation of the
two netlists from the same states finds one changed point,
``u_limiter.factor_value[0]$_DFF_P_/D``. Its cone in the new netlist is 63
gates down to nets that the database already has. Allowing a net whose
complement the database has, through an inverter, cuts it to 20 cells: 12
gates of the new netlist and 8 inverters. Six gates of the old cone feed
nothing else and are removed. These figures came before any layout and set
the goals in ``signoff/mpa_top.toml``.

===========  ======================  =====================  ==========================
cell         master                  place (um)             from
===========  ======================  =====================  ==========================
``eco_0``    INVx1_ASAP7_75t_SL      127.224, 346.680       new netlist ``_06332_``
``eco_1``    AND4x1_ASAP7_75t_R      127.818, 346.140       new netlist ``_06331_``
``eco_2``    AOI211x1_ASAP7_75t_R    127.386, 345.600       new netlist ``_06252_``
``eco_3``    INVx1_ASAP7_75t_R       126.522, 345.330       inverter of ``_03746_``
``eco_4``    AO21x1_ASAP7_75t_R      125.442, 347.490       new netlist ``_06251_``
``eco_5``    INVx1_ASAP7_75t_R       125.928, 345.600       inverter of ``_03689_``
``eco_6``    OR4x1_ASAP7_75t_R       126.900, 345.870       new netlist ``_06234_``
``eco_7``    MAJx2_ASAP7_75t_R       123.822, 342.630       new netlist ``_06233_``
``eco_8``    INVx1_ASAP7_75t_R       122.958, 343.980       inverter of ``_03679_``
``eco_9``    INVx1_ASAP7_75t_R       125.064, 345.330       inverter of ``_03591_``
``eco_10``   INVx1_ASAP7_75t_R       124.578, 349.110       new netlist ``_06250_``
``eco_11``   AO32x1_ASAP7_75t_R      123.390, 350.730       new netlist ``_06249_``
``eco_12``   AND4x1_ASAP7_75t_R      120.474, 390.150       new netlist ``_06235_``
``eco_13``   INVx1_ASAP7_75t_R       126.738, 345.600       inverter of ``_03920_``
``eco_14``   AND3x1_ASAP7_75t_R      125.982, 346.140       new netlist ``_06311_``
``eco_15``   NAND2x1_ASAP7_75t_R     125.604, 345.870       new netlist ``_06225_``
``eco_16``   OR2x2_ASAP7_75t_L       127.116, 345.330       new netlist ``_06246_``
``eco_17``   INVx1_ASAP7_75t_R       125.928, 345.870       inverter of ``_03631_``
``eco_18``   INVx1_ASAP7_75t_R       125.820, 346.140       inverter of ``_03854_``
``eco_19``   INVx1_ASAP7_75t_R       126.090, 345.330       inverter of ``_03876_``
===========  ======================  =====================  ==========================

===========  ======================  =====================
removed      master                  place (um)
===========  ======================  =====================
``_06391_``  OR4x1_ASAP7_75t_SL      125.820, 346.140
``_06317_``  AO221x1_ASAP7_75t_SL    125.550, 345.870
``_06232_``  NAND2x1_ASAP7_75t_SL    125.820, 345.600
``_06212_``  OA22x2_ASAP7_75t_L      125.982, 345.330
``_06171_``  OA211x2_ASAP7_75t_R     122.094, 345.060
``_06170_``  AO21x1_ASAP7_75t_R      121.932, 345.330
===========  ======================  =====================

Every new cell but one lies within 5 um of the factor register at (125.8,
346.9). ``eco_12`` ANDs four bits of ``sum_limit``, whose flops and most
loads are 45 um north, so the mean of its pins put it there. The detailed
placer moved only the new cells; 46 fillers made room and were refilled
around them, and the rest of the fill kept its names and places. The
patched netlist was simulated against the new one again after the layout
(``eco-check: 5760 points compared, 0 differ``).

Routing
-------

The patch touched 55 nets: 20 new (``eco_net_0`` to ``eco_net_19``), 6 that
lost their last pin and are gone (``_03680_``, ``_03681_``, ``_03727_``,
``_03747_``, ``_03834_``, ``_03921_``) and 29 that gained or lost a pin
(``_02044_`` to ``_02049_``, ``_02061_``, ``_03591_``, ``_03594_``,
``_03595_``, ``_03631_``, ``_03647_``, ``_03648_``, ``_03661_``,
``_03672_``, ``_03679_``, ``_03689_``, ``_03698_``, ``_03699_``,
``_03726_``, ``_03746_``, ``_03825_``, ``_03854_``, ``_03876_``,
``_03920_``, ``_03930_``, ``net326``, ``net328``, ``net5205``). The 29 lost
their wires, and the incremental global route and the detailed router routed
them and the new ones; the router reached 0
violations in six iterations of its own. It also moved the wires of 16
neighbouring nets (``_02442_``, ``_03592_``, ``net14954``, ``net16594``,
``net17646``, ``net17647``, ``net17807``, ``net17808``, ``net17811``,
``net17888``, ``net18376``, ``net18539``, ``net4651``, ``net4801``,
``net6487``, ``net6864``), which the layout tool offers no way to hold. No
clock net and no wire on M8 or M9 changed. The whole stage takes about 25 s
on six threads and rebuilds the same DEF.

.. image:: ../doc/images/mpa_top_eco.png
   :width: 200
   :alt: The patched region, new cells highlighted

The picture (``make top-eco-picture``) shows the column channel between two partitions
from y = 334.6 to 398.4 um with the new cells highlighted; ``eco_12`` is the
lone one near the top.

Timing
------

The touched paths all end at ``factor_value[0]``. The ECO stage times them on
the flow's extraction, on the start database before the patch and on the
patched one after it:

==============================  ==================  ==================
path to ``factor_value[0]/D``   top-28              top-29
==============================  ==================  ==================
setup at SS                     +181.3 ps           +130.2 ps
hold at FF                      +101.6 ps           +100.9 ps
worst setup start               ``sum_total[1]``    ``sum_limit[1]``
==============================  ==================  ==================

The slowest path now runs from ``sum_limit[1]`` through the adder chain of
the comparison, one new inverter, ``eco_14``, ``eco_1`` and ``eco_0``. No
repair was needed, and none was run.

Sign-off
--------

Sign-off 8 of the top ran whole on top-29, with ``[frozen]`` starting from
the rebuilt 1.0.1 DEF, ``files.synth`` the new netlist, and the partition's
sign-off run again whole on the unchanged ink-21 layout first (sign-off 9,
SIGNOFF PASS with the figures of sign-off 8). Excerpts:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 144 s
           note: placement: frozen.except allows 6 changes
   PASS  equiv        6 of 6 items passed, 59 s
   PASS  rtl          6 of 6 items passed, 196 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       10 of 10 items passed, 117 s
   SIGNOFF PASS mpa_top: 32 passed; not applicable: antenna, record

``frozen`` found no change in ports, pins, pin order, outline, placement,
clock tree, M8, M9, V7 or V8, and the six removed gates listed under
``except`` all matched a change. The ECO's goals, set from the patch before
the run:

===================  ===========  ========
figure               goal         top-29
===================  ===========  ========
``cells_added``      at most 25   20
``cells_removed``    at most 6    6
``cells_resized``    at most 5    0
``cells_moved``      at most 0    0
``nets_rerouted``    at most 110  71
===================  ===========  ========

==========================  ============  ============
figure                      top-28        top-29
==========================  ============  ============
setup at SS                 +52.0 ps      +51.9 ps
hold at FF                  +9.8 ps       +9.8 ps
flat setup at SS            +13.8 ps      +13.8 ps
flat hold at FF             +3.7 ps       +4.5 ps
core-clock skew, flat SS    72.1 ps       72.1 ps
static IR drop (VDD)        2.118 %       2.118 %
power                       329.32 mW     329.32 mW
cells (synthesis)           4,621         4,619
placed cells                21,193        21,207
SLVT share                  20.9 %        20.9 %
==========================  ============  ============

The top-28 column is release 1.0.1's sign-off and flat runs; the flat
figures of both columns were read in one session each with ``make top-flat``
on each layout. Flat hold at FF moved by 0.8 ps on the ingress input that
binds it, through the wires that the router moved. ``runs/signoff.csv`` was
written again by this run.

Not done: no repair ran after the patch, since no touched path missed, and
no spare cells were used, since none were placed in 1.0.1.
