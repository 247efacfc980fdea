eco1-2: functional ECO eco1 with every other net held in the route
==================================================================

Eco1-2 is ``make eco1 THREADS=8`` at commit a6b382c on the same release
1.0 databases as eco1-1 (rebuild-2, a build of release 1.0 at commit
59a5972 that equals route-22 and top-route-12; run record rebuild-2). The
ECO itself is eco1-1's: the same patches, synthesis and plan
(``reports/eco_plan.txt``: 22 gates and one flop, 7 dead cells, bounds of
227, 194 and 188). What changed is the route of the changed nets
(``flow/scripts/eco_route.tcl``, ``flow/scripts/eco_route_pass.tcl``;
``doc/eco1.rst``, "Layout steps"): the detailed router now changes only the
nets it is given, and every other routed net is held as special wires for
each of its runs. In eco1-1 the router moved 166 other nets, and the
ECO missed its own bound on rerouted nets. The run shared the machine with
run rebuild-3 (``make signoff THREADS=7``).

Trials
------

Three trials on eco1-1's patched database came first, and each changed
the route:

- With every other net held in one session, the router's write-back of
  access points stopped (signal 11 in ``dbITerm::setAccessPoint``) on the
  access points that the database keeps from release 1.0's route. They
  are now cleared before a session's first route.
- Held nets that the remaining violations named, set free in a second run
  of the same session, stopped the router (DRT-0215, then DRT-0218): the
  router keeps the pin access of its first run, which left out the pins of
  held nets. Guides made from the nets' own wires, and cells moved onto
  their own places, did not change that. Each pass is now a session of its
  own.
- The antenna repair's own global route tore up the wires of 26 nets
  beside the two-port SRAM for one diode. The repair now runs with every
  other net held as well.

The last trial, from the same patched database, left 73 nets changed
against release 1.0's final DEF, 23 of them new. A first full run, ``make
eco1`` at commit 7a804e5, then ended with 0 router violations and 81 nets
changed, but sign-off's routing and LVS checks failed on 2 shorts: held
net ``_28952_`` kept its Metal1 wire across the output and supply pins of
the new cell ``eco1_cell_21``. The router takes a held wire and a cell's
pins both as fixed and checks neither against the other. Nets whose Metal1
runs over a new cell or a new diode are now routed with the ECO's own
(``eco_cover_nets``); on eco1's patch that is ``_28952_`` alone.

Patch and route
---------------

The patch is eco1-1's: 38,909 fill cells taken out, 22 gates and
``u_packer.scan_clean`` brought in, the flop into chain 0 right ahead of
``early_valid``, 7 cells swept, and the netlist checked against the new
synthesis before any route (``eco_plan: check passed``). The route, from
``reports/eco_patch.txt``::

    nets to route again       70
    nets routed again         70
    Metal1 over the new cells  1: _28952_
    route pass 1: 80 nets, 10 iterations, 28 violations
      set free: _28964_, net24277, net26054, net26055, net26057, net27217,
        point_z\[0\], point_z\[1\], u_mlp.lower_z8\[14\], u_mlp.point_z\[16\],
        u_mlp.point_z\[9\], u_packer.s2_head\[0\], u_packer.s2_head\[9\]
    route pass 2: 93 nets, 10 iterations, 0 violations
    antenna round 1: 5 diodes with a margin of 10%
      on _17518_
    route: 93 nets, 43061 held, 0 violations
    antenna round 2: 0 diodes with a margin of 10%
    router violations         0
    antenna nets              0

The 80 and 93 count every name of the patch's cells, the supplies and the
swept cells' nets among them. Pass 1's 28 violations lay on Metal2 between
the ECO's nets and the 13 held nets named above, where new cells' pins lie
under their wires; with those 13 free, pass 2 ended clean. The patch
session, its three route sessions and the antenna repair took 12 minutes
(23:17 to 23:29), and the whole of ``make eco1`` to the GDS 16 minutes,
beside rebuild-3's top route.

Timing
------

The release's ECO rounds found nothing to repair (``nothing left to
repair``), so no round ran, and the margin repair in ``eco_close.tcl``
added no diode and tore up no wire. It put back 38,866 of release 1.0's
fill cells under their own names, left out the 43 under new cells and
diodes, and added 44 cells ``eco1_fill_*``. From the finish stage's
report, extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (rebuild-2)
     - eco1-1
     - eco1-2
   * - setup, func, slow
     - +0.108 ns
     - +0.050 ns
     - +0.108 ns
   * - hold, fast
     - +0.051 ns
     - +0.051 ns
     - +0.051 ns
   * - hold, slow
     - +0.180 ns
     - +0.181 ns
     - +0.181 ns
   * - cell area, utilization
     - 803,440 um2, 60.6%
     - 803,674 um2, 60.6%
     - 803,658 um2, 60.6%

Eco1-1's loss of 0.058 ns on release 1.0's worst path came from rerouted
nets beside its long net ``_11077_``; held, those nets keep their wires,
and the path keeps release 1.0's slack.

Goals
-----

A comparison of release 1.0's final DEF with eco1-2's gives 83 nets that
differ or are new: 23 new, and 60 whose wires changed, every one of them
in the route's list. Sign-off's frozen check counts:

    cells_added       23   (bound 227)
    cells_removed      7   (bound 194)
    nets_rerouted     90   (bound 188)

and no start cell moved but the 7 swept ones. Its count of rerouted nets
is 7 above the DEF comparison's; how it counts a changed net was not read.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make eco1-check-floorplan`` (utilization against release 1.0's
       final 60.6%)
     - PASS
   * - ``make eco1-check-rebank``
     - PASS, 5 SRAMs match the note
   * - ``make eco1-scan-sim``
     - PASS, both chains (5,791 and 793 flops)
   * - ``make eco1-check-top-clock`` (release 1.0's top, the ECO's
       partition models)
     - PASS; at fast 0.083 ns skew to the bus registers, 1.369 ns
       insertion, as release 1.0
   * - ``make eco1-flat-timing``
     - PASS in both modes at both corners: func slow setup core_clk
       +0.108 ns, det_clk +1.121 ns, hold at slow +0.181 ns; fast hold
       core_clk +0.044 ns, det_clk +0.087 ns
   * - ``make eco1-top-scan-sim``
     - PASS through all nine chains, 13,712 shift cycles, no mismatch
   * - ``make check-memories`` (every netlist of the build, the ECO's
       included)
     - PASS, 93 netlists
   * - ``make eco1-xsim`` (patched RTL)
     - PASS at both levels
   * - ``make eco1-probe`` and ``eco1-probe-release``
     - the patched RTL and benches are eco1-1's, and the probe was not run
       again; eco1-1's result stands (``runs/eco1-1.rst``)

Sign-off
--------

Both configurations, with ``--record``, on the ECO databases and the
views of ``make eco1-views`` and ``make eco1-top-views`` (committed into
``views/eco1`` by ``make eco1-handoff-commit-views`` before the runs)::

    SIGNOFF PASS bin_partition_eco1: 31 passed; not applicable: levels,
        faults, record
    SIGNOFF PASS sardine_bin_eco1: 32 passed; not applicable: faults, record

The partition reads setup +0.10815 ns, hold +0.049499 ns, port skew
0.434 ns, clock-pin slew 107 ps at typical, IR drop 0.103% and 25.147 mW
(release 1.0, rebuild-2: +0.10828 ns, +0.049564 ns, 0.434 ns, 107 ps,
0.106%, 25.155 mW). Setup and hold are 0.13 ps and 0.07 ps below release
1.0's: the new flop hangs on the clock leaf net ``clknet_5_9_0_core_clk``,
which is routed again, and the tree's loads and arrivals move by under
1 ps (``clkbuf_2_2_0_core_clk`` drives 55.80 fF in place of 56.42 fF in
the setup report's first path). Mutants 26 of 30 and 19 of 20 in
control, with the release's survivors. The top reads setup +0.4505 ns,
hold +0.044106 ns and 134.17 mW, its frozen check finds nothing changed
against release 1.0's top database, and its levels check reads the
partition's SIGNOFF PASS.

An earlier sign-off of the first full run (commit 7a804e5) failed routing
and LVS on the 2 shorts of ``_28952_`` (see Trials); its figures were
written to ``runs/signoff.csv`` and taken out again before this run.

Release
-------

At commit 3edabb9, the release commit of 1.1, with a clean tree and each
in its own output folder, on the same databases::

    signoff run signoff/bin_partition_eco1.toml --release
    SIGNOFF PASS bin_partition_eco1: 32 passed; not applicable: levels, faults
    signoff run signoff/sardine_bin_eco1.toml --release
    SIGNOFF PASS sardine_bin_eco1: 33 passed; not applicable: faults

The record check compared each run's main figures with those that the
``--record`` runs above wrote to ``runs/signoff.csv``.

Not run
-------

``make signoff`` from a fresh clone of commit 3edabb9, release 1.0 and then
the ECO from its databases, has not been run; run rebuild-3 rebuilt release
1.0 at commit 71e7a83, whose release 1.0 inputs are the same, and stopped
before its ECO steps.
