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

The picture is the routed `bin_partition` of run `route-1` in `runs/`: the
four 256x64 banks in two facing pairs and the two-port 512x32 below them at
the east edge, with the logic west and north of them. The placed top level of
an earlier run is in `runs/top_place.png`.

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/`, on
the RTL frozen at commit 6ca8711 (later commits change testbenches, flow
scripts and documents only). Bench figures come from `signoff run --only bench` at each level.
"Estimate" marks figures from placement parasitics or from an unrouted
partition's views.

| Target | Required | Measured | Source |
|---|---|---|---|
| Withdrawn 512x64 instanced by no netlist | none | none (`make check-memories`) | CI |
| Replay latency, record to written count | at most 6 cycles | 4 cycles | partition bench `test=latency` |
| Sustained rate, all links saturated | about 1.5 events a cycle (sign-off bound 1.45) | 1.530 events a cycle over 262,144 cycles | top bench `test=workload`, `runs/bench-1.rst` |
| Core clock 8.695 ns, slow corner, setup | WNS >= 0 | partition: -0.212 ns placed, -0.124 ns after the clock tree (estimates), -16.343 ns routed and extracted | `runs/route-1.rst` |
| Detector clock 10 ns, slow corner, setup | WNS >= 0 | partition +0.578 ns placed (estimate) | `runs/route-1.rst` |
| Hold, fast corner | WNS >= 0 | partition +0.051 ns after the clock tree (estimate), -1.086 ns routed | `runs/route-1.rst` |
| Partition routing | no overflow, no violation | global-route overflow 1,931; 1,913 router violations, 104 antenna nets | `runs/route-1.rst` |
| Partition utilization | 53% | 53.2% placed, 60.7% after the clock tree and hold repair | `make check-floorplan` |
| Top-logic utilization | 58% | 59.7% (earlier placement) | `runs/top-place-1.rst` |
| Partition size | about 17,000 cells | 29,781 logic cells, 36,693 in all, at 64 buckets | synthesis |
| Top size, own cells | about 12,000 cells | 16,943 logic cells, 18,216 in all | synthesis |
| Channels between partitions | at most 40 um | 39.84 um at most | top floorplan check |
| Keep-out, south-east | 250 x 250 um | 250 x 250 um, no cells | top floorplan check |
| Coverage, lines and branches | 90% | partition 97.4% / 97.0%, top 97.7% / 96.9% | `signoff --only coverage`, CI |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30 and 19 of 20 (partition), 26 of 30 and 20 of 20 (top) | `signoff --only mutants`, CI |
| Static IR drop | 2% partition, 1% top | see the sign-off run | |
| Sign-off | SIGNOFF PASS at both levels | not signed off | |

The top level (`runs/top-groute-1.rst`, on estimate partition views) routes
globally with no overflow, with 18 to 21% of the free TopMetal2 tracks over
each partition used (review finding R8), setup -0.196 ns and hold +0.042 ns
after its clock tree. Its detailed route, GDS and sign-off have not been run
to the end.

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
- Scan chains are stitched by location after global placement, one per clock
  domain; the scan shift simulation (`make scan-sim`, review finding R12)
  passes through both chains of the placed partition and all nine chains of a
  placed top, and fails on a broken chain (`make scan-sim-broken`).
- The four-state reset simulation in Icarus (`make xsim`) finds no unknown
  control output after reset at either level; it found `mo_header` unknown
  before that register got its reset.
- The partition goes through every stage to GDS (`make finish`).

Open:

- The routed partition misses timing by far (setup -16.343 ns, hold
  -1.086 ns) and has 1,913 router violations and 104 antenna nets. The
  accumulator's select and forwarding nets were routed round the bank stack
  (`runs/route-1.rst`). The global route still overflows (1,931 after the
  clock tree), so detailed routing should not have started; it ran for this
  first pass only.
- The partition's first full sign-off run (`signoff run
  signoff/bin_partition.toml`, on the database of route-1) gives SIGNOFF FAIL:
  19 checks pass (among them equivalence, gate-level simulation, placement,
  grid, macros, power, IR drop, parasitics, corners, coverage and mutants);
  structure, crossings, rtl, routing, antenna, DRC, LVS, slack, electrical,
  clocks and record fail. Each stands in `signoff/pending` with its figure and
  cause. Two need more than layout work: the crossing entries name registers
  that synthesis merged or renamed, and the rtl check finds 384 registers
  whose next state differs from the RTL, which has not been diagnosed.
  The GDS stream places the mirrored macros elsewhere than the database.
- The top's detailed route, GDS, views of the routed partition and its
  sign-off run; the top's core_clk insertion delay (5.79 ns at its registers)
  and the link hold cells that det_clk's latency into the partitions needs.
- Flat timing across the hierarchy (`make flat-timing`) has run only on
  placed netlists without parasitics, as an estimate; the top clock check
  (`make check-top-clock`) fails on the top's clock tree of an earlier run.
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
- Four surviving mutants at each level are argued equivalent, not caught:
  in the partition `part_memory_if.v` lines 145 (an idle counter bit whose
  inversion reaches 256 at the same cycle), 447 and 460 (the return buffer is
  never written, because a swap starts only with no read outstanding) and
  `bucket_packer.v` line 573 (only a non-zero reader count is read); at the
  top the packet split's `event_valid` reset (cleared by the first clock edge
  in reset), `part_control`'s `address_q` bit 0, the accumulator's
  `write_pending` (either copy is a safe write with no read in the cycle) and
  a scheduler bit that only the trailer's bit 31 carries.
- The early-replay candidate stays fixed from its last full scan until it is
  taken, so under traffic the bucket replayed early may no longer be the
  fullest.
- Until the last testbench fix, the top bench's `vectors` run drove only a
  quarter of its words and still passed, because Verilator evaluated every
  branch of a case of queue pops; the driver now checks every pop.
- The flow scripts of the two levels still repeat each other in places
  (placement and the floorplan checks).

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
this machine (12 passed, 0 failed, on commit e12b89c, in a clone without the
lock folder, so the lock check read N/A there).

| Target | What it builds or checks |
|---|---|
| `make mem` | run-time SRAM views in `build/mem`, without the 512x64 |
| `make synth floorplan pdn scan global-place place` | partition stages in `build/bin_partition` |
| `make cts route finish` | clock tree, routing, fill, extraction, netlist and GDS of the partition |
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
