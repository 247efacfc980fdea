route-5: a second ECO round
===========================

A second round of the ECO stage started from route-4's round
(``ECO_INPUT`` = ``build/bin_final4/7_3_eco.odb``, copied to
``build/bin_final5``, 4 threads, scripts of commit b70f44e). It repaired
on the first round's extracted wires: 69 cells resized, pins swapped on
76, 7 buffers and 2 hold cells inserted, 245 cells changed in all and 2,369
nets routed again (1,892 of them for their pin extensions); repair's own
estimate ended at -0.716 ns. The session stopped after writing its routed
database, in its closing extraction, because its script was edited while
it ran; the database (0 router violations, 0 antenna nets) was then passed
through a reroute-only pass of the stage (``ECO_REROUTE_ONLY=1``, commit
50019fc, 8 threads, ``build/bin_final7``), which routed the 11 nets with
Metal1 along an SRAM edge and the nets with pin extensions again, and
through the finish and GDS stages.

.. list-table::
   :header-rows: 1

   * - Extracted, func mode
     - route-4
     - route-5
   * - setup at slow (flow)
     - -1.939 ns (TNS -129.2)
     - -1.772 ns (TNS -19.2)
   * - hold at fast / slow
     - +0.046 / +0.191 ns
     - +0.051 / +0.218 ns
   * - router violations, antenna nets
     - 0, 0
     - 0, 0

``signoff run signoff/bin_partition.toml -D build=build/bin_final7`` (not
recorded; 28 minutes on 4 jobs) gives SIGNOFF OPEN: 28 checks pass, drc
among them, and slack (setup -1.772 ns at slow, 41 of 13,512 endpoints,
-19.15 ns in all) and electrical (12 slew and 8 capacitance pins at slow;
105 ports with no buffer) stay open. The worst path is now a logic path in
the MLP unit, ``u_mlp.fraction7[6]`` to ``u_mlp.offset_z8[15]``, through
seven levels of ``nand3_1``-sized gates; the accumulator paths that led
route-4 are gone from the top of the list. The top of top-route-3 and
top-route-4 was built against route-4's views, not route-5's.
