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

The picture is the routed `bin_partition` of run `route-2` in `runs/`: the
four 256x64 banks in two facing pairs and the two-port 512x32 below them at
the east edge, with the logic west and north of them. The placed partition
of the same run is in `runs/partition_place.png` and the routed top level of
run `top-route-1` in `runs/top_route.png`.

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/`.
The RTL has been frozen since commit 6ca8711; later commits change
synthesis and flow scripts, testbenches and documents only. Partition figures
are from run route-2 (`make finish`, commit 8aa0cff), and sign-off figures
from `signoff run` on the database named with them. Top figures are from
run top-route-1 (commit 0508bad), which was built against the views of the
partition's first routed pass (route-1), not route-2's. "Estimate" marks
figures from placement or global-route parasitics.

| Target | Required | Measured | Source |
|---|---|---|---|
| Withdrawn 512x64 instanced by no netlist | none | none (`make check-memories`) | CI |
| Replay latency, record to written count | at most 6 cycles | 4 cycles | partition bench `test=latency` |
| Sustained rate, all links saturated | about 1.5 events a cycle (sign-off bound 1.45) | 1.530 events a cycle over 262,144 cycles | top bench `test=workload`, `runs/bench-1.rst` |
| Core clock 8.695 ns, slow corner, setup | WNS >= 0 | partition: -1.404 ns routed and extracted in the flow, -2.127 ns at sign-off; top: -3.526 ns into the route-1 partition models | `runs/route-2.rst`, `runs/top-route-1.rst` |
| Detector clock 10 ns, slow corner, setup | WNS >= 0 | partition +1.091 ns (extracted) | `runs/route-2.rst` |
| Hold, fast corner | WNS >= 0 | partition +0.041 ns in the flow, +0.030 ns at sign-off (extracted); top -0.106 ns on one scan input | `runs/route-2.rst`, `runs/top-route-1.rst` |
| Partition routing | no overflow, no violation | global-route overflow 0; 0 router violations, 0 antenna nets | `runs/route-2.rst` |
| Top routing | no overflow, no violation | overflow 0, 0 router violations, 1 antenna net | `runs/top-route-1.rst` |
| Partition utilization | 53% | 53.4% placed (`make check-floorplan`), 61.9% final | `make check-floorplan` |
| Top-logic utilization | 58% | 59.7% placed, 71.7% final | `runs/top-route-1.rst` |
| Partition size | about 17,000 cells | 29,820 logic cells, 36,650 in all, at 64 buckets | synthesis |
| Top size, own cells | about 12,000 cells | 16,943 logic cells, 18,216 in all | synthesis |
| Channels between partitions | at most 40 um | 39.84 um at most | top floorplan check |
| Keep-out, south-east | 250 x 250 um | 250 x 250 um, no cells | top floorplan check |
| Coverage, lines and branches | 90% | partition 97.4% / 97.0%, top 97.7% / 96.9% | `signoff --only coverage`, CI |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30 and 19 of 20 (partition), 26 of 30 and 20 of 20 (top) | `signoff --only mutants`, CI |
| Static IR drop | 2% partition, 1% top | top 0.15%; partition 0.09% | sign-off runs |
| Sign-off | SIGNOFF PASS at both levels | not signed off (SIGNOFF FAIL at both levels) | see below |

## What is closed and what is open

Closed:

- The memory set-up builds the SRAM views from the kit without the 512x64,
  and `make check-memories` fails on any netlist that instances it. The
  rebank is described in `doc/rebank.rst`.
- Specification, interface, design review table, integration notes and the
  rebank note are in `doc/`. The Murphi models of the port protocol and of
  the accumulator pipeline pass a full search in under five minutes each
  (`make model`) and catch their seeded faults (eight and five).
- The RTL is frozen. Both benches pass every run; the replay latency is 4
  cycles and the sustained rate 1.530 events a cycle. Coverage and mutants
  meet their bars at both levels and run in CI.
- The partition outline is fixed at RTL freeze: core 1,355.04 x 1,357.02 um,
  die 1,375.20 x 1,379.70 um (1.897 mm2).
- Both levels go through every stage to GDS (`make finish`, `make
  top-finish`). The partition routes with no global-route overflow and
  ends detailed routing with no violation and no antenna net: during global placement the pin channels and the
  accumulator's datapath are fenced so that no wire has to cross a bank
  (`runs/route-2.rst`, specification "Floorplan").
- Scan chains are stitched by location after global placement, one per clock
  domain, and end neither on a synchronizer's first stage nor on a port
  register. The scan shift simulation (`make scan-sim`, review finding R12)
  passes through both chains of the routed partition of route-2 and all nine chains of a placed top, and fails on a broken chain (`make scan-sim-broken`).
- The four-state reset simulation in Icarus (`make xsim`) finds no unknown
  control output after reset at either level; it found `mo_header` unknown
  before that register got its reset.
- Sign-off's structure, crossings and rtl checks pass at the partition once
  synthesis keeps the registers and state encodings that the RTL keeps apart
  and the crossing entries name the flops that synthesis keeps. The GDS
  stream places the mirrored SRAMs where the database has them.
- Make reruns a stage only when the content of one of its inputs changes.

Open, each with its figure in `signoff/pending`:

- The partition (route-2, sign-off on `build/bin_final2`, runs/signoff.csv
  recorded) gives SIGNOFF FAIL only through rows of `signoff/pending` that
  this run no longer fails and the three open checks: slack (setup
  -2.127 ns at slow, 253 endpoints, hold met at +0.030 ns), electrical (66
  slew and 37 capacitance pins on the accumulator's long nets) and clocks
  (one det_clk register 0.94 ns early). Routing, antenna, DRC, LVS, IR drop
  (0.09%), structure, equiv, rtl, crossings, gatesim, power, bench, coverage
  and mutants pass. The ECO stage, which would repair the remaining nets, is
  off (one round routes the block again, about an hour).

- The top (run top-route-1) was placed and routed against the route-1
  partition's views and signed off without drc: SIGNOFF FAIL on antenna (one
  net, ratio 645), slack (setup -3.526 ns into the route-1 partition models,
  hold -0.106 ns on one scan input), electrical (delay and antenna cells on
  long wires), lvs (the route-1 partition GDS had the mirrored SRAMs
  misplaced), levels and record. It has not been built against route-2's
  views, and its drc has not been run. Its crossings entry for the
  partitions' reset pins was added after the run and passes on its database
  with `--only crossings`.
- Flat timing across the hierarchy (`make flat-timing`) has run on the routed
  netlists of top-route-1 and route-1, and fails in every mode and corner
  because 129 drivers at the partition pins are only partly annotated; its
  figures are those of the route-1 partition.
- `make check-top-clock` fails at the fast corner on top-route-1 (insertion
  2.618 ns against 1.80, the west trunk 0.44 ns after the east one).
- `make signoff` (`scripts/signoff_all.sh`) chains every level, the sign-off
  command and the project's checks; it has not been run from a clean
  checkout.
- Both levels exceed their planned sizes; the specification's "Size and
  outline" gives the counts and the choice of 64 buckets.

Weaknesses found and not yet mended:

- The trailer word "coincidences dropped outside a frame" is cleared by the
  frame start and so reads 0 in every trailer.
- The link FIFO's unit bench passes resets shorter than the specified 80 ns,
  because simulation has no metastability; the minimum rests on the
  synchronizer count.
- The top smoke test in `tests/units/top` fails its back-to-back drain and
  start case against its own behavioural partition; the real partition passes
  the same case in the partition bench (`test=config`).
- Mutants that survive and have no test yet. With the present synthesis the
  partition's draw leaves `part_memory_if.v` lines 153 (`idle_cycles[6]`
  inverted), 484 (`buf_pop` inverted) and 497 (`buf1_load` stuck at 1),
  `bucket_packer.v` line 577 (`reader_left[1]` inverted) and, in control,
  line 542 (`~fill_wrap` stuck at 1). At the top, four survivors were argued
  equivalent: the packet split's `event_valid` reset, `part_control`'s
  `address_q` bit 0, the accumulator's `write_pending` and a scheduler bit
  that only the trailer's bit 31 carries.
- The early-replay candidate stays fixed from its last full scan until it is
  taken, so under traffic the bucket replayed early may no longer be the
  fullest.
- One det_clk register, `u_link_fifo.u_core_alive_sync.q[0]`, is not found
  by the tree stage's port-register search (its path to a port runs through
  reset logic) and is 0.93 ns ahead of the mean arrival at slow.
- The ECO stage routes the whole block again in each round (about an hour),
  because rerouting only the changed nets stopped the router on
  non-orthogonal wires; it is off by default.
- The top's global-route stage keeps the core_clk delay line that the tree
  stage set, because setting it again there and routing once more left the
  parasitics inconsistent for the repair (EST-0104).
- The flow scripts of the two levels still repeat each other in places
  (placement, the floorplan checks and the stage headers).

## Using the repository

The project needs these tools on the path: `signoff` (the sign-off command,
whose verdict is the only sign-off), Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, Python 3, Tcl, and KLayout for pictures.
The IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2` and the OpenROAD flow's
IHP platform files from `$FLOW_HOME/platforms/ihp-sg13g2`; nothing of either is
copied into the repository. `make model` also needs Debian's `rumur`.

The test command that CI runs is

    bash .ci/run

It runs the model self-test, the four-state reset simulation, the memory
set-up, sign-off's lock, design, bench, mutant and coverage checks at both
levels, the partition's flow through placement with its checks, the early
sign-off run at each level, and the memory check, and ends with a line
`N passed, N failed`. From an empty build folder it took about 15 minutes on
this machine (12 passed, 0 failed, 888 s of steps, on commit 8d419db in a
fresh clone).

| Target | What it builds or checks |
|---|---|
| `make mem` | run-time SRAM views in `build/mem`, without the 512x64 |
| `make synth floorplan pdn scan global-place place` | partition stages in `build/bin_partition` |
| `make cts groute route eco finish` | clock tree, global route with repair, detailed route, timing ECO (rounds set in `flow/config/route.tcl`, none by default), fill, extraction, netlist and GDS of the partition |
| `make check-floorplan [DB=...]` | floorplan and scan targets on a partition database |
| `make partition-views` | the partition's LEF, netlist and per-corner Liberty for the top |
| `make top-synth top-floorplan top-pdn top-scan top-place` | top stages in `build/sardine_bin` |
| `make top-cts top-groute top-route top-finish` | the top's clock tree, routing and GDS |
| `make check-top-floorplan [DB=...]`, `make check-top-clock` | floorplan targets and clock latency and skew at the top |
| `make scan-sim`, `make scan-sim-broken`, `make top-scan-sim` | scan shift simulation through every chain |
| `make xsim` | four-state reset simulation of both levels in Icarus |
| `make flat-timing` | flat timing of the top with the four partitions in OpenSTA |
| `make check-memories` | fails if any netlist instances the withdrawn shape |
| `make model`, `make model-seeded` | the Murphi models and their seeded faults (outside CI) |
| `make signoff` | every level to GDS, the sign-off command at each level and the checks above (hours) |

The documents are in `doc/`: the specification, the interface, the design
review table, the integration notes and the rebank note. Runs are recorded in
`runs/`.
