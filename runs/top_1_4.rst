Top at 869 ps
=============

Runs top-36 to top-41, the top of release 1.4 laid out again at 869 ps in
its L and notch, with release 1.1's ports, pins and pin order, around eight
copies of the partitions of *Partition at 869 ps*. Slacks are the flow's own
at SS (setup) and FF (hold) on the final layout in the layout's own
constraint mode, and flat timing's (``make top-flat``) where named. Flat
timing reads both levels' netlists and extractions as one design, one corner
a session.

Kept cells at 869 ps (DR-32)
----------------------------

The top's scripts choose two kinds of cells that repair may not change: the
hub's broadcast trunks (BUFx12f stages, BUFx16f at the roots) and the 2,056
egress drivers, sized by run length for the least energy within 150 ps of
slew. At 943 ps their sizes were justified by the slack they left. At
869 ps we took each kind's worst slack on the placed top and again on the
routed one (``make top-kept-cells``, top-41, budgets counted from the
reference register picked on each stage's wires):

=======================  =====  ==============  ==============  ==============
kept cells               cells  setup SS,       setup SS,       hold FF,
                                placed (ps)     final (ps)      final (ps)
=======================  =====  ==============  ==============  ==============
trunk BUFx12f            172    283.9           92.0            85.8
trunk BUFx16f            215    265.0           92.0            50.6
egress BUFx3             337    353.9           272.7           2.6
egress BUFx5             1,013  324.0           254.3           -1.2
egress BUFx6f            197    338.0           276.0           17.3
egress BUFx8             30     342.4           278.1           25.5
egress BUFx10            19     347.0           282.3           26.5
egress BUFx12f           171    291.6           200.7           37.7
egress BUFx16f           289    309.0           247.5           32.1
=======================  =====  ==============  ==============  ==============

Every kind keeps at least 92 ps of setup at SS, above the 56 ps that one
size step down may add to a driver, so no size had to grow for 869 ps, and
the drivers stay RVT, the slowest flavor, which also spares leakage. The
egress hold at FF is what binds: ink 6's BUFx5 drivers read -1.2 ps here,
while sign-off, which times the same top with the partition's views on its
own extraction, read the top's worst hold at +6.6 ps (top-41; +10.6 ps on
top-40), and flat timing reads the egress outputs at +9.1 ps. A smaller or slower driver would help hold,
but the sizes stand at the least energy within the slew limit, so none was
changed. The egress closes with its drivers, so the spare latency cycle and
the egress retiming stage stay unspent (DR-33).

Layouts
-------

Each layout below used the partition of the run named, and the flow of the
run before it with one change.

=======  ========  ============================================  ===========  ==========
run      on        change and outcome                            flow SS/FF   flat SS/FF
                                                                 (ps)         (ps)
=======  ========  ============================================  ===========  ==========
top-36   ink-30    release 1.3's flow at 869 ps                  -6.8, 11.6   -1.1, --
top-36a  ink-31    HB2 chain input in the partition; the         -29.4, --    -29.4, --
                   limiter's factor stage misses
top-36b  ink-31    synthesis held the whole clock 90 ps          -293.0, --   --
                   tighter: tree 120 ps deeper, setup repair
                   taken back, not kept (repair stage)
top-36c  ink-31    only the factor stage held 90 ps tighter;     +10.0, 6.1   -203.9, --
                   global routing overflows by 350 in a channel
top-37   ink-31    soft blockages over the row channels          +10.2, 8.9   +9.9, 6.4
top-38a  ink-32    partition pins as in release 1.3; setup       -128.2, 3.7  --
                   repair taken back again
top-38   ink-32    egress hold in the flow's mode from a 30 ps   +37.3, 1.4   +37.1, 1.4
                   serializer hold
top-39   ink-33    spare flops on free leaves in the partition   +46.1, 7.6   +11.2, 7.6
top-40   ink-34    test enable repaired in the partition;        +6.2, 9.4    +1.5, 6.3
                   sign-off misses 3.4 ps at the ingress gate
top-41   ink-34    VT swap on the routed top                     +8.3, 8.7    +1.9, 8.7
top-42   ink-35    partition of the hold-cell attempts; setup    -16.5, 7.5   -44.2, 6.3
                   repair taken back again, not kept
top-43   ink-35    100 ps egress allowance in the flow's mode,   +24.2, 6.6   +6.4, 5.8
                   not kept
top-44   ink-36    as top-43                                     +21.1, 9.8   +14.8, 6.6
top-45   ink-37    as top-43                                     +33.6, 9.5   +10.4, 5.7
=======  ========  ============================================  ===========  ==========

Top-42 to top-45 served the partition's hold-cell attempts (*Partition at 869
ps*, section Hold cells). Top-42 had its setup repair taken back for egress
hold, -3.6 ps at ``eg7_data[178]`` on global routes even with the 30 ps
allowance, and the three that followed were laid out with an allowance of
100 ps in the flow's own mode. Release 1.4 is top-41, laid out with 30 ps; the
100 ps allowance is not in it.

Limiter (top-36a)
~~~~~~~~~~~~~~~~~

The worst end of top-36a was the limiter's factor register, 815 ps of logic
from the eight-ink sum through a ripple of FAx1 carries with a buffer after
each, on top of 70 ps of clock skew between launch and capture (launch
leaf one level deeper, 5 % OCV on the branches that the two do not share):

::

   u_limiter.sum_total[2]$_DFF_P_/CLK   540.6
   u_limiter.factor_value[3]$_DFF_P_/D  1355.6 arrival, 1326.3 required   -29.4 (VIOLATED)

Synthesis met that stage by its estimate with 3 ps to spare. Held 90 ps
tighter for the whole clock (top-36b), synthesis met the stage, but the top's
tree came out 120 ps deeper (latency 402.9 to 665.4 ps against 285.7 to
544.4 ps), egress hold at SS read -13.4 ps on global routes where no repair
can act (the drivers are kept), setup repair was taken back for the hold it
seemed to cost, and the far mask writes ended at -293 ps. Since top-36c the
synthesis script bounds the factor stage alone, to 90 ps under the period.
The loop's spare cycle stays unspent (DR-34).

Hub logic in a channel (top-36c)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In top-36c global placement put the router's ``half_address`` registers in
the channel between inks 3 and 4, at (86, 317) um, pulled by the partitions'
mask-write pins. The placement step that moves each partition's write
registers next to their source then took the 80 ``mw_addr`` registers there
too. Global routing overflowed by 350 gcell edges on M2, M4 and M6 around
them, and the mask writes to inks 6 and 7 took 18 buffers and 810 ps:

::

   flat func SS: FAIL setup -203.9 ps
   u_ml_router.mw_data[428] -> u_ink6/u_mask_queue.mw_data_q[44]

Since top-37 the channel under each partition, and the one under ink 7, holds
a soft blockage during global placement alone, so that the hub's logic stays
in the hub and repeaters and drivers can still stand in the channels. The
overflow went to 0.

Setup repair taken back (top-38a)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the partition's pins back at release 1.3's places, ``repair_design``
left the limiter's sum at -132 ps on global routes, and setup repair reached
+14.7 ps but was taken back whole:

::

   [INFO RSZ-9930] The repair is taken back (WNS 14.729, TNS -375.2, area -6.0%): it cost hold slack.

The hold it weighed against was egress hold at SS, -14.5 ps at
``eg6_data[178]`` on global routes, which no repair can mend because the
egress drivers and both their nets are kept. The routed top read the same
ports at +21.9 ps. In the layout's own mode the SDC now lets the serializer's
side hold 30 ps of the egress hold. Sign-off and flat timing still judge it
at 0, and the kept-cell table above reads it without the allowance.

Ingress clock gate (top-40)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's timing groups on top-40 passed hold (+10.6 ps) and failed setup
at one end, the enable of the ingress register's clock gate:

::

   fail setup/func/SS: -0.003417 ns (at least 0), in_valid to u_ingress.u_t1_gate.u_cell/ENA

The flow read +6.2 ps there. The ingress budget counts from the register
nearest the mean clock arrival, and sign-off picked that register on its own
extraction 9.2 ps later than the flow had on global routes. The path runs
from the northwest corner's ``in_valid`` pin to the accept gate in the hub
and back to the clock gate, already in SLVT buffers. The finish stage now
extracts the routed wires, picks the reference again, swaps cells on paths
under 20 ps to a lower VT of the same footprint, and gives a clock gate with
under 20 ps at its enable the SLVT gate (35 ps of enable setup against 57 ps
at SS). Only the ingress gate qualified, which took the flow's figure from
-0.2 ps to +8.3 ps. No cell or wire moves.

Flow mode for scan enable (DR-35)
---------------------------------

The layout's own constraint mode gives ``scan_en`` and ``test_mode`` an input
delay of 3.0 ns and a 10 ns bound, the shift budget. No run of the list above
had either port among its worst paths.

Sign-off (top-41)
-----------------

Top-41 on eight ink-34 passed every check of the sign-off command, faults 10
of 10 among them (sign-off run of ``a2888c4``):

::

   figures: ... power_mw=345.28 period_ns=0.869 setup_slack_ns=0.016764 hold_slack_ns=0.006647 ...
   SIGNOFF PASS mpa_top: 32 passed; not applicable: antenna, record

==============================  ============  ============
figure                          top-35        top-41
                                (943 ps)      (869 ps)
==============================  ============  ============
setup at SS, sign-off (ps)      +35.6         +16.8
hold at FF, sign-off (ps)       +9.5          +6.6
flat setup SS / hold FF (ps)    +27.5, +7.1   +1.9, +8.7
flat skew SS / FF (ps)          63.2, 37.1    91.6, 50.4
block power (mW)                327.77        345.28
top's static drop               2.11 %        2.224 %
repeaters                       6,913         6,850
placed cells, no taps, spares   17,451        17,163
hold cells                      2,062         1,848
SLVT share                      9.3 %         13.0 %
==============================  ============  ============

Not run on top-41: a drop analysis with the chip's bump map or package.

Egress hold readings
--------------------

Three timings of top-41 gave three figures for the egress hold at FF: the
kept-cell table above reads ink 6's BUFx5 drivers at -1.2 ps, sign-off
passed the top with +6.6 ps of worst hold, and flat timing reads the egress
at +9.1 ps. We traced the worst end, ``eg6_data[165]``, in each of them with
``make top-readings``, on ink-34 and top-41 as the release run of 1.4
(``300aee8``) built them and on that run's sign-off runs of both levels
(``TOP_BUILD``, ``INK_BUILD`` and ``READINGS_SIGNOFF`` set to its build). The
layouts and runs were only read. The columns are the kept-cell report's
session (FF alone, ``func``), the layout stages' session (SS and FF, the
flow's mode), the top on sign-off's extraction with sign-off's reference,
flat timing, and flat timing on sign-off's extraction of both levels. All
figures are in ps at FF:

===============================  ========  ========  ========  ========  ==========
stage                            kept-     layout    sign-off  flat      flat,
                                 cell      stages                        sign-off's
                                 report                                  extraction
===============================  ========  ========  ========  ========  ==========
clock at ``u_ink6``              133.65    133.65    137.71    137.12    141.11
partition, clock to output       147.58    147.58    147.50    142.21    141.76
driver (BUFx5)                   19.66     19.66     19.47     19.80     19.56
wire to the port                 5.19      5.19      5.33      5.19      5.33
port arrival                     306.08    306.08    310.01    304.32    307.76
budget (``-min``)                0         30        0         0         0
hold uncertainty                 8         8         8         8         8
reference, late less credit      299.33    299.21    301.91    287.27    288.34
slack                            -1.25     +28.88    +0.10     +9.06     +11.42
slack, reference early           +32.93    +2.84     +33.42    +43.10    +42.45
===============================  ========  ========  ========  ========  ==========

The partition's clock and clock-to-output are the view's from its clock pin,
and in flat timing the netlist's from its root clock buffer. The budget
reference is the register nearest the mean clock arrival, picked on each
session's own wires:

==========================  ==========================================  ==============
reading                     reference register                          early, late
==========================  ==========================================  ==============
kept-cell report            ``u_ml_router.mw_data[369]``                265.15, 302.75
layout stages               ``u_ml_router.mw_data[251]``                265.24, 302.63
sign-off                    ``u_ml_router.mw_addr[64]``                 268.59, 305.32
flat                        ``u_ink0/u_packer.p4_passes[184]``          253.22, 290.69
flat, sign-off's            ``u_ink4/u_mask_queue.g_entry[1].word[7]``  257.31, 295.21
extraction
==========================  ==========================================  ==============

From the report of the run:

.. code-block:: text

   readings flow: egress slack, reference late: -1.25
   readings signoff: egress sign-off's reference midway: 286.94
   readings signoff: egress sign-off's slack: 33.37
   readings signoff: egress sign-off's worst hold: 6.65 u_ingress.px_data[219]$_DFF_P_/D
   readings flat: egress reference register: u_ink0/u_packer.p4_passes[184]$_DFF_P_
   readings flat: egress slack, reference late: 9.06

The three figures differ for two reasons.

* The budget reference. The top timed with the partition's views picks it
  among its own 2,101 registers, flat timing among the 28,013 clock pins of
  both levels. At FF the top's registers sit 12.0 ps later on average
  (mean midway arrival 283.95 against 271.95 ps), and the kept-cell report's
  reference arrives 12.06 ps after flat timing's. The view's clock-to-output
  ends 1.90 ps after the netlist's, which gives back 1.76 ps at the port:
  -1.25 + 12.06 - 1.76 = +9.05 ps.
* Sign-off's timer counts an output's hold from the reference's early
  arrival and gives no reconvergence credit, where the layout tool takes the
  late arrival less the credit. Sign-off's own reference midway (286.94 ps)
  agrees with the layout tool's on the same extraction (286.95 ps), and its
  slack for the port (+33.37 ps) with the layout tool's early reading
  (+33.42 ps). Three more ports, each named in ``READINGS_PORT`` for the
sign-off reading alone, agree within 0.06 ps (``eg6_data[186]``
  +33.33 against +33.38 ps, ``eg0_data[117]`` +66.07 against +66.13 ps,
  ``eg2_data[119]`` +41.62 against +41.67 ps). Sign-off's +6.6 ps of the
  release record is its worst hold of the top, the ingress pair
  ``u_ingress.t1_data[219]`` to ``u_ingress.px_data[219]``, and not an
  egress path.

Neither the views nor the corners nor the extraction explains the gap. A
session with SS and FF loaded gives the fast view's clock-to-output at FF,
the same 147.58 ps as a session with FF alone. Sign-off's extraction, with
sign-off's pick of the reference, moves the top's reading by +1.35 ps, and
the flat one by +2.36 ps. The layout stages read +28.88 ps because the
flow's mode leaves 30 ps of the hold to the serializer, so none of them saw
the miss.

Flat timing holds for the chip, at +9.06 ps. The budgets count from the mean
clock arrival at all the block's registers, to which the chip's tree is
balanced, and the reference stands for the serializer's capture clock, which
a hold check takes late. The integration notes carry the finding (*Integration
of the mask allocator*, section Port budgets).

===============================  ==================  ================================
reading                          recorded            traced at ``eg6_data[165]``
===============================  ==================  ================================
kept-cell report                 -1.2 ps             -1.25 ps
sign-off of the top              +6.6 ps, read as    +33.37 ps (+6.65 ps is the
                                 the egress          ingress pair)
flat timing                      +9.1 ps             +9.06 ps
===============================  ==================  ================================

The same run gives the flat spread of ``core_clk`` without the spare flops:
87.0 ps at SS and 50.4 ps at FF, against 91.6 and 50.4 ps with them. At SS
eight spares arrive after the latest functional register (610.7 ps), the
latest of them ``spare_ingress_flop_3`` at 615.3 ps, and none before the
earliest. At FF none lies outside. On sign-off's extraction of both levels
the FF spread is 57.9 ps, spares or not.

Not checked: ``make top-kept-cells`` was not run again, since its session is
the first column's. The other outputs of the top and their setup were not
traced. In the partition's sign-off run of the same release, the setup
report of ``eg_data[197]`` also counts from the reference's late arrival, on
the side of the data path, so sign-off's output figures may be optimistic at
setup too. The top's hand-off model was not timed against these figures
(``make model-check``). No layout was made and no script of the flow changed.
Flat timing's 28,013 clock pins include the 48 SRAMs', which the constraints'
helper does not recognise as macros in a flat session. A separate session on
the same layouts, not kept, put the mean without them 0.04 ps later.
