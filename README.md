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
The RTL was frozen at commit 6ca8711 and again at commit c10b070, which
splits the MLP's offset product over stages 8 and 9 and makes the trailer
report the coincidences dropped outside a frame before each start
(specification, "Normal operation" and "Frame start and drain"). The databases of
record were built from the RTL of the first freeze, so their sign-off
stands for that RTL. The partition of
record is route-16 (`build/bin_final18`): route-2's routed database (`make
finish`, commit 8aa0cff) after eleven rounds of the ECO stage (route-4 to
route-16), each from the last one's routed database, the last two with the
scripts of commit 1d723d3. The top of record is top-route-7
(`build/top12`): top-route-5's placement and clock tree (`make top-finish`,
commit 26534b2), routed again with commit 15c24de, two rounds of the ECO
stage (top-route-6) and a third against route-16's views (commit 1d723d3),
with route-16's GDS merged. The RTL of the second freeze has gone through
the flow of this commit in trial runs (route-17, top-route-8) and is not
yet signed off.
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
| Partition utilization | 53% | 53.7% placed in the outline of the second freeze, 59.4% after the tree stage (route-17); 53.4% placed, 61.3% after the tree and 62.5% final in the first (route-2, route-16) | `make check-floorplan`, `runs/route-17.rst`, `runs/route-16.rst` |
| Top-logic utilization | 58% | 58.0% placed (top-route-8, with route-16's partition); 60.1% in top-route-5 to -7 | `make check-top-floorplan`, `runs/top-route-8.rst` |
| Partition size | about 17,000 cells | 29,745 logic cells, 36,592 in all, at 64 buckets (second freeze) | synthesis |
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
- The RTL is frozen again at commit c10b070. The MLP's 15 by 12-bit offset
  product, which ended in a ripple of about forty gates and was the
  partition's worst path (route-5: -1.772 ns before useful skew), is split
  into two registered partial products, and stage 9 forms the point in one
  three-input add; the latency stays nine cycles and the outputs are
  unchanged to the bit. The trailer word "coincidences dropped outside a
  frame" now reports the drops since the previous start instead of 0; the
  reference model and both benches check it, and they failed on the RTL
  before. Both benches pass every run; the replay latency is 4 cycles and
  the sustained rate 1.530 events a cycle. Coverage and mutants meet their
  bars at both levels and run in CI, as do the front-end unit benches.
- The outlines are fixed at the second freeze: the partition's core is
  1,355.04 x 1,364.58 um in a die of 1,375.20 x 1,387.26 um (1.908 mm2,
  goal 1.91 mm2), two rows more than at the first freeze; the top's column
  is sized with 15% growth from its netlist, and with route-16's partition
  the top's die was 3,253.92 x 2,872.80 um (9.348 mm2, goal 9.4 mm2). Both
  floorplan checks hold placed utilization within one point of target.
- Both levels go through every stage to GDS. The partition routes with no
  global-route overflow and ends detailed routing with no violation and no
  antenna net: during global placement the pin channels and the
  accumulator's datapath are fenced so that no wire has to cross a bank
  (`runs/route-2.rst`, specification "Floorplan"). The clean build of
  route-17 ended its route stage with 2 antenna nets after three rounds of
  repair; the stage now runs up to five.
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
  met), sizes up or buffers the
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
- The tree stage builds branches and leaves of sg13g2_buf_8, repairs hold to
  the SDC's uncertainty, matches its port-register skip list the right way
  round, follows scan data pins from `scan_in`, and reports the cells it
  adds by step and master and the hold cells by the paths they serve
  (`runs/cts-1.rst`: 61.5% to 59.3% after the stage on one placement).
- The global-route stage routes every repair incrementally and repairs
  antennas there, and detailed routing follows that stored route, so the
  timing after repair is timed on the route that is built. Antennas are
  repaired to 10% under the kit's ratio before and after detailed routing.
  Estimates after placement take sign-off's corner capacitance, and at slow
  20% more (`flow/config/common.tcl`). `scripts/stage_figures.py` lists
  setup and hold after each stage.
- An ECO round routes again only the nets it changes; on route-16's
  database a reroute-only round changes no wire and takes half the time
  (`runs/eco-1.rst`). A port without its own buffer stops a round with
  the port's name.

Open:

- Nothing is open at sign-off of the databases of record, and
  `signoff/pending` is empty. Left out of
  the sign-off runs, and written down here: the kit's density rules (no
  metal fill is drawn at either level; fill is left to the chip's
  assembly), and the antenna check on the partition's inputs at the top
  (the partition's abstract carries no antenna area; the top puts an
  antenna cell beside each of them and each gate they drive).
- The RTL of the second freeze is not signed off. `make signoff`
  (`scripts/signoff_all.sh`, which now runs independent steps side by side
  and records each step's time) has not been run to its end from a clean
  checkout. A clean build of this flow (route-17, 5 threads beside three
  other runs) placed at 53.7%, routed with 0 router violations and 2
  antenna nets in 115 minutes, and read -1.701 ns extracted before its
  first ECO round against -0.251 ns at global route: long nets extract up
  to twice their estimate (`runs/route-17.rst`). With the slow corner's
  estimate 20% higher (route-18, from route-17's tree) repair left
  -0.571 ns and extraction read -0.448 ns (TNS -8.8), with 0 violations
  and 0 antenna nets, and its first two ECO rounds left -0.150 and
  -0.044 ns, where
  route-17's rounds went -1.175, -0.027, -0.267, +0.036 and +0.027 ns
  without ending: see the ECO's leaf buffering below. Sign-off on
  route-17's final database passes 28 groups, slack (setup +0.024 ns,
  hold +0.040 ns), electrical, equiv, lvs, drc and routing among them,
  and fails clocks: the `cfg_req` port registers 1.169 ns after
  core_clk's mean at slow (bound 0.5 ns) and a clock pin at 390 ps of
  slew at typical (bound 150 ps). It fails record too, since
  `runs/signoff.csv` holds the first freeze's figures. The top ran through the new
  floorplan, tree and route with route-16's views (top-route-8). How many
  ECO rounds a clean build needs, and whether it signs off, is not known.
- Both levels exceed their planned sizes; the specification's "Size and
  outline" gives the counts and the choice of 64 buckets.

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
- The early-replay candidate stays fixed from its last full scan until it is
  taken, so under traffic the bucket replayed early may no longer be the
  fullest.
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
- A stricter copy of the kit's antenna deck, run once by hand on
  top-route-7's GDS, marked five gates at cumulative ratios of 200.1 to
  203.8 against 200 (`runs/top-route-7.rst`). Both levels now repair
  antennas to 10% under the ratio before and after detailed routing; the
  project keeps no copy of that deck, and the kit's rules through
  `signoff run` judge.
- The ECO's thresholds (3% of a limit, 0.8 ns of slew on a failing path,
  0.175 ns of clock slew at slow) come from the figures of route-14 and
  top-route-6 and are not derived from the specification.
- An ECO session ended with an error after writing its last report, because
  its script was edited while it ran (top-route-6's second round, and
  route-17's sixth, whose database and timing stand).
- The flow scripts of the two levels still repeat each other in places
  (placement, the floorplan checks and the stage headers).
- 168 of the tree stage's 198 hold cells (`runs/cts-1.rst`) serve scan
  inputs whose chain hops between a gated and a free clock branch; gated
  registers are clocked 0.62 ns (slow) and 0.28 ns (fast) after free ones.
  Stitching the chains by clock branch has not been tried.
- The tree stage repairs hold to the SDC's uncertainty without a further
  margin; the global-route stage then leaves endpoints within its own
  0.05 ns margin (RSZ-0064) and, in route-17, a few ps below zero at fast,
  which the ECO stage mends.
- The ECO stage's detailed route takes the clock tree's double-spacing rule
  off every net that the round does not change, because the router read
  back 267 Metal1 and Metal2 spacing violations between those nets and the
  rails on a database that passed sign-off's drc, and rerouted them every
  round (`runs/eco-1.rst`). A clock net that a round does change keeps the
  rule and can bring such violations back at its own pins. The cause of
  route-2's DRT-1010 was not found again: it did not occur with extraction
  in a session of its own.
- Global-route estimates of long nets stay below their extraction, so the
  slow corner's estimate takes 20% on top of sign-off's 12% (from two
  routed partitions, `flow/config/common.tcl`); shorter nets are then
  estimated high.
- The ECO's leaf buffering (pins over 0.175 ns of clock slew at slow) put a
  sg13g2_buf_8 on the same two leaves of `cfg_req_data` in each of
  route-17's five rounds without lowering their slew, so the rounds do
  not end and those port registers drift to 0.97 ns after core_clk's mean,
  past sign-off's 0.5 ns port skew bound (`runs/route-17.rst`). A round now
  leaves a leaf alone once an ECO leaf buffer drives it; splitting a leaf's
  sinks by place is not done, so such a leaf keeps its slew.
- The ECO stage repairs antennas on the nets it routes again only over the
  kit's ratio itself, without the route stage's 10% margin.
- The top's global routes are resistance-aware, because the plain router
  sent far clock leaves round a partition. That route overflows in more
  cells (12 against 1 in a trial, limit 24), runs about twice as long and
  left setup at -0.252 ns instead of -0.046 ns after repair on estimates.

## Using the repository

The project needs these tools on the path: `signoff` (the sign-off command,
whose verdict is the only sign-off), Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, Python 3, Tcl, and KLayout for pictures.
The IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2` and the OpenROAD flow's
IHP platform files from `$FLOW_HOME/platforms/ihp-sg13g2`; nothing of either is
copied into the repository. `make model` also needs Debian's `rumur`.

The test command that CI runs is

    bash .ci/run

It runs the model self-test, the front-end unit benches, the four-state
reset simulation, the memory set-up, sign-off's lock, design, bench, mutant and coverage checks at both
levels, the partition's flow through placement with its checks, the early
sign-off run at each level, and the memory check, and ends with a line
`N passed, N failed`. From an empty build folder in a fresh clone of commit
2e90e15 it gave 13 passed, 0 failed, with 1,112 s of steps while three
OpenROAD runs shared the machine (726 s on an idle machine for commit
4d596b0). Later commits change no step that CI runs, only the global-route
estimate, the antenna rounds and documents.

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
| `make signoff` | every level to GDS, the sign-off command at each level and the checks above, independent steps side by side, with each step's time in `build/signoff_all/times.txt` (hours) |
| `python3 scripts/stage_figures.py BUILD` | setup and hold after each partition stage, from the stage reports |
| `make -C tests/units/frontend test lint timing` | front-end unit benches, their lint, and the MLP's longest paths at the slow corner |

The documents are in `doc/`: the specification, the interface, the design
review table, the integration notes and the rebank note. Runs are recorded in
`runs/`.
