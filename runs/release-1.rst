release-1: the release bars
===========================

The release bars were run twice. The first run, on route-20 and
top-route-10, passed, but a rebuild of those databases (route-21) did not
reproduce their views. The second, on route-22 and top-route-12, is the one
of release 1.0.

Route-22 and top-route-12
-------------------------

The views of route-22 and top-route-12 were written by ``make handoff
HANDOFF_RUN=route-22`` (2 minutes 20 seconds at 4 threads) and committed by
``make handoff-commit-views`` (commit 7147a83). Sign-off with ``--record``
then wrote the run's figures at both levels. The top's record run failed
levels, because it read the partition's report while the partition's release
run below was replacing it, and passed every other group. Its figures were
written all the same. ``signoff run --release`` followed at the partition
and, once that had passed, at the top, so that the top's levels check reads
it::

    signoff run signoff/bin_partition.toml --release -j 4
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bin_partition: 31 passed; not applicable: frozen, levels, faults

    signoff run signoff/sardine_bin.toml --release -j 6
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sardine_bin: 32 passed; not applicable: frozen, faults

The partition read setup +0.108 ns and hold +0.050 ns, and the top +0.450 ns
and +0.044 ns. The benches printed a replay latency of 4 cycles and a
sustained rate of 1.5304 events per cycle, as for route-20. The drc notes
below apply to these runs too.

Route-20 and top-route-10
-------------------------

``signoff run --release`` was run at both levels on the databases of
route-20 and top-route-10, with the sign-off configurations of commit
591ba9d. That commit adds the ``rebuilt`` entries, which compare the LEF and
Liberty views in ``views/`` with the ones in the build. The views were
written from the same databases by ``make handoff HANDOFF_RUN=route-20``
(2 minutes 58 seconds at 4 threads) and copied by
``make handoff-commit-views``, so this run shows that the check reads them
and that nothing is pending. It does not show that a new build reproduces
them. The two runs shared the machine with the start of a rebuild.

Results
~~~~~~~

::

    signoff run signoff/bin_partition.toml --release -j 4
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bin_partition: 31 passed; not applicable: frozen, levels, faults

    signoff run signoff/sardine_bin.toml --release -j 4
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sardine_bin: 32 passed; not applicable: frozen, faults

The figures equal those that route-20's and top-route-10's sign-off recorded.
The partition read setup +0.0346 ns and hold +0.0503 ns, and the top
+0.4332 ns and +0.0380 ns. The benches printed a replay latency of 4 cycles
and a sustained rate of 1.5304 events per cycle.

What the release runs left out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At both levels drc noted that the kit's extra rules were not run, "this is a
release of over 10,000 cells". The plain sign-off runs of route-20 and
top-route-10 did run them, and passed, and so did the record runs of
route-22 and top-route-12. Density was not checked, as in
every run (hand-off notes, "Fill and density"). The partition's drc treats
the SRAMs as the kit's black boxes, and the top's drc treats the partition
as a black box that the partition's own run covers. No ``[[fault]]`` is
listed at either level, so the faults group had nothing to run.
