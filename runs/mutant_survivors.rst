Partition mutant survivors
==========================

The partition's mutant check with the second bench (``so-ink-mut`` of
``bound_checks.rst``) left three survivors:

.. code-block:: text

   survivor 13 (all): rtl/mpa_factor_table.sv:48: u_factor_table.g_row[23].row[1] inverted (Yosys's $dff, pin Q, bit 1 of 5)
   survivor 24 (all): rtl/mpa_unpacker.sv:172: u_unpacker.beat[13] stuck at 0 in 'end else if (read_enable) begin', in the logic of u_unpacker.beat_q (Yosys's $mux, pin A, bit 13 of 16)
   survivor 91 (control): rtl/mpa_balancer.sv:85: u_balancer.beat_count[13] stuck at 0 in 'beat_count <= beat_count + 15'd1;', in the logic of u_balancer.beat_count (Yosys's $mux, pin A, bit 13 of 15)

Each needs a state that no run reached. No beat read a factor-table row while
it held a factor below 16, and at the reset value of 16 the inverted bit gives
18, which keeps every drop as 16 does. Pin A of both ``$mux`` cells is the path
taken without a pixel beat. For the unpacker that is a ``POSITION`` write with
no pixel beat in the slot behind it, and bit 13 of the position then shows only
at the wrap of a line longer than 8,192 beats. For the balancer it is any slot
without a pixel beat, and bit 13 of its count shows only at an interval of 14
or 15 after more than 8,192 pixel beats.

The RTL and the draw are unchanged. The bench already has the twelve runs that
the sign-off allows, so three runs were extended from *Interface of the mask
allocator* (sections Partition registers, Position and mask address, Thinning
and Density balancer):

* ``+test=core_reset``: every region thinned to 11/16 and then to 4/16 before
  the last core reset, each followed 64 slots later by a second beat of every
  region, which reads the factor from its row.
* ``+test=config``: ``LINE_BEATS`` above 65,000 and a ``POSITION`` write two
  beats before the line's end, once with a pixel beat and once with an idle
  slot behind the write. The fourth beat must read beat 0 of the next line.
* ``+test=limiter``: balancer interval 14 from pixel beat 8,000 to 16,400 of
  the 20,000-beat stretch, with an idle slot at beat 12,000. The bench fails
  unless the model steps the boundaries at beat 16,384.

Each survivor was also planted in a copy of the RTL, in all eight partitions,
and the extended run built in Verilator outside the sign-off command. The
first form of the long line had its pixel beat directly behind the
``POSITION`` write and passed with the unpacker survivor planted, because the
first beat then takes its position from the write's bypass and the register
loads ``beat_next`` through pin B. The idle slot was added for that reason.
With it, the three runs fail:

.. code-block:: text

   MISS at 3121.330 ns, core edge 3310: ink 0 slot 3303 word 4 region 23 pass 3: expected 00f0000c seen 00c0000c
   MISS at 19466.349 ns, core edge 20643: ink 0: beat 0 of a line of 65297 beats did not read word 224
   MISS at 16454.407 ns, core edge 17449: ink 0 slot 17442 word 3 region 30 pass 1: expected 00033333 seen 00003333

Sign-off
--------

``--only lock,design,bench`` passes on both levels (``so-top-bench``,
``so-ink-bench``), with the figures unchanged (16 pixels per cycle per ink,
latency 8, loop 7). The twelve runs take 10.8 s of Verilator wall time in
``so-top-bench`` (12.8 s in an earlier run of the same files but for one
comment). The partition's check, ``--only lock,design,bench,mutants``
(``so-ink-mut``):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 636 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 100.0% by the design's own bench alone, which is what binds at a release

====================================  ===============  ===============
mutants caught, all and control       before           after
====================================  ===============  ===============
``mpa_ink``, with the second bench    28/30, 19/20     30/30, 20/20
``mpa_ink``, design's own bench       27/30, 19/20     29/30, 20/20
``mpa_top``, with the second bench    30/30, 20/20     30/30, 20/20
``mpa_top``, design's own bench       28/30, 19/20     28/30, 19/20
====================================  ===============  ===============

The partition's survivors are caught by ``test=core_reset`` (13),
``test=config,seed=2`` (24) and ``test=limiter`` (91). The top's check was run
with ``--only mutants`` (``so-top-mut``). It also proves
``rtl/mpa_balancer.sv:243`` (``count_valid`` stuck at 1 in the boundary gate's
enable) equivalent.

Not covered
-----------

* At the partition the design's own bench still misses
  ``rtl/mpa_mask_reader.sv:68``, which only the second bench catches, so a
  release counts 29 of 30.
* The limiter's interval-14 stretch counts pixel beats since power-up in the
  bench, which holds only in a run without a core reset, and the step at beat
  16,384 is checked on ink 0 only (the egress compare covers every ink).
* Bit 14 of the balancer's count matters only at interval 15, and a fault
  there shows only by beat 32,768. No run sends that many beats.
* The RTL copies carry each survivor in all eight partitions at once, where
  the sign-off command plants it in one. Only the sign-off figures count.
