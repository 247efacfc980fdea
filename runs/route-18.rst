route-18: the global-route estimate with 20% more at slow
==========================================================

Route-18 starts from route-17's tree (``build/lead_n4/6_cts.odb``, copied
to ``build/lead_n5``) and runs the global-route and route stages again
with one change: the slow corner's wire estimate takes 1.344 times the
platform's capacitance (sign-off's 12% and 20% on top) instead of 1.12
(``estimate_cap_scale``, commit b745ca3). The stages were run directly
with 5 threads beside three other runs.

The 20% comes from two routed partitions, the clean build of commit
ae87003 and route-16. On each, every twentieth signal net was compared
between the global-route estimate (a fresh global route of the routed
placement) and the extracted SPEF. Over all sampled nets the two agree
within 5% (0.97 and 0.94), but by size they part::

    estimate (pF)    nets   extracted / estimated, sum   median   90th percentile
    below 0.01        523   0.674                        0.641    0.989
    0.01 to 0.03       99   0.862                        0.873    1.097
    0.03 to 0.08       37   1.013                        0.985    1.319
    above 0.08         19   1.213                        1.116    1.821

(ae87003's build; route-16 gave 1.217 in sum above 0.08 pF.) The worst
paths run through the long nets of the SRAM address and write-enable
fan-out, which extracted up to twice their estimate in route-17.

.. list-table::
   :header-rows: 1

   * - func mode, slow setup
     - route-17 (1.12)
     - route-18 (1.344)
   * - global route, before repair
     - -3.911 ns (TNS -140.3)
     - -5.479 ns (TNS -482.2)
   * - global route, after repair
     - -0.251 ns (TNS -1.398)
     - -0.571 ns (TNS -4.917)
   * - hold at fast after repair
     - +0.013 ns
     - -0.015 ns
   * - utilization after repair
     - 60.0%
     - 60.2%
   * - route stage
     - 0 violations, 2 antenna nets, three antenna rounds
     - 0 violations, 0 antenna nets, one round (1 gate, 6 diodes)
   * - extracted, before the first ECO round
     - -1.701 ns (TNS -79.1)
     - -0.448 ns (TNS -8.817)
   * - hold at fast, extracted
     - -0.026 ns
     - -0.034 ns

The extracted figure now lies 0.12 ns above the global-route one, where
route-17's lay 1.45 ns below it (the first ECO round's own figures; an
OpenSTA session on the route's database gave -0.436 ns). The worst extracted endpoints are the
clock gate ``_59140_/GATE`` (-0.436 ns), ``bank[0]``'s write data
registers (-0.425 to -0.287 ns) and ``out1_data[27]`` and ``mo_data[27]``
(-0.35 and -0.33 ns).

ECO round 1 changed 466 cells, routed 1,116 nets again with 0 violations
and 0 antenna nets, and left -0.150 ns (TNS -0.293) and hold +0.019 ns,
against route-17's first round at -1.175 ns (TNS -6.671). Round 2 left
-0.044 ns (TNS -0.044) and hold +0.024 ns. Not run or not known when this
record was written: the later ECO rounds, the final stage and sign-off on
this build.
