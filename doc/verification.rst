Verification
============

The top-level testbench ``mpa_tb`` (``tb/mpa_tb.sv``) drives ``mpa_top`` at its
ports only and checks every output in every cycle against a reference model
(``model/mpa_model.sv``). Both were written from *Interface of the mask
allocator*, not from the RTL. The bench runs in Verilator
(``--binary --timing``) and in the four-state simulator without changes, and
each run ends with ``BENCH PASS`` or with ``BENCH FAIL`` and an error.

The wide top ``mpa_wide`` is the same RTL, so sign-off runs the same bench,
second bench, load bench, bound checks and planted faults on it, on its own synthesized
and final netlists (``signoff/mpa_wide.toml``). Its mutants are drawn from the
same design and judged by the same bench.

Reference model
---------------

The model is a class, ``mpa_model``, that the bench calls once per
``core_clk`` edge with what the ingress accepted at that edge and the levels
of the eight ``egN_credit`` pins. It works on slots: slot ``s`` is the beat
accepted at edge ``s``, or nothing. Within one slot it does, in this order:

* the credit count of each ink and the ``in_ready`` value that follows the edge;
* a step held for a line start (release 1.3, below), taken if this slot holds
  a pixel beat that is a line start of its ink and dropped otherwise;
* the work of a pixel beat of this slot, with the state as it stands;
* the feedback of the pixel beat three slots back (its factor into the factor
  table, its boundary step), so that it reaches the beats from slot ``s + 4``;
* the register writes of a configuration beat of this slot, so that a
  ``BOUNDARY`` write lands on the same edge as a step and wins;
* the second reading of ``BALANCE.line`` for the step of the pixel beat one
  slot back.

From release 1.3 (*Interface of the mask allocator*, section Density
balancer) a pixel beat causes a step while ``enable`` is 1 when ``line`` is 1
or the interval allows it, both read with the beat. A step whose second
reading of ``line`` is 1 is judged in its landing slot like any other, on the
boundaries from before that slot's write, and then held for one slot: it is
taken before the pixel work of the next slot if that slot holds a line start
(``beat`` = 0, or the first pixel beat after reset or after a ``POSITION``
write, as the packer counts them), and a ``BOUNDARY`` write in the landing
slot still wins for its own boundary. The model faults if a boundary changes
between two pixel beats of one line other than by a ``BOUNDARY`` write or a
step read with ``line`` = 0, so that every step taken under ``line`` = 1
applies from a line start. It counts the held steps taken and dropped for
each ink, which the bench's cases hold to their plan.

For every pixel beat it predicts the egress word of each ink, which is on the
port after edge ``s + 7``. The timing it keeps is that of *Interface of the
mask allocator*, section *Timing of a beat*:

==================================  ==========
event                               edge
==================================  ==========
beat accepted                       ``s``
mask word read (SRAM address)       ``s + 2``
egress port register loaded         ``s + 7``
sampled by the serializer           ``s + 8``
factor and boundary step in force   slot ``s + 4``
core registers cleared              fourth edge after ``core_rst_n`` falls
core running again                  edge at which ``in_ready`` rises
==================================  ==========

The mask tiles are kept in the model as a list of forms per word. A load
gives no sign at the ports of when it lands, so a word stays "old or new" for
400 core cycles after its high half is accepted on the mask-load port, and a
word in flight at a core reset stays so until it is loaded again. A beat that
reads such a word must match one of the forms exactly, which is the check that
a word is never read half old and half new. Once the egress shows the new form,
later reads must show it too. The model refuses to predict such a read while
the balancer is on or an offset is set, because the rest of the line would
then depend on which form was read.

Testbench
---------

The bench contains:

* a stimulus queue of slots (pixel beats, configuration beats, idle cycles),
  driven at the falling edge of ``core_clk``, with random data on the ingress
  whenever ``in_valid`` is low;
* one serializer model per ink, with a buffer of ``EG_CREDITS`` beats, a drain
  rate and stalls set by the run, and a credit pulse for every beat drained. It
  is held in reset with ``core_rst_n``;
* an AXI4-Stream master for the mask-load port on ``fab_clk`` (1.25 ns), which
  restarts its packet after either reset, as the interface requires;
* a reset driver that places every reset edge at least a picosecond away from
  every clock edge, and close-to-edge placement where a run asks for it;
* a watchdog of 400 us, and a limit of 4,000 cycles on any beat waiting at a port.

``core_clk`` runs at the period given by ``+period_ns``, 869 ps (1.15 GHz)
since release 1.4. The sign-off command adds it to every run from the level's
design description, and the scripts that run the bench in the simulator
(``scripts/bench_run.sh`` and ``scripts/bound_check.sh``) read it from the
top's design description, as the constraints do. Without it the bench falls
back to 0.943 ns, release 1.3's period, so a run by hand must give it. Our own
random generator is seeded by ``+seed``, so a run gives the same stimulus in
both simulators. ``+trace`` prints every accepted slot, the reset edges and the
mask-load beats. ``+test_pins`` raises ``scan_en`` alone for 3 ns and then
``test_mode`` alone for 3 ns, inside the power-up reset of both domains, for
the bound checks below. In the RTL these pins only open the clock gates. Inside
that reset every gate is open anyway, except those of the FIFO rows, whose
content the reset discards, so the ports do not change. On a netlist with scan
chains they would shift the chains, so only the bound checks use it.

==============================  ================================================
check                           when
==============================  ================================================
``in_ready`` equals the model   every cycle while the core runs
``in_ready`` low                from the fourth edge after ``core_rst_n`` falls
                                until it rises, at most 16 edges after release
``egN_valid`` equals the model  every cycle, every ink
``egN_data`` equals the model   every cycle with a beat, every ink
serializer never overrun        every cycle, every ink
``ml_tready`` low               from the fourth ``fab_clk`` edge after either
                                reset falls, while that reset is low
mask-load source rule           a beat offered stays until it is taken, except
                                across a reset
no unknown value                ``in_ready``, ``egN_valid``, ``ml_tready``
latency and loop                equal to the model (8 and 7) where measured
==============================  ================================================

No output is judged before the first reset has acted, so that the bench also
serves gate-level runs from a random start.

Runs
----

Times are the Verilator wall times of run ``so-top-bench`` (``--only
lock,design,bench`` on the top), RTL, one core, at release 1.3's period
(``+period_ns=0.943``). All twelve take 10.8 s together; with release 1.3's
cases, 9.9 s in the run of *Bench of release 1.3*, where ``+test=balance``
took 0.5 s. On this machine the same run can take up to
half as long again from one sign-off run to the next, so times compare only
within one run. ``+test=packet_reset`` and ``+test=surplus_take`` came after
that run and have no time here. The sign-off command allows the design's
bench twelve runs, so since these two came ``+test=config +seed=2`` and
``+test=wrap`` run in the second bench, which every sign-off run but a
release's also runs.

.. list-table::
   :header-rows: 1
   :widths: 14 58 18 10

   * - run
     - what it covers
     - findings
     - time
   * - ``+test=workload``
     - Sustained workload: whole tiles of a blue-noise mask, lines of 128
       beats with a blank margin, five regions with their own limits, offsets
       0, 16 and 32, the balancer on, credits returned at once. Probe groups
       of the probe region measure the loop at the ports. Prints the figures.
     - DR-4
     - 1.2 s
   * - ``+test=mask``
     - A tile loaded while the ingress is idle, then streamed. Every word
       reloaded while lines read it (each rank moved by 128), each read wholly
       old or wholly new. A packet of 1,030 beats: beats from 1,024 on dropped.
     - DR-1, DR-11
     - 0.6 s
   * - ``+test=config +seed=1``, ``+seed=2`` (second bench)
     - Random writes of every register and field, invalid addresses, ink
       masks and top writes, with unused bits set, between back-to-back
       pixel beats (from release 1.3 a random ``BALANCE`` write sets
       ``line`` half of the time). Random stalls of the serializers, so that
       credits run out and return. A ``POSITION`` or ``TILE`` write followed in the next slot
       by a pixel beat that must read the new word and not the old one. Last,
       a line of more than 65,000 beats entered by a ``POSITION`` write two
       beats before its end, with and without an idle slot behind the write.
       The fourth beat must read beat 0 of the next line.
     - DR-2, R2-6
     - 1.3 s, 1.9 s
   * - ``+test=offset``
     - Latency and loop with offsets all 0, all at ``NOZZLE_OFFSET_MAX`` and
       mixed. Offset writes in mid-line, writes above the maximum (33, 40,
       63), random offsets, line lengths and ``POSITION`` restarts, lines with
       and without the blank margin.
     - DR-4, DR-8
     - 0.3 s
   * - ``+test=limiter``
     - Regions alternating above and below their limits, every beat, every
       second and third, and at random, with limit writes in between. Factor
       14 on a ramp mask with boundaries at 32 to 224: every pass keeps 28 of
       32 drops. A limit write behind a region's last pixel beat, followed
       by idle or configuration slots and then beats of that region, which
       must keep the factor of that last beat (16 or 4). After 20,000 beats of
       one region, a solid beat gives 8/16 and a light one 12/16 to the probe
       behind it. Within those beats the balancer interval is 14 from beat
       8,000 to 16,400, with an idle slot at beat 12,000, and the model must
       step the boundaries at beat 16,384. Then 64 probes of the factor at
       the edges of the 1.1 rule: limits 0 and 1, a total of 0, ``16 L``
       just under, at and over ``T`` (limits 1, 2, 23 to 25, 47 and 48),
       limits 100 to 511 near the top of the rule, bit 9 of a ``LIMIT``
       write ignored, and ``LIMIT`` writes two slots before to three slots
       after a full beat of the region (0 to 1, 1 to 0, 384 to 23). A
       probe is a solid beat four slots behind the beat under test, whose
       kept drops show the factor that every partition received. The same
       probes run alone as ``+test=limit_floor``. On the 1.0.1 limiter the
       run fails at ``limit 1, total 17: ink 0 thinned by factor 0,
       expected 1``.
     - DR-3, R2-1, R2-5
     - 1.8 s before the 1.1 probes; 2.5 s with them, in a later run on a
       loaded machine (13.2 s for all twelve there)
   * - ``+test=balance``
     - A boundary at 256 (and a write of 300) empties pass 7, at 255 it does
       not, at 0 pass 0 is empty. Boundaries out of order stop the balancer
       until rewritten. Boundaries from 1 to 7 spread without ever crossing
       (checked per beat at the ports). Then release 1.3's ``BALANCE.line``
       (section Cases of BALANCE.line below): eleven cases, each of which
       ``+line_case=NAME`` runs alone.
     - DR-10, R2-2, 1.3
     - 0.3 s; 0.5 s with the 1.3 cases
   * - ``+test=wrap`` (second bench)
     - One region past 65,536 drops in pass 7, then 9,600 in pass 6. Halving
       leaves pass 7 the larger, wrapping would leave it the smaller, and the
       first steps of the balancer show which.
     - DR-5
     - 0.3 s
   * - ``+test=credits``
     - Credits exhausted and returning at several drain rates. Surplus
       credits while every credit is home, then a full buffer that a counted
       surplus would overrun. Credits pulsed during core resets, then a
       serializer that holds every beat.
     - DR-9
     - 0.3 s
   * - ``+test=core_reset``
     - Core resets alone, both resets together, and fabric resets alone, in
       mid-traffic with the balancer on and limits and factors set in all 64
       regions. Lengths of 10 ns and more, random phase. A beat waits at the
       ingress, so the first cycle after each reset carries an access. Last,
       every region thinned to 11/16 and then to 4/16, each followed by a
       second beat of every region that is thinned by the factor held in its
       row. A core reset then clears the factors, and the first beat of each
       region must keep every drop.
     - DR-6, DR-7, DR-9
     - 0.4 s
   * - ``+test=fab_reset``
     - Fabric resets alone in mid-packet while pixel traffic goes on, 64 of
       them with the FIFO full and the fall just before a ``fab_clk`` edge. A
       fabric reset after a low half was sent (six on one ink), packets of odd
       length, a high half with no low half (a packet whose ``ml_tdest``
       changes after its first beat, built so that steering by beat or by
       packet gives the same tiles), then many loads of every ink.
       Last, pixel beats that read word 0 on every cycle keep bank 0 busy, so
       the mask-write credits of ink 0 run out and a packet start waits in the
       router. A fabric reset keeps it and the packet behind it, and both are
       written once the bank is free: a later high half for word 0 of ink 0
       finds no low half and leaves the word as that packet wrote it.
     - DR-6, R2-3
     - 1.3 s
   * - ``+test=reset_sweep``
     - Each reset alone and both together at 10 ns, started 0 to 15 core
       cycles after a mask beat is taken, across the crossing of the FIFO.
       Resets asserted and released 1 to 13 ps from a clock edge while the
       router pops. Every tile reloaded and read afterwards.
     - DR-6, DR-7, R2-4
     - 1.3 s
   * - ``+test=packet_reset``
     - Sixteen packets of 16 beats, two to each ink, with ``fab_rst_n``
       falling 1 to 4 ``fab_clk`` cycles after each packet's ``tlast`` was
       taken. Every word of each packet is then read once: the packets reach
       their tiles in full.
     -
     -
   * - ``+test=surplus_take``
     - With every credit home, a surplus credit counted at the edge of a
       take, then 24 pixel beats against a stalled serializer, eight times:
       the serializer holds 16 beats, not 17.
     - DR-9
     -
   * - (all)
     - ``in_ready`` in every cycle, egress of every ink against the model,
       serializer overrun, mask-load rules, no unknown control output after
       reset.
     - DR-7, DR-9
     -

Cases of BALANCE.line
~~~~~~~~~~~~~~~~~~~~~

The cases follow *Interface of the mask allocator*, sections Partition
registers and Density balancer (release 1.3). Every word of the tile then
holds ranks 96 to 111 (even words) or 112 to 127 (odd words), ``TILE`` is 1
and lines have 16 beats, so consecutive beats of a line alternate between
the two words and every solid beat shows the pass of each of the 32 ranks
around the seven boundaries, which each case writes to 98 to 122 and runs on
a region of its own. Apart from the model compare, the bench checks at the
ports that with ``line`` = 1 every beat of a line shows the passes of the
first beat of that line that read the same word, and counts the line starts
at which the passes change; it keeps its own count of line starts. Where the
slot distance matters it is checked from the tags. The model's counts of
held steps taken and dropped are held to each case's plan.

==============  ==========================================================
case            what it covers
==============  ==========================================================
``line1``       ``line`` 1, interval 0 (and bits 3:2 set): six lines, a
                step at each line start whose slot ``s - 4`` holds a pixel
                beat (5 taken, 91 dropped), none inside a line
``line0``       ``line`` 0, interval 0: release 1.2.1's schedule, the passes
                change inside a line
``interval``    ``line`` 1, interval 15: the interval is ignored, 5 steps at
                line starts
``enable0``     ``line`` 1, ``enable`` 0 (bits 31:8 and 3:2 set): no step
``midline``     ``line`` set at beat 8 of a line (lines after it flat) and
                cleared at beat 5 (steps inside that line again)
``position``    ``POSITION`` writes: a line start at beat 0 and at beat 9,
                behind two idle slots, and the wraps after them; 8 steps
``cfg_before``  line starts whose slot ``s - 4`` holds a configuration beat
                (address 5), an idle slot or a ``BALANCE`` write: no step, so
                each such line shows the passes of the line before it
``idle_start``  a line start behind four empty slots, and behind a
                configuration beat, two idle slots and another: the position
                is at beat 0 in those slots, and no step is taken there
``edge_write``  a ``BOUNDARY`` write in slot ``s - 1`` of a line start, one
                above the boundary below it: the step is judged without the
                write and the write wins for its boundary; the same write in
                mid-line, where the step is dropped
``balance_s3``  ``BALANCE`` writes in slot ``s - 3``: ``line`` set with
                interval 0 before a line start (taken) and in mid-line
                (dropped); ``line`` cleared with interval 15 and ``BALANCE``
                0, each of which lets the step apply from slot ``s`` in
                mid-line, and none after it
``reset``       a core reset while steps wait; after it no step until
                ``BALANCE`` is written, steps inside a line with
                ``BALANCE`` 1, and line starts only with ``line`` 1
==============  ==========================================================

Nine of the cases fail on release 1.2.1's balancer and partition
(``archive/release-1.2.1/rtl``), at the egress compare and, where the model
compare is set aside, at the port checks; ``line0`` and ``enable0`` pass there,
since release 1.3 keeps 1.2.1's function for them. Hand-made mutants of the
new logic and what catches them are in the run record.

The three figures come from ``+test=workload``:

==========================  ========  ======  =====
figure                      measured  model   goal
==========================  ========  ======  =====
``ink_pixels_per_cycle``    16.00     16      >= 16
``latency_cycles``          8         8       <= 9
``loop_cycles``             7         7       <= 8
==========================  ========  ======  =====

Latency is taken at the ports, from the acceptance edge of each pixel beat to
the edge at which its egress beat is sampled. The loop is the slot distance
from a heavy beat of the probe region to the first light beat of that region
that the egress shows thinned, plus 3. Both are checked against the model in
every run that measures them.

Bound checks
------------

The bench itself stays at the ports, because the sign-off also runs it on the
netlists, and its design check refuses a bench that reaches inside the design.
The checks that need internal pins are in ``tb/mpa_checks.sv``. Both sign-off
configurations build the bench with this file as a second bench
(``[[extra_bench]]``), which runs on the RTL only and counts for coverage and
mutants, but not at a release. The partition's configuration lists the top's
RTL with it, so that the partitions sit in the top as in the top's own runs.
The file binds its checkers to ``mpa_top``, to the kit's clock-gating cell
(``ICGx1_ASAP7_75t_R``), to the mask macro model (``fakeram_256x64``) and to
``mpa_ink``, not to our wrappers. The mutant check simulates a flattened copy
of the design in which only these keep their module names, and a checker bound
to a wrapper would silently drop out there. ``mpa_ink`` is the top of the
partition's flattened copy, but inside the top's it is flattened too, so the
checker bound to it, and with it ``mask_write_order`` and ``mask_write_wait``,
counts in the partition's mutant check and not in the top's.

The checker on ``mpa_top`` rebuilds the core reset from ``core_rst_n`` as the
specification gives it (two synchronizer stages, two flops and the stage of
each unit), so it knows the cycles in which every core register is in reset. It
also records the pixel beats accepted at the ingress: a beat accepted at edge
``s`` is read from the macros at edge ``s + 2``, unless the core is cleared at
edge ``s`` or ``s + 1``. A debug run that compared this reset with the
partitions' own reset stage agreed in every cycle of ``core_reset``,
``reset_sweep`` and ``mask``. Each macro checker takes its partition, bank and
half from its instance path (``u_inkN``, ``g_bank[B]``, ``u_low`` or
``u_high``), which the flattened copies keep, and stops the run when one is
missing. It stamps every read and write with the time of its edge, and the
checkers on ``mpa_top`` and ``mpa_ink`` judge the stamps at the falling edge,
for each partition on its own.

====================  ========================  =============================================
assertion             bound to                  holds
====================  ========================  =============================================
``gate_clock``        every ICG cell            The cell's clock pin carries ``core_clk`` or
                                                ``fab_clk`` as it is: it rises only while
                                                one of them is high.
``gate_test_enable``  every ICG cell            ``SE`` equals ``scan_en | test_mode`` at the
                                                top's pins.
``gate_reset``        every ICG cell on         The gate is open in every cycle in which the
                      ``core_clk``              core is in reset.
``mask_enable``       ``mpa_top``, stamped      In each partition, every mask macro is read
                      at every mask macro       only at an edge at which a pixel beat is due,
                                                and written only together with the other half
                                                of its bank, at the same row. A partition's
                                                macros never take more writes than the
                                                mask-load port has taken beats for its ink
                                                (``ml_tdest``).
``mask_read``         ``mpa_top``, stamped      At an edge at which a pixel beat is due, each
                      at every mask macro       partition reads both halves of one bank and
                                                no other macro.
``mask_write_order``  every ``mpa_ink``         Every word written is the complete word that
                                                has waited longest, by row and bank.
``mask_write_wait``   every ``mpa_ink``         Along a line, a word is written at most three
                                                edges after it can first be written.
====================  ========================  =============================================

The two write checks follow the halves taken at the partition's ``mw_*``
port and pair them by the rules of *Interface of the mask allocator*, section
Mask write queue in a partition. A word can first be written at the second
edge after its high half is taken, one edge for the port register and one for
the queue, and the bound of three edges is that of *Rebanking of the mask
tile*, section Writes. A core reset drops every half and word in the
partition, at the edge at which it clears the core.

Along a line the reads alternate banks, and a bank is read at two edges in a
row only where a line ends on bank 0 and the next starts there. A word that
saw more than one such repeat while it waited is counted as off a line and
not judged. Configuration slots and idle slots read nothing and leave both
banks free. With at most one repeat, the longest wait is three edges. It needs
lines of three beats, in which bank 0 repeats at every third edge, and two
bank-0 words that reach the partition back to back: the first waits over one
repeat, and the second waits one edge behind it and then over the next
repeat. The check therefore holds the design to the bound with no margin.

What the cell makes of its pins is the kit's model, which no fault of our RTL
can change, so the gated clock itself is not checked. With the clock pin on a
clock of the top, a gate follows that clock while its latched enable is high
and stays low otherwise.

``gate_reset`` is stricter than the specification, which asks for the force
only in front of registers with a reset. The gates of the rank register have
it although their registers have none, and the check would have to leave them
out for a design that drops it there. The gates of the FIFO rows run on
``fab_clk`` and are not held to it, since they open only for a push.

The second bench has six runs: ``+test=mask``, ``+test=config +seed=1`` and
``+test=core_reset``, each with ``+test_pins``, ``+test=write_wait``, which
only this bench runs, and ``+test=config +seed=2`` with ``+test_pins`` and
``+test=wrap``, which the design's bench no longer fits. It loads tiles while lines of three beats
(``LINE_BEATS`` 2, ``TILE`` 3) are read back to back, in packets of three words
that rewrite words 0 to 2 as they are, so that words 2 and 0, both on bank 0,
reach a partition one after the other. In the other runs no word waits more
than one edge, because their lines have an even number of beats or no load
meets a line. In Verilator, with the partition's flattened copy in the top's
RTL, the four runs take 2.5 s, 6.5 s, 1.1 s and 1.3 s of CPU. All twelve runs
of the bench also pass with the checkers and ``+test_pins``.

``make check-bound`` (``scripts/bound_check.sh``) runs the second bench's
first four runs in the simulator with ``+bound_figures`` and the core period of the
top's design description, outside the sign-off command, and fails on any
failed assertion. With that plusarg every partition's
checker prints its words written and its longest wait when the run ends, and
the script adds them up. The longest wait is three edges in five of the eight
partitions of ``write_wait`` and at most one in the other runs:

.. code-block:: text

   bound: +test=mask +test_pins passed
   bound: +test=config +seed=1 +test_pins passed
   bound: +test=core_reset +test_pins passed
   bound: +test=write_wait passed
   bound: 4 runs in 28 s, logs in build/checks/bound
   bound: 6656 mask words written, longest wait 3 cycles along a line (at most 3), 0 words off a line
   bound: PASS

The nine faults below are kept as patches in ``tests/cases/faults``. The top's
sign-off configuration plants each in a copy of the project as a ``[[fault]]``
and expects ``make check-bound`` to fail with the assertion's message, and
``make check-selftest`` runs the check once on the DR-1 patch. The first
messages come from ``+test=mask +test_pins``. The last column gives the runs of
the four that the bench fails on its own, without the checkers.

.. list-table::
   :header-rows: 1
   :widths: 32 15 38 15

   * - fault (patch)
     - assertion
     - first message
     - bench alone
   * - ``.CLK (!clock)`` in ``mpa_clock_gate`` (``gate_clock_inverted``)
     - ``gate_clock``
     - ``u_ingress.u_t1_gate.u_cell``: clock pin follows neither core_clk nor
       fab_clk (3.8 ns)
     - all four
   * - ``scan_en`` dropped from ``test_enable`` in ``mpa_ink``
       (``gate_test_enable_cut``)
     - ``gate_test_enable``
     - ``u_ink0.u_unpacker.u_settings_gate.u_cell``: test enable 0 with
       scan_en 1 and test_mode 0 (4.2 ns). Without ``+test_pins`` the run
       passes.
     - none
   * - ``reset`` inverted in the enable of ``u_low_gate`` in
       ``mpa_mask_reader`` (``gate_reset_inverted``)
     - ``gate_reset``
     - ``u_ink0.u_mask_reader.u_low_gate.u_cell``: core clock gate closed
       while the core is in reset (10.8 ns)
     - none
   * - the mask read enabled in every slot (``reading`` without
       ``read_enable`` in ``mpa_mask_reader``), the failing case of DR-1
       (``mask_read_idle``)
     - ``mask_enable``
     - ink 0: macros read with no pixel beat due (bank 0 low, bank 0 high)
       (5.7 ns)
     - none
   * - ink 5 alone reads in every slot (its ``px_next`` tied high in
       ``mpa_top``), DR-1 in one partition (``ink5_read_idle``)
     - ``mask_enable``
     - ink 5: macros read with no pixel beat due (bank 0 low, bank 0 high)
       (19.8 ns)
     - ``config``, ``core_reset``
   * - a waiting mask word blocks the read of its partition (``reading``
       also requires ``!write_valid`` in ``mpa_mask_reader``,
       ``mask_read_blocked``)
     - ``mask_read``
     - ink 0: none read for a pixel beat, expected both halves of one bank
       (2,448 ns)
     - ``mask``, ``write_wait``
   * - the two high macros swap their read enables (``mpa_mask_reader``,
       ``mask_halves_crossed``)
     - ``mask_read``
     - ink 0: bank 0 low, bank 1 high read for a pixel beat, expected both
       halves of one bank (2,307 ns)
     - all four, at the egress five edges later
   * - a word also held for an edge after each read of its bank
       (``mpa_mask_reader``, ``mask_write_held``)
     - ``mask_write_wait``
     - ink 0: word 0 waits more than 3 cycles along a line (2,451 ns)
     - ``write_wait``, where the loads then stall
   * - the queue takes the row of its other entry (``mpa_mask_queue``,
       ``mask_write_wrong_row``)
     - ``mask_write_order``
     - ink 0: word 0 written, word 2 has waited longest (37 ns)
     - all four

The checks of release 1.0 counted the macros of all partitions together. They
stay silent on ``mask_halves_crossed``, because every partition still reads two
macros for a beat, and we ran them on it once: ``+test=mask +test_pins``
failed only on the bench's egress compare (``expected 80003030 seen
XXXX3030`` at 2,311 ns). ``ink5_read_idle`` they would also have caught, as a
count of 2 with no beat due, but not named the partition.

A tenth fault, ``limit_floor_removed``, takes the 1.1 floor out of the
limiter again. Sign-off plants it and expects ``bash scripts/bench_run.sh
+test=limiter`` to fail with ``limit 1, total 17: ink 0 thinned by factor 0,
expected 1``, which it does, and the run passes without it.

Load bench
----------

``mpa_load_tb`` (``tb/mpa_load_tb.sv``) is a third bench of the top, for the
mask-load port's credit loop. Like the first it drives ``mpa_top`` at its
ports only and judges ``in_ready`` and every egress beat in every cycle against
the same model. Its one run, ``+test=blocked_load``, follows *Interface of
the mask allocator*, section Mask write queue in a partition: with
``LINE_BEATS`` 0 every pixel beat reads bank 0, and a write to bank 0 waits
for a slot without a pixel beat.

* Every tile is loaded with the ingress idle, ink 2 with 64 words first and
  the other seven inks with 65 words each, so that the halves sent to other
  partitions after ink 2's last one are not a multiple of eight.
* Every ink is set to ``TILE`` 9 and ``LINE_BEATS`` 0, so that every pixel
  beat reads word 0. While the beats run back to back, a packet reloads ink 2's
  words 0 to 63, word 0 as it is. Words 0 and 1 then hold the ink's four
  mask-write credits, word 0 waiting for its bank and word 1 behind it, so the
  router sends the ink nothing more. The port must take exactly 13 beats in
  the 400 cycles that follow: four for the credits, one for the router's head
  entry and eight for the FIFO (``MASK_CREDITS`` 4, ``ML_FIFO_DEPTH`` 8, as in
  *Specification of the mask allocator*, section Mask load to pixel read). The
  bench also fails if a slot in that time held no pixel beat.
* The beats then pause, the load completes, and lines of 64 beats read every
  word of every tile, which the model judges.

Both top configurations run it as a second ``[[extra_bench]]``, on the RTL,
so it counts for coverage and mutants but not at a release; the sign-off
command's bench check runs the design's bench alone. CI runs it in the
coverage and mutant checks of its ``bench-top`` and ``mutants-top`` steps. In
the simulator (``bash scripts/bench_run.sh --top
mpa_load_tb +test=blocked_load``) the run takes under 2 s and prints
``load behind a waiting write: 13 beats taken in 400 edges of pixel beats``.

An eleventh fault, ``router_valid_widened``, widens the router's
``mw_valid[ink] <= send & head_dest == 3'(ink)`` to ``send | head_dest ==
3'(ink)``: every partition then takes a half while the router sends to any
ink, and the ink of the head entry takes one in every cycle in which that
entry waits, each time the half that its write registers still hold. Such a
half is dropped or replaces its own copy, and returns a credit that the
router never spent. On the patch, the twelve runs of the first bench,
``+test=config +seed=2``, ``+test=wrap`` and ``+test=write_wait`` in the
simulator (``scripts/bench_run.sh --patch``) and ``make check-bound``'s four
runs with the checkers all pass. In those runs a word waits at most three
cycles, so by our reading the surplus credits move only the cycles in which
the port takes beats, which no bench predicts, and the queue never holds
more than its two entries. In the load bench
the port takes all 128 beats of the reload (``ink 2: the mask-load port took
128 beats while every pixel beat read bank 0, expected 13``), and the queue,
past its two entries, loses words that the read-back then shows. Sign-off
plants it with that command and expects ``ink 2: the mask-load port took``,
and ``make check-selftest``, a CI step, runs the same command on the patch
and greps for the whole message. Three other forms of the same line were
tried on the load bench by hand and not kept as patches: ``send`` alone (the
port took 11 beats), ``head_dest == 3'(ink)`` alone (128) and ``send &
head_dest != 3'(ink)`` (the load never completes); all three failed it.

Reset check
-----------

The reset check (``make check-reset``, ``checks/reset_tb.sv``) simulates the
top with four states from an unknown start, with every input idle. Both
resets fall together and are held for the specification's minimum length,
and 400 idle core cycles follow. ``in_ready`` and every ``egN_valid`` are
sampled at each falling clock edge from the fourth ``core_clk`` edge after
the fall, ``ml_tready`` and every ``scan_out`` bit from the end of the
minimum length, and none may be unknown. The run also fails if ``in_ready``
is known before the reset, since it then did not start from unknown values.

The check takes the core period as ``+period_ns``, which
``scripts/reset_check.sh`` reads from the top's design description, and
fails without it (``reset: FAIL no +period_ns``). CI runs the reset and bound
checks on every landing, and ``make signoff`` runs both after the sign-off
command on each level (*Building the mask allocator*, section What make
signoff runs).

Points settled for the model
----------------------------

The interface leaves these open. We chose as follows.

* ``BALANCE.line`` is read with the pixel beat, like ``enable`` and the
  interval, and again in the slot after it. ``enable`` and the interval are
  read with the beat alone, since a write applies to the beats after its slot
  and the second reading is the interface's only exception, so a ``BALANCE``
  write of 0 in slot ``s - 3`` lets a step that ``line`` 1 caused apply from
  slot ``s``. The ``balance_s3`` case holds the design to it.
* ``BALANCE.line``'s reset value cannot be seen at the ports: ``enable`` is 0
  after a reset, and the write that sets it also writes ``line``, which both
  readings then see. The model clears it at a reset, and the ``reset`` case
  shows only the schedule that the next ``BALANCE`` write sets.
* A ``BOUNDARY`` write above 256 is held as 256. Such writes are made only
  with the balancer off and are rewritten before it is turned on, because
  the interface does not say whether a step starts from the written or the
  read value.
* A boundary step takes its direction from the counts after its own beat, and
  its guards and the order check from the boundaries just before the edge at
  which it lands, which include writes up to slot ``s + 2``.
* ``egN_data`` is not judged while ``egN_valid`` is low.

The specified balancer does not settle on equal passes. Its counts are
cumulative and its steps land four slots late, so it overshoots. From
boundaries at 1 to 7 on a uniform mask the widest pass falls from 249 to
about 90 of the 256 ranks within 250 beats and then wanders between about 80
and 115. The ``balance`` run therefore checks that no pass holds more than
half of the drops of the last line after 800 beats, and that no two
boundaries ever cross.

What the bench does not check
-----------------------------

* Anything at internal pins on a netlist. The bound checks run on the RTL
  only.
* That ``ml_tready`` and ``in_ready`` come straight from registers.
* Scan shift and the scan chains, which are simulated by their own script.
* The reset value of ``BALANCE.line``, which no port shows (above).
* The bound of 40 cycles from a mask load to the pixel beats that read it.
  The model keeps a word old or new for 400 cycles after its high half is
  taken.

The mutant check of the top (``--only mutants``, with the second bench, run
``so-top-mut``) catches 30 of 30 drawn mutants and 20 of 20 in control logic,
and proves one more equivalent. Three of them, the survivors of the
runs before the bound checks, are caught only by the second bench, in
``+test=core_reset +test_pins``:

* ``rtl/mpa_clock_gate.sv:9``, the clock inverted at the clock pin of the gate
  of factor-table row 59 of ink 2, by ``gate_clock``. At the ports nothing
  changes, because the row loads at the falling edge from the same inputs and
  the bypass shows the new factor in that cycle anyway.
* ``rtl/mpa_ink.sv:84``, ``scan_en`` stuck at 0 in the test enable of the
  partition's gates, by ``gate_test_enable`` once ``+test_pins`` raises
  ``scan_en`` alone.
* ``rtl/mpa_mask_reader.sv:97``, the reset inverted in the enable of the rank
  register's gate in ink 6, by ``gate_reset``. The gate then opens in every
  cycle outside reset and stays shut in reset, and the registers behind it
  load nothing that an output uses.

The design's own bench alone catches 28 of 30 and 19 of 20, which is what
binds at a release, since the release leaves the second bench out.

The partition's mutant check runs the second bench too (``--only
lock,design,bench,mutants``, run ``so-ink-mut``):

==========================  ================  ================
mutants caught              all (bar 85 %)    control (bar 70 %)
==========================  ================  ================
design's own bench alone    29 of 30          20 of 20
with the second bench       30 of 30          20 of 20
==========================  ================  ================

The second bench adds ``rtl/mpa_mask_reader.sv:68``, the high macro of bank 1
enabled in every cycle, which ``mask_enable`` catches in ``+test=core_reset
+test_pins``. Three more survived both benches until the runs were extended
as the run table gives. Each needs a state that no run reached:

* ``rtl/mpa_factor_table.sv:48``, bit 1 of factor-table row 23 inverted.
  ``core_reset`` thinned every region to 4/16 before its last reset but read
  no row back before it, and at the reset value of 16 the inverted bit gives
  18, which also keeps every drop. Other runs thinned region 23 only at
  random. The second beat of every region at factors 11 and 4 now reads each
  row with every bit below bit 4 once set and once clear (bit 4 is set in the
  reset value that the beats after the reset read), and ``+test=core_reset``
  fails at the egress compare.
* ``rtl/mpa_unpacker.sv:172``, bit 13 of the position stuck at 0 when a
  ``POSITION`` write has no pixel beat in the slot behind it. The address
  takes at most the nine low bits of ``beat``, so the high bits show only at
  the wrap of a line longer than 8,192 beats. The long line of
  ``+test=config`` catches it, with the idle slot behind the write.
* ``rtl/mpa_balancer.sv:85``, bit 13 of the step schedule's beat count stuck
  at 0 in slots without a pixel beat. It shows only at an interval of 14 or
  15, once more than 8,192 pixel beats have passed since reset and a slot
  without one has followed. Only ``+test=config`` wrote such intervals, and
  it sends fewer than 2,600 pixel beats. With interval 14 across beat 16,384,
  ``+test=limiter`` misses the step there and fails at the egress compare.

Release 1.3 moved the draw, since ``rtl/mpa_balancer.sv`` changed (run
record *Bench of release 1.3*, ``runs/bench_1_3.rst``, runs ``mut-ink`` and
``mut-top``, ``--only mutants``). Both levels still catch all 30 and all 20
with the second bench; the design's own bench alone catches 29 of 30 and 20
of 20 at the partition, 28 of 30 and 19 of 20 at the top. The draws that
only the second bench catches are those named above (three at the top,
``rtl/mpa_mask_reader.sv:68`` at the partition). Five draws fall in the new
logic, and the design's own bench catches each: ``p1_line_start`` inverted in
``step_allowed`` (partition, ``+test=balance``), ``p1_valid &&
p1_line_start`` inverted (top, ``+test=balance``), ``count_step_allowed``
stuck at 0 in ``step`` (partition, ``+test=wrap``), the whole condition
``balance_line || ...`` of ``step_due`` stuck at 1 (partition,
``+test=credits``) and its interval term inverted (top, ``+test=wrap``). Thirty
mutants of the new logic made by hand are in the run record: 27 are caught,
each by ``+test=balance``, and three change no output.

Release 1.4 moved the draw again, since ``rtl/mpa_balancer.sv`` changed for
DR-30. In its release run (``runs/release.rst``) the design's own bench
alone catches 29 of 30 and 20 of 20 at the partition and 27 of 30 and 19 of
20 at the top. The partition's survivor is ``rtl/mpa_mask_reader.sv:68``, as
before. The top's are the three above that only the second bench catches and
the limiter's ``~reset_n`` stuck at 0 in the enable of a limit-table row's
gate (``rtl/mpa_limiter.sv:68``). With the second bench, as ``make signoff``
runs the check, both levels catch 30 of 30 and 20 of 20 (sign-off runs of
ink-34 and top-41). The bench is locked for this release, so the limiter's
survivor got no test in the design's own bench.

Sign-off checks that do not apply
---------------------------------

The sign-off command reports some checks as not applicable to a level, with
the reason below (from the reports of the release runs). None of them is
waived: each has nothing to judge in this design.

==========  ======================  ==================================================
level       check                   reason given by the report
==========  ======================  ==================================================
all         ``antenna``             the kit has no antenna rules
mpa_wide    ``frozen``              the configuration freezes nothing: the wide top
                                    has no earlier interface at its first release
mpa_ink     ``frozen``              up to release 1.2.1 only: the configuration froze
                                    nothing (the partition's pins could change). Release
                                    1.3 held the ECO to its base. Since release 1.4 it
                                    holds the partition's interface to release 1.3's
                                    extract, as the top's holds its own to release 1.1's
mpa_ink     ``rebuilt``             no ``[[rebuilt]]`` view is listed (the top lists
                                    its bump plan)
mpa_ink     ``levels``              no macro is a hardened block with a GDS and no
                                    netlist (the partition holds only SRAMs)
mpa_ink     ``faults``              no ``[[fault]]`` is listed for this run (the planted
                                    faults run with the top, which binds the checks)
==========  ======================  ==================================================

A run with ``--record`` writes its figures to ``runs/signoff.csv`` and reports
``record`` as not applicable, since it compares nothing. ``lock`` is not
applicable in a clone made where no locked limits lie beside it, which is how
releases before 1.4 are signed off at their own limits (*Building the mask
allocator*, section Building each release). The kit's lack of
antenna rules is also why the flows' antenna checks find nothing: the kit has
no diode cell either.
