top-route-1: top level routed, filled and streamed
==================================================

``sardine_bin`` went from the views of the route-1 partition (its first
routed pass, internal setup about -16 ns) to a routed, filled database and a
GDS with the partitions and SRAMs merged (``make top-finish`` with
``TOP_DIR=build/h9_top``, 4 threads, on the scripts of commit 0508bad). The
partition's LEF is the same as the estimate views', apart from its first
comment line.

Clock tree
----------

In top-groute-1 the top's own core_clk registers were at 5.79 ns at slow.
The tree builder took each partition's core_clk pin as a macro sink and
balanced the top's registers against the latest register inside the
partition (4.42 ns in the routed view), reached the pins through about
2.8 ns of buffers and put a chain of about 40 delay buffers ahead of the
top's registers. The partitions' pins now get a hand-built trunk from the
port, the builder clocks only the top's own sinks, and a line of
``sg13g2_buf_4`` ahead of the builder's tree sets the top's registers level
with the partitions' port registers at the fast corner, from the
port-register means that the views now write.

The 4.63 ns of det_clk at u_part2 in the earlier run came from the estimate
after antenna repair, whose legalization moved cells off their global routes
(1,001 missing-route warnings). The design is now routed again after antenna
repair, and det_clk reads 1.15 ns there.

.. list-table::
   :header-rows: 1

   * - core_clk at the top's registers
     - top-groute-1
     - top-route-1
   * - mean insertion at slow / fast, after the tree (placement parasitics)
     - 5.79 / 2.88 ns
     - 4.56 / 2.43 ns
   * - mean insertion at slow / fast, extracted
     - not run
     - 3.93 / 1.78 ns
   * - hold cells after the tree
     - 1,852
     - 1,231

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to placement
     - 2.6 min
     - column 59.7%, setup -2.154 ns with ideal clocks
   * - clock tree
     - 4 min
     - setup -3.755 ns, hold +0.050 ns (fast)
   * - global route
     - 11.5 min
     - overflow 0; TopMetal2 use NW 20%, NE 17%, SW 17%, SE 15% (R8)
   * - after repair and a second route
     -
     - setup -3.482 ns (TNS -43.6), hold -0.094 ns (fast)
   * - detailed route
     - 77 min
     - 19,284, 5,599, then 0 violations; three antenna rounds (178, 26, 4 nets), one net left
   * - fill, extraction, GDS
     - 1 min
     - setup -3.446 ns (TNS -32.2), hold -0.097 ns (fast), shift met

Every setup miss is a path into a partition's timing model: the route-1
views carry the partition's own internal paths (``mi_valid`` has a 7.975 ns
setup arc).

Sign-off and checks
-------------------

``signoff run signoff/sardine_bin.toml -D build=build/h9_top -D
views=build/h9_top/views -j 4`` with every group but drc took 22.6 minutes
and gave SIGNOFF FAIL. It passed routing, clocks (latency 4.03 ns, skew
0.435 ns, port skew 0.139 ns, clock slew 125 ps), IR drop (0.15%), rtl,
equiv, bench (1.53 events a cycle), gatesim and mutants, among others. It
failed on:

- antenna: ``net8096`` on Metal4, ratio 645 against 200, left after three
  rounds;
- slack: setup -3.526 ns into the partitions' models, hold -0.106 ns from
  ``scan_in[4]`` to ``u_part2/scan_in[0]``;
- electrical: 37 slew and 18 capacitance pins at slow, on delay cells that the
  tree stage moved level with their ports and the antenna cells on their long
  wires;
- lvs: 75,468 faults at the partition's edge, because that partition GDS
  still had the mirrored SRAMs one macro height low (fixed since in the
  stream script), and nothing shows the partition clean;
- crossings: the raw resets reach the partitions' reset pins, which are not
  flip-flops (an entry now takes them; ``--only crossings`` passes on this
  database);
- levels and record: the partition's own run fails, and no figures are
  recorded for the top.

Flat timing (``make flat-timing``, both levels' netlists and SPEF) fails in
every mode and corner, because 129 drivers at the partition pins are only
partly annotated. Its figures at func and slow: core_clk setup -16.343 ns and
hold -1.770 ns (inside the partitions), det_clk setup -2.849 ns on link 2
across the south-west partition into u_part2's link FIFO.

``check-top-clock`` passes at slow and fails at fast (insertion 2.618 ns
against 1.80, skew -0.345 ns at u_part1 and -0.310 ns at u_part2 against
0.30: the west trunk's branches arrive 0.44 ns after the east ones).
``check-top-floorplan`` on the final database reads a column utilization of
71.7% (the target of 58% is defined on the placed database).

Two steps were done by hand in this run and are scripted since: the route
stage stopped on the one antenna net, so finish ran on ``7_2_droute.odb``;
and the hand-built clock buffers named their output nets after themselves,
which Yosys refused, so 29 nets were renamed before finish.

Not run: drc at the top.
