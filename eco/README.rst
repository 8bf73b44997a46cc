ECO patches
===========

A change made by ECO keeps the routed top, its RTL and its scripts as they are. Its RTL
change goes here as a patch against the repository root (``patch -p1``), named in the order
it applies. ``make top-eco`` applies every patch to a copy of the top's sources in
``build/mpa_top_eco/src``, synthesises the copy, copies the changed registers' cones into the
routed top and writes the patched layout to ``build/mpa_top_eco``. The change brings its own
sign-off configuration, with the same limits, a ``[frozen]`` table against the routed top and
its own goals. With no patch here, ``make top-eco`` stops and says so.
