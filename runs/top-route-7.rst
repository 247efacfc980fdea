top-route-7: the top against route-16, long clock leaf buffered
===============================================================

Top-route-6's sign-off left two clock pins over the 150 ps slew limit at
typical, ``mc_cmd_addr[17]`` and ``[18]`` (171 ps; 0.210 ns at slow), at
the end of a 620 um leaf wire from ``clkbuf_5_22_0__11091_``. Timing
top-route-6's database with sign-off's slow parasitics showed no other
clock pin over 0.163 ns at slow; the partition's worst was 0.168 ns. The
ECO stage now gives clock pins over 0.175 ns at slow a buffer of their own
at their centre (``split_long_clock_leaves``, ``eco_clock_leaf_slew``,
commit 1d723d3).

Top-route-7 is one ECO round from top-route-6's routed database
(``build/top11/7_3_eco.odb``, copied to ``build/top12``, 8 threads), timed
with route-16's views (``build/bin_final18/views``, written one corner a
session by ``make partition-views``; their core_clk means moved by at most
4 ps from route-14's): one ``sg13g2_buf_8`` at (3202.8, 997.9) um for the
two ``mc_cmd_addr`` pins, electrical repair on 4 slew and 6 capacitance
pins of the placement estimate, no setup or hold repair needed. 38 cells
changed and 1,726 nets were routed again (1,690 only for the router's pin
extensions), with 0 router violations and 0 antenna nets. The finish and
GDS stages then merged route-16's GDS into each partition.

Flow timing after the round, extracted: setup +0.184 ns at slow, hold
+0.053 ns at fast, in both modes. Timed again with the same extraction,
the worst clock pin at typical is ``mc_cmd_valid`` at 121 ps.
``check_top_clock`` (run directly on ``build/top12/6_final.odb`` with
route-16's views) passes: skew to the bus registers 0.290 ns at worst
(``u_part1``, bound 0.30), insertion delay 1.774 ns at fast (bound 1.80).

Flat timing (``make flat-timing FLAT_DIR=build/flat_final2
TOP_DIR=build/top12 PARTITION_DB=build/bin_final18/6_final.odb``, each
level's netlist written again with its antenna cells and its flow SPEF)
passes every mode and corner: setup +0.045 ns on core_clk and +0.657 ns on
det_clk at slow, hold +0.051 ns on core_clk and +0.089 ns on det_clk at
fast, in both modes.

The scan shift simulation through both chains of route-16 (written from
``build/bin_final18/6_final.odb``) passes: 11,456 shift cycles at 25 MHz,
359 s in Icarus. The top's simulation through all nine chains, the four partitions from
route-16's netlist, passes on this database: 13,712 shift cycles, 3,304 s of simulation
in Icarus (3,565 s on top-route-6's database with route-14's netlists,
which passed too).

Sign-off
--------

``signoff run signoff/sardine_bin.toml -D build=build/top12 -D
views=build/bin_final18/views -D partition=build/bin_final18 --record``
(8 jobs, every group, about 30 minutes, with the flat timing and scan
simulations on the machine) gives **SIGNOFF PASS**, recorded in
``runs/signoff.csv``: 30 checks pass, and frozen, rebuilt, faults and
record have nothing to judge. Its figures:

- slack: setup +0.184 ns at slow, hold +0.053 ns at fast, in both modes,
  with the partitions by route-16's Liberty views.
- clocks: clock-pin slew 120.7 ps at typical (``mc_cmd_valid``; 0 of 6,824
  pins over 150 ps); port skew 0.107 ns at typical on core_clk
  (``mc_cmd_addr[17]``, 0 of 293 port registers over 0.5 ns).
- lvs and levels pass: the partition counts as clean by route-16's own
  passing run (``build/signoff/bin_final18/report.json``), on the same GDS
  file.
- drc passes the kit's main and extra rules (862 KLayout rules, 0 markers,
  23 minutes), with the partition as a black box checked by its own run.
  The extra rules now run in tiles under 2 GB each; on top-route-4 the
  partition was checked inside the top and their flat deck passed 28.5 GB.
  The density rules were not run: neither level has metal fill, which is
  left to the chip's assembly.
- IR drop 0.142% (1.71 mV on VDD), power 149.9 mW at typical (each
  partition counted with the 28.97 mW of its own run; top-route-6 counted
  them by their Liberty figures, 34.0 mW in all), 3.39 m of wire at the top,
  electrical, antenna (the partition's inputs have no antenna area in its
  abstract and are not checked there), routing, gatesim, bench, coverage
  and mutants.

Antenna check by the stricter deck
----------------------------------

Sign-off's antenna check does not see a net that crosses a partition's
edge (the abstract carries no antenna area), and the kit's own antenna
deck passes a gate for a diode that only a higher metal joins. The kit's
``antenna.drc``, changed as sign-off's notes on IHP describe so that it
does not, was run by hand once on this GDS (KLayout, 4 threads, 17
minutes, 2.7 GB; the deck and its report stay in the build folder). It
marks five gates, each on every layer from the one where its cumulative
sum first passes the limit upward (48 markers), at ratios of 200.1 to
203.8 against 200:

- the hold cells ``hold10600`` (x 26.5, y 2,299 um, west of ``u_part0``)
  and ``hold11102`` (x 1,445.9, y 643 um, in the channel west of
  ``u_part2``), at 203.8 and 201.0;
- ``fanout7883`` (2,891.6, 1,422) and ``_15278_`` (2,865, 447) in the top's
  logic column, at 200.5 and 200.3;
- one gate inside ``u_part2`` at (2,791.3, 220), at 200.1.

Sign-off's notes on IHP say a ratio up to 220 may stand; the markers are
not mended and are listed in the README.
