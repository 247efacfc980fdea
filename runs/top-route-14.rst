top-route-14: the top of release 1.2
====================================

Top-route-14 is the top half of the ``make signoff THREADS=10`` run whose
partition is route-25, on route-25's views. The clone was at commit ffb30f4
when the run started; commit 1b552f4, which changes only the top's
global-route script, was pulled into it at 15:25, before the top's stages
began, so every top stage up to the ECO ran from 1b552f4's files. After
``check-top-clock`` failed on the ECO stage's result, the run was stopped
(18:19) and a new stage, ``top-line-eco`` (commits 964842c and 3b033a8),
ran on the ECO stage's database by ``make``, followed by the top's finish,
views and checks. Its RTL change against release 1.1 is ``config_regs``'s
done wait only.

Result
------

Every stage ran by ``make`` and ended with 0 router violations and 0
antenna nets. Sign-off and the project's checks ran on the final database
after the line stage (see "Checks" and "Sign-off").

Stage times
-----------

From ``build/signoff_all/times.txt``, and for the new stage from its log::

    top_synth              9 s
    top_place             96 s   (with floorplan, grid, scan and global placement: 121 s)
    top_cts               95 s
    top_line             179 s
    top_groute          1228 s
    top_route           3017 s   (five antenna rounds)
    top_eco             1502 s   (2 rounds, and one that found nothing)
    top_finish            50 s   (first finish, before the line stage)
    top_line_eco        about 11 minutes (extraction, 5 buffers removed, reroute, one antenna round, an ECO pass that found nothing)

Floorplan and clock
-------------------

The die is 3,252.00 x 2,887.92 um and the column 401.76 um wide, 57.9%
placed (``make check-top-floorplan``). The line stage set the core_clk
delay line to 13 buffers on global-route parasitics (top-route-12: 7),
since route-25's port registers sit later behind the partition's clock pin
than route-22's::

    pass 2, slow with 13 delay buffers: top registers 3.639 ns, partitions' port registers 3.506 ns, 0.100 ns a stage
    pass 2, fast with 13 delay buffers: top registers 1.567 ns, partitions' port registers 1.547 ns, 0.044 ns a stage

Global route
------------

The first global route overflowed in 8 cells (limit 24), and so did the
routes after repair and after the antenna repair. Before repair setup read
-0.753 ns (TNS -31.9 ns) on global-route parasitics. The antenna repair,
now by jumpers only, found 389 violations, added 314 jumpers on 261 nets
and left 165 to the route stage. The stage's report after repair reads
setup -6.173 ns (TNS -16.8 ns) and hold +0.031 ns at fast, in the flow's
own mode. A separate session that read the stage's database and guides in
the functional mode and estimated them again read +0.581 ns at core_clk's
worst endpoint, and the routed top, extracted, read +0.164 ns. Which path
reads -6.173 ns in the stage's session was not traced.

Route and ECO
-------------

The route stage reached 0 router violations and repaired antennas in five
rounds (362, 35, 4, 1 and 1 violations, 900 diodes in all), ending with 0
antenna nets. Extracted, the top read setup +0.164 ns and hold -0.090 ns
at fast (TNS -0.352 ns). The first ECO round changed 483 cells and routed
1,336 nets again (hold +0.049 ns, setup +0.644 ns), the second 108 and
361 (hold +0.053 ns), and the third found nothing to repair.

The delay line, measured again
------------------------------

``make check-top-clock`` on the first final database failed at fast::

    check_top_clock: core_clk top      6824 registers, latency  1.736 to  1.929
    check_top_clock: core_clk insertion delay  1.929 (bound 1.80)
    check_top_clock: FAIL core_clk skew of -0.304 ns between u_part0 and its bus registers, over 0.30 ns
    check_top_clock: FAIL core_clk skew of -0.318 ns between u_part1 and its bus registers, over 0.30 ns
    check_top_clock: FAIL core_clk insertion delay of 1.929 ns, over 1.80 ns

The line stage had read the top's registers 0.02 ns after the partitions'
port registers at fast; extracted, they were 0.22 ns after them. The new
stage measured the line on the ECO stage's extracted database
(``reports/line_eco.txt``)::

    fast with 13 delay buffers: top registers 1.834 ns, partitions' port registers 1.613 ns, 0.044 ns a stage
    stages to remove: 5

It removed ``core_clk_delay_8`` to ``_12`` and routed their nets again.
The router reworked their neighbourhood (967 violations at its first pass,
0 at its end) and left 4 other nets over the antenna ratio; one antenna
round with 4 diodes mended them (a first pass of the stage, without that
round, had ended with those 4 antenna nets). The ECO pass that follows
found setup +0.700 ns and hold +0.052 ns at fast and nothing to repair.

Checks
------

``make check-top-clock`` on the final database passes at fast::

    check_top_clock: core_clk top      6824 registers, latency  1.515 to  1.710
    check_top_clock: core_clk insertion delay  1.710 (bound 1.80)
    worst skew to a partition's bus registers -0.115 ns (u_part1; bound 0.30)

Flat timing of the whole block (``make flat-timing``) passes in both modes
at both corners (worst slack in ns)::

    func   slow  setup core_clk             0.164
    func   slow  setup det_clk              0.994
    func   fast  hold  core_clk             0.052
    func   fast  hold  det_clk              0.094
    shift  fast  hold  core_clk             0.052

``make check-top-floorplan`` passes (column 401.76 um wide, 57.9%), and
``make check-memories`` passes.

The top's scan shift simulation (``make top-scan-sim``) on the final
database passes through all nine chains (13,712 shift cycles, 2,320 s of
simulation); the first final database's simulation was stopped with the
run::

    chain  owner       length  compared  mismatches first bad  result
    0      u_part0       5811      5875           0         -  pass
    1      u_part0        793       857           0         -  pass
    8      sardine_bin    6824      6888           0         -  pass

Sign-off
--------

The run's own ``top_signoff`` step, on the first final database, compared
with release 1.0's views and was stopped. With this run's views in
``views/`` and route-25's partition verdict, sign-off with ``--record`` on
the first final database gave SIGNOFF OPEN (30 groups passed; open: goals),
and again on the final database after the line stage::

    signoff run signoff/sardine_bin.toml --record -j 8
    setup/func/slow_1p08V_125C | pass | 0.70036 ns (at least 0), mc_cmd_ready to mc_wdata[123]$_DFF_P_/D
    hold/func/fast_1p32V_m40C  | pass | 0.052396 ns (at least 0), u_scheduler.tags[22][0]$_DFFE_PP_/Q to u_scheduler.part[0].beats[0][23]$_DFF_P_/SCD
    port_skew/func/slow_1p08V_125C/core_clk | pass | 0.17265 ns (at most 0.5); 0 of 293 port registers over
    slew/func/typ_1p20V_25C | pass | 91.733 ps (at most 150)
    drop/VSS | pass | 0.13792 % (at most 1)
    bench_min_sustained_events_per_cycle | fail | 0.8445 (at least 1.45)
    SIGNOFF OPEN sardine_bin (not signed off): 30 passed; open: goals; not applicable: frozen, faults, record

The one open item is the sustained rate of the peaked workload, listed in
``signoff/pending`` (README, "Sustained rate"). Power at the workload is
130.7 mW at typical (top-route-12: 134.3 mW), the cell area 794,820 um2,
and mutants 26 of 30 and 20 of 20 in control. The figures are in
``runs/signoff.csv``.

Sign-off with the per-link owners-in-turn run
---------------------------------------------

The top bench gained a fourth sustained-rate run, owners in turn with each
link taking its owner's two tiles in turn (``+alternate=link``), and its two
core-reset runs became one so that the bench stays within sign-off's twelve
runs. Sign-off with ``--record`` on this run's final database at commit
7afe5b9 (bench and RTL of that commit, the run's views and databases
unchanged) gave SIGNOFF OPEN, as before::

    signoff run signoff/sardine_bin.toml -j 4 --record
    bench                                | pass | 16 of 16 items
    sustained_even_events_per_cycle      | 1.5308
    sustained_turn_events_per_cycle      | 1.5362
    sustained_turn_link_events_per_cycle | 1.3188
    sustained_peaked_events_per_cycle    | 0.8445
    mutants                              | pass | 26 of 30 caught, 20 of 20 in control
    bench_min_sustained_events_per_cycle | fail | 0.8445 (at least 1.45)
    SIGNOFF OPEN sardine_bin (not signed off): 30 passed; open: goals; not applicable: frozen, faults, record

Every other figure equals the earlier record (setup +0.70036 ns, hold
+0.052381 ns, 130.73 mW). The new run's figure, 1.3188, is below the bar
too, and is listed in ``signoff/pending`` beside the peaked run's. In its
log all four partitions' rings are full together for 114,331 of the
262,144 cycles of the window, against 63,845 in the run with tiles in turn
over all events of an owner, and each partition made 14 replays and 14
swaps (15 and 15 there).
