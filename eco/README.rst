Changes by ECO
==============

A change made by ECO keeps the routed top, its RTL and its scripts as they are. Its RTL
change goes here as a patch against the repository root (``patch -p1``), named in the order
it applies. ``make top-eco`` applies every patch to a copy of the top's sources in
``build/mpa_top_eco/src``, synthesises the copy, copies the changed registers' cones into the
routed top and writes the patched layout to ``build/mpa_top_eco``. The change brings its own
sign-off configuration, with the same limits, a ``[frozen]`` table against the routed top and
its own goals. With no patch here, ``make top-eco`` stops and says so. Since release 1.4 ``make signoff``
does not build or sign off such a change, which is run with its own target and
configuration.

Metal-only ECO of the partition
-------------------------------

The partition has a metal-only ECO stage of its own, which reconnects spare cells of the
routed partition and routes the touched nets again. No cell is placed, added, removed or
resized. The stage consists of:

* ``flow/mpa_ink/eco.tcl``, which holds the edits (the pins to move and the nets that they
  join), checks the driver of every net that the edits read before anything is cut, and
  times the new paths at SS and FF;
* ``flow/mpa_ink/eco_route.tcl`` and ``flow/mpa_ink/eco_finish.tcl``, which route the
  touched nets alone, run the router's rule check over the whole partition, extract and
  time it;
* ``flow/mpa_ink_eco.mk`` with ``make ink-eco``, ``ink-eco-views`` and ``ink-eco-masks``,
  and ``make ink-eco-equiv``, which proves the ECO'd netlist equal to the RTL in ``rtl/``
  from reset (``make ink-eco-synth`` synthesises that RTL again for sign-off's own
  equivalence check);
* ``signoff/mpa_ink_eco.toml``, its sign-off configuration with the partition's limits, a
  ``[frozen]`` table against the routed partition in ``build/mpa_ink`` and the goals of a
  metal-only change.

Since release 1.4 both levels are laid out again from main's RTL and go to the sign-off command directly.
The stage is kept for later fixes, and neither ``make signoff``, the hand-off nor CI runs
it. As it stands it holds release 1.3's change, made on release 1.2.1's routed partition.
Its edits name nets of that layout, so they do not apply to the partition that main builds,
and the driver check stops the script on any net that is missing or driven otherwise.

A later fix starts from the routed partition in ``build/mpa_ink`` (``make ink-final``) and
replaces:

* the edits of ``flow/mpa_ink/eco.tcl``, with the drivers that they expect;
* the exceptions of the ECO's sign-off configuration, that is the ``[frozen]`` table's
  excepted cells and their reason.

The rest of the stage is sized for release 1.3's change: at most 21 nets routed again, the
router held to M2 to M4, the mask check accepting exactly M2, V1, V2, M3, V3 and M4, and
the frozen table holding V4 to M9. A fix that needs more nets or other layers changes these
too. The configuration's power goal is still release 1.3's 40.62 mW, where the partition's
goal since release 1.4 is 43.2 mW.

``make check-base`` and ``base_1_2_1.sha256`` belong to release 1.3. They pass only on a
build of release 1.3's or 1.3.1's commit, whose layouts are release 1.2.1's.

Release 1.3
-----------

Release 1.3 added ``BALANCE[1]`` LINE as a metal-only ECO of the partition, and departed
from release 1.1's way of doing it. Release 1.1 kept main's RTL frozen and brought its
change as a patch here. Release 1.3 put the change into the RTL, model and testbench
themselves, so that CI and the benches tested the design that was signed off. The base
layouts were built instead from release 1.2.1's RTL, kept in ``archive/release-1.2.1``,
and ``base_1_2_1.sha256`` holds their digests, which ``make check-base`` compared with
the base build. No patch for this change stands here, so ``make top-eco`` stopped as
before.

The top did not change at all in release 1.3, and showing that was the base check's
job: ``make check-base`` holds the top's final DEF byte for byte, and its GDS with the
write dates zeroed, to the digests of a build of ``bd7a419``. A ``[frozen]`` table cannot
carry it, because its start would be the top's own final DEF, a comparison of a layout
with itself that cannot fail and that sign-off refuses ("frozen.start is the final
layout itself"). Release 1.3 nevertheless asked for such a table, and its top failed
``--release`` on ``frozen`` with a ``signoff/pending`` row that called the refusal a fault
of the command. The requirement was wrong, not the command. Since release 1.3.1 the top's
``[frozen]`` table is release 1.2.1's again: ports, pins, pin order and outline against
release 1.1's interface extract.
