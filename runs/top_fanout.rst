Top hub fan-out: planned trunks
===============================

Runs top-31a to top-31e, layouts of the top from commit ``d70f30f`` with the
repeater plan of 150 um, on one build of the partition's views (ink-21). Run
top-31 is the same commit unchanged, built on the same views. No sign-off was
run on them.

Cause
-----

The hub drives its broadcast buses (``mw_data``, ``cfg_data``, ``mw_addr``,
``px_region``, ``cfg_addr``, ``thin_region``, ``thin_factor`` and their valid
bits) to the north edge of all eight partitions, along the west column and the
east column of the L. Repair built its own tree on each of these nets. On
top-31 ``repeater_chains.py`` walks 962 repeaters back to the 64
``mw_data`` registers and 513 to the 32 ``cfg_data`` registers, 15 and 16 a
net, with a median step of 39 um between repeaters where the plan allows 150.
The worst path of the top ran through one such tree, 17 buffers from
``u_ml_router.mw_data[56]`` to ``u_ink7``, and missed setup at SS by 136 ps.

The registers sit where their own inputs pull them: ``mw_data`` at x = 17 to
30 um on the hub's west side, ``cfg_data`` at the hub's north edge, and the
limiter's ``thin_region`` and ``thin_factor`` in the row channels at y = 244
and 320 um. Each is driven through an inverter from the flop's inverted
output, which the walk counts as the register's.

Fix
---

``flow/mpa_top/fanout.tcl`` runs after the port buffers and before repair. It
takes every net that a register (or an inverter behind one) drives and that
reaches at least four partitions, 133 nets on this netlist. A BUFx16f beside
the driver feeds one trunk of BUFx12f for each partition column, at the
median x of that column's pins, running up and down from the driver's row.
A stage carries at most 200 um of trunk and branch wire, and each trunk
buffer stands in the channel just above the last pin that its stage drives.
A leg that no longer fits in the root's stage starts with a buffer of its own
beside the driver. The trunk buffers and nets are kept from repair.

Trials
------

Placement figures are those of the place stage: repeaters on the hub nets
that the script built, overflow and worst setup slack at SS on its global
route.

========  ==========================================  =======  ========  ========
run       change                                      trunk    overflow  setup at
                                                      buffers            SS (ps)
========  ==========================================  =======  ========  ========
base      none                                        --       0         55.2
top-31a   BUFx12f root, each leg 200 um on its own    483      2         30.7
top-31b   legs share the root's 200 um                848      0         49.2
top-31c   31b, one head per column                    845      0         44.2
top-31d   31b with 250 um stages                      639      3         60.1
top-31e   31b with a BUFx16f root and heads           848      0         42.8
========  ==========================================  =======  ========  ========

Top-31a left the root driving about 800 um (``mw_addr[0]`` to ``u_ink7``, 149
fF, 907 ps slew) and missed setup by 48.7 ps at the final stage. Top-31c saved
three buffers and is not kept. Top-31d missed setup by 81.0 ps on
``u_ink1/scan_in[0]`` with 19 overflow edges at the route stage. Top-31b met
setup (+32.0 ps) but missed hold at FF by 1.6 ps on ink 5's egress and flat
hold at FF by 1.5 ps on an ingress input (-1.4 ps on the base too), and two of
its trunk pins exceeded the slew limit by up to 6.5 ps. Top-31e, the script
as it stands, was taken through the final stage and flat timing.

Result
------

==============================  ==============  ==============
figure                          top-31          top-31e
==============================  ==============  ==============
repeaters                       4,647           3,298
hub fan-out repeaters           2,924           1,712
placed cells, taps aside        22,205          20,988
hold cells                      1,185           1,308
setup at SS / hold at FF        -136.1 / 6.4    8.8 / 6.8
flat setup SS / hold FF         -138.2 / -1.4   13.8 / 5.1
flat skew SS / FF               73.3 / 42.8     66.0 / 34.3
SLVT share                      8.2 %           4.7 %
overflow, place / route stage   0 / 6           0 / 7
router violations               0               0
max slew violations             0               1 (-77.4 ps)
hub fan-out wire (um)           132,964         158,992
==============================  ==============  ==============

Hub fan-out repeaters by register group:

==========================  ====  ===========  ===========
register group              nets  top-31       top-31e
==========================  ====  ===========  ===========
``u_ml_router.mw_data``     64    962          415
``u_ingress.cfg_data``      32    513          227
``u_ml_router.mw_addr``     10    159          50
``u_limiter.thin_region``   6     109          34
``u_ingress.px_region``     6     100          57
``u_ingress.cfg_addr``      6     99           36
``u_limiter.thin_factor``   5     59           30
valid bits and reset        --    80           44
``u_ingress.px_data``       221   843          819
==========================  ====  ===========  ===========

``mw_data`` now takes 6.5 repeaters a net and ``cfg_data`` 7.1, against the
estimate of about 5. The difference is the run from the hub's west side to
the east column (126 um for ``mw_data``), which takes a head beside the
register for each leg there.

After these runs
----------------

The trunks went into the flow with two changes, on the partition of ink-22
(top-32a and top-32b in the run index). A stage whose first pin lies farther
than a stage may reach is left to repair, which buffers it along the way; the
slew of ``u_ink0/thin_valid`` was the case. And a stage carries at most 170 um:
at 200 um two trunk inputs still reached 325 ps against 320 on top-32a, at
170 um none is over (top-32b). The route stage's global route of top-32, the
release layout, has no overflowing edge.

Open points of top-31e
----------------------

* The route stage's global route has 7 overflow edges (6 on the base), so the
  bar of no overflow is not met. The router finished without violations.
* ``u_ink0/thin_valid`` reaches 397 ps of slew against 320. Its only load
  lies 266 um from the register, and a leg whose first pin is farther than
  200 um still gets one buffer beside the register and none on the way.
* The trunk walk counts each column's entry once for every leg, and puts the
  trunk of the west column at inks 4 to 7, 69 um from ink 3's pins, so the
  hub fan-out wire grew by 26,000 um.
* A copy of the ``mw_data`` registers at the column channel for inks 0 to 2
  would take the east heads off those nets, about 2 a net, for 64 more flops
  whose inputs then run 100 um. It was not made.
* Moving the broadcast registers to the middle of their loads was not tried.
  The middle of ``mw_data``'s pins lies over ink 4. The nearest free point
  there adds about 180 um to every register input.
* Every run was placed once, with the placer's fixed seed. Hold at FF moved
  by 8.4 ps between top-31b and top-31e with no change near the failing
  paths.
