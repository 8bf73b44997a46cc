Bound checks on write waits and per partition
=============================================

Three gaps stood after release 1.0. The bound of *Rebanking of the mask tile*,
section Writes, that a mask write waits at most three cycles along a line had
no assertion, and no run made a word wait more than one cycle. The DR-1
assertions counted the mask macros of all eight partitions together, so a
fault that moved a read from one macro to another within a partition, or from
one partition to another, kept the count. The partition's sign-off had no
second bench, and its mutant check counted the bench alone.

We added to ``tb/mpa_checks.sv`` a checker bound to ``mpa_ink`` that pairs the
halves at the partition's ``mw_*`` port and holds every word to its arrival
order (``mask_write_order``) and to the bound (``mask_write_wait``), and made
``mask_enable`` and ``mask_read`` judge each macro of each partition. The
bench got ``+test=write_wait``, run only by the second bench, whose lines of
three beats and packets of three words give the longest wait the bound
allows. The partition's configuration got the second bench, with the top's
RTL around the partition. The RTL did not change.

make check-bound
----------------

.. code-block:: text

   bound: +test=write_wait passed
   bound: 4 runs in 28 s, logs in build/checks/bound
   bound: 6656 mask words written, longest wait 3 cycles along a line (at most 3), 0 words off a line
   bound: PASS

The longest wait was one cycle before ``write_wait`` was added, in every run
of the bench.

Faults and mutants
------------------

``signoff run signoff/mpa_top.toml --only faults`` (``build/so-top-faults``):

.. code-block:: text

   PASS  faults       9 of 9 items passed, 250 s

Mutants, with ``--only lock,design,bench,mutants`` on the partition
(``build/so-ink-mut``) and ``--only bench,mutants`` on the top
(``build/so-top-mut``). The partition's figures before come from the same
command on an unchanged copy of the tree.

==================================  ===============  ===============
mutants caught, all and control     before           after
==================================  ===============  ===============
``mpa_ink``, with the second bench  27/30, 19/20     28/30, 19/20
                                    (no second
                                    bench)
``mpa_top``, with the second bench  30/30, 20/20     30/30, 20/20
design's own bench alone, top       28/30, 19/20     28/30, 19/20
==================================  ===============  ===============

At the partition the second bench catches ``rtl/mpa_mask_reader.sv:68``, the
high macro of bank 1 enabled in every cycle, by ``mask_enable``. Three
mutants survive, none of them in the mask path.

Not covered
-----------

* The write checks drop out of the top's mutant check, which flattens
  ``mpa_ink``. They count in the partition's.
* The first edge at which a word can be written is taken from the partition's
  port register and the queue register behind it. A design with one more
  register there needs the check changed with it.
* Only ``write_wait`` makes a word wait more than one cycle. A word that met
  two line ends while waiting, or lines without alternating banks, is not held
  to the bound.
* A release still counts the design's own bench alone.
