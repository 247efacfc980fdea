top-route-5: port buffers and wider repair margins at the top
=============================================================

A whole top build (``make top-finish TOP_DIR=build/top8
VIEWS_DIR=build/top8/views``, 4 threads, scripts of commit 26534b2, the
finish stage of commit e8c8b1e) against route-5's partition
(``PARTITION_DB=build/bin_final7/6_final.odb``, its GDS merged). Two
changes from top-route-4:

- Every port that met logic or a partition pin got a ``buf_4`` of its own at
  placement (``buffer_unbuffered_ports``): 700 at this stage, where
  top-route-4's sign-off, after hold repair had put delay cells on most
  inputs, still counted 172.
- The global-route stage repairs slew and capacitance with 40% margins
  instead of 20%: on top-route-4 the routed crossbar nets to the partitions
  came out up to half as long again as their global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-4
     - top-route-5
   * - global route after repair: setup at slow / hold at fast
     - +0.027 / +0.029 ns
     - +0.166 / -0.002 ns
   * - global-route overflow
     - 0
     - 4 cells
   * - detailed route
     - 0 violations, 0 antenna nets
     - 0 violations, 1 antenna net (180 nets before the first antenna round, 3 rounds)
   * - extracted, flow: setup at slow (TNS)
     - -0.553 ns (-2.4)
     - -0.315 ns (-2.2)
   * - extracted, flow: hold at fast
     - -0.066 ns
     - +0.016 ns
   * - capacitance over the limit, flow at slow
     - 13 crossbar registers, up to 718 fF
     - 3 crossbar registers, up to 660 fF
   * - check-top-clock (fast)
     - fails by 0.034 ns
     - passes; core_clk at the four partition pins 0.621 to 0.638 ns

The new ports' buffers gate the long wires from the partitions' outputs,
which is where the first detailed route found its 180 antenna nets. The
run was not signed off: top-route-4's drc run, finished meanwhile, found
the TopMetal2 spacing misses that top-route-6 avoids (``runs/top-route-6.rst``).
