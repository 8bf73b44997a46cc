Partition size and the nozzle-offset range
==========================================

The plan sized the partition at about 24,000 cells and let the nozzle-offset
range ``NOZZLE_OFFSET_MAX`` (16 to 48 pixels) set it. We synthesized the
partition at the slow corner at three values of the range, with registers kept
under their own names and no scan or layout buffering, and placed it at each.

=====================  ==================  ==========  ====================  =================
``NOZZLE_OFFSET_MAX``  cells (synthesis)   registers   placed cells (est.)   width for 52 %
=====================  ==================  ==========  ====================  =================
16                     10,876              2,695       11,745                about 105 um
32                     11,924              2,968       12,892                about 110 um
48                     12,420              3,224       13,344                about 114 um
=====================  ==================  ==========  ====================  =================

The cell counts are from the synthesis runs of the partition flow. The register
counts are from a separate synthesis with the slow RVT libraries alone, which
gave 11,581, 12,968 and 13,235 cells. Placed counts and widths for 16 and 48
were estimated from a placement at a 140 um outline and are marked as such.

Decision
--------

We set ``NOZZLE_OFFSET_MAX`` to 48, the value nearest the planned size. Even
there the partition holds about 12,400 cells after synthesis and 14,000 after
routing (run ink-14), a little over half of the estimate. The range cannot close
that gap, and we neither padded the design nor cut its function. The outline
follows the real count instead: 114.264 x 66.15 um (2,116 sites by 245 rows)
for 52 % utilization, against the first estimate of 140 x 66.15 um, at which the
partition sat at 34.5 %.
