Partition utilization with taps
===============================

Runs ink-17 to ink-21. The specification counts every standard cell in the
partition's utilization, fill and decap aside, over the core less the macros,
with the target 52% within one point. The floorplan check left the taps out.
Counted, the 1,312 taps of ink-15 put its final layout at 53.76%, 0.76 points
over the window, and the check now fails on that layout
(``tests/cases/floorplan_taps.tcl`` is its bad input). The outline stays at
the locked area, so the cells had to come down: at most 53.0% final, with the
placed layout at 51.0% or more.

Where the points went
---------------------

``make cells`` on ink-15, area in um2 over the 4,281.5 um2 of core less
macros:

============  =============  =============  =============  =============
kind          ink-15 placed  ink-15 final   ink-21 placed  ink-21 final
============  =============  =============  =============  =============
logic         2,124.6        2,129.3        2,119.6        2,121.7
repeaters     62.3           64.2           62.7           45.8
clock tree    --             44.3           --             25.2
hold          --             25.0           --             32.4
taps          38.3           38.3           12.3           12.3
port, scan    0.6            0.6            0.9            0.9
total         2,225.8        2,301.7        2,195.5        2,238.2
utilization   51.99%         53.76%         51.36%         52.36%
============  =============  =============  =============  =============

In ink-15, "logic" holds the synthesized netlist (1,883.6 um2 with the plain
flops), the scan flops' 225.9 um2 over plain ones, 127 tie cells (5.6 um2) and
the resizing of repair. ink-21 has 4,274.3 um2 of core less macros (the
outline change below). The two points from placed to final were the clock tree
(44.3 um2), hold cells (25.0 um2) and a few um2 of repair.

What was read and changed
-------------------------

* Taps. ``tapcell -distance 25`` with end caps put a tap at both ends of every
  row piece. Beside the macros the rows are pieces of 10 um or so, and 978 of
  the 1,312 taps stood there, most of them end caps in pairs. The kit asks for a device within 30 um of a
  tap (ACTIVE.LUP.1), and sign-off wants every cell within 30 um of a tap along
  both of its wells. A row shares its n-well with one neighbour and its p-well
  with the other, so the even rows keep the taps that hold each of their
  pieces within 25 um of one, and an odd row keeps its own only where the even
  rows beside it do not reach. The end caps on the die's east edge stay (see
  the outline change). 423 taps, 12.3 um2. A first version that shared taps
  within each n-well pair only (ink-17) left 126 cells without a tap on their
  p-well, which sign-off's placement check caught.
* Ties. Repair gave every bit of the register files' write masks, which the
  RTL ties high, a TIEHIx1 of its own (127 cells). A constant net never
  switches and the tie has no capacitance limit, so one tie serves each
  register file, and the net is kept whole after that.
* Hold cells. Read per endpoint at FF on global routes in a trial layout, 160
  of the 386 ends that missed were input port registers, by 45 ps on average,
  and 165 were the SRAM write data, by 3 ps. In ink-15 the SRAM inputs had no
  hold cell, since their clock leaves two stages ahead; in ink-21 the 443 hold
  cells stand on 155 input paths and 24 others. The input registers sat on
  free branches of the tree, 15 to 25 ps after the mean arrival that the input
  budgets count from, while most gated registers sat ahead of it, and the
  budgets' reference register arrived 10 ps early in the flow against sign-
  off. Two causes: the flow repaired hold with both corners loaded, where one
  reference register serves both, and it read the SDC before any parasitics,
  so the reference was picked on ideal wires. Hold is now repaired on global
  routes, SS and FF one at a time as sign-off times them, after the SDC is
  read again.
* Clock tree. Built at SS with a 55 ps slew aim, the gated branches came out
  20 to 40 ps ahead of the free ones at FF, where hold binds. The tree is now
  built and balanced with the fast corner loaded, at a 40 ps aim that sign-off
  measured as 47 to 53 ps at TT against its 60 ps limit. It has 142 buffers
  (25.2 um2) against 223.
* Repair. The clock stage, with FF alone, finds every path met, so its setup
  repair only sizes cells down and takes out 386 buffers that timing-driven
  placement put in on its wire estimates. Setup is then repaired at SS on
  global routes, which put back 9 buffers. Two trial layouts without that
  pass kept 0.3 and 0.5 points more.
* Port buffers. Only seven inputs that reach logic have one (0.5 um2). The
  delay cells on the inputs are hold cells, counted above. Each scan input now
  has one delay cell ahead of its chain (see below).
* Route-stage upsizing. From the clock stage to the final layout ink-15 grew by
  2.6 um2; not a cause.

What was tried and not kept
---------------------------

Each was laid out to the final stage on the same netlist and judged there:
``repair_timing -recover_power`` after the tree and ``set_opt_config
-spend_slack 1`` (no gain), placement densities of 0.55 and 0.72 (within the
spread of draws), wire estimates from the extraction rules (no gain),
timing-driven placement without its repairs (placed figure 50.72%, under the
window, and final no lower), input registers clocked a stage ahead by their
own buffers or by latency targets of the tree (hold cells moved to the SRAM
write data, and the tree grew by 17 um2), evening the tree again on global
routes (no gain), and synthesis at high effort with eight tries (11.7 um2 less
after synthesis, none after layout). Five placement seeds of one earlier
version spread the final figure over 0.3 points.

Sign-off on the way
-------------------

* ink-17 (sign-off 5): placement failed on the taps above, and the VSS drop
  was 0.70% against 0.6%, at two clock buffers on the west end of the rows in
  the high column, 4.3 um from the nearest M5 strap. The M5 straps now stand
  every 3.6 um from an offset of 1.836 um, so that no rail end between the
  macros is over 2.4 um from one (was 5.4 um and 0.3 um).
* ink-18 (sign-off 6): every check passed but ``record``; final 52.46%.
* ink-19: the end caps on the east edge kept (52.07%). Sign-off 7 failed hold
  at SS (-5.0 ps) and FF (-1.8 ps) from ``scan_in[0]`` to the first flop of
  its chain, which the flow had not repaired at SS. Stopped.
* ink-20: hold at SS and FF, margin 10 ps, a delay cell ahead of each chain.
  Slack alone: hold -2.4 ps at FF on ``mw_valid``, whose reference register
  sign-off took 12 ps earlier than the flow.
* ink-21: the SDC read again on global routes. Slack alone: setup +26.5 ps
  (SS), hold +7.9 ps (FF), +27.1 ps (SS).

The outline
-----------

The rows now stand 36 nm (one M1 track) inside the south and north edges,
since the kit's cells and the rails and via stacks on the first and last rows
reached 23 nm past the outline. The die is 114.156 x 66.222 um (2,114 sites
by 245 rows, 7,559.6 um2 against 7,560), the core 7,551.4 um2. Every kit cell
but the tap carries a substrate label (3/251) 35 to 48 nm past its right side,
so the end caps on the east edge are kept. The GDS extent is the outline
exactly.

Figures
-------

==========================  ============  ============
figure                      ink-15        ink-21
==========================  ============  ============
placed utilization          51.99%        51.36%
final utilization           53.76%        52.36%
taps                        1,312         423
hold cells                  321           443
clock buffers               223           142
setup (SS), sign-off        +49.5 ps      +26.5 ps
hold (FF), sign-off         +2.2 ps       +7.9 ps
die                         7,558.6 um2   7,559.6 um2
==========================  ============  ============

Utilization is that of the floorplan check, taps counted, on the placed and
final layouts. Setup slack fell by 23 ps, spent on area; the flat timing of
the top is read again on the new views.
