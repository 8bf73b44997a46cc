Runs
====

Partition ``mpa_ink``, from the placed layout onwards. Slacks are the flow's
own figures on extracted parasitics (SS setup, FF hold, functional mode)
unless a sign-off run is named. TNS was 0 at SS and FF in every run that
reached the final stage. Utilization is that of the floorplan check, placed
and final, whose target is 51 to 53%. DRC counts the router's violations and,
for sign-off runs, the deck's markers beyond those of a stock block.

=======  ======================================  ============  ========  ========  ========  ===========  ==========  ==================
run      change                                  stage         WNS (ps)  hold      overflow  DRC          die (um2)   utilization
=======  ======================================  ============  ========  ========  ========  ===========  ==========  ==================
ink-01   clock stage repaired at SS and FF       clock         0.4       12.0      --        --           7555        --
ink-02   scan chains stitched by clock leaf      clock         -5.3      7.3       --        --           7555        --
ink-03   delay cells for hold                    clock         8.5       12.1      --        --           7555        --
ink-04   SRAM clock two stages ahead             clock         12.0      12.1      --        --           7555        --
ink-05   first route                             route         --        --        0         608 pins     7555        --
ink-06   macros on the track grid                route         --        --        0         27           7555        --
ink-07   pins between the M5 straps              sign-off 1    49.5      11.8      0         0, 0         7555        51.13, 53.55
ink-08   port buffers, route hold margin 6 ps    final         23.9      11.5      0         0            7555        51.14, 53.88
ink-09   hold repair on missed ends, 2117 sites  final         32.6      7.1       0         0            7562        51.19, 53.01
ink-10   clock-stage hold margin 6 ps            final         40.9      5.8       0         0            7562        51.19, 52.99
ink-11   2119 sites                              final         32.5      5.3       0         0            7569        50.95, 52.66
ink-12   2118 sites                              final         45.6      6.1       0         0            7566        51.02, 53.12
ink-13   2116 sites                              sign-off 2    49.1      1.7       0         0, 0         7559        51.09, 52.87
ink-14   M5 straps over the register files       sign-off 3    49.5      2.2       0         0, 0         7559        51.09, 52.87
=======  ======================================  ============  ========  ========  ========  ===========  ==========  ==================

Records:

* ``ink_clock_hold.rst``: hold cells after the tree (ink-01 to ink-04, ink-08,
  ink-09).
* ``ink_route_access.rst``: SRAM pin access and pins on the straps (ink-05 to
  ink-07).
* ``ink_signoff.rst``: the three sign-off runs, the core width and the
  register files' supply (ink-07 to ink-14).
