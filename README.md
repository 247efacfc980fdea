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

![Placed top level](runs/top_place.png)

The picture is the placed top level (four partitions, the top-logic column on
the east edge, the south-east keep-out) from run `top-place-1` in `runs/`.
The placed partition (run `place-3`) is in `runs/partition_place.png`.

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/`, on
the RTL of the commit that adds this table. Bench figures come from
`signoff run --only bench` at each level. "Estimate" marks figures that rest on an unrouted partition or
on placement parasitics.

| Target | Required | Measured | Source |
|---|---|---|---|
| Withdrawn 512x64 instanced by no netlist | none | none (`make check-memories`) | CI |
| Replay latency, record to written count | at most 6 cycles | 4 cycles | partition bench `test=latency` |
| Sustained rate, all links saturated | 1.5 events a cycle (sign-off bound 1.45) | 1.01 events a cycle (open) | top bench `test=workload` |
| Core clock, slow corner, setup | 8.695 ns, WNS >= 0 | -0.859 ns placed partition (place-3); -0.107 ns placed top on place-2 views (estimates) | `runs/place-3.rst`, `runs/top-place-1.rst` |
| Detector clock, slow corner, setup | 10 ns, WNS >= 0 | +0.530 ns partition, +2.589 ns top (estimates) | same runs |
| Partition utilization | 53% | 53.3% | `make check-floorplan` |
| Top-logic utilization | 58% | 59.7% | top floorplan check |
| Partition size | about 17,000 cells | 29,824 logic cells, 36,734 in all, at 64 buckets | synthesis |
| Top size, own cells | about 12,000 cells | 17,467 | synthesis |
| Channels between partitions | at most 40 um | 39.84 um at most | top floorplan check |
| Keep-out, south-east | 250 x 250 um | 250 x 250 um, no cells | top floorplan check |
| Static IR drop | 2% partition, 1% top | not run | |
| Sign-off | SIGNOFF PASS at both levels | not run: no routed database yet | |

## What is closed and what is open

Closed:

- The memory set-up builds the SRAM views from the kit without the 512x64,
  and `make check-memories` fails on any netlist that instances it.
- Specification, interface, design review table and integration notes are in
  `doc/`. The Murphi models of the port protocol and of the accumulator
  pipeline pass a full search in under five minutes each (`make model`), and
  each was seen to catch seeded faults.
- All RTL units exist at full size. The partition bench passes all ten runs
  under `signoff run signoff/bin_partition.toml --only bench`, with a replay
  latency of 4 cycles against the limit of 6. The top bench passes ten of its
  eleven runs.
- Both levels are placed on designed floorplans with timing repair. The
  placed top misses `core_clk` by 0.107 ns, within the 5% (0.43 ns) allowed
  for a placed trial.
- The early sign-off run passes (SIGNOFF PARTIAL) at both levels.

Open, each with its row in `signoff/pending` where sign-off judges it:

- The placed partition misses `core_clk` by 0.859 ns (`runs/place-3.rst`),
  beyond the 0.43 ns allowed for a placed trial, on the accumulator's read-data
  select behind the swap flag. It met -0.401 ns before the lane-write fix
  (`runs/place-2.rst`).

- The sustained rate is 1.01 events a cycle against 1.45 (`runs/bench-1.rst`).
  A four-beat read waits for space in the eight-beat return buffer and holds
  the partition's ring writes behind it on `mo_`.
- The partition's benches catch 24 of 30 mutants of the draw over all
  modules (80% against 85%) and pass the draw in control logic; six survivors
  in the packer and the memory interface need better tests. At the top, the
  mutants check waits for the workload run to pass. The check first failed to
  start because the accumulator's variable lane write was written by Yosys as a
  shift with a negative offset, which Verilator reads as no shift; the lane
  write is now one mux per lane.
- Both levels exceed their planned sizes (17,000 and 12,000 cells); the
  specification's "Size and outline" gives the counts and the choice of 64
  buckets. The die is 3,234 x 2,873 um, not the planned 2.95 x 2.7 mm.
- The top's place stage fails its own `check_setup` gate on the partitions'
  reset pins, which the estimate timing models leave unconstrained.
- Not run yet: clock trees, hold repair, routing, the top's global route and
  TopMetal2 use (review finding R8), GDS, the hand-off views, IR drop, DRC,
  LVS, the full sign-off run, coverage, gate-level simulation, flat timing, the
  scan shift simulation (R12) and the four-state reset simulation. The design
  is not signed off.

Weaknesses found and not yet mended:

- The trailer word "coincidences dropped outside a frame" is cleared by the
  frame start and so reads 0 in every trailer.
- The link FIFO's unit bench passes resets shorter than the specified 80 ns,
  because simulation has no metastability; the minimum rests on the
  synchronizer count.
- The top smoke test in `tests/units/top` fails its back-to-back drain and
  start case against its own behavioural partition, whose packet split does
  not hold link 0 as the real partition does; the real partition passes the
  same case in the partition bench (`test=config`).

## Using the repository

The project needs these tools on the path: `signoff` (the sign-off command,
whose verdict is the only sign-off), Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, Python 3, Tcl, and KLayout for pictures.
The IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2` and the OpenROAD flow's
IHP platform files from `$FLOW_HOME/platforms/ihp-sg13g2`; nothing of either is
copied into the repository. `make model` also needs Debian's `rumur`.

The test command that CI runs is

    bash .ci/run

It runs the model self-test, the memory set-up, sign-off's lock, design, bench
and mutant checks at both levels, the partition's flow through global placement
with its checks, the early sign-off run at each level, and the memory check, and
ends with a line `N passed, N failed`. From an empty build folder it took about 22 minutes on this machine (11 passed, 0 failed, on commit d5374fd).

| Target | What it builds |
|---|---|
| `make mem` | run-time SRAM views in `build/mem`, without the 512x64 |
| `make synth floorplan pdn scan place` | partition stages in `build/bin_partition` |
| `make check-floorplan` | floorplan and scan targets on the placed partition |
| `make partition-views` | the partition's LEF and per-corner Liberty for the top |
| `make top-synth top-floorplan top-pdn top-scan top-place` | top stages in `build/sardine_bin` |
| `make check-top-floorplan` | floorplan targets on the placed top |
| `make check-memories` | fails if any netlist instances the withdrawn shape |
| `make model` | the Murphi models (outside CI) |

The documents are in `doc/`: the specification, the interface, the design
review table and the integration notes. Runs are recorded in `runs/`.
