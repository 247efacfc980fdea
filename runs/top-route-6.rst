top-route-6: TopMetal2 clearance and two ECO rounds at the top
===============================================================

Top-route-4's drc run (``signoff run ... --only drc`` on ``build/top7``)
did not end: its flat deck (``sg13g2_maximal.drc``) grew to 28.5 GB and
the out-of-memory killer ended it after about 50 minutes, with other runs
on the machine. Its tiled back deck did finish, and its report, read
directly, held three kinds of markers:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Cause
   * - TM2.bR (5 um beside a TopMetal2 line over 2.5 um wide, runs over 50 um)
     - 20
     - signal wires routed across a partition 2.3 to 4.7 um from an 8 um
       supply strap; the LEF has only the 2 um spacing
   * - M1.e
     - 8
     - route-4's first database, twice in each partition (fixed in route-4's
       reroute pass)
   * - metal1_pin_Offgrid
     - 16,384
     - 4,096 Metal1 pin shapes inside the kit's ``RM_IHPSG13_1P_BLDRV``
       cells of the 256x64 SRAMs, on a 1 nm grid; the partition's own drc
       runs report none of them

The global-route stage now puts a TopMetal2 obstruction 3 um wide along
each long edge of every strap wider than 2.5 um (86 obstructions), so the
router's 2 um from the obstruction gives 5 um from the strap.

Top-route-6 starts from top-route-5's delay-line database (``6_1_line.odb``
of ``build/top8``, copied to ``build/top9``) and runs the global-route,
route and finish stages with 8 threads (commit 15c24de), against route-5's
views. Two rounds of the ECO stage followed on the routed database, which
the stage now also serves at the top (commit 0a0d01c): the first in
``build/top10`` against route-11's views, the second in ``build/top11``
against route-13's, whose GDS is merged. The second round's session ended
with an error after its last report line, because its script was edited
while it ran; its database and report were complete, and the finish stage
was run on them.

.. list-table::
   :header-rows: 1

   * - Extracted, flow, func mode
     - top-route-5
     - top-route-6 routed
     - after ECO round 1
     - after ECO round 2
   * - setup at slow (TNS)
     - -0.315 ns (-2.2)
     - -0.823 ns (-5.5)
     - -0.183 ns (-0.18)
     - +0.185 ns
   * - hold at fast
     - +0.016 ns
     - +0.027 ns
     - +0.045 ns
     - +0.053 ns
   * - router violations, antenna nets
     - 0, 1
     - 0, 0
     - 0, 0
     - 0, 0
   * - global-route overflow
     - 4 cells
     - 0
     -
     -

Global route used 21% of the free TopMetal2 tracks over the north-east
partition and 12% over the south-east one (``runs/top_groute6_topmetal2.png``).
The routed top missed setup on crossbar head registers and ``mi_data``
registers, after weak gates that drove long wires (a ``mux2_1`` into
328 fF, 1.66 ns). The first round delayed 27 clock pins by 44 cells (the
crossbar head and ``mi_data`` registers, up to 0.90 ns), inserted 108
buffers in electrical repair and 17 hold cells, resized 26 cells, and
routed 2,323 nets again (561 cells changed). The second resized 6 cells and
inserted 16 buffers and 2 hold cells (86 cells changed, 1,776 nets).
``check-top-clock`` passes after the first round: the partitions' bus
registers lie within 0.284 ns of their partition (bound 0.30), and the
insertion delay is 1.772 ns at fast (bound 1.80).

Sign-off without drc (``signoff run signoff/sardine_bin.toml -D
build=build/top11 -D views=build/bin_final16/views -D
partition=build/bin_final16 --record --only`` every group but drc, 6 jobs,
about 22 minutes with the partition's sign-off on the machine) is recorded
in ``runs/signoff.csv``. 26 checks pass: slack (setup +0.185 ns at slow on
``u_scheduler.part[1].read_ptr[0]`` to ``mi_data[43]``, hold +0.053 ns at
fast in both modes), electrical (port buffers included), routing, antenna,
IR drop (0.14%), power (34.0 mW at typical, the partitions by their
Liberty figures), crossings, structure, equiv, rtl, gatesim, bench, coverage
and mutants among them. Open: clocks (2 of 6,824 clock pins over the 150 ps
slew limit at typical, worst ``mc_cmd_addr[17]`` at 171 ps: its leaf
buffer ``clkbuf_5_22_0__11091_``, a ``buf_16`` with 9 loads and 204 fF,
leaves at 43 ps, and the long wire to this pin takes the rest; the other
pin was not examined)
and lvs and levels, which take the partition only once its own sign-off
passes. drc was not run on this database.

Flat timing of this database with four copies of route-14 (``make
flat-timing FLAT_DIR=build/flat_final TOP_DIR=build/top11
PARTITION_DB=build/bin_final16/6_final.odb``) passes in every mode and
corner, with every driver annotated:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - setup core_clk / det_clk
     - hold core_clk / det_clk
   * - func, slow
     - +0.048 / +0.660 ns
     - +0.219 / +0.279 ns
   * - func, fast
     - not timed
     - +0.051 / +0.089 ns
   * - shift, slow
     - +25.272 / +25.160 ns
     - +0.220 / +0.278 ns
   * - shift, fast
     - not timed
     - +0.051 / +0.089 ns
