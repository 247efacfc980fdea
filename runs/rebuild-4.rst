rebuild-4: release 1.2 built again from a fresh clone
=====================================================

Rebuild-4 is ``make signoff THREADS=10`` in a fresh clone of commit 7afe5b9,
with ``build/`` linked to an empty folder under ``/var/cache``, started at
20:29. Commit 7afe5b9 changes no stage input of release 1.2's run of record
(route-25 and top-route-14): its changes after commit 3b033a8 are the top
bench's new owners-in-turn run and its merged core-reset run, records and
documents. Beside it ran top-route-14's sign-off with ``--record``
(``-j 4``, its first 40 minutes), one CI run, short bench builds, and at
its end a second sign-off of its own top. It is the single build of one
commit from synthesis to sign-off that release 1.2's run of record, stopped
and resumed by ``make`` on the new line stage, did not have.

Same databases
--------------

Each database, netlist and DEF of both levels equals the run of record's
byte for byte (``md5sum``): at the partition ``1_synth.v``, ``5_place.odb``,
``6_final.odb``, ``6_final.def`` and ``6_final.v``; at the top ``1_synth.v``,
``7_3_eco.odb``, the line stage's ``7_4_line.odb``, ``6_final.odb``,
``6_final.def`` and ``6_final.v``. The final GDS and SPEF differ in their
time stamps only (``make handoff-compare`` masks them).

Result
------

All 37 steps ran. 36 passed; ``top_signoff`` failed::

    SIGNOFF PASS bin_partition: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF FAIL sardine_bin (not signed off): 28 passed; failed: rebuilt, record; open: goals; not applicable: lock, frozen, faults

At the partition rebuilt (4 of 4) and record (17 of 17) passed. At the top
two checks failed:

- record: the figure ``bench_sustained_turn_link_events_per_cycle`` of the
  bench's new run is not in commit 7afe5b9's ``runs/signoff.csv``; the
  record run that wrote it landed in commit 1155180. Sign-off again on the
  same databases at commit ccb1ea3 passed record and failed rebuilt only
  (29 passed).
- rebuilt: the top's typical Liberty model had ``core_rst_n``'s two setup
  groups (``det_clk`` and ``core_clk``) in the other order from the
  committed one; every value was equal. ``write_timing_model`` puts a
  pin's timing groups in no fixed order, so the top's models were not
  reproducible byte for byte, and ``make handoff-compare`` found the same
  file different (31 of 32). Commit 8eb47b0 sorts each pin's groups in
  ``handoff_top_views.tcl`` and writes the committed models again from
  top-route-14's database; commit 390ce6f writes the manifest again.

With the sorted models (``make top-views`` and ``make handoff
HANDOFF_RUN=rebuild-4`` in this clone at commit 390ce6f)::

    handoff_compare: 32 of 32 files agree, 0 failures: PASS
    signoff run signoff/sardine_bin.toml --only rebuilt
    PASS  rebuilt      4 of 4 items passed

A full sign-off of the rebuild's top at commit 390ce6f then gave the top's
verdict of record, on the one listed goal::

    signoff run signoff/sardine_bin.toml -j 8
    PASS  rebuilt      4 of 4 items passed
    OPEN  goals        2 of 3 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF OPEN sardine_bin (not signed off): 30 passed; open: goals; not applicable: lock, frozen, faults

Figures
-------

Every figure equals the run of record's (``runs/route-25.rst``,
``runs/top-route-14.rst``): partition setup +0.10114 ns, hold
+0.050522 ns, 24.199 mW, 36,836 cells; top setup +0.70036 ns, hold
+0.052381 ns, 130.73 mW; the four sustained rates 1.5308, 1.5362, 1.3188
and 0.8445 events a cycle; ``make check-top-clock`` 1.710 ns insertion at
fast; flat timing in both modes at both corners passes (hold +0.052 ns at
fast, func).

Checks
------

The project's checks in the same run all passed: the four-state reset
simulation, both floorplan checks, the partition's scan shift (268 s),
``make check-top-clock``, flat timing, ``make check-memories`` and the
top's scan shift through all nine chains (2,405 s, every chain passes).

Stage times
-----------

From ``build/signoff_all/times.txt``, at 10 threads for the partition and
8 for the top::

    partition_synth           19 s
    partition_global-place    72 s
    partition_place           64 s
    partition_cts            211 s
    partition_groute         198 s
    partition_route         2397 s
    partition_eco           1451 s
    partition_finish          54 s
    partition_views           68 s
    partition_signoff       2577 s   (beside the top's flow)
    top_place                 81 s   (with synthesis to global placement: 105 s)
    top_cts                   74 s
    top_line                 158 s
    top_groute              1161 s
    top_route               2845 s
    top_eco                 1540 s
    top_line_eco             791 s
    top_finish                48 s
    top_views                 49 s
    flat_timing              163 s
    top_signoff             1158 s
    top_scan                2405 s   (beside the top's sign-off)
    handoff                  137 s

Synthesis to the partition's GDS took 1 hour 15 minutes, to the top's GDS
3 hours 8 minutes, and the whole ``make signoff`` 3 hours 50 minutes
(20:29:27 to 00:19:30), the top's scan simulation last.
