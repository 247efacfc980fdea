Sardine-BIN release notes
=========================

Release 1.2
-----------

Release 1.2 mends two faults of release 1.1's RTL. Neither lost a record.

- The top trailer could be issued ahead of a partition's last trailer
  beats. ``config_regs`` left its done wait when every partition had
  reported ``st_done`` for eight cycles, but a partition's last words can
  still wait in the memory scheduler then, and under command stalls the
  round-robin could grant the top trailer first. A reader that took the
  top trailer as the sign of a complete frame could read the previous
  frame's beat 3. The done wait now also needs the scheduler empty.
- A lowered ``REPLAY_THRESHOLD`` did not queue a bucket whose ring already
  held the new number of lines, because the packer compared a bucket with
  the threshold only when one of its lines closed. A change of threshold
  now starts a sweep that compares every bucket in free pipeline slots.

ECO eco1's early-replay rule is part of the sources, so the next layout
holds it without an ECO. The top bench checks the order of every frame's
trailer commands and has a run for it (``test=trailer_order``), and three
more sustained-rate runs: owners taken in turn, with each owner's tiles in
turn over all its events or by each link for its own events, and a peaked
axial share at a threshold of 8,188. Two of them miss the bar (figures in
the specification, "Sustained-rate workloads"). The partition
bench has a run for a lowered threshold (``test=early+threshold_lower``).
Each new check run fails on release 1.1's RTL. The specification no longer
advises the largest threshold for a peaked axial sensitivity, and states
the peaked share's rate as a miss.

Both levels are laid out again from synthesis (runs route-25 and
top-route-14). No port, pin, pin order, outline, layer, supply or keep-out
changes, and both LEF views are unchanged; every Liberty model, netlist,
DEF, SPEF and GDS is new. The layout flow changes in four places:

- The tree stage feeds a far register's own leaf buffer from the nearest
  tree net at the same depth below the same root.
- The ECO's clock-leaf step leaves clock gates on their leaf.
- The top's global-route antenna repair adds jumpers only and keeps the
  route's overflow; diodes are placed in the route stage.
- A new top stage measures the core_clk delay line again on the routed
  database and removes surplus stages (5 of 13 in top-route-14), which
  brings the top's insertion delay at fast to 1.710 ns (bound 1.80 ns).

The partition's core_clk tree is slower than release 1.0's (its port
registers read about 0.3 ns later at fast, pin included), so the top's
line is longer (8 buffers in the end, against 7) and the block's
core_clk insertion delay at fast rises from 1.369 to 1.710 ns. The worst
partition port register ends 0.499 ns after core_clk's mean at slow,
against release 1.0's 0.434 ns and the bound of 0.5 ns.

Release 1.1
-----------

Release 1.1 is release 1.0 with functional ECO eco1, made on release 1.0's
final partition database (``doc/eco1.rst``). It is commit 3edabb9, which
holds the ECO's files. Early replay now starts only
on a bucket that holds at least one line and the most lines of all buckets
in the cycle it is taken (Sardine-BIN specification, "Early replay"). In
release 1.0 the candidate was held from the scan pass that found it until
it was taken. On the partition bench's ``test=early_traffic`` stimulus,
release 1.0 took 41 early replays, 14 of them on an empty ring and 7 on a
bucket below the fullest, and release 1.1 took 24, none of them against
the rule (``make eco1-probe``).

What changed:

- ``bucket_packer`` gains one flop, ``scan_clean``, and drops its candidate
  on any change of a line count (``eco/eco1/rtl.patch``). No port of any
  level changes.
- The partition bench checks the early-replay rule under traffic and has a
  twelfth run, ``test=early_traffic``, which fails on release 1.0's RTL.
  The reference model holds both releases' rules.
- The partition's layout gains 22 gates, the scan flop and 5 antenna
  diodes and loses 7 gates. 83 nets are new or have new wires: the
  patch's, one net whose Metal1 ran over a new cell, and 13 that the
  router needed beside them. Every other cell and wire stays as it was
  (run eco1-2). The flop is in chain 0, which now holds 5,791 flops.
- The top's layout is release 1.0's. Its GDS and Liberty models are
  written again with the new partition.

Figures against release 1.0, from run eco1-2: partition setup
+0.108 ns and hold +0.051 ns at the finish stage, as release 1.0; flat
timing +0.108 / +1.121 / +0.044 ns; the top's clock margins unchanged; replay latency 4
cycles and a sustained rate of 1.5308 events a cycle (1.5304). Run eco1-1,
whose router moved 166 other nets, had lost 0.058 ns of setup by coupling
and missed the ECO's own bound on rerouted nets; eco1-2 holds every other
net in its route.

Release 1.0
-----------

Sardine-BIN bins the coincidences of four 96-bit event links into a 16-bit
histo-image held in DDR2. The block is one top level, ``sardine_bin``, with
four instances of the hardened partition ``bin_partition`` in IHP SG13G2. Its
core clock runs at 115 MHz and its detector clock at 100 MHz. Each partition
holds four single-port 256x64 SRAMs and one two-port 512x32.

Release 1.0 is the pair of databases built by ``make signoff THREADS=7`` in a
fresh clone of commit 2584738 with an empty build folder. The partition is run
route-22 and the top is run top-route-12. Every stage from synthesis to GDS ran
by ``make`` alone. The run's own sign-off steps failed only the checks that
compared it with the previous run of record, whose views and figures were
still committed. Sign-off with ``--record`` wrote this run's figures, the
LEF and Liberty views of both levels were committed with the manifest of the
run's hand-off, and ``signoff run --release`` then gave SIGNOFF PASS at both
levels. The release commit, 71d5ddc, adds only those views, figures, run
records and documents to commit 2584738, none of them an input of a stage.

The run took 2 hours 55 minutes from an empty build folder to the top's GDS
at 7 threads, beside other builds. Of that, 1 hour 55 minutes went to the
partition's GDS. A second build of the same commit, beside it, gave the same
partition and top databases byte for byte, with only the time stamps of SPEF
and GDS different.

The release commit itself rebuilds (run rebuild-1). ``make signoff
THREADS=7`` in a fresh clone of commit 71d5ddc, from an empty build folder
and alone on the machine, passed every step in 3 hours 42 minutes, both
sign-off steps included: SIGNOFF PASS at the partition (31 groups) and at
the top (32 groups), with the rebuilt, record and levels checks reading the
committed views and figures. Its databases, netlists and DEFs equal
route-22's and top-route-12's byte for byte, its hand-off agrees with the
committed manifest in all 32 files, and ``signoff run --release`` passes
on it at both levels.

These notes start from the trial netlist. That is the first full-size netlist
with its specification, reference model, RTL, benches and constraints. Run
synth-1 synthesized it at 128 and at 64 buckets, and 64 were kept. It was
placed in runs place-1 to place-4 (place-1 at 128 buckets), the last of them
on the RTL of commit 4b62ec7. The top was placed once
on estimate views of the partition (run top-place-1). No clock tree, routing or
full sign-off run existed at that point.

Changes from the trial netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

RTL and memory rebank
^^^^^^^^^^^^^^^^^^^^^

The rebank is the same as in the trial netlist. Each former 512x64 tile buffer
is two 256x64 banks selected by the low bit of the word address, which gives
twenty macros in the block. ``make check-memories`` fails on any netlist that
instances the withdrawn shape, and it passes on the run of record. Added since
the trial netlist are the Sardine-BIN rebank note with the macro origins and
``make check-rebank``, which compares those origins with a final DEF.
Route-20's DEF matches the note. The replay latency stays at 4 cycles against
the limit of 6.

The RTL was frozen twice after the trial netlist.

- First freeze, commit 6ca8711. Each partition counts its own eight return
  credits and sends a read header only when it holds one for every beat, a
  replay chunk enters the packer only while its read queue has room, and
  replay reads are two beats. Over 262,144 cycles the top bench's sustained
  rate went from 0.73 to 1.53 events a cycle (run record bench-1). The
  four-state simulation found ``mo_header`` unknown after reset, and it is now
  reset.
- Second freeze, commit c10b070. The MLP's offset product is split into two
  registered partial products, and stage 9 forms the point in one three-input
  add. The latency stays nine cycles and the outputs are unchanged to the bit.
  The unit's longest register-to-register path at the slow corner without
  wires fell from 5.47 to 4.95 ns. Unsplit, this product had been the
  partition's worst routed path in route-5, at -1.772 ns. The trailer word
  "coincidences dropped outside a frame" now reports the drops since the
  previous start, where it read 0 in every trailer before. The reference model
  and both benches check it (the Sardine-BIN specification, sections "Normal
  operation" and "Frame start and drain").

Route-17, the first clean build of the second freeze, met setup (+0.024 ns) and
hold (+0.040 ns) at sign-off. At release 1.0 a partition synthesizes to 36,587
cells (29,740 logic cells) and the top's own logic to 18,212 cells (16,943
logic cells), against the planned 17,000 and 12,000.

Constraints
^^^^^^^^^^^

The SDC files of both levels have not changed since the trial netlist. Clocks,
uncertainties and port budgets are those of the Sardine-BIN specification,
section "Clocking", and of the Sardine-BIN hand-off notes. The changes are in
how the flow and sign-off read the design.

- Sign-off's crossing and constant-output entries name the flops that
  synthesis keeps. At the top the partitions' reset pins count as crossings
  of their own, because each partition checks its own synchronizers.
  Top-route-1 failed the crossings group on those pins, and the group passed
  on the same database with the entry.
- Flow timing reads extracted parasitics at sign-off's corner capacitance
  (12% up at slow, 12% down at fast). Route-2 read -1.404 ns in the flow and
  -2.127 ns at sign-off, and with the scaling the flow read -2.127 ns too (run
  record route-3).
- The slow corner's global-route estimate takes 20% more capacitance, because
  nets over 80 fF extracted about 1.21 times their estimate. The first
  extraction went from 1.45 ns below the global-route figure in route-17 to
  0.12 ns above it in route-18. In route-20 and route-22 it was 0.16 ns below.
- The tree stage repairs hold to the SDC's 0.05 ns uncertainty with no margin
  of its own. In cts-1 the stage's functional hold cells fell from 339 to
  178.
- The sign-off limits hold the die-area goals of the outlines at RTL freeze,
  1.91 mm2 for the partition and 9.4 mm2 for the top.

Floorplan
^^^^^^^^^

- The pin channels of the bank pairs grew from 60 um to about 128 um. Rows in
  a channel are kept only in an eight-row strip along each pin edge, and each
  macro is moved so that its pin edge lies 1.0 um into its global-route cell.
  In groute-1 the global-route overflow at placement was 3,214 on place-4's
  floorplan, and 1,131 at placement and 1,870 after the tree on the kept one.
- During global placement each pin channel is a fence for the cells that
  serve its macros, and the select, forwarding and add cone (1,029 cells) is
  fenced in a 60 x 589 um strip west of the stack. Nets with pins on two sides
  of a macro fell from 2,175 to 190, and the global-route overflow from 1,931
  in route-1 to 0 in route-2.
- The partition's die was fixed at the first freeze as 1,375.20 x 1,379.70 um.
  The second freeze placed at 54.0% in that core, so the core gained two rows,
  which gives a die of 1,375.20 x 1,387.26 um (1.9078 mm2). Route-20 placed at
  53.7%.
- Placement gives every port its own buffer at both levels.
- At the top the link ports are placed level with the partitions' link pins,
  each link's delay cells are placed level with its port, and TopMetal1 over
  the partitions is derated by 0.5. The top's global-route overflow went from
  22,394 to 0 in top-groute-1.
- The top's column holds its netlist's cell area plus 15% at 58%. Top-route-5's
  column had placed at 60.1%, and top-route-10's placed at 58.0%. The die is
  3,252.00 x 2,887.92 um (9.3915 mm2), against 3,234 x 2,873 um in top-place-1.
- The top's global route keeps signal wires on TopMetal2 5 um from straps
  wider than 2.5 um. Top-route-4's drc found 20 TM2.bR markers, and
  top-route-7's drc found none.

Clock tree
^^^^^^^^^^

- The partition's tree is built without the macros' insertion delay. With it,
  ten delay buffers stood ahead of each bank clock pin, every bank input
  became a hold path, and overflow after the tree rose to 7,558. Without it,
  overflow was 3,946 (run record groute-1).
- Port registers more than 0.3 ns ahead of their clock's mean arrival get a
  buffer ahead of them. In route-1, 241 of 454 core_clk port registers were
  more than 0.5 ns from the mean.
- Branches and leaves are ``sg13g2_buf_8`` instead of ``sg13g2_buf_16``. In
  cts-1 the tree went from 94,485 to 67,704 um2 and utilization after the tree
  stage from 61.5% to 59.3%.
- Registers more than 300 um from their clock driver get a leaf buffer of
  their own, fed from ahead of the leaf (commit 8c20422). In route-19 the
  ``cfg_req`` output registers ended 0.687 ns after core_clk's mean against a
  bound of 0.5 ns and failed the clocks group. In route-22 the worst port
  register is 0.434 ns from the mean (0.342 ns in route-20) and the worst
  clock pin has 107 ps of slew at typical. The tree stage adds 6.0 points of utilization (53.7% to
  59.7%).
- At the top, each row of partitions is clocked from one buffer beside the
  nearer partition, and the far leaf crosses the near partition on TopMetal2.
  The core_clk pin latencies at fast went from 0.586 to 1.819 ns in
  top-route-2 to 0.577 to 0.774 ns in top-route-3. A core_clk delay line ahead
  of the top's own tree is set in a stage of its own on a global route, and
  it settled at 7 buffers in top-route-10 and top-route-12.
- ``make check-top-clock`` failed at fast in top-route-1 with an insertion
  delay of 2.618 ns against 1.80 ns. Top-route-12 passes with 1.369 ns and a
  skew of 0.083 ns to the partitions' bus registers (bound 0.30 ns).
- The ECO gives a clock pin over 0.175 ns of slew at slow a buffer of its own.
  Top-route-6 had two clock pins at 171 ps at typical against the limit of
  150 ps. The worst was 120.7 ps in top-route-7 and 98 ps in top-route-12.

Routing and ECO
^^^^^^^^^^^^^^^

- Global routing repairs on global-route parasitics in a stage of its own,
  and the route stage routes again from the repaired placement. Route-1's
  detailed route stopped after six passes with 1,913 violations and 104
  antenna nets, and route-2's ended with 0 violations and 0 antenna nets.
- Both levels repair antennas to 10% under the kit's ratio before and after
  detailed routing, in up to five rounds. The route stage of route-22 and of
  top-route-12 ended with 0 router violations and 0 antenna nets.
- The ECO stage (``make eco``, ``make top-eco``) repairs on extracted
  parasitics, one OpenROAD session a round, and stops when a round finds
  nothing to repair. Its steps were added run by run. Useful skew came in
  route-6, the ban on ``sg13g2_buf_1`` in route-8, placement estimates for new
  nets in route-9, sizing of drivers over a limit in route-10, setup repair by
  sizing and pin swaps alone in route-13, removal of delay cells from late port
  registers in route-15 and buffering of slow stages on failing paths in
  route-16.
- A round routes again only the nets that it changes, and it holds the clock
  tree's spacing rules off every other net. A reroute-only round on route-16's
  database went from 1,892 nets routed again to none and from 20.9 to 10.5
  minutes (run record eco-1).
- A round leaves a clock leaf alone once it has been buffered (commit
  148864c). Route-17's rounds buffered the same two leaves again and again and
  did not end. A late port register starts a round only when an ECO delay cell
  is ahead of its clock pin (commit 83a3c29), so the ``cfg_req`` registers of
  route-19, which no round could mend, no longer start one.

The first signed-off partition, route-16, came from route-2's routed database
through eleven ECO rounds, each started by hand on the last kept round's
database. The first of them (route-4) read -1.939 ns and route-16 read
+0.044 ns. Route-22's ECO stage needed three rounds and a fourth that found
nothing, and took setup from -0.990 ns at the first extraction to +0.108 ns in
the flow. At the top, top-route-6 took two rounds from -0.823 to +0.185 ns and
top-route-7 one more, while top-route-12 read +0.450 ns once extracted and
needed no round.

Scan
^^^^

- Chains are stitched by location, one per clock domain in each partition and
  one for the top's own registers, and no chain ends on a port register. In
  route-2's first build chain 0 ended on the flop that drives ``xo_dest[0]``,
  the written netlist looped through a hold cell, and every bit of chain 0
  read unknown in the scan shift simulation.
- The port-register search of the tree stage follows scan data pins from
  ``scan_in``, so it reaches the first register of the det_clk chain. In cts-1
  that register went from 0.927 ns to 0.314 ns ahead of the mean.
- The scan shift simulation first passed at the partition on route-14 and at
  the top on top-route-6. On the run of record it passes through both
  partition chains (5,790 and 793 flops) and all nine top chains with no
  mismatch and no unknown.
- The top's scan step of route-20's run failed once. With no ECO round
  needed, the ECO stage's database kept an older time stamp than the routed
  one, so the simulation's make and the clock check's make both ran the stage
  again and wrote one SPEF. Commit 0a4a4bb touches the stage's target after
  its rounds. The time stamp was set to match in that build and the simulation
  passed when run again (run record top-route-10).

Sign-off
^^^^^^^^

- ``make signoff`` takes a fresh clone from synthesis to GDS at both levels,
  ECO included, then runs sign-off and the project's checks with independent
  steps side by side and records each step's time.
- The GDS stream reads the SRAM LEFs by absolute path. In top-route-1 the
  mirrored SRAMs lay one macro height low, and LVS found 75,468 faults at the
  partition's edge.
- The ECO stage writes its database before it extracts, because extraction
  drops the router's patches. Route-2's first build showed 31,294 Metal2
  minimum-area markers in drc.
- The top's drc runs the extra rules in tiles under 2 GB each. On top-route-4
  the flat deck grew to 28.5 GB and did not finish. On top-route-7, drc passed
  862 rules with 0 markers.
- Flat timing of the whole block failed in top-route-1, where 129 drivers at
  the partition pins were only partly annotated. It has passed in every mode
  and corner since top-route-6.
- The partition went from SIGNOFF FAIL (route-1) through SIGNOFF OPEN
  (route-4, route-8 and route-14) to SIGNOFF PASS (route-16). At the second
  freeze route-17 and route-19 failed the clocks group on the ``cfg_req``
  registers, and route-20 passes.
- The tree stage sorted its port registers by their database handles, whose
  strings are addresses, so the port-skew buffers were numbered differently
  in every run and the router then went its own way. A rebuild of route-20
  (route-21) passed every sign-off group but rebuilt, whose Liberty views
  differed by more than 1%. Commit 2584738 sorts by name, and two builds of
  it gave the same partition databases byte for byte.

Figures by run
~~~~~~~~~~~~~~

Setup is the worst slack at the slow corner in the functional mode and hold the
worst at the fast corner. Trial figures use placement parasitics, so they are
estimates.

.. list-table::
   :header-rows: 1

   * - Step
     - Run
     - Setup (ns)
     - Hold (ns)
     - Area and utilization
     - Router violations
     - Sign-off
   * - trial netlist
     - place-4
     - -0.310 (placed)
     - not run
     - 698,754 um2, 53.1%
     - not run
     - not run
   * - trial netlist
     - top-place-1
     - -0.107 (placed, on place-2's views)
     - not run
     - column 598,489 um2, 59.7%
     - not run
     - not run
   * - first pass to GDS
     - route-1
     - -16.343 (flow, extracted)
     - -1.086
     - 799,025 um2, 53.2% placed, 60.7% after the tree
     - 1,913, with 104 antenna nets
     - SIGNOFF FAIL
   * - first pass to GDS
     - top-route-1
     - -3.526 (sign-off), -3.446 (flow)
     - -0.106 (sign-off), -0.097 (flow)
     - column 59.7% placed, 71.7% final
     - 0, with 1 antenna net
     - SIGNOFF FAIL, drc not run
   * - first sign-off
     - route-16
     - +0.044
     - +0.051
     - 821,970 um2, 62.5%
     - 0, with 0 antenna nets
     - SIGNOFF PASS, 29 checks
   * - first sign-off
     - top-route-7
     - +0.184
     - +0.053
     - not recorded
     - 0, with 0 antenna nets
     - SIGNOFF PASS, 30 checks
   * - second freeze, not reproducible
     - route-20
     - +0.035
     - +0.050
     - 801,758 um2, 53.7% placed, 60.5% final
     - 0, with 0 antenna nets
     - SIGNOFF PASS, 29 groups
   * - second freeze, not reproducible
     - top-route-10
     - +0.433
     - +0.038
     - 793,443 um2, column 58.0% placed
     - 0, with 0 antenna nets
     - SIGNOFF PASS, 30 groups
   * - release 1.0
     - route-22
     - +0.108
     - +0.050
     - 803,440 um2, 53.7% placed, 60.6% final
     - 0, with 0 antenna nets
     - SIGNOFF PASS with ``--release``, 31 groups
   * - release 1.0
     - top-route-12
     - +0.450
     - +0.044
     - 793,285 um2, column 58.0% placed
     - 0, with 0 antenna nets
     - SIGNOFF PASS with ``--release``, 32 groups

Setup and hold in the first-sign-off and release rows are sign-off figures,
with the partitions timed at the top through their Liberty models. The two signed-off pairs
compare as follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-16 / top-route-7
     - route-22 / top-route-12
   * - partition die
     - 1.8974 mm2
     - 1.9078 mm2
   * - power at the workload, typical
     - 28.97 mW / 149.9 mW
     - 25.16 mW / 134.3 mW
   * - static IR drop
     - 0.095% / 0.142%
     - 0.106% / 0.146%
   * - clock-pin slew, typical
     - 130.6 ps / 120.7 ps
     - 107 ps / 98 ps
   * - core_clk port registers from the mean, slow (partition)
     - 0.344 ns
     - 0.434 ns
   * - flat timing, core_clk setup / det_clk setup / core_clk hold
     - +0.045 / +0.657 / +0.051 ns
     - +0.108 / +1.039 / +0.044 ns
   * - top clock, skew to bus registers / insertion delay at fast
     - 0.290 / 1.774 ns
     - 0.083 / 1.369 ns
   * - partition mutants caught
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20

Known weaknesses and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The planned sizes were corrected to the synthesized counts at 64 buckets
(Sardine-BIN specification, "Size and outline"); the function was neither
cut nor padded.

Weaknesses found and not yet mended:

- The link FIFO's unit bench passes resets shorter than the specified 80 ns,
  because simulation has no metastability. The minimum rests on the
  synchronizer count.
- The top smoke test fails its back-to-back drain and start case against its
  behavioural partition. The real partition passes the same case in the
  partition bench (``test=config``).
- Five partition mutants survive without a test, because none can be caught at
  the ports under legal traffic. One of them (``buf_pop`` inverted for
  ``buf1_data``) is not equivalent, but it needs a read word that the
  partition did not ask for, and the return buffer's branches are never taken
  in the bench. At the top four survivors were argued equivalent.
- The early-replay candidate stays fixed from its last full scan until it is
  taken, so under traffic the bucket replayed early may no longer be the
  fullest. Release 1.1 mends this.
- ECO rounds end on small repairs, and each costs an incremental route. The
  ECO's thresholds (3% of a limit, 0.8 ns of slew on a failing path, 0.175 ns
  of clock slew at slow) come from the figures of route-14 and top-route-6 and
  are not derived from the specification.
- The ECO stage repairs antennas on the nets that it routes again only to the
  kit's ratio, without the route stage's 10% margin.
- The ECO's detailed route takes the clock tree's double-spacing rule off
  every net that the round does not change. The router had read back spacing
  violations between those nets and the rails on a database that passed
  sign-off's drc (run record eco-1).
- The ECO removes its delay cells from late port registers before the
  incremental global route starts, to avoid GRT-0703. The clock net keeps its
  old guides for the detailed router.
- Chains are stitched by location and hop between gated and free clock
  branches, which is where most of the tree stage's hold cells go (run record
  cts-1). Stitching by clock branch has not been tried.
- Global-route estimates of long nets stay below their extraction, so the slow
  corner's estimate takes 20% on top of sign-off's 12%. Shorter nets are then
  estimated high.
- The top's global routes are resistance-aware, because the plain router sent
  far clock leaves round a partition. That route overflows in more cells and
  runs about twice as long.
- A stricter copy of the kit's antenna deck, run once on top-route-7's GDS,
  marked five gates at cumulative ratios of 200.1 to 203.8 against 200. Both
  levels now repair antennas to 10% under the ratio, and the kit's rules
  through ``signoff run`` judge. The stricter deck was not run on the
  databases of record.
- Density and fill are left to chip assembly, and the antenna check does not
  see a net across the partition boundary with both levels' metal counted
  (the Sardine-BIN hand-off notes, sections "Fill and density" and "Antennas
  at the partition inputs").
- The flow scripts of the two levels still repeat each other in places, and
  the top's hand-off views repeat the partition views' Liberty clean-up.
  Sharing it would change an input of the partition views and rebuild the top.
