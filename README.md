# Sardine-BIN

Sardine-BIN is the histo-image binner of a long-axial TOF-PET acquisition chip.
Four 96-bit event links, one per axial detector segment, bring coincidences in
on a 100 MHz detector clock. Each of four hardened partitions (`bin_partition`)
computes the most-likely point of its link's events at one per cycle and sends
32-bit voxel records through the top's 4x4 crossbar to the partition that owns
that axial quarter of the image. The owner packs records into buckets, one per
tile, and the top (`sardine_bin`) writes them to DDR2 over one 128-bit memory
controller port at 115 MHz. Each bucket is later replayed into a tile buffer of
16-bit saturating counts and the tile is written back. The design is in IHP
SG13G2 on the memory release without the single-port 512x64: each former 512x64
tile buffer is two 256x64 banks, so every partition holds four 256x64 and one
two-port 512x32, twenty macros in all.

![Routed partition](runs/partition_route.png)

The picture is the routed `bin_partition` of run `route-22` in `runs/`: the
four 256x64 banks in two facing pairs and the two-port 512x32 below them at
the east edge, with the logic west and north of them. The routed top level of
run `top-route-12` is in `runs/top_route.png`. Release 1.2's layout
(route-25, top-route-14) keeps both floorplans; its pictures were not
drawn again.

## Release 1.2

Release 1.2 is release 1.1's function with two mends to the RTL, laid out
again from synthesis at both levels.

- The top trailer is the frame's last command. `config_regs` now leaves
  its done wait only when the memory scheduler has also held no command
  for eight cycles, so the top trailer can no longer be granted ahead of a
  partition's last trailer beats (Sardine-BIN specification, "Frame start
  and drain").
- A new `REPLAY_THRESHOLD` takes effect for every bucket. When the
  threshold changes, `bucket_packer` compares every bucket's line count
  with it in the pipeline slots that records leave free and queues each
  bucket at or above it, whatever `REPLAY_CONTROL` is (specification,
  "Bucket rings and the threshold").

ECO eco1's change (early replay only on a bucket that is still the
fullest) is part of the sources, with its bench run and model, so this
layout holds it without an ECO. The top bench has `test=trailer_order`,
which fails on release 1.1's RTL with the top trailer ahead of partition
beat 3 in 11 of 80 frames, and the partition bench has
`test=early+threshold_lower`, which fails on release 1.1's RTL with 15
errors; both pass on release 1.2's. No port, pin or outline of either
level changes, and neither LEF view changes.

The layout of record is route-25 (partition) and top-route-14 (top):
`make signoff THREADS=10` in a fresh clone of commit ffb30f4 with an empty
build folder, the top's global-route script of commit 1b552f4 pulled in
before the top's stages began, and the top's new line stage of commits
964842c and 3b033a8 run by `make` on the stopped run's ECO database
(`runs/route-25.rst`, `runs/top-route-14.rst`). Its views are in `views/`
and the manifest of its whole hand-off (`make handoff HANDOFF_RUN=route-25`
at commit 8eb47b0, once the top's timing groups were sorted) is
`views/MANIFEST.tsv`; release 1.0's views and
manifest are at commit 71d5ddc, release 1.1's at commit 3edabb9.

- Partition: SIGNOFF PASS with `--record` (30 groups). Setup +0.101 ns,
  hold +0.051 ns, 0 router violations, 0 antenna nets. Its worst core_clk
  port register is 0.499 ns after the clock's mean at slow, 1 ps inside
  the bound (see Open).
- Top: SIGNOFF OPEN with `--record` (30 groups passed; open: goals), on
  the one row of `signoff/pending`, the sustained-rate goal, which the
  peaked workload and the owners-in-turn workload with tiles in turn by
  each link both miss (below). Setup +0.700 ns, hold +0.052 ns, 0 router
  violations, 0 antenna nets, port registers 0.173 ns from the mean.
- Project checks on the final databases: flat timing in both modes at
  both corners (core_clk setup +0.164 ns, det_clk +0.994 ns, hold
  +0.052 ns at fast), `make check-top-clock` (insertion delay
  1.710 ns, worst skew to a partition's bus registers 0.115 ns, at fast),
  both floorplan checks, `check-memories`, the partition's scan shift
  through both chains, and the top's scan shift through all nine chains
  (13,712 shift cycles, 39 minutes).
- `signoff run --release` on route-25 at commit 33e6e41 gives SIGNOFF
  PASS at the partition (31 groups). At the top it cannot pass while the
  sustained-rate goal is open, and was not run.
- Rebuild-4, `make signoff THREADS=10` in a fresh clone of commit 7afe5b9
  (no stage input changed since the run of record), gave both levels'
  databases, netlists and DEFs byte for byte, SIGNOFF PASS at the
  partition and every project check passing (`runs/rebuild-4.rst`). At
  the top its sign-off failed rebuilt, on the order of two timing groups
  in the typical model, and record, on the new bench figure that the
  commit's `runs/signoff.csv` did not hold yet. Since commit 8eb47b0 the
  top's models sort their timing groups; the rebuild's hand-off then
  matches the manifest in all 32 files, and the top's sign-off at commit
  390ce6f gives SIGNOFF OPEN (30 passed; open: goals), as the run of
  record does.
- Rebuild-5, `make signoff THREADS=10` in a fresh clone of commit b7f66d8
  with no build folder, ran all 38 steps: 37 passed and the top's
  sign-off is open on the listed goal (SIGNOFF OPEN, 30 passed), with
  SIGNOFF PASS at the partition, every figure equal to the run of
  record's, and a hand-off equal to `views/MANIFEST.tsv` in all 32 files
  (`runs/rebuild-5.rst`). It took 6 hours 23 minutes.
- CI passed 15 of 15 steps at commit 56530aa (fresh clone, empty HOME).

Three flow faults that the first layout of these sources met (route-23,
top-route-13, route-24) are mended in the flow, and one found in this run:

- The ECO's clock-leaf step had put a buffer ahead of the packet
  splitter's clock gate, moving its 52 registers 0.246 ns later; it leaves
  clock gates alone now.
- The tree stage fed far-register leaf buffers from their own leaf's
  source, which could stand 400 um away; it now feeds each from the
  nearest net at the same depth below the same root.
- The top's global-route antenna repair failed with the router's
  congestion error after 2 hours 22 minutes, with diodes that did not mend
  the violations they were placed for; it adds jumpers only now, allows
  the route's overflow, and leaves diodes to the route stage.
- The top's core_clk delay line was set on global-route parasitics and
  came out 0.22 ns long once extracted, over both bounds of `make
  check-top-clock`; the new stage `top-line-eco` measures it again on the
  routed database and removes the surplus stages (5 of 13 here).

### Sustained rate

The top bench measures the sustained rate on four workloads, all four
links saturated, each owner's records on two tiles taken in turn
(specification, "Sustained-rate workloads"). The figures come from the
bench group of top-route-14's sign-off with `--record` at commit 7afe5b9
(RTL simulation, so the same on any layout of this RTL).

| Workload | Events a cycle |
|---|---|
| even axial share, owners drawn at random, `REPLAY_THRESHOLD` 4,096 | 1.5308 |
| even axial share, link k sends its event i to owner (i + k) mod 4, tiles in turn over all events of an owner | 1.5362 |
| even axial share, link k sends its event i to owner (i + k) mod 4, tiles in turn by each link for its own events | 1.3188 (missed) |
| peaked axial share 1/8, 3/8, 3/8, 1/8, `REPLAY_THRESHOLD` 8,188 | 0.8445 (missed) |

The specification's bar is 1.45 events a cycle on the lowest of them
(`bench_min_sustained_events_per_cycle`), and two workloads miss it; both
are listed in `signoff/pending`, so the top's sign-off is open on that
goal.

The peaked workload misses by far. A centre partition's two buckets fill
together, both rings are full when the first is replayed, and the second
full ring then holds the crossbar input, so every link waits behind it. No
threshold helps: the same run gives 1.02 to 1.06 events a cycle at
thresholds of 256 to 6,000.

With owners in turn the rate depends on the order of each owner's tiles.
Taken in turn over all events of an owner, the four rings fill and are
replayed nearly in step (all four full in 24% of the window) and the port
is as busy as in the even run. Taken in turn by each link, the four
partitions get the same record order and run in lockstep: all four rings
are full together in 44% of the window, the port carries 0.728 beats a
cycle against 0.838, and the rate falls to 1.3188. Why lockstep lowers
the partitions' reads while no ring is full was not traced (Open, below). The rate
also falls with the controller's read latency: with reads returned up
to 90 cycles after the command the first owners-in-turn workload reaches
1.21.

## Release 1.1

Release 1.1 is commit 3edabb9: release 1.0 with functional ECO eco1 made
on release 1.0's final partition database (`doc/eco1.rst`). Its figures
come from run eco1-2 (`runs/eco1-2.rst`): SIGNOFF PASS and `signoff run
--release` at both levels, with the views in `views/eco1`. A build of
commit 3edabb9 from a fresh clone (release 1.0, then the ECO from its
databases) was not run; run rebuild-3 rebuilt release 1.0 from release
1.1's inputs and compared 32 of 32 hand-off files equal
(`runs/rebuild-3.rst`).

Release 1.2's sources hold the ECO's change and cannot rebuild release
1.0's database, which the ECO patches. The ECO's files in this tree are
its patches (`eco/eco1/rtl.patch`, `bench.patch`, `model.patch`), its make
rules (`eco/eco1.mk`, `eco/eco1_top.mk`), its scripts
(`flow/scripts/eco_plan.py`, `eco_except.py`, `eco_patch.tcl`,
`eco_route.tcl`, `eco_route_pass.tcl`, `eco_close.tcl`) and its probe
(`tests/units/partition/early_probe.sh`, `early_probe.sv`). No include of
the Makefile, no step of `make signoff` and no CI step reads them; they run
at commit 3edabb9, whose Makefile includes the make rules and whose `make
signoff` builds release 1.0 and then the ECO. The ECO's sign-off
configurations (`bin_partition_eco1`, `sardine_bin_eco1`), designs, views
and recorded figures are at that commit. At this commit `make signoff` and
`runs/signoff.csv` cover release 1.2's `bin_partition` and `sardine_bin`.

Two weaknesses of the ECO's flow stand as found:

- The ECO's route holds every other net as special wires, and the router
  then takes those wires and the cells' pins as fixed and checks neither
  against the other. The ECO's script sets free each held net whose
  Metal1 runs over a new cell or diode (`eco_cover_nets`); a conflict of
  another kind between a held wire and a new cell would reach sign-off's
  routing and LVS checks without the router seeing it. The router also
  keeps its pin access for a whole session, so each pass that frees held
  nets is a session of its own; these are the router's traits as found in
  eco1-2's trials, not documented behaviour.
- The ECO's plan finds the changed registers by simulating both
  syntheses on 16,384 biased random vectors and takes 13 nets of the
  database by their values on those vectors. A difference that no vector
  shows would leave a register unpatched or a net wrongly taken; the
  patch's own netlist check uses the same vectors, and only sign-off's
  equivalence check proves the result.

| Figure | Release 1.0 | Release 1.1 (eco1-2) |
|---|---|---|
| Cells added, removed; nets rerouted (sign-off's frozen check, plan's bounds 227, 194, 188) | | 23 (22 gates, 1 scan flop), 7; 90 nets, plus 5 antenna diodes |
| Partition setup at slow, hold at fast (sign-off) | +0.10828 ns, +0.04956 ns | +0.10815 ns, +0.04950 ns |
| Partition port skew, clock-pin slew at typical, IR drop, power | 0.434 ns, 107 ps, 0.106%, 25.155 mW | 0.434 ns, 107 ps, 0.103%, 25.147 mW |
| Flat timing: core_clk setup, det_clk setup, hold | +0.108, +1.039, +0.044 ns | +0.108, +1.121, +0.044 ns |
| Top setup at slow, hold at fast, power (sign-off, partitions by their models) | +0.4505 ns, +0.044 ns, 134.26 mW | +0.4505 ns, +0.044 ns, 134.17 mW |
| Replay latency (limit 6 cycles) | 4 cycles | 4 cycles |
| Sustained rate, even workload (limit 1.45 events a cycle) | 1.5304 | 1.5308 |

## Release 1.0

Release 1.0 is commit 71d5ddc. It holds the RTL of the second freeze
(commit c10b070), its testbenches and reference model, the constraints of
both modes, the flow from synthesis to GDS with its ECO stage, the sign-off
configurations, the documents in `doc/`, and the LEF and Liberty views of
both levels in `views/` with the manifest of their whole hand-off. GDS,
netlists, SPEF, DEF and SDC are rebuilt from it by `make signoff` and
`make handoff` (`doc/handoff.rst`). What changed since the trial netlist is
in `doc/release-notes.rst`.

The databases of release are route-22 (partition) and top-route-12 (top):
`make signoff THREADS=7` in a fresh clone of commit 2584738 with an empty
build folder, every stage from synthesis to GDS made by `make` alone
(`runs/route-22.rst`, `runs/top-route-12.rst`). Commit 71d5ddc differs
from commit 2584738 only in views, recorded figures, run records and
documents, none of them an input of a stage. The run's own sign-off steps
failed only the checks that compared it with the previous run's views and
figures (rebuilt and record, and at the top levels, which reads the
partition's verdict). Sign-off with `--record` on the same databases wrote
this run's figures, and `signoff run --release` then gave SIGNOFF PASS at
both levels (`runs/release-1.rst`).

A second fresh clone of commit 2584738, built from an empty folder beside
the first, gave the same partition databases byte for byte from synthesis
to the final netlist, DEF and database, and differed only in the time
stamps of SPEF and GDS. Its top, built on those partition views, matched
top-route-12 in the same way, GDS and SPEF included.

The release commit itself rebuilds (`runs/rebuild-1.rst`). `make signoff
THREADS=7` in a fresh clone of commit 71d5ddc, from an empty build folder
and alone on the machine, passed all 35 steps in 3 hours 42 minutes:
SIGNOFF PASS at the partition (31 groups) and the top (32 groups), with
the rebuilt, record and levels checks reading the committed views and
figures, and every project check. Its databases, netlists and DEFs equal
route-22's and top-route-12's byte for byte, its hand-off agrees with
`views/MANIFEST.tsv` in all 32 files (`make handoff-compare`), and
`signoff run --release` passes on it at both levels. Every figure below
is the same in that run.

The previous run of record, route-20 and top-route-10 (commit 8c20422),
passed sign-off and the release bars too, but a rebuild of it (route-21)
did not reproduce its Liberty views: the tree stage numbered its port-skew
buffers in an order that changed from run to run (`runs/route-21.rst`).
Commit 2584738 fixed the order.

## Targets and results

The RTL was frozen at commit 6ca8711 and again at commit c10b070, which
splits the MLP's offset product over stages 8 and 9 and makes the trailer
report the coincidences dropped outside a frame before each start
(specification, "Normal operation" and "Frame start and drain"); release
1.2 then mends two faults (above). The figures below are release 1.2's,
from route-25 and top-route-14 and their sign-off runs with `--record`
(`runs/signoff.csv`); release 1.0's figures are given beside them where a
target compares them.

| Target | Required | Measured | Source |
|---|---|---|---|
| Withdrawn 512x64 instanced by no netlist | none | none (`make check-memories`) | route-25 run, CI |
| Replay latency, record to written count | at most 6 cycles | 4 cycles | partition bench `test=latency`, route-25 sign-off |
| Sustained rate, all links saturated, lowest of four workloads | about 1.5 events a cycle (sign-off bound 1.45 on the lowest) | missed: 0.8445 on a peaked axial share and 1.3188 with owners in turn and each link taking its tiles in turn; 1.5308 even, 1.5362 with owners in turn and tiles in turn over all events of an owner (release 1.0: 1.5304, even) | top bench `test=workload`, four runs; both misses listed in `signoff/pending` |
| Core clock 8.695 ns, slow corner, setup | WNS >= 0 | partition +0.101 ns, top +0.700 ns with the partitions by their models, flat +0.164 ns | sign-off, `make flat-timing` |
| Detector clock 10 ns, slow corner, setup | WNS >= 0 | met at both levels, flat +0.994 ns | sign-off, `make flat-timing` |
| Hold, fast corner | WNS >= 0 | partition +0.051 ns, top +0.052 ns, flat +0.052 ns, both modes | sign-off, `make flat-timing` |
| Partition routing | no overflow, no violation | global-route overflow 0; 0 router violations, 0 antenna nets after the route stage and after the ECO; sign-off's drc and antenna pass | `runs/route-25.rst` |
| Top routing | no overflow, no violation | 8 overflowing global-route cells (limit 24); 0 router violations, 0 antenna nets; sign-off's drc passes | `runs/top-route-14.rst` |
| Partition utilization | 53% | 53.8% placed, 59.8% after the tree stage, 60.6% final | `make check-floorplan`, `runs/route-25.rst` |
| Top-logic utilization | 58% | 57.9% placed in the column | `make check-top-floorplan` |
| Die area (goals) | partition at most 1.91 mm2, top at most 9.4 mm2 | 1.9078 mm2 (1,375.20 x 1,387.26 um), 9.3915 mm2 (3,252.00 x 2,887.92 um) | sign-off goals |
| Partition size | about 17,000 cells, corrected to the counts at 64 buckets | 29,875 logic cells, 36,836 in all, at 64 buckets | synthesis |
| Top size, own cells | about 12,000 cells, corrected likewise | 16,911 logic cells, 18,139 in all | synthesis |
| Channels between partitions | at most 40 um | 39.84 um at most | top floorplan check |
| Keep-out, south-east | 250 x 250 um | 250 x 250 um, no cells | top floorplan check |
| Top clock: skew to bus registers, insertion delay (fast) | 0.30 ns, 1.80 ns | 0.115 ns, 1.710 ns (release 1.0: 0.083 ns, 1.369 ns) | `make check-top-clock` |
| Port registers near the mean clock arrival | 0.5 ns | partition 0.499 ns (slow, core_clk; release 1.0: 0.434 ns), top 0.173 ns | sign-off's clocks group |
| Clock-pin slew, typical | 150 ps | partition 104 ps, top 92 ps | sign-off's clocks group |
| Coverage, lines and branches | 90% | partition 97.1% / 96.7%, top 97.5% / 96.8% | sign-off, CI |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30 and 19 of 20 (partition), 26 of 30 and 20 of 20 (top) | sign-off, CI |
| Static IR drop | 2% partition, 1% top | partition 0.090%, top 0.138% | sign-off |
| Power at the workload, typical | none set | partition 24.20 mW, top 130.7 mW (release 1.0: 25.16 and 134.3 mW) | sign-off |
| Sign-off | SIGNOFF PASS at both levels | release 1.0 and 1.1: SIGNOFF PASS at both levels with `--release`; release 1.2: SIGNOFF PASS at the partition, SIGNOFF OPEN at the top on the listed sustained-rate goal only | `runs/release-1.rst`, `runs/rebuild-1.rst`, `runs/eco1-2.rst`, `runs/route-25.rst`, `runs/top-route-14.rst` |

## What is closed and what is open

Closed:

- The memory set-up builds the SRAM views from the kit without the 512x64,
  and `make check-memories` fails on any netlist that instances it. The
  rebank is described in `doc/rebank.rst`, and `make check-rebank`
  compares its macro origins with a final DEF (`make check-rebank-broken`
  moves one SRAM and must fail); route-22's DEF matches the note.
- Specification, interface, design review table, integration notes,
  hand-off notes and the rebank note are in `doc/`. The Murphi models of
  the port protocol and of the accumulator pipeline pass a full search
  (91 s and 58 s at commit 277d299) and catch their eight and five seeded
  faults. `doc/design_review.rst` gives each review case's result on the
  databases of record.
- The RTL is frozen again at commit c10b070. The MLP's offset product is
  split into two registered partial products and stage 9 forms the point
  in one three-input add; the latency stays nine cycles and the outputs
  are unchanged to the bit. The trailer word "coincidences dropped outside
  a frame" reports the drops since the previous start; the reference model
  and both benches check it.
- The outlines are fixed at the second freeze: the partition's die is
  1,375.20 x 1,387.26 um (1.908 mm2, goal 1.91 mm2), and the top's column is
  sized with 15% growth from its netlist. Both floorplan checks hold placed
  utilization within one point of target.
- `make signoff` takes a fresh clone from synthesis to sign-off at both
  levels with the project's checks, independent steps side by side, and
  records each step's time. In route-22 and top-route-12 every stage ran
  by `make` alone, and every project check passed: flat timing in both
  modes at both corners, `check-top-clock`, both floorplan checks, scan
  shift through both chains of the partition and all nine chains of the
  top (13,712 shift cycles), the four-state reset simulation and
  `check-memories`. The whole of `make signoff` took 3 hours 40 minutes,
  the top's scan simulation last, and its only failed steps were the two
  sign-off steps, on the checks that compared with the previous run.
- A build is repeatable at a fixed thread count. The tree stage had sorted
  its port registers by their database handles, whose strings are
  addresses, so a rebuild of route-20 (route-21) numbered the port-skew
  buffers differently, routed apart and failed sign-off's rebuilt check on
  the Liberty views (`runs/route-21.rst`). Commit 2584738 sorts by name,
  and a second build of it gave route-22's partition databases byte for
  byte.
- The tree stage gives registers more than 300 um from their clock driver
  a leaf buffer of their own (commit 8c20422). Route-19 showed the cause:
  the `cfg_req` output registers hung on far leaves of a gated branch,
  read up to 0.44 ns of clock slew at slow and ended 0.687 ns after
  core_clk's mean (bound 0.5 ns). Since commit ffb30f4 each such buffer is
  fed from the net at its leaf's input depth, below the same root, whose
  driver is nearest to it; before, it was always fed from its own leaf's
  source, which route-24 found 400 um away for six mo_data registers. In
  route-25 the worst clock pin reads 104 ps at typical, and the tree stage
  adds 6.0 points of utilization (53.8% to 59.8%).
- The ECO's clock-leaf step leaves clock gates on their leaf (commit
  ffb30f4). In route-23 it had put a buffer ahead of the packet splitter's
  gate, which moved all 52 registers behind it 0.246 ns later.
- The global-route antenna repairs keep the route's overflow (commit
  ffb30f4 at the partition, 1b552f4 at the top). At the top the repair
  adds jumpers only and leaves diodes to the route stage: on top-route-13's
  global routes its diodes did not mend the violations they were placed
  for, and its reroute failed with the router's congestion error after
  2 hours 22 minutes. Top-route-14's global route now takes 20 minutes and
  its route stage ends at 0 antenna nets in five rounds.
- Timing predicts sign-off. Estimates take sign-off's corner capacitance,
  and at slow 20% more. Route-22's first extraction read -0.990 ns, 0.16 ns
  below the global-route figure (-0.834 ns), as route-20's did. Route-19's
  read 0.07 ns above it, and route-17's, before the extra 20%, 1.45 ns
  below. Route-22's ECO stage needed three rounds and a fourth that found
  nothing to repair.
- The route stage reaches 0 router violations and 0 antenna nets on its
  own at both levels, with antennas repaired to 10% under the kit's ratio
  before and after detailed routing. An ECO round routes again only the
  nets it changes, a port without its own buffer stops a round with its
  name, and a round starts only for what a round can mend.
- The top's clock keeps a margin on both of its bounds, and the top closes
  timing without an ECO round: top-route-12 read setup +0.450 ns and hold
  +0.044 ns once extracted, and `make check-top-clock` passes with 217 ps
  of margin on the skew to the bus registers and 431 ps on the insertion
  delay at fast.
- `make signoff` runs from a clean checkout. It had started the memory
  set-up twice at once, from the four-state simulation and from
  synthesis, and on some machines both failed in their first second;
  the set-up now runs first and alone, under a lock, and writes a folder
  of its own (`make check-mem-parallel`, in CI). Rebuild-5 ran all 38
  steps from a fresh clone (`runs/rebuild-5.rst`).
- The whole run fitted the five hours on earlier machines. At 7 threads and nice 10, beside
  other builds, route-22 and top-route-12 took 1 hour 55 minutes from an
  empty build folder to the partition's GDS (route stage 57 minutes, ECO
  stage 47), 60 minutes more to the top's GDS, and 21 minutes for
  the top's views and sign-off, with the partition's sign-off beside the
  top's flow. Route-20's run, with less beside it, took 3 hours 2 minutes
  to the top's sign-off. The top's scan shift simulation takes about 40
  to 47 minutes beside the top's sign-off.
- `make handoff` writes both levels' views from their final databases
  with a manifest (`doc/handoff.rst`); `make handoff-compare` checks a
  rebuilt hand-off against a manifest, and its self-test runs in CI. The
  LEF and Liberty views of route-22 and top-route-12 are committed in
  `views/` with that run's manifest, and each level's sign-off compares a
  build's views with them.
- The release commit rebuilds what was signed off. Rebuild-1, `make
  signoff THREADS=7` in a fresh clone of commit 71d5ddc, reached SIGNOFF
  PASS at both levels against the committed views and figures, passed
  every project check, and gave route-22's and top-route-12's databases
  byte for byte; its hand-off matches the committed manifest. Rebuild-4
  did the same for release 1.2 (commit 7afe5b9): route-25's and
  top-route-14's databases byte for byte, every project check passing,
  and, with the top's timing groups sorted since commit 8eb47b0, a
  hand-off equal to the manifest in all 32 files.

- The planned sizes were corrected to the synthesized counts at 64
  buckets (Sardine-BIN specification, "Size and outline"): the partition
  holds 29,745 logic cells and 36,592 in all (6,583 flops, five SRAMs),
  against the first plan of about 17,000, and the top's own logic 16,943
  logic cells and 18,212 in all, against about 12,000. The function was
  neither cut nor padded to meet either count: 64 buckets give the
  64 x 64 x 128 voxel image that the specification states.

Open:

- The partition's worst core_clk port register is 0.499 ns after the
  clock's mean at slow in route-25, 1 ps inside the bound. All 33
  registers behind the mo_ outputs' clock gate read 0.44 to 0.50 ns: that
  gate's branch is deeper than the free tree, and nothing in the flow pulls
  a late port register in (the tree stage and the ECO only delay early
  ones). A rebuild that moves this branch by a picosecond or two later
  fails sign-off's clocks group. Ways out, not yet tried: hang such a gate
  one level higher in the tree, or keep the mo_ registers off the clock
  gates, which a trial of all port registers showed costs setup at the
  tree stage (-0.98 ns).
- `signoff run --release` has not been run at the top for release 1.2; it
  cannot pass while the sustained-rate goal is open.
- The partition's timing models come from the same writer as the top's,
  which orders a pin's timing groups freely. They matched in rebuild-4,
  but they are not sorted: sorting them changes a stage input of the top,
  and so the whole top flow, and was left for the next layout.
- The partition's core_clk tree reads about 0.3 ns slower at fast than
  release 1.0's (its port registers, pin included), which lengthens the top's delay line and the block's insertion delay
  (1.710 ns at fast against 1.369 ns). The cause was not traced.
- The top's global-route stage reads setup -6.173 ns in the flow's own mode
  after its repair and antenna step, where a functional-mode estimate of
  the same routes reads +0.581 ns and the routed top +0.164 ns. The path
  was not traced. Its antenna repair's diodes did not mend the violations
  on the global routes (476 diodes for 3 of 168 in a trial), so the stage
  adds jumpers only; why was not found. The route stage then places 900
  diodes in five rounds (top-route-12: four rounds from 198 violations).
- The sustained rate on a peaked axial share (0.8445 events a cycle
  against 1.45), listed in `signoff/pending` and stated in the
  specification ("Sustained-rate workloads").
- The sustained rate with owners in turn and each link taking its owner's
  two tiles in turn (1.3188 events a cycle against 1.45), listed in
  `signoff/pending` and stated in the specification. The four partitions
  run in lockstep. While no ring is full, their flushes pass the queued
  replay reads (trial probes), and the reads fall to 0.30 beats a cycle
  against 0.40 in the other order; why lockstep lowers them was not
  traced. A trial build with twelve beats of return space a partition at
  both ends reached 1.569 on it; that costs new layouts of both levels and,
  by the specification's estimate, about 30% of the top's area, and was
  not taken up.
- The owners-in-turn workload with tiles in turn over all events of an
  owner reaches 1.5362 events a cycle with reads returned 10 to 60 cycles
  after the command, but 1.21 with reads up to 90 cycles later (a trial
  run, not a sign-off run). The return space is sized for the first
  controller only.
- `make signoff` took 6 hours 23 minutes in rebuild-5 against 3 hours
  50 minutes in rebuild-4, on another machine of the same kind with the
  same thread counts; the route and ECO stages ran 1.5 to 1.8 times
  slower. The cause was not looked into.
- The partition's power at the workload moves from run to run more than
  its logic does: 25.16 mW (route-22), 22.50 mW (route-23), 24.20 mW
  (route-25), the clock's share most. Its cause was not looked into; power
  has no bar.

Weaknesses found and not yet mended:

- The link FIFO's unit bench passes resets shorter than the specified 80 ns,
  because simulation has no metastability; the minimum rests on the
  synchronizer count.
- The top smoke test in `tests/units/top` fails its back-to-back drain and
  start case against its own behavioural partition; the real partition passes
  the same case in the partition bench (`test=config`).
- Five partition mutants survive and have no test, because none can be
  caught at the ports under legal traffic. The arguments below were worked
  out cycle by cycle from the RTL; sign-off's prover left each undecided.
  `part_memory_if.v` line 497 (`buf1_load` stuck at 1) only writes the
  load flag on edges that clear `buf1_valid`, and it is read only while
  `buf1_valid` is set. Line 153 (`idle_cycles[6]` inverted) changes bit 6
  alone, and bit 8 still rises after exactly 256 quiet cycles.
  `bucket_packer.v` line 621 (`reader_left[1]` inverted) counts 2, 3, 0
  instead of 2, 1, 0, and only `reader_left != 0` is read. Line 586, in
  control (`~fill_wrap` stuck at 1), writes slot 3 of a line in the
  two-port store, which is never read, since the fourth word comes from
  `line_q`. Line 484 (`buf_pop` inverted for `buf1_data`) is not
  equivalent: it leaves `buf1_data` stale when a read word arrives while
  `buf0` holds one. That needs a read word that the partition did not ask
  for, because replay reads start only after the tile swap and tile words
  are always taken on arrival; the bench's coverage shows the return
  buffer's branches (lines 473 to 497) never taken. The return buffer is
  thus dead under the interface's rules, and slot 3 of each line store
  entry is never read. At the top, four survivors were argued
  equivalent: the packet split's `event_valid` reset, `part_control`'s
  `address_q` bit 0, the accumulator's `write_pending` and a scheduler bit
  that only the trailer's bit 31 carries.
- The partition's `cfg_req` output registers still hang late on their
  branch: in route-22 `cfg_req_data[6]` ends 0.434 ns after core_clk's mean
  at slow (bound 0.5 ns), where route-20 had 0.342 ns at its worst register.
  The ECO does not move a late port register's clock when no ECO delay cell
  is ahead of it.
- ECO rounds end on small repairs: route-19's fourth and fifth rounds each
  changed fewer than ten cells (a register 9 ps short, a clock pin just
  over 0.175 ns behind a tree-stage port-skew buffer of size 2), and each
  costs an incremental route. The ECO's thresholds (3% of a limit, 0.8 ns
  of slew on a failing path, 0.175 ns of clock slew at slow) come from the
  figures of route-14 and top-route-6 and are not derived from the
  specification.
- The timing ECO stage repairs antennas on the nets it routes again only
  over the kit's ratio itself, without the route stage's 10% margin.
- The ECO stage's detailed route takes the clock tree's double-spacing rule
  off every net that the round does not change, because the router read
  back spacing violations between those nets and the rails on a database
  that passed sign-off's drc (`runs/eco-1.rst`).
- The ECO removes its delay cells from late port registers before the
  incremental global route starts (GRT-0703 otherwise); the clock net keeps
  its old guides for the detailed router.
- Chains are stitched by location and hop between gated and free clock
  branches, which is where most of the tree stage's hold cells go
  (`runs/cts-1.rst`). Stitching by clock branch has not been tried.
- Global-route estimates of long nets stay below their extraction, so the
  slow corner's estimate takes 20% on top of sign-off's 12% (from two
  routed partitions); shorter nets are then estimated high.
- The top's global routes are resistance-aware, because the plain router
  sent far clock leaves round a partition; that route overflows in more
  cells and runs about twice as long.
- A stricter copy of the kit's antenna deck, run once by hand on
  top-route-7's GDS, marked five gates at cumulative ratios of 200.1 to
  203.8 against 200 (`runs/top-route-7.rst`). Both levels now repair
  antennas to 10% under the ratio; the project keeps no copy of that deck,
  and the kit's rules through `signoff run` judge.
- Density and fill are left to chip assembly (no fill is drawn at either
  level), and the antenna check does not see a net across the partition
  boundary with both levels' metal counted (`doc/handoff.rst`).
- The top GDS rule pipes the streamer through `tee` without `pipefail`,
  so a failing stream is not reported there.
- The flow scripts of the two levels still repeat each other in places
  (placement, the floorplan checks and the stage headers), and the top's
  hand-off views repeat the partition views' Liberty clean-up (24 lines of
  `flow/scripts/top_views.tcl`); sharing it would change an input of the
  partition views and rebuild the top.

## Using the repository

The project needs these tools on the path: `signoff` (the sign-off command,
whose verdict is the only sign-off), Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, Python 3, Tcl, and KLayout for pictures.
The IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2` and the OpenROAD flow's
IHP platform files from `$FLOW_HOME/platforms/ihp-sg13g2`; nothing of either is
copied into the repository. `make model` also needs Debian's `rumur`.

The test command that CI runs is

    bash .ci/run

It runs the model self-test, the hand-off compare's self-test, the
front-end unit benches, the four-state reset simulation, the memory set-up
and four set-ups side by side, sign-off's lock, design, bench, mutant and
coverage checks at both levels, the partition's flow through placement
with its checks, the early sign-off run at each level, and the memory
check. It ends with a line `N passed, N failed`. From an empty build
folder in a fresh clone of commit 0346e6f, with an empty HOME, it gave 15
passed, 0 failed in 23 minutes at nice 19 beside a layout run.

| Target | What it builds or checks |
|---|---|
| `make mem` | run-time SRAM views in `build/mem`, without the 512x64, written under a lock and put in place only when they differ |
| `make synth floorplan pdn scan global-place place` | partition stages in `build/bin_partition` |
| `make cts groute route eco finish` | clock tree, global route with repair, detailed route, timing ECO (rounds of one session each until one finds nothing to repair, at most `ECO_ROUNDS`; settings in `flow/config/eco.tcl`; `ECO_INPUT` gives the first round's database, `ECO_REROUTE_ONLY=1` reroutes without repair), fill, extraction, netlist and GDS of the partition |
| `make check-floorplan [DB=...]` | floorplan and scan targets on a partition database |
| `make partition-views` | the partition's LEF, netlist and per-corner Liberty for the top |
| `make top-synth top-floorplan top-pdn top-scan top-place` | top stages in `build/sardine_bin` |
| `make top-cts top-line top-groute top-route top-eco top-line-eco top-finish` | the top's clock tree, its core_clk delay line on a global route, routing, timing ECO rounds (the partition's stage with the top's settings, at most `TOP_ECO_ROUNDS`), the delay line measured again on the routed database with its surplus stages removed, and GDS |
| `make check-top-floorplan [DB=...]`, `make check-top-clock` | floorplan targets and clock latency and skew at the top |
| `make scan-sim`, `make scan-sim-broken`, `make top-scan-sim` | scan shift simulation through every chain |
| `make xsim` | four-state reset simulation of both levels in Icarus |
| `make flat-timing [FLAT_TOP_DB=... PARTITION_DB=...]` | flat timing of the top with the four partitions in OpenSTA, netlists written again from both final databases |
| `make top-views`, `make handoff HANDOFF_RUN=...` | the top's abstract and per-corner Liberty; both levels' hand-off views from their final databases with a manifest in `build/handoff` (`doc/handoff.rst`) |
| `make handoff-compare HANDOFF_MANIFEST=...`, `make handoff-compare-selftest` | a rebuilt hand-off against a manifest, with time stamps masked; the compare's own test on generated files |
| `make check-rebank [DEF=...]`, `make check-rebank-broken` | the rebank note's SRAM origins and counts against a final partition DEF; the same on a DEF with one SRAM moved, which must fail |
| `make check-memories` | fails if any netlist instances the withdrawn shape |
| `make check-mem-parallel` | four memory set-ups at once, four rounds: each must pass and leave the views of a single set-up |
| `make model`, `make model-seeded` | the Murphi models and their seeded faults (outside CI) |
| `make signoff` | the memory set-up, then every level to GDS, the sign-off command at each level, the checks above and both levels' hand-off, independent steps side by side, with each step's time in `build/signoff_all/times.txt` (hours); a sign-off step passes on SIGNOFF PASS only, counts as open on SIGNOFF OPEN, and the last line gives the steps passed, open and failed |
| `python3 scripts/stage_figures.py BUILD` | setup and hold after each partition stage, from the stage reports |
| `make -C tests/units/frontend test lint timing` | front-end unit benches, their lint, and the MLP's longest paths at the slow corner |

ECO eco1's targets (`make eco1` and its checks) are in `doc/eco1.rst` and
the release 1.1 section above.

The documents are in `doc/`: the specification, the interface, the design
review table, the integration notes, the hand-off notes and the rebank
note. Runs are recorded in `runs/`.
