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
run `top-route-12` is in `runs/top_route.png`.

## Release 1.1

Release 1.1 is release 1.0 with one functional ECO, eco1: early replay
now starts only on a bucket that is still the fullest (Sardine-BIN
specification, "Early replay"; `doc/eco1.rst`). In release 1.0 the
packer held its early-replay candidate from the scan pass that found it
until the candidate was taken, so traffic could refill other rings, or
replay the candidate's bucket as due, before an early replay started on
it. The ECO adds one flop to `bucket_packer`, and a change of any line
count now drops the candidate. No port of either level changes.

The change is made as release 1.0's flow would take a late change. The
RTL, bench and model changes are patches in `eco/eco1/`, which `make
eco1-src` applies to a copy, and release 1.0's sources and scripts are
unchanged, so `make signoff` still builds release 1.0 first. `make eco1`
then synthesizes the patched RTL, brings the changed logic into release
1.0's final partition database, places the new cells with every other
cell held, routes only the changed nets with every other net held as
special wires, and ends with the release's own timing, fill, extraction
and GDS steps. The top keeps release 1.0's database; its GDS is streamed
again with the new partition.

Release 1.1 is commit 3edabb9: the ECO's patches and scripts, its
sign-off configurations, both levels' views in `views/eco1` with their
hand-off manifest, and the figures recorded by eco1-2's sign-off. Later
commits add only run records and documents.

The figures of release 1.1 come from run eco1-2 (`runs/eco1-2.rst`,
`make eco1` at commit a6b382c) on run rebuild-2, a build of release 1.0
at commit 59a5972 whose partition and top match release 1.0's manifest
(`runs/rebuild-2.rst`).

| Figure | Release 1.0 | Release 1.1 (eco1-2) |
|---|---|---|
| Cells added, removed; nets rerouted (sign-off's frozen check, plan's bounds 227, 194, 188) | | 23 (22 gates, 1 scan flop), 7; 90 nets, plus 5 antenna diodes |
| Partition setup at slow, hold at fast (sign-off) | +0.10828 ns, +0.04956 ns | +0.10815 ns, +0.04950 ns |
| Partition port skew, clock-pin slew at typical, IR drop, power | 0.434 ns, 107 ps, 0.106%, 25.155 mW | 0.434 ns, 107 ps, 0.103%, 25.147 mW |
| Flat timing: core_clk setup, det_clk setup, hold | +0.108, +1.039, +0.044 ns | +0.108, +1.121, +0.044 ns |
| `check-top-clock` at fast: skew to bus registers, insertion | 0.083 ns, 1.369 ns | 0.083 ns, 1.369 ns |
| Top setup at slow, hold at fast, power (sign-off, partitions by their models) | +0.4505 ns, +0.044 ns, 134.26 mW | +0.4505 ns, +0.044 ns, 134.17 mW |
| Router violations, antenna nets | 0, 0 | 0, 0 (antennas repaired to 10% under the ratio) |
| Partition cell area, utilization | 803,440 um2, 60.6% | 803,658 um2, 60.6% |
| Replay latency (limit 6 cycles) | 4 cycles | 4 cycles |
| Sustained rate (limit 1.45 events a cycle) | 1.5304 | 1.5308 |
| Early replays on an empty ring, below the fullest (probe, `test=early_traffic`) | 14, 7 of 41 | 0, 0 of 24 |

Partition setup and hold are 0.13 ps and 0.07 ps below release 1.0's:
the new flop hangs on the clock leaf net `clknet_5_9_0_core_clk`, which
is routed again, and the tree's loads and arrivals move by under 1 ps
(`clkbuf_2_2_0_core_clk` drives 55.80 fF in place of 56.42 fF). The
first ECO run, eco1-1, let the router move 166 other nets; that cost
release 1.0's worst path 0.058 ns by coupling and missed the ECO's own
bound on rerouted nets (235 against 188). Eco1-2 holds them.

Sign-off of the ECO databases (eco1-2): SIGNOFF PASS at the partition
(`signoff/bin_partition_eco1.toml`, 31 groups passed, frozen against
release 1.0's final database and the ECO's goals among them) and
SIGNOFF PASS at the top (`signoff/sardine_bin_eco1.toml`, 32 groups
passed, frozen against release 1.0's top database and levels, which reads
the partition's verdict, among them). At commit 3edabb9, `signoff run --release` gives SIGNOFF PASS at both
levels on the same databases: the partition with 32 groups passed (record
included) and the top with 33. The project's checks on the ECO databases
pass: both floorplan checks (the partition's against release 1.0's final
utilization), `check-rebank`, `check-memories`, `check-top-clock`, flat
timing in both modes at both corners, the four-state reset simulation of
the patched RTL, and scan shift through every chain at both levels.

Release 1.1 is not closed yet: `make signoff` from a fresh clone of
commit 3edabb9 (release 1.0, then the ECO from its databases) has not been
run, so the ECO has not yet been shown to reach the same verdicts and
figures from a clean build. What was run towards it: run rebuild-3
(`runs/rebuild-3.rst`), `make signoff THREADS=7` in a fresh clone of
commit 71e7a83, whose release 1.0 stage inputs are those of release 1.1,
rebuilt release 1.0 at both levels with SIGNOFF PASS at each, and its
hand-off compares 32 of 32 equal with `views/MANIFEST.tsv`. `make signoff
SIGNOFF_FROM=eco` starts the ECO from such a build once its hand-off
compares equal. CI (`.ci/run`) passed 19 of 19 steps in a fresh clone of
commit 3edabb9 with an empty HOME, beside the sign-off runs.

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
(specification, "Normal operation" and "Frame start and drain"). The figures
below come from route-22 and top-route-12 unless another run is named.

| Target | Required | Measured | Source |
|---|---|---|---|
| Withdrawn 512x64 instanced by no netlist | none | none (`make check-memories`) | route-22 run, CI |
| Replay latency, record to written count | at most 6 cycles | 4 cycles | partition bench `test=latency`, route-22 sign-off |
| Sustained rate, all links saturated | about 1.5 events a cycle (sign-off bound 1.45) | 1.5304 events a cycle over 262,144 cycles, even axial share | top bench `test=workload`, top-route-12 sign-off |
| Core clock 8.695 ns, slow corner, setup | WNS >= 0 | partition +0.108 ns, top +0.450 ns with the partitions by their models, flat +0.108 ns | sign-off, `make flat-timing` |
| Detector clock 10 ns, slow corner, setup | WNS >= 0 | met at both levels, flat +1.039 ns | sign-off, `make flat-timing` |
| Hold, fast corner | WNS >= 0 | partition +0.050 ns, top +0.044 ns, flat +0.044 ns, both modes | sign-off, `make flat-timing` |
| Partition routing | no overflow, no violation | global-route overflow 0; 0 router violations, 0 antenna nets after the route stage and after the ECO; sign-off's drc and antenna pass | `runs/route-22.rst` |
| Top routing | no overflow, no violation | 13 overflowing global-route cells (limit 24); 0 router violations, 0 antenna nets; sign-off's drc passes | `runs/top-route-12.rst` |
| Partition utilization | 53% | 53.7% placed, 59.7% after the tree stage, 60.6% final | `make check-floorplan`, `runs/route-22.rst` |
| Top-logic utilization | 58% | 58.0% placed in the column | `make check-top-floorplan` |
| Die area (goals) | partition at most 1.91 mm2, top at most 9.4 mm2 | 1.9078 mm2 (1,375.20 x 1,387.26 um), 9.3915 mm2 (3,252.00 x 2,887.92 um) | sign-off goals |
| Partition size | about 17,000 cells, corrected to the counts at 64 buckets | 29,740 logic cells, 36,587 in all, at 64 buckets | synthesis |
| Top size, own cells | about 12,000 cells, corrected likewise | 16,943 logic cells, 18,212 in all | synthesis |
| Channels between partitions | at most 40 um | 39.84 um at most | top floorplan check |
| Keep-out, south-east | 250 x 250 um | 250 x 250 um, no cells | top floorplan check |
| Top clock: skew to bus registers, insertion delay (fast) | 0.30 ns, 1.80 ns | 0.083 ns, 1.369 ns | `make check-top-clock` |
| Port registers near the mean clock arrival | 0.5 ns | partition 0.434 ns (slow, core_clk), top 0.139 ns | sign-off's clocks group |
| Clock-pin slew, typical | 150 ps | partition 107 ps, top 98 ps | sign-off's clocks group |
| Coverage, lines and branches | 90% | partition 97.4% / 97.0%, top 97.7% / 97.0% | sign-off, CI |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30 and 19 of 20 (partition), 26 of 30 and 20 of 20 (top) | sign-off, CI |
| Static IR drop | 2% partition, 1% top | partition 0.106%, top 0.146% | sign-off |
| Power at the workload, typical | none set | partition 25.16 mW, top 134.3 mW | sign-off |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels with `--release` (partition 31 groups, top 32, levels included at the top), on route-22 and top-route-12 and on the release commit's own build | `runs/release-1.rst`, `runs/rebuild-1.rst` |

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
  a leaf buffer of their own, fed from ahead of the leaf (commit 8c20422).
  Route-19 showed the cause: the `cfg_req` output registers hung on far
  leaves of a gated branch, read up to 0.44 ns of clock slew at slow and
  ended 0.687 ns after core_clk's mean (bound 0.5 ns). In route-22 the
  worst port register is 0.434 ns from the mean and the worst clock pin
  107 ps at typical, and the tree stage adds 6.0 points of utilization
  (53.7% to 59.7%; 61.3% in route-2).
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
- The whole run fits the five hours. At 7 threads and nice 10, beside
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
  byte for byte; its hand-off matches the committed manifest.

- The planned sizes were corrected to the synthesized counts at 64
  buckets (Sardine-BIN specification, "Size and outline"): the partition
  holds 29,745 logic cells and 36,592 in all (6,583 flops, five SRAMs),
  against the first plan of about 17,000, and the top's own logic 16,943
  logic cells and 18,212 in all, against about 12,000. The function was
  neither cut nor padded to meet either count: 64 buckets give the
  64 x 64 x 128 voxel image that the specification states.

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
  `bucket_packer.v` line 577 (`reader_left[1]` inverted) counts 2, 3, 0
  instead of 2, 1, 0, and only `reader_left != 0` is read. Line 542, in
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
  over the kit's ratio itself, without the route stage's 10% margin. The
  functional ECO's own route and a step after its timing rounds repair to
  the margin.
- The functional ECO's route holds every other net as special wires, and
  the router then takes those wires and the cells' pins as fixed and
  checks neither against the other. The ECO's script sets free each held
  net whose Metal1 runs over a new cell or diode (`eco_cover_nets`); a
  conflict of another kind between a held wire and a new cell would reach
  sign-off's routing and LVS checks without the router seeing it. The
  router also keeps its pin access for a whole session, so each pass that
  frees held nets is a session of its own; these are the router's traits
  as found in eco1-2's trials, not documented behaviour.
- The functional ECO's plan finds the changed registers by simulating both
  syntheses on 16,384 biased random vectors and takes 13 nets of the
  database by their values on those vectors. A difference that no vector
  shows would leave a register unpatched or a net wrongly taken; the
  patch's own netlist check uses the same vectors, and only sign-off's
  equivalence check proves the result.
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
- Sub-makes of the ECO's checks that set `BUILD_DIR` to the ECO's folder
  print "overriding recipe" warnings, since `eco/eco1.mk` has rules for
  that folder too; each such call names its database with `-o`, so no
  stage runs. A `make -n` of the ECO's layout once ran its patch session,
  whose recipe then named `$(MAKE)`; it now calls `make` by name.
- The release's top GDS rule pipes the streamer through `tee` without
  `pipefail`, so a failing stream is not reported there; the ECO's top GDS
  rule has it.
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
front-end unit benches, the four-state reset simulation, the memory set-up,
sign-off's lock, design, bench, mutant and coverage checks at both levels,
the partition's flow through placement with its checks, the early sign-off
run at each level, and the memory check. On ECO eco1's patched sources it
then runs the model self-test, the four-state reset simulation, sign-off's
lock, design, bench, mutant and coverage checks on the partition, and the
lock, design and bench checks on the top. It ends with a line `N passed, N
failed`. From an empty build folder in a fresh clone of commit 8f97a38,
with an empty HOME, it gave 19 passed, 0 failed in 26 minutes beside the
ECO's top sign-off (12 jobs); commit d53660a's 14 steps took 13 minutes
on an otherwise idle machine.

| Target | What it builds or checks |
|---|---|
| `make mem` | run-time SRAM views in `build/mem`, without the 512x64 |
| `make synth floorplan pdn scan global-place place` | partition stages in `build/bin_partition` |
| `make cts groute route eco finish` | clock tree, global route with repair, detailed route, timing ECO (rounds of one session each until one finds nothing to repair, at most `ECO_ROUNDS`; settings in `flow/config/eco.tcl`; `ECO_INPUT` gives the first round's database, `ECO_REROUTE_ONLY=1` reroutes without repair), fill, extraction, netlist and GDS of the partition |
| `make check-floorplan [DB=...]` | floorplan and scan targets on a partition database |
| `make partition-views` | the partition's LEF, netlist and per-corner Liberty for the top |
| `make top-synth top-floorplan top-pdn top-scan top-place` | top stages in `build/sardine_bin` |
| `make top-cts top-line top-groute top-route top-eco top-finish` | the top's clock tree, its core_clk delay line on a global route, routing, timing ECO rounds (the partition's stage with the top's settings, at most `TOP_ECO_ROUNDS`) and GDS |
| `make check-top-floorplan [DB=...]`, `make check-top-clock` | floorplan targets and clock latency and skew at the top |
| `make scan-sim`, `make scan-sim-broken`, `make top-scan-sim` | scan shift simulation through every chain |
| `make xsim` | four-state reset simulation of both levels in Icarus |
| `make flat-timing [FLAT_TOP_DB=... PARTITION_DB=...]` | flat timing of the top with the four partitions in OpenSTA, netlists written again from both final databases |
| `make top-views`, `make handoff HANDOFF_RUN=...` | the top's abstract and per-corner Liberty; both levels' hand-off views from their final databases with a manifest in `build/handoff` (`doc/handoff.rst`) |
| `make handoff-compare HANDOFF_MANIFEST=...`, `make handoff-compare-selftest` | a rebuilt hand-off against a manifest, with time stamps masked; the compare's own test on generated files |
| `make check-rebank [DEF=...]`, `make check-rebank-broken` | the rebank note's SRAM origins and counts against a final partition DEF; the same on a DEF with one SRAM moved, which must fail |
| `make check-memories` | fails if any netlist instances the withdrawn shape |
| `make model`, `make model-seeded` | the Murphi models and their seeded faults (outside CI) |
| `make eco1-src` | ECO eco1's patches (`eco/eco1/*.patch`) applied to a copy of `rtl/`, `tb/` and `model/` in `build/eco1/src` |
| `make eco1` (`eco1-synth eco1-plan eco1-patch eco1-timing eco1-close eco1-finish`) | ECO eco1 on release 1.0's final partition database, to GDS in `build/bin_partition_eco1` (`doc/eco1.rst`) |
| `make eco1-check-patch`, `make eco1-check-patch-broken` | the patched netlist against the new synthesis in functional mode; the same on release 1.0's netlist, which must fail |
| `make eco1-except` | the frozen check's exceptions of the ECO's run, `signoff/bin_partition_eco1.except.toml` |
| `make eco1-probe`, `make eco1-probe-release` | early takes counted inside the partition on the patched RTL; the same on release 1.0's, which must fail |
| `make eco1-views`, `make eco1-top-gds`, `make eco1-top-views` | ECO eco1's partition views for the top in `build/bin_partition_eco1/views`, and in `build/sardine_bin_eco1` the top's GDS streamed from release 1.0's DEF with that partition and the top's views with its models |
| `make eco1-handoff HANDOFF_RUN=...`, `make eco1-handoff-compare`, `make eco1-handoff-commit-views` | the hand-off with ECO eco1's partition in `build/handoff_eco1`, its compare with `views/eco1/MANIFEST.tsv`, and its views copied into `views/eco1` |
| `make eco1-check-floorplan eco1-scan-sim eco1-top-scan-sim eco1-check-top-clock eco1-flat-timing eco1-check-rebank eco1-xsim` | the checks above on ECO eco1's databases with release 1.0's top, and the four-state reset simulation of its patched RTL |
| `make signoff [SIGNOFF_FROM=eco]` | every level to GDS, the sign-off command at each level and the checks above, for release 1.0 (ending with its hand-off compared with `views/MANIFEST.tsv`) and then for ECO eco1, independent steps side by side, with each step's time in `build/signoff_all/times.txt` (hours); with `SIGNOFF_FROM=eco`, the ECO alone from a build of release 1.0 in `build/` once its hand-off compares equal |
| `python3 scripts/stage_figures.py BUILD` | setup and hold after each partition stage, from the stage reports |
| `make -C tests/units/frontend test lint timing` | front-end unit benches, their lint, and the MLP's longest paths at the slow corner |

The documents are in `doc/`: the specification, the interface, the design
review table, the integration notes, the hand-off notes and the rebank
note. Runs are recorded in
`runs/`.
