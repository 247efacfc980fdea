route-21: rebuild of the release candidate, stopped at the partition
=====================================================================

Route-21 is ``make signoff THREADS=7`` in a fresh clone of commit 591ba9d,
with an empty build folder. That commit has the stage inputs of route-20
and adds the views of route-20 and top-route-10 in ``views/``, which each
level's sign-off compares with the views that the build writes. The run
was to show that the release candidate rebuilds to the same verdicts.

Result
------

The partition went through every stage to sign-off. Sign-off failed only
the ``rebuilt`` check, and the run was stopped during the top's detailed
route once the cause was known::

    FAIL  rebuilt      1 of 4 items passed, 0 s
            fail views/bin_partition/bin_partition_fast.lib: 767 entries differ from build/bin_partition/views/bin_partition_fast.lib: bin_partition/acc_commit/capacitance (0.0168 against 0.0166), bin_partition/acc_commit/timing/cell_rise/values (1.13786 against 1.15148), ...
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL bin_partition (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, levels, faults

The LEF matched. The Liberty models differ by more than the check's 1% in
hundreds of entries (``acc_commit`` clock to output at fast 1.138 against
1.151 ns), though every figure of the record check is within its 2%.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-20
     - route-21
   * - global route, setup / TNS at slow
     - -0.621 / -2.509 ns
     - -0.621 / -2.509 ns
   * - router violations, antenna nets
     - 0, 0
     - 0, 0
   * - first extraction, setup at slow
     - -0.785 ns
     - -0.606 ns
   * - ECO rounds
     - 3 and one with nothing to repair
     - 3 and one with nothing to repair
   * - sign-off setup at slow / hold at fast
     - +0.0346 / +0.0503 ns
     - +0.0169 / +0.0503 ns
   * - cell area, final utilization
     - 801,758 um2, 60.5%
     - 801,626 um2, 60.5%
   * - power at the workload, typical
     - 24.986 mW
     - 24.98 mW

Cause
-----

The placed databases of the two runs are equal byte for byte, and the tree
stage's are not. Written out as DEF, they differ only in the numbers of the
port-skew buffers: 54 of the 188 lines name a buffer at another location.
The tree stage sorted the port registers with ``lsort -unique`` on the
database handles, whose strings hold memory addresses, so the order, and with
it the buffer and net names, changed from run to run. The detailed router
then met the nets in another order. Its first pass ended with 3,924 against
3,904 violations, and the two layouts went apart from there.

Fix
---

Commit 2584738 sorts the port registers, and the fence members for the same
reason, by instance name. Two tree stages run from route-20's placement
with the fixed script at 4 threads then wrote the same database byte for
byte. A build of that commit changes the tree stage's names, so it is a new
run of record (route-22 and top-route-12), and the views in ``views/``
follow it.

Stage times
-----------

At 7 threads, beside route-20's release sign-off for the first 30 minutes
and another build from 21:11::

    partition_cts          199 s
    partition_groute       177 s
    partition_route       3046 s
    partition_eco         2217 s   (3 rounds and one with nothing to repair)
    partition_finish        53 s
    partition_views         63 s
    partition_signoff     1347 s   (FAIL on rebuilt)
    top_groute             496 s   (stopped in top_route)
