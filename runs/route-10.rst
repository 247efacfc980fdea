route-10: drivers over a limit sized up
=======================================

The ECO stage now replaces the driver of each pin that the timer reports
over the slew or capacitance limit at slow by the next size of the same
cell, or, where the library has none larger, puts a ``buf_4`` beside it for
its loads (commit 3e76ea5). The round started from route-9's routed database
(``build/bin_final11/7_3_eco.odb``, copied to ``build/bin_final12``, 8
threads): 4 drivers sized up (``load_slew27107`` and ``wire27163`` to
``buf_8``, two ``pin_data`` registers to ``sdfrbpq_2``) and 5 buffered
(three ``a221oi_1`` and two ``o21ai_1``); 6 clock pins delayed by 10 cells;
77 cells changed and 2,026 nets routed again in 13 minutes, with 0 router
violations and 0 antenna nets.

.. list-table::
   :header-rows: 1

   * - Extracted, func mode (flow)
     - route-9
     - route-10
   * - setup at slow
     - -0.264 ns (TNS -1.03)
     - -0.066 ns (TNS -0.21)
   * - hold at fast / slow
     - +0.006 / +0.164 ns
     - +0.050 / +0.220 ns
   * - pins over the slew / capacitance limit at slow (flow)
     - 12 / 2
     - 0 / 1 (``u_accumulator.pin_data[179]``, 300 fF against 300)

The four endpoints left are ``u_mlp.offset_z8`` bits 0, 1, 6 and 11, by
0.04 to 0.07 ns. Not signed off; route-11 went on from it.
