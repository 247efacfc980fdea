route-20: the partition of the run of record
============================================

Route-20 is the partition half of ``make signoff THREADS=7`` in a fresh
clone of commit 8c20422, with ``build/`` linked to an empty folder under
``/var/cache``. Every stage from synthesis to sign-off ran by ``make``
alone. Route-19's top half and sign-off runs shared the machine for the
first hour and a half.

Stage times
-----------

From ``build/signoff_all/times.txt``::

    partition_synth           20 s
    partition_global-place    87 s
    partition_place          102 s
    partition_cts            287 s
    partition_groute         253 s
    partition_route         2834 s
    partition_eco           2798 s   (rounds of 22, 16 and 7 minutes, and one that found nothing)
    partition_finish          60 s
    partition_views           69 s
    partition_scan           247 s   (scan shift simulation, beside the top's flow)
    partition_signoff       1417 s   (beside the top's flow)

Synthesis to the partition's GDS took 1 hour 48 minutes.

The tree
--------

The far-register step of commit 8c20422 found 24 groups on 17 clock
nets, the ``cfg_req`` registers among them, and fed each buffer from the
net ahead of the leaf it replaces::

    step                    added       um2 resized     d um2 removed       um2  utilization
    placement                                                                    53.7 %
    clock tree               2115     69504       0         0       0         0  58.9 %
    clock fanout split         14       330       0         0       0         0  59.0 %
    far-register leaf buffers     24       566       0         0       0         0  59.0 %
    port-skew buffers         188      1706       0         0       0         0  59.1 %
    repair_design              69      1515      14       100       0         0  59.3 %
    repair_timing setup       113      1399     275      1259      21       152  59.5 %
    hold, func                195      3184       0         0       0         0  59.7 %

Stages
------

``scripts/stage_figures.py`` (func mode, setup at slow, hold at fast and
slow, ns)::

    stage                                   WNS        TNS   hold f   hold s  utilization
    placement (estimate, setup only)     -0.520    -31.834        -        -  53.7 %
    clock tree                           -0.400     -2.594    0.001    0.093  59.7 %
    global route, after repair           -0.621     -2.509   -0.037    0.155  60.3 %
    extracted, before ECO                -0.785     -4.250   -0.010    0.104
    after ECO round 1                    -0.295     -0.295    0.049    0.183
    after ECO round 2                    -0.118     -0.191    0.051    0.189
    after ECO round 3                     0.029      0.000    0.051    0.185
    final                                 0.029      0.000    0.051    0.185  60.5 %

Global routing had no overflow. Detailed routing reached 0 violations, and
one round of antenna repair with the margin (24 gates) left none, so the
stage ended with 0 router violations and 0 antenna nets. The first
extraction read 0.16 ns below the global-route figure.

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - Round
     - cells changed
     - nets routed again
     - setup after (ns)
     - what it did
   * - 1
     - 261
     - 690
     - -0.295
     - useful skew on 15 registers, 13 port registers buffered, 21
       drivers sized up or buffered, setup and hold repair
   * - 2
     - 114
     - 568
     - -0.118
     - one clock pin behind a port-skew buffer, useful skew, two drivers
       within 3% of a limit
   * - 3
     - 53
     - 86
     - +0.029
     - useful skew on the last misses
   * - 4
     -
     -
     -
     - nothing left to repair

Every round ended with 0 router violations and 0 antenna nets. No port
register was late on its clock's mean before or after any round.

Checks
------

``make check-floorplan`` passes (53.7% placed), and the scan shift
simulation passes through both chains of the final netlist::

    CHAIN 0 length 5790 compared 5854 mismatches 0 unknown 0 first_bad -1
    CHAIN 1 length 793 compared 857 mismatches 0 unknown 0 first_bad -1

Sign-off
--------

The run's own ``partition_signoff`` step (``signoff run
signoff/bin_partition.toml -j 4``) gave SIGNOFF FAIL with 29 groups passed
and only record failed, because ``runs/signoff.csv`` held route-16's
figures (cell area 801,758 against 821,970 um2, power 24.99 against 28.97
mW). Clocks passes at every corner::

    port_skew/func/slow_1p08V_125C/core_clk pass 0.34234 ns (at most 0.5), u_voxelizer.skid_valid$_DFFE_PN0P_/CLK at 1.852, mean 2.195
    slew/func/typ_1p20V_25C pass 107.23 ps (at most 150), u_accumulator.bank[0].u_sram.wdata[18]$_SDFFE_PP0P_/CLK

.. list-table::
   :header-rows: 1

   * - Figure
     - route-20
     - route-16 (first freeze)
   * - setup, slow (ns)
     - +0.035 (``mi_data[30]`` to a bank's write data)
     - +0.044
   * - hold, fast (ns)
     - +0.050
     - +0.051
   * - cell area (um2)
     - 801,758
     - 821,970
   * - die (mm2)
     - 1.9078
     - 1.8974
   * - power at the workload, typical (mW)
     - 24.99
     - 28.97
   * - static IR drop, VDD
     - 0.106%
     - 0.095%
   * - mutants
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20

Sign-off was then run again on the same databases with ``--record`` (``-j
6``), which writes the run's figures into ``runs/signoff.csv`` and does not
compare them::

    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bin_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A run that compares them on a fresh clone of the commit holding them has
not been made.
