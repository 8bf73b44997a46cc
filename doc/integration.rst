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

What the block needs from its neighbours
----------------------------------------

Serializer:

* It must be reset with ``core_rst_n``. The block resets its egress credit
  counts to ``EG_CREDITS`` (16) and ignores credits while the core domain is
  in reset, so the serializer's buffer must be empty when the reset ends.
* It returns one credit on ``egN_credit`` for each beat that leaves its buffer,
  one credit per cycle in which the signal is high. A surplus credit is
  ignored.
* It samples ``egN_valid`` and ``egN_data`` at every ``core_clk`` edge, within
  the budget at the notch given below.

Upstream of the ingress:

* It ends every line with a blank margin of at least ``NOZZLE_OFFSET_MAX``
  pixels. Without it, drops at the line end are lost when the delay lines are
  cleared at the next line start.
* Configuration travels in the same stream as configuration beats. Each write
  takes effect between the beats around it, as the interface note describes.
* After ``core_rst_n`` falls, beats accepted in the first three cycles are
  lost (*Interface of the mask allocator*, section Resets). The upstream should
  stop before a core reset and start its stream again after it.

Mask loads:

* Loads are made ahead of the pixels that use them. A pixel beat that reads a
  word while its load is in flight gets the whole old or the whole new word,
  and which one is not defined.
* A packet writes one ink's tile from word 0 upward, low half first.
* After ``fab_rst_n`` or ``core_rst_n`` the fabric master restarts the packet
  that was in progress. The block drops entries until the start of a packet.

Clocks and resets
-----------------

==============  ======================  ================================================
port            edge                    requirement
==============  ======================  ================================================
``core_clk``    notch corner            943 ps (1.0604 GHz), 10 ns in scan shift
``fab_clk``     west                    1,250 ps (800 MHz), asynchronous to
                                        ``core_clk``, 10 ns in scan shift
``core_rst_n``  west                    asynchronous, active low, at least 10 ns
``fab_rst_n``   west                    asynchronous, active low, at least 10 ns
==============  ======================  ================================================

* Either reset may be asserted alone or with the other, at any time. The
  minimum length of 10 ns covers both synchronizers of the reset, the two flops
  that follow each of them, the reset pipeline and the clock-gate latch. The
  derivation is in *Specification of the mask allocator*, section Minimum
  reset length.
* The port budgets below count from the mean clock arrival at the block's
  registers. The block's clock tree is balanced internally, and its insertion
  delay is part of the Liberty views, so the chip's tree must deliver
  ``core_clk`` to the neighbours' registers in step with that arrival.
* In scan shift both clocks run at 10 ns, ``scan_en`` and ``test_mode`` are 1,
  and both resets must be held high. The block has 19 scan chains, each on one
  clock (chain 18 on ``fab_clk``, the rest on ``core_clk``).

Port budgets
------------

The figures are the outside share of the cycle, against the mean clock
arrival. Every ``-min`` is 0. In scan shift every port has 3.0 ns.

=====================================  =========  ===================================
ports                                  clock      budget outside the block
=====================================  =========  ===================================
``in_*``                               core_clk   380 ps, in and out
``egN_*``                              core_clk   330 ps, out and in
``ml_*``                               fab_clk    625 ps, in and out
``scan_*``, ``test_mode``              core_clk   380 ps in functional mode
=====================================  =========  ===================================

Outline and pins
----------------

The block is an L around the serializer, which takes the south-east quarter of
the bounding box. The notch is free of the block's cells, wires and supply
straps. The planned bounding box is derived in *Specification of the mask
allocator*, section Block outline, and the LEF that the hand-off builds is the binding outline.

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

Each notch edge carries 1,032 egress pins on two layers. The pin order is part
of the hand-off.

The block routes signals on M1 to M7 and uses M8 and M9 for its supply grid.
Its IR analysis takes the supply at its own M9 grid as ideal and uses the whole
3% static drop inside the block, so any drop in the chip's grid ahead of it
comes on top.

Hand-off
--------

``make handoff`` will build these views from a clean checkout, once the target
exists:

==================  =========================================================
view                contents
==================  =========================================================
GDS                 the top with the eight partitions merged, and the
                    partition alone
LEF                 abstracts of the top and of the partition
Liberty             timing models at SS, TT and FF, each written at its own
                    corner
netlist             the final Verilog netlist of each level
SPEF                extracted parasitics of each level
SDC                 the block's constraints, by mode (``func``, ``shift``)
pin order           the ports of the top, by edge and layer
rebanking note      *Rebanking of the mask tile*
==================  =========================================================

What is estimated
-----------------

* Every SRAM timing arc, in the block's Liberty views and in its sign-off,
  rests on a single typical SRAM Liberty view with a 10% derate. The SS and FF
  views are therefore estimates on every path through a mask or coverage
  macro.
* The macro powers used for the IR analysis (3.0 mW per ``fakeram_256x64``,
  1.5 mW per ``fakeregfile_64x64``) are planning figures.
* The outline is planned from an estimated cell count until the first
  synthesis sets it.

No measured figure is given here yet. Results will be recorded with the runs
that produce them.
