Specification of the mask allocator
===================================

The mask allocator takes the halftoned pixel stream of eight inks and assigns
every drop of every ink to one of eight passes, the head rows of the press that
print the same ink over one another. For each drop it reads a stochastic rank
from a mask tile and compares it with seven pass boundaries. The passes are
then thinned to the total-ink limit of the region and aligned to the nozzle
offsets of their head rows.

The block is built in ASAP7 as eight identical hardened partitions, one per
ink (``mpa_ink``), and a top level (``mpa_top``). The top holds the ingress
port, the configuration decoder, the mask-load port and router, the
area-coverage limiter and the egress credit counters. From release 1.5 the
same top is also built as a rectangle, ``mpa_wide``, for a chip whose
serializer runs along the block's south side (section Wide-outline top of
release 1.5). What can be seen at the ports and in the registers is
defined in *Interface of the mask allocator*. This document is the plan that
the RTL, the floorplan and the constraints follow.

Function and throughput
-----------------------

One ingress beat carries 16 pixels of each of the eight inks, 2 bits a pixel
(256 bits), with a region tag. Each partition processes its ink's 32 bits of
every beat in one ``core_clk`` cycle, and the eight partitions advance in
lockstep. The partitions never stall. Flow control is done once, at the
ingress, from the egress credits.

Release 1.4 runs the core clock at 1.1507 GHz, where the block moves
16 x 1.1507 x 10\ :sup:`9` = 18.4 Gpixel/s per ink (16.97 Gpixel/s at the
1.0604 GHz of releases 1.0 to 1.3). The press needs 16.67 Gpixel/s per ink:

* A web of 1.6 m at 2,400 dpi is 151,181 pixels, or 9,449 beats a line.
* At 70 m/min and 2,400 dpi the press prints 110,236 lines a second.
* 151,181 x 110,236 = 16.67 x 10\ :sup:`9` pixels a second.

With the blank margin that the upstream adds at every line end
(``NOZZLE_OFFSET_MAX`` pixels, two beats at the planned 32) a line takes 9,451
slots. The core clock gives 10,438 slots per line time, so the line uses 90.5%
of them. The remaining 987 slots a line are left for configuration beats and
for gaps in the egress credits. The same web can run at up to 76 m/min, where
a line time holds 9,614 slots and the line uses 98.3% of them.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

============  ============  ====================  ==================================
clock         port, edge    period                used by
============  ============  ====================  ==================================
``core_clk``  notch corner  869 ps (1.1507 GHz)   every partition, the top datapath
``fab_clk``   west          1,250 ps (800 MHz)    write side of the mask-load FIFO
============  ============  ====================  ==================================

The two clocks are asynchronous to each other. In scan shift both run at 10 ns.
Releases 1.0 to 1.3 ran ``core_clk`` at 943 ps (1.0604 GHz).

Reset structure
~~~~~~~~~~~~~~~

``core_rst_n`` and ``fab_rst_n`` are asynchronous and active low. ASAP7 has no
scan flop with an asynchronous reset, so every register other than the
synchronizers uses a synchronous reset. The resets reach the registers as
follows:

* ``core_rst_n`` is synchronized into both domains, and ``fab_rst_n`` into the
  fabric domain alone, by the wrapper ``mpa_sync``. The synchronizer asserts
  asynchronously and releases through its two stages. The fabric reset does
  not reach the core domain.
* Each synchronizer output passes two ordinary flops in the destination domain
  before any register uses it as a synchronous reset. An asynchronous assertion
  can arrive at any point of a cycle, so without these flops it would reach the
  synchronous-reset registers of a running domain as a race (this could lose a
  mask credit or make ``ml_tready`` metastable). With them, assertion is
  synchronous too.
* The core reset then reaches every core register through one more stage. In a
  partition that stage is the ``rst_n`` port register. In the top it is a
  register fed, like the partitions' ``rst_n`` ports, from the second ordinary
  flop, and replicated by area. Every core register
  therefore enters and leaves reset on the same edge, in the top and in all
  eight partitions. Assertion clears them at the fourth ``core_clk`` edge after
  ``core_rst_n`` falls.
* While its domain is in reset, every clock gate in front of registers with a
  reset is forced open so that those registers see the reset. The force is
  taken from the same reset stage as the registers behind the gate. The
  storage rows of the mask-load FIFO have no reset, and their gates open only
  for a push, because the read side runs on through a fabric reset, and for a
  core edge or two into a core reset, and can still pop their entries.

``core_rst_n`` clears the core domain and both sides of the mask-load FIFO: the
write pointer through its synchronizer in the fabric domain, the read pointer,
the router and the partitions' write queues with the rest of the core.
``fab_rst_n`` clears only ``ml_tready`` and the write side's packet-start flag,
so the next beat taken starts a packet. Both FIFO pointers, the router and the
write queues run on, every beat that the port has taken reaches its tile, and
pixel traffic goes on. No port accepts a transfer while the logic behind it is
in reset (``in_ready`` and ``ml_tready`` are low, and egress credits are
ignored). The outcome of each reset is given in *Interface of the mask
allocator*, section Resets.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

The minimum length of either reset, alone or with the other, is 10 ns. We
require the reset to be held until its assertion has reached every register
that it clears, so that no register depends on a synchronizer stretching a short
pulse. For the bound every stage is counted as a full cycle of its clock,
including the synchronizer stages (although the synchronizer asserts
asynchronously) and the clock-gate latch (although it opens in the low phase
before the clearing edge):

======================================  ==============  ==============
stage                                   ``core_clk``    ``fab_clk``
======================================  ==============  ==============
synchronizer, two stages                2               2
ordinary flops after the synchronizer   2               2
reset pipeline stage                    1               1
clock-gate latch                        1               1
clearing edge                           1               1
total edges after the fall              7               7
time, 7 periods                         6.08 ns         8.75 ns
======================================  ==============  ==============

The first edge comes within one period of the fall, so seven edges take at
most seven periods. The fabric domain has no pipeline stage of its own, but we
count one to keep both columns alike. The slower domain sets the bound at 8.75 ns, and 10 ns
(eight ``fab_clk`` cycles, over eleven ``core_clk`` cycles) leaves one
``fab_clk`` cycle of margin. The core reset's two synchronizers run in
parallel, so the same length covers both.

Modes
~~~~~

=========  ================  =============  ===========================
mode       clock periods     ``scan_en``,   resets
                             ``test_mode``
=========  ================  =============  ===========================
``func``   869 and 1,250 ps  0 and 0        functional
``shift``  10 ns both        1 and 1        held inactive (high)
=========  ================  =============  ===========================

Every clock gate is an ICG cell behind the wrapper ``mpa_clock_gate``, with its
test enable driven by ``scan_en | test_mode``.

Pipeline and latency
--------------------

A slot is one ``core_clk`` cycle at the ingress. The partitions never stall, so
a slot keeps its place from the ingress to the egress.

=====  =============  ======================================================
stage  where          register at the end of the stage
=====  =============  ======================================================
T1     top, north     ingress port register (``in_*``)
T2     top, hub       configuration decode and distribution, ``px_next``
P1     partition      port register (``px_*``, ``cfg_*``), SRAM address
P2     partition      mask read, bank select, rank register (128 bits),
                      ``cov_value`` port register
P3     partition      rank compare, pass index (16 x 3 bits) and drop level
P4     partition      thinning, per-pass drop vectors
P5     partition      nozzle-offset alignment
P6     partition      egress port register (``eg_*``)
=====  =============  ======================================================

Both latency figures count the registers on the path, port registers
included:

* Ingress to egress. A beat accepted at edge 0 passes T1, T2 and P1 to P6,
  eight registers, and is on ``egN_data`` after edge 7. The serializer samples
  it at edge 8, so the latency is 8 cycles against a limit of 9. It is counted
  per beat on a pass with offset 0, because the nozzle offset is a configured
  alignment on top of the latency. The spare cycle is kept for an egress
  retiming stage in the top, added to every ink alike if the far partitions
  cannot meet the egress budget with the top's egress drivers (section Speed
  grade of release 1.4).
* Cross-ink loop. The path from a partition's coverage to the factor applied
  passes seven registers: the ``cov_value`` port register, the top's capture,
  the eight-ink sum, the factor, the top's output register, the partition's
  ``thin_*`` port register and the P4 register of a later beat of the same
  region, which reads the new factor through the bypass of the factor table.
  That is 7 cycles against a limit of 8, the same for every ink whatever its
  distance from the limiter.

The SRAMs must capture a beat's address at the edge at which P1 captures the
beat. T2 therefore also registers ``px_next``, the flag that the slot behind is
a pixel beat, formed from the ingress handshake. The partition drives the mask
read enable and the position step from its own port register, and a slot
without a pixel beat reads nothing.

A configuration beat takes a slot and travels down the pipeline as a bubble
that carries ``cfg_addr`` and ``cfg_data``. Each stage writes its own registers
as the slot passes (position and tile at P1, boundaries at P3, factor and
balancer settings at P4, offsets at P5), so a write takes effect exactly
between the beats around it. When the port register holds a ``POSITION`` or
``TILE`` write, the SRAM address and the next position are formed from the
written value, so a pixel beat in the next slot already reads the new address.

The top's testbench prints ``FIGURE ink_pixels_per_cycle``,
``FIGURE latency_cycles`` and ``FIGURE loop_cycles`` from the sustained
workload. The goals are at least 16, at most 9 and at most 8. The plan gives
16, 8 and 7, and the reference model's counts must be met exactly.

Partition units
---------------

The exact rules are given in *Interface of the mask allocator*, section Pixel
processing in a partition. In outline:

* Ingress unpacker. It takes the ink's 32 bits and the 6-bit region, applies
  configuration writes and keeps the position (beat in line, line) of the next
  pixel beat, from which the mask word address is formed.
* Mask reader. The 512 x 128-bit tile sits in four ``fakeram_256x64`` macros.
  A read takes both halves of one bank and selects the bank ahead of the rank
  register (see Memories below).
* Mask write queue. Mask writes arrive from the top as 64-bit halves
  (``mw_*``) under credits (``mw_credit``). The queue pairs the low and the
  high half of a word and writes both macros of the bank in one cycle in which
  that bank is not read, so a pixel beat reads a whole old or a whole new word.
  A read always wins. Consecutive beats of a line alternate banks, so on lines
  of two beats or more a write waits at most three cycles, at a line end. With
  ``LINE_BEATS`` 0 every pixel beat reads bank 0, and a write to bank 0 waits
  for a slot without a pixel beat. A newer low half replaces a waiting
  one, and a high half without its low half is dropped. Either returns its
  credit, so an unpaired half (a fabric reset after a low half, or a packet of
  odd length) never holds a credit for good.
* Rank-compare array. 112 comparators (16 pixels x 7 boundaries) of the 8-bit
  rank against 9-bit boundaries (0 to 256). The pass is the number of
  boundaries at or below the rank, which is defined for boundaries in any
  order. A boundary at 256 empties the passes above it.
* Density balancer. It keeps the coverage counts (64 regions x 8 passes x
  16 bits) in two ``fakeregfile_64x64`` macros and updates them by one
  read-modify-write per beat, with a bypass for back-to-back beats of one
  region. It adds the drop levels per pass before thinning. When any of the
  region's counts has bit 15 set, all eight are written back halved, so they
  never wrap and keep their ratios. A 64-bit region-valid vector, cleared by
  reset, makes an unwritten region read as zero. The balancer steps the seven
  boundaries toward equal pass loading. A boundary moves only while it is at
  least two from the neighbour that it moves toward, as the boundaries stood
  before the step, so two boundaries that close on one pass in the same step
  can meet. No step is taken while the configured boundaries are out of
  order, so a step always narrows the heavier of the two passes that the
  boundary separates. With ``BALANCE.line`` set, a step
  waits in the count register until the slot four behind its beat, which
  is then in the port register, and is taken only if that slot is a line
  start, so the boundaries change only between lines.
* Pass packer. It thins each drop by the factor of the beat's own region, read
  from a 64-entry factor table that the limiter's returns write (write-through
  bypass, cleared to no thinning by reset). A drop is kept when the bit-reversed
  low nibble of its rank is below the factor, which thins passes of equal width
  by the same share. The packer then delays each pass by its nozzle offset.
  Offset writes act from the next line start, where the delay lines are
  cleared.

For every pixel beat the partition sends ``cov_value``, the sum of the beat's
16 drop levels before thinning. This figure measures the ink that the beat
carries. The halved counts serve the balancer only.

Top units
---------

* Ingress port and flow control. ``in_ready`` is registered and is high in a
  cycle exactly when, outside reset, every ink holds at least one egress credit
  after the edge that starts the cycle, which covers the beat that may be
  accepted at its end.
  Credits are counted per ink (``EG_CREDITS``, 16). The count never exceeds
  ``EG_CREDITS``, and credits are ignored while the core domain is in reset.
* Configuration decoder. It decodes configuration beats into writes to the
  limiter's table and to one or more partitions.
* Mask-load port and router. The AXI4-Stream port runs on ``fab_clk`` into an
  8-entry FIFO (``ML_FIFO_DEPTH``). Each entry carries first-beat, last,
  destination ink and data, so the core side restarts the tile address at every
  packet. Both pointers, the router and the write queues are cleared by the
  core reset alone. Either reset clears ``ml_tready``, which stays low until
  both domains are out of reset, and makes the next beat a packet start. A
  fabric reset alone therefore keeps every beat already taken, and the
  master's restarted packet starts again at word 0. After a core reset the
  router drops entries until the start of a packet. The router sends halves
  to a partition under that ink's ``MASK_CREDITS`` (4). Each partition has write registers of its own
  (``mw_addr``, ``mw_data``), loaded only with a half sent to it, so that
  the runs to the other partitions do not switch.
* Area-coverage limiter. It sums the eight ``cov_value`` of a beat, compares
  the total with the region's limit (64-entry table) and returns a factor per
  ink with the region it belongs to. From release 1.1 a region whose limit is
  not 0 keeps a factor of at least 1 (*Interface of the mask allocator*,
  section Coverage and the limiter).

Mask load to pixel read
-----------------------

The interface states that a loaded word is read by every pixel beat accepted
40 or more ``core_clk`` cycles after the handshake of its high half, on lines of
two beats or more in every partition. We derive the bound for the slowest case, with the FIFO full
and every ink's mask-write credits in use. Edges are ``core_clk`` edges unless
they are named ``fab_clk``.

* Halves ahead. The port takes a beat only while the FIFO, as the read pointer
  last synchronized shows it, has room. With ``ML_FIFO_DEPTH`` 8 the high half
  has at most seven entries ahead of it in the FIFO and one in the router's
  head entry. Its own write pointer reaches the core within three edges (two
  synchronizer stages, one more where it meets a sampling edge), before eight
  halves can have been sent, so the crossing adds nothing.
* The handshake. The room that the half takes was made by the pop of the entry
  eight ahead of it, no earlier than the edge at which the router sent the
  ninth half ahead (edge ``S``). The pop reaches the port through the read pointer's two
  synchronizer stages and the ``ml_tready`` register, so the handshake comes
  at least three ``fab_clk`` cycles after edge ``S``: 3.75 ns, or 4.3 cycles
  of 0.869 ns.
* The credit loop. A half sent at edge ``r`` is in the partition's port
  register at ``r + 1``, completes its word at ``r + 2``, and the word can be
  written from ``r + 3``. With lines of two beats or more in its partition it
  waits at most three cycles, to ``r + 6``. The queue's credit counter, the ``mw_credit`` register,
  the router's credit register and its count take the credit back, and a half
  can use it four edges after the write. With four credits an ink sends at
  least four halves in every 8 + 3 = 11 cycles.
* The pixel read. A beat accepted at edge ``s`` reads its word from the macros
  at edge ``s + 2``, so every beat accepted from one edge before the write on
  reads the new word.

In the slowest case the ink's four credits were spent at edges ``S - 3`` to
``S``:

=============================================  ========================
event                                          edge, at the latest
=============================================  ========================
first four halves ahead sent                   ``S + 8`` to ``S + 11``
next four halves ahead sent                    ``S + 19`` to ``S + 22``
high half sent                                 ``S + 30``
word written                                   ``S + 36``
pixel beats accepted from here on read it      ``S + 35``
=============================================  ========================

Less the 4.3 cycles from edge ``S`` to the handshake, that is 30.7 cycles. We
state 40, which leaves margin over the derivation. The figure is derived, not
measured. A steady load keeps the FIFO full in this case, because the port
fills it at one beat per 1.25 ns and the router, once credits limit it, drains
it at no more than four halves per 8 x 0.869 = 7.0 ns.

With lines of one beat (``LINE_BEATS`` 0) in any partition, a write to bank 0
there waits for a slot without a pixel beat, which pixel beats at full rate
never leave. While it waits, that ink's mask-write credits stay spent and the
router's head holds the ink's next half. The router serves the halves in
arrival order, so no load behind a write waiting there has a bound, whichever
ink it writes and whatever that ink's lines are. The waiting writes complete
once the pixel beats pause.

Memories
--------

The SRAM release withdraws the 256 x 128 single-port shape, so the mask tile is
rebanked. The reasons and the check are described in *Rebanking of the mask
tile*.

=================  =====================  =====  ===================  ==========
memory             macro                  count  footprint            IR power
=================  =====================  =====  ===================  ==========
mask tile          ``fakeram_256x64``     4      16.72 x 42 um,       3.0 mW
                                                 702.24 um2
coverage counts    ``fakeregfile_64x64``  2      8.36 x 28 um,        1.5 mW
                                                 234.08 um2
=================  =====================  =====  ===================  ==========

* A partition holds 4 x 702.24 + 2 x 234.08 = 3,277 um2 of macros, and the
  block holds 48 macros.
* In the mask tile the bank is bit 0 of the word address, and each bank is a
  low half (bits 63:0, pixels 0 to 7) and a high half (bits 127:64, pixels 8
  to 15). A read enables
  both halves of one bank. A 2:1 bank mux sits ahead of the rank register, so
  the read stays single-cycle with no added stage. Consecutive beats of a line
  alternate banks.
* Of the coverage macros, one holds passes 0 to 3 and the other passes 4 to 7,
  addressed by region. Both are 1R1W. The kit's model of
  ``fakeregfile_64x64`` has the wrong ports, so we write our own 1R1W model.
* Every macro sits behind a wrapper (``mpa_mask_ram``, ``mpa_cov_ram``).
* The SRAM Liberty is a single typical view, so every SRAM timing figure is an
  estimate. Those instances get a 10% derate.

Sizing parameter
----------------

``NOZZLE_OFFSET_MAX`` is the largest nozzle offset in pixels. It sets the depth
of the packer's delay lines and the width of its shifters, and so most of the
partition's register count. It is planned at 32 and accepted from 16 to 48,
with 16 pixels per cycle in every case. The first synthesis gave 10,876,
11,924 and 12,420 cells at 16, 32 and 48, so we set it to 48, the value nearest
the planned 24,000 cells. The range cannot reach the estimate, and the outline
follows the real count instead (see the run record "Partition size and the
nozzle-offset range").

Ports
-----

Top (``mpa_top``), with each group's edge in the L and in the wide outline
(``mpa_wide``, section Wide-outline top of release 1.5):

==================  ===========================================  ============  ======================
interface           ports                                        edge, L       edge, ``mpa_wide``
==================  ===========================================  ============  ======================
ingress             ``in_valid``, ``in_ready``, ``in_cfg``,      north         north, each ink's
                    ``in_region[5:0]``, ``in_data[255:0]``                     slice over its column
mask load           ``ml_tvalid``, ``ml_tready``, ``ml_tlast``,  west          west
                    ``ml_tdest[2:0]``, ``ml_tdata[63:0]``
egress, inks 0-3    ``egN_valid``, ``egN_data[255:0]``,          notch north   south, under column N
                    ``egN_credit``
egress, inks 4-7    the same                                     notch west    south, under column
                                                                               N - 4
core clock          ``core_clk``                                 notch corner  south, middle
fabric clock        ``fab_clk``                                  west          west
resets              ``core_rst_n``, ``fab_rst_n``                west          west
test control        ``scan_en``, ``test_mode``                   west          west
partition chains    ``scan_in[15:0]``, ``scan_out[15:0]``        west          north, over the
                                                                               partition's column
top's core chains   ``scan_in[17:16]``, ``scan_out[17:16]``      west          north, at the ends
fabric chain        ``scan_in[18]``, ``scan_out[18]``            west          west
==================  ===========================================  ============  ======================

Partition (``mpa_ink``):

=================  ======================================================  ======
interface          ports                                                   edge
=================  ======================================================  ======
pixels             ``px_valid``, ``px_next``, ``px_region[5:0]``,          north
                   ``px_data[31:0]``
configuration      ``cfg_valid``, ``cfg_addr``, ``cfg_data``               north
mask write         ``mw_valid``, ``mw_addr[9:0]``, ``mw_data[63:0]``,      north
                   ``mw_credit``
limiter            ``cov_valid``, ``cov_value``, ``thin_valid``,           north
                   ``thin_region[5:0]``, ``thin_factor``
egress             ``eg_valid``, ``eg_data[255:0]``                        south
clock, reset       ``core_clk``, ``rst_n``                                 north
test               ``scan_en``, ``test_mode``, ``scan_in[1:0]``,           north
                   ``scan_out[1:0]``
=================  ======================================================  ======

Every partition input is captured by a port register, and every partition
output is driven by one.

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

The first estimate, to be replaced from the first synthesis, is 24,000 cells
at about 0.13 um2 each:

* The standard cells take 24,000 x 0.13 = 3,120 um2 (estimate).
* At 52% utilization they need 3,120 / 0.52 = 6,000 um2.
* With 3,277 um2 of macros the partition needs about 9,300 um2.

We take 66.15 um of height, which is 245 rows of 0.27 um, and 2,593 sites of
0.054 um, 140.02 um. That is 9,262 um2, of which 5,985 um2 are free of macros,
for 52.1% with the estimated cells. Utilization is standard-cell area (fill and
decap aside) over core area less the macros' footprint, on the final layout,
and must be within one point of 52%. The outline is resized in whole rows and
sites once synthesis gives the cell area.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen at the commit named in the README. The outline that 52%
utilization gives, measured on the routed layouts of runs ink-14 and top-22:

=====================  ==============================  ==================
item                   size                            area
=====================  ==============================  ==================
partition              114.264 x 66.15 um              7,558.6 um2
                       (2,116 sites by 245 rows)
top bounding box       250.992 x 471.96 um             118,458 um2
serializer notch       119.664 x 235.98 um             28,238 um2
top die (the L)        bounding box less the notch     90,220 um2
=====================  ==============================  ==================

Outline at release 1.0.1
~~~~~~~~~~~~~~~~~~~~~~~~

The rows of both levels are kept off the south and north edges, because the
kit's cells and the rails and via stacks on a row at an edge reach up to 27 nm
past it. In the partition the rows stand one M1 track (36 nm) inside both
edges, which makes the die 72 nm taller, and it loses two sites of width to
stay within the locked area. The top's rows start two rows above the south
edge. The top follows the partition's width:

=====================  ==============================  ==================
item                   size                            area
=====================  ==============================  ==================
partition              114.156 x 66.222 um             7,559.6 um2
                       (2,114 sites by 245 rows,
                       core 114.156 x 66.15 um)
top bounding box       250.56 x 471.96 um              118,254 um2
serializer notch       119.232 x 235.98 um             28,136 um2
top die (the L)        bounding box less the notch     90,118 um2
=====================  ==============================  ==================

Utilization counts every standard cell, taps and end caps included, and the
partition stands at 51.36% placed and 52.36% final (run ink-21).

.. image:: images/mpa_ink.png
   :width: 480
   :alt: Routed partition: mask macros in facing pairs along the north edge

The picture is the routed partition of run ink-21, drawn by
``make ink-readme-picture``: the four mask macros along the north edge in two
facing pairs, the coverage register files at the east end, and the egress
register along the south edge.

At RTL freeze the partition's utilization, taps left out, was 51.09% placed
and 52.87% final (run ink-15). Every channel
between partitions is 11.88 um, the 12 um of the plan rounded down to the
placement grid. The planning figures below assumed the estimated partition and
a 20 um channel between the columns, which the 12 um limit does not allow: the
column channel is 11.88 um like the others, and the egress of inks 0 to 2
drops over the rows below on M7 instead of using it.

Block outline
~~~~~~~~~~~~~

The block is an L around the head-data serializer, which takes the south-east
quarter of the bounding box. All partitions are the same hardened block, laid
out as wide rows, three to a quadrant::

     +--------------+--------------+   north edge: in_* over the hub
     | hub          | ink 0        |   west edge: ml_*, fab_clk, resets, test
     | ink 3        | ink 1        |
     | ink 4        | ink 2        |
     +--------------+==============+   notch north edge: eg0 to eg3
     | ink 5        ||                 notch west edge: eg4 to eg7
     | ink 6        ||  serializer
     | ink 7        ||
     +--------------+

Inks 0 to 3 stand in R0 and inks 4 to 7 are mirrored about their vertical axis
(MY). A mirrored partition's egress pins lie at the east end of its south edge,
16 um nearer the notch west edge. Inks 4 and 5 reach the notch edge near the
top of their stretch of it, so mirrored, the bits with the longest run along
the channel also take the ports nearest the channel. Inks 0 to 2 keep R0 so
that every egress pin stands over its own notch ports, and ink 3 keeps R0
because its notch ports on the north edge run in the partition's own order,
which a mirrored partition would reverse. A mirrored partition stands 0.108 um
(two sites) east of the column edge, because the partition is not a whole
number of M5 pitches wide and its pins must stay on the top's tracks.

The hub row is a partition's size and holds the top logic: the ingress
registers under the north edge, the mask-load FIFO beside the west edge, the
decoder and the limiter. The egress credit counters and their port registers
sit at the notch.

The channels are sized by the egress wires they carry:

* 12 um under each row of the south-west arm (inks 5, 6 and 7), each carrying
  one ink's 258 egress wires east to the notch west edge
* 20 um between the two columns of the north half, carrying the egress of
  inks 3 and 4 down to the notch corner (two inks at 10 um each)
* 10 um between the other rows and along both notch edges
* 5 um outer margins

Width, west to east: 5 + 140 + 20 + 140 + 5 = 310 um. The south-west arm is
5 + 140 + 10 = 155 um wide up to the notch, so the notch north edge is
310 - 155 = 155 um long.

Height, north to south, on the first estimate of the partition:

====================================  ============  ========
part                                  sum           um
====================================  ============  ========
north margin                          5             5.00
hub, inks 3 and 4 (or inks 0 to 2)    3 x 66.15     198.45
two channels between them             2 x 10        20.00
channel under ink 4, or along the     10            10.00
notch north edge
inks 5, 6 and 7                       3 x 66.15     198.45
channels under them                   3 x 12        36.00
south margin                          5             5.00
total                                               472.90
====================================  ============  ========

We plan the bounding box at about 310 x 510 um. The 37 um over the sum is kept
as reserve for the partition outline, about 6 um a row, until the first
synthesis fixes it. With the reserve spread over the rows the notch is the
south-east quarter, about 155 x 255 um.

Egress pins at the notch
~~~~~~~~~~~~~~~~~~~~~~~~

Each notch edge carries four inks of 258 pins (``egN_valid``,
``egN_data[255:0]``, ``egN_credit``), 4 x 258 = 1,032 pins, on two layers:

==================  ========  ============  ================  ==================
edge                length    layers        pins per layer    pitch per pin
==================  ========  ============  ================  ==================
notch north edge    155 um    M5, M7        516               0.30 um
notch west edge     255 um    M4, M6        516               0.49 um
==================  ========  ============  ================  ==================

The north edge has about six M5 tracks (0.048 um) or five M7 tracks (0.064 um)
per pin. In the north-east arm the egress of inks 0, 1 and 2 drops on M7 over
the rows below into the notch north edge. In the south-west arm it runs east in
the channel under each row. Inks 3 and 4 come down the channel between the
columns to the notch corner. Pin pitch and channel load are checked by global
route of the top on the first floorplan.

The top's die is the bounding box, with a placement and routing blockage over
the notch. The notch-edge pins therefore lie inside the die, on the blockage's
edge.

Partition floorplan
~~~~~~~~~~~~~~~~~~~

* The four mask macros stand along the north edge in two facing pairs. The
  ``fakeram_256x64`` pins are all on its left edge (M4), so one macro of each
  pair is mirrored (MY) to face the other across a logic column. The low halves
  of both banks face one column and the high halves the other, so each column
  forms the bank mux and eight ranks locally.
* The compare array and the packer sit below the macros, in the 24 um between
  the macros' 42 um and the south edge.
* The egress port register runs along the south edge, next to its 258 pins.
* The coverage macros and the balancer sit at the east end.
* The input pins (pixels, configuration, mask write, limiter, clock, reset and
  test) are on the north edge between the mask macros and the coverage macros,
  next to their port registers.

The macros block M1 to M4, so M5 and M6 route over them.

Clock tree
----------

``core_clk`` enters at the notch corner, the middle of the L. The top builds a
balanced trunk to the eight partition clock pins and to the hub, allowing for
the partitions' own insertion delay, so the partition registers and the top's
registers see the clock together. Skew across the hierarchy, measured flat, is
at most 100 ps.

The egress of inks 0 to 2 drops on M7 from the partition's south edge to the
notch's north edge, with one driver under the partition pin and no room for a
hold cell. A partition whose drop is shorter than 20 um is clocked through one
more buffer beside its clock pin, about 20 ps at SS and 10 ps at FF, so that
its outputs meet the port's hold budget at FF. Only ink 2, 9.9 um over the
notch edge, has such a drop. The longer drops of inks 0 and 1 need the time
for setup at SS and keep the balanced clock. Sign-off also holds the top's registers on port paths close to
the mean arrival (5% of the period).

``fab_clk`` enters on the west edge and only drives the write side of the
mask-load FIFO beside it, so its tree is local.

Power grid
----------

* Partitions have supply straps on M5 and M6, with their supply pins on M6.
  The M5 straps connect to the macros' M4 supply rails. They stand every
  3.6 um, so that no rail end in the 10 um rows between the macros lies over
  2.4 um from one; at 5.4 um one end lay 4.3 um away and two clock buffers
  there dropped 0.70 % against the partition's 0.6 % (run ink-17).
* The top's grid is M8 and M9 over vertical M7 straps, a pair about every
  10 um, taking about 13% of M7. The M7 straps cross every M6 supply pin of
  every partition, wherever the partition is placed.
* M8 and M9 have the resistance of M7 (0.4 ohm a square), so both carry one
  strap of each net every 6 um, 1.9 um wide, about two thirds of each layer.
  Straps of 1 um or more need 1 um between them, and 1.9 um leaves 1.1 um.
  With 2.0 um every 10 um the top dropped 2.224% at TT (top-41), which comes
  to about 2.7% at SS, over the top's 2.4%. Each supply bump lands on a
  16 um pad that covers two or three M9 straps of its net. The bump plan and
  its feed points are given in *Integration of the mask allocator*, section
  Supply.
* M6 and M8 are both horizontal. Without the M7 straps an M8 pattern would land
  on VDD in one partition and on VSS or a gap in the next, because the
  partitions' offsets in the top are not a multiple of its pitch.
* The 3% static IR limit is shared, because the drops of the two levels add:
  0.6% inside a partition from its M6 pins, and 2.4% in the top from the
  bump feed points to the partition pins. The first split was 1.0% and 2.0%,
  and it moved at RTL freeze once the signed-off partition measured 0.394%.
  Macros count 3.0 mW (``fakeram_256x64``) and
  1.5 mW (``fakeregfile_64x64``) each.

Routing layers and cells
------------------------

=============  ==============  ==================  ============  ===========
level          signal layers   supply              cell ceiling  SLVT
=============  ==============  ==================  ============  ===========
``mpa_ink``    M1 to M6        M5, M6              48,000        at most 32%
``mpa_top``    M1 to M7        M7 straps, M8, M9   30,000        at most 32%
``mpa_wide``   M1 to M7        M7 straps, M8, M9   30,000        at most 32%
=============  ==============  ==================  ============  ===========

The cell ceilings are twice the estimates (24,000 and 15,000 cells).

Timing
------

Setup is checked at SS, 0.63 V, 100 C, and hold at SS and at FF. Extracted
parasitics are used throughout.

==========================  ==================================================
item                        value
==========================  ==================================================
``core_clk`` period         869 ps (func), 10 ns (shift)
``fab_clk`` period          1,250 ps (func), 10 ns (shift)
uncertainty                 28 ps setup, 8 ps hold
on-chip variation           5% derate, early and late, on cells and nets
SRAM instances              10% derate (typical-only Liberty)
crossings                   ``set_max_delay`` of at most 869 ps, no hold check
==========================  ==================================================

Top port budgets
~~~~~~~~~~~~~~~~

Budgets are counted from the mean clock arrival at the registers. Every
``-min`` is 0.

====================================  =========  ==========  ==========
ports                                 clock      func        shift
====================================  =========  ==========  ==========
``in_*`` (in and out)                 core_clk   380 ps      3.0 ns
``eg*`` (out and in)                  core_clk   330 ps      3.0 ns
``ml_*`` (in and out)                 fab_clk    625 ps      3.0 ns
``scan_*``, ``test_mode``             core_clk   380 ps      3.0 ns
====================================  =========  ==========  ==========

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The partition's budgets follow from the top's floorplan and the core period.
The figures below for clock-to-output and setup are estimates at the slow
corner. Wire is taken at about 0.5 ps/um, buffered on M5 to M7.

========================================  =====  ==========  ==========  ==========
ports                                     dir    func max    shift max   min
========================================  =====  ==========  ==========  ==========
``px_*``, ``cfg_*``, ``mw_valid``,        in     450 ps      3.0 ns      by group
``mw_addr``, ``mw_data``, ``thin_*``,
``rst_n``
``cov_*``, ``mw_credit``                  out    450 ps      3.0 ns      0
``eg_*``                                  out    550 ps      3.0 ns      0
``scan_in``, ``scan_en``, ``test_mode``   in     380 ps      3.0 ns      0
``scan_out``                              out    380 ps      3.0 ns      0
========================================  =====  ==========  ==========  ==========

Inputs from the hub. The farthest pins are those of ink 7, up to about 400 um
of wire from the hub's registers. The top's share of the cycle is:

==============================================  =========
part                                            ps
==============================================  =========
register clock-to-output (estimate)             60
400 um of buffered wire                         200
skew between the two registers, at most         100
5% derate on the above                          15
detours and the fan-out to eight partitions     75
total, the input delay                          450
==============================================  =========

None of these parts depends on the period, so the hub's share stays 450 ps
at 869 ps. That leaves the partition 869 - 28 - 450 = 391 ps from its pin to
its port register, where an input buffer and a setup time (about 100 ps,
estimate) are needed.

Outputs to the hub (``cov_*``, ``mw_credit``). The return path has the same
wire and skew, and it ends in a top register setup of about 30 ps (estimate).
With the 5% derate that is 345 ps, and we keep the budget at 450 ps for the
same detours. The partition has 869 - 28 - 450 = 391 ps for clock-to-output
and its output buffer.

Egress. The partition's egress register drives the top's notch port without
another register, and the serializer takes 330 ps at the port. The farthest
ink is ink 3, up to about 300 um from its south edge down the channel between
the columns to its notch pins:

==============================================  =========
part                                            ps
==============================================  =========
the top's egress budget at the notch            330
300 um of buffered wire                         150
the top's port buffer (estimate)                20
partition registers against the top's mean      50
arrival, half the skew limit
total, the output delay                         550
==============================================  =========

The partition then has 869 - 28 - 550 = 291 ps for the egress register's
clock-to-output and its pin buffer. If a far partition still misses it, the
egress is first closed with the top's egress drivers (section Speed grade of
release 1.4).

The budgets at the two periods:

=========================================  ===================  ===================
what the partition keeps                   at 943 ps            at 869 ps
=========================================  ===================  ===================
input pin to port register                 943 - 28 - 450       869 - 28 - 450
                                           = 465 ps             = 391 ps
``cov_*``, ``mw_credit`` register to pin   943 - 28 - 450       869 - 28 - 450
                                           = 465 ps             = 391 ps
egress register to pin                     943 - 28 - 550       869 - 28 - 550
                                           = 365 ps             = 291 ps
=========================================  ===================  ===================

The input and output delays themselves do not change. Nor do the input
minimums, which are set by group from the top's earliest arrivals
(*Integration of the mask allocator*, section Partition input minimums).
Scan ports are quasi-static in ``func`` and get the top's 380 ps. In
``shift`` every port has 3.0 ns.

Crossings
~~~~~~~~~

The only paths between ``core_clk`` and ``fab_clk`` are:

* the mask-load FIFO's Gray write pointer into ``core_clk`` and Gray read
  pointer into ``fab_clk``, each through an ``mpa_sync``
* the FIFO's data, written on ``fab_clk`` and read on ``core_clk`` only after
  its pointer has passed the synchronizer
* the reset synchronizers, from the asynchronous reset ports: ``core_rst_n``
  into both domains, ``fab_rst_n`` into the fabric domain

Each is bounded by ``set_max_delay -ignore_clock_latency`` of at most 869 ps
with ``set_false_path -hold``, each with its reason written beside it. The
bound keeps a Gray pointer's bits within one destination cycle of each other,
and keeps the FIFO data ahead of the pointer that announces it.

Scan
----

Every register is on a scan chain except the two stages of each synchronizer.
One chain holds one clock domain only, so no lockup latch is needed. The top
has 19 chains:

==========  ===================  ========================================
chains      clock                registers
==========  ===================  ========================================
0 to 15     ``core_clk``         two per partition, 2i and 2i+1 for ink i
16, 17      ``core_clk``         the top's core registers
18          ``fab_clk``          the top's fabric registers
==========  ===================  ========================================

Speed grade of release 1.4
--------------------------

Release 1.4 is a grade at 1.15 GHz for a press of up to 76 m/min.
``core_clk`` runs at 869 ps in ``func``, where releases 1.0 to 1.3 ran it at
943 ps, and the function is release 1.3's. Every other target stays as
specified above and in the sign-off limits, release 1.2's bars on repeaters,
placed cells and hold cells included. Both levels are laid out again from the
RTL in release 1.3's outlines (section Outline at release 1.0.1). The top
keeps its L and notch, and its ports, pins and pin order stay those of
release 1.1's interface extract.

We look for the 74 ps in this order:

* the partition's port budgets, derived again at 869 ps (section Partition
  port budgets)
* VT and sizing on the paths that need them, the layout scripts' own cell
  choices included (SLVT stood at 6.9% in ink-28 and 9.3% in top-35, against
  32%)
* placement and buffering of the long nets
* RTL changes, each with a reason taken from a placed timing report

The path figures below that name no run are estimates, to be confirmed at
placement.

Mask read
~~~~~~~~~

The read is the SRAM's clock-to-output of 218 ps, 240 ps with the 10% derate,
then the 2:1 bank mux into the rank register. Of the 869 - 28 = 841 ps this
leaves about 600 ps for the mux, the wire to the rank register and its setup.
The SRAM figures are estimates (typical-only view).

Coverage read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~~~~

The read-modify-write is the partition's first risk at 869 ps. At 943 ps its
path started at ``p4_region`` and the count register, not at the macro: a
64:1 select of ``region_valid``, the bypass compare, the count select, the
17-bit add and the halving mux into the macros' write data. The coverage
macros' clock is taken two stages above the leaves, and that lead costs 84 to
113 ps of setup at their inputs. The worst end reached +14.8 ps in ink-26a's
setup repair (write data bit 14 of ``u_passes_high``), which is about -59 ps
at 869 ps.

From release 1.4 both selects are formed a stage earlier, at P3, into two
registers:

===============  ===========================================  ==========================================
register         loaded at the end of P3 with                 use in P4
===============  ===========================================  ==========================================
``p4_bypass``    1 when the slot in P4 holds a pixel beat     the count register, which then holds the
                 whose region is the P3 beat's                P4 beat's write, replaces the read
                 (``p4_region`` equal to ``p3_region``)
``p4_held``      ``region_valid[p3_region]``                  the read counts are used, else zeros
===============  ===========================================  ==========================================

After the macro read only the count select, now driven by registers, the
17-bit add and the halving mux remain before the write data. The update stays
one read-modify-write in one cycle: the macro is read at the edge that ends P3
and written at the edge that ends P4. Note that ``p4_held`` misses a region
that the beat in P4 writes for the first time, because ``region_valid`` is set
at the same edge. ``p4_bypass`` is then set and takes precedence, so the
outcome is unchanged.

The macros' clock lead stays, because removing it would give back the hold
cells that it saved. The path is timed on a placed partition before the top
is laid out, and the run record *Partition at 869 ps* gives it before and
after the change.

The top's kept cells and the spare cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The hub's broadcast trunks and the 2,056 egress drivers are chosen by size
  factors that were justified at 943 ps and are set ``dont_touch``, so repair
  cannot change them. Their sizes and VT are derived again at 869 ps before
  placement. Every kind kept at least 92 ps of setup at SS, so the sizes and
  RVT stand (*Top at 869 ps*, section Kept cells at 869 ps (DR-32)).
* The spare latency cycle (8 of 9) stays unspent while the egress closes with
  its drivers. An egress retiming stage would add 8 x 257 = 2,056 flops and
  take the top's placed cells from 17,451 (top-34) to about 19,500, against
  the bar of 18,200. It is taken only after three attempts on the drivers,
  with its cells counted apart from that bar and the reason written.
* The loop's spare cycle (7 of 8) can go to the limiter's eight-ink sum only
  once the model keeps separate feedback distances for the factor and for the
  boundary step. ``BALANCE.line`` holds the step at slot ``s + 4``, while a
  limiter stage would move the factor alone to ``s + 5``.
* The layout flow's own constraint mode (``flow``) gives ``scan_en`` and
  ``test_mode`` the shift budget, an input delay of 3.0 ns and a
  ``set_max_delay`` of 10 ns. Sign-off never times them at the core period
  (they are held in ``func`` and run at 10 ns in ``shift``), and at 380 ps
  repair would spend cells on them.

Power budget
~~~~~~~~~~~~

The goals at 869 ps start from release 1.3's figures (*Release history of the
mask allocator*, section Targets of release 1.3 in full): the partition at
40.544 mW (ink-28), the top's own cells at 3.437 mW like for like, with the
port-driven ingress wire (top-34, whose layout top-35 keeps), and the block
at 327.77 mW (top-35). Only the dynamic part scales by the clock ratio
943 / 869 = 1.085. The macros' stated power, which sign-off adds
(4 x 3.0 + 2 x 1.5 = 15.0 mW a partition), and the leakage do not. On top of
that a quarter of the logic's power is allowed for the grade's VT and sizing.

No power by group is recorded for ink-28 or top-35, so the split takes its
shares from earlier group tables: the leakage from ink-21 (0.79 mW, almost
all in the macros) and top-29 (0.10 mW), and the partition's logic (clock
network, registers, combinational logic, repeaters, hold cells and buffers)
from ink-26a (2.00 mW), whose layout ink-28 keeps (*Costs of release 1.1
before recovery*, section Power by group, and *Partition clock power of
release 1.2*, section Attempts).

=====================================  ==============================  ==============================
step                                   partition (mW)                  top's own cells (mW)
=====================================  ==============================  ==============================
release 1.3                            40.544                          3.437
less stated macro power                15.0                            0
less leakage                           0.79                            0.10
dynamic part                           24.75                           3.34
dynamic part at 869 ps                 24.75 x 1.085 = 26.86           3.34 x 1.085 = 3.62
at 869 ps, as laid out                 26.86 + 15.0 + 0.79 = 42.65     3.62 + 0.10 = 3.72
VT and sizing, a quarter of the logic  2.00 x 1.085 / 4 = 0.54         3.72 / 4 = 0.93
sum                                    43.19                           4.65
goal                                   at most 43.2                    at most 4.66
=====================================  ==============================  ==============================

The block (top run) has a goal of at most 350.3 mW. The goals add up, since
8 x 43.2 + 4.66 = 350.26 mW. The top run leaves out the port-driven ingress
wire (0.020 mW in top-34), so the block's figure stands that much under the
sum of the other two.

Our sums come within 0.01 mW of the partition's and the top's goals, and the
goals stand as written here. The sums rest on release 1.3's totals and on
shares from the layouts of releases 1.1 and 1.2. Top-29 had twice top-34's
repeaters, so its leakage overstates the top's, and the top's sum is on the
low side. Every figure rests on the SRAMs' stated power and typical view, so
all of them are estimates.

The drops scale with the current. At 350.3 mW against 327.77 mW the top's
static IR drop goes from 2.11% (top-35) to about 2.26%, and at 43.2 mW
against 40.544 mW the partition's goes from 0.391% (ink-28) to about 0.42%.
The split of 0.6% and 2.4% within 3% stays. The top's grid is strengthened
only if the drop estimated at placement passes 2.3%.

Wide-outline top of release 1.5
-------------------------------

A second press chip, for narrow-web presses, has its head-data serializer
along the whole south side of the block. For it the same top module
(``mpa_top``) is also built as a rectangle, ``mpa_wide``, around eight copies
of release 1.4's partition with its GDS, LEF, Liberty, pins and input
minimums unchanged. The RTL, the function, the ports, ``core_clk`` at 869 ps
and every target of release 1.4 are the same, and only the outline and the
edges of the top's pins differ. The L top is built and signed off as before.

Wide outline
~~~~~~~~~~~~

The partitions stand in two rows of four columns under a hub strip along the
north edge::

     +-------------------------------------------+   north edge: in_* and the
     | hub strip                                 |   partition chains, by column
     +----------+----------+----------+----------+   west edge, beside the strip:
     | ink 0    | ink 1    | ink 2    | ink 3    |   ml_*, fab_clk, resets, test
     +----------+----------+----------+----------+
     | ink 4    | ink 5    | ink 6    | ink 7    |
     +----------+----------+----------+----------+   south edge: eg0 to eg7, core_clk
                  serializer (on the chip)

Column k holds ink k in the upper row and ink k + 4 in the lower row. Every
partition stands in R0, because its inputs are on its north edge and its
egress on its south edge. The strip holds what the L's hub slot holds: the
ingress registers under their pins, each ink's slice over its column, the
decoder, the router, the limiter, and the mask-load FIFO at the west end.

Columns start on a grid of 0.432 um, which is 8 sites and also 9 M5 tracks,
so the partitions' pins sit on the top's M5 tracks. The columns stand at
x = 5.184, 131.328, 257.472 and 383.616 um. Width, west to east:

===============  ==========================================  ==========
part             rule                                        um
===============  ==========================================  ==========
west margin      5, rounded up to the column grid            5.184
four columns     4 x 114.156                                 456.624
three channels   12 each, rounded down to the column grid    3 x 11.988
east margin      5, rounded up so the die ends on the grid   5.076
total                                                        502.848
===============  ==========================================  ==========

Rows are 0.27 um. The lower row stands at y = 10.26 um, the upper row at
88.29 um, and the strip starts at 164.70 um. Height, south to north:

===============  ==========================================  ==========
part             rule                                        um
===============  ==========================================  ==========
south margin     10, rounded up to a row                     10.26
lower row        one partition                               66.222
row channel      12, rounded down to a row                   11.808
upper row        one partition                               66.222
strip channel    10, rounded up to a row                     10.188
hub strip        7,559.6 / 492.848 = 15.34, rounded up to    15.39
                 57 rows
north margin     5, rounded up to a row                      5.13
total                                                        185.22
===============  ==========================================  ==========

* The south margin holds the lower row's egress drivers and pins, and the
  row channel the upper row's drivers.
* The strip keeps the area of the L's hub slot, one partition
  (114.156 x 66.222 = 7,559.6 um2), over its usable width, which is the die
  less the two 5 um margins (492.848 um). The hub's synthesized cells
  (1,041.0 um2) fill 13.7% of it.
* The widest channel is 11.988 um, within the 12 um limit.

The die is 502.848 x 185.22 um, 93,138 um2, and its goal is at most
98,000 um2. That is 3,020 um2 more than the L's die without its notch
(90,118 um2). The first floorplan (run wide-1) reports::

    floorplan: hub cells 1041.0 um2, strip 15.39 um, filled to 13.7 %
    floorplan: die 502.848 x 185.22 um, 93138 um2

Pins of the wide top
~~~~~~~~~~~~~~~~~~~~

Pins are listed west to east on the north and south edges and south to north
on the west edge. The groups on the north and west edges are spread evenly
over their stretch of the edge.

====================================  =====  ==============================================
where                                 layer  pins
====================================  =====  ==============================================
north edge, over column k             M5     ``scan_in[2k]``, ``scan_in[2k+1]``,
                                             ``scan_in[2k+8]``, ``scan_in[2k+9]``, then
                                             ``in_data[32k+31:32k]`` and
                                             ``in_data[32k+159:32k+128]`` (inks k and
                                             k + 4, lowest bit first), then the four
                                             ``scan_out`` of the same chains
north edge, between columns 1 and 2   M5     ``in_valid``, ``in_ready``, ``in_cfg``,
                                             ``in_region[5:0]``
north edge, west end                  M5     ``scan_in[16]``, ``scan_out[16]``
north edge, east end                  M5     ``scan_in[17]``, ``scan_out[17]``
west edge, level with the strip       M4     ``fab_clk``, ``fab_rst_n``, ``ml_tvalid``,
                                             ``ml_tready``, ``ml_tlast``, ``ml_tdest``,
                                             ``ml_tdata``, ``core_rst_n``, ``scan_en``,
                                             ``test_mode``, ``scan_in[18]``,
                                             ``scan_out[18]``
south edge, under column k            M7     ``egk_credit``, then ink k's ``eg_valid``
                                             and ``eg_data`` in the partition's pin
                                             order
south edge, under column k            M5     the same for ink k + 4
south edge, middle                    M5     ``core_clk``, in the channel between
                                             columns 1 and 2
====================================  =====  ==============================================

* Each column's four chains come in and go out over the column, so no scan
  path crosses the block in ``func`` (*Design review*, DR-36).
* The upper ink's egress takes M7 tracks clear of the grid's strap pairs, each
  bit on the first free track at or east of its partition pin, and drops over
  the lower partition. The lower ink's egress sits on M5 straight under its
  partition pins. Each ink's credit input stands west of its outputs.
* Each column's stretch of the south edge carries 516 egress pins on two
  layers over about 114 um. The L's notch north edge carries 1,032 on
  119.2 um.

Clock and grid of the wide top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``core_clk`` enters at the middle of the south edge, beside the serializer
that samples the egress. The tree is built as in the L. It is balanced over
the strip and both rows, and it counts each partition clock pin with the
partition's own insertion delay, so the partitions' registers are clocked
with the top's. Once the tree is built, every spare flop joins the nearest
free-running leaf of its own clock. No partition is clocked through an extra
buffer (section Egress drops of the wide top). ``fab_clk`` enters on the west
edge beside the mask-load FIFO, and its tree stays local.

The grid is the L's: M7 strap pairs 0.64 um wide every 10 um, under M8 and M9
straps 1.9 um wide, one of each net every 6 um. The bumps keep the L's pitch
over the rectangle, one of each rail every 40 um across and 50 um up, with
the two rails staggered. That gives 48 VDD and 36 VSS bumps. The partition is
unchanged, so the split of the IR limit stays as in section Power grid, 2.4%
in the top.

Egress drops of the wide top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each egress output drives one buffer under its partition pin, sized by its
run as in the L. The upper row's egress drops about 88 um on M7 over the lower
partition, like ink 1's in the L (ink 0's drops 164 um), and is driven by
BUFx5. The lower row's egress drops about 10 um, like ink 2's.

Before the tree is built, ``make wide-egress-hold`` reads each ink's worst
egress hold at FF on the placed top, less the partition's smallest insertion
delay at FF (90.9 ps), which a balanced tree gives back. We read wide-2's
placement, with BUFx3 on the lower row, and top-41 for comparison:

=============  ================  ==================
layout, inks   run to the port   reading
=============  ================  ==================
wide-2, 0-3    88.1 to 88.8 um   -15.5 to -16.0 ps
wide-2, 4-7    10.1 um           -29.7 to -30.2 ps
top-41, 1      about 88 um       -16.3 ps
top-41, 2      10.5 um           -30.3 ps
=============  ================  ==================

In the L ink 1 meets the egress hold with the balanced clock, and ink 2 meets
it only when clocked one buffer later. The upper row reads like ink 1, and the
lower row like ink 2, about 14 ps below the upper row. Clocking four
partitions one buffer later would widen the spread that the flat skew
counts, which is already 91.6 ps in the L (top-41) against 100 ps. The lower
row's drops are therefore driven by a delay cell. On wide-2's placed top, at
FF, the candidates gain over BUFx3:

===========  ===============
driver       hold gained
===========  ===============
BUFx2        +2.7 ps
HB1xp67      +15.3 ps
HB2xp67      +24.8 ps
===========  ===============

HB1xp67 would close the 14 ps by about 1 ps, so we take HB2xp67. The choice
is a setting of the wide outline alone, and the L keeps its clock buffer on
ink 2. Note that the 1,028 delay cells keep the egress drivers' instance
names, so the top's count of cells by kind lists them with the egress drivers
and not with the hold cells.

Mask-write registers in the strip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the L each partition's write registers are moved next to their sources at
the hub (the router's ``head_data`` and ``half_address``), so that only their
quiet runs reach the partitions. That saved 0.27 mW in the L (*Power budget
of release 1.2.1*, section Trials). In the strip every one of those runs goes
east along the strip, whose east-west tracks are the scarce ones. With the
592 registers moved to their sources, the first global route (wide-1)
overflowed in 25 gcells. All of them lay at the M7 strap pairs over the upper
row's north edge, where the grid's via stacks take horizontal tracks. A strip
channel 2 um wider did not help (34 gcells).

The wide top therefore leaves the write registers where placement puts them,
beside their partitions, and only the 74-bit head bus runs east. The global
route of run wide-2 has no overflow. The L's saving is given up, and the
wide top is held to the same power goals.

Partition inputs and open bars
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition input minimums of release 1.3 stay (*Integration of the mask
allocator*, section Partition input minimums), and the wide top must deliver
them. The upper row stands right under the hub, so its inputs arrive early,
as those of inks 0 and 3 do in the L. The check is
``make ink-input-arrival TOP_BUILD=build/mpa_wide ARRIVAL_DIR=build/mpa_wide/input_arrival``.

``mpa_wide`` has no ``[frozen]`` table at its first release, because it has
no earlier interface. The two hold-cell bars that release 1.4 leaves open
stay open. The partition holds 365 hold cells against 150, and its eight
copies (2,920) already take almost all of the block's bar, 60% of release
1.1's 4,987 (2,992), which leaves the wide top 72. Both bars stand in the
pending list of ``mpa_wide`` with the block's own figure, and the wide top's
own hold cells are reported beside the L top's 1,848 (top-41).

Risks
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - risk
     - how the design answers it
   * - Rank fan-out. 128 rank bits and 63 boundary bits feed 112 comparators.
     - The rank register is split between the two mask columns, each feeding
       the comparators of its eight pixels. The boundaries are quasi-static
       registers with their own buffer trees.
   * - Notch edges. 2,064 egress pins on two edges.
     - Two layers an edge, 12 um channels in the south-west arm, 20 um between
       the columns and 10 um along the notch. Checked by global route of the
       top on the first floorplan.
   * - Far arm. Ink 7 is about 400 um and ink 2 about 300 um from the limiter.
     - Every hop of the pixel distribution and of the cross-ink loop has a full
       cycle, the partition budgets allow 400 um of wire, and the loop has the
       same depth for every ink. One latency cycle is spare for egress
       retiming.
   * - Coverage read-modify-write in one cycle.
     - SRAM clock-to-output, the count select, the 16-bit add, the halving mux
       and the write setup form one path. From release 1.4 the bypass and
       valid selects are registered at P3 (section Speed grade of release
       1.4). The coverage macros sit next to the balancer at the east end.
       The SRAM figures on this path are estimates (typical-only view, 10%
       derate).
   * - Channels of the north half. Inks 3 and 4 send their egress east in
       10 um channels, the load that *Design review*, DR-12, found at 94% of
       what global route allows. The hub's nets to inks 0, 1 and 2 (181 signal
       pins a partition besides the egress) cross to the east column in the
       same channels and the north margin.
     - The top drives the nets that every ink shares (pixel flags and region,
       configuration address and data, mask-write address and data, the
       limiter's region, reset and test) once, as buffered trees, which leaves
       51 nets for each ink. Global route of the top on the first floorplan
       checks these channels, and the height reserve lets them grow to 12 um.
   * - Partition size. The cell count is an estimate.
     - ``NOZZLE_OFFSET_MAX`` is set from the first synthesis, and the outline
       keeps 37 um of height in reserve.
   * - Clock skew along the L.
     - The clock enters at the notch corner, the middle of the L, and the trunk
       is balanced against the partitions' insertion delay.
   * - The top's grid against partitions at arbitrary offsets.
     - Vertical M7 straps about every 10 um cross every partition's M6 pins.
   * - Resets of one domain in mid-traffic.
     - A fabric reset closes the mask-load port and leaves the FIFO and the
       router to the core reset, so every beat taken reaches its tile. A
       core reset clears both sides of the FIFO. Synchronized resets pass two
       ordinary flops before use, every core register leaves reset on the
       same edge, and unpaired mask halves return their credits.

Estimates
---------

These figures are estimates and will be replaced by measured ones:

* the partition's cell count and area (24,000 cells, 0.13 um2 a cell), and so
  its outline and the 37 um height reserve
* the wire delay of about 0.5 ps/um and the clock-to-output, setup and buffer
  delays in the port budgets
* every SRAM timing figure, because the SRAM Liberty is a single typical view
* the macro powers of 3.0 and 1.5 mW used for IR

Change history
--------------

=========  ================================================================
release    change
=========  ================================================================
1.0        first release: RTL, both layouts and sign-off
1.0.1      both outlines met by the GDS, taps thinned, the top closed again;
           no change of function
1.1        a nonzero region limit keeps at least one drop in sixteen
           (``f = max(1, floor(16 L / T))`` when ``T > L`` and ``L > 0``).
           Reason: with a small limit and heavy beats the factor was 0 and
           the region printed a void where a light tint was meant. The
           change is the limiter's alone, in the top; the partition, the
           ports, the latencies (8 and 7 cycles) and the factor table do not
           change. It goes into the routed top of 1.0.1 by an ECO that keeps
           every placed cell where it is (*Integration of the mask
           allocator*, section Release 1.1 ECO).
1.2        both levels laid out again with fewer cells; no change of function
1.2.1      the router's write registers are kept for each partition and
           loaded only with that partition's halves, where one set was
           broadcast to all eight. Reason: the broadcast runs drew 1.04 mW of
           the top's 4.58 mW (*Power budget of release 1.2.1*). A partition
           sees the same ``mw_valid``, ``mw_addr`` and ``mw_data`` in every
           cycle with ``mw_valid``, and its write registers hold the last half
           sent to it in between. Ports and latencies do not change.
1.3        ``BALANCE[1]`` line: the boundaries change only at line starts
           while it is set. Reason: a step in mid-line changed the split of
           a head row's drops part-way along the row. The change is the
           balancer's alone and is built in metal on the partition's spare
           cells of release 1.2.1 (*Integration of the mask allocator*,
           section Release 1.3 ECO); every cell of both levels keeps its
           master and place, and the top's layout is unchanged.
1.4        ``core_clk`` at 869 ps (1.15 GHz), where it was 943 ps. Reason: a
           press of up to 76 m/min. Both levels are laid out again in
           release 1.3's outlines, and the coverage read-modify-write
           registers its bypass and valid selects at P3 (section Speed grade
           of release 1.4). Function, ports and latencies (8 and 7 cycles)
           do not change.
1.5        the top is also built as a rectangle, ``mpa_wide``, around release
           1.4's partition, for a chip with the serializer along the block's
           south side (section Wide-outline top of release 1.5). Reason: a
           press chip for narrow webs. Only the outline and the pin edges
           differ. RTL, function, ports, latencies and the L top do not
           change.
=========  ================================================================
