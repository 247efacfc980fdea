top-route-13: the top of release 1.2's first layout
===================================================

Top-route-13 is the top half of ``make signoff THREADS=10`` in a fresh
clone of commit 7c74db1 (run record route-23), on route-23's partition
views. Its only RTL change against release 1.1 is ``config_regs``'s done
wait, which now also needs the memory scheduler empty.

Result
------

Every stage up to the delay line passed. The global-route stage failed
after 8,542 s (2 hours 22 minutes) in its antenna repair, with the global
router's congestion error, so the top has no routed database, no sign-off
and none of its checks in this run::

    [INFO GRT-0015] Inserted 476 diodes.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    Error: top_groute.tcl, 270 GRT-0232

Stage times
-----------

From ``build/signoff_all/times.txt``::

    top_synth             14 s
    top_floorplan          2 s
    top_pdn                5 s
    top_scan               2 s
    top_global_place      15 s
    top_place            124 s
    top_cts              115 s
    top_line             261 s
    top_groute          8542 s   failed

Global route
------------

The first global route overflowed in 19 cells (limit 24) and read setup
-0.174 ns (TNS -0.665 ns) and hold -0.001 ns at fast on global-route
parasitics, before repair. The repair and the new route after it ended at
10:42 with 2 overflowing cells. The antenna repair that follows
(``repair_antennas`` with five iterations) then found 398 violations on
the global routes, inserted 339 jumpers on 273 nets, found 168 left,
inserted 476 diodes and legalized them, and began its own incremental
route, which ran until the congestion error::

    [INFO GRT-0012] Found 398 antenna violations.
    [INFO GRT-0302] Inserted 339 jumpers for 273 nets.
    [INFO GRT-0012] Found 168 antenna violations.
    [INFO GRT-0015] Inserted 476 diodes.

Stack samples of the process showed it in the global router's maze
routing (``FastRouteCore::mazeRouteMSMD`` under
``GlobalRouter::repairAntennas`` and ``updateDirtyRoutes``) at 10:57,
11:12 and 11:28. The legalized diodes brought the top's cell count from
33,169 to 33,877. In top-route-12 the whole stage took 480 s, with
198 gates over the antenna margin at its first detailed-route round.

The script's own note says that a legalizer pass which moves nearly every
cell leaves every net dirty and that an incremental route of all of them
ran for over 20 minutes, which is why the repair's route is followed by a
new route. The antenna repair's incremental route has no such guard.

Not done
--------

Top route, ECO, finish, views, sign-off, the scan shift simulation, flat
timing, ``check-top-clock`` and the hand-off did not run; ``make signoff``
ended with 24 steps passed and 9 failed. Why this global route carries 398
antenna violations, and why the repair's incremental route cannot place
476 diodes where top-route-12's stage took eight minutes, was not found. A
trial synthesis that kept every core_clk port register of the partition
off the clock gates failed its partition global route the same way
(GRT-0232 in the antenna repair, 144 diodes).
