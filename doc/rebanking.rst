Rebanking of the mask tile
==========================

Each partition holds a mask tile of 512 words of 128 bits. A word holds the
8-bit ranks of the 16 pixels of a beat, and one word is read for every pixel
beat. The plan first held the tile in two ``fakeram_256x128`` single-port
macros per ink. The new SRAM release withdraws that shape, so the tile is
rebanked on four ``fakeram_256x64`` macros per ink, with the same single-cycle
read and no added pipeline stage.

Banking
-------

========  ==============  =====================  =======================
macro     bank            word bits              pixels
========  ==============  =====================  =======================
0         0 (even words)  63:0, low half         0 to 7
1         0 (even words)  127:64, high half      8 to 15
2         1 (odd words)   63:0, low half         0 to 7
3         1 (odd words)   127:64, high half      8 to 15
========  ==============  =====================  =======================

* The bank is bit 0 of the word address, and the row is bits 8:1.
* A read enables both halves of one bank, so all 128 bits of the word come out
  in the same cycle as before.
* A 2:1 bank mux, driven by the bank bit of the read address, sits ahead of
  the rank register. The mux is new, and it fits in the read cycle, so the rank
  register stays at P2 and the latency is unchanged. The SRAM Liberty is a
  single typical view, so the slack of this path is an estimate until
  sign-off.
* Consecutive beats of a line alternate banks, which leaves the other bank free
  for mask writes.

Writes
------

Mask loads arrive as 64-bit halves. The partition's write queue pairs the low
and the high half of a word and writes both macros of its bank in one cycle in
which that bank is not read. A pixel beat therefore reads either the whole old
word or the whole new word, never a mix. A read always wins. On lines of two beats or
more a write waits at most three cycles, and with one-beat lines a write to
bank 0 waits for a slot without a pixel beat. The pairing rules for unpaired halves and
credits are given in *Interface of the mask allocator*, section Mask write
queue in a partition.

Effect
------

===========================  ==========================  ==========================
item                         per partition               block
===========================  ==========================  ==========================
mask macros                  4 (was 2)                   32 (48 with coverage)
mask footprint               4 x 16.72 x 42 um,          22,472 um2
                             2,809 um2
IR power of the mask         4 x 3.0 = 12 mW             96 mW
===========================  ==========================  ==========================

* Area. The four mask macros take 2,809 um2 of the partition's 3,277 um2 of
  macros. The floorplan places them along the north edge in two facing pairs,
  one of each pair mirrored, so the low halves of both banks face one logic
  column and the high halves another. Each column forms its bank mux and eight
  ranks locally.
* Pins. All 141 pins of ``fakeram_256x64`` are on its left edge, on M4, and
  the macro blocks M1 to M4. The facing pairs put the read data of both banks of a
  half within one column's reach.
* Power. We use 3.0 mW a macro for the IR analysis.

Coverage
--------

=====================================  ==============================================
point                                  test or run
=====================================  ==============================================
no netlist holds the withdrawn shape   ``make check-macros`` on every netlist of both
                                       levels, and sign-off's macros check
banking on four 256x64 macros          testbench runs ``mask`` and ``workload``,
                                       every beat compared with the model
single-cycle read, no added stage      run ``workload``: latency 8 cycles, equal to
                                       the model; partition sign-off ink-15 (setup
                                       +49.45 ps at SS, an estimate through the SRAM)
whole-word writes, read wins           run ``mask``: every word reloaded while lines
                                       read it, each rank moved by 128, so a word
                                       read half old and half new matches no
                                       candidate and fails the run
a write waits at most three cycles     assertion ``mask_write_wait`` of the bound
along a line                           checks, in every partition, and run
                                       ``write_wait``, whose longest wait is three
                                       cycles (``make check-bound``)
=====================================  ==============================================

Check
-----

No netlist may hold the withdrawn shape. ``make check-macros`` fails if any
netlist of either level instantiates ``fakeram_256x128``.
