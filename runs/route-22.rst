route-22: the partition of the second run of record
===================================================

Route-22 is the partition half of ``make signoff THREADS=7`` in a fresh
clone of commit 2584738, with ``build/`` linked to an empty folder under
``/var/cache``. That commit numbers the tree stage's port-skew buffers in
the port registers' name order (run record route-21), and changes no other
stage input since route-20. Every stage from synthesis to sign-off ran by
``make`` alone, at nice 10, beside route-21 for its first hour and beside
a second build of the same commit (below) from 22:30.

Stage times
-----------

From ``build/signoff_all/times.txt``::

    partition_synth           21 s
    partition_global-place    62 s
    partition_place           75 s
    partition_cts            219 s
    partition_groute         249 s
    partition_route         3405 s
    partition_eco           2804 s   (3 rounds, and one that found nothing)
    partition_finish          52 s
    partition_views           64 s
    partition_scan           224 s   (scan shift simulation, beside the top's flow)
    partition_signoff       1330 s   (beside the top's flow)

Synthesis to the partition's GDS took 1 hour 55 minutes.

A second build
--------------

A second fresh clone of commit 2584738 was built from an empty folder
from 22:30, with the same command. Each of its partition databases up to
the detailed route (``1_synth.v``, ``2_floorplan.odb`` to
``7_1_groute.odb``, the route guides, ``7_2_droute.odb`` and
``7_route.odb``, the ECO rounds' databases and the final database, netlist
and DEF) equals route-22's byte for byte, and its SPEF differs only in the
``*DATE`` line. Its top stages, built on the same partition views, matched
top-route-12's in the same way, GDS and SPEF included once their time
stamps are masked (``scripts/handoff_compare.py``).
The second build was stopped before its own sign-off. Route-21 and
route-20, built before the fix, had gone apart at the tree stage.

Stages
------

The tree stage added the same cells as in route-20 (2,115 tree buffers, 24
far-register leaf buffers, 188 port-skew buffers, 195 hold cells; 53.7%
placed, 59.7% after the stage). ``scripts/stage_figures.py`` (func mode,
setup at slow, hold at fast and slow, ns)::

    stage                                   WNS        TNS   hold f   hold s  utilization
    placement (estimate, setup only)     -0.520    -31.834        -        -  53.7 %
    clock tree                           -0.400     -2.596    0.001    0.093  59.7 %
    global route, after repair           -0.834    -15.843    0.007    0.149  60.5 %
    extracted, before ECO                -0.990    -11.578    0.043    0.154
    after ECO round 1                    -0.925     -3.639    0.043    0.182
    after ECO round 2                    -0.001     -0.001    0.048    0.181
    after ECO round 3                     0.108      0.000    0.051    0.180
    final                                 0.108      0.000    0.051    0.180  60.6 %

Global routing had no overflow. Detailed routing ended with 0 router
violations and 0 antenna nets after antenna repair with the margin (15
violations found, then 1, then none). The first extraction read 0.16 ns
below the global-route figure, as in route-20, though the global-route
repair ended 0.21 ns worse than route-20's from the same tree.

.. list-table:: ECO rounds
   :header-rows: 1

   * - Round
     - cells changed
     - nets routed again
     - setup after (ns)
   * - 1
     - 290
     - 638
     - -0.925
   * - 2
     - 94
     - 215
     - -0.001
   * - 3
     - 32
     - 83
     - +0.108
   * - 4
     -
     -
     - nothing left to repair

Checks
------

``make check-floorplan`` passes (53.7% placed), and the scan shift
simulation passes through both chains of the final netlist::

    0      bin_partition    5790      5854           0         -  pass
    1      bin_partition     793       857           0         -  pass

Sign-off
--------

The run's own ``partition_signoff`` step gave SIGNOFF FAIL with 29 groups
passed. It failed rebuilt, because ``views/`` still held route-20's
Liberty models (1,160 to 1,212 entries over 1%), and record, because
route-20's figures were recorded (7,506 excepted endpoints against 7,498;
the others within 2%)::

    setup/func/slow_1p08V_125C | pass | 0.10828 ns (at least 0), u_packer.word_index[0]$_DFFE_PN0P_/Q to mo_data[27]$_DFF_P_/D
    hold/func/fast_1p32V_m40C | pass | 0.049564 ns (at least 0), ev_data[78] to u_link_fifo.entry[3][78]$_DFF_P_/D
    port_skew/func/slow_1p08V_125C/core_clk | pass | 0.4342 ns (at most 0.5), cfg_req_data[6]$_DFF_PN0_/CLK at 2.617, mean 2.183; 0 of 454 port registers over
    slew/func/typ_1p20V_25C | pass | 106.65 ps (at most 150), u_accumulator.bank[0].u_sram.wdata[11]$_SDFFE_PP0P_/CLK; 0 of 6583 pins over
    drop/VDD | pass | 0.10567 % (at most 2), 1.27 mV at u_mlp.sx4[3]$_DFF_P__2359 (17.412, 1224.6)

.. list-table::
   :header-rows: 1

   * - Figure
     - route-22
     - route-20
   * - setup, slow (ns)
     - +0.108
     - +0.035
   * - hold, fast (ns)
     - +0.050
     - +0.050
   * - core_clk port registers from the mean, slow (ns)
     - 0.434
     - 0.342
   * - clock-pin slew, typical (ps)
     - 106.7
     - 107.2
   * - cell area (um2)
     - 803,440
     - 801,758
   * - power at the workload, typical (mW)
     - 25.16
     - 24.99
   * - static IR drop, VDD
     - 0.106%
     - 0.106%
   * - mutants
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20

With route-22's and top-route-12's views committed in ``views/`` (commit
7147a83), sign-off was run on the same databases with ``--record``, which
wrote the run's figures into ``runs/signoff.csv``::

    PASS  rebuilt      4 of 4 items passed, 0 s
    SIGNOFF PASS bin_partition: 30 passed; not applicable: frozen, levels, faults, record

and then with ``--release`` (run record release-1), which compares them.
