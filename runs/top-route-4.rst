top-route-4: top-route-3 with setup repair at global route
==========================================================

Top-route-3 repaired no setup after the tree and went from -0.499 ns at
global route to -1.085 ns extracted, on the top's own paths (weak gates
driving long wires). The global-route stage now repairs setup with a
0.3 ns margin ahead of hold repair (``top_groute_setup_margin``, commit
50019fc). Top-route-4 starts from top-route-3's delay-line database
(``6_1_line.odb`` of ``build/top6`` copied to ``build/top7``) and runs
the global-route, route, finish and GDS stages directly with 6 threads,
against the same views (route-4's ECO round, ``build/top6/views``) and
the same partition GDS (``build/bin_final4``).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-3
     - top-route-4
   * - global route after repair: setup at slow / hold at fast
     - -0.499 / -0.219 ns
     - +0.027 / +0.029 ns
   * - detailed route
     - 0 violations, 1 antenna net
     - 0 violations, 0 antenna nets (3 antenna rounds, 66 minutes with other runs on the machine)
   * - extracted, flow: setup at slow (TNS)
     - -1.085 ns (-18.8)
     - -0.553 ns (-2.4)
   * - extracted, flow: hold at fast
     - -0.027 ns
     - -0.066 ns
   * - check-top-clock at fast
     - passes (u_part0 skew 0.296 ns)
     - fails: u_part0's skew to its bus registers 0.334 ns, over 0.30

The worst setup paths now run from ``u_crossbar.source[3].main_valid`` and
a scheduler word into crossbar head registers (-0.553 and -0.446 ns) and
from scheduler read pointers into ``mi_data`` (-0.31 ns). u_part0's
core_clk pin is again about 0.2 ns later than the other three at fast
(0.829 ns against 0.624 to 0.646); its leaf net crosses u_part1 on TopMetal2
and was not examined, and this alone fails check-top-clock by 0.034 ns.

Sign-off without drc (``signoff run signoff/sardine_bin.toml -D
build=build/top7 -D views=build/top6/views -D partition=build/bin_final4
--record``, every group but drc, 13 minutes on 8 jobs) is recorded in
``runs/signoff.csv``. 24 checks pass, clocks, routing, IR drop (0.15%),
gatesim, power (146.5 mW), crossings, placement, structure, equiv, rtl,
bench, coverage and mutants among them. Open: slack (setup -0.553 ns, 8
endpoints, -2.4 ns in all; hold -0.066 ns at fast on ``scan_in[0]`` into
u_part0), electrical (7 antenna cells at partition pins over the slew
limit, 13 crossbar result registers over 600 fF, 172 ports with no buffer),
lvs and levels (route-4's first database, whose GDS is merged, failed its
own sign-off). Antenna passes; it failed only because its pending row from
top-route-3 had nothing left under it, and the row is removed. Not run:
drc, flat timing, the top scan simulation.
