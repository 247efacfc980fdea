route-23: the partition of release 1.2's first layout
======================================================

Route-23 is the partition half of ``make signoff THREADS=10`` in a fresh
clone of commit 7c74db1, with ``build/`` linked to an empty folder under
``/var/cache``, started at 08:28. That commit holds release 1.1's RTL (ECO
eco1's patch folded into ``rtl/``) with the two mends of release 1.2: the
top trailer waits for an empty scheduler, and a new threshold sweeps every
bucket. The partition's RTL differs from release 1.1's only in
``bucket_packer``'s sweep. Bench simulations, a CI run and sign-off runs
ran beside it.

Result
------

Every stage ran by ``make`` alone and reached 0 router violations and 0
antenna nets. Sign-off of the final database fails one group, clocks, on
the port registers::

    signoff run signoff/bin_partition.toml --record -j 3   (commit 79a3e03, views of this run)
    FAIL  clocks       14 of 16 items passed
        fail port_skew/func/slow_1p08V_125C/core_clk: 0.77797 ns (at most 0.5),
             cfg_req_data[1]$_DFF_PN0_/CLK at 3.352, mean 2.574; 52 of 454 port registers over
        fail port_skew/func/typ_1p20V_25C/core_clk: 0.50363 ns (at most 0.5), ...; 7 of 454 port registers over
    SIGNOFF FAIL bin_partition (not signed off): 29 passed; failed: clocks

Every other group passed: timing at all corners (setup +0.017184 ns, hold
+0.050914 ns), routing, antenna, drc, lvs, equiv, rtl, ir (0.098%), power,
bench, gatesim, coverage and mutants (26 of 30, 19 of 20 in control), and
the rebuilt check against this run's own views. The run's own sign-off
step, at commit 7c74db1, failed lock, rebuilt and record as well, because
that commit still held the old locked limits and release 1.0's views and
figures.

All 52 late registers are the whole branch of one clock gate
(``_59674_``, at (720, 968) um), the packet splitter's. An OpenROAD script
that takes the port registers and the mean as the tree stage does, on the
final database with its SPEF (capacitance times 1.12 at slow), gives the
same 454 registers, mean 2.574 ns and worst +0.778 ns as sign-off:

.. list-table::
   :header-rows: 1

   * - Registers
     - Place (um)
     - Offset at slow (ns)
   * - ``cfg_req_data[7:0]``, ``cfg_req_valid`` (9)
     - east edge, x 1,224 to 1,277
     - +0.770 to +0.778
   * - ``u_packet_split.byte_count[2:0]`` (3)
     - (609 to 650, 1,225)
     - +0.738
   * - ``u_packet_split.packet_bytes[39:0]`` (40)
     - west, x 139 to 214
     - +0.537 to +0.676

The branch is late for three reasons. Its 52 registers span 1,140 um, so
the tree put five buffer levels under the gate (two under the other
gates) and cfg_req_data[1]'s clock path has 16 stages against about 10 for
free registers, 0.98 ns from the gate to the pin. The tree stage hung the
cfg_req registers on far-leaf buffers fed 750 um back to the west. And the
ECO's clock-leaf step put a buffer (``eco_clock_leaf_1``) ahead of the gate
itself, whose clock pin read 0.228 ns of slew at the end of a 290 um leaf
wire, which delays all 52 registers by 0.246 ns; the tree stage's
far-leaf step leaves clock gates alone for exactly this reason, but the
ECO's does not. The tree stage read the branch at +0.28 to +0.62 ns with
placement parasitics (``reports/cts_added.txt``: 9 port registers beyond
0.5 ns). Release 1.0's run of record (route-22) had the same gate group and
read 0.434 ns. The tree stage only delays early port registers, and the
ECO stage moves a late one only when an ECO delay cell is ahead of it, so
nothing in the flow pulls a late port register in.

Stage times
-----------

From ``build/signoff_all/times.txt``::

    partition_synth           22 s
    partition_global-place    71 s
    partition_place           77 s
    partition_cts            264 s
    partition_groute         319 s
    partition_route         3627 s
    partition_eco           2144 s   (3 rounds, and one that found nothing)
    partition_finish          70 s
    partition_views          101 s
    partition_scan           553 s   (scan shift simulation, beside the top's flow)
    partition_signoff       3651 s   (-j 2, beside the top's flow)

Synthesis to the partition's GDS took 1 hour 50 minutes.

Stages
------

Synthesis gave 36,804 cells (29,863 without buffers and ties, five SRAMs
among them). The tree stage added 23 far-register leaf buffers and 165
port-skew buffers (53.8% placed, 59.5% after the stage).
``scripts/stage_figures.py`` (func mode, setup at slow, hold at fast and
slow, ns)::

    stage                                   WNS        TNS   hold f   hold s  utilization
    placement (estimate, setup only)     -0.175     -5.065        -        -  53.8 %
    clock tree                           -0.125     -2.137    0.002    0.079  59.5 %
    global route, after repair           -0.363    -10.226   -0.043    0.172  60.2 %
    extracted, before ECO                -0.597     -3.813    0.019    0.120
    after ECO round 1                     0.028      0.000    0.023    0.173
    after ECO round 2                    -0.007     -0.007    0.051    0.182
    after ECO round 3                     0.019      0.000    0.051    0.182
    final                                 0.019      0.000    0.051    0.182  60.3 %

The first ECO round changed 211 cells and routed 476 nets again, the second
48 and 143, the third 9 and 33; the fourth found nothing to repair. The
final cell area is 799,909 um2 (60.3%).

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-22 (release 1.0)
     - route-23
   * - setup at slow, hold at fast (sign-off)
     - +0.10828, +0.049564 ns
     - +0.017184, +0.050914 ns
   * - port registers, worst at slow (bound 0.5 ns)
     - 0.434 ns
     - 0.778 ns, 52 registers over
   * - clock-pin slew at typical, IR drop
     - 107 ps, 0.106%
     - 107.7 ps, 0.098%
   * - power at the workload, typical
     - 25.155 mW
     - 22.503 mW (clock 11.97 mW)
   * - cells from synthesis
     - 36,587
     - 36,804

The power figure is 2.65 mW lower than route-22's. Its cause was not
looked into; power has no bar.

Checks
------

``make check-floorplan`` passed (53.8% placed) and ``make scan-sim``
shifted through both chains. The top's flow ran on this partition's views
(run record top-route-13).

Not done
--------

The port-register miss has no fix in this run. Commit 8e7cd14 keeps the
nine cfg_req registers off the clock gates in synthesis (run record
route-24). A trial that kept every core_clk port register (451) off the
gates brought every port register inside 0.5 ns at the tree stage, but cost
1.0% more logic area, read -0.98 ns of setup at the tree stage and failed
its global route in the antenna repair, so it was not taken. The ECO's
clock-leaf buffer ahead of a clock gate is not mended.
