top-route-3: top level with paired clock leaves
===============================================

``sardine_bin`` was built from synthesis to GDS with ``make top-finish
TOP_DIR=build/top6 VIEWS_DIR=build/top6/views
PARTITION_DB=build/bin_final4/6_final.odb
PARTITION_GDS=build/bin_final4/6_final.gds THREADS=8`` (scripts of commit
b70f44e), against the views and GDS of route-4's ECO round (before its
Metal1 reroute, ``runs/route-4.rst``). Synthesis gave the same netlist as
top-route-2 (same checksum).

What changed
------------

Top-route-2 reached the far partition of each row through the 40 um
vertical channel, where the router sent the clock nets round detours of up
to 4 mm among the link wires (one 880 um branch was routed with 2,982 ohm
and 0.92 pF), and the far partitions' clocks arrived 1.2 to 1.6 ns late at
fast. Now each pair of partitions in a row has one buffer in the margin
beside the nearer partition, which drives a leaf buffer at each pin; the
far leaf's net crosses the near partition on TopMetal2, the only layer the
abstract leaves to the top, and clock nets may use Metal2 to TopMetal2.
core_clk branches north and south from the middle of the horizontal channel
along the gap east of the partitions; det_clk branches along the west
margin.

The core_clk delay line ahead of the top's own tree is now set in a stage
of its own (``make top-line``) from a global route: the tree stage's
placement estimate takes every clock wire at 2.5 ohm/um and made the line 5
buffers; on global-route parasitics 1 buffer matched at both corners. The
global-route stage could not set it itself, because a second global route
in its session left the parasitics inconsistent for its repair (EST-0104,
seen again on a trial).

A trial that estimated all clock wires after the tree at TopMetal2's
resistance instead read the top's own tree 0.7 ns early at fast and left
hold at -0.60 ns at global route; it was dropped.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (8 threads)
     - Result
   * - synthesis to placement
     - 4 min
     - column 59.7% placed
   * - clock tree
     - 2 min
     - setup -0.072 ns, hold +0.001 ns (placement parasitics)
   * - delay line
     - 2 min
     - 5 buffers to 1
   * - global route
     - 4 min
     - overflow 0 throughout; TopMetal2 use NW 21%, NE 19%, SW 20%, SE 12% (``top_groute3_topmetal2.png``); after repair setup -0.499 ns, hold -0.219 ns at fast
   * - detailed route
     - 49 min
     - 0 violations; three antenna rounds, 1 net left
   * - fill, extraction, GDS
     - 1 min
     - setup -1.085 ns (TNS -18.8), hold -0.027 ns at fast (flow figures, extracted)

``make check-top-clock`` on the final database (run as its script, since
make would have rebuilt the views that the sign-off run was reading) now
passes at the fast corner, where it judges:

.. list-table::
   :header-rows: 1

   * - Pin latency at fast (ns)
     - u_part0 (NW)
     - u_part1 (NE)
     - u_part2 (SE)
     - u_part3 (SW)
   * - core_clk
     - 0.774
     - 0.577
     - 0.579
     - 0.599
   * - det_clk
     - 0.249
     - 0.251
     - 0.278
     - 0.266

Worst skew to a partition's bus registers 0.296 ns (u_part0, bound 0.30),
insertion delay 1.634 ns for core_clk and 0.877 ns for det_clk (bound 1.8),
det_clk offsets from the partitions' mean within 0.017 ns. u_part0's
core_clk leaf is 0.2 ns later than the other three; its net was not
examined.

Sign-off without drc (``signoff run signoff/sardine_bin.toml -D
build=build/top6 -D views=build/top6/views -D partition=build/bin_final4
--record``, every group but drc, 13 minutes on 6 jobs) is recorded in
``runs/signoff.csv``: clocks, routing, IR drop, gatesim, power, crossings,
placement, structure, equiv, rtl, bench, coverage and mutants pass. Open:
slack (setup -1.085 ns at slow from ``u_crossbar.source[3].main_valid``
into the clock gate ``_22429_``, through a ``sg13g2_nand2_1`` and a
``sg13g2_nor2_1`` that each drive about 0.15 pF; then scheduler read
pointers into ``mi_data`` at -0.77 ns; hold -0.027 ns at fast on
``scan_in[0]`` into u_part0), antenna (one net, ratio 448), electrical (two
antenna cells at partition pins over the slew limit, 14 crossbar result
registers over the capacitance limit, and 172 ports with no buffer), lvs
and levels (the partition is not signed off). Against top-route-2, setup
went from -5.570 to -1.085 ns and hold from -1.965 to -0.027 ns.

The setup misses are the top's own paths. The top's global-route stage
repairs slew, capacitance and hold but not setup, and the top has no ECO
stage on its routed database; both are open. Not run: drc, flat timing,
the top scan simulation.
