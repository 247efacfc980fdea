route-7: a fourth ECO round, worse than the third
=================================================

A fourth round of the ECO stage started from route-6's routed database
(``build/bin_final8/7_3_eco.odb``, copied to ``build/bin_final9``, 8
threads, scripts of commit e8c8b1e). It first renamed the 48 port nets that
route-6 had left behind their output buffers, wrote the renamed database
and extracted it, then delayed 8 clock pins by 15 cells (the
``bank[0].u_sram.wdata`` port registers within their 0.35 ns window,
``u_accumulator.sum_saturated`` by 0.69 ns). Electrical repair inserted 4
buffers in 64 nets; setup repair resized 16 cells and swapped pins on 56,
and its own estimate ended at +0.060 ns with every endpoint met; hold repair
inserted 4 cells. 139 cells changed and 2,206 nets were routed again in
25 minutes, with 0 router violations and 0 antenna nets.

.. list-table::
   :header-rows: 1

   * - Extracted, func mode (flow)
     - route-6
     - route-7
   * - setup at slow
     - -0.750 ns (TNS -3.19)
     - -1.111 ns (TNS -53.6)
   * - hold at fast / slow
     - -0.030 / +0.052 ns
     - +0.050 / +0.224 ns

Routed, the round lost what repair had estimated. Its worst path runs from
``u_link_fifo.read_bin[0]`` to the enable of clock gate ``_59661_``
through ``fanout29555``, a ``sg13g2_buf_1`` that the round's electrical
repair added: once routed it drove 286 fF with a 1.79 ns slew and took
1.40 ns. Repair had timed the new net without parasitics (EST-0027, wire
load), as it had route-6's ``fanout29517`` (a ``buf_1``, 246 fF, 1.02 ns).
The ECO stage's repair now may not use ``sg13g2_buf_1`` (commit adc9103),
and the next round starts again from route-6's database. This database went
through the finish and GDS stages and was not signed off.
