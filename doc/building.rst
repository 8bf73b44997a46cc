Building the mask allocator
===========================

This note lists the tools that the project needs, every make target, and how
each release is built. The README names the main targets.

Tools
-----

Required tools: the sign-off command ``signoff``, the ASAP7 platform at
``$FLOW_HOME``, OpenROAD (pictures and own checks), Verilator, Tcl and Python 3,
and the synthesis, layout, simulation and equivalence tools named in
``tools/README.rst``, which also says which tool runs each step.

Make targets
------------

===============================  ================================================
command                          what it does
===============================  ================================================
``make ci``                      the test command: testbench, mutants, partition
                                 flow through placement with equivalence, early
                                 sign-off of both levels and the own checks
``make ink``                     partition through placement and its picture
``make ink-views``               partition to GDS, with LEF and Liberty at SS,
                                 TT and FF
``make top-gds``                 top to its merged GDS
``make top-eco``                 a change made by ECO: the RTL patches in
                                 ``eco/`` on a copy of the sources, their
                                 cones copied into the routed top
``make top-egress``              repeaters, slack and longest net of each
                                 ink's egress
``make top-flat``                flat timing and skew across both levels
``make model-check``             the top's SS timing model timed alone, its
                                 worst slack by interface against flat timing
``make model-derate``            the partition views' clock-to-output arc on
                                 the worst path out of a partition, at SS and
                                 FF, against flat timing
``make handoff``                 GDS, LEF, Liberty, netlist, SPEF and SDC of
                                 both levels in ``build/handoff``, read back
``make cells``                   placed cells of both levels by kind
``make costs``                   cells, repeater chains and power by group of
                                 a finished build and its sign-off runs
``make ink-input-arrival``       each partition input's earliest arrival from
                                 the top, over the eight copies, held to the
                                 partition's input minimums
``make costs-ingress``           the ``in_data`` ingress from port to partition
                                 pin, and the port-driven nets' switching, from
                                 a sign-off run
``make stage-power``             the top's own power by cell kind on a stage's
                                 database, at TT on global routes, with a
                                 sign-off run's workload activity
``make spare-clocks``            every spare flop's clock leaf, gate, chain and
                                 nearest free leaf; fails off its chain's clock
``make repeater-sizes``          the least-energy buffer for each stage length
                                 and load at SS
``make top-egress-picture``      the egress nets of inks 3 to 7, each counted
                                 from its partition pin to its port
``make pin-order``               the committed pin-order files, from the final
                                 layouts
``make ir-path``                 each rail's worst drop of a sign-off run split
                                 by layer and via level, read from the run's
                                 own currents
``make check-base``              the base layouts against release 1.2.1's
                                 digests
``make ink-eco``                 release 1.3's metal-only ECO on the base
                                 partition, to GDS
``make ink-eco-masks``           the layers on which the base and ECO GDS
                                 differ; fails on any but the revision's
``make ink-eco-equiv``           the ECO'd netlist against the RTL, from reset
``make ink-eco-views``           the ECO'd partition's views and the arcs that
                                 changed against the base's
``make top-eco-gds``             the top's base layout with the ECO'd
                                 partitions merged in
``make top-eco-flat``,           flat timing and input arrivals of the top
``make top-eco-arrival``         with the eight ECO'd partitions
``make ink-eco-picture``         the used spare cells and routed nets
``make signoff``                 both levels from a clean checkout to GDS, the
                                 sign-off command on each, and the own checks
===============================  ================================================

Only a run that prints SIGNOFF PASS at every level, with every own check
passing, signs the design off.

Testing
-------

``make ci`` is the test command. ``.ci/run`` installs the system packages that
it uses and calls it on a clean checkout; it runs its steps in four lanes side
by side: the top's bench and coverage, the partition's bench, the top's
mutants, and the make steps in their order (partition flow through placement,
equivalence, early sign-off, the ECO steps and the own checks with their
self-tests).

Building each release
---------------------

A release is built from a fresh clone of its commit with no build folder:
``make signoff``, then ``make handoff``, then ``signoff run
signoff/mpa_ink.toml --release`` and ``signoff run signoff/mpa_top.toml
--release``, in that order and in one clone. ``runs/release.rst`` records
each such run.

=======  ===========  ==================================================================
release  commit       how it is built
=======  ===========  ==================================================================
1.3.1    main         from main; its design files are those of the release commit
1.3      ``db1bd0d``  from a clone of the commit
1.2.1    ``bd7a419``  from a clone of the commit; main also builds it, as the base of
                      release 1.3's ECO, with ``make ink-final top-final`` and checks it
                      with ``make check-base``
1.2      ``4a4bc48``  from a clone of the commit
1.1      ``728be20``  from a clone of the commit: its layout, the 1.0.1 top under its ECO
                      and the checks against 1.0.1's views
1.0.1    ``4e6ae4a``  from a clone of the commit
1.0      ``fd838b0``  from a clone of the commit
=======  ===========  ==================================================================
