rebuild-3: release 1.0 built again at commit 71e7a83
=====================================================

Rebuild-3 is ``make signoff THREADS=7`` in a fresh clone of commit 71e7a83,
with ``build/`` linked to an empty folder under ``/var/cache``, started at
20:04 before any other work of the session. Commit 71e7a83 changes no stage
input of release 1.0 (commit 71d5ddc): its changes to release 1.0's files
are the split of the sign-off configurations into ``*.common.toml`` and
the ECO steps of ``scripts/signoff_all.sh``, and the commits after it, up
to release 1.1, change only the ECO's scripts, views, records and
documents. So this is release 1.0 once more, built beside run eco1-2.

Result
------

Every release 1.0 step that had ended when the run was read passed, from
synthesis to the top's views, flat timing and ``check-memories``. The
partition's final database equals rebuild-2's byte for byte, and the top's
final DEF has rebuild-2's checksum. ``make handoff HANDOFF_RUN=rebuild-3``
and ``make handoff-compare HANDOFF_MANIFEST=views/MANIFEST.tsv`` then
gave::

    handoff_compare: 32 of 32 files agree, 0 failures: PASS

Both sign-off steps passed::

    SIGNOFF PASS bin_partition: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS sardine_bin: 32 passed; not applicable: frozen, faults

The top's scan simulation was still running when the session ended, and
the run was stopped there, before its ECO steps: at commit 71e7a83 they
are eco1-1's scripts, which eco1-2 replaced. So this run is release 1.0
alone, and the top's scan shift of release 1.0 stands on rebuild-2.

Stage times
-----------

From ``build/signoff_all/times.txt``, beside eco1-2's runs and sign-offs::

    partition_synth           27 s
    partition_global-place    93 s
    partition_place          107 s
    partition_cts            326 s
    partition_groute         435 s
    partition_route         4647 s
    partition_eco           3742 s
    partition_finish          76 s
    partition_views           97 s
    partition_signoff       1951 s   (beside the top's flow)
    top_place                122 s
    top_groute               838 s
    top_route               4459 s
    top_eco                  124 s
    top_finish                99 s
    top_views                101 s
    flat_timing              437 s
    top_signoff             2210 s

From start to the top's views: 4 hours 21 minutes.
