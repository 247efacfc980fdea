rebuild-2: release 1.0 built again as the ECO's start
====================================================

Rebuild-2 is ``make signoff THREADS=7`` in a fresh clone of commit 59a5972,
with ``build/`` linked to an empty folder under ``/var/cache``. Commit
59a5972 changes no stage input of release 1.0 (commit 71d5ddc), so this is
release 1.0 once more, and functional ECO eco1 (run record eco1-1) starts
from its databases. It was started at 13:27 and shared the machine with the
ECO's own work from 14:56, so its stage times are longer than rebuild-1's.

Result
------

All 35 steps passed, the two sign-off steps included::

    SIGNOFF PASS bin_partition: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS sardine_bin: 32 passed; not applicable: frozen, faults

The partition's final DEF and its three Liberty views, and the top's final
DEF, have the sha256 that ``views/MANIFEST.tsv`` gives for route-22 and
top-route-12, and the partition's figures equal route-22's (setup
+0.10828 ns, hold +0.049564 ns, 803,440 um2, 25.155 mW).

Stage times
-----------

From ``build/signoff_all/times.txt``::

    partition_synth           29 s
    partition_global-place    81 s
    partition_place           89 s
    partition_cts            244 s
    partition_groute         406 s
    partition_route         4122 s
    partition_eco           3945 s   (3 rounds, and one that found nothing)
    partition_finish          89 s
    partition_views          108 s
    partition_signoff       2197 s   (beside the top's flow)
    top_place                133 s
    top_groute               871 s
    top_route               4096 s
    top_eco                   93 s   (no round)
    top_finish                74 s
    flat_timing              373 s
    top_signoff             2049 s
    top_scan                5055 s   (scan shift through all nine chains, 13,712 cycles)

From an empty build folder to the partition's GDS took 2 hours 30 minutes,
and to the top's sign-off 4 hours 41 minutes.

Hand-off
--------

``make handoff HANDOFF_RUN=rebuild-2`` and ``make handoff-compare
HANDOFF_MANIFEST=views/MANIFEST.tsv`` on these databases::

    handoff_compare: 32 of 32 files agree, 0 failures: PASS

Release 1.0 therefore still rebuilds to its manifest after the ECO's
files were added, at commit 59a5972; the rebuild at the commit of release
1.1 itself has not been run.
