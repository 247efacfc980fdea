route-16: the partition signed off
==================================

Route-15 left two endpoints failing setup on the input ``mi_data[25]``,
each through an ``o21ai_1`` and a ``nor2_2`` driving 123 and 236 fF at 1.2
and 1.6 ns of slew, cells with no larger size, while the round's setup
repair adds no buffer (``runs/route-15.rst``). The ECO stage now also takes
each cell output on a path that misses setup at slow and is slower than
``eco_path_slew`` (0.8 ns), and sizes its driver up or puts a buffer beside
it, as for pins near a limit (``slow_path_drivers``, commit 1d723d3).

Route-16 is one round from route-15's routed database
(``build/bin_final17/7_3_eco.odb``, copied to ``build/bin_final18``, 8
threads): a ``sg13g2_buf_4`` beside each of ``_40614_`` and ``_58905_``; 4
more delay cells removed ahead of four ``packet_bytes`` registers that
extraction found 0.36 to 0.39 ns after the mean; one register output
sized up for a pin near its limit; useful skew on ``wdata[25]`` (one
``buf_2``); one resize and one hold cell. 28 cells changed and 1,966 nets
were routed again (1,892 of them only for the router's pin extensions),
with 0 router violations and 0 antenna nets; then the finish and GDS
stages.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-14
     - route-15
     - route-16
   * - setup at slow, func, flow (extracted)
     - +0.048 ns
     - -0.286 ns
     - +0.044 ns
   * - hold at fast, flow
     - +0.051 ns
     - +0.051 ns
     - +0.051 ns
   * - cell area, utilization
     - 822,578 um2, 62.5%
     - 821,965 um2, 62.5%
     - 821,970 um2, 62.5%

``signoff run signoff/bin_partition.toml -D build=build/bin_final18
--record`` (6 jobs, about 21 minutes, with the top's ECO round on the
machine) gives **SIGNOFF PASS**, recorded in ``runs/signoff.csv``: 29
checks pass, and frozen, rebuilt, levels, faults and record have nothing to
judge. Its figures:

- slack: setup +0.044 ns at slow (``u_mlp.fraction7[6]`` to
  ``u_mlp.offset_z8[3]``), hold +0.051 ns at fast in both modes
  (``u_accumulator.fetch_valid`` to ``load_half``'s scan input).
- clocks: port skew 0.344 ns at slow on core_clk (0 of 455 port registers
  over 0.5 ns; worst ``u_memory_if.credits[0]``, early) and 0.321 ns on
  det_clk (0 of 778); clock-pin slew 130.6 ps at typical.
- electrical: no pin over a limit; worst capacitance
  ``u_packer.u_lines.u_macro/B_DOUT[24]`` at 54.9 fF of 64.
- drc (main and extra rules), lvs, routing (3.05 m of wire, 0 violations),
  antenna, IR drop 0.095% (1.14 mV on VDD), power 28.97 mW at typical on
  the workload run, gatesim, bench, coverage (97.4% of lines, 97.0% of
  branches), mutants (86.7%, control 95%).

The scan shift simulation through both chains of this database and flat
timing of the top of top-route-7 with four copies of it are in
``runs/top-route-7.rst``.
