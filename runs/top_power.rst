Top power of release 1.2
========================

The top's own cells (every instance outside the partitions) drew 4.535 mW in
the sign-off run of top-32, against 4.301 mW for top-29 and a goal of
3.83 mW. We split both runs' ``power/instances.tsv`` by the net class that
each instance serves, with the activity of the runs' own workload. Nothing
was laid out or timed again for this record, so the savings below are
estimates of power alone.

Where the power went
--------------------

==========================  ======================  =====================  ========
class (mW)                  top-29                  top-32                 change
==========================  ======================  =====================  ========
repair repeaters            2.2219 (14,014 cells)   1.3955 (3,280)         -0.826
hub trunks                  --                      0.7368 (888)           +0.737
port buffers                0.0320 (88)             0.2215 (364)           +0.190
egress drivers              0.0691 (771)            0.1976 (2,056)         +0.129
spare flops                 --                      0.0244 (20)            +0.024
clock network               0.8976                  0.9064                 +0.009
hold cells                  0.1083                  0.0824                 -0.026
logic, registers, scan      0.9722                  0.9708                 -0.001
==========================  ======================  =====================  ========

Walked back by cause, the hub fan-out fell by 0.277 mW and the egress by
0.083 mW, but the input ports rose by 0.606 mW, of which ``in_data`` alone
rose from 0.325 to 0.951 mW. Its 256 ports toggle about 0.48 times a cycle
on the workload. Three things add up there. Repair, barred from small
buffers, put a BUFx12 on 173 of the 256 bits. The runs grew from 21,100 to
29,000 um of wire, because the ``t1_data`` registers sit farther from the
ports. And each port now has its own BUFx2, which brings the port wire's
switching into the top's figure (about 0.12 to 0.18 mW of the rise counts
this way, since a net driven by a port has no instance of the top to carry
its power).

Changes worth trying
--------------------

Estimated from the kit's TT Liberty with each instance's measured activity
and load; none was timed:

=====  ====================================================  ==========  ================================
rank   change                                                saves (mW)  must be checked
=====  ====================================================  ==========  ================================
1      ``in_data``: the port buffer drives the whole         0.33        setup into ``t1_data`` at SS,
       run, sized BUFx2 to BUFx4, with no repeaters                      hold at FF, slew
2      ``t1_data`` placed near the ports                     about 0.17  the paths from ``t1_data`` on
3      trunk and repair repeaters one size smaller           0.16        setup of the hub's paths
4      egress drivers sized by the length of their run       0.05        egress output budgets at SS
5      the top's spare flops on gated leaves, as in          0.02        scan shift of chains 16 to 18
       the partition (ink-26a)
=====  ====================================================  ==========  ================================

Ranks 1 to 5 together give about 3.80 mW, within the error of these
estimates of the goal. The block's goal needs both levels: its 1.54 mW
overshoot is 0.84 mW from the eight partitions and 0.71 mW from the top.

Weak points
-----------

* A resized cell keeps its measured activity and load here; slower edges,
  which raise the next cell's power, are not counted.
* The slew screen for the smaller egress drivers is a lumped estimate from
  the platform's wire values, not sign-off's extraction.
* Rank 2 rests on an assumed wire capacitance of 0.17 fF/um and on top-29's
  register places.
* The top's goal was drawn from a top-29 figure that left out the port-driven
  ``in_data`` wire, which top-32's figure partly includes, so the two are not
  measured alike.
