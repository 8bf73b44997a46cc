Partition hold repair after the clock tree
==========================================

Runs ink-01 to ink-04, ink-08 and ink-09 (see the run index). The first clock stage
that repaired hold at SS and FF together added 2,582 hold cells, and took the
partition's utilization far past its target. We traced the cost to three
causes and removed each in turn.

Scan links across the tree
--------------------------

The chains were stitched by location at placement, before the tree existed,
so neighbouring flops on a chain often sat on different leaves, or behind
different clock gates. At FF a scan flop's clock-to-output is about 42 ps, and
a link between two gated branches shares only the root of the tree:

.. code-block:: text

   u_packer.history[654]/CLK     132.82   (behind u_p5_gate)
   u_packer.p4_passes[255]/CLK   155.90   (behind u_p4_gate)
   clock reconvergence pessimism  -8.09
   library hold time               6.80

1,198 endpoints missed hold at the margin, most of them SI pins. The chains
are now stitched again right after the tree, grouped by clock leaf, so that a
chain crosses from one leaf to the next only once per leaf. The split between
the two chains and the column order are as before.

SRAM inputs
-----------

The SRAMs' data, address and enable pins ask for 50 ps of hold from their
typical view, at every corner. With the SRAMs on leaves of their own at the
registers' latency, each of about 420 pins took two to five buffers. Two
changes brought this down:

* The delay cells (HB1 to HB4), barred from synthesis, are allowed for hold
  repair alone. They give about twice the delay of a buffer of the same area.
* Each SRAM clock pin is driven by its own BUFx12f, fed from the net two stages
  above the nearest leaf of the ungated tree. The SRAM is therefore clocked
  one stage ahead of the registers around it. This costs setup at the SRAM
  inputs, which had room, and gives it to the read path.

Padding at the route stage
--------------------------

In run ink-08, after global routing, only 18 endpoints missed the 6 ps margin,
but the repair added 589 cells, since by default the layout tool also pads ends
that meet the margin narrowly. The tool layer now limits hold repair to the
ends that miss the margin, at both stages, and the route stage added 48 cells
in run ink-09.

Results
-------

Clock stage, estimated parasitics, core of 2,115 sites:

=======  ==========================  =========  ==========  ==========  ===========
run      change                      hold ends  hold cells  SS setup    utilization
=======  ==========================  =========  ==========  ==========  ===========
ink-01   SS and FF repaired          1,198      2,582       0.4 ps      58.7%
ink-02   chains by clock leaf        563        1,723       -5.3 ps     57.0%
ink-03   delay cells for hold        563        662         8.5 ps      54.9%
ink-04   SRAM clock two stages up    --         437         12.0 ps     54.1%
=======  ==========================  =========  ==========  ==========  ===========

Utilization in this table is the stage's own figure, which counts taps and end
caps (about 0.9 point above the floorplan check). Hold ends are those that
missed the margin before repair. The run ink-04 log did not list them.

Not checked here: hold at the top level. Between registers the worst hold at
FF is 5.4 ps by the flow's extraction in run ink-14, and flat timing of a
hierarchy is known to read 4 to 6 ps worse than the partition alone.
