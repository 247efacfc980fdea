route-2: partition routed clean with fences at placement
========================================================

``bin_partition`` went through every stage to GDS on the fenced floorplan
twice. The first build (``make finish``, commit 0508bad, 105 minutes on 8
threads with other jobs on the machine) was signed off and showed three
faults of the flow, described at the end. The run of record repeats it from
global placement with those faults fixed (commit 8aa0cff, same netlist). The
synthesis now keeps the registers that the RTL keeps apart and the RTL's
state encoding (27 flops more, 6,489 in all).

Cause
-----

In route-1 the worst nets ran up to 2 mm round the bank stack. No signal
layer below Metal5 runs north-south over a bank (Metal4 has a few gaps
between the SRAM's supply bars), but the placer measures distance straight
across the stack. It had put the accumulator's pipeline north of the stack
and in the upper channel, the packer's early-bucket logic in the lower
channel, and repair buffers on straight lines from the line store's channel
to the north. Counted on route-1's layout, 2,175 nets had pins on two sides
of a macro east of the stack's west end (294 between the upper channel and
the north, 239 between the two channels).

Fix
---

While global placement runs, each pin channel is a fence that only the
cells serving its own macros may use (read registers, tie cells, and the
drivers of nets that reach only those macros), and the cone from the read
registers to the next registers (1,029 cells, 13,287 um2) is fenced in a
60 x 589 um strip west of the stack between the channels' mouths. The
fences are removed before repair. Placed this way the crossing nets fell to
190, and global route, which CUGR had left at 1,922 overflow after the
clock tree, reached zero with FastRoute in under a minute.

Two more changes came from reading the routes. A global-route stage now
repairs with global-route parasitics in a session of its own, and the route
stage routes again from the repaired placement. And a congestion map of the
guides showed every vertical track west of the stack saturated between
y = 450 and 1000 um, where all wires between the logic north and south of
the stack share a 580 um corridor; FastRoute had sent some nets out to the
die's west edge (one select net was 1,369 um long for 257 um between its
pins). Metal2's adjustment went from 0.65 to 0.45 and Metal4's from 0.1 to
0.05, which cut the global route from 4.12 m to 3.93 m of wire.

After the tree, port registers more than 0.3 ns ahead of their clock's mean
arrival get a buffer ahead of them, round by round (176 buffers in six
rounds). In route-1, 241 of 454 core_clk port registers were more than the
allowed 0.5 ns away from the mean.

Results
-------

Figures of the run of record (commit 8aa0cff, ``make finish
BUILD_DIR=build/bin_final2 THREADS=8`` from global placement, 71 minutes).

.. list-table::
   :header-rows: 1

   * - Stage
     - route-1 setup WNS / TNS (ns)
     - route-2 setup WNS / TNS (ns)
     - route-2 hold (ns)
     - route-2 other figures
   * - placement
     - -0.212 / -7.8
     - -0.138 / -5.9
     - not timed
     - utilization 53.4%
   * - clock tree
     - -0.124 / -0.72
     - -0.197 / -0.38
     - +0.047
     - utilization 61.3%, core_clk insertion 2.15 ns, 176 port-skew buffers
   * - global route, before repair
     - -8.720 / -817
     - -2.949 / -69.6
     - -0.166
     - overflow 0 (route-1: 1,931)
   * - global route, after repair
     - not run
     - -0.009 / -0.015
     - +0.050
     -
   * - routed again with antenna diodes
     - not run
     - -0.744 / -3.90
     - -0.121
     - overflow 0
   * - detailed route
     - 1,913 violations, 104 antenna nets
     - 0 violations, 0 antenna nets
     -
     - 24,285 violations after the first pass, 0 after ten; two antenna rounds
   * - final, extracted
     - -16.343 / -2,014
     - -1.404 / -29.1 (det_clk +1.091)
     - +0.041 (fast)
     - utilization 61.9%, shift mode met

The worst routed paths start at read registers whose nets were routed round
congestion after the second global route: a ``sg13g2_a221oi_1`` in the
select logic drives 0.20 pF with a 3.9 ns slew into the saturation check (first build; the run of record's worst paths are
of the same kind).
The ECO stage (``make eco``) repairs on extracted parasitics and routes the
block again. A round started on an earlier layout of this floorplan (500
cells changed) was stopped after 50 minutes in its detailed route, with
other runs sharing the machine, so the stage is off in this run
(``eco_rounds 0``) and the last 1.9 ns are open.

An ECO that kept the untouched nets' wires and rerouted only the changed
ones stopped the detailed router on non-orthogonal wires at moved pins
(DRT-1010), so a round now routes every net again.

First build and its faults
--------------------------

``signoff run signoff/bin_partition.toml -D build=build/bin_final -j 6``
on the first build gave SIGNOFF FAIL. Hold passed at every corner (+0.023 ns
at fast), clock slew and core_clk port skew passed, and placement, grid,
parasitics, crossings, bench, coverage and mutants passed. Three faults of
the flow showed:

- Scan chain 0 ended on the flop that drives ``xo_dest[0]``, so
  ``scan_out[0]`` went onto that port's net, and the netlist writer then
  named the flop's net after the other port: a loop through ``hold29046``.
  structure, equiv and rtl failed on it, and gatesim, power and IR drop
  failed because the written netlist carried the wrong ``xo_dest[0]``. The
  scan shift simulation of the final netlist read every bit of chain 0 as
  unknown. The stitcher now keeps port registers off a chain's end.
- The ECO stage extracted parasitics before it wrote its database, and
  extraction drops the router's patches: 31,294 Metal2 minimum-area markers
  in DRC and 8,259 in the routing check. The stage now writes first, and
  with no round it passes the routed database on.
- The search for port registers in the tree stage leaves out paths through
  reset logic, so one det_clk register (``u_core_alive_sync.q[0]``) stayed
  0.93 ns ahead of the mean arrival.

Setup was -2.769 ns at slow (234 endpoints, -116.4 ns in all), and 54 slew
and 33 capacitance pins were over at slow on the accumulator's long nets
(the result register drives 584 fF), which an ECO round would repair.
