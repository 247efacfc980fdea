route-8: the fourth round again, without buf_1
==============================================

Route-7's round had lost 0.36 ns to a ``sg13g2_buf_1`` that its own
electrical repair added. The round was run again from route-6's routed
database (``build/bin_final8/7_3_eco.odb``, copied to
``build/bin_final10``, 8 threads, commit adc9103), with ``sg13g2_buf_1``
barred from the round's repair. It renamed route-6's 48 port nets,
delayed 8 clock pins by 15 cells, resized 13 cells, swapped pins on 55 and
inserted 4 buffers and 4 hold cells; 136 cells changed and 2,195 nets were
routed again in 20 minutes, with 0 router violations and 0 antenna nets.

.. list-table::
   :header-rows: 1

   * - Extracted, func mode (flow)
     - route-6
     - route-7
     - route-8
   * - setup at slow
     - -0.750 ns (TNS -3.19)
     - -1.111 ns (TNS -53.6)
     - -0.482 ns (TNS -11.2)
   * - hold at fast
     - -0.030 ns
     - +0.050 ns
     - +0.051 ns

Its worst path still runs through ``fanout29555``, now a ``buf_2``, which
drives 284 fF once routed: the buffer's placement, not its size, makes the
wire. Repair had timed its new net with no wire at all (EST-0027).

``signoff run signoff/bin_partition.toml -D build=build/bin_final10
--record`` (2 jobs, 56 minutes with other runs on the machine) gives
SIGNOFF OPEN: every check passes, structure, equiv, rtl, lvs, drc, clocks,
gatesim, power and IR drop among them, but slack (setup -0.482 ns at slow,
50 of 13,512 endpoints, -11.2 ns in all; hold met) and electrical (12 slew
pins, worst ``_41121_/B`` 2.855 ns against 2.507, and 3 capacitance pins,
worst ``u_accumulator.pin_data[220]`` 311 fF against 300). The port
buffers item passes.
