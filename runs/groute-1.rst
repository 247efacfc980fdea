groute-1: partition global route, pin channels and macro edges
===============================================================

The first route stage on the placed partition stopped at its overflow gate:
FastRoute left about 10,000 overflowing gcells, 9,344 of them over the banks,
where Metal1 to Metal4 are blocked and no vertical wire can pass. A count of
nets by the regions their pins lie in (west of the stack, north of it, in each
channel) showed why: logic that connects north of the stack or to the other
channel had been placed inside the pin channels (for example 214 nets between
the upper channel and the area north of the stack), and the pin edges of the
banks lay deep inside a global-route cell, which left that cell with few
tracks for about 350 pins per bank.

Each configuration below was placed from the same netlist (4 threads) and
routed globally with CUGR, which takes seconds, to compare them. The figure
is CUGR's total wire overflow at placement, with the route stage's layer
adjustments of the time (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15).

.. list-table::
   :header-rows: 1

   * - Floorplan and placement
     - Overflow
     - Placed WNS (ns)
   * - 60 um channels (place-4)
     - 3,214
     - -0.310
   * - 90 um channels
     - 3,308
     - -0.193
   * - 90 um channels, select and add logic fenced west of the banks
     - about 9,700 (after the clock tree)
     - -0.926
   * - same, rows in the channels cut to a strip along each pin edge
     - 2,945
     - -0.229
   * - same, pin edges 1.0 um into their gcell
     - 2,888
     - -0.804
   * - channels cut to pin strips, pin edges aligned, no fence
     - 1,413
     - -0.163

The fence for the select and add logic (its cells found as the cone from the
read registers to the accumulator's next registers) crowded the channels'
west mouths and was dropped. The kept floorplan cuts the rows of each pin
channel to six rows along each pin edge (two of them in the halo), which
holds the read registers and the tie cells of the banks' unused pins, and
moves each macro by less than one gcell so that its pin edge lies 1.0 um into
the 7.2 um gcell that it shares with the channel. The channels are 98.8 um
(90.72 um asked for, plus the two shifts).

With that floorplan, Metal3's adjustment set to 0.3 and Metal4 and Metal5's
to 0.1 gave 601 (0.5 and 0.15 gave 1,413). The route stage now uses those
adjustments, since the channels' wires leave westward on Metal3 and Metal5.

After the clock tree the overflow rose again (CUGR 7,558 on the kept
floorplan). Two causes were found. The tree builder had put ten delay buffers
ahead of each bank's clock pin for the macros' insertion delay, so ``A_CLK``
came 2.3 ns after the first registers and every bank input became a hold path,
repaired with about 600 delay cells in the pin strips. And the strips, four
usable rows along each pin edge, overflowed: 110 nets of the top bank had
their drivers (input buffers, delay cells, 87 tie cells) north of the stack,
across the bank. The tree is now built with ``-no_insertion_delay``, the pin
channels are 120.96 um asked for, and each pin strip keeps ten rows (eight
outside the halo), which leaves twelve rows in the middle of each channel for
wires alone.

.. list-table::
   :header-rows: 1

   * - Floorplan and clock tree
     - Overflow at placement
     - Overflow after the tree
     - WNS after the tree (ns)
   * - 98.8 um channels, 4-row strips, insertion delay
     - 601
     - 7,558
     - -0.372
   * - same, no insertion delay
     - 601
     - 3,946
     - -0.079
   * - 128 um channels, 8-row strips, no insertion delay
     - 1,131
     - 1,870
     - -0.124

Only 24 pins of the top bank keep a driver north of the stack in the last
row. The main flow continues from that floorplan.
