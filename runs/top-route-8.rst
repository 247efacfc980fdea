top-route-8: the top's new column and clock with route-16's partition
=====================================================================

Top-route-8 is ``make top-route`` from synthesis in a new build folder
(``build/lead_t1``, 4 threads, commit c699add's top scripts with commit
2e90e15's route changes), with the partition views written again from
route-16's database into a folder of their own. The partition is thus the
first freeze's, 1,375.20 x 1,379.70 um; the top's own RTL did not change at
the second freeze. The ECO rounds, the final stage and sign-off then ran
with the stage scripts directly. Three other OpenROAD runs shared the
machine.

Floorplan
---------

The column is sized for the netlist's cell area plus 15% at 58%, where
the partition's 11% had left top-route-5's column at 60.1%::

    top cell area with scan flops, no ABC buffers       533989 um2
    estimated placed cell area                          614087 um2
    die                                       3253.92 x  2872.80 um
    column                                     403.68 x  2850.12 um from x = 2850.24
    estimated column utilization                          58.0 %

Placed, the column holds 27,260 cells and 614,501 um2 over 1,059,307 um2
less the keep-out: 58.0%, and ``check_floorplan`` passes with its one-point
bound. The die is 9,347,861 um2 against the goal of 9,400,000. With the
second freeze's partition, 7.56 um taller, it comes to about 9,391,500
um2 (computed from the outline, not built).

Clock
-----

The core_clk delay line was set on two fresh global routes, at 9 and then
8 buffers of sg13g2_buf_16::

    pass 2, slow with 8 delay buffers: top registers 3.015 ns, partitions' port registers 2.838 ns, 0.101 ns a stage
    pass 2, fast with 8 delay buffers: top registers 1.309 ns, partitions' port registers 1.291 ns, 0.044 ns a stage

Global route, route
-------------------

The resistance-aware global route overflowed in 7 cells (limit 24). After
repair and the antenna cells at the partitions' pins, setup read -0.440 ns
(TNS -4.747) and hold +0.034 ns at fast on global-route parasitics. The
route stage ended with 0 router violations and 1 antenna net after three
rounds of repair (404 diodes in the first). Synthesis to the end of the
route took 123 minutes, 100 of them in the route stage.

The first ECO round's extraction read -0.310 ns (TNS -5.430) at slow and
+0.017 ns of hold at fast, 0.13 ns above the global-route figure with the
slow estimate's extra 20% (the setting of commit b745ca3, already in the working
tree when this stage ran).
The round changed 2,429 cells, routed 3,602 nets again and left -0.223 ns
(TNS -1.453) and hold +0.015 ns. Not run or not known when this record was
written: the later rounds, the clock check on extracted parasitics, the
final stage and sign-off.
