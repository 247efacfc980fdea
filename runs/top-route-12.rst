top-route-12: the top of the second run of record
=================================================

Top-route-12 is the top half of route-22's ``make signoff THREADS=7`` (a
fresh clone of commit 2584738), from route-22's final database through the
partition views, every top stage, the top's views, sign-off and the
project's checks, all by ``make``. The top's stages ran at 7 threads and
nice 10, beside the partition's sign-off and a second build of the same
commit.

Stage times
-----------

From ``build/signoff_all/times.txt``::

    partition_views     64 s
    top_synth            9 s
    top_place           73 s   (with floorplan, grid, scan and global placement: 107 s)
    top_cts             77 s
    top_line           122 s
    top_groute         480 s
    top_route         2616 s
    top_eco             58 s   (no round needed)
    top_finish          50 s
    top_views           54 s
    top_clock           21 s
    flat_timing        168 s

From the partition views to the top's GDS took 60 minutes, and the whole
run from synthesis to the top's GDS 2 hours 55 minutes.

Floorplan and clock
-------------------

The die is 3,252.00 x 2,887.92 um, as in top-route-10, and the column
58.0% placed. The core_clk delay line settled at 7 buffers::

    pass 2, slow with 7 delay buffers: top registers 2.964 ns, partitions' port registers 2.917 ns, 0.103 ns a stage
    pass 2, fast with 7 delay buffers: top registers 1.270 ns, partitions' port registers 1.247 ns, 0.045 ns a stage

``make check-top-clock`` on the final database passes at fast: insertion
delay 1.369 ns (bound 1.80) and the worst skew to a partition's bus
registers 0.083 ns (bound 0.30).

Global route and route
----------------------

Global routing overflowed in 13 cells (limit 24). After repair and the
antenna cells at the partitions' pins, setup read -0.235 ns (TNS -0.926)
and hold +0.062 ns at fast on global-route parasitics. The route stage
reached 0 violations and repaired antennas in four rounds (198, 13, 3 and
1 gates over the margin), and ended with 0 router violations and 0
antenna nets.

Extracted, the top read setup +0.450 ns and hold +0.044 ns at fast in the
functional mode, so the ECO stage found nothing to repair.

Checks
------

Flat timing of the whole block passes in both modes at both corners
(worst slack in ns)::

    func   fast  hold  core_clk             0.044
    func   slow  setup core_clk             0.108
    func   slow  setup det_clk              1.039
    shift  fast  hold  core_clk             0.044

``make check-top-floorplan`` passes (column 401.76 um wide, 58.0%), and
``make check-memories`` passes.

The top's scan shift simulation passes through all nine chains (13,712
shift cycles, 45 minutes beside the top's sign-off)::

    0      u_part0       5790      5854           0         -  pass
    1      u_part0        793       857           0         -  pass
    8      sardine_bin    6824      6888           0         -  pass

The whole ``make signoff`` took 3 hours 40 minutes and ended with 33 steps
passed and 2 failed, the two sign-off steps.

Sign-off
--------

The run's own ``top_signoff`` step gave SIGNOFF FAIL with 29 groups passed.
It failed rebuilt, because ``views/`` still held top-route-10's Liberty
models (2,372 to 2,564 entries over 1%), levels, because the partition's own
sign-off step had failed, and record, because top-route-10's figures were
recorded (1,154 excepted endpoints against 1,168; the others within 2%)::

    setup/func/slow_1p08V_125C | pass | 0.4505 ns (at least 0), u_scheduler.part[3].read_ptr[1]$_DFFE_PN0P_/Q to mi_data[96]$_DFF_P_/D
    hold/func/fast_1p32V_m40C | pass | 0.044106 ns (at least 0), u_scheduler.part[1].head_data[74]$_DFF_P_/Q to u_scheduler.part[1].word2[12]$_DFF_P_/SCD
    port_skew/func/slow_1p08V_125C/core_clk | pass | 0.13917 ns (at most 0.5), mc_cmd_valid$_DFFE_PN0P_/CLK at 2.833, mean 2.973; 0 of 293 port registers over
    slew/func/typ_1p20V_25C | pass | 98.467 ps (at most 150), mc_wdata[75]$_DFF_P_/CLK; 0 of 6824 pins over
    drop/VSS | pass | 0.14558 % (at most 1), 1.75 mV at fanout7973 (3240.93, 1749.93)

Power at the workload is 134.3 mW at typical (top-route-10: 133.6 mW), and
the cell area 793,285 um2 (793,443 um2).
