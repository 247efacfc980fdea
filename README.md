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
the east edge, with the logic west and north of them (route-4 changes only
wires and a few hundred cells of it). The placed partition of the same run
is in `runs/partition_place.png` and the routed top level of run
`top-route-3` in `runs/top_route.png`.

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/`.
The RTL has been frozen since commit 6ca8711; later commits change
synthesis and flow scripts, testbenches and documents only. Partition figures
are from run route-4 (route-2's routed database, commit 8aa0cff, with one
incremental ECO round and a Metal1 reroute, scripts of commits b70f44e and
50019fc), top figures from run top-route-4 (top-route-3's `make top-finish`,
commit b70f44e, against route-4's views, from its delay line onward with
commit 50019fc's setup repair at global route), and sign-off figures from `signoff run`
on the databases named there, recorded in `runs/signoff.csv`. The flow reads
extracted parasitics with sign-off's corner capacitance (12% up at slow,
12% down at fast). "Estimate" marks figures from placement or global-route
parasitics.

| Target | Required | Measured | Source |
|---|---|---|---|
| Withdrawn 512x64 instanced by no netlist | none | none (`make check-memories`) | CI |
| Replay latency, record to written count | at most 6 cycles | 4 cycles | partition bench `test=latency` |
| Sustained rate, all links saturated | about 1.5 events a cycle (sign-off bound 1.45) | 1.530 events a cycle over 262,144 cycles | top bench `test=workload`, `runs/bench-1.rst` |
| Core clock 8.695 ns, slow corner, setup | WNS >= 0 | partition: -1.939 ns at sign-off (route-4; -2.127 ns on route-2); top: -0.553 ns at sign-off, on the top's own paths (top-route-4; -1.085 ns on top-route-3, -5.570 ns on top-route-2); partition after a second ECO round -1.772 ns (route-5) | `runs/route-4.rst`, `runs/route-5.rst`, `runs/top-route-4.rst` |
| Detector clock 10 ns, slow corner, setup | WNS >= 0 | partition met; top met at sign-off (top-route-4) | `runs/route-4.rst`, `runs/top-route-4.rst` |
| Hold, fast corner | WNS >= 0 | partition +0.046 ns (flow, extracted); top -0.066 ns at sign-off on `scan_in[0]` into u_part0 (-0.027 ns on top-route-3, -1.538 ns on top-route-2) | `runs/route-4.rst`, `runs/top-route-4.rst` |
| Partition routing | no overflow, no violation | 0 router violations, 0 antenna nets, sign-off's drc passes (route-4) | `runs/route-4.rst` |
| Top routing | no overflow, no violation | overflow 0; 0 router violations, 0 antenna nets (top-route-4) | `runs/top-route-4.rst` |
| Partition utilization | 53% | 53.4% placed (`make check-floorplan`), 62.1% final (route-4) | `make check-floorplan`, `runs/route-4.rst` |
| Top-logic utilization | 58% | 59.7% placed (top-route-3), 71.7% final (top-route-1) | `runs/top-route-1.rst`, `runs/top-route-3.rst` |
| Partition size | about 17,000 cells | 29,820 logic cells, 36,650 in all, at 64 buckets | synthesis |
| Top size, own cells | about 12,000 cells | 16,943 logic cells, 18,216 in all | synthesis |
| Channels between partitions | at most 40 um | 39.84 um at most | top floorplan check |
| Keep-out, south-east | 250 x 250 um | 250 x 250 um, no cells | top floorplan check |
| Coverage, lines and branches | 90% | partition 97.4% / 97.0%, top 97.7% / 96.9% | `signoff --only coverage`, CI |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30 and 19 of 20 (partition), 26 of 30 and 20 of 20 (top) | `signoff --only mutants`, CI |
| Static IR drop | 2% partition, 1% top | top 0.15% (top-route-4), partition 0.09% (route-4) | sign-off runs |
| Sign-off | SIGNOFF PASS at both levels | not signed off: partition SIGNOFF OPEN (slack, electrical), top without drc open on slack, electrical, lvs and levels | see below |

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

- The partition (route-4: route-2 with one incremental ECO round and a
  Metal1 reroute pass, `build/bin_final6`, sign-off recorded in
  `runs/signoff.csv`) gives SIGNOFF OPEN: 27 checks pass, drc, clocks,
  routing, antenna, LVS, IR drop (0.09%), structure, equiv, rtl, crossings,
  gatesim, power, bench, coverage and mutants among them, and only two stay
  open under their pending rows: slack (setup -1.939 ns at slow, 217
  endpoints; hold met) and electrical (22 slew and 17 capacitance pins on
  accumulator nets, and 105 ports with no buffer between them and the
  logic, since the flow buffers no port). The round delayed the det_clk
  port register that failed route-2's clocks check, together with the other
  stage of its synchronizer. It improved WNS by 0.19 ns only: its new
  buffers were routed after every kept wire and came out longer than repair
  estimated. Its first database (`build/bin_final4`, the one the top was
  built against) failed drc on two M1.e spacings, Metal1 wires that the
  reroute ran 0.18 um from an SRAM edge; the pass blocks Metal1 along the
  SRAM edges and routed those nets again (runs/route-4.rst).
- The top (top-route-4, built against route-4's views) no longer misses
  on its clocks: each pair of partitions gets one buffer that drives a leaf
  at each pin, the far one across the near partition on TopMetal2, and a
  stage of its own sets the core_clk delay line from a global route
  (top-route-3); the global-route stage now also repairs setup with a 0.3 ns
  margin (top-route-4). Its sign-off without drc (`signoff run
  signoff/sardine_bin.toml -D build=build/top7 -D views=build/top6/views -D
  partition=build/bin_final4 --record --only` every group but drc) passes
  24 checks, clocks, routing, antenna, IR drop (0.15%), gatesim, power,
  crossings, placement, structure, equiv, rtl, bench, coverage and mutants
  among them, and leaves open: slack (setup -0.553 ns at slow on 8 of the
  top's own endpoints, crossbar head registers and `mi_data`; hold
  -0.066 ns on `scan_in[0]` into u_part0), electrical (7 antenna cells at
  partition pins over the slew limit, 13 crossbar registers over 600 fF,
  172 ports with no buffer), lvs and levels (the merged partition, route-4's
  first database, is not signed off). `make check-top-clock` passed on
  top-route-3 and fails on top-route-4 by 0.034 ns: u_part0's core_clk pin
  arrives 0.2 ns after the other three at fast, and its leaf net was not
  examined. The top has no ECO stage on its routed database.
- A second partition ECO round (route-5, `build/bin_final7`, not recorded)
  gives SIGNOFF OPEN with setup -1.772 ns (41 endpoints, -19.2 ns in all)
  and 12 slew and 8 capacitance pins; the top has not been built against
  it.
- The top's drc has no result. On top-route-2 two of its decks finished
  with no error in 68 minutes; the deck that needs about 20 GB was ended by
  the out-of-memory killer while other runs shared the machine.
- Flat timing across the hierarchy (`make flat-timing`) has only run on
  top-route-1 with route-1, where it failed in every mode and corner because
  129 drivers at the partition pins are only partly annotated.
- `make signoff` (`scripts/signoff_all.sh`) chains every level, the sign-off
  command and the project's checks; it has not been run from a clean
  checkout, and the ECO's second pass (`ECO_REROUTE_ONLY`) is not part of
  it.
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
- The ECO stage keeps every wire it does not touch, but its new nets are
  routed round the kept ones and came out longer than repair estimated:
  route-4's round took WNS only from -2.127 to -1.938 ns, and TNS grew.
  The detailed router reads back the wires it wrote with a pin extension as
  diagonal (DRT-1010), so each round reroutes those nets too (about 1,900).
- Neither level buffers its ports (electrical's port_buffers item).
- u_part0's core_clk leaf is 0.2 ns later than the other three at fast in
  top-route-3 and top-route-4; its net was not examined.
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
`N passed, N failed`. From an empty build folder it took about 19 minutes on
this machine with other runs sharing it (12 passed, 0 failed, 1,149 s of
steps, on commit e27ba16 in a fresh clone; later commits change documents
only).

| Target | What it builds or checks |
|---|---|
| `make mem` | run-time SRAM views in `build/mem`, without the 512x64 |
| `make synth floorplan pdn scan global-place place` | partition stages in `build/bin_partition` |
| `make cts groute route eco finish` | clock tree, global route with repair, detailed route, timing ECO (one round a run, set in `flow/config/eco.tcl`; `ECO_INPUT` starts a further round from an ECO database, `ECO_REROUTE_ONLY=1` reroutes without repair), fill, extraction, netlist and GDS of the partition |
| `make check-floorplan [DB=...]` | floorplan and scan targets on a partition database |
| `make partition-views` | the partition's LEF, netlist and per-corner Liberty for the top |
| `make top-synth top-floorplan top-pdn top-scan top-place` | top stages in `build/sardine_bin` |
| `make top-cts top-line top-groute top-route top-finish` | the top's clock tree, its core_clk delay line on a global route, routing and GDS |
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
