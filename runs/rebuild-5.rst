rebuild-5: make signoff from a clean checkout
=============================================

Rebuild-5 is ``make signoff THREADS=10`` in a fresh clone of commit
b7f66d8, with no build folder, started at 03:50. Commit b7f66d8 changes
how the memory set-up is run and how ``make signoff`` orders and counts
its steps, and no stage input: the set-up script, the SRAM views it
writes and every flow script are release 1.2's. Beside it ran two CI runs
at nice 19 (about 25 minutes each).

Cause
-----

On a clean checkout ``make signoff`` failed in its first second, with
every later step not run::

    --- 02:20:30 partition_synth FAILED in 0 s
    make[1]: *** [Makefile:38: build/mem/shapes.txt] Error 1

``make signoff`` started the four-state simulation (``make xsim``) beside
the partition's synthesis, and with no ``build/mem`` yet both makes ran
the memory set-up into it at the same moment. Each one deleted the folder
and copied the kit's views into it, so one copy met the other's files, or
a folder deleted under it, and failed. Whether both makes reach the set-up
together depends on the machine; rebuild-4 and earlier fresh clones had
not met it. Two set-ups started together fail in about half of the tries
(five pairs here: one of each pair failed).

Fix
---

``scripts/mem_install.sh`` runs the set-up under a lock into a folder of
its own and puts it in place only when it differs from the folder there,
so views that another build reads are never deleted. ``make signoff``
checks its tools, ``PDK_ROOT`` and ``FLOW_HOME`` before any step and runs
the memory set-up as its first step, alone. ``make check-mem-parallel``
(in CI) starts four set-ups at once in four rounds::

    old rule (tclsh flow/scripts/mem_setup.tcl)
    mem_parallel: FAIL, 12 failures in 4 rounds of 4 set-ups
    scripts/mem_install.sh
    mem_parallel: PASS, 4 rounds of 4 set-ups side by side

Result
------

All 38 steps ran: 37 passed and one is open, the top's sign-off on the
listed sustained-rate goal. ``make signoff`` exits non-zero, since the top
is not signed off::

    open: top_signoff, SIGNOFF OPEN sardine_bin (not signed off): 30 passed; open: goals; not applicable: lock, frozen, faults
    37 passed, 1 open, 0 failed

At the partition sign-off gives ``SIGNOFF PASS bin_partition: 30 passed``,
with rebuilt (4 of 4) and record (17 of 17). The lock check is not
applicable in a clone outside the project's folder. Every figure equals
the run of record's (route-25, top-route-14): partition setup +0.101138
ns, hold +0.050522 ns, 24.199 mW, 36,836 cells; top setup +0.700363 ns,
hold +0.052381 ns, 130.73 mW; sustained rates 1.5308, 1.5362, 1.3188 and
0.8445 events a cycle; ``make check-top-clock`` 1.710 ns insertion at
fast; flat timing core_clk +0.164 ns, det_clk +0.994 ns, hold +0.052 ns.
The partition's scan shift, the top's scan shift through all nine chains
(13,712 cycles), both floorplan checks, the four-state simulation and
``make check-memories`` pass.

The run's own hand-off equals the committed manifest::

    make handoff-compare HANDOFF_MANIFEST=views/MANIFEST.tsv
    handoff_compare: 32 of 32 files agree, 0 failures: PASS

Commit b7f66d8 still gave the floorplan and scan checks of each level the
names of that level's floorplan and scan stages, so in this run each
check's log replaced its stage's log and ``times.txt`` lists two steps
under each of those names. Commit 0346e6f names the checks apart and
changes nothing else that ran here; it was tried with stub tools only.

Stage times
-----------

From ``build/signoff_all/times.txt``, at 10 threads for the partition and
8 for the top. This machine ran the long stages about 1.5 to 1.8 times
slower than rebuild-4's::

    memory_setup               1 s
    partition_synth           27 s
    partition_cts            409 s   (beside one CI run)
    partition_groute         535 s
    partition_route         3550 s
    partition_eco           2189 s
    partition_finish          75 s
    partition_views           93 s
    partition_signoff       4274 s   (beside the top's flow)
    top_groute              1872 s
    top_route               4986 s
    top_eco                 2673 s
    top_line_eco            1125 s
    top_finish                73 s
    top_signoff             1892 s
    top_scan_shift          4438 s   (beside the top's sign-off)
    handoff                  221 s

Synthesis to the partition's GDS took 1 hour 57 minutes, to the top's
GDS 5 hours 5 minutes, and the whole ``make signoff`` 6 hours 23 minutes
(03:50:56 to 10:13:25), against rebuild-4's 3 hours 50 minutes on another
machine of the same kind.
