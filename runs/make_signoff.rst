Sign-off from a clean checkout
==============================

``make signoff`` ran once on a fresh clone of commit ``13d1af6``, with no
build folder. It rebuilt the partition to GDS and views in 32 s and the top
to its merged GDS in 94 s, then ran the sign-off command on each level and the
own checks on the final layouts:

.. code-block:: text

   SIGNOFF PASS mpa_ink: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN mpa_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   macros: PASS       floorplan: PASS (both levels)   scan: PASS (both levels)
   reset: PASS        slvt: PASS                      channels: PASS
   ir: FAIL mpa_ink unmeasured, mpa_top unmeasured
   signoff: 11 passed, 3 failed: signoff-ink signoff-top ir

The run shows two faults of our own scripts, both mended after it:

* The summary counted the partition's SIGNOFF PASS as a failure, because it
  looked for the verdict at the end of the line.
* The IR shares check read the drop from the ir check's own figures, which
  carry their value in a table, and so found none. Read correctly, the same
  reports give 0.394% for the partition, 4.659% for the top and 5.053% in all,
  so the check fails on the top's share and on the sum.

With both mended the run reads 12 passed and 2 failed, the top's sign-off
(OPEN on its drop) and the IR shares, which are the open items in
``signoff/pending``. The run was not repeated after the fixes; the two scripts
were run again on its reports.

Second clean run
----------------

``make signoff`` ran again on a fresh clone of commit ``a549a09``, with no
build folder, in 2,128 s. Both levels rebuilt to the same final DEFs, byte
for byte, as the layouts signed off in ink-15 and top-26:

.. code-block:: text

   SIGNOFF PASS mpa_ink: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults [574 s]
   SIGNOFF PASS mpa_top: 32 passed; not applicable: frozen, antenna [1320 s]
   macros, floorplan (both levels), scan (both levels), reset, bound, slvt,
   channels, ir, flat-timing: PASS
   pin-order: PASS mpa_top, 2443 ports as in doc/pins/mpa_top.txt
   signoff: 15 passed, 1 failed: pin-order

The one failure was the summary's own: it took a check's PASS only at the end
of a line, and the pin-order check writes the level's port count after it.
The same review found that flat timing printed its figures without judging
them. Both were mended in ``fd838b0``, and the release run below was made
from that commit.
