route-11 and route-12: two more rounds, and routing noise
=========================================================

Route-11 started from route-10's routed database
(``build/bin_final12/7_3_eco.odb``, copied to ``build/bin_final13``, 8
threads, commit 3e76ea5): 5 clock pins delayed by 9 cells (the
``u_mlp.offset_z8`` bits that route-10 left, about 0.2 ns each), one
register sized up for its load (``u_accumulator.pin_data[179]``), 4 cells
resized, pins swapped on 11 and 3 buffers inserted by setup repair; 53
cells changed and 2,027 nets routed again in 16 minutes.

Route-12 went on from route-11 (``build/bin_final14``) the same way: one
clock pin delayed by a ``buf_2`` (``offset_z8[12]``), 4 buffers inserted
and 1 cell resized by setup repair; 17 cells changed and 1,933 nets routed
again, 1,892 of them only for their pin extensions (DRT-1010).

.. list-table::
   :header-rows: 1

   * - Extracted, func mode (flow)
     - route-10
     - route-11
     - route-12
   * - setup at slow
     - -0.066 ns (TNS -0.21)
     - -0.016 ns (TNS -0.016, 1 endpoint)
     - -0.565 ns (TNS -7.19)
   * - hold at fast
     - +0.050 ns
     - +0.050 ns
     - +0.048 ns
   * - pins over the slew / capacitance limit at slow (flow)
     - 0 / 1
     - 0 / 0
     - 0 / 0

Route-12 lost 0.55 ns on the ``u_mlp`` carry path: the buffers that setup
repair had put on it in these rounds (``rebuffer29643``, ``29644``,
``29702``, ``29704``) came out of routing with up to 74 fF and 0.45 ns
each. Setup repair in a round now only resizes and swaps pins (commit
0a0d01c), and route-13 starts again from route-11.
