Partition sign-off runs
=======================

Runs ink-07 to ink-14 (see the run index). The partition was signed off three
times, each time with every check. The last run (ink-14) ended open, with
only the checks that need the testbench left.

First run (ink-07)
------------------

Timing, routing, DRC and LVS passed on the first complete layout. Two checks
failed on the flow's account:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
         fail unread_input: 7 unread inputs not listed under [[allow]] what = "unread_input":
         cfg_data[25], cfg_data[26], cfg_data[27], cfg_data[28], cfg_data[29] and 2 more
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 4 ports meet logic with no buffer or pad between:
         cfg_valid, mw_valid, px_next, thin_valid

* Only the low nine bits of the line number enter the 512-word mask address,
  so bits 9 to 15 of a ``POSITION`` write reach nothing, and synthesis removes
  them. They are listed under ``[[allow]]`` with that reason.
* The four valid inputs reach the gates of their port registers' synchronous
  reset. Placement now gives every input that reaches logic, and not only its
  port register, a buffer of its own.

The final utilization was 53.55% against the 53% ceiling (51.13% placed).

Core width
----------

The window between the placed and the final utilization is two points, and the
tree, hold cells and repairs take 1.8 to 2.1 of them. With hold repair limited
to the ends that miss the margin and a 6 ps hold margin at both stages (see
``ink_clock_hold.rst``), we stepped the core width a site at a time. The flow
is deterministic, so each width gives the same layout on every rebuild.

=====  ============  ======  =====
sites  run           placed  final
=====  ============  ======  =====
2116   ink-13        51.09   52.87
2117   ink-10        51.19   52.99
2118   ink-12        51.02   53.12
2119   ink-11        50.95   52.66
=====  ============  ======  =====

We kept 2,116 sites, a core of 114.264 x 66.15 um. A change of the netlist
will move these figures, and the width must then be checked again.

Register-file supply
--------------------

With the workload missing, sign-off could not run the drop analysis, so we
ran our own on ink-13 at TT with the flow's default activity (0.2 on the
inputs) and the limits' macro powers. The worst node was a register file's
supply pin, 7.75 mV (1.1%) below VDD. The file is 8.4 um wide and the core's
M5 straps cross it twice. In ink-14 each register file gets M5 straps of its
own, a pair every 1.08 um, joined to its M4 bars and the core's M6 straps.
The worst drop fell to 4.60 mV on VDD and 3.95 mV on VSS (0.66% and 0.56%).
Placement did not move.

Last run (ink-14)
-----------------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
         note: 15568 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed
   SIGNOFF OPEN mpa_ink (not signed off): 21 passed; open: bench, coverage, mutants, gatesim, power, ir

==================================  =========  =========
figure                              ink-07     ink-14
==================================  =========  =========
setup slack, SS (func)              49.5 ps    49.5 ps
hold slack, FF (func and shift)     11.8 ps    2.2 ps
clock skew                          --         24 ps
port register skew, SS              21 ps      15 ps
clock pin slew, TT                  35.9 ps    35.5 ps
cell area                           2,291 um2  2,263 um2
wire length                         96,281 um  95,345 um
==================================  =========  =========

The worst hold path at FF in ink-14 is the scan input into the first flop of
chain 1, an input port budget of 0 ps against the mean clock arrival. Between
registers the worst hold at FF is 5.4 ps by the flow's own extraction, and at
least 2.2 ps at sign-off.

Not run or not passed: the testbench does not build yet, so bench, gate-level
simulation, coverage, mutants, power and the drop analysis stand open in
``signoff/pending``. The deck ran on 36 of the die's 84 windows.

Sign-off 4 (ink-15)
-------------------

The same layout as ink-14, after the testbench and its model joined the
design's bench list and after the last RTL change, which touched the top's
mask-load FIFO only. The whole run passed:

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS mpa_ink: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=====================  =========
figure                 ink-15
=====================  =========
setup slack, SS        49.45 ps
hold slack, FF         2.2 ps
power (workload)       40.82 mW
static IR drop         0.394 %
coverage               100 % of lines and branches
=====================  =========

The run before it failed only the record check, since the bench figures and
the power were not yet in ``runs/signoff.csv``; this run wrote them with
``--record``. Power and drop rest on the SRAMs' stated power and are
estimates. The mutant check left four survivors, which are listed in the
verification note.
