Runs
====

Partition ``mpa_ink``, from the placed layout onwards, the top ``mpa_top``
(runs top-01 to top-51) and the wide top ``mpa_wide`` (runs wide-1 to
wide-6). Slacks are the flow's own figures (SS setup, FF hold,
functional mode), on extracted parasitics from the final stage on and on
placement estimates before it, unless a sign-off run is named. In the
partition TNS was 0 at SS and FF in every run that reached the final stage,
and at the top in every such run with a positive WNS. Utilization is that of
the floorplan check in the partition, placed and final, whose target is 51 to
53% (taps counted from ink-17 on, left out before), and the sign-off figure
(cells, taps and macros over the core) at the top. Overflow counts gcell edges
at the first global route of the stage named (of the route stage for final and
sign-off rows). DRC counts the router's violations and, for sign-off runs, the
deck's markers beyond those of a stock block. The top's die is its bounding
box.

=======  ======================================  ============  ========  ========  ========  ===========  ==========  ==================
run      change                                  stage         WNS (ps)  hold      overflow  DRC          die (um2)   utilization
=======  ======================================  ============  ========  ========  ========  ===========  ==========  ==================
ink-01   clock stage repaired at SS and FF       clock         0.4       12.0      --        --           7555        --
ink-02   scan chains stitched by clock leaf      clock         -5.3      7.3       --        --           7555        --
ink-03   delay cells for hold                    clock         8.5       12.1      --        --           7555        --
ink-04   SRAM clock two stages ahead             clock         12.0      12.1      --        --           7555        --
ink-05   first route                             route         --        --        0         608 pins     7555        --
ink-06   macros on the track grid                route         --        --        0         27           7555        --
ink-07   pins between the M5 straps              sign-off 1    49.5      11.8      0         0, 0         7555        51.13, 53.55
ink-08   port buffers, route hold margin 6 ps    final         23.9      11.5      0         0            7555        51.14, 53.88
ink-09   hold repair on missed ends, 2117 sites  final         32.6      7.1       0         0            7562        51.19, 53.01
ink-10   clock-stage hold margin 6 ps            final         40.9      5.8       0         0            7562        51.19, 52.99
ink-11   2119 sites                              final         32.5      5.3       0         0            7569        50.95, 52.66
ink-12   2118 sites                              final         45.6      6.1       0         0            7566        51.02, 53.12
ink-13   2116 sites                              sign-off 2    49.1      1.7       0         0, 0         7559        51.09, 52.87
ink-14   M5 straps over the register files       sign-off 3    49.5      2.2       0         0, 0         7559        51.09, 52.87
ink-15   bench in the design, last RTL change    sign-off 4    49.5      2.2       0         0, 0         7559        51.09, 52.87
ink-16   area recovery at the route stage        final         43.4      5.7       0         0            7559        51.09, 52.87
ink-17   taps by kit rule, FF tree, area pass    sign-off 5    44.2      4.9       0         0, 0         7560        51.38, 52.24
ink-18   M5 every 3.6 um, taps on both wells     sign-off 6    30.8      7.2       0         0, 0         7560        51.45, 52.46
ink-19   end caps on the east edge kept          sign-off 7    --        -5.0 SS   0         0            7560        51.36, 52.07
ink-20   hold at SS and FF, margin 10 ps         slack only    35.3      -2.4      0         0            7560        51.36, 52.37
ink-21   SDC read again on global routes         sign-off 8    26.5      7.9       0         0, 0         7560        51.36, 52.36
ink-22   input minimums from the top, spares     timing only   38.5      6.3       0         0            7560        51.73, 52.28
ink-23   mask write minimum 55 ps, not taken     final         28.8      9.4       0         0            7560        --, 52.30
ink-24   input minimums by corner                final         22.0      7.5       0         0            7560        --, 52.31
ink-25   ink-24's layout, minimums over 3 tops   sign-off 10   34.6      6.6       0         0, 0         7560        51.73, 52.31
ink-26a  spare flops on the nearest leaf         timing only   34.7      6.9       0         0            7560        --, 52.27
ink-26b  BUFx12f at the clock root alone         final         18.9      1.0       0         0            7560        --, 53.01
ink-27   ink-26a as a flow step, release 1.2.1   sign-off 11   34.7      6.9       0         0            7560        51.73, 52.27
ink-28   BALANCE.line by ECO on ink-27, 1.3      sign-off 12   34.4      6.9       0         0            7560        51.73, 52.27
ink-29   release 1.3's RTL at 869 ps             timing only   21.9      8.4       0         0            7560        51.76, 52.60
ink-30   RMW selects at P3, test enable repair   sign-off 13   35.6      7.1       0         0, 0         7560        51.65, 52.26
ink-31   HB2 ahead of each scan chain            final         20.4      6.4       --        --           7560        --, --
ink-32   pins from release 1.3's extract         final         37.1      8.7       --        --           7560        51.70, 52.56
ink-33   spare flops on free-running leaves      final         11.2      10.1      0         0            7560        51.70, 52.28
ink-34   case analysis lifted for slew repair    sign-off 14   20.3      6.1 TT    0         0, 0         7560        51.70, 52.31
ink-35   input minimums from top-41, margin 6    final         12.2      5.9       --        --           7560        --, --
ink-36   minimums from top-41 and top-43         final         14.8      6.6       --        --           7560        --, --
ink-37   minimums 9 to 15 ps under three tops    final         10.4      5.7       --        --           7560        --, --
top-01   first floorplan                         place check   --        --        22,922    --           --          --
top-02   12 um column channel, arm pins moved    place check   --        --        18,276    --           --          --
top-03   arm egress as unbuffered M7 drops       place check   --        --        32        --           --          --
top-04   routed partition's views                place         53.7      --        46        --           118458      --
top-05   scan chains, test ports free            place         -601.1    --        32        --           118458      --
top-06   scan enable untimed to the fabric side  place         23.3      --        62        --           118458      --
top-07   tree with the partitions' insertion     clock         11.1      -4.7      --        --           118458      --
top-08   BUFx4 at every partition clock pin      clock         -42.3     5.0       --        --           118458      --
top-09   BUFx12f at every partition clock pin    clock         -7.5      4.8       --        --           118458      --
top-10   clock buffer for ink 2 alone            clock         14.7      4.7       --        --           118458      --
top-11   first detailed route                    route         --        --        26        11,301       118458      --
top-12   abstract obstructions at the outline    final         48.5      -4.8      14        0            118458      --
top-13   12 um channel under ink 3               final         -108.6    4.0       10        0            118934      --
top-14   setup margin 30 ps                      final         65.8      5.4       8         0            118934      --
top-15   notch 12 um beside the west column      final         -5.5      6.7       4         0            118934      --
top-16   global route derate 0.15                sign-off 1    90.3      6.6       6         0, 0         118934      52.97
top-17   egress drivers under inks 0 to 2        sign-off 2    75.9      5.6       3         0, 0         118934      53.15
top-18   soft blockages at the channel ends      final         61.8      -1.8      3         0            118934      --
top-19   a buffer on every input port            final         72.0      5.9       2         0            118934      --
top-20   FIFO row gates in the RTL               final         -95.9     6.6       1         0            118934      --
top-21   setup margin 60 ps                      sign-off 3    105.1     6.7       1         0, 0         118934      53.11
top-22   channels rounded down to the grid       sign-off 4    95.0      0.4       2         0, 0         118458      53.33
top-23   rows two short of the north edge        final         75.7      1.6       3         0            118458      --
top-24   partitions' own power counted           sign-off 5    90.7      3.1       3         0, 0         118458      --
top-25   M8/M9 2.0 um every 10 um, bump pads     sign-off ir   47.8      1.5       3         0            118458      --
top-26a  clock buffer by an egress drop < 20 um  final         70.0      2.8       2         0            118458      --
top-26b  placer keeps no buffer                  final         82.4      7.7       3         0            118458      --
top-26c  setup margin 20 ps                      final         22.4      4.1       2         0            118458      --
top-26d  rail via stacks of two columns          final         66.4      7.5       1         0            118458      --
top-26e  10% reserve on M5 to M7                 final         71.3      9.3       0         0            118458      --
top-26f  soft blockages at channel crossings     final         80.5      -1.3      1         0            118458      --
top-26   hand-off abstract, all of top-26a to e  sign-off 6    80.0      10.0      0         0, 0         118458      53.11
top-27a  rows from one above the south edge      final         -127.4    3.7       0         0            118458      --
top-27b  top-27, M8 back on the die's grid       final         73.8      5.4       0         0            118458      --
top-27   rows from two above the south edge      final         77.5      2.0       0         0            118458      --
top-28a  on the ink-21 partition                 final         -141.1    --        --        0            118254      --
top-28   repair one corner a session             sign-off 7    57.9      10.3      0         0, 0         118254      53.85
top-29   release 1.1 ECO on top-28               sign-off 8    57.9      10.3      --        0, 0         118254      53.85
top-30a  1.1 plan, inks 3 to 7 in N              final         40.0      -3.0      0         0            118254      --
top-30b  inks 3 to 7 mirrored                    final         10.5      9.7       1         0            118254      --
top-30c  inks 4 to 7 mirrored                    final         59.0      9.2       1         0            118254      --
top-30d  inks 3 to 6 mirrored, ink 7 turned      place         --        --        92        --           118254      --
top-30e  repeater plan, 1.1 floorplan            final         52.0      7.8       0         0            118254      --
top-31   top-30c and top-30e together, ink-21    final         -136.1    6.4       6         0            118254      --
top-31a  hub trunks, 200 um a leg                final         -48.7     7.4       --        0            118254      --
top-31b  legs share the root's stage             final         32.0      -1.6      0         0            118254      --
top-31c  one head a column                       place         --        --        0         --           118254      --
top-31d  250 um stages                           final         -81.0     -5.9      --        0            118254      --
top-31e  BUFx16f roots and heads                 final         8.8       6.8       7         0            118254      --
top-32a  trunks and spares on ink-22             final         58.3      7.5       --        0            118254      --
top-32b  trunk stages at most 170 um             final         50.7      8.6       --        0            118254      --
top-32c  on ink-23                               final         67.4      3.4       --        0            118254      --
top-32d  ingress hold repaired 5 ps early        final         60.6      6.8       --        0            118254      --
top-32   on ink-24 = ink-25, release 1.2         sign-off 9    65.9      11.0      0         0, 0         118254      53.61
top-33   t11 on ink-27                           sign-off 10   32.6      11.2      0         0            118254      54.13
top-34   spare flops on free leaves, 1.2.1       sign-off 11   35.6      9.5       0         0            118254      54.11
top-35   top-34 with eight ink-28, 1.3           sign-off 12   35.6      9.5       0         0            118254      54.11
top-36   release 1.3's flow at 869 ps, ink-30    final         -6.8      11.6      --        --           118254      --
top-36a  on ink-31, limiter misses               final         -29.4     --        --        --           118254      --
top-36b  whole clock 90 ps tighter in synthesis  repair        -293.0    --        10        --           118254      --
top-36c  factor stage alone held tighter         final         10.0      6.1       350       --           118254      --
top-37   soft blockages over row channels        final         10.2      8.9       0         --           118254      --
top-38a  on ink-32, setup repair taken back      final         -128.2    3.7       1         --           118254      --
top-38   egress hold from a 30 ps allowance      final         37.3      1.4       --        --           118254      --
top-39   on ink-33                               final         46.1      7.6       --        --           118254      --
top-40   on ink-34                               slack only    -3.4      10.6      --        --           118254      --
top-41   VT swap on the routed top, 1.4          sign-off 13   16.8      6.6       0         0, 0         118254      53.88
top-42   on ink-35, setup repair taken back      final         -16.5     7.5       0         --           118254      --
top-43   on ink-35, 100 ps egress allowance      final         24.2      6.6       0         --           118254      --
top-44   on ink-36                               final         21.1      9.8       --        --           118254      --
top-45   on ink-37                               final         33.6      9.5       --        --           118254      --
top-46   repaired RTL, 1.6                       final         22.1      12.5      --        --           118254      --
top-47   M8, M9 2.0 um every 6 um                placed        --        --        --        --           118254      --
top-48   M8, M9 1.5 um every 5 um                placed        --        --        --        --           118254      --
top-49   M8, M9 1.9 um every 6 um                final         42.4      9.1       --        --           118254      --
top-50   every tree BUFx12f between straps       final         -19.3     9.2       --        --           118254      --
top-51   root buffers between straps, 1.6        sign-off 1    19.0      9.8       1         0, 0         118254      53.69
wide-1   first floorplan of the wide top, 1.5    groute        24.6      --        25        --           93138       --
wide-1a  strip channel 12 um                     groute        23.9      --        34        --           94088       --
wide-2   write registers left by placement       groute        30.8      --        0         --           93138       --
wide-3   lower row's egress by HB2xp67           sign-off 1    33.9      7.3       0         0, 0         93138       68.13
wide-4   M8, M9 1.9 um every 6 um, 1.6 RTL       final         36.3      5.5       --        --           93138       --
wide-5   fab_clk's root between straps           final         28.6      5.8       --        --           93138       --
wide-6   core_clk's root too, 1.6                sign-off 1    37.0      6.1       4         0, 0         93138       67.84
=======  ======================================  ============  ========  ========  ========  ===========  ==========  ==================

Records:

* ``ink_clock_hold.rst``: hold cells after the tree (ink-01 to ink-04, ink-08,
  ink-09).
* ``ink_route_access.rst``: SRAM pin access and pins on the straps (ink-05 to
  ink-07).
* ``ink_signoff.rst``: the three sign-off runs, the core width and the
  register files' supply (ink-07 to ink-14).
* ``top_floorplan.rst``: global route overflow of the first floorplans and the
  grid check against the partitions' supply straps (top-01 to top-04).
* ``top_clock_route.rst``: scan, the clock tree against the partitions'
  insertion delay, the partition abstract at the first route, overflow and
  setup from run to run, egress drivers and port buffers (top-05 to top-22).
* ``top_signoff.rst``: the top's sign-off runs, the drop at the north edge
  of the hub, the flat timing across the hierarchy, and where the drop with
  the partitions' power builds up (top-16, top-17, top-21 to top-24).
* ``top_closure.rst``: the top's drop with the partitions' power, global
  route overflow, the partition clock rule, cells by kind, and the partition
  area with taps counted (top-25, top-26, top-26a to top-26f, ink-16).
* ``make_signoff.rst``: ``make signoff`` from a clean checkout, twice.
* ``release.rst``: every release from 1.0 to 1.5: ``make signoff``, ``make
  handoff`` and the release bars from a fresh clone, and for 1.1 the views
  compared with 1.0.1's.
* ``bound_checks.rst``: the mask write bound and the per-partition DR-1
  checks in the second bench, which the partition's sign-off now runs too.
* ``top_outline.rst``: the top's layout brought inside its outline, and the
  hand-off read-back held to the outline exactly (top-27a, top-27b, top-27).
* ``ink_utilization.rst``: the partition's utilization with taps counted, the
  taps, ties, hold cells and clock tree read and cut, and the outline kept
  inside the die (ink-17 to ink-21).
* ``top_reclose.rst``: the top closed again on the new partition, with setup
  and hold repaired one corner at a time (top-28a, top-28).
* ``eco_1_1.rst``: the release 1.1 change put into the routed top of 1.0.1 by
  ECO, with its cells, nets, frozen figures and touched paths (top-29).
* ``ink_input_hold.rst``: the partition's input minimums taken from the
  top's arrivals in flat timing, the hold cells they save, and the spare
  cells (ink-22).
* ``recovery_1_2.rst``: the costs of release 1.1 measured before release
  1.2 (cells by kind, the top's repeaters by cause, power by group) and the
  power goals drawn from them (ink-21, top-29).
* ``top_egress.rst``: the partitions' orientation for the least egress
  buffering (top-30a to top-30d).
* ``top_fanout.rst``: the hub's broadcast nets built as trunks along the
  partition columns (top-31, top-31a to top-31e).
* ``ink_clock_power.rst``: the partition's clock tree grown by the spare
  flops, and two attempts on its power after release 1.2 (ink-26a, ink-26b).
* ``top_power.rst``: where the top's own power went in release 1.2, and the
  changes worth trying, estimated from the sign-off runs without a new
  layout (top-29, top-32).
* ``release_1_2.rst``: release 1.2 put together, its timing, cells, hold
  cells and power against release 1.1 (top-32a to top-32, ink-23 to ink-25).
* ``mutant_survivors.rst``: the partition's three mutant survivors, caught by
  three extended runs of the bench (``so-ink-mut``, ``so-top-mut``).
* ``power_budget.rst``: the power goals derived again with the port-driven
  ingress wire, the savings listed against the gap, and trials t0 to t11
  judged on one power estimate at global route (ink-27, top-33, top-34).
* ``model_derate.rst``: the 5 % derate on the partition views' clock-to-output
  arcs in the top's sign-off timing against flat timing, on ink-25 inside
  top-32 (``model-derate``).
* ``eco_1_3.rst``: release 1.3's ``BALANCE.line`` put into the routed
  partition of release 1.2.1 on its spare cells, with the mapping, timing
  before and after routing, the mask list and the sign-off figures (ink-28).
  The top's layout is top-34's; top-35 is its sign-off with the ECO'd
  partitions merged in.
* ``ink_1_4.rst``: the partition at 869 ps, with its path classes before and
  after, the read-modify-write selects at P3 (DR-30), test-enable slew, pins,
  spare flops on free leaves and the hold-cell attempts (ink-29 to ink-37).
* ``top_1_4.rst``: the top at 869 ps, with the kept cells' slack (DR-32), the
  limiter, hub logic in a channel, setup repair taken back and the ingress
  gate (top-36 to top-45).
* ``tops_1_6.rst``: both tops laid out again for release 1.6 with the
  repaired RTL, the denser M8 and M9 mesh and the root buffers between the
  straps, and every level's sign-off at SS (top-46 to top-51, wide-4 to
  wide-6, ink-34 at SS).
* ``wide_1_5.rst``: the wide top of release 1.5, with the first global
  route's overflow and the write registers, the lower row's egress hold, the
  paths by class, the kept cells and the sign-off figures against the L's
  (wide-1 to wide-3).
* ``bench_1_3.rst``: the model and bench of release 1.3's ``BALANCE.line``,
  its cases on the RTL of 1.3 and 1.2.1 and on the synthesised partition, and
  the mutants (``so-top-bench``, ``so-ink-gates``, ``mut-ink``, ``mut-top``).
