Costs of release 1.1 before recovery
====================================

Release 1.1 is the partition of run ink-21 and the top of run top-29. Before
any cell is taken out we measured what the layouts hold and what it costs in
power, on the release build and its sign-off runs as they stand. Every figure
below comes from ``make costs COSTS_BUILD=<release build>``, which reads the
final layouts (DEF and database), the sign-off runs' own per-instance power
and the kit's Liberty. Nothing was laid out, timed or simulated again, and no
sign-off was run.

Cells by kind
-------------

``make costs-cells`` runs the same count as ``make cells`` (the layout tool
with ``scripts/cell_kinds.tcl``) on both final databases.

=========  =======  ==========  =======  ==========
kind       ink-21   um2         top-29   um2
=========  =======  ==========  =======  ==========
logic      12,340   2,121.7     4,639    1,024.2
taps       423      12.3        9,085    264.9
port       8        0.6         88       6.4
egress     --       --          771      202.3
repeaters  570      45.8        14,014   1,417.1
hold       443      32.4        1,443    91.3
clock      142      25.2        249      53.3
scan       4        0.3         3        0.3
placed     13,930   2,238.3     30,292   3,059.8
=========  =======  ==========  =======  ==========

Without taps the partition has 13,507 placed cells and the top 21,207, the
sign-off figures. The top's logic includes the 20 cells of the 1.1 ECO and
has lost its 6, so it stands 14 above the 30,278 of top-28.

Repeater chains of top-29
-------------------------

``scripts/repeater_chains.py`` walks every repeater of the routed top back
through the cells that the flow puts on a net without changing its function
(repeaters, hold cells, port, egress and scan buffers) to the first cell or
port that computes. The kinds are those of ``cell_kinds.tcl``, so the egress
buffers of inks 0 to 2, the port buffers, the clock tree and the hold cells
are not counted as repeaters. The chain start gives the cause:

* an ``eg_*`` output of ``u_inkN`` is egress of that ink;
* a hub register, or a hub inverter whose chain starts at a register, whose
  chain reaches a partition input is hub fan-out, grouped by the register's
  bus name;
* a top input port is an input port;
* any other hub cell is another hub net;
* any other partition output is another partition output.

Wire lengths are the routed wires of the DEF, summed over every net of a
chain from its start to its last load. The layer totals of all nets equal
the sign-off run's ``wire_length_M*_um`` figures. The step is the distance
between a repeater and the repeater or buffer that drives it (median).

=========================  ==========  ======  ======  =========  ==============  ========
cause                      repeaters   chains  nets    wire (um)  typical chain   step
=========================  ==========  ======  ======  =========  ==============  ========
egress, inks 3 to 7        6,996       1,285   8,305   161,201    123.4 um        23.3 um
hub fan-out                4,523       362     4,885   140,384    257.9 um        28.1 um
other hub nets             1,253       692     2,031   25,500     20.8 um         16.9 um
input ports                804         353     1,838   31,663     77.5 um         17.1 um
other partition outputs    438         80      518     12,000     122.5 um        28.0 um
all                        14,014      2,772   17,577  370,748
=========================  ==========  ======  ======  =========  ==============  ========

By ink, the egress of inks 0 to 2 has no repeater at all:

=====  ====  =========  =========  ========  ==============  ========
ink    nets  repeaters  wire (um)  M7 (um)   typical chain   step
=====  ====  =========  =========  ========  ==============  ========
0      257   0          43,383     40,682    --              --
1      257   0          23,778     21,221    --              --
2      257   0          3,121      305       --              --
3      257   1,947      48,415     4,030     192.5 um        26.0 um
4      257   1,371      31,470     1,173     130.5 um        23.3 um
5      257   1,200      26,830     370       108.4 um        23.7 um
6      257   1,171      25,550     119       93.7 um         22.1 um
7      257   1,307      28,936     470       118.0 um        20.7 um
=====  ====  =========  =========  ========  ==============  ========

Hub fan-out by register group:

==============================  =========  ======  =========
register group                  repeaters  chains  wire (um)
==============================  =========  ======  =========
u_ml_router.mw_data             1,712      64      52,281
u_ingress.px_data               1,150      219     34,804
u_ingress.cfg_data              648        32      22,616
u_ml_router.mw_addr             276        10      8,264
u_limiter.thin_region           170        6       4,606
u_ingress.px_region             162        6       4,869
u_ingress.cfg_addr              153        6       4,627
u_limiter.thin_factor           115        5       3,700
u_reset.core_reset_n            29         1       918
u_ml_router.mw_valid            28         6       835
u_limiter.thin_valid            23         1       789
u_ingress.cfg_valid             22         4       794
u_ingress.px_valid              20         1       610
u_ingress.px_next               15         1       669
==============================  =========  ======  =========

Routed wire of the chains by layer (um):

=========================  ======  ======  ======  ======  ======  ======
cause                      M2      M3      M4      M5      M6      M7
=========================  ======  ======  ======  ======  ======  ======
egress, inks 3 to 7        25,418  23,284  60,587  23,078  22,672  6,161
hub fan-out                9,717   19,682  26,482  33,301  15,834  35,368
other hub nets             3,054   6,006   6,311   5,598   1,464   3,067
input ports                1,924   6,630   7,191   10,181  3,476   2,261
other partition outputs    1,044   2,579   2,716   2,962   1,687   1,012
=========================  ======  ======  ======  ======  ======  ======

Repeater sizes, the five most used of each cause (Vt after the size):

=========================  ==========================================================
cause                      sizes
=========================  ==========================================================
egress, inks 3 to 7        BUFx2 R 2,584, BUFx2 SL 1,139, BUFx6f R 1,105, BUFx2 L 972,
                           BUFx3 R 470
hub fan-out                BUFx6f SL 1,355, BUFx6f R 783, BUFx2 R 666, BUFx3 R 377,
                           BUFx2 SL 317
other hub nets             BUFx2 R 654, BUFx2 SL 98, BUFx3 R 97, BUFx3 SL 83, BUFx2 L 83
input ports                BUFx2 R 265, BUFx4 R 99, BUFx6f SL 83, BUFx12f SL 68,
                           BUFx3 R 68 (and 74 HB1 and HB2 delay cells used by repair)
other partition outputs    BUFx2 R 147, BUFx3 R 58, BUFx6f SL 50, BUFx2 SL 49, BUFx3 SL 42
=========================  ==========================================================

The full lists are in ``build/costs/chains_top.txt``. Against the top-26
walk (5,986, 3,954, 939, 794 and 421, 12,094 in all) the egress has 1,010
more repeaters, the hub fan-out and the other hub nets 883 more, and the
input ports and partition outputs 27 more. Top-26's walk is not in the
repository, so we cannot say how much of the shift between hub fan-out and
other hub nets comes from the rule (here an inverter behind a chain of
repeaters still counts as the register's) and how much from the layout.
The 485 repeaters behind ``u_ingress.credit_return`` are other hub nets,
because those registers feed the hub's credit counters and reach no
partition.

The classification does not need the routed layers. It reads only the pin
that starts each chain, so an unbuffered M7 drop of ink 0 or 1 stays an
egress net with no repeater whatever layer it takes. The layers describe the
chains once they are classified. Note that ink 2's egress hardly uses M7
(305 um of 3,121) because its south edge faces the notch.

Power by group
--------------

The sign-off power runs (corner TT, workload ``test=workload``, 18,774 ns)
write each instance's internal, switching and leakage power to
``power/instances.tsv``, so we grouped those figures directly and analysed
nothing again. ``scripts/power_groups.py`` groups by the kinds of
``cell_kinds.tcl``, with registers and clock gates told apart by their
masters. Clock gates count in the clock network, as the sign-off's
``clock_power_mw`` counts them.

Partition, ink-21 (mW):

==============================  ======  ========  =========  =======  =======
group                           cells   internal  switching  leakage  total
==============================  ======  ========  =========  =======  =======
macros (Liberty)                6       22.8321   0.0094     0.7734   23.6150
macros (stated power)           --      --        --         --       15.0000
clock network                   224     0.2688    0.5031     0.0001   0.7720
registers                       3,227   0.8980    0.0763     0.0020   0.9763
combinational logic             9,031   0.0700    0.1286     0.0098   0.2085
repeaters                       570     0.0045    0.0316     0.0017   0.0377
hold cells                      443     0.0114    0.0061     0.0000   0.0175
port and scan buffers           12      0.0000    0.0002     0.0000   0.0002
taps and fill                   46,517  0         0          0        0
total                                   24.0849   0.7554     0.7870   40.6272
==============================  ======  ========  =========  =======  =======

The sign-off gives 40.627 mW for the partition. The instances sum to 25.627
mW, and the sign-off adds the specification's stated macro power on top of
the macros' Liberty figures (four 256x64 at 3.0 mW and two 64x64 at 1.5 mW,
15.0 mW), so the groups give 40.6272 mW. Its ``clock_power_mw`` (0.7720) and
``sequential_power_mw`` (0.9763) equal our clock network and registers, and
its ``combinational_power_mw`` (0.2639) equals the sum of the combinational
logic, repeaters, hold cells and buffers.

Top own, top-29 (mW), every instance of the top's run outside ``u_ink*``:

==============================  =======  ========  =========  =======  =======
group                           cells    internal  switching  leakage  total
==============================  =======  ========  =========  =======  =======
macros                          0        --        --         --       --
clock network                   326      0.3777    0.5198     0.0002   0.8976
registers                       2,137    0.8350    0.0344     0.0006   0.8700
combinational logic             2,425    0.0448    0.0528     0.0045   0.1021
repeaters                       14,014   0.8559    1.2720     0.0940   2.2219
hold cells                      1,443    0.0694    0.0389     0.0001   0.1083
port, egress and scan buffers   862      0.0389    0.0617     0.0006   0.1012
taps and fill                   861,814  0         0          0        0
total                                    2.2215    1.9795     0.1000   4.3011
==============================  =======  ========  =========  =======  =======

The top's run holds the eight partitions as blocks with no power rows of
their own, and counts each at the 40.627 mW of the partition's run. So the
top run's 329.319 mW is 8 x 40.6272 + 4.3011 = 329.3190 mW, and the top's own
4.3011 mW is the sum of its instances, read directly. The repeaters are half
of the top's own power. By cause:

=========================  =========  ==========  ============
cause                      repeaters  power (mW)  mean (uW)
=========================  =========  ==========  ============
egress, inks 3 to 7        6,996      0.2111      0.030
hub fan-out                4,523      1.4670      0.324
other hub nets             1,253      0.1316      0.105
input ports                804        0.3739      0.465
other partition outputs    438        0.0383      0.088
=========================  =========  ==========  ============

Of the hub fan-out, ``u_ml_router.mw_data`` takes 1.1400 mW and
``u_ingress.px_data`` 0.2089 mW, because the workload loads mask tiles and
streams pixels. The egress repeaters switch little on this workload.

Partition hold cells by input
-----------------------------

``make ink-input-arrival`` reads, in flat timing of ink-21 inside top-29, the
earliest arrival from the top at every partition pin over all eight copies,
and counts the partition's hold cells behind each input. 421 of its 443 hold
cells sit on inputs: 100 behind the pixel inputs, 80 behind the configuration
inputs, 210 behind the mask write inputs, 28 behind the limiter's and 3
behind the reset, each group budgeted at 0 ps. The table with each group's
earliest arrival at FF is in *Integration of the mask allocator*, section
Partition input minimums, and the run record *Partition input minimums and
spare cells* gives it pin by pin (ink-22).

Power goals
-----------

The recovery plan takes the partition's hold cells from 443 to at most 150,
the top's repeaters from 14,014 to at most 11,000 and the top's placed
cells (taps and spares aside) from 21,207 to at most 18,200. It adds spare
cells: about 125 in each partition (1 % of its logic) and five clusters of
about 30 at the top, with a few scan flops each. We propose goals from the
section's figures as follows (``make costs-goals``, ``build/costs/goals.txt``).

Hold cells. Of the partition's 443 hold cells, 418 sit on input paths
(0.0174 mW, 0.0415 uW each) and 25 inside. The 293 removed are taken at the
input-path mean: 293 x 0.0415 uW = 0.0122 mW. If the plan takes the 293
cheapest input-path cells the saving is 0.0067 mW, and the dearest 0.0173
mW.

Repeaters. Taking 3,014 repeaters out also meets the placed-cell bar
(21,207 - 3,014 = 18,193), so 3,014 cells are counted, at the mean of the
top's repeaters: 3,014 x 0.1585 uW = 0.4779 mW.

Spares. The sign-off power corner is the TT Liberty (0.7 V, 25 C), as the
power script of each run reads it. We take the state-averaged VDD leakage of
each cell from the kit's RVT TT Liberty:

============  ==============  =========  =====
cell          leakage (pW)    partition  top
============  ==============  =========  =====
INVx2         102.3           20         25
BUFx4f        272.9           10         15
NAND2xp5      49.6            20         25
NOR2xp33      27.4            20         25
AOI22xp5      88.2            15         15
OAI22xp5      88.0            15         15
AO21x1        121.3           10         10
XOR2xp5       134.2           5          --
SDFHx1        270.6           10         20
leakage (mW)                  0.000014   0.000018
============  ==============  =========  =====

The mix is our assumption, since the plan gives only the counts. The
spares' inputs are tied, so they have no switching or internal power.

==========================  =======================================  ==========
goal                        derivation                               mW
==========================  =======================================  ==========
partition                   40.6272 - 0.0122 + 0.000014              40.6151
top own                     4.3011 - 0.4779 + 0.000018               3.8232
block (top run power_mw)    8 x 40.6151 + 3.8232                     328.7439
==========================  =======================================  ==========

The goals are at most 40.62 mW for the partition and 328.75 mW for the top
run, written as ``power_mw`` goals into the sign-off configurations of both
levels before the first layout of release 1.2, and at most 3.83 mW for the
top's own cells, which no sign-off figure gives, so ``make costs-power`` reads
it from the top run's instances.

Weak points
-----------

* A removed repeater's switching power does not all go away, because its
  wire stays and is switched by the driver before it. Counting only the
  removed repeaters' internal and leakage power (0.0678 uW each) saves 0.2043
  mW, which gives a top goal of 4.0968 mW and a block goal of 329.0175 mW.
* If the 3,014 repeaters all come from the egress of inks 3 to 7, which
  switch least on this workload, the saving is only 0.0909 mW and the top's
  own power stays at 4.2101 mW (block 329.1308 mW). The goal at the all-repeater mean then can
  be missed with the plan met.
* The partition's hold saving (0.0122 mW) and the spares' leakage are below
  the fourth decimal of the partition's figure, so the partition goal is the
  sign-off figure less a rounding. The macros, Liberty and stated, are 95 %
  of the partition's power.
* The power rests on the SRAMs' stated power and typical Liberty, and on an
  activity without cell delays (no glitch power), as the sign-off notes, so
  every figure here is an estimate.
* The top-26 walk that gave the earlier split is not in the repository, so
  the comparison with it is by total only.
