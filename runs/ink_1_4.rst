Partition at 869 ps
===================

Runs ink-29 to ink-34, the partition of release 1.4 laid out again from
main's RTL at 869 ps in release 1.3's outline (114.156 x 66.222 um), with scan,
clock gates, 5 % OCV and the 28 ps and 8 ps of uncertainty in from the first
run. The flow is release 1.3's but for the changes below. Path classes are
read by ``make ink-path-classes`` on the placed layout (ideal clocks, placement
estimates) and on the final one (propagated clocks, the flow's extraction), at
SS in ``func``. Slacks of the final stage are the flow's own, sign-off's where
a sign-off run is named.

First layout (ink-29)
---------------------

Release 1.3's RTL at 869 ps closed at the first try in the flow: +21.9 ps of
setup at SS and +8.4 ps of hold at FF, utilization 51.76 % placed and
52.60 % final, SLVT 6.0 %. Synthesis met the period by its estimate with 1 ps
to spare (12,474 cells). The partition's port budgets of the specification
(391 ps from pin to port register, 291 ps for the egress register) left the
hub inputs and the egress far from binding. The read-modify-write came out
at +22.2 ps, much better than the review's estimate of -59 ps, which had
scaled ink-26a's figure at 943 ps by the period alone.

Sign-off's timing groups on ink-29 passed setup and hold in both modes, and
failed one electrical item:

::

   fail slew/func/SS: 26 pins over; worst u_factor_table.g_row[16].u_gate.u_cell/SE
        0.3533 ns (at most 0.32)

The 26 loads are the clock gates' test enable, one OR2x2 with 33 fF of wire
across the partition. It is constant in both modes, and repair leaves a
constant net with all its loads (RSZ-9918).

Read-modify-write at P3 (ink-30, DR-30)
---------------------------------------

The review asked for the bypass and valid selects to be formed at P3 before
the top was laid out. In ink-29 the coverage update was the tightest class of
the final layout, and its path began at ``p4_region``, as the review had
found:

::

   class coverage_rmw       31.7 ps  u_balancer.p4_region[0]$_DFF_P_/QN ->
                                     u_balancer.u_passes_high.u_macro/wdata_in[46]

``p4_bypass`` and ``p4_held`` are now registered with the beat's P4 state
(*Specification of the mask allocator*, section Speed grade of release 1.4),
so that only the add and the halving mux follow the macro read. The bench
passed 16 of 16 runs, ``test=wrap`` with its back-to-back beats of one region
among them. After the change the path starts at the macro's read data or at
the new registers:

==========================  ============  ============
coverage read-modify-write  ink-29        ink-30
==========================  ============  ============
placed (ideal clocks)       +31.7 ps      +64.7 ps
final                       +22.2 ps      +34.6 ps
start of the worst path     p4_region     macro read data
==========================  ============  ============

Ink-30 also repaired the test enable on global routes by asking
``repair_design`` for the nets of the held ports (``-case_ports``). Its whole
sign-off run passed every check but two: ``frozen``, whose first start held
no cell, and ``record``, before the figures were recorded.

Pins, scan input and spare flops (ink-31 to ink-33)
----------------------------------------------------

* Top-36 on ink-30's views failed flat timing by 1.1 ps from ``scan_in[4]``
  to the head of chain 0 in ink 2: 215 ps inside the partition, 132 ps of it
  in the HB4 delay cell that keeps the chain input clear of hold. Ink-31 takes
  the next smaller delay cell (HB2).
* Ink-31's sign-off failed ``frozen`` against release 1.3's interface
  extract: pins placed from the netlist moved 426 of 439 pins. Since ink-32
  every signal pin takes its layer, shape and place from that extract.
* All nine spare flops sat on gated leaves. Since ink-33 each joins the
  nearest free-running leaf after the tree, up to 57.9 um away (``make
  spare-clocks`` passes with every spare on a free leaf).
* Ink-33's sign-off failed the slew again, now at 20 SE pins (382 ps), on
  another OR2x2: ``-case_ports`` buffers the nets of held ports, not those of
  gates behind them. Since ink-34 the case analysis on ``scan_en`` and
  ``test_mode`` is lifted for the global-route ``repair_design`` alone, which
  then buffered the three test-enable nets.

Hold cells
----------

Ink-34 holds 365 delay cells against the bar of 150 (``make costs-chains``):
240 on input paths and 125 on internal ends, mostly scan inputs. Release 1.3's
partition had 98. With the top's 1,848 the block holds 4,768, 95.6 % of
release 1.1's 4,987 against the bar of 60 %. Both misses stand in
``signoff/pending``. The attempts, each a partition and a top laid out again:

=========================================  =====  =====  ====================================
attempt                                    cells  block  outcome
=========================================  =====  =====  ====================================
pins from the netlist (ink-31's flow at    172    --     still over 150, and the pins leave
``410d87b``, rebuilt for this count)                     release 1.3's places
input minimums derived again from top-41,  116    2,851  both bars met, but top-43 on it
hold margin 10 to 6 ps (ink-35)                          delivered ``mw_valid`` at 52.4 ps
                                                         (FF) against the new 60 ps
minimums over top-41 and top-43 less       207    --     top-44 delivered ``rst_n`` at
15 ps, margin 6 ps (ink-36)                              84.6 ps (FF) against 85 ps
minimums 9 to 15 ps under three tops,      217    --     top-45 delivered ``thin_factor`` at
margin 6 ps (ink-37)                                     139.2 ps (SS) against 145 ps
=========================================  =====  =====  ====================================

The pins of release 1.3 took the count from 172 to 412 in the same flow
(``efe175d``); we did not find why. Most input cells come in pairs, so the
inputs need some 20 to 40 ps more than the minimums that the top guarantees,
and the top's earliest arrivals moved by up to 45 ps from one of its layouts
to the next (the limiter's at SS: 184.0, 179.6, 161.8 and 139.2 ps). Input
minimums that spare the cells therefore held for the layout they came from
and failed ``make ink-input-arrival`` on the next. The release keeps release
1.3's minimums, which every top at 869 ps met, and the 10 ps margin, and the
hold-cell bars stay open. The margin of 6 ps alone, with release 1.3's
minimums, was not laid out.

Path classes
------------

Worst setup slack at SS by class, in ps. The first figure of a pair is the
placed layout's, the second the final one's.

==================================  ============  ============
class (ends or starts)              ink-29        ink-34
==================================  ============  ============
mask read into the rank register    267.5, 205.7  277.0, 182.4
coverage read-modify-write          31.7, 22.2    67.8, 22.0
rank compare                        9.0, 36.4     87.6, 25.7
boundary step                       15.3, 29.3    45.8, 17.5
inputs from the hub                 246.2, 223.5  244.7, 225.8
egress outputs                      153.4, 100.6  155.9, 99.7
coverage and credit outputs         179.0, 114.8  143.0, 125.0
mask-write queue                    --            66.9, 18.2
scan inputs                         --            219.4, 211.0
==================================  ============  ============

The final worst end of ink-34 is ``u_unpacker.cov_value[4]`` at +9.5 ps, the
coverage port register fed from the count register. The queue and scan
classes were added to the report with ink-33.

Figures
-------

==============================  ============  ============
figure                          ink-29        ink-34
==============================  ============  ============
synthesized cells               12,474        12,382
flow setup at SS, final (ps)    +21.9         +9.5
flow hold at FF, final (ps)     +8.4          +11.1
utilization, placed / final     51.76, 52.60  51.70, 52.31
SLVT, final                     6.0 %         4.9 %
==============================  ============  ============

Sign-off (ink-34)
-----------------

Ink-34 passed every check of the sign-off command (sign-off run of
``a2888c4``), its interface held to release 1.3's by the ``frozen`` table:

::

   figures: ... power_mw=42.701 period_ns=0.869 setup_slack_ns=0.020345 hold_slack_ns=0.006109 ...
   SIGNOFF PASS mpa_ink: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its worst hold is at TT (+6.1 ps); at FF it is +6.8 ps and at SS +21.3 ps.
The static drop is 0.417 % against 0.6 %, and the power 42.701 mW against
43.2 mW (*Power budget of release 1.2.1*, section Release 1.4 at 869 ps).
