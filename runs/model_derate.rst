Derate of the partition's clock-to-output arcs
==============================================

Run ``model-derate`` (see the run index), on release 1.2: the partition views
of ink-25 inside the routed top of top-32, read from the release build.

The top is signed off with each partition as a Liberty cell, the views that
``flow/mpa_ink/views.tcl`` writes at SS, TT and FF. The integration notes say
that these views leave the 5 % derate out of their clock-to-output arcs, so the
top must time them with the derate of its own constraints. We checked both
halves of that on the worst path out of a partition in the top's sign-off
timing, setup at SS and hold at FF, and held the result against flat timing of
both levels.

What was run
------------

* The worst paths come from the ``slack`` rows of the top's sign-off run
  (sign-off 9). Its reports list five paths a group and none of them starts
  at a partition. At SS the worst setup path through a partition output is
  the scan chain end ``u_ink1/scan_out[1]`` to ``scan_out[3]``, timed in the
  functional mode against the 380 ps test budget, with 106.8 ps. At FF the
  worst hold path is ``u_ink4/cov_value[2]`` to
  ``u_limiter.capture_coverage[26]``, with 22.8 ps.
* ``scripts/model_derate.tcl`` in OpenROAD 26Q2, the sign-off timer, on three
  threads: the top's final netlist with the partition's views, sign-off's
  extraction and the functional constraints. It reads the same slacks as
  sign-off to 0.001 ps (106.843 and 22.823 ps, worst setup 65.889 ps), so it
  picks the same paths. It gives the arc as timed, the delay calculation's
  table lookup, and the stretch from the top's clock driver of the partition
  to the top's first load of its output, with and without derate.
* ``make model-derate`` (layout tool) with ``DERATE_TOP_SPEF`` set to
  sign-off's extraction and ``DERATE_PIN_FF=u_ink4/cov_value[2]``: the same
  model view, and the flat view of both final netlists with their own
  extractions, as ``make top-flat`` reads them. ``scripts/model_derate.py``
  looks each arc up in the view's Liberty table at the timed clock slew and
  load on its own, and compares.
* ``make model-derate`` as it stands, the worst paths chosen by the layout
  tool on the flow's extraction.
* The SS view written again from ink-25's final layout in two layout tool
  sessions of our own, with the views' constraints and with their six
  ``set_timing_derate`` lines taken out.
* One flat session of our own at SS without derate, reading the early and the
  late arrival over the SS stretch.

Results
-------

The model rows are OpenROAD's figures, the flat rows the layout tool's. The
layout tool's model view reads the same arcs within 0.04 ps (449.10 and
185.90 ps).

=======================================  ======================  ======================
figure                                   setup at SS             hold at FF
=======================================  ======================  ======================
partition output, edge at the pin        ``u_ink1/scan_out[1]``  ``u_ink4/cov_value[2]``
                                         fall                    fall
sign-off slack of the path               106.8 ps                22.8 ps
clock slew at the pin, load              53.9 ps, 13.09 fF       17.5 ps, 1.97 fF
view's arc, Liberty lookup               427.68 ps (late arc)    195.68 ps (early arc)
arc as timed at the top                  449.07 ps               185.90 ps
timed over lookup                        1.0500                  0.9500
driver to load, top with the views       451.69 ps               188.05 ps
driver to load, flat                     452.00 ps               188.51 ps
top less flat                            -0.31 ps                -0.46 ps
the same two without derate              430.18 and 430.47 ps    197.95 and 198.43 ps
=======================================  ======================  ======================

The lines of the SS path at the partition, top with the views (OpenROAD), then
flat:

.. code-block:: text

    11.484   53.511   77.655  266.864 ^ clkbuf_leaf_6_core_clk/Y (BUFx4_ASAP7_75t_R)
             53.869    2.558  269.422 ^ u_ink1/core_clk (mpa_ink)
    13.087   93.471  449.068  718.490 v u_ink1/scan_out[1] (mpa_ink)
             93.471    0.061  718.550 v wire28566/A (BUFx2_ASAP7_75t_SL)

    11.511   56.255   74.673  258.251 ^ clkbuf_leaf_6_core_clk/Y (BUFx4_ASAP7_75t_R)
             61.943    9.908  268.159 ^ u_ink1/clkbuf_0_core_clk/A (BUFx12f_ASAP7_75t_R)
    ...
    13.116   81.473   73.603  697.291 v u_ink1/scan_out_buffer_2/Y (BUFx2_ASAP7_75t_R)
             88.137   12.957  710.247 v wire28566/A (BUFx2_ASAP7_75t_SL)

and the delay calculation of the arc, whose table value the path shows 5 %
higher:

.. code-block:: text

   core_clk ^ -> scan_out[1] v
   ------- input_net_transition = 53.869
   |       total_output_net_capacitance = 13.087
   Table value = 427.684

The view written without the partition's derate has the same clock-to-output
and clock-tree tables as the one written with it, which is byte for byte the
release's view. Only its setup, hold, pulse width and period tables differ.

Conclusion
----------

* The views carry no derate in their clock-to-output arcs. Without derate the
  top with the views and flat timing agree within 0.5 ps.
* The top's own timing, sign-off's included, applies the derate of its
  constraints to these arcs: exactly 1.05 on the late arc and 0.95 on the
  early one. It adds 21.4 ps to the arc on the SS path and takes 9.8 ps from
  the arc on the FF path.
* The derate is therefore applied once, and the top with the views reads
  within 0.5 ps of flat timing, 0.3 ps optimistic at SS and 0.5 ps pessimistic
  for hold at FF.

No flow change is needed, and none was made. A view that carried the derate
would be derated a second time by the top's constraints. To show that,
``make check-selftest-derate`` scales the views' clock-to-output tables by
1.05 (late) and 0.95 (early) and runs the check on them, which fails:

.. code-block:: text

   model-derate: FAIL SS max u_ink1/scan_out[1] model +4.91 % against flat timing,
   timed at 1.0500 times the view's arc; FF min u_ink5/eg_data[182] model -5.10 %
   against flat timing, timed at 0.9500 times the view's arc

``make model-derate`` as it stands passes, with the layout tool's worst
paths: ``u_ink1/scan_out[1]`` at SS (-0.25 ps, -0.06 %) and
``u_ink5/eg_data[182]`` at FF (-0.21 ps, -0.14 %). The check fails where the
stretch through the view differs from flat timing by more than 1 %, which is
4.5 ps at SS and 1.9 ps at FF on these paths, against the 5 % that a derate
left out or applied twice moves it.

The view's early arc lies about 5 % under its late arc with no derate in it
(406.19 against 427.68 ps at SS for this pin and load). This is the flop's own
spread of min and max arcs: a flat session without derate reads 408.07 and
430.47 ps for the same stretch. It is easily taken for a derate.

Weak points
-----------

* One arc a corner is checked, the late arc at SS and the early arc at FF.
  Setup at FF, hold at SS, the TT view and the shift mode were not run. The
  derate applies by early and late, not by corner, so the same factors are
  expected there.
* The layout tool picks another register for the port budgets than
  sign-off's timer, so its slacks on port paths differ (46.1 against
  106.8 ps on the SS path), and at FF its worst hold path out of a partition
  is ``u_ink5/eg_data[182]``, not sign-off's. ``DERATE_PIN_FF`` names
  sign-off's path. The arcs are the same.
* Sign-off reads its own copy of the sequential Liberty, with the clock gates'
  ``when`` conditions taken out. Our sessions read the kit's. The slacks of
  both paths came out equal, so these paths are not touched by it.
* The clock-tree arcs of the views, which the top also derates, and their
  setup and hold arcs, which carry the partition's derate, were not compared
  with flat timing here.
* Flat timing reads the flow's extraction of the top and the model view
  sign-off's. The check as it stands reads the flow's for both.
