route-3: one timing ECO round on route-2
========================================

The ECO stage ran one round on route-2's routed database (``build/bin_final2``
copied to ``build/bin_final3``, stages ``eco`` and ``finish`` run directly
with 8 threads, scripts of the working tree after commit 7525a4e). It did
not give a usable block, and the round is off again in the flow.

Two changes came first. The flow's timing now reads the extracted SPEF the
way sign-off does, with the capacitance 12% up at slow and 12% down at fast
(read from the capacitance units of sign-off's own parasitics). Before, the
flow read route-2 at -1.404 ns and sign-off at -2.127 ns; with the scaling
the ECO's first report read exactly -2.127 ns. And each round first puts
buffers ahead of the clock pin of every port register that is more than
0.35 ns early, with the registers found by the timer's fan-in and fan-out of
every port but clocks, resets and static inputs. The tree stage skips scan
ports, so it never saw ``u_link_fifo.u_core_alive_sync.q[0]``, the first
register of the det_clk chain, which sign-off's clocks check failed at
0.938 ns. Seven ``sg13g2_buf_2`` brought it to about 0.3 ns in a trial on
route-2's parasitics.

.. list-table::
   :header-rows: 1

   * - Extracted, func mode
     - before the round
     - after the round
   * - setup at slow
     - -2.127 ns (TNS -113.7)
     - -1.553 ns (TNS -57.8)
   * - hold at fast
     - +0.030 ns
     - +0.046 ns
   * - router violations
     - 0
     - 221
   * - antenna nets
     - 0
     - 10

Repair resized 383 cells and swapped pins on 128 and left 8 endpoints
missing by up to 0.612 ns on its own estimate; the worst path still ends at
a bank's ``A_MEN`` behind ``wire23323``, which the resizer could not buffer
(RSZ-0075). The whole block was then routed again, which took 1 h 55 min
rather than the hour planned, and ended at 221 violations after twelve
passes. The fill stage then stopped at its placement check: 244 cells
overlap their neighbours. Every cell was locked before repair and only the
new ones were unlocked, so the 383 resized cells kept their old place at
their new width. The ECO script now unlocks resized cells as well. That fix
has not been run, and the round stays off (``eco_rounds`` 0) until it has.

Not run: sign-off on this database, which has no final stage.
