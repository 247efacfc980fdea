route-13: setup met at the partition
====================================

Route-13 starts again from route-11's routed database
(``build/bin_final13/7_3_eco.odb``, copied to ``build/bin_final15``, 8
threads, commit 0a0d01c), with setup repair limited to resizing and pin
swaps. The round delayed the clock of ``u_mlp.offset_z8[12]`` by one
``buf_2`` (0.10 ns), resized one cell and swapped pins on 7; 10 cells
changed and 1,929 nets were routed again (1,892 only for their pin
extensions) in 14 minutes, with 0 router violations and 0 antenna nets.
The finish and GDS stages followed.

.. list-table::
   :header-rows: 1

   * - Extracted, flow
     - route-4 (first ECO round)
     - route-11
     - route-13
   * - setup at slow, func
     - -1.939 ns (TNS -129.2)
     - -0.016 ns (TNS -0.016)
     - +0.029 ns
   * - hold at fast / slow
     - +0.046 / +0.191 ns
     - +0.050 / +0.219 ns
     - +0.048 / +0.219 ns
   * - pins over the slew / capacitance limit at slow
     - 22 / 17 (sign-off)
     - 0 / 0
     - 0 / 0
   * - ports without a buffer (sign-off's rule)
     - 105
     - 0
     - 0
   * - cell area, utilization
     - 816,734 um2, 62.1%
     - 822,526 um2, 62.5%
     - 822,538 um2, 62.5%

From route-6 to route-13 the rounds of this lineage added 105 port
buffers, 189 delay cells and buffers ahead of clock pins for useful skew,
and 5 buffers and 5 larger cells for pins over a limit. The database's lineage is route-2
(``make finish``, commit 8aa0cff), then the rounds of route-4, route-5,
route-6, route-8, route-9, route-10, route-11 and route-13, each from the
last one's routed database.
