route-17: a clean build of the second freeze
============================================

Route-17 is ``make route`` from synthesis in a new build folder
(``build/lead_n4``, 5 threads, scripts of commit 021cd9c with the
detailed-route and global-route changes of commit 2e90e15), on the RTL
frozen at commit c10b070 and the outline of commit c699add. The ECO
rounds, the final stage and sign-off were then run on it with the stage
scripts directly (6 threads). Three other OpenROAD runs shared the 15
cores the whole time (load 11 to 17), so the times are long.

An earlier clean build of a ten-stage MLP draft in the old outline
(``build/lead_n1``) placed at 54.5% and is not the design; its route stage
is quoted below only for the antenna repair.

Placement and the tree
----------------------

Placement reads 53.7% in the new outline (711,987 um2 of cells over
1,325,688 um2 of core less the macros), within the one point that the
floorplan check allows. The tree stage adds 5.7 points::

    step                    added       um2 resized     d um2 removed       um2  utilization
    placement                                                                    53.7 %
    clock tree               2115     69504       0         0       0         0  58.9 %
    clock fanout split         14       330       0         0       0         0  59.0 %
    port-skew buffers         177      1606       0         0       0         0  59.1 %
    repair_design               1        15       0         0       0         0  59.1 %
    repair_timing setup        22       343      28       109       7        51  59.1 %
    hold, func                186      3037       0         0       0         0  59.4 %
    hold, shift                 0         0       0         0       0         0  59.4 %
    func setup after shift      2        15       0         0       0         0  59.4 %

Route-2 read 61.3% after the same stage.

Global and detailed route
-------------------------

The global-route stage repaired with global-route parasitics at sign-off's
corner capacitance, routed the repaired nets incrementally and put 113 and
then 15 diodes in with the 10% margin: overflow 0, setup -0.251 ns (TNS
-1.398) and hold +0.013 ns at fast after repair, 60.0%.

Detailed routing followed that route and reached 0 violations in 18
passes. The antenna repair with the margin then found 16, 3 and 1 gates
over it in three rounds (24, 3 and 3 diodes), each with a detailed route
after it, and the stage ended with 0 router violations and 2 antenna nets
over the ratio itself. The stage took 115 minutes. The ten-stage draft's
build needed one round (20 gates, 23 diodes) and ended clean in 73
minutes at 6 threads. The rounds are now five.

Extraction against the estimate
-------------------------------

.. list-table::
   :header-rows: 1

   * - func mode, slow setup / fast hold
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
   * - placement (estimate)
     - -0.520
     - -31.834
     -
   * - tree (placement parasitics)
     - -0.113
     - -0.549
     - +0.000
   * - global route, after repair
     - -0.251
     - -1.398
     - +0.013
   * - extracted, before the first ECO round
     - -1.701
     - -79.075
     - -0.026

The extracted figure is 1.45 ns below the global-route one, far from the
0.3 ns aimed at. The worst paths are weak gates on long nets: a
``sg13g2_nor2_2`` drives 0.399 pF to ``bank[0]``'s ``A_WEN`` (2.57 ns of
slew, 1.85 ns of delay), a ``nand3_1`` 0.101 pF on the way, and the
``mo_data`` outputs follow at -0.8 to -1.06 ns. On the ten-stage draft's
build the address fan-out to ``bank[0]`` showed the same: three nets of
that path extracted at 0.62, 0.29 and 0.54 pF against 0.35, 0.20 and 0.36
pF estimated with the corner's 12% (routed lengths 2,711, 1,619 and 2,489
um). Over all nets the estimate and the extraction agree within 5%, but
nets over 80 fF extract 1.21 and 1.22 times their estimate in sum on two
routed partitions, and those nets set the worst paths. The slow corner's
estimate now takes 20% on top of the 12% (``estimate_cap_scale``); see
route-18.

The MLP is not among the worst 40 endpoints.

ECO rounds
----------

Round 1 delayed 156 clock pins with 272 cells, buffered 16 port registers'
clocks and 2 clock leaves, sized up 47 drivers and buffered 19 for pins
over a limit or slow stages on failing paths, resized 43 cells and
swapped pins on 8 for setup, added 77 hold buffers, and routed 1,996 nets
again (916 cells new, changed or removed).

Each round is one OpenROAD session; the figures are its own extracted
timing (func mode, slow setup, fast hold):

.. list-table::
   :header-rows: 1

   * - Round
     - cells changed
     - nets routed again
     - setup after (ns)
     - TNS after (ns)
     - hold after (ns)
     - router violations, antenna nets
   * - 1
     - 916
     - 1,996
     - -1.175
     - -6.671
     - +0.030
     - 0, 0
   * - 2
     - 286
     - 501
     - -0.027
     - -0.044
     - +0.041
     - 0, 0

   * - 3
     - 99
     - 587
     - -0.267
     - -0.596
     - +0.050
     - 0, 0
   * - 4
     - 72
     - 191
     - +0.036
     - 0.000
     - +0.051
     - 0, 0
   * - 5
     - 25
     - 97
     - +0.027
     - 0.000
     - +0.051
     - 0, 0

Round 2 took 7 of round 1's delay cells off port registers that had moved
late, delayed 14 more clock pins, and sized or buffered 12 drivers. Round
1 took 40 minutes and round 2 about 25, beside the other runs.

Round 3 made setup worse. It found ``cfg_req_data[*]``, ``cfg_req_valid``
and three ``packet_split`` registers, all port registers, clocked 0.55 to
0.76 ns after core_clk's mean at slow with no delay cell of the ECO ahead
of them, which sign-off's port skew bound of 0.5 ns would fail; the clock
pins of ``cfg_req_data`` had up to 0.51 ns of slew at slow on one leaf,
which the round buffered. Those registers sit behind the tree stage's own
port-skew buffers, which the ECO does not take off. The round also
removed five of its own delay cells from late ``bank[0]`` write-data
registers and delayed ``wdata[57]`` again, and the next extraction read
``-0.267 ns``. The cause was not traced further in this round of work.
Round 4 delayed 3 clock pins, buffered 2 leaves and 3 port registers'
clocks and sized 4 drivers, and met setup (+0.036 ns) and hold (+0.051
ns) on its own extraction.

The rounds do not end, because of one fault of the ECO's leaf buffering.
Every round from 1 to 5 put a sg13g2_buf_8 on the same two leaves of
``cfg_req_data[*]`` and ``cfg_req_valid``, at the same places ((1018.5,
1151.6) and (735.2, 997.3) um), for pins over 0.175 ns of slew at slow;
the slew stayed (0.37 ns at ``cfg_req_data[2]`` in round 5, 0.51 ns in
round 3), since the registers lie far apart on one leaf and the buffer
goes where the last one went, and each buffer made those port registers
later: 0.62 to 0.76 ns after core_clk's mean in round 3, 0.76 to 0.97 ns
in round 5, against sign-off's port skew bound of 0.5 ns. The ECO takes
off only its own delay cells, so it cannot pull them back. The leaf
buffering has to split a leaf's sinks by place and must not repeat on a
leaf it has buffered (done since, commit 148864c; splitting is not).

Round 6 changed 28 cells, again with two leaf buffers, and ended with an
error after writing its database (``invalid command name "_file"`` at the
script's last lines), because ``eco.tcl`` was edited while the round ran;
the round's database and its extracted timing stand. The final stage then
ran on it:

.. list-table::
   :header-rows: 1

   * - route-17, final database
     - figure
   * - setup at slow, func (flow's extraction)
     - +0.025 ns
   * - hold at fast and slow
     - +0.040 ns, +0.197 ns
   * - utilization
     - 60.6% (route-16: 62.5%)
   * - ``cfg_req_valid`` clock after core_clk's mean at slow
     - 1.048 ns
   * - floorplan check on the placement
     - passes
   * - scan shift simulation through both chains
     - passes

The stage times (5 and 6 threads beside two or three other runs):
synthesis to placement 5 minutes, tree 5, global route 5, route 115, ECO
rounds 105 (six), final stage 1.

Sign-off
--------

``signoff run signoff/bin_partition.toml -j 6 -D build=build/lead_n4`` on
the final database gives SIGNOFF FAIL, 28 groups passed, clocks and record
failed::

    FAIL  clocks       11 of 16 items passed, 311 s
        fail port_skew/func/slow_1p08V_125C/core_clk: 1.169 ns (at most 0.5), cfg_req_valid$_DFF_PN0_/CLK at 3.719, mean 2.549; 12 of 454 port registers
        fail slew/func/typ_1p20V_25C: 389.76 ps (at most 150), cfg_req_data[2]$_DFF_PN0_/CLK; 7 of 6583 pins over
        fail port_skew/func/fast_1p32V_m40C/core_clk: 0.52631 ns (at most 0.5), cfg_req_valid$_DFF_PN0_/CLK at 1.601, mean 1.075; 1 of 454 port registers
    PASS  drc          3 of 3 items passed, 1213 s
    FAIL  record       13 of 16 items passed, 0 s
        fail cell_area_um2: 8.0365e+05, recorded as 8.2197e+05 (within 1.64e+04)
        fail excepted_endpoints: 7502, recorded as 7442 (within 0.02)
        fail power_mw: 25.615, recorded as 28.969 (within 0.579)

Slack passes: setup +0.024 ns at slow and hold +0.040 ns at fast, in both
modes. IR drop is 0.106%, power 25.6 mW, the die 1,907,760 um2 within its
goal. Record fails because ``runs/signoff.csv`` holds route-16's figures,
the first freeze's design. So the RTL of the second freeze meets setup and
hold at sign-off on a clean build, and the build is not signed off for
the clocks of the ``cfg_req`` port registers.
