Top sign-off runs and flat timing
=================================

Runs top-16, top-17, top-21 and top-22 (see the run index), and top-23 for
the drop at the north edge of the hub. Each sign-off run was a whole run of
the sign-off command on the top, with the partition's views of its routed
layout (abstract, Liberty at SS, TT and FF, GDS).

What passed
-----------

Every layout check passed in all four runs: placement, grid, macros, routing
(no router violation), DRC on the merged GDS (no marker beyond the 17 rules
that stock blocks break, on 250 of the 1,248 windows of 10 um) and LVS (metal
and vias traced to every pin, the partition traced to its pins only). So did
the logic checks (structure, crossings, equivalence, the RTL check with scan
enable and test mode held low) and every timing check: slack in both modes at
SS, TT and FF, clocks, constraints, exceptions and the SDC. From sign-off 3
on, the testbench built, and bench, coverage, gate simulation, mutants, power
and the three bench goals passed too (16 pixels per cycle, latency 8 cycles,
loop 7 cycles).

======================  ==========  ==========  ==========  ==========
figure                  sign-off 1  sign-off 2  sign-off 3  sign-off 4
======================  ==========  ==========  ==========  ==========
layout                  top-16      top-17      top-21      top-22
setup at SS (ps)        90.3        75.9        105.1       95.0
hold at FF (ps)         6.6         5.6         6.7         0.4
clock skew (ps)         43.7        47.1        35.8        22.3
clock latency (ps)      501         422         439         423
port register skew      20.8        30.3        13.5        12.4
clock pin slew (ps)     32.7        38.3        35.6        34.9
placed cells            18,735      20,166      19,460      19,564
cell area (um2)         2,268       2,473       2,430       2,436
wall time (min)         23.3        18.3        19.9        16.7
peak memory (GB)        9.9         10.2        11.2        11.2
======================  ==========  ==========  ==========  ==========

The die is 251.4 x 473.0 um in the first three runs and 251.0 x 472.0 um in
the fourth (118,934 and 118,458 um2 of bounding box, 60,469 um2 of it
partitions). The clock figures count the top's own registers only. Port
registers were within 30 ps of the mean arrival, against the limit of 47 ps
(5% of the period). The top's own power in sign-off 3 was 3.96 mW; the
partitions count only with what their Liberty view states.

What failed, and why
--------------------

* Electrical, sign-off 1. The unbuffered M7 drops of inks 0 to 2 loaded the
  partition's egress outputs with up to 32.5 fF and gave 792 ps of slew at SS,
  against 23 fF and 320 ps. The same 771 outputs, and the eight credit
  inputs, met logic with no buffer at the port. The flow now puts a driver
  under every such partition pin (see the route record).
* Electrical, sign-off 2. Eight inputs (the egress credits among them) still
  reached logic directly. Every input but the clocks now drives one buffer of
  its own, kept from repair.
* Bench, coverage, gate simulation, mutants, power, IR and goals, sign-off 1
  and 2. The testbench did not build then (its model package was not in the
  bench's file list), so there was no workload.
* IR, sign-off 3. Feed points of the configuration lay over the notch and
  beyond the die's east edge, on no M9 strap:

  .. code-block:: text

     error drop/VDD: power.sources: ['M9', 135.0, 19.0] lies on no wire of VDD
     error drop/VSS: power.sources: ['M9', 285.0, 244.0] lies on no wire of VSS

  The feed points were written for a larger die. They now follow the M9
  straps of this one: three points on the strap under each bump, a bump of
  each rail every 40 um across and 50 um along the straps, none over the
  notch.
* Levels, every run. The partition's own sign-off report said OPEN, and from
  sign-off 3 on it also predated a change of the mask-load FIFO's RTL.

Sign-off 2 to 4 ran with ``--record`` and wrote the top's figures to
``runs/signoff.csv``. Sign-off 4 ended with 27 checks passed and two
failed, IR and levels:

.. code-block:: text

   fail drop/VDD: 4.8471 % (at most 2), 33.9 mV at load_slew14710 (41.283, 471.69)
   fail mpa_ink: build/signoff/mpa_ink/report.json says OPEN, but changed since: rtl/mpa_ml_fifo.sv
   SIGNOFF FAIL mpa_top (not signed off): 27 passed; failed: ir, levels

The drop is local to the top 20 um of the hub. Everywhere else VDD drops less
than 4 mV (0.6%), and VSS passes. The whole top row of the hub sits at the
same voltage, 33.9 mV down. The cause and its cure are described below under
the north edge of the hub (top-23). The worst hold in sign-off 4 was 0.4 ps at
FF, on ``in_data[32]`` into its ingress register.

North edge of the hub
---------------------

Run top-23 took the VDD drop of sign-off 4 back to the grid. Up to top-22 the
rows filled the die to its north edge, so the top row's VDD rail (y 471.69 um)
and a VSS rail on the edge itself (471.96 um) ran under the ingress pins,
which stand on M5 from 471.56 um up. The grid generator leaves out a stacked
via from M2 to M7 wherever it would cross a pin, and each of the twelve VDD
straps over the hub has an ingress pin within 0.3 um of its centre. None of
them got a via on the 471.69 um rail, and each was trimmed back to its last
via, at 471.15 um. In the final DEF of top-22 that rail carried stacked
vias only at the thirteen straps over the northeast arm (x 127 to 247 um),
and the hub's end of it was fed along the 18 nm M1 and M2 rails for up to
120 um. The VSS rail on the edge was fed over the hub only by the straps at
x 2 and 122 um, which is where the 1.73% of VSS came from:

.. code-block:: text

   fail drop/VDD: 4.8471 % (at most 2), 33.9 mV at load_slew14710 (41.283, 471.69)
   pass drop/VSS: 1.7326 % (at most 2), 12.1 mV at rebuffer203 (72.522, 471.96)

The core now stops two rows (0.54 um) short of the north edge, and the die,
the pins and the partitions stay where they were. The top rail is the VSS
rail at 471.42 um, and both it and the VDD rail at 471.15 um take a stacked
via at every strap, below the pins. The grid check still joins 208 of 208
partition supply straps, and the channel check still passes (widest channel
11.88 um).

We judged top-23 with two partial sign-off runs, power and IR first, then
slack, electrical, routing and grid, which passed in full:

==========================  ====================  ====================
figure                      top-22 (sign-off 4)   top-23 (partial)
==========================  ====================  ====================
VDD drop                    4.85% (33.9 mV)       0.62% (4.35 mV)
VSS drop                    1.73% (12.1 mV)       0.71% (4.98 mV)
top's own power (mW)        4.03                  3.94
setup at SS (ps)            95.0                  90.7
hold at FF (ps)             0.4                   3.1
router violations           0                     0
==========================  ====================  ====================

The worst VDD drop now lies at a clock buffer in the middle of the die
(``clkbuf_8_0__f_core_clk`` at 120.7, 274.1 um), and the worst VSS drop at
130.3, 361.8 um. The worst setup at SS is ``in_cfg`` into an ingress credit
counter, and the worst hold at FF is ``in_region[3]`` into its ingress
register. The IR check of the partial run failed only on the pending row of
the VDD drop, which has since been removed. Placement, DRC, LVS, the bench,
the other sign-off checks and the flat timing below were not rerun on top-23.

Flat timing
-----------

``make top-flat`` links both levels' final netlists as one design, reads each
partition copy's SPEF under its instance, and times each mode at SS and at FF
in a session of its own. On the layout of top-22:

=====  ======  =========  ========  ==========================
mode   corner  setup      hold      flop clock arrival (late)
=====  ======  =========  ========  ==========================
func   SS      40.3 ps    4.4 ps    429.1 to 483.7 ps
func   FF      293.2 ps   2.6 ps    234.7 to 273.8 ps
shift  SS      627.6 ps   4.4 ps    429.1 to 483.7 ps
shift  FF      794.9 ps   2.6 ps    234.7 to 273.8 ps
=====  ======  =========  ========  ==========================

The skew across the hierarchy, over the clock pins of all 27,383 flops on
core_clk in the top and the eight partitions, is 54.6 ps at SS and 39.1 ps at
FF, against the limit of 100 ps. With the early arrival at the first flop
against the late one at the last (derates without reconvergence credit) it is
120.0 and 71.5 ps. Clock gates and SRAMs are left out, since both are clocked
ahead on purpose. The worst setup path lies inside a partition and equals the
partition's own figure. The worst hold at FF is a scan shift link in the
top's limiter.

The scan shift simulation of the same netlists passed on all 19 chains
(29,164 bits compared, none wrong).

Not run or not judged
---------------------

* The flat timing reads the partition's final netlist and SPEF of its last
  routed layout. The partition's sign-off and views were not rerun after the
  FIFO change, which lies in the top alone.
* The top's global route still reports overflow on a few gcell edges (see the
  route record), which the detailed router clears.

Sign-off 5 (top-24): the partitions' own power
-----------------------------------------------

Sign-off 5 and 6 ran whole on the top-23 layout after the partition's own
sign-off had passed (ink-15). The level check then passes, and each partition
counts with the 40.82 mW of its own workload instead of nothing, so the top's
grid carries about 330 mW:

.. code-block:: text

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 4.6594 % (at most 2), 32.6 mV at u_ink0 (164.492, 416.565)
           fail drop/VSS: 4.5603 % (at most 2), 31.9 mV at u_ink7 (39, 27.692)
   PASS  mutants      2 of 2 items passed
   figures: ... power_mw=330.5 ... setup_slack_ns=0.090731 hold_slack_ns=0.003058

Every other check passed in both runs. Sign-off 5 also failed the level
check, because its pending row had been written while the partition was still
open. Sign-off 6, with the drop listed and that row removed, ended OPEN on
the drop alone.

The drop of top-23's partial run (0.62%) left the partitions' power out. We
have not yet traced where the 32 mV builds up. The M8 and M9 straps, 1.6 um
wide with a pair every 20 um, are the first suspect, since 2.0 um is the
widest that these layers allow and only a denser pitch can add metal. A trial
at 4.8 um stopped in the grid stage:

.. code-block:: text

   [ERROR PDN-0107] Width (4.8000 um) specified for layer M8 is greater than maximum width (2.0000 um).

The next run halves the pitch of both layers and moves the bump points onto
the new straps. It was not run.

Where the drop of sign-off 5 builds up
--------------------------------------

``make ir-path`` reads a sign-off run's database and IR results, extracts the
M6 to M9 grid of each rail, solves it as a resistor network of its own and
follows the largest voltage rise from the worst partition pin back to a feed
point. It sets the network up as the sign-off's IR check does: the kit's
0.38 ohm a square on M6 and 0.401 on M7 to M9, 8.2 ohm a cut on V6 and V7
and 6.3 on V8, one node at each point of ``[power] sources``, and each
partition's supply pin as one node tied without resistance to the centre of
every one of its pin shapes. It lumps each via array into one resistor at
its centre and leaves out the top's M1 to M5, whose cells (3.94 mW) hang on
the nearest stacked via. On the top-24 database, with 40.82 mW in each
partition:

==========  ========  ========
part        VDD (mV)  VSS (mV)
==========  ========  ========
M9          8.05      2.20
V8          0.20      0.34
M8          3.21      6.12
V7          0.26      0.09
M7          1.99      0.03
V6          2.51      0.36
M6 pins     14.64     21.62
model       30.85     30.76
sign-off    32.60     31.90
==========  ========  ========

The worst pins are those of the sign-off, u_ink0 on VDD and u_ink7 on VSS.
The model reads 1.75 mV (5.4%) low on VDD and 1.14 mV (3.6%) low on VSS. On
the other partitions it is within 0.9 mV of the sign-off on VSS, but 2.4 to
4.6 mV low on VDD.

* Half of the VDD drop and 70% of the VSS drop lie inside the partition's
  outline, on its M6 pins (0.288 um, 1.32 ohm/um). The abstract has a 32 nm
  stub at each end of every M6 strap, so the sign-off draws the partition's
  current at three points of each strap, its ends and its middle. The
  regular M7 straps miss the ends. The VDD path runs 5.7 um from u_ink0's
  west end to the V6 at x 137 um with 2 mA, and the VSS path runs from
  u_ink7's east end (119.4 um) to x 92 um.
* Next comes the feed. The three VDD feed points of a bump lie between two
  M8 crossings, 4 um from them at best, and the middle one feeds nothing. The
  VDD path's 8 mV of M9 are 4 um of strap from (135, 431) to the crossing at
  y 435 um, carrying 8 mA. VSS loses 6.1 mV on 7 um of M8 between the V8 at
  x 85 um and the M7 strap at x 92 um.
* The via arrays cost little: V7 and V8 together stay under 0.6 mV. V6, six
  cuts a crossing, costs 2.5 mV on VDD.

The figures of this section came from the earlier ``make ir-path``, which
solved its own copy of the grid. That script has been removed. The present
``make ir-path`` reads the sign-off run's own currents (*Closing the top*,
section Static IR drop).

A one-off check read the sign-off's own network. OpenROAD's write_pg_spice,
in a set-up of our own with the same resistances, feed points and powers,
wrote every resistor and then stopped with ``map::at`` before the current
sources. Solved with the same feed points and powers, that network read 34.15 mV at u_ink0 and 32.87 mV at u_ink7 (the
run: 32.62 and 31.92), and its steepest path took the same legs: M6 16.71,
V6 3.51, V7 0.86, M8 3.17, V8 1.37 and M9 8.54 mV on VDD, and M6 17.28, V6
2.39, V7 0.35, M8 12.03, V8 0.23 and M9 0.59 mV on VSS, there from the east
end of the same strap to the V8 at x 125 um.

The same model predicts these grids. They are predictions of the model, not
sign-off figures, and none was laid out or run:

===============================================  ========  ========
grid                                             VDD       VSS
===============================================  ========  ========
as built                                         4.41%     4.39%
(a) M8 and M9 2.0 um, every 10 um per net        2.70%     2.66%
(b) feed points every 2 um under a 16 um pad     4.18%     4.16%
(c) M7 straps 1.28 um, vias grown with them      3.97%     4.00%
(a) and (b)                                      2.65%     2.18%
(a), (b) and (c)                                 2.41%     1.93%
(d) M7 straps over partition ends and middle     3.25%     3.51%
(a), (b) and (d)                                 1.57%     1.50%
===============================================  ========  ========

In (a) VDD keeps its strap phase and VSS moves by 5 um, so the VSS bumps,
30 um from the VDD bumps, sit over a VDD strap and their feed points go on
the VSS strap 5 um away. Vias are put at every crossing with the cut density
of the built arrays. (b) alone helps little, because a 16 um pad reaches no
M8 crossing at today's 20 um pitch. None of (a) to (c) touches the M6 pins,
so at least 12 mV stays there, and (a) to (c) together still leave VDD at
the share, by a model that reads low. V6 cuts near the pin shapes' ends and
middle (d) attack that part: with (a) and (b) they leave 6.2 mV on VDD's M6
pins and 11.0 mV in all. The straps of (d) were placed 0.4 and 1.4 um inside
each partition's edges without checking their spacing to the regular M7
straps. Wider M7 straps (c) also take twice the M7 tracks, and M7 is the
top's last routing layer.
