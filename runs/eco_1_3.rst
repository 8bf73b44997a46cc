Release 1.3 ECO on the routed partition
=======================================

Run ink-28 is the routed partition of release 1.2.1 (ink-27) with
``BALANCE.line`` built from its spare cells. The change is the balancer's
alone (*Interface of the mask allocator*, section Density balancer): with
``line`` set, a step waits in the count register for the slot four behind its
beat and is taken only when that slot holds a line-start pixel beat, and the
interval is not used. Every cell keeps its master, place and orientation.

Base
----

``build/mpa_ink`` is laid out from the partition RTL of release 1.2.1 kept in
``archive/release-1.2.1``. Its final DEF and GDS are those of the release,
byte for byte (``make check-base``).

Mapping
-------

The new logic needs one register and nine gates: the line register with its
write and reset, an OR into the D of ``p4_step`` that drops the interval while
``line`` is set, and the gate that holds the count-step signal ahead of both
the step and the boundary clock gate's enable until a line start. It was
mapped by hand onto cluster ``c5``, 8 um from the count-step register, using
ten of its fourteen cells (*Integration of the mask allocator*, section
Release 1.3 ECO). Each net that the mapping reads was chosen among the nets
that carry its signal by the layers it already uses, since a touched net is
routed again whole:

================================  ======================  ==================
signal                            net taken               layers in ink-27
================================  ======================  ==================
``BALANCE`` write at P3           ``net1017`` (inverted)  M2, M3
                                  ``_12506_`` not taken   M2 to M6
reset                             ``net939`` (inverted)   M2 to M4
                                  ``net839``, ``net936``  M2 to M6
line start in P1                  ``_12878_``             M2, M3
                                  ``_03223_`` not taken   M2 to M5
pixel valid in P1                 ``_03218_`` (inverted)  M2 to M4
================================  ======================  ==================

With these, the 21 nets that gain or lose a pin (the nine new nets, the
spare tie net, both clock leaves and nine nets of the base) use M2 to M4
only, so the routing stage is given M2 to M4 and the sign-off configuration
holds V4 to M9 and sets ``nets_rerouted`` to at most 21 before routing.

Timing before routing
---------------------

The patched layout was timed with every net on placement estimates. The
worst new path, from the line-start register in the unpacker 57 um away
through ``spare_c5_inv_1``, ``spare_c5_nor2_1`` and ``spare_c5_oai22_0`` into
the boundary registers, had the partition's worst setup slack at SS:

==================================================  ======  ==========  =========
path                                                corner  estimated   extracted
==================================================  ======  ==========  =========
``line_start_q`` to ``boundaries[26]``, setup       SS      23.6 ps     54.6 ps
``p3_cfg_data[1]`` to the line register, hold       FF      44.4 ps     44.1 ps
line register to ``p4_step``, hold                  FF      57.1 ps     --
``count_step`` to ``boundaries[27]``, hold          FF      123.4 ps    --
scan: ``g_row[16].row[1]`` to the line register     FF      9.9 ps      10.0 ps
scan: line register to ``g_row[16].row[3]``         FF      31.6 ps     32.1 ps
==================================================  ======  ==========  =========

The extracted figures are the flow's own, after routing. The line register's
clock now arrives about 28 ps later than on its old leaf, which is what cuts
the hold margin of its scan input to 10 ps. That is above sign-off's worst
hold of the partition (6.9 ps), so no spare buffer was put in as delay.

Routing
-------

The scratch layout held 14,195 nets as special wiring and routed the 21
touched nets on M2 to M4 in under 2 s, with no violation after the third
pass. Its final check counts about 15,000 markers, every one on the held
wiring, whose pieces the checker reads as separate shapes (minimum area and
end-of-line spacing). The spliced partition has none: the router's rule
check over the whole routed partition found 0 violations, and sign-off's
``routing`` and ``drc`` checks passed. The stage repeats exactly: two runs gave
the same final DEF.

Masks
-----

``make ink-eco-masks`` compares the base and ECO GDS per layer:

=========  ============  ============  ===============
layer      base shapes   ECO shapes    XOR area (um2)
=========  ============  ============  ===============
M1         139036        139036        0
V1         468516        468525        0.4406
M2         70960         70999         11.0886
V2         73952         74002         0.9435
M3         39315         39385         48.6694
V3         30214         30309         0.7119
M4         20692         20737         44.1312
V4         21604         21604         0
M5         5654          5654          0
V5         5606          5606          0
M6         1680          1680          0
=========  ============  ============  ===============

Every base layer (wells, fins, gate, active, implants, local interconnect,
V0) is unchanged. The revision's masks are M2, V1, V2, M3, V3 and M4. The
frozen check holds V4 to M9. It does not hold M1, because it counts each new
VIA12 on a spare cell's M1 pin as an M1 change, though the M1 mask is the
base's.

Sign-off
--------

``signoff run signoff/mpa_ink.toml`` on ink-28, before the bench had the
release 1.3 cases, passed 26 checks, among them ``frozen`` (17 of 17, the
clock tree with the line register under ``except``), ``equiv`` against release
1.3's RTL synthesised again, ``rtl``, ``slack``, ``drc``, ``lvs``, ``power`` and
``goals``. It failed ``bench``, ``coverage``, ``mutants`` and ``gatesim`` on one
run, ``test=config,seed=1``, whose random ``BALANCE`` writes set bit 1, which
release 1.2.1's model ignored. With the model and bench of release 1.3 the
same layout passed all 30 checks, with ``--release`` too, in the release run
of ``db1bd0d`` (``runs/release.rst``).

===================  ==========  ==========
figure               ink-27      ink-28
===================  ==========  ==========
setup at SS          +34.7 ps    +34.4 ps
hold at FF           +6.9 ps     +6.9 ps
power                40.542 mW   40.544 mW
static IR drop       0.391 %     0.391 %
cells added          --          0
cells removed        --          0
cells moved          --          0
cells resized        --          0
nets rerouted        --          21
===================  ==========  ==========

The scan shift simulation passes on the ECO netlist (``make check-scan-ink``,
3,236 registers on two chains, the line register among them), and the spare
clock check finds ``spare_c5_flop_0`` free-running on ``core_clk`` in chain 1
(``make spare-clocks``).

The top
-------

The top's layout is release 1.2.1's (top-34), byte for byte; top-35 is its
sign-off with eight ink-28. Release 1.3 held it with a top ``[frozen]`` table
that kept every kind and layer against the base top. That table's start was
the top's own final DEF, so sign-off refused it ("frozen.start is the final
layout itself"), and release 1.3's top failed ``--release`` on ``frozen``
alone (``runs/release.rst``).

Note after release 1.3: the refusal is what the check is meant to do, since a
layout compared with itself cannot fail; the requirement for that table was
wrong, not the command. Release 1.3.1 holds the byte-equal top by ``make
check-base`` alone and gives the top's ``[frozen]`` table back to its interface
(ports, pins, pin order and outline against release 1.1's extract).
