top-route-10: the top of the run of record
==========================================

Top-route-10 is the top half of route-20's ``make signoff THREADS=7`` (a
fresh clone of commit 8c20422), from route-20's final database through
the partition views, every top stage, the top's sign-off and the
project's checks, all by ``make``. The top's stages ran at 7 threads
beside the partition's sign-off.

Stage times
-----------

From ``build/signoff_all/times.txt``::

    partition_views     69 s
    top_synth            9 s
    top_place           83 s   (with floorplan, grid, scan and global placement: 103 s)
    top_cts             77 s
    top_line           139 s
    top_groute         458 s
    top_route         2188 s
    top_eco             58 s   (no round needed)
    top_finish         109 s
    top_clock           95 s
    flat_timing        174 s

From the partition views to the top's GDS took 55 minutes, and the whole
run from synthesis to the top's GDS 2 hours 41 minutes.

Floorplan and clock
-------------------

The die is 3,252.00 x 2,887.92 um (9,391,610 um2, goal 9,400,000) and the
column 58.0% placed (27,275 cells, 614,826 um2). The core_clk delay line
settled at 7 buffers::

    pass 2, slow with 7 delay buffers: top registers 2.968 ns, partitions' port registers 2.952 ns, 0.104 ns a stage
    pass 2, fast with 7 delay buffers: top registers 1.272 ns, partitions' port registers 1.273 ns, 0.045 ns a stage

``make check-top-clock`` on the final database passes at fast: insertion
delay 1.368 ns (bound 1.80) and the worst skew to a partition's bus
registers 0.124 ns (bound 0.30), margins of 432 and 176 ps.

Global route and route
----------------------

Global routing overflowed in 10 cells (limit 24). After repair and the
antenna cells at the partitions' pins, setup read -0.164 ns (TNS -0.952)
and hold +0.045 ns at fast on global-route parasitics. The route stage
reached 0 violations, repaired 215 and then 18 gates over the antenna
margin, and ended with 0 router violations and 0 antenna nets.

Extracted, the top read setup +0.433 ns and hold +0.038 ns at fast in the
functional mode, so the ECO stage found nothing to repair.

Checks
------

Flat timing of the whole block passes in both modes at both corners::

    flat_timing: func   slow  setup core_clk             0.151
    flat_timing: func   slow  setup det_clk              0.933
    flat_timing: func   fast  hold  core_clk             0.038
    flat_timing: func   fast  hold  det_clk              0.087

The floorplan check and the memory check pass.

The run's own scan step failed in 20 s. ``make top-scan-sim`` found the
ECO stage's database older than the routed one (eco.tcl copies it when no
round is needed, and the copy keeps its time to the whole second), ran
the ECO stage again, and did so beside ``make check-top-clock``, which
had started it too; the simulation's run stopped on the SPEF that both
wrote (STA-1670). The clock check's run of the stage found nothing to
repair and left the final database as it was. Commit 0a4a4bb touches the
stage's target after its rounds. The database's time was set to match by
hand, and the simulation was run again on its own (``make top-scan-sim``, 2
threads, 40 minutes). It passes through all nine chains::

    CHAIN 0 length 5790 compared 5854 mismatches 0 unknown 0 first_bad -1
    CHAIN 1 length 793 compared 857 mismatches 0 unknown 0 first_bad -1
    CHAIN 8 length 6824 compared 6888 mismatches 0 unknown 0 first_bad -1
    shift cycles 13712 at 25 MHz, compile 13 s, simulation 2298 s
    scan_shift: PASS

Sign-off
--------

The run's own ``top_signoff`` step (``signoff run signoff/sardine_bin.toml
-j 7``, 21 minutes) gave SIGNOFF FAIL with 30 groups passed, levels among
them (route-20's report said PASS by then), and only record failed, on
top-route-7's figures (setup +0.433 against +0.184 ns, power 133.6 against
149.9 mW). Run again with ``--record`` (``-j 12``, 24 minutes)::

    SIGNOFF PASS sardine_bin: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-10
     - top-route-7 (first freeze)
   * - setup, slow (ns)
     - +0.433
     - +0.184
   * - hold, fast (ns)
     - +0.038
     - +0.053
   * - port registers from the mean, slow (ns)
     - 0.139
     -
   * - clock-pin slew, typical (ps)
     - 88
     -
   * - static IR drop
     - 0.155% (VSS)
     - 0.142%
   * - power at the workload, typical (mW)
     - 133.6
     - 149.9
   * - die (mm2)
     - 9.3915
     -
