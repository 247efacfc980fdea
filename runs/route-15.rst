route-15: late port registers lose their delay cells
====================================================

Route-14's sign-off left the partition open on clocks: 24 of 455 port
registers more than 0.5 ns after core_clk's mean at slow, all of them
``u_packet_split.packet_bytes`` bits, worst ``packet_bytes[20]`` at
1.107 ns. Timing route-14's database with sign-off's slow parasitics and
the ECO's port-register search showed the cause. With only the clock and
reset ports left out of the search (``eco_skew_skip_ports``), it finds 457
core_clk and 780 det_clk port registers; sign-off counts 455 and 778, and
the two extra in each are the reset synchronizers' stages. With
``part_id``, ``test_mode`` and ``scan_en`` left out as well, as until
route-14, the ``packet_bytes`` registers were not port registers to the
ECO, so its useful skew delayed their clocks without the 0.35 ns bound
that holds port registers (``eco_skew_target``). They kept about 0.9 ns of
setup slack at their inputs with those delays, so most of the delay was
no longer needed.

Changes in the ECO stage (commit 1d723d3):

- ``eco_skew_skip_ports`` holds only the clocks and resets.
- A port register later than the mean by more than ``eco_skew_target``
  loses the round's own delay cells (``eco_useful_*``) ahead of its clock
  pin, nearest the pin first, chosen from each cell's delay
  (``plan_late_skew_cells``, ``remove_late_skew_cells``). The resizer
  removes them (``remove_buffers`` with one name at a time, the instance
  count checked after each). Deleting them in the database directly
  stopped the round with EST-0104; removing them inside the incremental
  global route stopped it with GRT-0703, also with the nets' wires and
  guides destroyed first. They are removed before the incremental route
  starts, with the wires of their nets destroyed; the net that keeps the
  register's clock pin keeps its guides, which reached the first removed
  cell, placed at the register.
- Pins within 3% of their slew or capacitance limit count as over it
  (``eco_electrical_margin``), so their drivers are sized up; route-13's
  and route-14's sign-off read registers at 300.0 and 300.7 fF where the
  flow read them just under 300. The named list of route-14
  (``eco_upsize_instances``) is empty again.
- Clock pins over 0.175 ns of slew at slow get a buffer of their own near
  them (``split_long_clock_leaves``, for the top; none at the partition).

Route-15 is one round from route-14's routed database
(``build/bin_final16/7_3_eco.odb``, copied to ``build/bin_final17``, 8
threads): 61 delay cells removed ahead of 28 late port registers, the
plan leaving each between -0.28 and +0.35 ns of the mean; 1 port-skew
buffer; useful skew on one register (``u_accumulator.bank[0].u_sram.wdata[25]``,
0.355 ns); 7 registers and 2 buffers sized up and one ``nor2_2`` buffered
for pins near a limit; 9 pin swaps, one resize and one hold cell. 115
cells changed and 2,065 nets were routed again, with 0 router violations
and 0 antenna nets.

The round ended with setup at -0.286 ns at slow in the functional mode
(flow extraction at sign-off's capacitance), hold met (+0.051 ns at fast).
The two failing endpoints were ``u_accumulator.bank[0].u_sram.wdata[25]``
and ``[57]``, from the input ``mi_data[25]``: ``wdata[25]`` had lost a
0.65 ns delay cell and got 0.355 ns back, and both paths run through
``_40614_`` (``o21ai_1``, 123 fF, 1.19 ns of slew) and ``_58905_``
(``nor2_2``, 236 fF, 1.61 ns of slew, 1.71 ns of delay). Neither cell has
a larger size, and the round's setup repair adds no buffer. Route-15 was
not signed off; route-16 takes it on.
