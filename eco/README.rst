ECO patches
===========

A change made by ECO keeps the routed top, its RTL and its scripts as they are. Its RTL
change goes here as a patch against the repository root (``patch -p1``), named in the order
it applies. ``make top-eco`` applies every patch to a copy of the top's sources in
``build/mpa_top_eco/src``, synthesises the copy, copies the changed registers' cones into the
routed top and writes the patched layout to ``build/mpa_top_eco``. The change brings its own
sign-off configuration, with the same limits, a ``[frozen]`` table against the routed top and
its own goals. With no patch here, ``make top-eco`` stops and says so.

Release 1.3
-----------

Release 1.3 adds ``BALANCE[1]`` LINE as a metal-only ECO of the partition, and departs
from release 1.1's way of doing it. Release 1.1 kept main's RTL frozen and brought its
change as a patch here. Release 1.3 puts the change into the RTL, model and testbench
themselves, so that CI and the benches test the design that is signed off. The base
layouts are built instead from release 1.2.1's RTL, kept in ``archive/release-1.2.1``,
and ``base_1_2_1.sha256`` holds their digests, which ``make check-base`` compares with
the base build. No patch for this change stands here, so ``make top-eco`` stops as
before.

The top does not change at all in release 1.3, and showing that is the base check's
job: ``make check-base`` holds the top's final DEF byte for byte, and its GDS with the
write dates zeroed, to the digests of a build of ``bd7a419``. A ``[frozen]`` table cannot
carry it, because its start would be the top's own final DEF, a comparison of a layout
with itself that cannot fail and that sign-off refuses ("frozen.start is the final
layout itself"). Release 1.3 nevertheless asked for such a table, and its top failed
``--release`` on ``frozen`` with a ``signoff/pending`` row that called the refusal a fault
of the command. The requirement was wrong, not the command. Since release 1.3.1 the top's
``[frozen]`` table is release 1.2.1's again: ports, pins, pin order and outline against
release 1.1's interface extract.
