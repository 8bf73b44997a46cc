Design review
=============

The plan was reviewed twice before the RTL, each time against the requirements
and the plan alone, by working concrete cases through it. Every case below held
for the plan and was fixed before the RTL was written, the first set in the
plan and the second in the specification. Tests are named by the testbench's
``+test=`` plusarg, and the assertions of its bound checks by their label.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 30 16

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The mask read for a beat had to be issued before the partition knew
       that the slot held a pixel beat, and reading in every slot kept one bank
       busy while ingress was idle, so a load made ahead of the pixels never
       completed.
     - serious
     - T2 registers ``px_next`` for the slot behind. The partition enables the
       read and steps the position from its own port register, and idle slots
       read nothing.
     - test=mask, assertions mask_enable and mask_read on every macro of
       each partition
   * - DR-2
     - A configuration write applied at P1 reached the offset and factor
       registers before the two beats ahead of it had passed, so they used the
       new values.
     - serious
     - The configuration slot travels down the pipeline with its address and
       data, and each stage writes its own registers as it passes.
     - test=config
   * - DR-3
     - The factor computed for one beat was applied six slots later whatever
       that beat's region, so a light region was thinned after a heavy one.
     - serious
     - The limiter returns the region with the factor. Each partition keeps a
       64-entry factor table read by the beat's own region, with a
       write-through bypass.
     - test=limiter
   * - DR-4
     - The loop counted registers and the latency counted edges. Counted alike
       the latency was 8, leaving one spare cycle, not two.
     - serious
     - Both count registers, port registers included, which gives a latency
       of 8 and a loop of 7.
       Latency is taken on a pass with offset 0.
     - test=workload, test=offset
   * - DR-5
     - With all levels at 3 in one pass, a 16-bit count wrapped after 1,366
       beats of one region, and the pass then looked empty.
     - serious
     - When any count of the region has bit 15 set, all eight are written back
       halved.
     - test=wrap
   * - DR-6
     - A core reset alone cleared the FIFO's read pointer and replayed old
       entries, and a fabric reset alone moved the Gray write pointer by two
       bits at once.
     - serious
     - The FIFO resets as one unit, each reset synchronized into both domains.
       ``ml_tready`` stays low until both are out of reset, and the router
       drops entries until the start of a packet.
     - test=core_reset, test=fab_reset, test=reset_sweep, crossings check
   * - DR-7
     - The coverage macros were never cleared, and registers behind a clock
       gate got no edge during reset.
     - serious
     - A region-valid vector cleared by reset makes an unwritten region read
       as zero. Clock gates in front of registers with a reset are forced
       open while their domain is in reset.
     - test=core_reset, test=reset_sweep, four-state reset simulation,
       assertion gate_reset
   * - DR-8
     - An offset change in mid-line lost or repeated 16 pixels, and the tail of
       each line waited in the delay line for the next.
     - serious
     - Offset writes act from the next line start, where the delay lines are
       cleared. Values above ``NOZZLE_OFFSET_MAX`` are clamped, and the
       upstream leaves a blank margin at each line end.
     - test=offset
   * - DR-9
     - The partitions left reset two edges after the top, so the credit count
       could reach 18 against a buffer of 16. A surplus credit overran it too.
     - serious
     - Every core register gets the same reset depth. Credits are ignored in
       reset and never exceed ``EG_CREDITS``, and the serializer is reset with
       ``core_rst_n``.
     - test=credits, test=core_reset
   * - DR-10
     - With 8-bit boundaries a rank of 255 reached all seven, so pass 7 could
       not be emptied.
     - minor
     - Boundaries are 9 bits, 0 to 256.
     - test=balance
   * - DR-11
     - A load written one half per cycle could leave a word half new and half
       old when a line read it in between.
     - minor
     - The queue pairs the halves and writes both macros of the bank in one
       cycle.
     - test=mask, test=write_wait, assertions mask_write_order and
       mask_write_wait
   * - DR-12
     - Ink 7's egress had only the 5 um bottom margin, and a 10 um channel
       with one ink's egress was at 94% of what global route allows.
     - serious
     - 12 um channels in the south-west arm and under ink 7, 10 um along the
       notch edges. The box grows to about 310 x 510 um.
     - global route of the top on the first floorplan
   * - DR-13
     - M6 and M8 are both horizontal, so the top's M8 grid met VDD in one
       partition and VSS or a gap in the next.
     - serious
     - Vertical M7 straps, a pair about every 10 um, cross every partition's
       M6 supply pins.
     - grid check and IR of the top
   * - DR-14
     - 140 x 70 um gave 47.8% utilization with the estimated cells, and 70 um
       is not a whole number of rows.
     - minor
     - The outline is sized to 52% from the cell area, in whole rows and
       sites.
     - utilization check of the placed partition

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 30 16

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - After halving, the counts sent to the limiter no longer measured
       coverage. Light and solid inks looked alike, and right after reset a
       solid area reported almost nothing.
     - serious
     - Each partition sends, per pixel beat, the sum of the beat's drop levels
       before thinning, and the limiter sums the eight inks per beat. The
       halved counts serve the balancer only.
     - test=limiter
   * - R2-2
     - Once two boundaries had crossed, the balancer's step widened the heavy
       pass, so the error grew.
     - serious
     - A boundary moves only while it is at least two from the neighbour that
       it moves toward, as the boundaries stood before the step, so two
       boundaries that close on one pass in the same step can meet but never
       cross. No step is taken while the configured boundaries are out of
       order.
     - test=balance
   * - R2-3
     - An unpaired mask half (a fabric reset after a low half, or a packet of
       odd length) lost a credit or was paired with the wrong half, and enough
       of them hung every mask load.
     - serious
     - A newer low half replaces a waiting one, and a high half without its
       low half is dropped. Each returns its credit.
     - test=fab_reset
   * - R2-4
     - An asynchronous reset assertion fed synchronous-reset registers in a
       running domain, a race that could lose a mask credit or make
       ``ml_tready`` metastable.
     - serious
     - Two ordinary flops follow every reset synchronizer before any
       synchronous-reset use. They are counted in the minimum reset length.
     - test=reset_sweep
   * - R2-5
     - No rule said which drops the thinning factor removes, and the obvious
       threshold on the rank emptied pass 7.
     - serious
     - A drop is kept when the bit-reversed low nibble of its rank is below
       the factor, which thins passes of equal width evenly.
     - test=limiter
   * - R2-6
     - A pixel beat in the slot right after a ``POSITION`` or ``TILE`` write
       read the old mask address.
     - serious
     - When the port register holds such a write, the SRAM address and the next
       position are formed from the written value.
     - test=config

Release 1.2 recovery
--------------------

Release 1.1 was signed off with costs whose causes were found by measuring its
layouts (ink-21 and top-29) before any change, in the run record *Costs of
release 1.1 before recovery*. Each row is a cost, its cause and the run that
shows it removed.

.. list-table::
   :header-rows: 1
   :widths: 7 30 30 20 13

   * - case
     - cost
     - cause
     - fix
     - shown by
   * - RC-1
     - 6,996 repeaters on the egress of inks 3 to 7, about five a net at 23 um
       steps.
     - Repair ran with the platform's single wire figure and no wire-length or
       buffer plan, and the partitions' egress pins faced away from the notch.
     - One BUFx12f under every egress pin, inks 4 to 7 mirrored so that their
       pins lie 16 um nearer the notch.
     - top-30c, top-32
   * - RC-2
     - 4,523 repeaters on the hub's nets to the partitions, 15 a net on the
       buses that reach all eight.
     - Repair built its own tree on each broadcast net, with small buffers at
       about 28 um.
     - Repeater plan (BUFx12f and larger, at most 150 um apart) and a planned
       trunk per partition column for every register that reaches four
       partitions or more.
     - top-31e, top-32
   * - RC-3
     - 443 hold cells in each partition, 421 of them on inputs.
     - Input minimums of 0 ps, although the top's own registers drive every
       partition input.
     - Minimums from the top's earliest arrivals at FF over the eight copies,
       less 15 ps.
     - ink-22, top-32 flat timing
   * - RC-4
     - No spare cells, so a later fix needs new cells and a placement change.
     - Not planned at release 1.0.
     - Nine clusters in each partition, five at the top, flops on the
       domains' scan chains.
     - ink-22, top-32
   * - RC-5
     - Power did not fall: 40.72 mW in the partition (goal 40.62) and
       330.29 mW in the top run (goal 328.75).
     - The partition's clock tree came out with 64 BUFx12f where release
       1.1's had 36, and the top's fewer, larger repeaters and its egress
       drivers draw more than the small repeaters did.
     - Open (``signoff/pending``).
     - ink-25, top-32

Release 1.2.1 power
-------------------

Release 1.2 missed both power goals. Each row is a cost found in the run
record *Power budget of release 1.2.1* or *Partition clock power of release
1.2*, its cause and the run that shows it fixed.

.. list-table::
   :header-rows: 1
   :widths: 7 30 30 20 13

   * - case
     - cost
     - cause
     - fix
     - shown by
   * - RP-1
     - The partition's clock tree drew 0.860 mW against 0.772 at release 1.1.
     - The nine spare flops were sinks of the free tree in a band where every
       register is gated, and drew branches of their own.
     - Their clock pins join the nearest leaf after the tree is built.
     - ink-27
   * - RP-2
     - The ``in_data`` ingress drew 1.05 mW from the ports to ``t1_data``.
     - The ``t1_data`` registers stood up to 95 um from their ports, so
       29,000 um of wire and 1,013 cells switched at the ports' rate, eight
       times that of the registers' outputs.
     - Each ``t1_data`` register is held under its port through global
       placement.
     - t1, top-34
   * - RP-3
     - The broadcast ``mw_data`` and ``mw_addr`` runs drew 1.04 mW, 852
       repeaters on 64 nets for the data alone.
     - One write register set served all eight partitions, and every half
       sent switched the runs to all of them.
     - A write register set for each partition (RTL), next to the head
       registers that load it.
     - t8, top-34
   * - RP-4
     - Egress drivers drew 0.20 mW, every one a BUFx12f.
     - The repeater plan had no size below BUFx12f.
     - Each driver sized by its run (integration notes, section Sizes by
       stage).
     - t3, top-34
   * - RP-5
     - The top's clock tree took 119 to 174 BUFx12f.
     - BUFx12f was offered to every level of the tree.
     - BUFx12f for the root alone; the top's spare flops join the nearest
       free-running leaf of their own clock.
     - t6, t11, top-34

Plan review of release 1.2.1
----------------------------

The plan for release 1.2.1 was reviewed against the records of release 1.2
before any layout. Each finding was covered as listed.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 30 16

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - DR-20
     - The goals did not add up: 8 x 40.62 + 3.83 = 328.79 mW, over the
       block's 328.75, so both levels could meet their goals while the block
       missed.
     - serious
     - The block's goal binds, and the goals are written so that they add up
       (40.62, 3.92 and 328.88 mW). The top's own bar is the lower of its goal
       and the block's less eight times the partition's measured figure.
     - both sign-off configurations, *Power budget of release 1.2.1*
   * - DR-21
     - Release 1.1's top figure left out the port-driven ``in_data`` wire,
       which release 1.2's port buffers brought in, so the goals and the new
       layouts were not measured alike.
     - serious
     - The wire's switching computed for top-29 and top-32 from their
       sign-off runs and added to release 1.1's figure; the goals derived
       again by the same rule; savings listed against the whole gap.
     - ``make costs-ingress``, sign-off's power on top-34
   * - DR-22
     - Trials judged at placement would not see the clock and hold cells
       that their changes cause on the ingress paths.
     - serious
     - Every trial taken through the clock and repair stages and judged on
       global routes with one power estimate, counting clock buffers and
       hold cells.
     - trial table of *Power budget of release 1.2.1*
   * - DR-23
     - The partition's input minimums rest on three earlier tops, and
       release 1.2.1 changes the hub's buffers and both clock trees.
     - serious
     - The chosen top run through the input-arrival report at FF and SS over
       all eight partitions.
     - ``make ink-input-arrival`` on t11 and top-34, flat hold at FF
   * - DR-24
     - The nearest-leaf rule would put the mask-load cluster's ``fab_clk``
       spare flops on a ``core_clk`` leaf, off their chain's domain, and a
       free-running use of a gated spare changes a clock net.
     - serious
     - The top's spare flops join only free-running leaves of their own
       clock, and every spare flop's clock is checked against its chain's; the spare tables
       state the clock-net change and the ``[frozen]`` entry that it needs.
     - ``make spare-clocks``, ``make check-scan-top`` through chains 16 to
       18, the integration notes' spare tables

Release 1.3 ECO
---------------

Release 1.3 adds ``BALANCE.line`` in metal alone on the partition's spare
cells (*Integration of the mask allocator*, section Release 1.3 ECO). Each row
is the change or a risk that the ECO took, and the run or test that covers
it. The bench's ``line`` cases run in ``+test=balance``.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - item
     - what was done
     - covered by
   * - the change
     - ``line`` set: every pixel beat causes a step whatever the interval,
       and a step is taken only when the slot four behind its beat holds a
       line-start pixel beat. Main's RTL, model and bench are release 1.3's.
     - the ``line`` cases of ``test=balance`` against the model on the RTL,
       the synthesised netlist and the ECO'd netlist (sign-off's ``bench``
       and ``gatesim``); sign-off's ``equiv`` and ``rtl``; ``make
       ink-eco-equiv``
   * - the step's slot
     - The gate holds the count-step signal, ahead of both the step and the
       boundary clock gate's enable, until the slot in P1 is a line-start
       pixel beat.
     - cases with a configuration beat, an idle slot or a ``BALANCE`` write
       in slot ``s - 4``, and four empty slots before a line start; the
       model's assertion that no step lands inside a line
   * - reset
     - The spare flop has no reset pin. Its D is ANDed with the inverted
       reset (``net939``).
     - the case with a core reset while steps wait; ``make ink-eco-equiv``,
       which starts from reset; the bench on the ECO'd netlist
   * - inversion
     - The spare flop has QN only. It stores the next value, and the gates
       read QN as the inverted value.
     - sign-off's ``equiv``, register by register, and ``gatesim`` on the
       ECO'd netlist
   * - the clock leaf
     - The flop's clock pin moves from the factor table's row 16 gate to the
       free-running leaf of the other ``BALANCE`` registers, 6.7 um away.
     - the ``line`` write right after reset and in mid-line on the ECO'd
       netlist; ``frozen`` with the flop under ``except``; ``make
       spare-clocks``
   * - timing of the new nets
     - Timed on placement estimates before routing (worst +23.6 ps at SS,
       from the unpacker's line-start register), then extracted.
     - ``make ink-eco`` (its timing report); sign-off's ``slack`` on ink-28,
       +34.4 ps at SS and +6.9 ps at FF
   * - scan hold
     - The flop's clock arrives about 28 ps later, so its scan input's hold
       margin at FF falls to 10.0 ps. No delay cell was needed.
     - ``make ink-eco``; sign-off's ``slack`` in mode ``shift`` (+6.9 ps
       worst); ``make check-scan-ink`` on the ECO'd netlist
   * - moved neighbours
     - Only the 21 touched nets are routed, with every other net held as
       special wiring in a scratch layout.
     - sign-off's goal ``nets_rerouted`` at most 21 (21), ``frozen``
   * - the mask count
     - The masks are set before routing: M2 to M4 and V1 to V3.
     - ``make ink-eco-masks``, which fails on any other layer set; ``frozen``
       holding V4 to M9
   * - the top
     - The top's layout is release 1.2.1's byte for byte; only its merged GDS
       takes the ECO'd partitions. At release 1.3 its ``[frozen]`` table
       kept every kind against the base top, that is against its own final
       DEF, which sign-off refuses; since release 1.3.1 the table holds the
       interface against release 1.1's extract.
     - ``make check-base`` (the byte-equal top); the top's ``frozen`` check,
       4 of 4 in release 1.3.1's release run

Plan review of release 1.3
--------------------------

The plan for release 1.3 was reviewed before any layout work, against the
requirements, the README at release 1.2.1, the interface and integration
notes, the ECO convention, the balancer, unpacker and packer RTL and the
sign-off configurations. Each finding was covered as listed.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 30 16

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - DR-25
     - A step taken on the line-start beat in slot ``L`` applies from slot
       ``L + 4``, so the first four beats of every line kept the old
       boundaries and the split changed at pixel 64.
     - serious
     - The step caused in slot ``s - 4`` is taken exactly when slot ``s``
       holds a line-start pixel beat, and none where slot ``s - 4`` holds no
       pixel beat. The model asserts that no step lands inside a line.
     - the ``line`` cases of ``test=balance`` against the model, and the
       bench's own check that no pass changes inside a line
   * - DR-26
     - Every spare flop of the partition sits on a gated leaf that a
       ``BALANCE`` write does not open, so the new field would not load, or
       would be lost after reset.
     - serious
     - The flop's clock pin moves to a free-running leaf with a hold path,
       kept under ``clock_tree`` with the flop in ``except``; the scan hold of
       its chain neighbours judged at FF.
     - the ``line`` writes right after reset and in mid-line on the ECO'd
       netlist; ``frozen``; ``make ink-eco`` timing at FF
   * - DR-27
     - With the change kept as an RTL patch and main at release 1.2.1, the
       new cases fail the benches, the mutant lane and the base's sign-off in
       CI, and both designs already use their twelve runs.
     - serious
     - Main's RTL, model, bench and documents are release 1.3's. The base
       builds from release 1.2.1's RTL kept in ``archive/release-1.2.1`` and
       is shown equal to a build of ``bd7a419`` by digests. New cases fold
       into ``test=balance``.
     - CI on main; ``make check-base`` in ``make signoff``
   * - DR-28
     - In release 1.1's ECO the router moved 16 untouched nets, and a
       ``layers`` table written from what changed would pass whatever the
       router did.
     - serious
     - Held layers and a goal on ``nets_rerouted`` set from the mapping
       before routing; the touched nets routed with every other net held;
       the per-layer GDS comparison gives the mask list.
     - ``frozen`` and the goals of the partition's sign-off; ``make
       ink-eco-masks``
   * - DR-29
     - The top's stages key on the partition's views, so ECO views written
       there would rebuild the top, and a frozen check against that rebuilt
       top compares it with itself.
     - serious
     - The top builds from the base views. The ECO's views stand in
       ``build/mpa_ink_eco/views`` and serve the merged GDS, flat timing and
       the top's sign-off. The top's DEF digest is the base's. A miss at the
       top goes back to the partition's mapping.
     - ``make check-base``. The fix also asked for a top ``frozen`` check
       with every kind kept against the base top; that was wrong, and is
       corrected below.

The minor finding, that the own checks of ``make signoff`` read the base's
builds, is fixed: they read the ECO's layout and views. At release 1.3 the
top's one ``[frozen]`` table was spent on the base top, so its interface
check against release 1.1's extract was carried by the base top's digest,
which release 1.2.1's sign-off held to that extract; release 1.3.1 gives the
table back to the interface (below).

Correction to DR-29, after release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fix of DR-29 asked for a top ``[frozen]`` table that keeps every kind and
every layer against the base top. The base top's final DEF is the top's own
final DEF, so that table asked the check to compare a layout with itself, a
comparison that cannot fail. Sign-off refuses such a start on purpose
("frozen.start is the final layout itself"). Release 1.3's top therefore
ended FAIL with ``--release`` on ``frozen`` alone, and a ``signoff/pending``
row blamed the command as faulty. The command was right; the plan's
requirement was wrong.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - item
     - what was done
     - covered by
   * - the top's ``[frozen]`` table
     - Back to release 1.2.1's: ports, pins, pin order and outline against
       release 1.1's interface extract, whose start differs from the final
       layout. The ``tool:`` row is withdrawn and ``signoff/pending`` is
       empty.
     - the top's ``frozen`` check (4 of 4) in release 1.3.1's release run
   * - the byte-equal top
     - Shown by the base check alone: the top's final DEF byte for byte and
       its GDS with the write dates zeroed, against the digests of a build of
       ``bd7a419``. No ``[frozen]`` table can carry it, since its start would
       be the final layout.
     - ``make check-base`` in ``make signoff``

Plan review of release 1.4
--------------------------

The plan for release 1.4, a speed grade at 869 ps with both levels laid out
again in release 1.3's outlines, was reviewed before any layout work. It was
read against the requirements, the sign-off limits, the README at release
1.3, the specification's timing, budget and grid sections, the integration
notes, the run records of releases 1.2 and 1.2.1, the constraints, the top's
fan-out and placement scripts, the balancer RTL and the model. Slacks at
869 ps are the figures measured at 943 ps less 74 ps. Each finding is covered
as listed.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 30 16

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - DR-30
     - The draft budgeted the coverage read-modify-write from the macro's
       read (240 ps, then 150 ps of add and bypass and 50 ps of setup
       against 841 ps). The path starts earlier, at ``p4_region`` and the
       count register, and passes the ``region_valid`` select, the bypass
       compare and the count select before the add and the halving mux. The
       macros' early clock takes another 84 to 113 ps. Its worst end was
       +14.8 ps in ink-26a at 943 ps, so about -59 ps at 869 ps.
     - serious
     - ``p4_bypass`` and ``p4_held`` are registered at P3, with the P4 write
       forwarded through the count register, so only the add and the
       halving mux follow the read. The path is timed on a placed partition
       before the top is laid out. The clock lead stays, since removing it
       would bring back hold cells.
     - ink-29 (release 1.3's RTL at 869 ps) and ink-30 (selects at P3) in
       the run record *Partition at 869 ps*; ``test=wrap``, whose 1,400
       back-to-back beats of one region pass the halving, and
       ``test=balance``
   * - DR-31
     - Scaling release 1.3's whole partition figure by the clock ratio also
       scaled the 15.0 mW of stated macro power and about 0.8 mW of leakage,
       neither of which follows the clock, about 1.3 mW too much. The
       partition's and the top's goals did not add up to the block's.
     - serious
     - Only the dynamic part scales by 1.085, and a quarter of the logic's
       power is allowed for VT and sizing. The goals are 43.2, 4.66 and
       350.3 mW, which add up. The top's drop then comes to about 2.26%, and
       its grid is strengthened only if the estimate at placement passes
       2.3%.
     - the power goals of both sign-off configurations (ink-34, top-41),
       and *Power budget of release 1.2.1*, section Release 1.4 at 869 ps
   * - DR-32
     - The hub's broadcast trunks and the 2,056 egress drivers are kept from
       repair (``dont_touch``), with sizes justified by top-32's 65.9 ps
       worst setup slack and its 342 ps of egress slack at placement. Less
       74 ps the top's worst setup (top-35) comes to about -38.4 ps, and the
       worst flat egress slack (top-28) to about 15.3 ps, under the 56 ps
       that a driver's size factor may add. Repair could change neither.
     - serious
     - The sizes and VT of the trunks and the egress drivers are derived
       again at 869 ps before placement.
     - top-36 and the flat timing's egress paths, in the run record *Top at
       869 ps*; the SLVT share of the top
   * - DR-33
     - The spare latency cycle was held for an egress retiming stage in every
       ink, 8 x 257 = 2,056 flops. That takes the top's placed cells from
       17,451 (top-34) to about 19,500 against the bar of 18,200, and puts
       clock leaves and chains along the notch edges, where the tree has no
       room.
     - serious
     - The cycle stays unspent while the egress closes with its drivers. The
       stage is taken only after three attempts on the drivers, with its
       cells counted apart from the bar and the reason written.
     - flat egress timing at 869 ps; the top's placed-cell goal
   * - DR-34
     - The model lands the factor and the boundary step at one feedback
       distance of four slots. A limiter stage would move the factor alone
       to ``s + 5``, while ``BALANCE.line`` holds the step at ``s + 4``, so
       the bench's balance cases would fail.
     - minor
     - The loop's spare cycle is spent only once the model keeps the two
       distances apart. Release 1.4 leaves it unspent.
     - ``test=balance`` and ``test=limiter`` against the model; ``FIGURE
       loop_cycles`` equal to the model's count
   * - DR-35
     - The layout's constraint mode left ``scan_en`` free at 380 ps in the
       core period, which sign-off never times (held in ``func``, 10 ns in
       ``shift``). Top-30a and top-30b ended at +40.0 and +10.5 ps on such
       paths, so about -34 and -64 ps at 869 ps, and repair would spend
       cells on them.
     - minor
     - In the top's constraints, mode ``flow`` gives ``scan_en`` and
       ``test_mode`` an input delay of 3.0 ns and a ``set_max_delay`` of
       10 ns, with the reason beside them.
     - the top's constraints in mode ``flow``; sign-off's timing in mode
       ``shift``

Plan review of release 1.5
--------------------------

The plan for release 1.5, a second top ``mpa_wide`` built from the same RTL
as a rectangle around release 1.4's partition, was reviewed before its first
floorplan. Each finding is covered as listed.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 30 16

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - DR-36
     - The plan kept every test port on the west edge, as in the L. In
       ``func`` the test ports have 380 ps outside the block. The L's worst
       flat path is ``scan_out[3]`` at +1.9 ps (top-41), ink 1's chain
       leaving the partition's north edge and crossing about 241 um of the
       top to the west edge. In the rectangle the same pins of inks 3 and 7
       lie at x = 425 to 456 um, 184 to 215 um further on. At 0.456 to
       0.5 ps/um the chains of inks 3 and 7 come to about -82 to -106 ps and
       those of inks 2 and 6 to about -25 to -43 ps. The chain inputs are
       exposed as well, since top-36 missed flat timing by 1.1 ps from
       ``scan_in[4]``.
     - serious
     - Each column's four chains come in and go out on the north edge over
       that column. ``scan_en``, ``test_mode``, the fabric-clock chain,
       ``fab_clk``, the resets and the mask-load port stay on the west edge.
       The longest run from a scan output pin to its port is then about
       117 um.
     - flat timing of ``mpa_wide`` in ``func``, with the scan-port paths in
       its run record; the floorplan check's pin sides
   * - DR-37
     - The plan said that every target of release 1.4 holds, and then
       listed bars without the two hold-cell bars. The reused partition
       holds 365 hold cells against 150, and its eight copies (2,920)
       already take almost all of the block's bar of 2,992 (60% of release
       1.1's 4,987). That leaves the wide top 72 cells where the L top holds
       1,848 (top-41), and four partitions right under the hub can only add
       hold repair on their inputs.
     - serious
     - Both bars stay open for ``mpa_wide`` in its pending list from the
       first run, with the block's own figure and cause. The wide top's own
       hold cells are reported beside the L top's 1,848. No target is
       relaxed.
     - the pending list of ``mpa_wide`` and the release's cost table for
       ``mpa_wide``
   * - DR-38
     - Some of the plan's figures did not match the L as built. The notch
       north edge is 119.2 um long, not 155 um. The plan's rectangle, about
       97,200 um2, is about 7,100 um2 larger than the L's die without its
       notch (90,118 um2), where the plan had it smaller. The upper row's
       egress drop of about 88 um matches ink 1's, while ink 0's is 164 um.
       A 12 um channel is no whole number of column steps.
     - minor
     - The figures are corrected. The channels round down to 11.988 um on
       the column grid, as in the L, and the outline is derived again from
       the first floorplan (*Specification of the mask allocator*, section
       Wide-outline top of release 1.5). The die-area goal of 98,000 um2
       stands.
     - the first floorplan's dimensions (wide-1: 502.848 x 185.22 um,
       93,138 um2) and the sign-off die area of ``mpa_wide``

Mask-load reset and egress credits, after release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fix of DR-6 reset the FIFO as one unit, so a fabric reset alone cleared
the FIFO's read side and the router's head in the running core domain, and
every half that the port had taken and not yet sent was lost (bench run
``packet_reset``). Now the FIFO's two pointers, the router and the write
queues follow the core reset alone, and the fabric reset clears only
``ml_tready`` and the write side's packet-start flag. The ingress also
counted a surplus credit that came at the edge of a take (bench run
``surplus_take``); a credit is now judged against the count before the take.
The change was reviewed by reading the requirements, the plan and the RTL of
the reset, FIFO, router, ingress and write queue, with each case run in a
scratch simulation of those units. The review found no case in which a beat
taken before a fabric reset alone is lost, duplicated or written to another
word, nor an error of the credit count. Its three findings:

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 30 16

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - DR-39
     - A core reset while ``fab_clk`` is stopped clears the read pointer but
       not the write pointer, which is cleared on ``fab_clk``. The read side
       then sees the old write pointer, reads stale entries again and writes
       them to their tiles, and when ``fab_clk`` returns the still-high
       ``ml_tready`` takes beats ahead of the write pointer's clear. The same
       holds for the design before the change.
     - serious
     - Both clocks must run while either reset is low, for at least its
       minimum length (*Interface of the mask allocator*, section Resets,
       and the integration notes' clock requirements).
     - not covered by a test: the bench keeps both clocks running through
       every reset
   * - DR-40
     - The fabric master restarts only its packet in progress after a
       fabric reset, but must load every tile again after a core reset. A
       master reset by either cannot tell them apart, and a core reset that
       falls inside a fabric reset leaves the rule open.
     - serious
     - Any reset during which ``core_rst_n`` was low, one inside a fabric
       reset included, counts as a core reset, and the system that drives
       the resets tells the master which it was (integration notes, Mask
       loads).
     - document only
   * - DR-41
     - ``ml_tready`` can be high at the first three ``fab_clk`` edges after
       ``core_rst_n`` falls, and ``in_ready`` at the first four ``core_clk``
       edges, while the core side enters reset from its fourth edge. A beat
       taken there is lost.
     - minor
     - Kept, and stated in *Interface of the mask allocator*, section
       Resets. Both masters are reset with the core reset and send again
       after it, so no beat that they count on is lost. Clearing either
       ready flag asynchronously would put the reset's input on an output
       path.
     - test=core_reset, test=reset_sweep
