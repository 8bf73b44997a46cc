Closing the top on the new partition
====================================

Runs top-28a to top-28. The partition of ink-21 (``ink_utilization.rst``) has
a tree balanced at FF, which comes out about 8 ps earlier there against its
SS insertion than ink-15's, and a die 0.108 um narrower, which takes the top's
die to 250.56 x 471.96 um. Laid out with the top's flow of top-27, the top
missed setup by 141 ps at SS.

Cause
-----

The route stage loaded both corners. On global routes it read hold misses at
FF at the egress drops of inks 0 to 2 (-16 ps at ``eg1_data[32]``) and at
ingress inputs (-7 ps at ``u_ingress.t1_data[89]``), which hold repair could
not mend, since the drops have one driver and no room for a hold cell. The
setup repair that followed reached +20 ps and was then taken back whole,
because it cost hold slack::

   [INFO RSZ-9930] The repair is taken back (WNS 20.386, TNS -796.1, area +0.5%): it cost hold slack.

The layout was left with the slow buffers of repair_design: the path from
``in_cfg`` to ``u_ingress.credit_count[28]`` ran through 15 RVT buffers in
564 ps, where top-26 had 10 SLVT ones in 338 ps. Flat timing at FF, one
corner at a time as sign-off times it, read the same egress ports at +15.8 ps
of hold: the misses came from the session with both corners, whose budget
reference register serves both, as in the partition (``ink_utilization.rst``).

Tries
-----

====================================================  ===========  =========
change                                                final setup  kept
                                                      SS (ps)
====================================================  ===========  =========
none (top-28a)                                        -141.1       no
SDC read again on global routes                       -146.1       no
ink 1 clocked one buffer later too                    -184.2       no
ink 2 two buffers later as well                       -137.6       no
hold repair ahead of setup repair                     -188.7       no
setup repair without sizing down or buffer removal    -184.4       no
setup and SS hold in a stage with SS alone, FF hold   +60.1        yes
in the route stage with FF alone, SDC read again
FF hold margin 16 ps instead of 12 (top-28)           +57.9        yes
====================================================  ===========  =========

The first six kept both corners in one session, and each had its setup
repair taken back. With one corner a session, the repair stage reached
+10.4 ps at SS on global routes and kept it. Flat timing then failed hold by
0.4 ps at FF on ``u_ingress.t1_data[59]``, an ingress input, so the FF hold
margin went from 12 to 16 ps. The route stage lets hold repair spend setup
(``-allow_setup_violations``), since with FF alone it took itself back for
setup at FF, where some 200 ps are in hand.

Figures
-------

==============================  ============  ============
figure                          top-27        top-28
==============================  ============  ============
final setup (SS)                +77.5 ps      +57.9 ps
final hold (FF)                 +2.0 ps       +10.3 ps
flat setup (SS)                 +40.3 ps      +13.8 ps
flat hold (FF)                  +5.4 ps       +3.7 ps
die (bounding box)              118,458 um2   118,254 um2
==============================  ============  ============

The flat setup at SS is down to 13.8 ps, on paths inside the partitions,
whose own setup slack went from 49.5 to 26.5 ps to pay for the utilization.
