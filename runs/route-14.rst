route-14: the partition of record
=================================

Route-13's sign-off (not recorded, stopped once its timing groups had run)
passed slack for the first time and found one register output over its
limit, ``u_accumulator.pin_data[233]`` at 300.7 fF against 300, which the
flow's own timer read just under it. The ECO stage now also sizes up the
drivers named in ``eco_upsize_instances`` (commit 118b417). Route-14 is one
more round from route-13's routed database
(``build/bin_final15/7_3_eco.odb``, copied to ``build/bin_final16``, 8
threads): that register to ``sdfrbpq_2``, one cell resized, pins swapped on
7, 2 hold cells; 13 cells changed and 1,907 nets routed again, then the
finish and GDS stages.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-13
     - route-14
   * - setup at slow, func, flow (extracted)
     - +0.029 ns
     - +0.048 ns
   * - hold at fast, flow
     - +0.048 ns
     - +0.051 ns
   * - cell area, utilization
     - 822,538 um2, 62.5%
     - 822,578 um2, 62.5%

``signoff run signoff/bin_partition.toml -D build=build/bin_final16
--record`` (6 jobs, 27 minutes, other runs on the machine) gives SIGNOFF
OPEN, recorded in ``runs/signoff.csv``. 27 checks pass: slack (setup
+0.048 ns at slow on ``u_mlp.fraction7[6]`` to ``u_mlp.offset_z8[9]``, hold
+0.051 ns at fast in both modes), drc, lvs, routing, antenna, IR drop
(0.09%), power (29.0 mW), structure, equiv, rtl, crossings, gatesim, bench,
coverage and mutants among them. Two stay open under their pending rows:

- clocks: 24 of 455 port registers lie more than 0.5 ns from core_clk's
  mean at slow (worst ``u_packet_split.packet_bytes[20]``, 3.325 ns against
  a mean of 2.218), 11 at typical. The ECO's useful skew delayed the
  ``packet_bytes`` registers by about 0.6 ns in route-9 and again later,
  because its window for port registers leaves out the ports in
  ``eco_skew_skip_ports`` (``part_id``, ``test_mode``, ``scan_en``, the
  resets), and the ``packet_bytes`` registers are port registers only
  through one of those, as sign-off counts them (which port was not
  traced). Route-8's sign-off had passed clocks.
- electrical: one register output, ``u_accumulator.pin_data[180]``, at
  300.0 fF against 300 at slow. Its neighbours ``pin_data[156]``, ``[179]``,
  ``[220]`` and ``[233]`` were sized up one at a time in earlier rounds;
  sign-off's figure runs up to 1% over the flow's on these nets.

The scan shift simulation passes through both chains of this database
(``scan_sim``), and flat timing of the top of top-route-6 with four copies
of it meets setup and hold in both modes at both corners (``make
flat-timing``): setup +0.048 ns on core_clk and +0.660 ns on det_clk at
slow, hold +0.051 ns at fast, with every driver annotated.
