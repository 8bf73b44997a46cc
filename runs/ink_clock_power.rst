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
its open power goal. The change, about 60 lines in the partition's clock
stage that take the spare flops' clock pins off ``core_clk`` before the tree
is built and put each on its nearest leaf before the balancing step, is not
in the repository; it goes in with the next layout of the partition, which
also moves the top's views. The margin is 8 uW. The spare flops' clock gating provides
10 uW of that (0.0012 against 0.0116 mW for the nine), so that saving holds
only on this workload's gate activity.

Weak points:

* A spare flop now runs only while its leaf's clock gate is enabled. A
  metal-only fix that uses it as a free-running register must also move its
  clock pin to a free leaf. The nearest free leaves are 6.5 to 53 um away
  (placement estimate).
* The repeaters rose from 566 to 633 and the hold cells from 67 to 98,
  together 0.0126 mW more than ink-25. We have not traced this.
* In the clock-stage trials the balancing step ended at 19 to 20 ps by its
  own estimate, over its 15 ps aim, with or without the spare flops.
* The GDS of the final rebuild differs from the one that LVS read only
  by its writer's dates. The DEF is the same file (SHA-256 07981c6e...).
* ink-25's clock slew was not measured in these runs (the release run's
  clocks check reads it).
