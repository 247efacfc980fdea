Runs
====

Each row is one run of the flow or the benches that decided something. Slack
is at the slow corner (1.08 V, 125 C) with 5% OCV and the specification's
uncertainties. "Placed" figures use placement parasitics, so they are
estimates. Records of the runs are in the files named in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS core / det (ns)
     - TNS core (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - `synth-1 <synth-1.rst>`_
     - partition
     - synthesis, 128 and 64 buckets
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 637,000 / 518,000 (logic, 128 / 64)
   * - `place-1 <place-1.rst>`_
     - partition
     - global placement, no repair, 128 buckets
     - -12.43 / -1.26
     - -10,886
     - not run
     - not run
     - not run
     - 802,645
   * - `place-2 <place-2.rst>`_
     - partition
     - global placement and repair, 64 buckets
     - -0.401 / +0.626
     - -45.3
     - not run
     - not run
     - not run
     - 698,780
   * - `place-3 <place-3.rst>`_
     - partition
     - global placement and repair, lane-write fix
     - -0.859 / +0.530
     - -72.5
     - not run
     - not run
     - not run
     - 700,857
   * - `place-4 <place-4.rst>`_
     - partition
     - global placement and repair, registered select, chains removed
     - -0.310 / +0.630
     - -6.4
     - not run
     - not run
     - not run
     - 698,754
   * - `groute-1 <groute-1.rst>`_
     - partition
     - global route probes (CUGR) of floorplan changes
     - see record
     - see record
     - see record
     - 3,214 to 601 (placed), 1,870 (clock tree)
     - not run
     - see record
   * - `route-1 <route-1.rst>`_
     - partition
     - GDS, full sign-off (SIGNOFF FAIL)
     - -16.343 / not met (extracted)
     - -2,014
     - -1.086 (fast)
     - 1,931
     - 1,913 router violations
     - 799,025
   * - `route-2 <route-2.rst>`_
     - partition
     - GDS, fences at placement, clean detailed route
     - -1.897 / +0.945 (extracted)
     - -23.1
     - +0.029 (fast)
     - 0
     - 0 router violations, 0 antenna nets
     - 813,065
   * - `top-route-1 <top-route-1.rst>`_
     - top
     - GDS, sign-off without drc (SIGNOFF FAIL), on route-1 views
     - -3.446 / not met (extracted)
     - -32.2
     - -0.097 (fast)
     - 0
     - 0 router violations, 1 antenna net
     - see record
   * - `route-3 <route-3.rst>`_
     - partition
     - one ECO round on route-2, no final stage
     - -1.553 / not read
     - -57.8
     - +0.046 (fast)
     - not read
     - 221 router violations, 10 antenna nets
     - not read
   * - `route-4 <route-4.rst>`_
     - partition
     - one incremental ECO round on route-2, then a Metal1 reroute, to GDS
     - -1.939 / not read
     - -129.2
     - +0.046 (fast)
     - not read
     - 0 router violations, 0 antenna nets
     - 816,734
   * - `top-route-3 <top-route-3.rst>`_
     - top
     - synthesis to GDS, paired clock leaves, against route-4's views
     - -1.085 / see record
     - -18.8
     - -0.027 (fast)
     - 0
     - drc not run; 0 router violations, 1 antenna net
     - see record
   * - `route-5 <route-5.rst>`_
     - partition
     - second ECO round from route-4, Metal1 reroute, to GDS
     - -1.772 / not read
     - -19.2
     - +0.051 (fast)
     - not read
     - 0 router violations, 0 antenna nets; sign-off's drc passes
     - not read
   * - `top-route-4 <top-route-4.rst>`_
     - top
     - top-route-3 with setup repair at global route, route to GDS
     - -0.553 / see record
     - -2.4
     - -0.066 (fast)
     - 0
     - drc not run; 0 router violations, 0 antenna nets
     - see record
   * - `route-6 <route-6.rst>`_
     - partition
     - third ECO round: useful skew, port buffers
     - -0.750 / not read
     - -3.19
     - -0.030 (fast)
     - not read
     - 0 router violations, 0 antenna nets; netlist joined 48 outputs (fixed)
     - not read
   * - `route-7 <route-7.rst>`_
     - partition
     - fourth ECO round, worse
     - -1.111 / not read
     - -53.6
     - +0.050 (fast)
     - not read
     - 0 router violations, 0 antenna nets
     - not read
   * - `route-8 <route-8.rst>`_
     - partition
     - fourth round again without buf_1
     - -0.482 / met
     - -11.2
     - +0.051 (fast)
     - not read
     - 0 router violations, 0 antenna nets; sign-off OPEN
     - 820,713
   * - `route-9 <route-9.rst>`_
     - partition
     - fifth round, new nets estimated
     - -0.264 / met
     - -1.03
     - +0.006 (fast)
     - not read
     - 0 router violations, 0 antenna nets
     - 821,965
   * - `route-10 <route-10.rst>`_
     - partition
     - sixth round, drivers over a limit sized up
     - -0.066 / met
     - -0.21
     - +0.050 (fast)
     - not read
     - 0 router violations, 0 antenna nets
     - 822,359
   * - `route-11 <route-11.rst>`_
     - partition
     - seventh and eighth rounds (route-12 worse)
     - -0.016 / met
     - -0.016
     - +0.050 (fast)
     - not read
     - 0 router violations, 0 antenna nets
     - 822,526
   * - `route-13 <route-13.rst>`_
     - partition
     - round from route-11, sizing and skew only
     - +0.029 / met
     - 0
     - +0.048 (fast)
     - not read
     - 0 router violations, 0 antenna nets
     - 822,538
   * - `route-14 <route-14.rst>`_
     - partition
     - last round, one register sized up
     - +0.048 / met (sign-off)
     - 0
     - +0.051 (fast, sign-off)
     - not read
     - 0 router violations, 0 antenna nets; sign-off OPEN, drc passes
     - 822,578
   * - `top-route-5 <top-route-5.rst>`_
     - top
     - port buffers, 40% repair margins, to GDS
     - -0.315 / met
     - -2.2
     - +0.016 (fast)
     - 4 cells
     - 0 router violations, 1 antenna net; not signed off
     - see record
   * - `top-route-6 <top-route-6.rst>`_
     - top
     - TopMetal2 clearance, two ECO rounds
     - +0.185 / met (sign-off)
     - 0
     - +0.053 (fast, sign-off)
     - 0
     - 0 router violations, 0 antenna nets; drc no result
     - see record
   * - `route-15 <route-15.rst>`_
     - partition
     - ECO round: late port registers lose their delay cells
     - -0.286 / met (flow)
     - -0.46
     - +0.051 (fast, flow)
     - not read
     - 0 router violations, 0 antenna nets; not signed off
     - 821,965
   * - `route-16 <route-16.rst>`_
     - partition
     - ECO round: slow stages buffered; partition of record
     - +0.044 / met (sign-off)
     - 0
     - +0.051 (fast, sign-off)
     - not read
     - 0 router violations, 0 antenna nets; SIGNOFF PASS
     - 821,970
   * - `top-route-7 <top-route-7.rst>`_
     - top
     - one ECO round on route-16's views, long clock leaf buffered; top of record
     - +0.184 / met (sign-off)
     - 0
     - +0.053 (fast, sign-off)
     - 0
     - 0 router violations, 0 antenna nets; SIGNOFF PASS
     - see record
   * - `top-route-2 <top-route-2.rst>`_
     - top
     - GDS on route-2's views, sign-off without drc
     - -5.556 (det_clk link)
     - -52.2
     - -1.539 (fast)
     - 0, then 20 after repair
     - 0 router violations, 3 antenna nets
     - see record
   * - `top-groute-1 <top-groute-1.rst>`_
     - top
     - global route, estimate views
     - -0.196 after the tree
     - -6.24
     - +0.042 (fast)
     - 22,394 to 0
     - not run
     - see record
   * - `bench-1 <bench-1.rst>`_
     - top
     - RTL bench, sustained rate
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not measured
   * - `top-place-1 <top-place-1.rst>`_
     - top
     - global placement on estimate views
     - see record
     - see record
     - not run
     - not run
     - not run
     - see record
   * - `cts-1 <cts-1.rst>`_
     - partition
     - clock tree on one placement, old and new tree stage
     - -0.213 / -0.034 (func, placed parasitics)
     - -0.719 / -0.067
     - +0.047 / +0.000 at fast
     - not run
     - not run
     - 61.5% / 59.3% utilization
   * - `eco-1 <eco-1.rst>`_
     - partition
     - ECO rounds on route-16's database, old and new script
     - +0.044 before and after
     - 0.000
     - +0.051 at fast
     - not run
     - 0 router violations
     - unchanged
   * - `route-17 <route-17.rst>`_
     - partition
     - clean build of the second freeze to sign-off: 28 groups pass, clocks and record fail
     - -1.701 extracted before ECO (-0.251 at global route), +0.025 final
     - -79.1 before ECO, 0 final
     - +0.040 at fast, final
     - 0
     - 0 router violations, 0 antenna nets after ECO
     - 711,987 placed (53.7%), 60.6% final
   * - `route-18 <route-18.rst>`_
     - partition
     - route-17's tree, global route and route with 20% more at slow
     - -0.448 extracted before ECO (-0.571 at global route)
     - -8.8
     - -0.015 at fast, global route
     - 0
     - 0 router violations, 0 antenna nets
     - 60.2% after global-route repair
   * - `route-19 <route-19.rst>`_
     - partition
     - ``make signoff`` in a fresh clone, ECO stopped by hand after five
       rounds, sign-off
     - +0.054 / met
     - 0
     - +0.051 at fast
     - 0
     - 0 router violations, 0 antenna nets; sign-off fails clocks
       (``cfg_req`` 0.687 ns after the mean) and record
     - 802,124 (60.5% final)
   * - `top-route-9 <top-route-9.rst>`_
     - top
     - route-19's top half to sign-off, no ECO round needed
     - +0.550 / met
     - 0
     - +0.048 at fast
     - 6 cells
     - 0 router violations, 0 antenna nets; sign-off fails levels and
       record only
     - 793,600
   * - `route-20 <route-20.rst>`_
     - partition
     - ``make signoff`` in a fresh clone of commit 8c20422, every stage by
       make; sign-off passes (record run with ``--record``)
     - +0.035 / met
     - 0
     - +0.050 at fast
     - 0
     - 0 router violations, 0 antenna nets, drc passes
     - 801,758 (60.5% final)
   * - `top-route-10 <top-route-10.rst>`_
     - top
     - the same run's top half, no ECO round needed; sign-off passes (record run with ``--record``)
     - +0.433 / met
     - 0
     - +0.038 at fast
     - 10 cells
     - 0 router violations, 0 antenna nets, drc passes
     - 793,443
   * - `release-1 <release-1.rst>`_
     - both
     - ``signoff run --release`` with the committed views, on route-20 and
       top-route-10, then on route-22 and top-route-12; SIGNOFF PASS at
       both levels each time
     - +0.108 / +0.450 (route-22, top-route-12)
     - 0
     - +0.050 / +0.044 at fast
     - as the runs
     - as the runs
     - as the runs
   * - `route-21 <route-21.rst>`_
     - partition
     - ``make signoff`` in a fresh clone of commit 591ba9d; sign-off fails
       rebuilt (Liberty views differ from route-20's), stopped in the top's
       route
     - +0.017 / met
     - 0
     - +0.050 at fast
     - 0
     - 0 router violations, 0 antenna nets, drc passes
     - 801,626 (60.5% final)
   * - `route-22 <route-22.rst>`_
     - partition
     - ``make signoff`` in a fresh clone of commit 2584738, every stage by
       make; a second build gives the same databases; sign-off passes
       with ``--record`` and ``--release`` (run record release-1)
     - +0.108 / met
     - 0
     - +0.050 at fast
     - 0
     - 0 router violations, 0 antenna nets, drc passes
     - 803,440 (60.6% final)
   * - `top-route-12 <top-route-12.rst>`_
     - top
     - the same run's top half, no ECO round needed; sign-off passes with
       ``--record`` and ``--release``
     - +0.450 / met
     - 0
     - +0.044 at fast
     - 13 cells
     - 0 router violations, 0 antenna nets, drc passes
     - 793,285
   * - `rebuild-1 <rebuild-1.rst>`_
     - both
     - ``make signoff`` in a fresh clone of the release commit 71d5ddc,
       alone on the machine; 35 steps pass, SIGNOFF PASS at both levels
       (rebuilt, record and levels included), then with ``--release``;
       databases equal route-22's and top-route-12's byte for byte
     - +0.108 / met (partition), +0.450 / met (top)
     - 0
     - +0.050 / +0.044 at fast
     - 0 / 13 cells
     - as route-22 and top-route-12
     - 803,440 / 793,285
   * - `rebuild-2 <rebuild-2.rst>`_
     - both
     - ``make signoff`` in a fresh clone of commit 59a5972 (release 1.0's
       stage inputs); 35 steps pass, SIGNOFF PASS at both levels; DEFs and
       views equal the manifest, hand-off compare 32 of 32; the start of
       eco1-1
     - +0.108 / met (partition), +0.450 / met (top)
     - 0
     - +0.050 / +0.044 at fast
     - 0 / 13 cells
     - as route-22 and top-route-12
     - 803,440 / 793,285
   * - `rebuild-3 <rebuild-3.rst>`_
     - both
     - ``make signoff`` in a fresh clone of commit 71e7a83 (release 1.0's
       stage inputs); every release 1.0 step that ended passed, SIGNOFF
       PASS at both levels, hand-off compare 32 of 32; stopped in the top's
       scan simulation, before its ECO steps
     - +0.108 / met (partition), +0.450 / met (top)
     - 0
     - +0.050 / +0.044 at fast
     - 0 / 13 cells
     - as route-22 and top-route-12
     - 803,440 / 793,285
   * - `eco1-1 <eco1-1.rst>`_
     - partition, top views
     - functional ECO eco1 on rebuild-2's final partition: 23 cells added,
       7 removed, 70 nets routed again, no timing round needed; sign-off
       OPEN on the ECO's own nets_rerouted goal (235 against 188), every
       other check passes; the top keeps rebuild-2's database
     - +0.050 / met
     - 0
     - +0.049 at fast
     - 0
     - 0 router violations, 0 antenna nets, drc passes
     - 803,674 (60.6% final)
   * - `eco1-2 <eco1-2.rst>`_
     - partition, top views
     - functional ECO eco1 again on rebuild-2's final partition, every
       other net held in the route: 23 cells added, 7 removed, 90 nets
       rerouted (bound 188), 5 antenna diodes, no timing round needed;
       SIGNOFF PASS at both levels, then with ``--release`` at commit
       3edabb9
     - +0.108 / met
     - 0
     - +0.049 at fast
     - 0
     - 0 router violations, 0 antenna nets, drc passes
     - 803,658 (60.6% final)
   * - `route-23 <route-23.rst>`_
     - partition
     - release 1.2's sources (eco1 folded in, threshold sweep), ``make
       signoff`` at commit 7c74db1: GDS; sign-off fails clocks only, the
       cfg_req port registers 0.778 ns after the mean (bound 0.5)
     - +0.017 / met
     - 0
     - +0.051 at fast
     - 0
     - 0 router violations, 0 antenna nets, drc passes
     - 799,909 (60.3% final)
   * - `top-route-13 <top-route-13.rst>`_
     - top
     - the same run's top on route-23's views: the global route's antenna
       repair fails with GRT-0232 after 476 diodes and 2 h 22 min
     - -0.174 / met (global route, before repair)
     - -0.665
     - -0.001 at fast
     - 19 cells (limit 24); 2 after repair
     - not routed
     - not reached
   * - `route-24 <route-24.rst>`_
     - partition
     - commit 8e7cd14, the cfg_req registers off the clock gates: no port
       register beyond 0.5 ns at the tree stage (latest +0.392); stopped
       in the ECO stage
     - -0.398 / met (after ECO round 1)
     - -1.109
     - +0.049 at fast
     - 0
     - 0 router violations after the route stage; stopped in the ECO stage
     - 60.6% after global route
   * - `route-25 <route-25.rst>`_
     - partition
     - release 1.2's layout, ``make signoff THREADS=10`` at commit ffb30f4:
       far-leaf buffers fed from the nearest net of their depth, no ECO
       buffer ahead of a clock gate; SIGNOFF PASS (30 groups), port
       registers 0.499 ns after the mean (bound 0.5)
     - +0.101 / met
     - 0
     - +0.051 at fast
     - 0
     - 0 router violations, 0 antenna nets, drc passes
     - 802,937 (60.6% final)
   * - `top-route-14 <top-route-14.rst>`_
     - top
     - the same run's top on route-25's views: antenna repair by jumpers at
       global route, five diode rounds in the route stage, then the new line
       stage (5 of 13 line buffers removed); check-top-clock 1.710 ns and
       0.115 ns at fast
     - +0.700 / met
     - 0
     - +0.052 at fast
     - 8 cells (limit 24)
     - 0 router violations, 0 antenna nets, drc passes
     - 794,820
   * - `rebuild-4 <rebuild-4.rst>`_
     - both
     - ``make signoff THREADS=10`` in a fresh clone of commit 7afe5b9
       (release 1.2's stage inputs); databases equal route-25's and
       top-route-14's byte for byte; 36 of 37 steps pass, SIGNOFF PASS at
       the partition; the top failed rebuilt on the order of two timing
       groups, mended in commit 8eb47b0, then hand-off compare 32 of 32
     - +0.101 / met (partition), +0.700 / met (top)
     - 0
     - +0.051 / +0.052 at fast
     - 0 / 8 cells
     - as route-25 and top-route-14
     - 802,937 / 794,820
   * - `rebuild-5 <rebuild-5.rst>`_
     - both
     - ``make signoff THREADS=10`` in a fresh clone of commit b7f66d8, no
       build folder; memory set-up first and alone; 37 of 38 steps pass,
       the top's sign-off open on the listed goal, SIGNOFF PASS at the
       partition; hand-off compare 32 of 32
     - +0.101 / met (partition), +0.700 / met (top)
     - 0
     - +0.051 / +0.052 at fast
     - 0 / 8 cells
     - as route-25 and top-route-14
     - 802,937 / 794,820

The partition reached GDS and a full sign-off run in route-1, route-2,
route-4, route-5, route-8, route-14, route-16, route-17, route-19,
route-20 to route-22 and route-25, and again in rebuild-1 to rebuild-5; route-16 passes
for the first freeze, route-20, route-22, rebuild-1 and rebuild-2 for
the second, and route-25 for release 1.2. ECO eco1 reached GDS and a full sign-off run in eco1-1 and
eco1-2, and passes in eco1-2.
The top reached GDS in top-route-1 to top-route-7, top-route-9,
top-route-10, top-route-12, top-route-14, rebuild-1, rebuild-4 and rebuild-5; top-route-7 is signed off against route-16's
views and GDS, top-route-10 against route-20's, top-route-12 against
route-22's and top-route-14 against route-25's.
