route-25: the partition of release 1.2
======================================

Route-25 is the partition half of ``make signoff THREADS=10`` in a fresh
clone of commit ffb30f4, with ``build/`` linked to an empty folder under
``/var/cache``, started at 14:46. Against route-24 (commit 8e7cd14) that
commit changes two partition stages:

- the tree stage feeds each far-register leaf buffer from the net at the
  depth of its leaf's input, below the same root, whose driver is nearest
  to the group, instead of always from the leaf's own upstream net;
- the ECO's clock-leaf step leaves clock gates on their leaf.

It also lets the global route's antenna repair keep the route's overflow
(``-allow_congestion``). Commit 1b552f4, which changes only the top's
global-route script, was pulled into the clone at 15:25, before the
top's stages began (run record top-route-14). Trials of the top's global
route, a CI run and the sign-off of this run ran beside it.

Result
------

Every stage ran by ``make`` alone and reached 0 router violations and 0
antenna nets. The run's own sign-off step was stopped after 12 minutes,
since it compared with release 1.0's views, and sign-off ran again at
commit ffb30f4's sources with this run's views in ``views/`` (commit
440565c)::

    signoff run signoff/bin_partition.toml --record -j 3
    PASS  clocks       16 of 16 items passed
        port_skew/func/slow_1p08V_125C/core_clk: 0.499 ns (at most 0.5),
            mo_data[0]$_DFF_P_/CLK at 3.303, mean 2.804; 0 of 454 port registers over
    SIGNOFF PASS bin_partition: 30 passed; not applicable: frozen, levels, faults, record

Its figures are in ``runs/signoff.csv``. The worst core_clk port register
is 1 ps inside its bound: see "Port registers" below.

Stage times
-----------

From ``build/signoff_all/times.txt``::

    partition_synth           21 s
    partition_global-place    64 s
    partition_place           71 s
    partition_cts            232 s
    partition_groute         205 s
    partition_route         2706 s
    partition_eco           1671 s   (2 rounds, and one that found nothing)
    partition_finish          59 s
    partition_views           68 s
    partition_scan           266 s   (scan shift simulation, beside the top's flow)

Synthesis to the partition's views took 1 hour 25 minutes. The sign-off
run with ``--record`` took 38 minutes at ``-j 3``.

Stages
------

Synthesis gave 36,836 cells (29,875 logic cells), the same netlist as
route-24's. The tree stage added 8 far-register leaf buffers, 6 of them
fed from a nearer net than their leaf's own source: the six mo_data
registers at x 700 to 880 um, which the tree had hung on the east half of
their gate's branch, are now fed from its west half (x 772 um), not from
x 1,118 um (``reports/cts_far_leaves.txt``). It added 195 port-skew
buffers. The tree stage's latest core_clk port register moved from
+0.392 ns (route-24, mo_data[29]) to +0.321 ns (mo_data[10]) of the mean
at slow with placement parasitics.

``scripts/stage_figures.py`` (func mode, setup at slow, hold at fast and
slow, ns)::

    stage                                   WNS        TNS   hold f   hold s  utilization
    placement (estimate, setup only)     -0.102     -4.986        -        -  53.8 %
    clock tree                           -0.474     -3.007    0.002    0.076  59.8 %
    global route, after repair           -0.555     -2.572    0.013    0.120  60.5 %
    extracted, before ECO                -0.570     -4.871    0.033    0.156
    after ECO round 1                    -0.067     -0.067    0.051    0.181
    after ECO round 2                     0.103      0.000    0.051    0.181
    final                                 0.103      0.000    0.051    0.181  60.6 %

The global route's antenna repair found 157 violations, added 70 jumpers
and then 135 and 2 diodes, and ended at 0. The first ECO round changed
198 cells and routed 428 nets again (21 useful-skew cells ahead of 14
clock pins, no clock-leaf buffer: route-24's first round had put three,
all ahead of clock gates), the second 32 and 49; the third found nothing
to repair.

Port registers
--------------

Every core_clk register behind the mo_ output ports sits behind one
clock gate, whose branch is deeper than the free tree. Extracted, before
the ECO, the 33 registers of that gate read 0.442 to 0.498 ns after
core_clk's mean at slow (route-24: 0.436 to 0.576 ns, the six far-leaf
registers worst), and sign-off reads the worst at 0.499 ns. Nothing in the
flow pulls a late port register in: the tree stage and the ECO only delay
early ones, and the ECO removes only its own delay cells. The margin is
1 ps; a rebuild that moves this branch by more fails clocks.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-22 (release 1.0)
     - route-23
     - route-25
   * - setup at slow, hold at fast (sign-off)
     - +0.10828, +0.049564 ns
     - +0.017184, +0.050914 ns
     - +0.101138, +0.050522 ns
   * - port registers, worst at slow (bound 0.5 ns)
     - 0.434 ns
     - 0.778 ns, 52 over
     - 0.499 ns
   * - clock-pin slew at typical, IR drop
     - 107 ps, 0.106%
     - 107.7 ps, 0.098%
     - 103.9 ps, 0.090%
   * - power at the workload, typical
     - 25.155 mW
     - 22.503 mW (clock 11.97 mW)
     - 24.199 mW (clock 13.61 mW)
   * - cells from synthesis, cell area
     - 36,587, 803,440 um2
     - 36,804, 799,909 um2
     - 36,836, 802,937 um2
   * - mutants, all and in control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20

Coverage reads 97.1% of lines and 96.7% of branches. Power has no bar; the
clock's share moves most from run to run, and why was not looked into.

Checks
------

``make check-floorplan`` passed (53.8% placed) and ``make scan-sim``
shifted through both chains. The top's flow ran on this partition's views
(run record top-route-14).
