Building the mask allocator
===========================

The block is hardened in two levels, the partition ``mpa_ink`` and the top
``mpa_top`` with its eight copies of the partition. Make builds each level
from the RTL in ``rtl/`` to GDS and views. A stage runs again only when the
content of one of its inputs changes, so a clean checkout builds everything
and a rebuild repeats only what changed. The README names the main targets.

Tools
-----

Required tools: the sign-off command ``signoff``, the ASAP7 platform at
``$FLOW_HOME``, OpenROAD (pictures and own checks), Verilator, Tcl and Python 3,
and the synthesis, layout, simulation and equivalence tools named in
``tools/README.rst``, which also says which tool runs each step.

Clock periods
-------------

The functional clock periods are read from the top's design description
(``designs/mpa_top.json``, ``period_ns`` of each clock), which sign-off
compares with the specification's limits. ``constraints/clock_periods.tcl``
takes them from there for the constraints of both levels, and the scripts
that run the testbench, the bound checks and the reset check pass the core
period to the simulator as ``+period_ns``. Since release 1.4 ``core_clk`` is
869 ps (1.15 GHz) in ``func``. The partition's design description states the
same core period, which sign-off gives the bench in the partition's own runs,
so a change of period is made in both descriptions.

Make targets
------------

Build and sign-off
~~~~~~~~~~~~~~~~~~

===============================  ================================================
command                          what it does
===============================  ================================================
``make ci``                      the test command (section Testing)
``make ink``                     partition through placement and its picture
``make ink-views``               partition routed, to GDS, with LEF and Liberty
                                 at SS, TT and FF (``ink-final`` and ``ink-gds``
                                 stop at the routed layout and at its GDS)
``make top-views``               top routed on the partition's views, with its
                                 LEF and Liberty at SS, TT and FF (``top-final``
                                 stops at the routed layout)
``make top-gds``                 top to its GDS, the partitions' GDS merged in
``make top-flat``                flat timing and skew across both levels
``make wide-NAME``               the wide top ``mpa_wide`` by the top's target
                                 ``top-NAME`` (``wide-views``, ``wide-gds``,
                                 ``wide-flat`` and so on), in ``build/mpa_wide``
                                 from its own floorplan, bump plan and settings
``make model-check``             the top's SS timing model timed alone, its
                                 worst slack by interface against flat timing
``make model-derate``            the partition views' clock-to-output arc on
                                 the worst path out of a partition, at SS and
                                 FF, against flat timing
``make handoff``                 GDS, LEF, Liberty, netlist, SPEF and SDC of
                                 every level in ``build/handoff``, read back
``make pin-order``               the committed pin-order files, from the final
                                 layouts
``make signoff``                 every level from a clean checkout to GDS, the
                                 sign-off command on each, and the own checks
                                 (section What make signoff runs)
===============================  ================================================

Reports
~~~~~~~

===============================  ================================================
command                          what it does
===============================  ================================================
``make ink-path-classes``        the partition's worst setup slack at SS by path
                                 class (mask read, coverage read-modify-write,
                                 rank compare, boundary step, inputs from the
                                 hub, egress, outputs to the limiter) on a saved
                                 stage, placement unless ``INK_STAGE`` names
                                 another
``make top-path-classes``        a top's worst setup slack at SS and hold slack
                                 at FF by path class (ingress to each row,
                                 coverage, thinning, mask writes and credits,
                                 egress of each row, ports, resets) on a saved
                                 stage, the final layout unless ``TOP_STAGE``
                                 names another
``make top-egress-hold``         each ink's worst egress hold at FF on the
                                 placed top, less the partition's insertion
                                 delay, before the clock tree is built
``make top-readings``            the worst egress hold at FF as each timing of
                                 the top reads it, and the flat clock spread
                                 with and without the spare flops
``make top-kept-cells``          worst setup slack at SS and hold slack at FF
                                 through the top's kept trunk buffers and egress
                                 drivers, by master, on a saved stage, the final
                                 layout unless ``TOP_STAGE`` names another
``make top-egress``              repeaters, slack and longest net of each
                                 ink's egress
``make top-egress-picture``      the egress nets of inks 3 to 7, each counted
                                 from its partition pin to its port
``make ink-input-arrival``       each partition input's earliest arrival from
                                 the top, over the eight copies, held to the
                                 partition's input minimums
``make spare-clocks``            every spare flop's clock leaf, gate, chain and
                                 nearest free leaf; fails off its chain's clock
``make cells``                   placed cells of both levels by kind
``make costs``                   cells, repeater chains and power by group of
                                 a finished build and its sign-off runs, of the
                                 L or of the wide top (``COSTS_TOP=mpa_wide``)
``make check-layouts``           the partition's final DEF against release
                                 1.4's digest
``make costs-ingress``           the ``in_data`` ingress from port to partition
                                 pin, and the port-driven nets' switching, from
                                 a sign-off run
``make stage-power``             the top's own power by cell kind on a stage's
                                 database, at TT on global routes, with a
                                 sign-off run's workload activity
``make repeater-sizes``          the least-energy buffer for each stage length
                                 and load at SS
``make ir-path``                 each rail's worst drop of a sign-off run split
                                 by layer and via level, read from the run's
                                 own currents
===============================  ================================================

ECO stages
~~~~~~~~~~

Both ECO stages are kept for later fixes, and neither ``make signoff`` nor CI
runs them. The partition's metal-only stage still holds release 1.3's change,
made on release 1.2.1's routed partition. Its edits name that layout's nets,
so it does not apply to the partition that main builds until a fix replaces
them (*Changes by ECO*, section Metal-only ECO of the partition).

===============================  ================================================
command                          what it does
===============================  ================================================
``make top-eco``                 a change made by ECO on the top: the RTL
                                 patches in ``eco/`` on a copy of the sources,
                                 their cones copied into the routed top; stops
                                 while ``eco/`` holds no patch
``make ink-eco``                 the partition's metal-only ECO on the routed
                                 partition, to GDS
``make ink-eco-synth``           the RTL synthesized again, as the ECO
                                 configuration's synthesis netlist
``make ink-eco-masks``           the layers on which the routed partition's GDS
                                 and the ECO's differ; fails on any but the
                                 change's
``make ink-eco-equiv``           the ECO'd netlist against the RTL, from reset
``make ink-eco-views``           the ECO'd partition's views and the arcs that
                                 changed against the partition's
``make top-eco-gds``             the routed top with the ECO'd partitions
                                 merged in
``make top-eco-flat``            flat timing of the top with the eight ECO'd
                                 partitions
``make top-eco-arrival``         input arrivals of the top with the eight
                                 ECO'd partitions
``make ink-eco-picture``         the used spare cells and routed nets
===============================  ================================================

``make check-base`` and the digests in ``eco/base_1_2_1.sha256`` belong to
release 1.3. They hold the base layouts to release 1.2.1's and pass only on a
build of release 1.3's or 1.3.1's commit.

What make signoff runs
----------------------

``make signoff`` (``scripts/signoff.sh``) is run on a clean checkout and takes
these steps in order. Every step runs, and one that needs a layout that did
not build counts as failed.

* The partition: ``make ink-final ink-gds ink-views``.
* The top, on the partition's views: ``make top-final top-gds top-views``.
* The wide top, on the same views: ``make wide-final wide-gds wide-views``.
* ``make check-layouts``: the partition must build to release 1.4's final
  DEF, byte for byte, since the tops' scripts and settings change around it
  (``archive/release-1.4/final_def.sha256``).
* The sign-off command on ``signoff/mpa_ink.toml``, then on
  ``signoff/mpa_top.toml``, then on ``signoff/mpa_wide.toml``, one whole run
  at a time. The partition is signed
  off on ``build/mpa_ink`` directly, and its ``[frozen]`` table holds its
  ports, pins, pin order and outline to release 1.3's interface extract
  (``archive/release-1.3/mpa_ink_interface.def``), from which the partition's
  power grid script places every signal pin.
* The own checks on the final layouts, below.

======================  ========================================================
step                    what it holds
======================  ========================================================
``macros``              no withdrawn SRAM shape in any final netlist
``floorplan-ink``       the partition's final layout against its floorplan and
                        scan targets
``floorplan-top``       the same for the top
``floorplan-wide``      the same for the wide top, pin sides included
``scan-ink``            scan shift simulation through every chain of the
                        partition
``scan-top``            the same for the top, with the partition's netlist
``scan-wide``           the same for the wide top
``reset``               four-state reset simulation of the top: no control
                        output unknown after reset
``bound``               the bound checks on the RTL
``slvt``                the SLVT share of each level
``channels``            the width of every channel between partitions
``channels-wide``       the same in the wide top
``ir``                  each level's drop within its share, and both within 3%
``ir-wide``             the same for the partition and the wide top
``flat-timing``         ``make top-flat``
``flat-timing-wide``    ``make wide-flat``
``input-arrival``       ``make ink-input-arrival``
``input-arrival-wide``  the same in the wide top
``pin-order``           the final layouts of all three levels against the
                        committed pin order
``spare-clocks``        ``make spare-clocks``, all three levels
``handoff``             ``make handoff``, read back
======================  ========================================================

The run ends with a line that counts the steps passed and failed. Only a run
that prints SIGNOFF PASS at every level, with every other step passing, signs
the design off.

Since release 1.4 ``make signoff`` no longer builds release 1.2.1's base
layouts or runs ``make check-base``, and it runs none of the ECO stages'
targets (``ink-eco``, ``ink-eco-masks``, ``ink-eco-equiv``, the top with the
ECO'd partitions, ``top-eco``).

Testing
-------

``make ci`` is the test command. ``.ci/run`` installs the system packages that
it uses and calls it on a clean checkout. It runs its steps in four lanes side
by side: the top's bench and coverage, the partition's bench, the top's
mutants, and the make steps in their order. The make steps are the
partition's flow through global placement (``make ink-ci``) with its
equivalence proof, floorplan check and early sign-off, the top's synthesis
and early sign-off, the wide top's flow through placement and global route
with its early sign-off and floorplan check (and its self-test), the own
checks that need no routed layout with their self-tests, and the document
check. Routing, the final stages and the ECO
stages are left out of CI.

Building each release
---------------------

A release is built from a fresh clone of its commit with no build folder:
``make signoff``, then ``make handoff``, then ``signoff run
signoff/mpa_ink.toml --release``, ``signoff run signoff/mpa_top.toml
--release`` and, from release 1.5 on, ``signoff run signoff/mpa_wide.toml
--release``, in that order and in one clone. The run record *Release 1.3.1*
keeps each such run, a section for each release.

=======  ===========  ==================================================================
release  commit       how it is built
=======  ===========  ==================================================================
1.5      main         from a clone of main beside the project's locked limits
1.4      ``300aee8``  from a clone of the commit beside the project's locked limits
1.3.1    ``e5a274d``  from a clone of the commit made where no locked limits lie beside
                      it (below)
1.3      ``db1bd0d``  from a clone of the commit, as for release 1.3.1
1.2.1    ``bd7a419``  from a clone of the commit, as for release 1.3.1; releases 1.3 and
                      1.3.1 also build it, as the base of release 1.3's ECO, and check it
                      with ``make check-base``
1.2      ``4a4bc48``  from a clone of the commit, as for release 1.3.1
1.1      ``728be20``  from a clone of the commit, as for release 1.3.1: its layout, the
                      1.0.1 top under its ECO and the checks against 1.0.1's views
1.0.1    ``4e6ae4a``  from a clone of the commit, as for release 1.3.1
1.0      ``fd838b0``  from a clone of the commit, as for release 1.3.1
=======  ===========  ==================================================================

Sign-off's lock check compares a clone's copies of the limits with the
project's locked limits when these lie beside the clone. The lock holds
release 1.4's core period of 0.869 ns, which the top's limits also give as
the crossing bound. Release 1.3.1's copies say 0.943 ns, so a clone of it
made beside the project's locked limits fails the lock check on the period
alone. Made where no locked limits lie beside it, the clone signs off at its
own limits, and the lock check reports N/A because it has nothing to compare.
Every earlier release states 0.943 ns as well and is built the same way. For
release 1.3.1, with ``REPO`` the project's repository:

.. code-block:: text

   git clone REPO /tmp/mpa-1.3.1
   cd /tmp/mpa-1.3.1
   git checkout e5a274d
   make signoff
   make handoff
   signoff run signoff/mpa_ink.toml --release
   signoff run signoff/mpa_top.toml --release
