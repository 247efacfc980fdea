rebuild-1: the release commit built from a fresh clone
======================================================

Rebuild-1 is ``make signoff THREADS=7`` in a fresh clone of commit 71d5ddc,
the commit of release 1.0, with ``build/`` linked to an empty folder under
``/var/cache``. It was started at 01:59 with nothing else running on the
machine. It shows that the release commit rebuilds the databases of record
(route-22 and top-route-12) and reaches the same verdicts, with the views
and figures committed in that commit.

Result
------

Every step of ``make signoff`` passed, the two sign-off steps included::

    SIGNOFF PASS bin_partition: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS sardine_bin: 32 passed; not applicable: frozen, faults

At the partition, rebuilt (4 of 4 items: the LEF and the three Liberty
models against ``views/``) and record (16 of 16) passed; at the top,
rebuilt (4 of 4), levels (1 of 1) and record (19 of 19) passed. These are
plain runs, so the kit's extra DRC rules ran at both levels and passed.

``signoff run --release`` was then run on the same databases, each with an
``--out`` folder of its own, the partition's beside the top's route and the
top's beside the top's scan simulation::

    signoff run signoff/bin_partition.toml --release -j 4
    SIGNOFF PASS bin_partition: 31 passed; not applicable: frozen, levels, faults

    signoff run signoff/sardine_bin.toml --release -j 6
    SIGNOFF PASS sardine_bin: 32 passed; not applicable: frozen, faults

Both noted, as in release-1, that the kit's extra rules are not run for a
release of over 10,000 cells, and that density was not checked.

Same databases
--------------

Each database, netlist and DEF of both levels equals route-22's and
top-route-12's byte for byte (``cmp``): at the partition ``1_synth.v``,
``2_floorplan.odb`` to ``7_1_groute.odb``, the route guides,
``7_2_droute.odb``, ``7_route.odb``, the ECO stage's ``7_3_eco.odb`` and
its three rounds, ``6_final.odb``, ``6_final.def`` and ``6_final.v``; at
the top the same from ``1_synth.v`` to ``6_final.odb``, ``6_final.def``
and ``6_final.v``, with the delay line's ``6_1_line.odb``. The final GDS
and SPEF of both levels differ only in their time stamps: they are equal
once ``make handoff``'s comparison masks those.

``make handoff HANDOFF_RUN=rebuild-1 THREADS=4`` (2 minutes 29 seconds) then
wrote the hand-off from these databases, and ``make handoff-compare
HANDOFF_MANIFEST=views/MANIFEST.tsv`` compared it with the committed
manifest of route-22 and top-route-12::

    handoff_compare: 32 of 32 files agree, 0 failures: PASS

Figures
-------

Every figure equals the README's, which come from route-22 and
top-route-12:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-22, top-route-12
     - rebuild-1
   * - partition setup at slow / hold at fast
     - +0.108 / +0.0496 ns
     - +0.10828 / +0.049564 ns
   * - partition stages: global route, first extraction, ECO rounds
     - -0.834, -0.990; -0.925, -0.001, +0.108
     - -0.834, -0.990; -0.925, -0.001, +0.108
   * - partition utilization placed / tree / final, cell area
     - 53.7 / 59.7 / 60.6%, 803,440 um2
     - 53.7 / 59.7 / 60.6%, 803,440 um2
   * - partition power at the workload, typical
     - 25.155 mW
     - 25.155 mW
   * - top setup at slow / hold at fast
     - +0.4505 / +0.044 ns
     - +0.4505 / +0.044106 ns
   * - top power at the workload, typical; cell area
     - 134.26 mW; 793,285 um2
     - 134.26 mW; 793,280 um2 (sign-off's figure, 7.9328e5)
   * - ``make check-top-clock`` at fast: skew to bus registers, insertion
     - 0.083, 1.369 ns
     - 0.083, 1.369 ns
   * - flat timing: func slow setup core_clk / det_clk, func fast hold
     - +0.108 / +1.039 / +0.044 ns
     - +0.108 / +1.039 / +0.044 ns
   * - floorplan checks: partition placed, top column
     - 53.7%, 58.0%
     - 53.7%, 58.0%
   * - bench: replay latency, sustained rate
     - 4 cycles, 1.5304 events a cycle
     - 4 cycles, 1.5304 events a cycle

The cell area of top-route-12 in the README (793,285 um2) is the flow's own
report; sign-off prints the same area to five figures.

Checks
------

The project's checks in the same run all passed: the four-state reset
simulation, ``make check-floorplan`` (53.7%, target 53%) and
``make check-top-floorplan`` (column 401.76 um, 58.0%), the partition's
scan shift simulation (two chains, 11,644 shift cycles, 260 s),
``make check-top-clock``, flat timing in both modes at both corners,
``make check-memories`` (65 netlists, none instances the withdrawn 512x64)
and the top's scan shift simulation through all nine chains
(13,712 shift cycles, all nine chains pass).

Stage times
-----------

From ``build/signoff_all/times.txt``, at 7 threads, with no other build on
the machine::

    partition_synth           23 s
    partition_global-place    65 s
    partition_place           80 s
    partition_cts            234 s
    partition_groute         256 s
    partition_route         3298 s
    partition_eco           2745 s   (3 rounds, and one that found nothing)
    partition_finish          58 s
    partition_views           62 s
    partition_scan           260 s   (beside the top's flow)
    partition_signoff       1429 s   (beside the top's flow)
    top_place                 82 s   (with floorplan, grid, scan and global placement: 97 s)
    top_cts                   80 s
    top_line                 142 s
    top_groute               517 s
    top_route               2688 s
    top_eco                   65 s   (no round needed)
    top_finish                53 s
    top_views                 54 s
    top_clock                 23 s
    flat_timing              181 s
    top_signoff             1232 s
    top_scan                2815 s   (beside the top's sign-off, then its release run)

Synthesis to the partition's GDS took 1 hour 53 minutes, to the top's GDS
2 hours 55 minutes, and to the top's sign-off 3 hours 16 minutes; the whole
``make signoff`` took 3 hours 42 minutes (01:59:13 to 05:40:46), the
top's scan simulation last, and ended with 35 steps passed and 0 failed.
Route-22 and top-route-12 took 3 hours 40 minutes beside other builds.
