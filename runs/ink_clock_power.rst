Partition clock power of release 1.2
====================================

The partition's power goal is at most 40.62 mW (*Costs of release 1.1 before
recovery*, section Power goals). Run ink-25 measured 40.719 mW in sign-off
(``so-ink-rec``), against 40.627 mW for ink-21. We grouped both runs'
``power/instances.tsv`` with ``scripts/power_groups.py`` and compared the
clock trees of both final layouts. The clock network accounts for most of
the gap:

=====================  ================  ================
group (mW)             ink-21            ink-25
=====================  ================  ================
clock network          0.7720 (224)      0.8601 (230)
registers              0.9763 (3,227)    0.9848 (3,236)
repeaters              0.0377 (570)      0.0390 (566)
hold cells             0.0175 (443)      0.0009 (67)
port and scan buffers  0.0002 (12)       0.0140 (121)
total                  40.6272           40.7190
=====================  ================  ================

Cause
-----

The gated sinks are the same in both layouts (2,625 registers on 71 to 72
buffered leaves), but ink-25 drives 32 gated leaves with a BUFx12f, against 12 in
ink-21. The tree has 58 BUFx12f, 54 BUFx8 and 30 BUFx4, against 30, 67 and 39
(the six SRAM clock buffers aside). The nine spare flops caused this. West of
x = 90 um every register in the logic band south of the mask macros is behind
a clock gate. The free-running registers nearest the band are about ten packer
registers at x = 60 to 90 um and about 90 at its east end (x = 90 to 120 um,
y below 7 um). The spare flops were sinks of the free tree, so the tree
builder had to bring free branches to nine lone sinks spread over 90 um of
the band. Leaf ``clknet_leaf_19_core_clk``, a BUFx8, drove three
spare flops and nothing else, and ``clknet_leaf_31_core_clk`` drove one.
The builder then chose a shallower tree (depth 4 to 5, against 5 to 6) with
larger buffers, and the balancing step changed 70 clock cells to even it out.

We checked this on ink-25's placement with the clock stage alone. With the
spare flops' clock pins taken off for the build, the tree came back to depth 5
to 6 and 27 BUFx12f after balancing. The clock group of a TT power report
with default activity fell from 1.82 to 1.74 mW. These are placement
estimates and were used only to choose the attempts.

The nine spare flops also drew 0.0116 mW from their free clock pins, more
than the registers' rise of 0.0085 mW.

Attempts
--------

Both attempts were laid out from ink-25's placement (clock stage to views).
Power comes from ``signoff run --only lvs,power,goals``, and sign-off slack
and clock slew from ``signoff run --only slack,clocks,electrical``.

* ink-26a: the spare flops' clock pins leave ``core_clk`` for the tree build,
  and each joins the nearest leaf afterwards, before the balancing step.
  In the band every nearest leaf is gated, 0.3 to 1.4 um from the flop.
* ink-26b: the spare flops stay on the free tree, and BUFx12f is offered for
  the root alone (branches from BUFx4 and BUFx8).

============================  ========  ========  ==========  ==========
figure                        ink-25    ink-26a   ink-26b     limit
============================  ========  ========  ==========  ==========
power_mw                      40.719    40.612    40.606      40.62
clock network (mW)            0.8601    0.7612    0.7494
registers (mW)                0.9848    0.9684    0.9728
combinational logic (mW)      0.2053    0.2079    0.1990
repeaters (mW)                0.0390    0.0482    0.0612
hold cells (mW)               0.0009    0.0043    0.0071
port and scan buffers (mW)    0.0140    0.0070    0.0018
tree BUFx12f / BUFx8 / BUFx4  64/54/30  32/74/60  22/63/81
hold cells                    67        98        214         150
port buffers                  117       76        47
repeaters                     566       633       795
utilization, final (1)        52.31 %   52.27 %   53.01 %     52 +- 1 %
flow setup SS / hold FF (ps)  22.0/7.5  27.7/7.2  18.9/1.0    >= 0
sign-off setup SS (ps)        34.6      34.7      not run     >= 0
sign-off hold FF (ps)         6.6       6.9       not run     >= 0
clock slew at TT (ps)         not run   50.1      not run     60
============================  ========  ========  ==========  ==========

(1) From the floorplan check, except for ink-26b, whose figure is the flow's
own report.

The tree counts include the six SRAM clock buffers, all BUFx12f. For
ink-26a the clock network is 248 cells (166 buffers and 82 clock gates).
Its sign-off runs are ``so-power-1`` and ``so-timing-1``. The slack, clocks
and electrical checks pass (36, 10 and 13 items), the floorplan check passes
at 52.27 %, and the scan shift check passes with 3,236 flops on the two
chains. The cell count gives 135 spare cells and 98 hold cells.

ink-26b meets the power goal (``so-power-2``) but misses two other limits.
The tree from BUFx4 and BUFx8 alone came out with 19.4 ps of skew at the
build, against 10.8 ps, and hold repair took 214 cells. The final
utilization is then 53.01 %. Its timing sign-off was not run.

Conclusion
----------

ink-26a meets the goal at 40.612 mW, setup and hold are unchanged within
0.3 ps in sign-off, and its clock network (0.761 mW) is below ink-21's. It
came after the release 1.2 run had started, so release 1.2 keeps ink-25 and
its open power goal. Release 1.2.1 takes the change into the partition's
clock stage as a scripted step (run ink-27, whose layout equals ink-26a's).

The margin under the goal is 8 uW, and it rests on the workload's clock-gate
activity. The spare flops' gated leaves provide 10 uW of it (0.0012 against
0.0116 mW for the nine flops on free leaves), and a flop draws that only
while its gate is enabled: the packer's P4 and P5 gates, the packer's active
gate, factor-table row 16 and the balancer's boundary gate. A workload that
enables those gates more often than the sign-off workload, or a fix that
moves a spare flop to a free leaf (about 1.2 uW each), eats into the margin,
and the register power behind the same gates grows with it.

In release 1.2.1 the partition's sign-off run on ink-27 read 40.542 mW, 78 uW
under the goal. The layout is ink-26a's, but the partition's activity comes
from the top's workload, and the top now gives each partition write
registers of its own: its ``mw_data`` inputs switch 2.77e7 times a second
(``mw_data[0]``), against 2.22e8 with the broadcast, and its ``mw_addr``
inputs 5.4e7 against 4.4e8 (*Power budget of release 1.2.1*).

Weak points:

* A spare flop now runs only while its leaf's clock gate is enabled. A
  metal-only fix that uses it as a free-running register must also move its
  clock pin to a free leaf. The nearest free leaves are 6.5 to 53 um away
  (placement estimate).
* The repeaters rose from 566 to 633 and the hold cells from 67 to 98,
  together 0.0126 mW more than ink-25. Their cause is in section Repeaters
  and hold cells of ink-26a.
* In the clock-stage trials the balancing step ended at 19 to 20 ps by its
  own estimate, over its 15 ps aim, with or without the spare flops.
* The GDS of the final rebuild differs from the one that LVS read only
  by its writer's dates. The DEF is the same file (SHA-256 07981c6e...).
* ink-25's clock slew was not measured in these runs (the release run's
  clocks check reads it).

Repeaters and hold cells of ink-26a
-----------------------------------

Both layouts come from the same placement (ink-25's ``place.def``), so every
difference below was made from the clock stage on. The ink-26a figures were
read from run ink-27, a rebuild with the same flow whose final layout has the
same counts. Each repeater, hold cell and port buffer of both final layouts
was walked back to the start of its chain with ``scripts/repeater_chains.py``,
and the cells of each kind were counted in every stage's layout.

=========================  ======  ============  ============  ============
group                      inputs  hold cells    port buffers  repeaters
=========================  ======  ============  ============  ============
pixel (``px_*``)           40      40 / 38       4 / 2         0 / 0
configuration (``cfg_*``)  39      8 / 0         24 / 32       0 / 0
mask write (``mw_*``)      75      0 / 50        75 / 25       0 / 0
limiter (``thin_*``)       12      3 / 0         9 / 12        0 / 0
reset (``rst_n``)          1       0 / 0         1 / 1         0 / 0
test                       4       0 / 0         4 / 4         81 / 81
internal                           16 / 10                     485 / 552
total                      171     67 / 98       117 / 76      566 / 633
=========================  ======  ============  ============  ============

Figures are ink-25 / ink-26a. The 81 repeaters of the test group are the
``scan_en`` tree in both. The stages added them as follows:

================================  ===================  ===================
stage                             ink-25               ink-26a
================================  ===================  ===================
clock, area pass at FF            566 repeaters        549 repeaters
global route, setup repair at SS  566 (+0)             633 (124 in, 40 out)
hold, hold repair at SS           2 hold cells         4 hold cells
route, hold repair at FF          65 hold cells        94 hold cells
route, port buffers               109                  68
================================  ===================  ===================

Hold cells and port buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rise is at the mask write inputs. We replayed the route stage's timing on
both hold-stage layouts (FF alone, global routes, constraints read again), as
its hold repair sees it before any cell is added. Median over each group's
inputs, at the port register that captures each input:

=============  ============  ============  ===========  ===========  ===========
group          hold slack    under 10 ps   clock (ps)   hold time    clock slew
=============  ============  ============  ===========  ===========  ===========
``px_*``       -2.6 / 3.8    36 / 38       153.9/145.6  6.5 / 6.6    23.9 / 26.3
``cfg_*``      13.2 / 15.3   8 / 0         149.7/145.6  6.9 / 7.7    19.4 / 28.6
``mw_*``       11.4 / 9.2    0 / 50        157.1/151.5  1.3 / 7.5    9.5 / 21.1
``thin_*``     17.4 / 18.1   3 / 0         153.2/149.1  4.3 / 6.9    17.4 / 24.9
=============  ============  ============  ===========  ===========  ===========

The input minimums did not change. The register nearest the mean arrival, from
which they count, moved from ``u_packer.eg_data[211]`` to
``u_balancer.region_valid[18]``, and its early arrival only from 126.6 to
125.0 ps. What changed is the leaves of the port registers. In ink-25 the 74
mask write registers hung on BUFx12f (53) and BUFx8 (21) leaves. In ink-26a
all 74 hang on BUFx4 leaves. Their clock edge at FF slowed from
9.5 to 21.1 ps, and the scan flop's hold time rose with it from 1.3 to 7.5 ps.
Their clock arrives 5.6 ps earlier, which wins back most of it, so the mask
write inputs lost 2.2 ps at the median. One path from the replay:

.. code-block:: text

   mw_data[42] to u_mask_queue.mw_data_q[42], FF    ink-25   ink-26a
   reference clock, early (ps)                     126.62    125.01
   data arrival                                    179.24    177.74
   capture clock                                   155.43    151.19
   capture leaf                                     BUFx8     BUFx4
   library hold time                                 2.79      7.14
   slack                                            13.02     11.40

That put 50 of the 74 inputs under the 10 ps margin, and each got one HB1.
The configuration and limiter registers also moved to smaller leaves, but
their earlier clock outweighed the longer hold time, so their 11 delay cells
went. The pixel inputs stay held in both, 38 of them with one HB1 each,
against 36 with 25 HB1 and 15 HB2 in ink-25.

The port buffer drop is this same change counted in another class. The route
stage gives a port buffer only to an input whose loads are not all buffers or
delay cells, so a hold cell at the pin replaces a port buffer one for one.
Inputs with a hold cell went from 47 to 88 and port buffers from 117 to 76,
41 each way. Hold cells and port buffers at the inputs together went from 168
to 164.

Internal hold cells fell from 16 to 10 (2 and 4 of them from the SS repair,
all on ``u_packer`` paths).

Repeaters
~~~~~~~~~

All 67 added repeaters are internal. The clock stage's area pass at FF left
17 fewer than in ink-25. The global-route stage then starts its setup repair
at SS from about the same worst slack, with more ends failing:

.. code-block:: text

   ink-25   slack SS: setup -380.4 ps   Found 975 endpoints with setup violations.
            Removed 5 buffers.    Inserted 2 buffers.     Resized 4564 instances
   ink-26a  slack SS: setup -386.9 ps   Found 1056 endpoints with setup violations.
            Removed 53 buffers.   Inserted 117 buffers.   Resized 4537 instances

In ink-25 sizing alone closed setup (17.4 ps after the sizing round) and the
repair undid its buffering round. In ink-26a sizing reached 14.8 ps, with the
worst end at ``u_balancer.u_passes_high.u_macro/wdata_in[14]``, and the
buffering round was kept. We timed the worst path through each added buffer at
SS on global routes and compared its clock arrivals in both layouts. Two pairs
lost clock skew:

* ``u_balancer.p4_region`` to the write data of the two passes SRAMs, 29 ps
  (-84 to -113 ps). The SRAM clock buffer hangs two stages above the nearest
  free leaf, which in the deeper tree is higher up: the SRAM clock arrives
  24 ps earlier (199 to 175 ps, early) while ``p4_region`` launches 5 ps later.
* ``u_balancer.boundaries`` to ``u_rank_compare.p3_passes``, 18 ps.

Most of the added buffers split loads off the high-fanout nets of
``u_mask_reader.p2_rank`` (9 to 36 repeaters by chain start),
``u_packer.p4_line_start`` (0 to 18), ``u_rank_compare.p3_passes`` (12 to
28) and ``u_balancer.boundaries`` (59 to 72). The worst paths through them
meet by 25 to 140 ps after the repair, and the skew of the
``p2_rank`` and ``p4_line_start`` paths did not change, so these buffers serve
the failing loads on the same nets and not paths of their own.

Not checked:

* The tree was not rebuilt to tell how much of the leaf choice at the port
  registers follows from the spare flops leaving the build and how much is the
  builder's own variation. No attempt was made to keep those registers on
  larger leaves or to pin the SRAM clock lead.
* All slacks here are the flow's own, on global routes at the stage's corner.
  Sign-off's extracted timing and TT were not read for these paths.
* Whether ink-26a closes setup at SS with sizing alone was not tried, since
  the flow was not changed.
* The six fewer internal hold cells and the 17 fewer repeaters after the area
  pass were not traced to paths.
