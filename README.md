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

The picture is the routed `bin_partition` of run `route-16` in `runs/`: the
four 256x64 banks in two facing pairs and the two-port 512x32 below them at
the east edge, with the logic west and north of them. The placed partition
of run route-2 is in `runs/partition_place.png` and the routed top level of
run `top-route-7` in `runs/top_route.png`.

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/`.
The RTL has been frozen since commit 6ca8711; later commits change
synthesis and flow scripts, testbenches and documents only. The partition of
record is route-16 (`build/bin_final18`): route-2's routed database (`make
finish`, commit 8aa0cff) after eleven rounds of the ECO stage (route-4 to
route-16), each from the last one's routed database, the last two with the
scripts of commit 1d723d3. The top of record is top-route-7
(`build/top12`): top-route-5's placement and clock tree (`make top-finish`,
commit 26534b2), routed again with commit 15c24de, two rounds of the ECO
stage (top-route-6) and a third against route-16's views (commit 1d723d3),
with route-16's GDS merged.
Sign-off figures come from `signoff run` on those databases, recorded in
`runs/signoff.csv`. The flow reads extracted parasitics with sign-off's
corner capacitance (12% up at slow, 12% down at fast).

| Target | Required | Measured | Source |
|---|---|---|---|
| Withdrawn 512x64 instanced by no netlist | none | none (`make check-memories`) | CI |
| Replay latency, record to written count | at most 6 cycles | 4 cycles | partition bench `test=latency` |
| Sustained rate, all links saturated | about 1.5 events a cycle (sign-off bound 1.45) | 1.530 events a cycle over 262,144 cycles | top bench `test=workload`, `runs/bench-1.rst` |
| Core clock 8.695 ns, slow corner, setup | WNS >= 0 | met at sign-off: partition +0.044 ns (route-16, `u_mlp` carry path; -1.939 ns on route-4), top +0.184 ns on its own paths with the partitions by their models (top-route-7); flat +0.045 ns | `runs/route-16.rst`, `runs/top-route-7.rst` |
| Detector clock 10 ns, slow corner, setup | WNS >= 0 | met at sign-off at both levels; flat +0.657 ns | `runs/route-16.rst`, `runs/top-route-7.rst` |
| Hold, fast corner | WNS >= 0 | met at sign-off: partition +0.051 ns, top +0.053 ns, in both modes; flat +0.051 ns | `runs/route-16.rst`, `runs/top-route-7.rst` |
| Flat timing across the hierarchy | WNS >= 0, every mode and corner | met: setup +0.045 ns (core_clk) and +0.657 ns (det_clk) at slow, hold +0.051 ns at fast, in both modes (route-16 in top-route-7) | `make flat-timing`, `runs/top-route-7.rst` |
| Partition routing | no overflow, no violation | 0 router violations, 0 antenna nets, sign-off's drc passes (route-16) | `runs/route-16.rst` |
| Top routing | no overflow, no violation | global-route overflow 0; 0 router violations, 0 antenna nets; sign-off's drc passes, main and extra rules (top-route-7) | `runs/top-route-7.rst` |
| Partition utilization | 53% | 53.4% placed (`make check-floorplan`, route-2's placement; 53.7% with the port buffers that placement now adds), 62.5% final (route-16) | `make check-floorplan`, `runs/route-16.rst` |
| Top-logic utilization | 58% | 60.1% placed (top-route-5 to -7, port buffers included) | `make check-top-floorplan` |
| Partition size | about 17,000 cells | 29,820 logic cells, 36,650 in all, at 64 buckets | synthesis |
| Top size, own cells | about 12,000 cells | 16,943 logic cells, 18,216 in all | synthesis |
| Channels between partitions | at most 40 um | 39.84 um at most | top floorplan check |
| Keep-out, south-east | 250 x 250 um | 250 x 250 um, no cells | top floorplan check |
| Top clock: skew to bus registers, insertion delay (fast) | 0.30 ns, 1.80 ns | 0.290 ns, 1.774 ns (top-route-7) | `make check-top-clock` |
| Coverage, lines and branches | 90% | partition 97.4% / 97.0%, top 97.7% / 97.0% | `signoff --only coverage`, CI |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30 and 19 of 20 (partition), 26 of 30 and 20 of 20 (top) | `signoff --only mutants`, CI |
| Static IR drop | 2% partition, 1% top | partition 0.095% (route-16), top 0.142% (top-route-7) | sign-off runs |
| Sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS (route-16, 29 checks); top SIGNOFF PASS (top-route-7, 30 checks); the flat timing, scan and clock checks of the project are listed below | see below |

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
- Both levels go through every stage to GDS. The partition routes with no
  global-route overflow and ends detailed routing with no violation and no
  antenna net: during global placement the pin channels and the
  accumulator's datapath are fenced so that no wire has to cross a bank
  (`runs/route-2.rst`, specification "Floorplan").
- Both levels are signed off: `signoff run` gives SIGNOFF PASS on the
  partition of route-16 (29 checks) and on the top of top-route-7 (30
  checks), every group in both modes, each recorded in `runs/signoff.csv`.
  The top's drc runs the kit's main and extra rules with each partition as
  a black box, which its own passing run covers; lvs and levels take the
  partition by that run on the same GDS file.
- Setup and hold are met at sign-off at both levels, and flat timing of the
  whole block in OpenSTA (`make flat-timing`: each level's final netlist and
  SPEF, the partitions' netlists written again with their antenna cells,
  port budgets counted from the top's registers as at sign-off) meets setup
  and hold in both modes at both corners.
- Every port that switches has a buffer of its own at both levels
  (sign-off's port_buffers item passes), and neither level has a pin over
  the slew limit.
- The ECO stage (`make eco`, `make top-eco`) closes timing on a routed
  database at either level. A round delays the clock of each register that
  misses setup and has slack on its own outgoing paths (useful skew, which
  took the partition's ripple-carry endpoints in `u_mlp` from -1.77 ns to
  met), buffers every port that meets logic, sizes up or buffers the
  drivers of pins over a limit, repairs setup by sizing and pin swaps only,
  repairs hold in both modes, and routes again only the nets it touched
  (`runs/route-6.rst` to `runs/route-16.rst`). It also takes its own delay
  cells off a port register that has moved more than 0.35 ns after its
  clock's mean, sizes up or buffers the drivers of pins within 3% of a
  limit and of slow stages on failing paths, and buffers clock pins at the
  end of long leaf wires (`runs/route-15.rst`, `runs/top-route-7.rst`).
- The top keeps every TopMetal2 wire 5 um from the supply straps, which the
  kit's TM2.bR rule asks and its LEF does not (`runs/top-route-6.rst`).
- Scan chains are stitched by location after global placement, one per clock
  domain, and end neither on a synchronizer's first stage nor on a port
  register. The scan shift simulation (`make scan-sim`, review finding R12)
  passes through both chains of the routed partition of route-16, and
  fails on a broken chain (`make scan-sim-broken`). On the routed top of
  top-route-7, with route-16's netlist in each partition, it passes through
  all nine chains (13,712 shift cycles, 3,304 s of simulation in Icarus), as it did on
  top-route-6 with route-14's.
- The four-state reset simulation in Icarus (`make xsim`) finds no unknown
  control output after reset at either level; it found `mo_header` unknown
  before that register got its reset.
- Make reruns a stage only when the content of one of its inputs changes.

Open:

- Nothing is open at sign-off, and `signoff/pending` is empty. Left out of
  the sign-off runs, and written down here: the kit's density rules (no
  metal fill is drawn at either level; fill is left to the chip's
  assembly), and the antenna check on the partition's inputs at the top
  (the partition's abstract carries no antenna area; the top puts an
  antenna cell beside each of them and each gate they drive).
- `make signoff` (`scripts/signoff_all.sh`) chains every level, the sign-off
  command and the project's checks; it has not been run to its end from a
  clean checkout. The partition of record took eleven ECO rounds and the
  top three, each started by hand from the last one's database
  (`ECO_INPUT`), mostly with earlier versions of the ECO script. `make eco`
  and `make top-eco` now run rounds until one finds nothing left to repair
  (at most 12 and 4); a round on route-16's database stops at once. A clean
  build starts its rounds from a fresh route with today's scripts, so it
  does not reproduce the databases of record, and its sign-off result is
  not known. One clean build was started (`make finish` in a fresh clone
  of commit ae87003, 8 threads): synthesis to detailed route took 77
  minutes and ended with global-route overflow 0, 14 router violations and
  1 antenna net, and -0.751 ns of setup at global route (-2.164 ns at
  sign-off's capacitance before the first ECO round). That round buffered
  99 ports on the routed database and stopped at its next timing query
  (EST-0104), because port buffers are made in the database directly,
  which the round's parasitics do not follow. Placement now buffers every
  port, as the top's does (commit 4d596b0: 255 ports, utilization 53.7%,
  check-floorplan and the early sign-off run pass on a clean placement);
  a clean build has not been run past placement since, so whether `make`
  alone reaches a routed, signed-off partition is not known.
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
- The early-replay candidate stays fixed from its last full scan until it is
  taken, so under traffic the bucket replayed early may no longer be the
  fullest.
- The tree stage's port-register search skips scan ports, so the first
  register of the det_clk scan chain (`u_link_fifo.u_core_alive_sync.q[0]`,
  the synchronizer's last stage) stays 0.94 ns early until the ECO stage
  delays it. The tree stage's skip list is matched the wrong way round (a
  port name is used as the pattern), so only exactly named ports are
  skipped there.
- The detailed router reads back the wires it wrote with a pin extension as
  diagonal (DRT-1010), so every ECO round routes those nets again (about
  1,900 at the partition, 1,700 at the top). That makes each round's result
  move by up to half a nanosecond on unrelated paths (route-11 to route-12).
- Repair cannot time a net it adds before it is routed; the ECO stage
  estimates such nets from placement, and its setup repair adds no buffer
  (route-7: a new fanout buffer drove 286 fF once routed).
- The ECO's useful skew may move a top register on a partition bus by up to
  its setup room; `make check-top-clock` then bounds it (0.290 ns of 0.30
  on top-route-7).
- The ECO removes its delay cells from late port registers before the
  incremental global route starts, since the route stopped (GRT-0703) when
  they were removed inside it. The clock net that takes the register's pin
  keeps its old guides, which reached the first removed cell at the
  register, and the detailed router connects the pin from them (route-15
  and route-16: 0 violations, 0 opens at sign-off); the global router does
  not route that net again.
- The kit's antenna deck, made stricter so that a diode that only a
  higher metal joins does not count, run once by hand on top-route-7's GDS,
  marks five gates at cumulative ratios of 200.1 to 203.8 against 200: two
  hold cells of the top in the channels, two top logic cells, and one gate
  inside a partition (`runs/top-route-7.rst`). Sign-off's antenna check and
  the kit's deck pass; these are not mended.
- The ECO stage still buffers a port that has no buffer, with cells made
  in the database directly, and a round that does so stops at its next
  timing query (EST-0104). No database of record needed it; placement now
  buffers every port first.
- The partition's route stage left 14 router violations and 1 antenna
  net in the clean build of commit ae87003, where route-2 had none; the
  ECO rounds that route-2 went through were not reached there.
- The ECO's thresholds (3% of a limit, 0.8 ns of slew on a failing path,
  0.175 ns of clock slew at slow) come from the figures of route-14 and
  top-route-6 and are not derived from the specification.
- An ECO session ended with an error after writing its last report, because
  its script was edited while it ran (top-route-6's second round).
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
`N passed, N failed`. From an empty build folder it took about 13 minutes on
this machine (12 passed, 0 failed, 726 s of steps, on commit 4d596b0 in a
fresh clone; later commits change documents only).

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
| `make check-memories` | fails if any netlist instances the withdrawn shape |
| `make model`, `make model-seeded` | the Murphi models and their seeded faults (outside CI) |
| `make signoff` | every level to GDS, the sign-off command at each level and the checks above (hours) |

The documents are in `doc/`: the specification, the interface, the design
review table, the integration notes and the rebank note. Runs are recorded in
`runs/`.
