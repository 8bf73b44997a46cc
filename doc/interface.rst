Interface of the mask allocator
===============================

This note gives everything that can be seen at the ports of ``mpa_top`` and
``mpa_ink`` and in their registers, closely enough to verify the design from it.
``mpa_top`` is built in two outlines with the same ports, the L and the
rectangle ``mpa_wide`` (section Port edges). Times are counted in edges of
``core_clk`` unless a port belongs to ``fab_clk``.

Parameters
----------

=====================  =======  ==============================================
name                   value    meaning
=====================  =======  ==============================================
``EG_CREDITS``         16       egress credits per ink, the serializer's buffer
``MASK_CREDITS``       4        mask-write credits per ink, in 64-bit halves
``NOZZLE_OFFSET_MAX``  48       largest nozzle offset in pixels (16 to 48)
``ML_FIFO_DEPTH``      8        entries of the mask-load FIFO
=====================  =======  ==============================================

Slots
-----

Every ``core_clk`` cycle at the ingress is a slot. Slot ``s`` holds the beat
accepted at edge ``s`` (``in_valid`` and ``in_ready`` both high), or nothing.
The eight partitions never stall, so a slot keeps its place all the way to the
egress. A beat is a pixel beat when ``in_cfg`` is 0 and a configuration beat
when it is 1.

Where this note says that something applies to the beats after a given slot, it
means every pixel beat in a later slot, in slot order, whatever the number of
empty slots in between.

Ingress
-------

====================  ===  ===================================================
port                  dir  meaning
====================  ===  ===================================================
``in_valid``          in   a beat is offered
``in_ready``          out  registered; the beat is accepted at an edge where
                           both are high
``in_cfg``            in   1 for a configuration beat
``in_region[5:0]``    in   region tag of a pixel beat (0 to 63)
``in_data[255:0]``    in   pixel beat: ink ``i`` in bits ``32i+31:32i``;
                           pixel ``j`` of an ink in bits ``2j+1:2j`` of its
                           word, the drop level 0 to 3
====================  ===  ===================================================

``in_ready`` is high in a cycle exactly when, outside reset, every ink holds at
least one egress credit after the edge that starts the cycle, so that the beat
that may be accepted at the end of the cycle is covered. Configuration beats
use no credit, but ``in_ready`` is common to both kinds of beat.

Configuration beats
~~~~~~~~~~~~~~~~~~~

===================  ==========================================================
bits of ``in_data``  meaning
===================  ==========================================================
``31:0``             write data
``37:32``            register address
``47:40``            ink mask: bit ``i`` writes the register of partition ``i``
``48``               write the top's region limit table
===================  ==========================================================

Other bits and ``in_region`` are ignored. A beat can write the same register in
several partitions and in the top at once. A configuration beat produces no
egress beat.

Partition registers
~~~~~~~~~~~~~~~~~~~

=======  ===============  ===========================================  ========
address  name             fields                                       reset
=======  ===============  ===========================================  ========
0x00     ``LINE_BEATS``   ``[15:0]`` beats per line, minus one          15
0x01     ``POSITION``     ``[15:0]`` beat in line, ``[31:16]`` line     0, 0
                          of the next pixel beat
0x02     ``TILE``         ``[3:0]`` tile width in words, log2;         3
                          values below 1 read as 1, above 9 as 9
0x08+k   ``BOUNDARY``     ``[8:0]`` boundary ``k+1`` (k = 0 to 6),      32(k+1)
                          0 to 256; larger values read as 256
0x10     ``BALANCE``      ``[0]`` enable, ``[1]`` line, ``[7:4]``       0, 0, 0
                          interval, log2 of pixel beats
0x18+p   ``OFFSET``       ``[5:0]`` nozzle offset of pass ``p`` in      0
                          pixels, clamped to ``NOZZLE_OFFSET_MAX``
=======  ===============  ===========================================  ========

Writes to other addresses do nothing. No register can be read back.

Every write applies to the beats after its slot and to none before it, with
three exceptions. An ``OFFSET`` write applies from the first line start after
its slot (see the packer below). A ``POSITION`` write sets the position of the
next pixel beat, which then steps from there. A ``BALANCE`` write in the slot
right after a pixel beat already decides whether that beat's step waits for a
line start (see the balancer below).

Top registers
~~~~~~~~~~~~~

=======  ============  ====================================================  =====
address  name          fields                                                reset
=======  ============  ====================================================  =====
r        ``LIMIT[r]``  ``[8:0]`` total-ink limit of region ``r``, in drops   384
                       per beat summed over the eight inks
=======  ============  ====================================================  =====

A ``LIMIT`` write applies to the factors computed for the beats after its slot.

Pixel processing in a partition
-------------------------------

Each partition handles its ink's 32 bits of every pixel beat: 16 pixels with a
drop level ``L[j]`` each, and the beat's region ``r``.

Position and mask address
~~~~~~~~~~~~~~~~~~~~~~~~~

The partition keeps the position (``beat``, ``line``) of the next pixel beat.
After each pixel beat, ``beat`` steps by one, and when it was equal to
``LINE_BEATS`` it returns to 0 and ``line`` steps by one (both wrap at 16 bits).
The step after a pixel beat uses the ``LINE_BEATS`` in force for that beat. A
pixel beat with ``beat`` = 0 is a line start.

The beat's mask word address is::

    A = ((line << t) | (beat mod 2**t)) mod 512,   t = TILE

The tile is 512 words of 128 bits. Word ``A`` holds the 8-bit rank ``R[j]`` of
pixel ``j`` in bits ``8j+7:8j``. Bits 63:0 form the low half and 127:64 the high
half. Bank ``A[0]`` and row ``A[8:1]`` select the macros, so consecutive beats of
a line alternate banks whenever ``t`` is at least 1.

Rank compare
~~~~~~~~~~~~

The pass of pixel ``j`` is the number of boundaries ``B1`` to ``B7`` with
``Bk <= R[j]``. It is defined for any order of the boundaries, and a boundary at
256 empties every pass above it. A drop level of 0 is no drop.

Thinning
~~~~~~~~

Each drop is kept or removed by the factor ``f`` (0 to 16, in sixteenths) of
its own region, as the partition holds it when the beat passes P4. A drop is
kept when the bit-reversed low nibble of its rank is below ``f``::

    keep[j] = {R[j][0], R[j][1], R[j][2], R[j][3]} < f

Because each pass holds ranks of every low nibble in equal numbers when its
width is a multiple of 16, this thins every pass by the same share. A removed
drop becomes level 0. ``f`` = 16 keeps every drop.

The factor held for region ``r`` is the one returned by the limiter for the
latest pixel beat of region ``r`` in slot ``s - 4`` or earlier, where ``s`` is
the slot of the beat being thinned, or 16 when there is none since reset.

Pass packing and nozzle offset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For pass ``p`` the packer forms the stream ``D[p][x]`` of the current line,
``x`` = 16 times the beat's place in the line plus ``j``: the kept level of
pixel ``j`` when its pass is ``p``, else 0. The egress data of a beat at place
``n`` in the line is then::

    eg_data[32p + 2j + 1 : 32p + 2j] = D[p][16n + j - OFF[p]]   (0 for a negative index)

``OFF[p]`` is the offset in force for the line. It is taken from the latest
``OFFSET`` write before the line's start beat, so a write in mid-line acts from
the next line start. At a line start the history of every pass is cleared, so
whatever was still delayed from the previous line is dropped. The upstream ends
every line with at least ``NOZZLE_OFFSET_MAX`` blank pixels, so no drop is lost.

The beat's place in the line is counted from its line start in pixel beats.
The first pixel beat after reset and the first after a ``POSITION`` write are
treated as line starts by the packer, whatever their ``beat``.

Density balancer
~~~~~~~~~~~~~~~~

The balancer keeps a count ``C[r][p]`` (16 bits) for each region and pass. For
every pixel beat of region ``r`` it adds ``inc[p]``, the sum of the levels of
the beat's drops in pass ``p`` before thinning (0 to 48). When any of the eight
counts of the region, as held before the addition, has bit 15 set, all eight are
written back as ``(C + inc) >> 1``; otherwise as ``C + inc``. A region that has
not been written since reset holds zeros.

A pixel beat steps the boundaries when ``BALANCE.enable`` is 1 and the number of
pixel beats before it since reset is a multiple of ``2**interval``. The step
uses the region's counts after the beat's own update. For ``k`` = 1 to 7, with
``B0`` = 0 and ``B8`` = 256 fixed:

* if ``C[r][k-1] > C[r][k]`` and ``Bk >= B(k-1) + 2``, then ``Bk`` falls by 1;
* if ``C[r][k-1] < C[r][k]`` and ``Bk + 2 <= B(k+1)``, then ``Bk`` rises by 1.

All seven use the boundaries from before the step. No step is taken unless
``B1 <= B2 <= ... <= B7``, so boundaries that the configuration wrote out of
order stop the balancer until they are rewritten. A step caused by the pixel
beat in slot ``s`` applies to the pixel beats from slot ``s + 4`` on. A
``BOUNDARY`` write in slot ``s + 3`` lands on the same edge as that step. The
step's conditions are judged on the boundaries from before that edge, without
the write, and the write then overrides the step for its own boundary.

With ``BALANCE.line`` = 1 the boundaries change only at line starts, so that
every pixel beat of a line is compared against one set of boundaries, unless a
``BOUNDARY`` write lands within the line:

* While ``enable`` is 1, every pixel beat causes a step, whatever the interval.
* The step caused by the pixel beat in slot ``s - 4`` is taken exactly when
  slot ``s`` holds a pixel beat that is a line start as the packer counts them
  (``beat`` = 0, the first pixel beat after reset and the first after a
  ``POSITION`` write). It then applies from slot ``s`` on, like any step.
  Otherwise it is dropped.
* A line start whose slot ``s - 4`` holds no pixel beat starts without a step.

The step's conditions, the boundaries that it uses and a ``BOUNDARY`` write in
slot ``s - 1`` follow the rules above. With ``line`` = 0 the schedule is that
of release 1.2.1.

``line`` is read twice for a step. With the pixel beat in slot ``s - 4``, like
``enable`` and the interval, it decides whether the interval counts. In slot
``s - 3`` it decides whether the step waits for a line start. A ``BALANCE``
write in slot ``s - 3``, right after the beat, therefore changes the second
reading and not the first. A write that sets ``line`` there holds a step that
the interval allowed until the line start. A write that clears it lets a step
that the interval would have skipped apply from slot ``s``.

Coverage and the limiter
------------------------

For every pixel beat each partition sends ``cov_value``, the sum of the beat's
16 drop levels before thinning (0 to 48). The limiter adds the eight inks'
values into ``T`` (0 to 384), reads ``L = LIMIT[r]`` and returns to every ink,
with the region::

    f = 16                            when T <= L
    f = 0                             when T > L and L = 0
    f = max(1, floor(16 L / T))       when T > L and L > 0

A limit of 0 blanks the region. Any other limit keeps at least one drop in
sixteen, the drops whose bit-reversed rank nibble is 0, so that a small limit
under heavy beats prints a light tint and not a void (from release 1.1; until
1.0.1 the third line was ``floor(16 L / T)``, which is 0 whenever
``T > 16 L``).

The figure is per beat, so it measures the ink that the beat itself carries and
does not depend on the balancer's counts or their halving.

Timing of a beat
----------------

========  ============  =======================================================
edge      stage         register loaded
========  ============  =======================================================
s         T1            ingress port register
s+1       T2            decode and distribution, ``px_next`` of slot ``s+1``
s+2       P1            partition port register, SRAM address of slot ``s``
s+3       P2            rank register, ``cov_value`` port register
s+4       P3            pass and level
s+5       P4            thinned pass vectors
s+6       P5            nozzle alignment
s+7       P6            egress port register
s+8                     sampled by the serializer
========  ============  =======================================================

* Ingress-to-egress latency is 8 cycles: a beat accepted at edge ``s`` is sampled
  by the serializer at edge ``s+8``. It is counted per beat on pass data with an
  offset of 0.
* The cross-ink loop has 7 registers: ``cov_value`` port register (``s+3``), top
  capture (``s+4``), eight-ink sum (``s+5``), factor (``s+6``), top output
  register (``s+7``), the partition's ``thin_*`` port register (``s+8``) and the
  P4 register (``s+9``) of a beat of the same region in slot ``s+4``.
* Measured at the ports: the factor computed from the pixel beat in slot ``s``
  first thins a beat of the same region in slot ``s+4``. The loop figure is that
  slot distance plus 3: the edges from T1 to P4 (5), less the edges from T1
  to the ``cov_value`` register (3), plus one.

Egress
------

=====================  ===  ==================================================
port                   dir  meaning
=====================  ===  ==================================================
``egN_valid``          out  a pixel beat is on ``egN_data``
``egN_data[255:0]``    out  pass ``p`` in bits ``32p+31:32p``
``egN_credit``         in   one credit returned per cycle in which it is high
=====================  ===  ==================================================

While ``egN_valid`` is low, ``egN_data`` holds the last beat. It is undefined
until the first beat after a reset.

The top counts credits per ink. A pixel beat takes one credit of every ink when
it is accepted, and each high cycle of ``egN_credit`` returns one. A pulse in the
cycle that ends at edge ``e`` is added at edge ``e+1``, so the beat that it covers
can be accepted at edge ``e+2`` at the earliest. A credit is judged against the
count before the beat accepted at the same edge, so a credit that finds the
count at ``EG_CREDITS`` is ignored. Credits that arrive while the core domain is
in reset are ignored. The serializer must be reset with
``core_rst_n``.

Mask load
---------

===================  ===  =====================================================
port                 dir  meaning
===================  ===  =====================================================
``ml_tvalid``        in   AXI4-Stream on ``fab_clk``
``ml_tready``        out  registered
``ml_tlast``         in   last beat of a packet
``ml_tdest[2:0]``    in   ink
``ml_tdata[63:0]``   in   one half of a mask word
===================  ===  =====================================================

A packet writes the tile of ink ``tdest`` from word 0 upward, low half first:
beat ``k`` of the packet is half ``k mod 2`` of word ``k / 2``. Beats from 1,024 on
are dropped. ``ml_tdest`` is the same for every beat of a packet. Interleaved
packets are not supported. The first beat after a reset and every beat after a
``tlast`` start a packet. After a core reset the router drops entries until it
sees the start of a packet.

Mask write queue in a partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router sends each half with ``mw_addr`` (bits 9:1 word, bit 0 half) and uses
one of the ink's ``MASK_CREDITS`` credits. ``mw_addr`` and ``mw_data`` count only
in a cycle with ``mw_valid``; in between they hold the last half sent to that
partition. The partition pairs halves before it
writes:

* a low half waits for its high half; a low half that arrives while another is
  waiting replaces it, and the replaced half returns its credit;
* a high half completes the waiting low half of the same word; otherwise it is
  dropped and returns its credit;
* a complete word is written into both macros of its bank in one cycle in which
  that bank is not read, in arrival order, and returns two credits;
* ``mw_credit`` is high for one cycle for each credit returned.

A word can first be written at the second edge after the partition takes its
high half. On lines of two beats or more (``LINE_BEATS`` of 1 or more) the
pixel beats alternate banks, except where a line ends on bank 0 and the next
starts there, so a word is written at most three cycles after it can first be
written. With ``LINE_BEATS`` 0 every pixel beat reads bank 0, and a write to
bank 0 waits for a slot without a pixel beat.

A pixel beat that reads a word while a load of that word is in flight gets the
whole old word or the whole new word; which one is free. Loads are made ahead of
the pixels that use them. A loaded word is read by every pixel beat accepted 40
or more ``core_clk`` cycles after the handshake of its high half, on lines of
two beats or more in every partition and with no core reset in between. The
router serves the halves in arrival order, so a write that waits in one
partition holds up every load behind it, to any ink. The bound covers the
slowest case, with the FIFO full and every ink's mask-write credits in use
(*Specification of the mask allocator*, section Mask load to pixel read). A
packet with an odd number of beats leaves its last low half waiting until the
next half arrives, and that half then returns its credit.

Resets
------

``core_rst_n`` and ``fab_rst_n`` are asynchronous and active low. The minimum
length of either reset, alone or with the other, is 10 ns: eight ``fab_clk``
cycles, and more than ten ``core_clk`` cycles. Both clocks must run for at
least that long while either reset is low, because a core reset clears the
FIFO's write pointer on ``fab_clk``.

=====================  ========================================================
reset                  effect
=====================  ========================================================
``core_rst_n`` alone   Every core register is cleared on the same edge: all
                       beats in flight are dropped, credits go to
                       ``EG_CREDITS`` and ``MASK_CREDITS``, every partition
                       register goes to its reset value, counts and factors are
                       cleared, and the FIFO's two pointers, the router and
                       the partitions' write queues are cleared.
                       ``in_ready`` and ``ml_tready`` are low. The tiles keep
                       their words, but a load in flight can be left unwritten,
                       so the fabric master loads every tile again after a core
                       reset.
``fab_rst_n`` alone    ``ml_tready`` is low, and the next beat taken starts a
                       packet. The FIFO, the router and the write queues keep
                       their contents, so every beat taken before ``ml_tready``
                       falls reaches its tile, and pixel traffic goes on. The
                       fabric master restarts a packet in progress from its
                       first beat. The beats of it already taken are written
                       as they stand, and the router starts the packet's
                       address again at word 0. A low half left waiting in a
                       partition is replaced by the restarted packet's first
                       low half and returns its credit.
both                   as both of the above
=====================  ========================================================

``in_ready`` is cleared at the fourth ``core_clk`` edge after ``core_rst_n``
falls. Beats accepted at the first four edges after the fall are lost, as are
all beats in flight. Egress shows no beat from before the reset once
``in_ready`` has fallen. ``ml_tready`` can still be high at the first three
``fab_clk`` edges after either reset falls. After a fabric reset alone the
beats taken there reach their tiles like any other. After a core reset they
are lost with the rest of the FIFO.

After release, ``in_ready`` can be high from the seventh ``core_clk`` edge
after ``core_rst_n`` rises, and ``ml_tready`` from the sixth ``fab_clk`` edge
after the later release. Either can come one edge later where a release meets
a synchronizer's sampling edge.

The serializer must be reset with ``core_rst_n`` (section Egress), and the
fabric master must be reset with either reset.

Scan
----

``scan_en`` and ``test_mode`` are 0 in functional mode. In scan shift both
clocks run at 100 MHz, both are 1, and both resets are held high. The top has
19 chains: ``scan_in[2i+1:2i]`` and ``scan_out[2i+1:2i]`` are the two chains
of partition ``i``, chains 16 and 17 hold the top's ``core_clk`` registers and
chain 18 its ``fab_clk`` registers.

Port edges
----------

The L stands around the serializer's notch, and ``mpa_wide`` has the
serializer along its south edge. Both have the same ports, on these edges:

========================================  ================  ==========================
ports                                     L                 ``mpa_wide``
========================================  ================  ==========================
ingress (``in_*``)                        north             north
mask load (``ml_*``), ``fab_clk``         west              west
``core_rst_n``, ``fab_rst_n``             west              west
``scan_en``, ``test_mode``                west              west
partition chains (``scan_*[15:0]``)       west              north, over the
                                                            partition's column
top's core chains (``scan_*[17:16]``)     west              north, at the ends
fabric chain (``scan_*[18]``)             west              west
egress of inks 0 to 3 (``egN_*``)         notch north edge  south, under column N
egress of inks 4 to 7 (``egN_*``)         notch west edge   south, under column N - 4
``core_clk``                              notch corner      south, middle
========================================  ================  ==========================

Column N of ``mpa_wide`` holds inks N and N + 4. The order and layers of its
pins are given in *Specification of the mask allocator*, section Pins of the
wide top.

Change history
--------------

=========  ================================================================
release    change
=========  ================================================================
1.0        first release
1.0.1      no change of function (layout and records)
1.1        the limiter's factor is at least 1 when ``T > L`` and ``L > 0``
           (section Coverage and the limiter). Until then a region with a
           small limit under heavy beats (``L = 5``, ``T = 384``, say) got
           ``f = 0`` and lost every drop of every ink: a visible void where
           the press should print a light tint. ``L = 0`` still blanks a
           region. Ports, latencies, the cross-ink loop and the factor table
           are unchanged.
1.2        no change of function (layout and records)
1.2.1      ``mw_addr`` and ``mw_data`` hold the last half sent to the
           partition between its halves, where they followed every half sent
           to any partition (section Mask write queue in a partition). The
           partition reads them only with ``mw_valid``, so its function does
           not change.
1.3        ``BALANCE[1]`` line, reset 0: with ``line`` = 1 the boundaries
           change only at line starts (section Density balancer). Reason: a
           step in mid-line changed the split of a head row's drops part-way
           along the row. With ``line`` = 0 the function is that of 1.2.1.
           Ports, latencies (8 and 7 cycles) and the top are unchanged.
1.4        no change of function. ``core_clk`` runs at 869 ps (1.15 GHz),
           where it ran at 943 ps, so 16 pixels a cycle is 18.4 Gpixel/s
           per ink. This note counts times in clock edges, so nothing
           else in it changes.
1.5        no change of function. The top is also built as ``mpa_wide``,
           with the same ports on other edges (section Port edges).
=========  ================================================================
