Integration of the mask allocator
=================================

The mask allocator (``mpa_top``) sits between the halftoning stream and the
head-data serializer of the press. It takes one 256-bit ingress beat of
16 pixels for all eight inks per ``core_clk`` cycle and sends each ink's eight
passes to the serializer over a credit link. Mask tiles are loaded over an
AXI4-Stream port on the fabric clock. The block contains eight hardened
partitions (``mpa_ink``), one per ink, and is delivered as one hardened block
with them inside. The behaviour at the ports is defined in *Interface of the
mask allocator*, and the plan behind it in *Specification of the mask
allocator*.

Release 1.6
-----------

Release 1.6 repairs two faults of the top and lays out both tops again
around release 1.4's partition (run ink-34, unchanged). The views handed off
are those of ink-34, the L top of run top-51 and the wide top of run wide-6.
For chip integration the following changed:

* After ``fab_rst_n`` alone every beat that the mask-load port has taken
  reaches its tile, and only a packet in progress is sent again (section
  What the block needs from its neighbours). Before, the beats still in the
  FIFO were lost.
* A surplus egress credit is ignored only while the count stands at
  ``EG_CREDITS``, so the serializer returns exactly one credit per beat.
* Both clocks must run through a reset for at least its minimum length, and
  the fabric master must learn from the system whether a reset was a core
  reset (section Clocks and resets).
* The top's M8 and M9 straps are 1.9 um wide, one of each net every 6 um, so
  the M9 supply pins lie on a new pattern (section Supply). The bump plan is
  unchanged.
* Power and the static drop are given at SS, 0.63 V and 100 C, like every
  other figure (section Supply).

Function, ports, pins, pin order, outlines, clocks, modes and port budgets
are those of release 1.4 and 1.5.

Release 1.4
-----------

Release 1.4 is a speed grade of release 1.3's function at 1.15 GHz
(*Specification of the mask allocator*, section Speed grade of release 1.4).
Both levels were laid out again at the new period. The views handed off are
those of the partition of run ink-34 and the top of run top-41, which passed
sign-off at commit ``a2888c4``. For chip integration the following changed:

* ``core_clk`` runs at 869 ps in functional mode, where releases 1.0 to 1.3
  ran it at 943 ps. The block still takes 16 pixels a cycle per ink, now
  18.4 Gpixel/s per ink, and the latency of 8 cycles and the cross-ink loop
  of 7 cycles stay. ``fab_clk``, scan shift and the port budgets are as
  before.
* Every hand-off view of both levels is new, written from the new final
  layouts and their constraints at 869 ps, and the scan chains have new
  lengths (sections Test and Hand-off). The views come from the final
  layouts, not from an ECO build as release 1.3's did.
* Power rises with the clock, within the goals of the grade, and the static
  IR drop rises with it on release 1.3's grid, within each level's share of
  the 3 % limit (section Supply).
* Every spare flop of the partition sits on a free-running leaf of
  ``core_clk`` (section Partition spare cells).

The top's ports, pins, pin order and outline did not change and stay those
of release 1.1's interface extract. Neither did the partition's outline and
pins, each signal pin on the layer, shape and place of release 1.3's
interface extract.

Two bars of the specification stand open in this release, the partition's
and the block's hold cells (section Partition input minimums). Neither
changes what the block needs from its neighbours. The egress hold at FF
has the least margin, +9.1 ps in flat timing, which is the reading that
holds for the chip. The flow's kept-cell report reads it at -1.2 ps because
it counts the budget from the top's own registers (section Port budgets).

Wide chip (release 1.5)
-----------------------

A second chip, for narrow-web presses, takes the block with its serializer
along the block's whole south side. For it the block is built as a rectangle,
``mpa_wide``, from the same RTL and around the same eight partitions as the L
(run ink-34, unchanged). Its top module is ``mpa_top``, so its views carry
the cell ``mpa_top``, and they are handed off under the name ``mpa_wide``.
Function, ports, clocks, modes, port budgets and power goals are those of
release 1.4. The outline and its derivation are in *Specification of the
mask allocator*, section Wide-outline top of release 1.5. The figures below
come from the layout of run wide-6 and its sign-off run (release 1.6).

The die is 502.848 x 185.22 um (93,138 um2). The hub takes a strip under the
north edge, inks 0 to 3 stand in the upper row and inks 4 to 7 in the lower
row, column k holding inks k and k + 4, all in R0.

=======================  ======  ==================================================
edge                     layer   ports
=======================  ======  ==================================================
north, over column k     M5      the column's scan inputs, ``in_data`` of inks k
                                 and k + 4, the column's scan outputs
north, middle            M5      ``in_valid``, ``in_ready``, ``in_cfg``,
                                 ``in_region[5:0]``
north, west and east     M5      ``scan_in[16]``, ``scan_out[16]`` (west),
ends                             ``scan_in[17]``, ``scan_out[17]`` (east)
west, level with the     M4      ``ml_*``, ``fab_clk``, ``core_rst_n``,
strip                            ``fab_rst_n``, ``scan_en``, ``test_mode``,
                                 ``scan_in[18]``, ``scan_out[18]``
south, under column k    M7      ``egk_*`` (upper row)
south, under column k    M5      ``eg(k+4)_*`` (lower row)
south, middle            M5      ``core_clk``, x = 251.484 um
=======================  ======  ==================================================

Under each column the south edge carries 516 egress pins over about 114 um,
each ink in the partition's own bit order with its credit input west of its
outputs. The lower ink's pins stand straight under its partition pins, and
the upper ink's on the first M7 track at or east of its partition pin that is
clear of the grid's strap pairs. The position and order of every pin are in
``doc/pins/mpa_wide.txt``.

The serializer samples the egress next to the clock entry. Flat timing of
wide-6 across both levels (``make wide-flat``) reads the south edge's ports
against their budgets as follows:

===================  ================  ==============
ports                setup at SS       hold at FF
===================  ================  ==============
``in_*`` in          61.3 ps           6.3 ps
``in_ready``         155.5 ps          70.7 ps
``egN_credit``       236.6 ps          6.7 ps
``egN_*`` out        196.6 ps          23.1 ps
``ml_*`` in          199.2 ps          13.2 ps
``ml_tready``        375.8 ps          62.5 ps
===================  ================  ==============

The lower row's 10 um drops are driven by HB2xp67 delay cells, so no
partition is clocked through an extra buffer. The ``core_clk`` skew across
both levels is 81.9 ps at SS and 46.9 ps at FF. The whole design reads
+9.5 ps of setup at SS, on a path inside a partition, and +3.4 ps of hold at
FF, on a scan link of the top's limiter. Sign-off of the wide top with the
partition's views reads +37.0 ps of setup at SS and +6.1 ps of hold at FF.

The grid is the L's. The block expects the L's bump pitch over the
rectangle: VDD bumps at x = 15 + 40i and y = 25 + 50j um, VSS bumps at
x = 40 + 40i and y = 50 + 50j um, each on a 16 um pad, 48 VDD and 36 VSS
bumps. ``signoff/mpa_wide.bumps.toml`` holds the feed points. At SS sign-off
measured the top's drop at 2.157 %, 2.672 % with the partition's 0.515 %,
against 2.4 % and 3 %. Block power on
the sustained workload is 341.89 mW, against 350.3 mW, and the top's own
cells draw 3.150 mW with the ingress wire, against 4.66 mW.

.. image:: images/mpa_wide.png
   :width: 520
   :alt: Routed wide top: hub strip under the north edge, inks 0 to 3 above inks 4 to 7

Routed wide top of run wide-6 (``make wide-readme-picture``, drawn without
the M8 and M9 mesh).

``make handoff`` writes the wide top's views into ``build/handoff/mpa_wide``
as ``mpa_wide.gds``, ``mpa_wide.lef`` and so on, in the same kinds as the L's
(section Hand-off). The LEF is a rectangle with no notch. The partition's
views are those of the L.

What the block needs from its neighbours
----------------------------------------

Serializer:

* It must be reset with ``core_rst_n``. The block resets its egress credit
  counts to ``EG_CREDITS`` (16) and ignores credits while the core domain is
  in reset, so the serializer's buffer must be empty when the reset ends.
* It returns exactly one credit on ``egN_credit`` for each beat that leaves
  its buffer, one credit per cycle in which the signal is high. The block can
  ignore a surplus credit only while its count is at ``EG_CREDITS``, since one
  that arrives while beats are out cannot be told from a due one.
* It samples ``egN_valid`` and ``egN_data`` at every ``core_clk`` edge, within
  the budget at the notch given below.

Upstream of the ingress:

* It ends every line with a blank margin of at least ``NOZZLE_OFFSET_MAX``
  pixels. Without it, drops at the line end are lost when the delay lines are
  cleared at the next line start.
* Configuration travels in the same stream as configuration beats. Each write
  takes effect between the beats around it, as the interface note describes.
* After ``core_rst_n`` falls, beats accepted at the first four ``core_clk``
  edges are lost, as are all beats in flight (*Interface of the mask
  allocator*, section Resets). The upstream should stop before a core reset
  and start its stream again after it.

Mask loads:

* Loads are made ahead of the pixels that use them, by at least the bound
  that *Interface of the mask allocator*, section Mask load, gives. A pixel
  beat that reads a word while its load is in flight gets the whole old or the
  whole new word, and which one is not defined.
* A packet writes one ink's tile from word 0 upward, low half first, with the
  same ``ml_tdest`` on every beat.
* The fabric master must be reset with either reset.
* After ``fab_rst_n`` or ``core_rst_n`` the fabric master restarts the packet
  that was in progress from its first beat. After ``fab_rst_n`` alone every
  beat that the port has taken reaches its tile, those taken at the first
  three ``fab_clk`` edges after the fall included, and the restarted packet is
  written again from word 0.
* After ``core_rst_n`` the fabric master loads every tile again. The tiles
  keep their words, but a load in flight can be left unwritten. Any reset
  during which ``core_rst_n`` was low counts as a core reset, one that falls
  inside a fabric reset included, so the system that drives the resets must
  tell the master which of the two it was.

Clocks and resets
-----------------

==============  ======================  ================================================
port            edge                    requirement
==============  ======================  ================================================
``core_clk``    notch corner            869 ps (1.1507 GHz), 10 ns in scan shift
``fab_clk``     west                    1,250 ps (800 MHz), asynchronous to
                                        ``core_clk``, 10 ns in scan shift
``core_rst_n``  west                    asynchronous, active low, at least 10 ns
``fab_rst_n``   west                    asynchronous, active low, at least 10 ns
==============  ======================  ================================================

* ``core_clk`` is the chip's core clock, which the serializer shares. It enters
  at the notch corner, next to the serializer, and the block's tree takes it
  to the eight partitions and the hub. ``fab_clk`` is the clock of the fabric
  that loads the masks, and drives only the write side of the mask-load FIFO
  beside the west edge.
* Both clocks must run for at least the minimum length while either reset
  is low, since a core reset clears the FIFO's write pointer on ``fab_clk``.
* Either reset may be asserted alone or with the other, at any time. The
  minimum length of 10 ns covers the reset's synchronizers (one in each domain
  for ``core_rst_n``, one in the fabric domain for ``fab_rst_n``), the two
  flops that follow each of them, the reset pipeline and the clock-gate
  latch. The derivation is in *Specification of the mask allocator*, section
  Minimum reset length.
* The port budgets below count from the mean clock arrival at the block's
  registers. The block's clock tree is balanced internally, and its insertion
  delay (section Port budgets) is part of the Liberty views, so the chip's
  tree must deliver ``core_clk`` to the neighbours' registers in step with
  that arrival.

Test
----

============  ===================  ===================  ===============================
mode          ``scan_en``,         clocks               resets
              ``test_mode``
============  ===================  ===================  ===============================
``func``      0 and 0              869 and 1,250 ps     functional
``shift``     1 and 1              10 ns both           held inactive (high)
============  ===================  ===================  ===============================

Every register is on a scan chain except the two stages of each synchronizer,
and every chain holds one clock domain, so the chains need no lockup latch.
Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. The kit's scan flop
has only an inverted output, so a chain may invert. The lengths are those of
the layouts handed off (ink-34 in top-51; the wide top's are the same):

==========  ============  ==============================================  ===========
chains      clock         registers                                       flops
==========  ============  ==============================================  ===========
0 to 15     ``core_clk``  two per partition, 2i and 2i+1 for ink i        1,596 and
                                                                          1,637
16, 17      ``core_clk``  the top's core registers                        1,043 and
                                                                          1,043
18          ``fab_clk``   the top's fabric registers                      562
==========  ============  ==============================================  ===========

Port budgets
------------

The figures are the outside share of the cycle, against the mean clock
arrival. Every ``-min`` of the block is 0. In scan shift every port has 3.0 ns.

=====================================  =========  ===================================
ports                                  clock      budget outside the block
=====================================  =========  ===================================
``in_*``                               core_clk   380 ps, in and out
``egN_*``                              core_clk   330 ps, out and in
``ml_*``                               fab_clk    625 ps, in and out
``scan_*``, ``test_mode``              core_clk   380 ps in functional mode
=====================================  =========  ===================================

The ingress inputs and ``in_ready`` are registered at the north edge, over the
hub. Each ink's egress leaves its partition's port register and crosses the
top through buffers only, down the channels to the notch. The credits come in
through a port register near the notch, and the mask-load port lands in the
FIFO's write side beside the west edge. Flat timing of both levels
(``make top-flat``, top-51 layout) gives these worst slacks against the
budgets:

===================  ================  ==============
ports                setup at SS       hold at FF
===================  ================  ==============
``in_*`` in          62.2 ps           15.6 ps
``in_ready``         93.1 ps           121.2 ps
``egN_credit``       194.9 ps          22.4 ps
``egN_*`` out        209.2 ps          12.5 ps
``ml_*`` in          248.9 ps          15.2 ps
``ml_tready``        438.1 ps          33.8 ps
===================  ================  ==============

Over the whole design the same run reads +9.5 ps of setup at SS, on a path
inside a partition, and +11.1 ps of hold at FF. The ``core_clk`` skew across
both levels is 90.4 ps at SS and 55.3 ps at FF, against the specification's
100 ps. It counts every flop on ``core_clk``, the spare flops of both levels
included. The spread of the functional registers alone and the spare flops'
place in it were read on top-41 of release 1.4 (``make top-readings``),
where they were 87.0 ps at SS against 91.6 ps with the spares, and were not
read again on top-51.

Sign-off times each level on its own extraction, the top with the
partition's views:

===================  ===========  ==================  ==========  =============
level                setup at SS  hold                clock skew  clock latency
                                                                  at SS
===================  ===========  ==================  ==========  =============
partition, ink-34    +20.3 ps     +6.1 ps at TT,      51.7 ps     244.8 ps
                                  +6.8 ps at FF
top, top-51          +19.0 ps     +9.8 ps at FF       34.6 ps     542.9 ps
===================  ===========  ==================  ==========  =============

The skew at the top's port registers is 15.9 ps (top-51).

On top-51 flat timing reads the egress hold at FF at +12.5 ps. On release
1.4's top-41, where it had the least margin, three timings read it
differently at ink 6's ``eg6_data[165]``: the kept-cell report (``make
top-kept-cells``) at -1.2 ps, sign-off's timing of the top at +33.4 ps and
flat timing at +9.1 ps. ``make top-readings`` traces that path in each,
stage by stage, on the layouts and sign-off runs of the release run of 1.4
(*Top at 869 ps*, section Egress hold readings). Flat timing holds for the
chip, at +9.1 ps, for these reasons:

* The budgets count from the register nearest the mean clock arrival at the
  block's registers, and the chip's tree is balanced to that arrival. Flat
  timing picks the register among the 28,013 clock pins on ``core_clk`` in
  both levels. The top timed with the partition's views sees only its own
  2,101 registers, and at FF their mean lies 12.0 ps later. The kept-cell
  report's reference (``u_ml_router.mw_data[369]``, behind a mask-write
  clock gate) arrives 12.1 ps after flat timing's
  (``u_ink0/u_packer.p4_passes[184]``). Less the 1.8 ps that the view gives
  back (see below), that takes +9.1 ps to -1.2 ps.
* For an output's hold, the layout tool takes the reference's late arrival
  less the clock reconvergence credit, as it does for the capture register
  of any hold check. Sign-off's timer takes the reference's early arrival
  and gives no credit. On sign-off's own extraction and with sign-off's
  reference (``u_ml_router.mw_addr[64]``) the layout tool reads +0.1 ps, and
  +33.4 ps when it takes the early arrival as sign-off does. The 33.3 ps
  between the two is the reference's derated early-to-late spread at FF less
  the credit, a margin that the serializer's clock does not give. Sign-off's
  +6.6 ps is the top's worst hold, at the ingress register
  ``u_ingress.px_data[219]``, not an egress path.
* The partition's view, the extraction and the corners move the figure by
  less than 2.5 ps. The view ends its clock-to-output 1.9 ps after the
  netlist does, so the top's readings are 1.8 ps optimistic. Sign-off's
  extraction of both levels moves the flat reading to +11.4 ps. A session
  with SS and FF loaded gives the fast view's own clock-to-output at FF
  (147.6 ps), as a session with FF alone does.

The layout's own stages time the egress in the flow's constraint mode, which
leaves 30 ps of the hold to the serializer, and read +28.9 ps there, so no
stage acts on it. The serializer's hold at the notch must stay within the
budget's 0 ps, counted from the mean clock arrival at the block's registers.

Partition input minimums
------------------------

Inside the block, the top drives every partition input from its own
registers, so a partition input need not be held to a minimum of 0. Each
partition's constraints count the minimum from the early clock arrival at its
register nearest the mean arrival, as they count every budget. At a minimum of
0 the partition of release 1.1 (run ink-21) spent 443 hold cells, 421 of them
on its inputs, two or three a pin. ``make ink-input-arrival`` reads the
earliest arrival at each partition pin in flat timing of both levels, over
all eight copies, at FF and SS and in both modes, counted in the same way.
Each group's minimum is that arrival less 15 ps, rounded down to 5 ps, and at
most 50 ps at FF and 100 ps at SS, about a register's clock-to-output and one
buffer at each corner. Release 1.2 derived the minimums in this way, and
releases 1.3 and 1.4 keep them:

=====================================  ========  =========  ========  =========  ========
partition inputs                       hold      earliest   minimum   earliest   minimum
                                       cells,    at FF      at FF     at SS      at SS
                                       ink-21
=====================================  ========  =========  ========  =========  ========
``px_*``                               100       51.3 ps    35 ps     106.5 ps   90 ps
``cfg_valid``                          1         49.3 ps    30 ps     89.9 ps    70 ps
``cfg_addr``, ``cfg_data``             79        66.5 ps    50 ps     122.7 ps   100 ps
``mw_valid``                           0         40.9 ps    25 ps     92.2 ps    75 ps
``mw_addr``, ``mw_data``               210       65.2 ps    50 ps     116.5 ps   100 ps
``thin_*``                             28        67.1 ps    50 ps     136.9 ps   100 ps
``rst_n``                              3         92.7 ps    50 ps     176.6 ps   100 ps
``scan_in``, ``scan_en``,              0         20.9 ps    0         45.8 ps    0
``test_mode``
=====================================  ========  =========  ========  =========  ========

The earliest arrivals are the least over three layouts of the top: release
1.1's (top-29 on ink-21), top-32d on ink-22 and top-32 on ink-24. The
constraints take the slow figures when sign-off names the slow role or the
flow has read SS alone, and the fast figures in every other session, which
are the smaller. Sign-off's port budget for each group is the slow figure,
the larger of the two. The shift mode reads the same arrivals, since the
same registers launch on the same edge.

The figures came in three steps. With one minimum for both corners, taken
from release 1.1's FF arrivals and held to 50 ps (ink-22), the partition kept
160 hold cells: the mask write registers are clocked late inside the
partition at SS, and their inputs needed 60 to 91 ps there. A mask write
minimum of 55 ps from the new top's FF arrivals (ink-23) left all 73 of them
and cost the top 159 hold cells, so it was not taken. Minimums by corner
from top-32d's arrivals (ink-24) leave 67 hold cells in the partition, and the
same layout came out again with the figures over three layouts (ink-25).

The margin of 15 ps is not for the derate or the uncertainty: the arrivals
already carry the top's 5 % early derate, and the 8 ps hold uncertainty is
applied at the partition's capture registers. It covers the following:

* The partition alone takes the arrival at its pin from the driving cell of
  its constraints, 1 to 6 ps later than the top's real driver.
* Each copy's register nearest the mean differs from the one that the
  partition picks alone, by about 2 ps of early arrival.
* The earliest arrival spreads about 20 ps over the eight copies of one
  layout. From one layout of the top to the next it moved by up to 26 ps at
  SS (``cfg_valid``, 115.8 ps on top-32d and 89.9 ps on top-32), which is why
  the least over three layouts is taken.

The scan inputs keep 0 ps, since the top's scan inputs come from the chip
with a minimum of 0 and reach the partition through buffers alone.
``scan_en`` and ``test_mode`` are held by case analysis in both modes, so
their minimum times nothing.

The top must deliver at least these arrivals at every partition pin. The
partition's timing views carry them as hold arcs at each input, one corner a
view, and the top's flow repairs hold against those arcs; flat timing then
reads every partition input at both corners (``make top-flat``,
``make ink-input-arrival``).

On top-51 ``make ink-input-arrival`` found all 640 arrivals at or above the
minimums. The earliest arrival of each input over the eight copies:

=================  ==========  ==========
partition input    earliest    earliest
                   at FF       at SS
=================  ==========  ==========
``px_data``        56.0 ps     134.1 ps
``px_valid``       87.0 ps     193.2 ps
``px_next``        88.0 ps     186.6 ps
``px_region``      86.2 ps     182.7 ps
``cfg_valid``      48.3 ps     109.6 ps
``cfg_addr``       103.1 ps    215.6 ps
``cfg_data``       93.4 ps     198.4 ps
``mw_valid``       68.2 ps     156.3 ps
``mw_addr``        71.4 ps     166.1 ps
``mw_data``        75.8 ps     172.9 ps
``thin_valid``     80.9 ps     175.0 ps
``thin_factor``    85.6 ps     181.2 ps
``thin_region``    107.8 ps    208.5 ps
``rst_n``          96.3 ps     194.8 ps
``scan_in``        26.7 ps     55.7 ps
=================  ==========  ==========

The least margin is 18.3 ps at FF and 39.6 ps at SS, both at ``cfg_valid``.
On the wide top (wide-6) six of the 640 arrivals lie under the minimums, at
FF in both modes: ``mw_addr[4]`` at 48.30 ps and ``mw_data[36]`` at 49.97 ps
into ink 1 and ``mw_data[40]`` at 49.73 ps into ink 4, whose write registers
stand beside them, against 50 ps. The wide top's flat timing holds there,
and the miss stands open in ``signoff/pending``. With these minimums the
partition of release 1.4 (ink-34) holds 365 hold cells against the
specification's bar of 150, and the block 4,528 (top-51), 90.8 % of release
1.1's 4,987 against the bar of 60 %. Both bars stand open. Minimums derived
again from one layout of the top spared the cells, but the next layout of
the top missed them (*Partition at 869 ps*, section Hold cells).

Partition spare cells
---------------------

The partition holds nine clusters of spare cells for metal-only fixes, 135
cells or about 1% of its logic, in the logic band south of the mask macros and
west of the register files, none under or between SRAMs. Each cluster has two
inverters (INVx2), two NAND2, two NOR2, an AND2, an OR2, an AOI22, an OAI22,
an XOR2, a MAJ, a BUFx4 and one scan flop (SDFHx1), named
``spare_CLUSTER_KIND_INDEX`` (``spare_c3_nand2_0``). Every input is tied to
the cluster's own TIELO cell (``spare_CLUSTER_tie``, net
``spare_CLUSTER_low``) and every output is left open. The flops have their
scan enable on ``scan_en`` and are stitched into the partition's two chains,
so the partition stays fully scanned. ``flow/common/spares.tcl`` places the
partition's cluster list with its cell mix. Sign-off's structure check
(latches, loops, constant outputs, unread inputs, undriven nets, drivers)
flags none of them, so no ``[[allow]]`` entry lists them.

The clusters of run ink-34, the partition of release 1.4, with the mean and
the span of the cells' origins, as ``scripts/spare_list.py`` lists them from
the final DEF:

=======  ======  ======  ============  ============  =====  =====  ====
cluster  x (um)  y (um)  x span (um)   y span (um)   gates  flops  ties
=======  ======  ======  ============  ============  =====  =====  ====
c0       8.4     3.6     7.9 to 9.2    3.0 to 4.1    13     1      1
c1       42.8    3.7     42.2 to 43.6  3.3 to 4.1    13     1      1
c2       76.9    3.6     76.3 to 77.6  3.3 to 4.1    13     1      1
c3       25.7    10.5    25.1 to 26.2  10.0 to 10.8  13     1      1
c4       59.8    10.6    59.1 to 60.6  10.3 to 11.1  13     1      1
c5       94.1    10.6    93.7 to 94.8  10.0 to 11.1  13     1      1
c6       8.5     17.8    8.0 to 9.3    17.3 to 18.1  13     1      1
c7       42.9    17.9    42.2 to 43.4  17.3 to 18.4  13     1      1
c8       76.9    17.7    76.1 to 77.9  17.3 to 17.9  13     1      1
=======  ======  ======  ============  ============  =====  =====  ====

Release 1.4's partition is a new layout, so every cluster is whole. The ten
cells of ``c5`` that release 1.3 used were spent in release 1.2.1's layout
(section Release 1.3 ECO).

The clock stage takes the spare flops' clock pins off ``core_clk`` before the
tree is built, because as sinks of the free tree they drew branches of their
own across the logic band (*Partition clock power of release 1.2*).
Afterwards it joins each flop to the free-running leaf of ``core_clk`` with
the nearest sink, so no clock gate stands between the flop and the tree. A
fix can therefore load any register from a spare flop, in either mode,
without moving its clock pin. In the band every functional register is
behind a clock gate, so the nearest register on a free leaf can lie far off,
57.9 um from ``spare_c0_flop_0``. Up to release 1.3 the clock stage put every spare flop
on a gated leaf, and release 1.3's fix had to move the clock pin of
``spare_c5_flop_0`` to a free leaf first.

``make spare-clocks`` writes the table below from the final layout of run
ink-34, and the same table of the top (``SPARE_INK_BUILD`` and
``SPARE_TOP_BUILD`` name other builds). It walks each spare flop's clock net
back through buffers and inverters to the first clock gate and on to the clock
port, and its scan input back through buffers and flops to the chain's scan
input port. The chain's clock is the one that the flow's setup gives it. A
spare flop on another clock than its chain's fails the check, and so does any
other register of a chain. The nearest free leaf is the net behind no clock
gate whose register clock pin lies nearest to the flop's clock pin (Manhattan
distance between pin centres). Spare flops do not count as such registers.

===================  ===========================  ============  ============  =====  ============  ===========================  =============
flop                 clock leaf                   clock gate    clock         chain  chain clock   nearest free leaf            distance (um)
===================  ===========================  ============  ============  =====  ============  ===========================  =============
``spare_c0_flop_0``  ``clknet_leaf_25_core_clk``  free-running  ``core_clk``  0      ``core_clk``  ``clknet_leaf_25_core_clk``  57.9
``spare_c1_flop_0``  ``clknet_leaf_25_core_clk``  free-running  ``core_clk``  0      ``core_clk``  ``clknet_leaf_14_core_clk``  36.1
``spare_c2_flop_0``  ``clknet_leaf_14_core_clk``  free-running  ``core_clk``  1      ``core_clk``  ``clknet_leaf_14_core_clk``  11.7
``spare_c3_flop_0``  ``clknet_leaf_25_core_clk``  free-running  ``core_clk``  0      ``core_clk``  ``clknet_leaf_25_core_clk``  38.2
``spare_c4_flop_0``  ``clknet_leaf_14_core_clk``  free-running  ``core_clk``  1      ``core_clk``  ``clknet_leaf_14_core_clk``  12.1
``spare_c5_flop_0``  ``clknet_leaf_35_core_clk``  free-running  ``core_clk``  1      ``core_clk``  ``clknet_leaf_35_core_clk``  7.0
``spare_c6_flop_0``  ``clknet_leaf_25_core_clk``  free-running  ``core_clk``  0      ``core_clk``  ``clknet_leaf_25_core_clk``  43.5
``spare_c7_flop_0``  ``clknet_leaf_25_core_clk``  free-running  ``core_clk``  0      ``core_clk``  ``clknet_leaf_14_core_clk``  34.7
``spare_c8_flop_0``  ``clknet_leaf_14_core_clk``  free-running  ``core_clk``  1      ``core_clk``  ``clknet_leaf_14_core_clk``  2.6
===================  ===========================  ============  ============  =====  ============  ===========================  =============

The nearest free leaf counts no spare flop, so it can name another leaf than
the flop's own (``c1`` and ``c7``).

Outline and pins
----------------

The block is an L around the serializer, which takes the south-east quarter of
the bounding box. The die is 250.56 x 471.96 um, and the notch runs from
x = 131.328 um to the east edge and from the south edge to y = 235.98 um
(119.232 x 235.98 um). The derivation is in *Specification of the mask
allocator*, section Block outline.

The LEF abstract is a rectangle of the bounding box, because LEF has no other
outline for a block. Its obstructions cover the L and leave the notch free,
except for a band 0.2 um wide along the notch's two inner edges. The block's
wires to its egress pins end up to 0.17 um inside the notch there, so the
serializer must keep its own layout out of that band. The block's cells,
straps and signal wires stay out of the rest of the notch. Every layer of the
GDS lies within the bounding box: the rows start 0.54 um above the south edge
and stop 0.54 um short of the north edge, and the pins on the outer edges end
on the edge line. The GDS also holds the die area on layer 235/0 and the
notch's placement blockage on layer 31/0, which are not process layers.

=====================  =====================================================
edge                   ports
=====================  =====================================================
north                  ``in_valid``, ``in_ready``, ``in_cfg``,
                       ``in_region[5:0]``, ``in_data[255:0]``
west                   ``ml_*``, ``fab_clk``, ``core_rst_n``, ``fab_rst_n``,
                       ``scan_en``, ``test_mode``, ``scan_in[18:0]``,
                       ``scan_out[18:0]``
notch north edge       ``eg0_*`` to ``eg3_*``
notch west edge        ``eg4_*`` to ``eg7_*``
notch corner           ``core_clk``
=====================  =====================================================

The block routes signals on M1 to M7 and uses M8 and M9 for its supply grid.

Serializer interface at the notch
---------------------------------

Each notch edge carries four inks, 1,032 egress pins, on two layers. Each ink
keeps the partition's own bit order along the edge, so that its wires run
straight. On the layout handed off:

========  ================  ======  ===========================================
inks      edge              layers  placement along the edge
========  ================  ======  ===========================================
0 to 2    notch north       M7      interleaved bit by bit, x = 132.9 to
                                    225.7 um
3         notch north       M5      at the corner end, x = 132.4 to 159.8 um
4 to 7    notch west        M4, M6  a quarter each, ink 4 at the corner, bits
                                    alternating between the layers
========  ================  ======  ===========================================

``core_clk`` is on M6 on the notch west edge, 0.57 um below the corner. The
position and order of every pin are in the pin-order files (see Hand-off).

Repeater plan
-------------

The top's long nets are the egress of inks 3 to 7, which runs 60 to 210 um in
the channels to the notch, and the hub's registers that feed the partitions,
up to about 400 um from the north edge to ink 7 and up to eight partition pins
a net. Each layer's resistance and capacitance per micron are the platform's
per-layer estimate values, and the delay of a repeated wire is measured with
``scripts/repeater_chain.tcl``, which times chains of nine equal buffers at
SS over wire of one layer, 30 to 300 um a stage, on placement estimates. The
extraction rules give the same resistance within 2 % on M5 to M7, and 11, 14
and 36 % less on M4, M3 and M2. Their coupling tables were not reduced to one
capacitance a micron, so capacitance is not compared.

=========  =============  ===========  =========  ========  ===========  ========
layer      r (ohm/um)     c (fF/um)    repeater   spacing   delay        slew at
                                                            (ps/mm)      spacing
=========  =============  ===========  =========  ========  ===========  ========
M2         46.2           0.185        BUFx12f    60 um     938          58 ps
M3         36.3           0.154        BUFx12f    100 um    758          91 ps
M4         20.3           0.189        BUFx12f    150 um    654          130 ps
M5         19.3           0.172        BUFx12f    150 um    600          115 ps
M6         11.9           0.176        BUFx12f    150 um    495          83 ps
M7         12.5           0.147        BUFx12f    150 um    456          74 ps
platform   32.3           0.173        BUFx12f    100 um    763          91 ps
=========  =============  ===========  =========  ========  ===========  ========

The last row is the single signal figure that the platform's RC script sets,
which the top's repair used before. BUFx12f gives the least delay a millimetre
on every layer. BUFx16f is 3 to 7 % slower, BUFx8 20 to 30 % and BUFx4 50 to
70 %. The optimum is flat: on M6 and M7 the delay a millimetre stays within
4 % from 150 to 250 um, and on M4 within 6 % from 100 to 200 um. The slew
limit of 320 ps is reached at about 250 um on M4 and beyond 300 um on M6 and
M7.

Nets are planned by class:

* Egress of inks 0 to 7: one driver under each partition pin, kept from
  repair, drives the whole way to the port. Ink 0's drop of 164 um on M7 is
  the longest of the north-east arm, and ink 3's run of about 210 um through
  the column channel the longest of the rest. Even on M4 alone such a run
  keeps the edge of a BUFx12f near 230 ps. The plan took BUFx12f for every
  driver, and since release 1.2.1 each is sized by its run (section Sizes by
  stage).
* Hub registers that reach four partitions or more: a BUFx16f beside the
  register and a trunk of BUFx12f along each partition column, at most 170 um
  of wire a stage, kept from repair (``flow/mpa_top/fanout.tcl``). A stage
  whose first pin lies farther is left to repair.
* Other hub nets to the partitions and other long nets: BUFx12f or larger
  every 150 um at most, on M7 north to south over the partitions and M6 in
  the channels.
* Placement estimates take M4 and M6's mean for east-west wire and M7 for
  north-south wire, so that repair on placement does not buffer for the
  platform's single figure.

The layout tool can hold nets to a layer range, but the router already puts
the long nets where the plan wants them. On the final layout of run top-30e
(the plan alone, on release 1.1's floorplan)
the 21 other nets over 100 um lie 58 % on M7 and 38 % on M6, the egress of
inks 0 to 2 83 % on M7, and the egress of inks 3 to 7 60 % on M4 and M6 and 20 %
on M7 (the column channel). No net is held to a layer range.

Repeaters by class, walked back to the start of each chain by
``scripts/repeater_chains.py`` (``make costs-chains`` on a build), with the
hub's trunk buffers counted as repeaters:

=================================  ===============  ===============
class                              top-29           top-32
=================================  ===============  ===============
egress of inks 3 to 7              6,996            0
hub nets to the partitions         4,523            2,301
other hub nets                     1,253            799
input ports                        804              750
other partition outputs            438              318
repeaters in all                   14,014           4,168
egress drivers                     771              2,056
placed cells, taps aside           21,207           13,025
=================================  ===============  ===============

On top-32 the buses that reach all eight partitions take the most:
``mw_data`` 781 repeaters on 64 nets and ``cfg_data`` 402 on 32 nets, about
12 a net with the trunks, against 15 to 16 without them. The per-ink
``px_data`` nets take 3.4 a net.

Sizes by stage
~~~~~~~~~~~~~~

Repair may use no buffer below BUFx12 (the ``small_buffers`` list), so short
runs carry a BUFx12 and the trunks and egress drivers are all BUFx12f or
BUFx16f. We size each stage instead with the buffer of least energy that still
meets two limits at SS on placement estimates:

* The output slew stays within 150 ps, about half of sign-off's 320 ps. The
  kit's tables run to 320 ps of input slew, so a stage's load stays inside them
  with a factor of two to spare. The same half covers a routed run up to about
  40 % longer than its estimate, since the slew of a wire-bound stage grows
  with about the square of its length, and the 5 % derate.
* The stage delay stays within a factor of BUFx12f's delay on the same stage.
  Repair repeaters take 1.25, because setup repair may still size up the ones
  on critical paths. Trunk stages take 1.10, because they are kept from repair:
  a broadcast net of about 900 um has about six stages of 90 ps, and 10 % of
  that stays within the 65.9 ps worst setup slack of top-32 at SS. Egress
  drivers take 1.50, which adds at most 56 ps. The egress paths of top-32 had
  342 ps of slack at placement and are not among the worst of its sign-off
  run at SS.

Energy is the input capacitance times VDD squared plus the internal energy of a
rise and a fall, from the kit's TT tables. It does not follow the names: BUFx4
has less input capacitance than BUFx3, and BUFx12 half that of BUFx12f at about
the same drive. ``make repeater-sizes`` (``scripts/repeater_sizes.tcl`` and
``scripts/repeater_sizes.py``) times chains of seven equal buffers at SS, as
the layer table above was timed, with 0 to 8 partition pins at the end of each
stage. Each partition pin is stood in for by a 3.2 fF input, about the 90th
percentile of the partition's input pins. An egress driver is timed alone,
from a 30 ps edge (the partition's egress output gives about 23 ps at light
load) over
one run to the 5 fF notch load. Each ink's runs take the routed length of
every drop and the ink's own layer mix, both from the final top of release
1.2. With ``COSTS_BUILD`` pointing at that build, the target writes the file
below.

.. include:: repeater_sizes.inc

What the table says:

* A BUFx6f serves every repair stage up to 150 um on M4 and M7, for 62 % of
  the energy of BUFx12 and 51 % of BUFx12f. Smaller cells miss the delay factor
  at every length, and on M4 at 150 um BUFx6f is also the smallest that meets
  the slew limit.
* Trunk stages stay BUFx12f. No smaller cell comes within 10 % of its delay,
  and BUFx16f is needed only on M4 with 8 pins at 75 um. The limits also
  bound the stage: on M7 a stage of 170 um serves at most 2 pins (4 pins up to
  150 um, 8 pins up to 100 um). On M4 no cell serves a stage past 100 um, nor
  8 pins at 100 um, so the roots, which drive the channel run to the far
  column on M4 and M6, exceed 150 ps there with any cell.
* Egress drivers come down to BUFx5 on most runs of inks 0, 1 and 4 to 7,
  and to BUFx3 on ink 2 and on the short runs of inks 6 and 7. Ink 3's long runs through the column channel (175 drops
  over 160 um) and the longest drops of inks 0 and 7 meet no cell within
  150 ps and keep BUFx12f, as in release 1.2.

Cells by size on top-32, the release 1.2 top (``make repeater-sizes``, the
``classes`` lines, on its final DEF). Repair repeaters are all that repair put
in, either step:

=================  =====  ===================================================
class              cells  sizes
=================  =====  ===================================================
repair repeaters   3,280  BUFx12 1,169, BUFx3 623, BUFx2 470, BUFx5 356,
                          BUFx4 229, BUFx6f 159, BUFx4f 95, BUFx8 89,
                          BUFx16f 43, BUFx10 22, BUFx12f 19, BUFx24 3,
                          HB1xp67 3 (387 SLVT, 183 LVT)
trunk stages       888    BUFx16f 506, BUFx12f 382
egress drivers     2,056  BUFx12f 2,056
port buffers       364    BUFx2 364
=================  =====  ===================================================

Of the 1,169 BUFx12 repeaters, 988 are repair's slew and wire-length buffers
(``load_slew`` and ``max_length``), which are inserted as BUFx12 because that is
the smallest cell the list leaves, and 167 come from setup repair. The smaller
slew and wire-length buffers were sized down after insertion.

The flow applies the table where the top's trials bore it out (*Power budget
of release 1.2.1*, section Trials):

* Egress drivers are chosen in ``flow/mpa_top/place.tcl`` for each pin from
  its run, taken as 1.1 times the Manhattan distance from the pin to its
  port: on drops (north-south runs) BUFx3 to 30 um, BUFx5 to 150 um, BUFx6f to
  180 um and BUFx16f to 210 um; in the channels BUFx3 to 40 um, BUFx5 to
  120 um, BUFx6f to 140 um, BUFx8 to 150 um and BUFx10 to 160 um; BUFx12f past
  those. On one placement this saved 0.031 mW.
* Repair keeps BUFx12 and larger. With BUFx6f alone for ``repair_design`` the
  trials saved 0.06 to 0.15 mW but lost 34 to 110 ps of setup at SS, because
  the paths to the far partitions take three or four such stages in a row.
* Trunks keep BUFx12f, with BUFx16f at the roots, and their 170 um stages.
  Since release 1.2.1 they carry only the configuration buses, which switch
  rarely (under 0.01 mW in all), so shorter stages were not tried.

Cells by size on top-34, the release 1.2.1 top, read the same way:

=================  =====  ===================================================
class              cells  sizes
=================  =====  ===================================================
repair repeaters   6,514  BUFx12 3,177, BUFx3 946, BUFx5 755, BUFx6f 506,
                          BUFx2 329, BUFx4 244, BUFx16f 180, BUFx8 152,
                          BUFx4f 104, BUFx12f 81, BUFx10 34, BUFx24 5,
                          HB2xp67 1
trunk stages       399    BUFx16f 223, BUFx12f 176
egress drivers     2,056  BUFx5 1,013, BUFx3 337, BUFx16f 289, BUFx6f 197,
                          BUFx12f 171, BUFx8 30, BUFx10 19
port buffers       364    BUFx2 364
=================  =====  ===================================================

The repair repeaters doubled because each partition now has write registers
of its own next to the router (*Power budget of release 1.2.1*), whose 592
runs to single partitions repair buffers one by one. They switch about one
eighth as often as the broadcast that they replace.

Top-41, the top of release 1.4, chooses its kept cells by the same rules,
and they keep release 1.3's sizes and VT (RVT). Their slack at 869 ps was
measured on the placed and the routed top before they were kept (*Top at
869 ps*, section Kept cells at 869 ps (DR-32)):

=================  =====  ===================================================
class              cells  sizes
=================  =====  ===================================================
trunk stages       387    BUFx16f 215, BUFx12f 172
egress drivers     2,056  BUFx5 1,013, BUFx3 337, BUFx16f 289, BUFx6f 197,
                          BUFx12f 171, BUFx8 30, BUFx10 19
=================  =====  ===================================================

Top-41 holds 6,850 repeaters against the bar of 11,000, 1,848 hold cells,
364 port buffers and 17,163 placed cells without taps and spares against the
bar of 18,200. SLVT cells make up 13.0 % of the top's cells and 4.9 % of the
partition's (ink-34), against the specification's 32 %.

Weak points:

* The sweep rests on placement estimates with one layer's (or one ink's mean)
  resistance and capacitance, not on extraction, and on straight runs with the
  pins lumped at the far end.
* The 3.2 fF stand-in is the partition's heavier pins. Most ``mw_data`` and
  ``cfg_data`` pins are 0.6 to 1.0 fF, so trunk stages of those nets could run
  longer than the table allows.
* Egress runs are release 1.2's routed lengths. Another floorplan or pin order
  changes them, and smaller drivers change the router's choices.
* The energy rank takes one slew and load point. A smaller cell's slower edge
  raises the short-circuit energy of the next cell, which is not counted.

Supply
------

``VDD`` and ``VSS`` are pins on the block's M9 straps, 1.9 um wide, which run
north to south over the whole block, one of each net every 6 um (VDD on
multiples of 6 um, VSS 3 um beside), and stop at the notch. M8 carries the
same pattern east to west, 0.54 um further north (VDD at y = 6.54 um and every
6 um on). The grid's rail and strap ends on the edges are pins too, on M1, M2
and M8.

The block expects one bump of each rail every 40 um across and 50 um up, the
rails staggered by half a step each way: VDD bumps at x = 15 + 40i and
y = 25 + 50j um, VSS bumps at x = 40 + 40i and y = 50 + 50j um, each on a
16 um pad, none over the notch (39 VDD and 42 VSS bumps). Every pad covers two
or three M9 straps of its own net. The IR analysis feeds each pad at points
2 um apart along each of them, taken as ideal sources, so the drop in the package and the
bumps comes on top. ``flow/mpa_top/bumps.py`` writes these points into
``signoff/mpa_top.bumps.toml``, and a chip whose bump map differs must run the
drop analysis again.

Power on the sustained workload, from the sign-off runs of release 1.4
(ink-34, top-41, at TT) and of release 1.6 (ink-34, top-51, at SS, the
corner of every target), against the goals of the grade (*Power budget of
release 1.2.1*, section Release 1.4 at 869 ps):

=====================================  ===========  ===========  ===========
power                                  release 1.4  release 1.6  goal
                                       (TT)         (SS)
=====================================  ===========  ===========  ===========
partition                              42.701 mW    42.345 mW    43.2 mW
top's own cells, with the ingress      3.691 mW     3.120 mW     4.66 mW
wire
block (top run)                        345.28 mW    341.86 mW    350.3 mW
=====================================  ===========  ===========  ===========

At SS sign-off counts the top's own cells at 3.103 mW. The second row adds
the switching of the port-driven ``in_data`` nets (0.017 mW at SS, ``make
costs-ingress``), which no instance carries. The block's figure is eight
partitions and the top's own cells as sign-off counts them. The partition's
figure at SS lies below its figure at TT: its logic switches at 0.63 V, and
the macros' stated power is the same at both.

The static IR limit of 3% per rail is shared between the levels: 0.6% inside
each partition, from its M6 pins, and 2.4% in the top, from the bump feed
points to the partition pins. At SS sign-off measured 0.515 % in the
partition (run ink-34) and 2.195 % in the L top (run top-51), 2.710 % in
all, each partition drawing the 42.345 mW of its own sign-off run; the wide
top measured 2.157 %, 2.672 % in all (run wide-6). The worst node of either top lies on a
partition's supply pin. No drop analysis was run with the chip's own bump
map or package.

Hand-off
--------

``make handoff`` builds the views of both levels into ``build/handoff/mpa_ink``
and ``build/handoff/mpa_top`` from the final layouts, and reads every view back
at the end (``make check-handoff``). No view is committed.

=========================  ================================================================
file                       contents
=========================  ================================================================
``LEVEL.gds``              the layout; the top's has the eight partitions merged in
``LEVEL.lef``              abstract: size, pins on their layers, supply pins, obstructions
                           cut back to the outline, and for the top the notch as above
``LEVEL_SS.lib``,          timing models at each corner, each written in a session of its
``_TT``, ``_FF``           own from the functional constraints without the driving cell
``LEVEL.v``                the final netlist, with scan; the top's instantiates ``mpa_ink``
``LEVEL_SS.spef``,         extracted parasitics. The kit's extraction has one corner, so
``_TT``, ``_FF``           the three hold the same extraction
``LEVEL_func.sdc``,        the constraints of each mode, written out whole. Each port
``LEVEL_shift.sdc``        budget names the register nearest the mean clock arrival as its
                           reference pin, so they read on the final netlist alone
``LEVEL_pins.txt``         the pin order, as in the committed files below
=========================  ================================================================

Release 1.6's views come from the final layouts of ink-34, top-51 and
wide-6, which passed sign-off in runs at ``97f8a58`` to ``35f7537`` on
layouts built at ``9ea2cae``. No ECO stage takes part in the
hand-off. The partition's views are release 1.4's. Both tops' views are new,
since both tops were laid out again: the GDS, the netlists, the SPEF and the
Liberty views hold other cells and wires, and the LEF's supply pins follow
the new M8 and M9 mesh. Each top's size, signal pins and pin order are
unchanged.

Release 1.4's views came from the final layouts of ink-34 and top-41, the
layouts that passed sign-off at ``a2888c4``. Against release 1.3's views:

* Every view of both levels is new, since both levels were laid out again.
  The GDS, the netlists and the SPEF hold other cells and wires, and the
  Liberty views and the constraints of both modes time ``core_clk`` at
  869 ps.
* Each level's LEF keeps release 1.3's size and pins, and the pin order is
  unchanged.
* The port budgets in the constraints, and the partition's input minimums,
  are unchanged.

Release 1.3 was a metal-only revision of release 1.2.1, and its views came
from the ECO's build (run ink-28 in the top of run top-34). They differed
from release 1.2.1's as follows:

* Base layers (wells, fins, gate, active, implants, local interconnect, V0
  and M1) of both levels were release 1.2.1's. Every cell kept its master,
  place and orientation.
* The partition's masks M2, V1, V2, M3, V3 and M4 changed, and no other
  (``make ink-eco-masks``). In the top's GDS they changed inside each of the
  eight partition cells, and the top's own layout stayed release 1.2.1's
  byte for byte (``make check-base``).
* ``mpa_ink.v`` and ``mpa_ink.spef`` changed with the ten connected spare
  cells and the 21 routed nets. ``mpa_ink.lef`` kept the same pins,
  obstructions and sizes, with the supply pins listed first. The constraints
  were unchanged.
* The Liberty views changed by at most 2.2 ps. ``eg_valid``'s
  clock-to-output grew by 1.9 to 2.1 ps at SS and 0.8 to 0.9 ps at FF,
  because its register shared the clock leaf that gained the line register.
  Setup of ``px_valid`` moved by 0.23 ps and one egress bit's clock-to-output
  by 0.18 ps at SS, and every other arc by 0.01 ps or less, from the
  extraction of the two clock leaves that changed (``make ink-eco-views``
  writes the tables, ``lib_compare_SS.rst`` and the others, beside the
  views).
* The top's timing views, written with the partition's new views (``make
  top-eco-views``), changed by the same amounts, at most 2.13 ps at SS,
  0.92 ps at FF and 1.33 ps at TT, on the ``eg*_valid`` arcs. The top's LEF
  and constraints were unchanged.

The read-back compares the netlist's ports with the LEF pins, the Liberty
pins and each SPEF's ports, compares the GDS top cell with the LEF macro,
checks that every GDS layer lies within the LEF outline (the SIZE box placed
by ORIGIN and FOREIGN, to the database unit) and that the layout has no metal
where the LEF leaves a layer free, and reads the LEF, the Liberty views and
each mode's SDC on the netlist without an error or an unmatched object. A
layer past the outline is reported with the distance on each side.

Both levels' GDS lie within their outlines, with no allowance. A row on an
edge would put the kit's cells, its rails and the grid's via stacks up to
27 nm past it, so the partition's rows stand 36 nm inside its south and north
edges and the top's start two rows above its south edge. Every kit cell but
the tap carries a substrate label 35 to 48 nm past its right side, so the
partition keeps its end caps on its east edge. The partition's die is
114.156 x 66.222 um.

The timing models carry the block's insertion delay as clock-tree arcs, so
they must be timed with propagated clocks. Their setup and hold arcs include
the block's 5% derate, but their clock-to-output arcs do not, so the models
must be timed with the 5% cell-delay derate of the block's constraints. That
derate leaves setup and hold arcs as they are.

The top's constraints hold that derate, so the top's own timing, sign-off's
included, applies it to these arcs once. ``make model-derate`` checks it on
the worst path out of a partition, setup at SS and hold at FF: the stretch
from the top's clock driver of the partition to the first top load of its
output must agree with flat timing within 1 %. On the release 1.2 layouts it
read 451.7 ps against 452.0 ps flat at SS and 188.1 ps against 188.5 ps at FF
(run model-derate). A view that carried the derate would be derated twice and
read about 5 % off.

``make model-check`` times the top's SS model alone, with the functional
constraints, their driving cell and derate included, and compares the worst
slack of each interface with flat timing of both levels (``make top-flat``),
both at SS. The budgets count from a register that the model does not
contain, so the model's port delays are set from that register's early and
late clock arrival in the flat run. On the top-28 layout:

=================  ==========  ==========  ==========  ==========  ==========  ==========
ports              setup flat  setup       flat less   hold flat   hold        flat less
                               model       model                   model       model
=================  ==========  ==========  ==========  ==========  ==========  ==========
``in_*`` in        112.8 ps    114.2 ps    -1.4 ps     21.2 ps     19.5 ps     1.7 ps
``in_ready``       128.8 ps    108.3 ps    20.5 ps     248.8 ps    232.5 ps    16.3 ps
``egN_credit``     286.1 ps    287.4 ps    -1.3 ps     43.1 ps     41.5 ps     1.6 ps
``egN_*`` out      89.3 ps     57.6 ps     31.7 ps     43.8 ps     29.7 ps     14.1 ps
``ml_*`` in        249.6 ps    250.2 ps    -0.6 ps     33.0 ps     32.3 ps     0.7 ps
``ml_tready``      412.3 ps    404.4 ps    7.9 ps      106.1 ps    99.7 ps     6.4 ps
=================  ==========  ==========  ==========  ==========  ==========  ==========

A negative difference is a model more optimistic than flat timing. The inputs
agree within 1.7 ps, the model reading at most 1.4 ps optimistic on setup. The
outputs are 6 to 32 ps pessimistic, part of which is the clock reconvergence
credit that flat timing takes and a model cannot. On the top-26 layout, timed
once with the derate removed, the model read 9 to 34 ps optimistic on the
outputs.

The pin order of each level is committed in ``doc/pins/mpa_ink.txt`` and
``doc/pins/mpa_top.txt``: every port with its interface, side, layer, position
along the edge and order along the edge. ``make pin-order`` writes both from
the final layouts, and ``make check-pin-order`` fails when a committed file no
longer matches its layout.

*Rebanking of the mask tile* belongs to the hand-off as well.

Top spare cells
---------------

The top carries five clusters of spare cells for later metal-only fixes, each
placed by the logic that a fix is most likely to touch. A cluster holds enough
basic gates to rebuild a change the size of release 1.1's (ten inverters, an
AND4, an OR4, a MAJ, an AO32 and an AOI211) from its own cells:

=============  =====  =============================================
cell           count  kit cell
=============  =====  =============================================
inverter       10     ``INVx1`` (8), ``INVx2`` (2)
NAND2, NOR2    5, 3   ``NAND2x1``, ``NOR2x1``
NAND3, NOR3    2, 1   ``NAND3x1``, ``NOR3x1``
AND2, OR2      2, 1   ``AND2x2``, ``OR2x2``
AOI21, OAI21   1, 1   ``AOI21x1``, ``OAI21x1``
AOI22          1      ``AOI22x1``
MAJ, XOR2      1, 1   ``MAJx2``, ``XOR2x1``
buffer         2      ``BUFx4``
scan flop      4      ``SDFHx1``
tie high, low  1, 1   ``TIEHIx1``, ``TIELOx1``
=============  =====  =============================================

All are RVT. Every cell is named ``spare_CLUSTER_KIND_N`` (for example
``spare_limiter_nand2_3``), and the two ties of a cluster drive the nets
``spare_CLUSTER_high`` and ``spare_CLUSTER_low``. The inputs of NAND and AND
gates are tied high and all other inputs low, so a gate used with fewer inputs
than it has needs no change on the rest. Outputs are left open. The gates,
ties and tie nets are ``dont_touch``.

The flops stand in the cluster's own clock domain, on the clock tree
(``fab_clk`` by the mask-load port, ``core_clk`` elsewhere), with ``D`` on the
low tie and ``SE`` on the scan enable of the nearest flop of the logic served.
They are stitched into the chains with the top's other flops, so full scan
holds and a fix that uses one only cuts ``D`` from its tie. They are not
``dont_touch``, because that stops the tree builder, and repair may resize
them. They cost the clock tree more than their number suggests: on a first
layout with the release 1.1 floorplan and repair, the tree builder put 244
buffers on ``core_clk``, against 172 without any spare cells and 168 with the
spare gates but no spare flops.

``flow/mpa_top/spares.tcl`` adds the clusters after global placement, before
the chains are stitched and before repair. The centre of each cluster is the
mean place of the registers and clock gates of its logic, since the
combinational cells carry no module name after synthesis. A centre that falls
on a partition or the notch is moved out past the nearest edge, and the
detailed placer gives the cells their legal places. The limiter's table of
576 flops is left out of its centre, which would otherwise lie about 65 um north of
the arithmetic that release 1.1 changed.

=============  =========================================================
cluster        registers that place it
=============  =========================================================
``limiter``    ``u_limiter`` without ``g_limit``
``hub``        ``u_ingress`` configuration registers and their clock gate
``ingress``    ``u_ingress`` stage 1 and pixel registers, ``in_ready``
``credit``     ``u_ingress`` credit counters and credit returns
``mask_load``  ``u_ml_fifo`` write side (entries, write pointer)
=============  =========================================================

The table below holds the places on the final layout of run top-34, the top
of releases 1.2.1 and 1.3. It was not written again for top-41. It is
written by ``python3 scripts/spare_table.py build/mpa_top/final.def``, and the
centre is the mean origin of the cluster's cells.

=============  =========================  ============  ============  =========  =======  =====  ====  =====  =====
cluster        near                       clock         centre (um)   inverters  buffers  flops  ties  gates  cells
=============  =========================  ============  ============  =========  =======  =====  ====  =====  =====
``limiter``    limiter arithmetic         ``core_clk``  39.2, 395.0   10         2        4      2     19     37
``hub``        configuration decoder      ``core_clk``  79.9, 445.1   10         2        4      2     19     37
``ingress``    ingress port registers     ``core_clk``  76.0, 441.3   10         2        4      2     19     37
``credit``     egress credit counters     ``core_clk``  122.9, 259.4  10         2        4      2     19     37
``mask_load``  mask-load FIFO write side  ``fab_clk``   30.7, 417.0   10         2        4      2     19     37
=============  =========================  ============  ============  =========  =======  =====  ====  =====  =====

The limiter and credit clusters sit in channels between partitions, because
the centres of that logic fall on partitions there. On top-51 the chains'
nearest-neighbour split put the hub's and ingress's eight spare flops on
chain 16, the limiter's and credit's eight on chain 17, and the four
``fab_clk`` flops on chain 18. ``make cells`` counts the 185 cells as their own kind,
``spare``. As in the partition, sign-off's structure check flags none of
them.

The top's clock stage takes its spare flops off the clock for the build, as
the partition's does, but joins each only to the nearest free-running leaf of
its own clock. As sinks of the tree, on top-32, they drew branches of their
own (``clknet_leaf_29_core_clk`` drove three spare flops and nothing else).
The nearest leaf of all to the mask-load cluster's ``fab_clk`` flops was a
``core_clk`` leaf 3.1 um away, which would have put them on another domain
than chain 18's; ``make spare-clocks`` fails on a copy of top-32 with
``spare_mask_load_flop_0`` moved to that leaf. On gated leaves of their own
clock (top-33) sign-off's equivalence check left three mask-load spares'
next states undecided, so the top keeps its spare flops free-running, where
each can serve any fix as it stands. ``make spare-clocks`` gives them from the
final layout of run top-51, with the columns of the partition's table:

==========================  ===========================  ============  ============  =====  ============  ===========================  =============
flop                        clock leaf                   clock gate    clock         chain  chain clock   nearest free leaf            distance (um)
==========================  ===========================  ============  ============  =====  ============  ===========================  =============
``spare_credit_flop_0``     ``clknet_leaf_48_core_clk``  free-running  ``core_clk``  17     ``core_clk``  ``clknet_leaf_48_core_clk``  1.7
``spare_credit_flop_1``     ``clknet_leaf_48_core_clk``  free-running  ``core_clk``  17     ``core_clk``  ``clknet_leaf_48_core_clk``  0.9
``spare_credit_flop_2``     ``clknet_leaf_48_core_clk``  free-running  ``core_clk``  17     ``core_clk``  ``clknet_leaf_48_core_clk``  0.8
``spare_credit_flop_3``     ``clknet_leaf_48_core_clk``  free-running  ``core_clk``  17     ``core_clk``  ``clknet_leaf_48_core_clk``  1.8
``spare_hub_flop_0``        ``clknet_leaf_42_core_clk``  free-running  ``core_clk``  16     ``core_clk``  ``clknet_leaf_42_core_clk``  13.1
``spare_hub_flop_1``        ``clknet_leaf_42_core_clk``  free-running  ``core_clk``  16     ``core_clk``  ``clknet_leaf_42_core_clk``  13.9
``spare_hub_flop_2``        ``clknet_leaf_42_core_clk``  free-running  ``core_clk``  16     ``core_clk``  ``clknet_leaf_42_core_clk``  15.3
``spare_hub_flop_3``        ``clknet_leaf_42_core_clk``  free-running  ``core_clk``  16     ``core_clk``  ``clknet_leaf_42_core_clk``  16.5
``spare_ingress_flop_0``    ``clknet_leaf_42_core_clk``  free-running  ``core_clk``  16     ``core_clk``  ``clknet_leaf_42_core_clk``  7.5
``spare_ingress_flop_1``    ``clknet_leaf_42_core_clk``  free-running  ``core_clk``  16     ``core_clk``  ``clknet_leaf_42_core_clk``  7.2
``spare_ingress_flop_2``    ``clknet_leaf_42_core_clk``  free-running  ``core_clk``  16     ``core_clk``  ``clknet_leaf_42_core_clk``  6.7
``spare_ingress_flop_3``    ``clknet_leaf_42_core_clk``  free-running  ``core_clk``  16     ``core_clk``  ``clknet_leaf_42_core_clk``  4.3
``spare_limiter_flop_0``    ``clknet_leaf_52_core_clk``  free-running  ``core_clk``  17     ``core_clk``  ``clknet_leaf_52_core_clk``  6.8
``spare_limiter_flop_1``    ``clknet_leaf_52_core_clk``  free-running  ``core_clk``  17     ``core_clk``  ``clknet_leaf_52_core_clk``  8.1
``spare_limiter_flop_2``    ``clknet_leaf_52_core_clk``  free-running  ``core_clk``  17     ``core_clk``  ``clknet_leaf_52_core_clk``  9.5
``spare_limiter_flop_3``    ``clknet_leaf_52_core_clk``  free-running  ``core_clk``  17     ``core_clk``  ``clknet_leaf_52_core_clk``  10.9
``spare_mask_load_flop_0``  ``clknet_leaf_9_fab_clk``    free-running  ``fab_clk``   18     ``fab_clk``   ``clknet_leaf_9_fab_clk``    26.6
``spare_mask_load_flop_1``  ``clknet_leaf_9_fab_clk``    free-running  ``fab_clk``   18     ``fab_clk``   ``clknet_leaf_9_fab_clk``    26.7
``spare_mask_load_flop_2``  ``clknet_leaf_9_fab_clk``    free-running  ``fab_clk``   18     ``fab_clk``   ``clknet_leaf_9_fab_clk``    32.3
``spare_mask_load_flop_3``  ``clknet_leaf_9_fab_clk``    free-running  ``fab_clk``   18     ``fab_clk``   ``clknet_leaf_9_fab_clk``    32.3
==========================  ===========================  ============  ============  =====  ============  ===========================  =============

The nearest free leaf counts no spare flop, so it can name another leaf than
the flop's own. The nearest functional register on a free leaf lies 13.1 to
16.5 um from the hub's flops, 4.3 to 7.5 um from the ingress's, 26.6 to
32.3 um from the mask-load flops, 6.8 to 10.9 um from the limiter's and
within 1.8 um from the credit cluster's.

Release 1.1 ECO
---------------

Release 1.1 changed the limiter's factor (*Interface of the mask allocator*,
section Coverage and the limiter). The partition did not change, and the top
was not laid out again: the change went into the routed top of release 1.0.1
by a scripted ECO, and every cell of that layout stayed where it was. The
steps below build from a clone of release 1.1's commit (*Building the mask
allocator*, section Building each release). The scripts stay in the flow for
a later change by ECO on the top.

* The released top is laid out again from the release's limiter, kept in
  the folder ``archive/release-1.0.1`` of release 1.1's commit ``728be20``
  (main dropped it at release 1.2), into ``build/mpa_top/base``. ``make
  top-base-check`` compares its DEF with the release's hash.
* The top is synthesised from the current RTL (``build/mpa_top/synth.v``),
  which is the netlist that sign-off's equivalence check compares with.
* ``scripts/eco_patch.py`` simulates the base's final netlist and the new
  netlist from the same random register states and inputs, 65,536 patterns
  at once, with ``scan_en`` and ``test_mode`` held low. Each register input,
  macro input and output port whose function differs is a changed point. The
  fan-in cone of each changed point is copied from the new netlist down to
  the first nets whose function, or its complement, the database already has
  (a complement takes an inverter), and the gates that fed only the old
  function are swept. A net with fewer than 64 ones or zeros in its patterns
  is never taken as a match.
* ``flow/mpa_top/eco.tcl`` applies the patch through odb on the base's
  routed database, places the new cells at the mean of their pins and lets
  the detailed placer move only them, with every start cell locked. Fillers
  are put back under their own names wherever no new cell lands. Only nets
  that gained or lost a pin lose their wires, and the incremental global
  route and the detailed router route them again. Fill, supply connection,
  extraction, the GDS and the views follow as in the flow.
* The patched netlist is simulated against the new one once more
  (``eco-check``), and sign-off then proves it equal (``equiv``) and judges
  the change against the base in its ``frozen`` check: ports, pins, pin
  order, outline, placement, clock tree, and the supply layers M8 and M9 with
  the vias V7 and V8.
* ``make check-handoff-release`` holds the partition's views and the top's
  LEF and pin order to those of release 1.0.1.

Release 1.3 ECO
---------------

Release 1.3 added ``BALANCE.line`` (*Interface of the mask allocator*,
section Density balancer) in metal alone. Every cell of both levels kept its
master, place and orientation, taps, ties, spares and fill included, so only
the metal and via masks that the fix needed changed. The top's layout did
not change at all.

Release 1.4 lays out both levels again from main's RTL, which holds
``BALANCE.line``, and builds on none of this. The partition's ECO stage stays
in the flow for later fixes, but its edits name nets of release 1.2.1's
layout, so a fix on release 1.4's partition replaces them first (*Changes by
ECO*, section Metal-only ECO of the partition).

* The base was release 1.2.1's layout, built in ``build/mpa_ink`` from the
  partition RTL of release 1.2.1 kept in ``archive/release-1.2.1`` (the
  balancer and the partition's top, the only files that release 1.3
  changed), and checked against the release's digests.
* The new logic was mapped by hand onto spare cluster ``c5``, the cluster
  nearest the balancer's step control (the count-step register stood at
  100.0, 4.6 um and ``c5`` at 94.2, 10.7 um). Ten of its fourteen cells were
  used, listed below. The mapping read only nets of release 1.2.1 that ran
  on M2 to M4, so that no touched net took M5 or M6 with it.
* ``flow/mpa_ink/eco.tcl`` checks the driver of every net that the mapping
  reads, moves the pins through odb, times the new paths at SS and FF on
  placement estimates, and strips the wires of the nets that gain or lose a
  pin (21 in release 1.3). ``flow/mpa_ink/eco_route.tcl`` routes those nets alone on M2
  to M4 in a scratch layout in which every other net is held as special
  wiring, and ``scripts/def_splice.py`` copies their routes into the patched
  layout. ``flow/mpa_ink/eco_finish.tcl`` runs the router's rule check over
  the whole partition, extracts and times it. Nothing is placed, added,
  removed or resized.
* ``make ink-eco-masks`` compares the base and ECO GDS layer by layer. The
  revision changed M2, V1, V2, M3, V3 and M4 and nothing else, and the step
  fails on any other set. Sign-off's ``frozen`` check holds V4 to M9 against
  the base. It counts each new VIA12 on a spare cell's pin as an M1 change,
  so M1 is not held there, although the M1 mask is unchanged.
* Release 1.3's top was release 1.2.1's byte for byte, which the base check
  showed (``make check-base``: the final DEF byte for byte and the GDS with
  its write dates zeroed, against the digests of a build of ``bd7a419``). No
  ``[frozen]`` table could carry it: its start would have been the top's own
  final layout, a comparison that cannot fail, which sign-off refuses. The
  top's ``[frozen]`` table held its ports, pins, pin order and outline to
  release 1.1's interface extract, as at release 1.2.1. Release 1.3 asked
  for a table against the base top instead; that requirement was wrong, and
  release 1.3.1 corrected it.

.. list-table::
   :header-rows: 1
   :widths: 18 9 45 28

   * - cell
     - master
     - inputs
     - output
   * - ``spare_c5_inv_0``
     - INVx2
     - ``net1017`` (inverted ``BALANCE`` write at P3)
     - ``eco_balance_write``
   * - ``spare_c5_aoi22_0``
     - AOI22x1
     - ``eco_balance_write``, ``_01742_`` (inverted data bit 1 at P3), ``net1017``, line register QN
     - ``eco_line_next``
   * - ``spare_c5_and2_0``
     - AND2x2
     - ``net939`` (inverted reset), ``eco_line_next``
     - ``eco_line_d``
   * - ``spare_c5_flop_0``
     - SDFHx1
     - D ``eco_line_d``, clock ``clknet_leaf_35_core_clk`` (was ``_03640_``), scan input and enable unchanged
     - QN ``scan_spare_c5_flop_0`` (inverted line, and the chain)
   * - ``spare_c5_nor2_0``
     - NOR2x1
     - ``_03222_`` (inverted enable), line register QN
     - ``eco_line_enabled``
   * - ``spare_c5_or2_0``
     - OR2x2
     - ``_12876_`` (release 1.2.1 step due), ``eco_line_enabled``
     - ``eco_step_due``, to the D of ``u_balancer.p4_step``
   * - ``spare_c5_inv_1``
     - INVx2
     - ``_12878_`` (line start of the slot in P1)
     - ``eco_line_start_n``
   * - ``spare_c5_nor2_1``
     - NOR2x1
     - ``_03218_`` (inverted pixel valid in P1), ``eco_line_start_n``
     - ``eco_line_start_pixel``
   * - ``spare_c5_nand2_0``
     - NAND2x1
     - ``_03138_`` (inverted count step), on both inputs
     - ``eco_count_step``
   * - ``spare_c5_oai22_0``
     - OAI22x1
     - ``eco_count_step``, ``spare_c5_low``, line register QN, ``eco_line_start_pixel``
     - ``eco_count_step_allowed_n``, to ``_13497_`` A (was ``_03138_``)

.. image:: images/mpa_ink_eco.png
   :width: 420
   :alt: The ECO's used spare cells and routed nets in the partition's east half

The picture (``make ink-eco-picture``, run ink-28) shows the used spare
cells and the 21 routed nets over the partition's east half: the pixel-valid
and line-start nets come down from the unpacker between the mask macros to
``c5``, whose outputs reach the balancer's step control to the east.

The spare flop became the line register. It has no reset pin and only QN,
so it stored the next line value, the AND with the inverted reset cleared
it, and the gates read QN as the inverted value. Its clock pin moved 6.7 um
from the factor table's row 16 gate, which a ``BALANCE`` write does not
open, to the free-running leaf of the other ``BALANCE`` registers. It stayed
in scan chain 1 at its place, with its scan input and enable unchanged.

Spare cells left after release 1.3, in release 1.2.1's layout:

=======  ==========================================  =====  =====
cluster  left                                        gates  flops
=======  ==========================================  =====  =====
c0-c4    all                                         13     1
c5       NAND2, XOR2, MAJ, BUFx4 (tie kept)          4      0
c6-c8    all                                         13     1
=======  ==========================================  =====  =====

What is estimated
-----------------

* Every SRAM timing arc, in the block's Liberty views and in its sign-off,
  rests on a single typical SRAM Liberty view with a 10% derate. The SS and FF
  views are therefore estimates on every path through a mask or coverage
  macro.
* The macro powers used for the IR analysis (3.0 mW per ``fakeram_256x64``,
  1.5 mW per ``fakeregfile_64x64``) are planning figures.
* The power figures and the drops (section Supply) rest on those macro
  powers and on the sustained workload's activity, so they are estimates.
