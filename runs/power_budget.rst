Power budget of release 1.2.1
=============================

Release 1.2 left both power goals open (*Top power of release 1.2*,
*Partition clock power of release 1.2*). Before any new layout we mended two
faults in the goals themselves and listed what each candidate change could
save against the whole remaining gap of the top's own cells.

The port-driven ingress wire
----------------------------

A net driven by an input port has no instance of the top to carry its
switching, so sign-off's power leaves it out at either level. In release 1.1
the ``in_data`` ports drove their whole first run; release 1.2 put a BUFx2 at
every port, which brought that run into the top's figure and left only the
stub from the port to the buffer outside. The goals had been derived from
release 1.1's figure, so they were not measured like the layouts that must
meet them.

``make costs-ingress`` (``scripts/ingress_power.py``) walks each of the 256
bits from its port through buffers and hold cells to ``t1_data``, from there
to ``px_data`` and the configuration registers, and on to the partition pin.
Each net's capacitance is the sign-off run's TT extraction plus the Liberty
pin capacitance of its loads; its switching is half C V squared at 0.7 V times
the transition density that the sign-off run recorded for its driver. Cells
take the sign-off run's own instance power. For every net that an instance
drives, the switching computed this way is compared with sign-off's figure
for that instance, and the script fails beyond 3 % (it failed as it should
with the supply set to 0.75 V). Both runs agreed to the fourth decimal.

====================================  ===========  ===========
sign-off run of the layout            top-29       top-32
====================================  ===========  ===========
port-driven nets, wire                7,553 um     1,942 um
port-driven nets, capacitance         1,135 fF     395 fF
port-driven nets, switching           0.1423 mW    0.0495 mW
port to ``t1_data`` (nets and cells)  0.5517 mW    1.0545 mW
``t1_data`` to ``px_data``            0.0502 mW    0.0401 mW
``px_data`` to the partition pins     0.2742 mW    0.2307 mW
end to end                            0.8761 mW    1.3254 mW
====================================  ===========  ===========

The ports switch 5.07e8 times a second on the workload (0.48 a cycle), but
``t1_data`` loads only with a valid beat and its outputs switch 6.3e7 times
a second, eight times less. In top-32 the ``t1_data`` registers stood up to
95 um south of the edge, so 29,000 um of wire and 1,013 cells (173 BUFx12
among them, and 283 hold cells) switched at the ports' rate.

Goals, derived again
--------------------

The rule of *Costs of release 1.1 before recovery*, section Power goals, is
unchanged: release 1.1's figure, less the cells that the plan removes, plus
the spares' leakage. Only the top's starting figure changes, by the
port-driven wire of top-29.

=========================  =============================  ===================================
goal                       release 1.2 derivation         like for like
=========================  =============================  ===================================
partition                  40.6272 - 0.0122 + 0.000014    unchanged, 40.6151
                           = 40.6151
top's own cells            4.3011 - 0.4779 + 0.000018     (4.3011 + 0.1423) - 0.4779 + 0.000018
                           = 3.8232                       = 3.9655
block (top run)            8 x 40.6151 + 3.8232           8 x 40.6151 + 3.9655 = 328.8863
                           = 328.7439
=========================  =============================  ===================================

Release 1.2 wrote 40.62, 3.83 and 328.75 mW, and 8 x 40.62 + 3.83 = 328.79
mW is more than the block's goal. The block's goal binds, so the goals are now
written to add up: the partition at 40.62 mW as before, the block at
328.88 mW (under the derived 328.8863) and the top's own cells at the rest,
328.88 - 8 x 40.62 = 3.92 mW. Both sign-off configurations carry the
partition's and the block's goals. The top's own figure has no sign-off
figure, so it is read from the top run's instances plus the port-driven nets
(``make costs-power`` and ``make costs-ingress``), and its bar is the lower
of 3.92 mW and 328.88 mW less eight times the partition's measured figure.

Top-32 stood at 4.5354 + 0.0495 = 4.5849 mW like for like, 0.665 mW over
3.92 mW.

Candidate savings
-----------------

Each estimate is taken from top-32's sign-off files (instance power,
extraction, activity) before any layout:

* Ingress registers under their ports. The port segment keeps the stub, the
  BUFx2 and a short net to ``t1_data`` at the ports' rate; its other wire and
  cells move behind ``t1_data`` and switch at 0.124 of the rate:
  1.0545 - (0.0495 + 0.0673 + 0.032 + 0.0672 + 0.0491) = 0.79 mW before the
  hold cells that the shorter path may take.
* Write registers for each partition (``mw_data``, ``mw_addr``). Their 74
  broadcast nets and 917 repeaters draw 1.037 mW, and a mask half goes to one
  partition. With a register set for each partition loaded only with its own
  halves, each run switches about one eighth as often. Walked on top-32, the
  runs from each register to each partition pin add up to 2.64 times the
  tree's wire, so about 1.037 x (1 - 2.64 / 8) = 0.69 mW, with 518 more
  registers and about 2,000 more repeaters. This is an RTL change after the
  freeze, and this record is its reason.
* Repair repeaters at BUFx6f (integration notes, section Sizes by stage): the
  1,169 BUFx12 of repair at 62 % of their energy, about 0.10 mW.
* Egress drivers sized by run: internal power 0.071 mW, most drivers BUFx5
  at 38 % of BUFx12f's energy, about 0.04 mW.
* The top's spare flops on their nearest leaf of their own clock: 0.024 mW
  drawn, about 0.015 mW.

The first two each cover most of the gap, and neither alone leaves a margin
against the clock tree, whose power moved by up to 0.15 mW between layouts
that differed only in their placement. The list supports laying out both,
with the smaller three.

Trials
------

Every trial ran the top's flow from placement through the clock and repair
stages on the ink-27 partition views, and was judged on its repair-stage
database with ``make stage-power`` (``scripts/stage_power.tcl``): one power
estimate at TT on global-route parasitics, with the workload activity that a
sign-off run recorded for the ports and the synthesized cells, and what the
timer propagates for the cells that the layout added. Trials t0 to t6 take the
activity of top-32's sign-off run, t7 to t11, whose RTL is new, that of t7's.
Setup and hold are the flow's slack at SS after the repair stage.

=====  =====================================  ==========  ===========  ===========  ============  =======
trial  change                                 own (mW)    clock        hold cells   repeaters     setup
=====  =====================================  ==========  ===========  ===========  ============  =======
t0     release 1.2's flow on ink-27           4.587       291, 0.746   418, 0.059   3,319, 1.417  55.5
t1     t0, ``t1_data`` under the ports        3.899       282, 0.730   691, 0.132   3,288, 0.768  43.0
t2     t1, repair at BUFx6f                   3.838       279, 0.745   733, 0.139   3,117, 0.681  9.0
t3     t1, egress drivers by run              3.778       259, 0.639   681, 0.125   3,146, 0.776  43.7
t4     t1, spare flops on own-clock leaves    4.125       311, 0.975   697, 0.133   3,248, 0.769  37.2
t5     t1 to t4 together                      3.723       257, 0.678   672, 0.128   3,163, 0.691  17.5
t6     t3, tree branches BUFx4 and BUFx8      3.684       261, 0.534   698, 0.139   3,160, 0.772  29.0
t7     t6, write registers for each ink       3.489       356, 0.687   620, 0.126   4,018, 1.243  39.7
t8     t7, write registers at their sources   3.221       370, 0.633   648, 0.127   6,767, 1.005  27.8
t9     t8, repair at BUFx6f, spare flops      3.044       318, 0.532   665, 0.122   7,183, 0.930  -80.4
t10    t8, repair at BUFx6f                   3.068       358, 0.621   575, 0.123   6,764, 0.869  -82.4
t11    t8, spare flops on own-clock leaves    3.193       351, 0.578   667, 0.130   6,498, 1.026  7.3
=====  =====================================  ==========  ===========  ===========  ============  =======

The clock, hold and repeater columns give cells and mW; repeaters are those
of repair. The trunks carried 0.84 mW in t0 to t6 and under 0.01 mW from t7
on, when only the quiet configuration buses still had them.

* The ingress registers saved 0.69 mW, close to the estimate less its hold
  cells: the 256 short port paths took 273 more hold cells (476 on the ports'
  paths, against 214), which drew 0.073 mW more.
* Repair at BUFx6f saved 0.06 to 0.15 mW but lost 34 to 110 ps of setup. The
  size table holds each stage within 1.25 of BUFx12f's delay, but the far
  partitions' paths have three or four stages and no slack for it. It was
  rejected; repair keeps BUFx12 and larger.
* Placed freely (t7), the write registers for each partition went next to
  their partitions and left the busy head wire long; moved next to their
  sources (t8) they saved another 0.27 mW.
* The clock tree moved by up to 0.24 mW between trials that changed only
  their placement (t1 against t4), which is why the budget asked for a
  margin. Offering BUFx12f to the root alone took t3's tree from 0.639 to
  0.534 mW (t6), with 25 ps of skew against 34.
* The spare flops cost the tree 0.055 mW in t8 against t11, and their own
  clock pins 0.012 mW. On t1 the same change read the other way (t4), so the
  spare treatment stands on the better of the two and on its own pins.

Trial t11 was taken to the final stage and became the flow of release 1.2.1,
with one change after its first release run (section Release layout).
Sign-off's power on t7's final layout (``signoff run --only design,power``,
with the partitions at zero) read 3.66 mW for the top alone, against 3.49 mW
estimated on its repair stage.

``make ink-input-arrival`` was run on t11's final layout with ink-27: every
partition input's earliest arrival over the eight instances stayed above its
minimum at FF and SS (pixel 59.8 against 35 ps at FF and 119.7 against 90 ps
at SS, mask write 56.0 against 25 ps, configuration 58.4 against 30 ps,
limiter 75.2, reset 92.7). The trials that stopped at the repair stage were not
run through it. Flat timing of t11 passed at SS and FF in both modes (setup
27.7 ps at SS, hold 7.1 ps at FF).

Release layout
--------------

Run top-33 is t11 rebuilt from the committed flow, byte for byte (its final
DEF compares equal). In the first release run its spare flops on gated leaves
left three next states undecided in sign-off's equivalence check, so run
top-34 puts the top's spare flops on the nearest free-running leaf of their
own clock instead (*Integration of the mask allocator*, section Top spare
cells). The record runs of ink-27, top-33 and top-34 read:

===============================  ==============  ===========  =======  =======
figure                           goal            release 1.2  top-33   top-34
===============================  ==============  ===========  =======  =======
partition ``power_mw``           at most 40.62   40.719       40.542   40.542
top's own cells (instances)      --              4.5354       3.4199   3.4170
port-driven ``in_data`` nets     --              0.0495       0.0199   0.0200
top's own cells, like for like   at most 3.92    4.5849       3.4398   3.4370
top run ``power_mw``             at most 328.88  330.288      327.754  327.751
===============================  ==============  ===========  =======  =======

The top's own bar is the lower of 3.92 mW and 328.88 - 8 x 40.542 = 4.544 mW,
so 3.92 mW, met by 0.48 mW. The partition fell by 70 uW more than ink-26a's
40.612 mW because its write inputs now switch an eighth as often.

``make costs-ingress`` gives the ingress end to end:

====================================  ===========  ===========
segment                               top-32       top-34
====================================  ===========  ===========
port-driven nets                      0.0495 mW    0.0200 mW
port to ``t1_data`` (nets and cells)  1.0545 mW    0.2702 mW
``t1_data`` to ``px_data``            0.0401 mW    0.1532 mW
``px_data`` to the partition pins     0.2307 mW    0.3351 mW
end to end                            1.3254 mW    0.7586 mW
====================================  ===========  ===========

The port paths kept their BUFx2 port buffers, which now drive a few microns.
They took about 720 hold cells at the route stage, which switch at the ports'
rate and draw most of that segment's cells. The ``px_data`` runs grew by
9,700 um, because the pixel registers moved toward the partitions once
``t1_data`` left them.

Weak points
-----------

* The trials' estimate stops at the repair stage. The route stage's FF hold
  repair, with its 16 ps margin, then took top-33 from 667 to 2,099 hold
  cells (1,432 more, 0.055 mW in the same estimate), 763 of them on
  ``t1_data`` inputs and 423 on the write registers' short paths from the
  head registers. On top-34 block hold cells are 2,846, 57.1 % of release
  1.1's, close to the bar of 60 %.
* The clock tree's estimate moved by up to 0.24 mW with placement alone, so
  the single-trial comparisons for the spare flops and the branch buffers
  could read the other way on another placement.
* The trial estimates take the activity of the ports and synthesized cells
  from one sign-off run for each RTL; the layout's own cells take what the
  timer propagates, so the estimates are not sign-off's figures (t7: 3.49
  against 3.66 mW).
* The write registers for each partition add 518 registers and double the
  repair repeaters (6,498), and their runs hold more wire than the broadcast
  tree. Each run switches only with the halves sent to its own partition, so
  their power follows the mask-load rate, which the workload sets.

Release 1.4 at 869 ps
---------------------

The goals of the 1.15 GHz grade were set before its layouts from release
1.3's totals (*Specification of the mask allocator*, section Power budget):
only the dynamic part scales by 943 / 869 = 1.085, the stated macro power and
the leakage do not, and a quarter of the logic's power is allowed for the
grade's VT and sizing. The grade's own sign-off runs (ink-34, top-41) give the
groups that the estimate had to borrow from earlier layouts
(``make costs COSTS_OUT=...``, with the sign-off runs of ``a2888c4``):

=================================  ============  ============
partition (mW)                     goal's basis  ink-34
=================================  ============  ============
stated macro power                 15.0          15.0
leakage                            0.79          0.786
dynamic, macros                    --            24.787
dynamic, logic                     --            2.128
dynamic, all                       26.86         26.915
allowance for VT and sizing        0.54          --
total                              43.19         42.701
goal                               43.2          43.2
=================================  ============  ============

The partition's logic (clock network 0.862, registers 1.039, combinational
logic 0.200, repeaters 0.033, hold cells 0.008 mW) draws 2.14 mW with its
leakage, against 2.00 mW in ink-26a at 943 ps, or 2.17 mW scaled to 869 ps,
so the grade's VT and sizing took none of the 0.54 mW allowed. The macros'
dynamic power (24.787 mW) and the logic's together stand 0.05 mW over the
scaled estimate. The margin to the goal is 0.50 mW.

=================================  ============  ============
top's own cells (mW)               goal's basis  top-41
=================================  ============  ============
clock network                      --            1.091
registers                          --            1.018
combinational logic                --            0.152
repeaters                          --            0.934
hold cells                         --            0.162
port, egress and scan buffers      --            0.312
total, as sign-off counts it       --            3.670
port-driven ingress wire           --            0.022
like for like                      3.72          3.691
allowance for VT and sizing        0.93          --
goal                               4.66          4.66
=================================  ============  ============

The block (top run) measures 345.28 mW = 8 x 42.701 + 3.670 mW against its
goal of 350.3 mW, so the goals and the figures both add up. The top's static
drop came out at 2.224 % (top-41), under the 2.3 % at which the grid would
have been strengthened, so the grid is release 1.3's. No drop estimate was
made at placement; the routed top's sign-off figure stood in for it. The partition's came
out at 0.417 % (ink-34), and the two levels together at 2.641 % against 3 %
(``make check-ir``).

Every figure rests on the SRAMs' stated power and typical view, and on the
sustained workload's activity, so all of them are estimates.
