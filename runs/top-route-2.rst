top-route-2: top level against route-2's views
==============================================

``sardine_bin`` was built again from synthesis against the views of the
route-2 partition (``make partition-views top-finish`` with
``TOP_DIR=build/top2``, 7 threads, working tree after commit 7525a4e; after
the global-route stage stopped, that stage, route and finish were run
directly with the same scripts). The GDS merges route-2's partition GDS.

Global route stopped once at its gate of 4 overflowing gcells: the route
after repair left 20, all in the 40 um vertical channel at the east
partitions' link pins (u_part1 near y = 2,150 um, u_part2 near y = 730 um),
where the links' hold cells and the pins' antenna cells meet the link wires
coming down from TopMetal2. The gate was raised to 24 and the stage run
again; the first route then had no overflow, and detailed routing ended
with no violation.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - views, synthesis to clock tree
     - 16 min
     - column 59.7% placed; after the tree setup -0.069 ns, hold +0.025 ns (placement parasitics)
   * - global route
     - 21 min
     - overflow 0, then 20 after repair; TopMetal2 use NW 22%, NE 18%, SW 16%, SE 10% (R8, picture ``top_groute2_topmetal2.png``)
   * - detailed route
     - 45 min
     - 0 violations; three antenna rounds, 3 nets left
   * - fill, extraction, GDS
     - 1 min
     - setup -5.556 ns (TNS -52.2), hold -1.539 ns at fast (TNS -180.0)

Every path that misses is a link or bus into a partition, and each follows
from the clock trees, which the route stretched. ``make check-top-clock``
on the final database, now read with its extracted parasitics, gives at the
fast corner:

.. list-table::
   :header-rows: 1

   * - Pin latency at fast (ns)
     - u_part0 (NW)
     - u_part1 (NE)
     - u_part2 (SE)
     - u_part3 (SW)
   * - core_clk
     - 1.819
     - 0.586
     - 0.611
     - 1.748
   * - det_clk
     - 0.214
     - 1.859
     - 1.849
     - 0.227

The west partitions' core_clk trunks and the east partitions' det_clk
branches arrive 1.2 to 1.6 ns after the others, against 0.14 ns on
top-route-1's extracted trunk. The bus registers of the west partitions sit
1.4 ns early against their port registers, and the links into the east
partitions miss hold by up to 1.54 ns and setup by up to 5.56 ns. The
global-route stage repaired on estimates made after antenna repair, with
1,001 pins missing their routes, which read setup -3.634 ns and hold
-3.367 ns; its hold cells therefore came from a wrong picture of the
clocks. The hand-built trunks need their routes held: on a layer of their
own or as pre-routed nets, before the signal route.

Sign-off without drc is recorded under ``runs/signoff.csv`` and summed up in
the README. That sign-off read its views from ``build/top2/views_s``, and a
``make check-top-clock`` started with that folder as ``VIEWS_DIR`` and the
default ``PARTITION_DB`` rewrote the folder from another partition database
(``build/bin_partition``) during the first two minutes of the run, so the
views that its timing read are not known for certain. Its setup figure
(-5.570 ns) agrees with the flow's own final report on route-2's views
(-5.556 ns). The hand-built trunk is replaced in top-route-3. Not run: drc at the top, flat timing, the top scan simulation.
