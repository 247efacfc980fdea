top-route-9: the top's flow on route-19's partition
===================================================

Top-route-9 is the top half of route-19's ``make signoff`` (commit 83a3c29,
``THREADS=8``, the top's stages at 8 threads beside the partition's
sign-off and another partition build). The partition views come from
route-19's final database, whose ECO stage was stopped by hand after five
rounds, so this is a trial of the top's flow and not a run of record. It
is the first run of the top from synthesis to sign-off with the antenna
loop of commit 183a531 and the second freeze's partition.

Stage times
-----------

From ``build/signoff_all/times.txt``::

    partition_views     88 s
    top_synth           12 s
    top_place          105 s   (with floorplan, grid, scan and global placement: 132 s)
    top_cts            115 s
    top_line           176 s
    top_groute         557 s
    top_route         2574 s
    top_eco             61 s   (no round needed)
    top_finish         113 s
    top_clock          116 s
    flat_timing        202 s

From the partition's views to the top's GDS took 63 minutes.

Floorplan and clock
-------------------

The die is 3,252.00 x 2,887.92 um (9,391,610 um2, goal 9,400,000) and the
column 58.0% placed (27,281 cells, 614,907 um2). The core_clk delay line
settled at 7 buffers on its second global route::

    pass 2, slow with 7 delay buffers: top registers 2.963 ns, partitions' port registers 2.922 ns, 0.103 ns a stage
    pass 2, fast with 7 delay buffers: top registers 1.267 ns, partitions' port registers 1.251 ns, 0.044 ns a stage

``make check-top-clock`` on the final database passes: insertion delay
1.514 ns at fast (bound 1.80), and the worst skew to a partition's bus
registers -0.240 ns (bound 0.30), so both keep a margin of 60 ps or more.

Global route and route
----------------------

Global routing overflowed in 6 cells. After repair and the antenna cells
at the partitions' pins, setup read -0.111 ns (TNS -0.654) and hold
+0.044 ns at fast on global-route parasitics (-0.094 ns before the
antenna cells). The route stage reached 0 violations, then repaired 208,
15 and 1 gates over the antenna margin in three rounds, and ended with 0
router violations and 0 antenna nets.

Extracted, the top read setup +0.550 ns and hold +0.048 ns at fast in the
functional mode, so the ECO stage found nothing to repair and ran no
round.

Checks
------

Flat timing of the whole block (``make flat-timing``) passes in both modes
at both corners: setup +0.190 ns (core_clk) and +0.776 ns (det_clk) at
slow, hold +0.051 ns at fast. The floorplan check and the memory check
pass.

The top's sign-off (``signoff run signoff/sardine_bin.toml -j 8``, the
run's own ``top_signoff`` step) gives SIGNOFF FAIL with 29 groups passed,
drc, lvs, clocks, slack, electrical and ir among them. It fails levels,
since route-19's partition did not pass its own run, and record, since
``runs/signoff.csv`` holds top-route-7's figures (setup +0.550 ns against
+0.184 ns). The top's scan shift simulation was still running when this
record was written.
