Partition input minimums and spare cells
========================================

Run ink-22 (see the run index), on the release 1.1 layouts ink-21 and top-29.

Input minimums
--------------

At release 1.1 every partition input had a minimum input delay of 0 ps,
counted from the early clock arrival at the partition's register nearest the
mean. The partition then held 443 hold cells, 421 of them behind its inputs,
two to four a pin. Inside the block the top launches every one of these inputs
from its own registers, through repeaters, so the pins see data well after
that reference. ``make ink-input-arrival`` loads both final netlists with
their parasitics as flat timing does, takes in each copy the register nearest
its mean arrival, and reads the earliest arrival at each pin over the eight
copies. On ink-21 inside top-29, at FF:

.. code-block:: text

   group       inputs  hold  func_FF
   pixel           40   100    60.4 px_data[28] u_ink3
   config          39    80    51.2 cfg_valid u_ink3
   mask write      75   210    49.6 mw_valid u_ink3
   limiter         12    28    67.1 thin_region[0] u_ink5
   reset            1     3   136.9 rst_n u_ink3
   test             4     0    20.9 scan_in[1] u_ink5

SS reads about twice these figures and the shift mode the same, so FF binds.
The minimums now stand 15 ps below the earliest arrival, rounded down to 5 ps
and held to 50 ps (*Integration of the mask allocator*, section Partition
input minimums): 45 ps for the pixel inputs, 35 ps for ``cfg_valid``, 30 ps
for ``mw_valid``, 50 ps for the other configuration, mask write, limiter and
reset inputs, and 0 for the test inputs.

With fewer hold cells, ten inputs drove their port registers directly, and
sign-off's electrical check failed on them (``port_buffers``, 10 ports). The
hold cells at the pins had served as the port buffer. The route stage now
gives a port buffer to every input that meets anything but a buffer or delay
cell after its hold repair (11 added), and the port buffers are dont_touch, so
the clock stage's area pass no longer takes four of them out.

Spare cells
-----------

Nine clusters of 14 cells (126 spares and nine tie cells) are placed after
global placement, before the scan stitch. Each cluster's flop joined a
core_clk chain and a leaf of the tree, and the scan shift check passes
through both chains with 3,236 registers. The structure check flags neither
the open outputs nor the tied inputs, so no ``[[allow]]`` entry was needed.
The restitch after the tree removed buffers that drive nothing, which would
have taken the spare inverters and buffers, so it now keeps dont_touch cells.

Results
-------

==============================  ===============  ===============
figure                          ink-21           ink-22
==============================  ===============  ===============
hold cells                      443              160
hold cells behind inputs        421              145
setup at SS, sign-off timing    26.5 ps          38.5 ps
hold at FF, sign-off timing     7.9 ps           6.3 ps
hold at SS, sign-off timing     27.1 ps          13.1 ps
flow final report, SS setup     13.8 ps          28.9 ps
flow final report, FF hold      9.1 ps           7.2 ps
utilization, placed and final   51.36, 52.36 %   51.73, 52.28 %
placed cells, with taps         13,930           13,821
spare cells                     0                126 and 9 ties
FF hold arc at ``px_data[0]``   75.3 ps          121.0 ps
==============================  ===============  ===============

The hold cells that remain behind inputs are by group: pixel 35,
configuration 31, mask write 73, limiter 5, reset 1. The mask write inputs
need 60 to 91 ps at SS against 40 to 50 ps at FF, since their registers are
clocked late at SS, so each still takes one delay cell at SS. The goal of at
most 150 hold cells is missed by 10. A minimum that follows the corner (the
top's arrivals at SS are about twice those at FF) would take most of the mask
write cells, but a single figure for every corner is what the constraints and
sign-off's port entries hold.

Sign-off ran on ink-22 with ``--only timing`` (all eight checks pass),
``--only design,structure`` (both pass) and ``--early`` on the placed DEF
(all five pass). Flat timing of ink-22 inside top-29, in the functional mode,
passes at FF (setup 265.0 ps, hold 4.0 ps on an ingress input of the top, 4.5
on ink-21) and at SS (setup 28.9 ps, 13.8 on ink-21, hold 21.4 ps), and leaves
at least 13.2 ps over every new minimum at FF (``thin_region[4]`` of ink 5).
The rest of sign-off, the equivalence proof with the spare flops in it, flat
timing in the shift mode, the hand-off views and their read-back were not run.

Later steps
-----------

The minimums were taken again on the new top, by corner and over three
layouts, in runs ink-23 to ink-25 (*Release 1.2 put together*), which leave 67
hold cells in the partition.
