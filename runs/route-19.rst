route-19: first attempt at the run of record
============================================

Route-19 is ``make signoff THREADS=14`` in a fresh clone of commit 679a516,
with ``build/`` linked to an empty folder under ``/var/cache``. Commit
ec5a5a8 (the tree stage's far-register leaf buffers and the ECO's grouped
leaf buffers) was pulled before the tree stage started, and commit 83a3c29
(the ECO's round condition) before the ECO stage, so the partition's stages
from the tree on ran with those scripts. Two other runs shared the machine
for part of the time.

The run does not reach sign-off. The far-register step matched its pins by
the database's escaped names, so ``insert_buffer`` found no load for every
register with a bus index (22 of 27 groups, warning RSZ-3015 only), and it
put a buffer ahead of a far clock gate. The ``cfg_req`` output registers
therefore stayed on the two far leaves of their gated branch. The ECO
stage was stopped in its sixth round, its fifth database was taken as the
stage's result by hand, and ``make signoff`` was started again from there
(``THREADS=8``) to try the top's flow. Commit 8c20422 mends the step.

Stage times
-----------

From ``build/signoff_all/times.txt``, 14 threads::

    partition_synth           22 s
    partition_global-place    72 s
    partition_place           81 s
    partition_cts            260 s
    partition_groute         267 s
    partition_route         3380 s
    partition_eco           rounds of 16, 14, 12, 8 and 7 minutes, stopped in the sixth

Synthesis to the end of the route stage took 68 minutes.

Stages
------

``scripts/stage_figures.py`` (func mode, setup at slow, hold at fast and
slow, ns)::

    stage                                   WNS        TNS   hold f   hold s  utilization
    placement (estimate, setup only)     -0.520    -31.834        -        -  53.7 %
    clock tree                           -0.414     -3.093    0.001    0.064  59.6 %
    global route, after repair           -0.463     -4.120    0.045    0.161  60.3 %
    extracted, before ECO                -0.394     -5.115   -0.009    0.059
    after ECO round 1                    -0.648     -3.576    0.048    0.186
    after ECO round 2                     0.037      0.000    0.046    0.198
    after ECO round 3                    -0.009     -0.009    0.051    0.203
    after ECO round 4                     0.051      0.000    0.051    0.203
    after ECO round 5                     0.054      0.000    0.051    0.203
    final                                 0.054      0.000    0.051    0.203  60.5 %

With the slow estimate's extra 20%, the first extraction lands 0.07 ns
above the global-route figure (route-17: 1.45 ns below it). The route
stage reached 0 violations and found 16, 1 and 1 gates over the antenna
margin in three rounds, and ended with 0 router violations and 0 antenna
nets.

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - Round
     - cells changed
     - nets routed again
     - what it did
   * - 1
     - 328
     - 841
     - useful skew on 29 registers, 11 port registers buffered, 7 clock
       leaf groups buffered, 21 drivers sized up or buffered, setup and
       hold repair
   * - 2
     - 103
     - 253
     - setup repair
   * - 3
     - 32
     - 94
     - two early port registers, six drivers within 3% of a limit
   * - 4
     - 9
     - 17
     - useful skew on one register missing by 9 ps
   * - 5
     - 8
     - 30
     - one clock pin over 0.175 ns of slew behind a port-skew buffer

The rounds get smaller but do not stop: each finds a few pins near a
limit or a register just outside its window, and each costs a full
incremental route. The ``cfg_req`` registers, late on core_clk's mean with
no ECO delay cell ahead of them, no longer start a round (commit 83a3c29).

Sign-off of the stopped database
--------------------------------

``signoff run signoff/bin_partition.toml -j 4`` on the final database
(the run's own ``partition_signoff`` step) gives SIGNOFF FAIL with 28
groups passed: slack (setup +0.054 ns, hold +0.051 ns), electrical,
routing, antenna, drc, lvs, equiv, crossings, bench, coverage, power and
ir among them. Record fails because ``runs/signoff.csv`` holds the first
freeze's figures (power 24.995 mW against 28.969). Clocks fails on one
item::

    fail port_skew/func/slow_1p08V_125C/core_clk: 0.68673 ns (at most 0.5),
    cfg_req_data[2]$_DFF_PN0_/CLK at 2.934, mean 2.248; 11 of 454 port registers over

Clock-pin slew now passes: the ECO's grouped leaf buffers took the
``cfg_req`` pins from 0.30 to 0.39 ns at slow to under its threshold. The
lateness comes from the tree. The gated branch of ``cfg_req`` has its clock
gate 300 um from its leaf, five buffer stages after the gate, and the far
leaves' 0.37 pF of wire; the step's buffer ahead of that gate added
0.155 ns to the whole branch. Extracted before the first round,
``cfg_req_data[2]`` was 0.388 ns after the mean; the ECO's leaf buffers
then added about 0.3 ns.
