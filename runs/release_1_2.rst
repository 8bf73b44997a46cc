Release 1.2 put together
========================

Release 1.2 lays out both levels again from the release 1.1 RTL, with the
changes whose causes the run record *Costs of release 1.1 before recovery*
found. The partition is run ink-25 and the top run top-32, both built at
commit ``0f26a4b``. Function, latencies and the top's interface are
release 1.1's.

What changed
------------

* Egress: one BUFx12f under every egress pin of all eight inks, and inks 4 to
  7 mirrored (MY), so that their egress pins lie 16 um nearer the notch
  (*Top egress: partition orientation*, top-30a to top-30d).
* Repeater plan: placement estimates from M4 and M6 east to west and M7 north
  to south, repair with BUFx12f and larger at most 150 um apart, and the
  placer's own repair off (*Integration of the mask allocator*, section
  Repeater plan; top-30e).
* Hub fan-out: a trunk of BUFx12f along each partition column for every
  register output that reaches four partitions or more, stages of at most
  170 um (*Top hub fan-out: planned trunks*, top-31 to top-31e, top-32a and
  top-32b).
* Partition input minimums from the top's earliest arrivals, by corner
  (*Integration of the mask allocator*, section Partition input minimums;
  ink-22 to ink-25).
* Spare cells: nine clusters of 15 in the partition and five of 37 at the top,
  their flops on the scan chains.
* The flow repairs the ingress inputs' hold 5 ps early, since flat timing read
  them up to 5 ps worse than the top alone (top-32c, top-32d).

Putting them together
---------------------

The first layout with the new floorplan and repeater plan together (top-31,
on ink-21) missed setup at SS by 136 ps: repair had strung 17 buffers from
``u_ml_router.mw_data[56]`` to ``u_ink7`` on a tree of its own. The same
netlist on the partition of ink-22 met setup with 53.7 ps, so the miss came
from one tree's shape, not from the plan; the hub's trunks (top-31e) give
every broadcast net a planned shape. At 200 um a stage, two trunk inputs
reached 325 ps of slew against 320 (top-32a); at 170 um none is over
(top-32b).

Flat hold at FF failed on the ingress inputs once (-1.5 ps on top-32c, the
top on ink-23), although the top alone read +3.4 ps. Flat timing counts the
top's input budgets from a partition register, whose early clock arrival lies
a few ps after the top's own reference. The flow now repairs these inputs'
hold 5 ps early (top-32d: +7.2 ps flat).

The partition's hold cells went from 443 (ink-21) to 160 with one minimum a
group for both corners (ink-22), to 172 with a mask write minimum of 55 ps
(ink-23, not taken: the top took 159 more hold cells), and to 67 with
minimums by corner (ink-24). The figures over three layouts (ink-25) gave the
same layout as ink-24, so the top of ink-24 (top-32) stands on ink-25 as it is.

Figures
-------

Cells from ``make cells``, slacks and power from the sign-off runs named in
the README, flat timing from ``make top-flat``.

====================================  ================  ================
figure                                release 1.1       release 1.2
                                      (ink-21, top-29)  (ink-25, top-32)
====================================  ================  ================
top repeaters                         14,014            4,168
top egress drivers                    771               2,056
top hold cells                        1,443             1,377
top placed cells, taps aside          21,207            13,025
top placed cells, taps and spares     21,207            12,840
aside
partition hold cells                  443               67
partition placed cells, taps aside    13,507            13,359
block hold cells                      4,987             1,913
partition setup at SS / hold at FF    +26.5 / +7.9 ps   +34.6 / +6.6 ps
top setup at SS / hold at FF          +51.9 / +9.8 ps   +65.9 / +11.0 ps
flat setup at SS / hold at FF         +13.8 / +4.5 ps   +22.0 / +7.5 ps
core-clock skew, SS / FF              72.1 / 45.9 ps    44.5 / 36.8 ps
SLVT share, partition / top           5.3 / 20.9 %      4.7 / 4.0 %
partition power                       40.627 mW         40.719 mW
top's own power                       4.301 mW          4.535 mW
block power (top run)                 329.319 mW        330.29 mW
====================================  ================  ================

Not run or not checked
----------------------

* No metal-only fix was made with the spares.
* Each layout was placed once with the placer's fixed seed; hold at FF moved
  by up to 8 ps between layouts with no change near the paths that bind.
