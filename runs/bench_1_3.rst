Bench of release 1.3
====================

Release 1.3 adds ``BALANCE[1]`` line (*Interface of the mask allocator*,
sections Partition registers and Density balancer, and the change history).
The model (``model/mpa_model.sv``) and the bench (``tb/mpa_tb.sv``) were
extended from the interface alone; the RTL did not change. The new cases run
inside ``+test=balance``, so both designs keep their twelve runs and the
workload run is untouched. *Verification*, sections Reference model, Runs and
Cases of BALANCE.line, describes them.

Before
------

Main at ``dfcab3e`` (release 1.3 RTL, model and bench of 1.2.1),
``signoff run signoff/mpa_top.toml --only design,bench -j 4 --out
build/so-top-bench0``:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 183 s
           fail run/test=config,seed=1: BENCH FAIL, after: MISS at 16073.435 ns, core edge 17045: ink 2 slot 17038 word 376 region 3 pass 2: expected 00001400 seen 00000400

The random ``BALANCE`` writes of ``+test=config`` have always set bit 1. At
slot 17016 one sets ``enable`` 1, ``line`` 1 and interval 2 in ink 2, and the
1.2.1 model, which ignores ``line``, steps where the design waits for a line
start. With the 1.3 model the run passes.

Cases and the release 1.2.1 RTL
-------------------------------

Release 1.2.1's RTL is ``rtl/`` with ``archive/release-1.2.1/rtl/*`` put in
place, in the build folder (``build/rtl-1.2.1``). Each case was run alone
(``+test=balance +line_case=NAME``) in the four-state simulator, on both RTLs.
The first message on 1.2.1 is the egress compare's; the last column gives the
bench's port check, which does not use the model, in a copy of the bench that
does not stop after 40 misses.

==============  ====  =====  ==================================================
case            1.3   1.2.1  port check on 1.2.1
==============  ====  =====  ==================================================
``line1``       pass  fail   passes changed inside 6 lines with line 1
``line0``       pass  pass   (1.2.1's schedule, by definition)
``interval``    pass  fail   the boundaries never stepped at a line start
``enable0``     pass  pass   (no step in either release)
``midline``     pass  fail   passes changed inside 3 lines with line 1
``position``    pass  fail   passes changed inside 8 lines with line 1
``cfg_before``  pass  fail   changed inside 4 lines, and at 3 line starts,
                             expected 0
``idle_start``  pass  fail   changed inside 3 lines, and at 2 line starts,
                             expected 0
``edge_write``  pass  fail   none: it judges one line, which 1.2.1 also left
                             unchanged
``balance_s3``  pass  fail   changed inside a line after line was set in slot
                             s - 3 (twice); no change after line, or BALANCE,
                             was cleared there (twice)
``reset``       pass  fail   line 1 after the core reset: changed inside 4 lines
==============  ====  =====  ==================================================

The whole ``+test=balance`` run fails on 1.2.1 at the first case:

.. code-block:: text

   MISS at 4309.510 ns, core edge 4570: ink 0 slot 4563 word 0 region 40 pass 0: expected 0000000f seen 0000003f

The other eleven runs pass on 1.2.1 but ``+test=config +seed=2``, whose
random ``line`` writes the 1.3 model follows.

Sign-off bench on release 1.3
-----------------------------

``signoff run signoff/mpa_top.toml --only design,bench -j 4 --out
build/so-top-bench``: 16 of 16 items, 234 s with the build (183 s before).
Simulation 9.9 s for all twelve runs (``rtl_simulation_s``). Each run again
from the built bench, one at a time:

=====================  ======  =====================  ======
run                    s       run                    s
=====================  ======  =====================  ======
``workload``           1.13    ``wrap``               0.19
``mask``               0.51    ``credits``            0.25
``config +seed=1``     1.16    ``core_reset``         0.27
``config +seed=2``     1.17    ``fab_reset +seed=1``  1.77
``offset``             0.26    ``reset_sweep``        1.42
``limiter``            1.73    ``balance``            0.49 (0.20 before)
=====================  ======  =====================  ======

The figures are unchanged (16 pixels per cycle per ink, latency 8, loop 7).
The first form of the cases, with a waiting task call at every step, took
the Verilator build to 11 minutes, since Verilator puts every task of the run
into one coroutine (896 suspension points against 592); queued by functions
and played by one task, the cases add 13.

Gate netlist
------------

``make ink-synth`` from main's RTL (12,423 cells; run with a copy of
``tools/synth.tcl`` at four threads), then ``signoff run
signoff/mpa_ink.toml --only bench,gatesim -j 4 --out build/so-ink-gates``:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 494 s
   ERROR gatesim      12 of 13 items passed, 517 s
           error final/build: files.def: there is no file build/mpa_ink/final.def

All twelve runs pass on the synthesised netlist in all eight partitions, from
three random starts and from all ones (``+test=balance`` 0.8 s a start). The
final netlist was not built, so its half of the check has nothing to run.

Mutants
-------

``signoff run signoff/mpa_ink.toml --only mutants -j 4 --out build/mut-ink``
and the same on ``signoff/mpa_top.toml`` (``build/mut-top``), whose draw
includes the partitions' RTL:

======================================  ============  ============
mutants caught, all and control         ``mpa_ink``   ``mpa_top``
======================================  ============  ============
with the second bench                   30/30, 20/20  30/30, 20/20
design's own bench alone                29/30, 20/20  28/30, 19/20
======================================  ============  ============

No survivor. One mutant at the partition and three at the top hung, which
counts as caught. Five draws are in the new
logic, each caught by the design's own bench: partition 16
(``p1_line_start`` inverted in ``step_allowed``, ``test=balance``), 21
(``count_step_allowed`` stuck at 0 in ``step``, ``test=wrap``) and 100
(``step_due``'s ``balance_line || ...`` stuck at 1, ``test=credits``); top 98
(``p1_valid && p1_line_start`` inverted, ``test=balance``) and 19 (the
interval term inverted, ``test=wrap``).

Thirty mutants of the new logic were also made by hand in copies of the RTL
(every partition at once) and run through all twelve runs in the four-state
simulator. Each of 27 fails ``+test=balance``; 12 of them fail it alone or
with ``+test=config +seed=2`` only, among them every mutant of
``step_allowed``'s line-start term, and ``count_valid`` stuck at 1 in
``step`` (a term of 1.2.1) fails ``+test=balance`` alone. Of the cases,
``p1_valid`` stuck at 1 fails only ``idle_start``, ``position``,
``edge_write`` and ``balance_s3``. Three change no output:

* ``balance_line``'s reset removed: ``enable`` is 0 after a reset, and the
  write that sets it writes ``line`` too, which both readings then see;
* ``count_step_allowed`` or ``count_valid`` stuck at 1 in the boundary clock
  gate's enable: the gate opens more often and the boundaries hold, as the
  top's check proved for ``count_valid`` before.

Not covered
-----------

* The reset value of ``line``, which no port shows (above).
* The final netlist, which needs the partition's layout.
* Stimulus after a bench wait is not the same in both simulators: in
  ``+test=config`` the four-state simulator and Verilator diverge after the
  first address check (slot 16825 with seed 1), where the run's thread and
  the clock's draw random numbers at the same falling edge. The bench's
  claim that a seed gives the same run in both holds only up to there. The
  new cases do not depend on it, but the ``config`` results above and the
  sign-off's differ.
