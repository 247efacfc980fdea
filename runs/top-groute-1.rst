top-groute-1: top level to zero global-route overflow (review finding R8)
==========================================================================

The top was placed, given its clock tree and routed globally on timing views
of the partition written from its clock-tree database (estimates), 4 threads.
The first global route overflowed by 22,394 (TopMetal1 14,438, Metal5 2,047,
Metal4 1,922, TopMetal2 1,729, Metal2 1,416, Metal3 842). The congestion maps
showed about 730 hold delay cells of the event links packed into the 40 um
west margin, link ports spread over 690 um against 83 um of partition pins,
and TopMetal1 closed over the partitions.

Changes, each judged at global route: the link ports are placed level with
the partitions' own link pins, in segment order and at least 4 um apart;
det_clk is built by hand (a strong buffer at the port and at each partition
pin) instead of the tree builder's nine buffers through the die centre; hold
delay cells left in the horizontal channel are moved next to their loads and
every link's delay cells are placed level with its port; TopMetal1 over the
partitions is derated by 0.5 instead of closed; Metal2's adjustment is 0.4.

.. list-table::
   :header-rows: 1

   * - Step
     - Overflow
   * - start
     - 22,394
   * - links level with their pins, det_clk by hand
     - 3,310
   * - TopMetal1 over the partitions at 0.5
     - 2,219
   * - ports 4 um apart
     - 532
   * - stranded hold cells moved
     - 266
   * - link delay cells level with their ports, Metal2 at 0.4
     - 0

TopMetal2 use over the partitions is now 20% (NW), 18% (NE), 19% (SW) and
21% (SE) of their free tracks (picture ``top_groute_topmetal2.png``). Setup
after the tree is -0.196 ns (TNS -6.24) and hold at fast +0.042 ns with 1,852
delay cells, against -0.479 ns and 3,212 cells before. core_clk's mean
insertion at the top's registers is still 5.79 ns at slow, because the tree
balances them against the partitions' pin and internal latency; that is not
fixed. After the repair at global route the timing estimate read det_clk at
u_part2 at 4.63 ns with 1,001 "missing route" warnings, which is unverified.
Detailed routing of the top was started and had not finished when this was
written; the top has no GDS and no sign-off run yet.
