Sardine-BIN hand-off notes
==========================

Sardine-BIN is handed over as one hard block, ``sardine_bin``, in IHP SG13G2.
It holds four instances of the hardened partition ``bin_partition``
(``u_part0`` to ``u_part3`` in a 2x2 array, the south pair mirrored), each with
four single-port 256x64 SRAMs and one two-port 512x32, and a column of the top's
own logic along the east edge. Ports, formats and registers are in the
Sardine-BIN interface document, the memory controller and clock balancing
in the Sardine-BIN integration notes, and the derivations in the Sardine-BIN
specification.

Every view comes from the run of record, which the manifest and the README
name together with the commit it was built from.

Release 1.2
-----------

Release 1.2 mends two faults of the RTL (the top trailer's order and a
lowered ``REPLAY_THRESHOLD``, see the release notes) and holds ECO eco1's
change in its sources. Both levels are laid out again from synthesis (runs
route-25 and top-route-14), and ``make handoff HANDOFF_RUN=route-25``
writes every view of the table below again; its manifest is
``views/MANIFEST.tsv``. No port, pin, pin order, outline, layer, supply,
keep-out or port budget changes at either level, and both LEF views are
unchanged. The partition's core_clk chain (chains 0, 2, 4 and 6) holds
5,811 flops, and the top's chain (chain 8, 6,824 flops) is still the
longest. The block's core_clk insertion delay at fast rises to 1.710 ns
(see "Clocks and resets").

Release 1.1
-----------

Release 1.1 changes the partition's logic by functional ECO eco1 (early
replay only on a bucket that is still the fullest) and nothing the chip
integrates against. No port, pin, pin order, outline, layer, supply,
keep-out, port budget or clock insertion target changes at either level.
The top's own layout is release 1.0's. Release 1.1's views and their
manifest are those of commit 3edabb9 (``views/eco1/`` there), where
``make eco1-handoff`` writes them into ``build/handoff_eco1``.

.. list-table:: Views that change in release 1.1
   :header-rows: 1

   * - View
     - Change
   * - partition GDS, DEF, netlists, SPEF
     - 22 gates and one scan flop added, 7 gates removed, 5 antenna
       diodes; 83 nets new or with new wires (the patch's, and 13 held
       nets set free where the new cells' pins lie under them); every
       other cell and wire in place
   * - partition Liberty models
     - the timing of the changed paths; the partition's LEF is unchanged
   * - partition scan chain list
     - chain 0 (``core_clk``) holds 5,791 flops, one more, with
       ``u_packer.scan_clean`` right ahead of ``early_valid``
   * - top GDS
     - streamed again from release 1.0's top DEF with the new partition
   * - top Liberty models
     - written again with the new partition's models; the top's LEF,
       netlist, DEF, SPEF and SDC are release 1.0's

The top's chain (chain 8, 6,824 flops) is still the longest, so the scan
test time does not change.

Delivered views
---------------

``make handoff`` writes the views into ``build/handoff/``, with a folder for
each level and one for the memory set-up, and the manifest beside them.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Notes
   * - GDS
     - both
     - the top's GDS has the partitions' and the SRAMs' GDS merged in
   * - Verilog netlist for LVS
     - both
     -
   * - Verilog netlist for simulation
     - both
     - SRAM models are the kit's, from the memory set-up
   * - SPEF
     - both
     - one per sign-off corner (see "Corners and margins")
   * - SDC
     - both
     - one per mode, ``func`` and ``shift``
   * - DEF
     - both
     - final placement and routing
   * - Abstract LEF
     - both
     -
   * - Liberty
     - both
     - one per corner
   * - Partition LEF and Liberty
     - partition
     - the abstract and timing models that the top was built and signed off
       with
   * - Memory set-up
     - SRAMs
     - the set-up script, and the run-time LEF, Liberty, GDS and Verilog
       views that it builds from the installed kit without the withdrawn
       512x64, listed with their sha256
   * - Scan chain list
     - both
     - every chain with its flops from ``scan_in`` to ``scan_out``
   * - Power grid
     - both
     - straps, pitches and layers of each level's grid
   * - Manifest
     -
     - every file with its size and sha256, the run of record and its commit

The partition's abstract blocks Metal1 to Metal5 over its whole outline and
leaves TopMetal1 to its supply pins. Its Liberty models are written in the
functional mode from the routed partition with its extracted parasitics, and
the top's sign-off times the partitions through them. Flat timing of the whole
block, with each partition's netlist and SPEF in full, covers both modes at the
slow and fast corners.

Rebuilding the hand-off
-----------------------

Only the LEF and Liberty views of both levels are kept in the repository, in
``views/``, with the manifest of the run of record (``views/MANIFEST.tsv``).
GDS, netlists, SPEF and DEF are rebuilt from the release commit. ``make
signoff`` builds both levels, and each level's sign-off compares the LEF and
Liberty views that the build writes with the committed ones (exact for LEF,
Liberty figures within 1%). ``make handoff HANDOFF_RUN=NAME`` then writes the
whole hand-off, and ``make handoff-compare HANDOFF_MANIFEST=views/MANIFEST.tsv``
compares it with the manifest file by file.

Two kinds of file carry the time at which they were written, so their bytes
differ in every rebuild. In a SPEF the ``*DATE`` line of the header is masked,
and in a GDS the date words of every library and structure header (modification
and access time) are zeroed, before the content is hashed. The manifest gives
both hashes for these files, and the compare uses the masked one. Every other
file must match its manifest entry byte for byte.

Pins
----

The block's signal pins are on Metal3 on the west and east edges and on
Metal4 on the north and south edges.

.. list-table:: Pins of ``sardine_bin`` by side
   :header-rows: 1

   * - Side
     - Ports
     - Clock
     - Input and output delay, functional mode
   * - West
     - ``ev0_*`` to ``ev3_*`` in segment order, link 0 to the north
     - ``det_clk``
     - 4.5 ns of 10 ns (45%)
   * - West, between the partition rows
     - ``det_clk``, ``det_rst_n``
     -
     - see "Clocks and resets"
   * - East, from 270 um above the south edge
     - ``mc_*``
     - ``core_clk``
     - 3.5 ns of 8.695 ns (40%)
   * - East, from 270 um above the south edge
     - ``frame_state[1:0]``
     - ``core_clk``
     - output 4.35 ns (50%)
   * - North, over the column
     - ``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_en``,
       ``scan_in[8]``, ``scan_out[8]``
     - ``core_clk``
     - scan ports 50% of their clock's period
   * - North, over ``u_part0`` and ``u_part1``
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - chain's own
     - 50% of their clock's period
   * - South, over ``u_part2`` and ``u_part3``
     - ``scan_in[7:4]``, ``scan_out[7:4]``
     - chain's own
     - 50% of their clock's period

In the ``shift`` mode every port has 10 ns, a quarter of the 40 ns period. The
budgets assume a ``sg13g2_buf_4`` driving each input, 20 fF on each
``ev*_ready`` and 10 fF on every other output. Each delay is counted from the
mean arrival of its clock at the block's own registers, as sign-off counts it,
so the chip's clock tree has to deliver each clock to the block early by the
block's insertion delay (integration notes, "Clocks and resets").

The partition's pins matter only to a team that reuses its views. Its link
pins and ``det_clk`` are on the west edge, the crossbar, memory,
configuration and status buses with ``core_clk`` on the east edge above the
macros, and the scan pins, ``test_mode`` and ``part_id`` on the north edge. Its
links have 5.7 ns of 10 ns (57%), which is the top's 4.5 ns and 1.2 ns for the
top's wire and repeaters. Its buses are registered at both ends and have half
the period, 4.35 ns of 8.695 ns (50%), and ``part_id`` has 1.0 ns.

Clocks and resets
-----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Port
     - Functional
     - Shift
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - 115 MHz (8.695 ns)
     - 25 MHz (40 ns)
     - 0.26 ns, shift 0.30 ns
     - 0.05 ns
   * - ``det_clk``
     - 100 MHz (10 ns)
     - 25 MHz (40 ns)
     - 0.30 ns
     - 0.05 ns

The two clocks are asynchronous, and every crossing between them lies inside
a partition. Each clock enters at one port buffer and has no divider or
generated clock inside. ``core_clk`` must be the memory controller's user
clock.

The chip's tree must allow for the block's insertion delay, from the clock
port to the registers' clock pins, as measured on route-25 and
top-route-14 (``make check-top-clock`` for the block, the partition's
views for the partition alone, which give its registers' range and mean):

.. list-table:: Insertion delay
   :header-rows: 1

   * - Clock
     - Block, latest register, slow
     - Block, latest register, fast
     - Partition alone, slow
     - Partition alone, fast
   * - ``core_clk``
     - 3.674 ns (top's registers)
     - 1.710 ns (top's registers)
     - 1.533 to 3.022 ns, mean 2.410
     - 0.728 to 1.343 ns, mean 1.092
   * - ``det_clk``
     - 1.894 ns (partitions' registers)
     - 0.818 ns (partitions' registers)
     - 0.381 to 1.343 ns, mean 1.259
     - 0.176 to 0.579 ns, mean 0.547

A partition's own registers sit behind its core_clk pin, which the block's
tree reaches in 0.48 to 0.51 ns at fast (1.14 to 1.19 ns at slow), by the
partition's own range, so its latest registers are later than the top's
(up to about 1.85 ns at fast); ``make check-top-clock`` bounds the top's
registers and the partitions' port registers. Release 1.0 (route-22,
top-route-12) read 3.130 and 1.369 ns for core_clk at the top's
registers.

.. list-table:: Resets
   :header-rows: 1

   * - Port
     - Domain
     - Minimum low time
     - Rules
   * - ``core_rst_n``
     - ``core_clk``
     - 80 ns
     - active low, asserted asynchronously, released through two-stage
       synchronizers in the top and in each partition, and must also reset
       the memory controller's user side
   * - ``det_rst_n``
     - ``det_clk``
     - 80 ns
     - active low, asserted asynchronously, released through a two-stage
       synchronizer in each partition

Each reset's wire from its port is bounded to one period of its own clock
without clock latency, and has no hold check. What a reset of one domain does
alone is in the interface document, "Reset rules". ``test_mode`` bypasses the
synchronizers, so both resets must be held high through scan shift.

Supplies and layers
-------------------

The supply pins are ``VDD`` and ``VSS`` on TopMetal2 straps, 8 um wide, in
pairs 20 um apart every 151.2 um over the whole die, partitions and keep-out
included. There is one supply domain at 1.2 V nominal.

.. list-table::
   :header-rows: 1

   * - Level
     - Signal routing
     - Power grid
     - Supply pins
   * - ``bin_partition``
     - Metal2 to Metal5, Metal1 for pin access
     - Metal1 rails, Metal5 over the SRAMs, TopMetal1
     - TopMetal1
   * - ``sardine_bin``
     - Metal2 to TopMetal2, Metal1 for pin access
     - Metal1 rails, TopMetal1 in the column and the channels, TopMetal2
     - TopMetal2

The specification's static IR-drop limit of 3% is shared as 2% in each
partition and 1% in the top, and sign-off holds each level to its share.

On the databases of record, sign-off read a static drop of 0.106% (VDD) in
the partition and 0.146% (VSS) in the top, at the power of the partition
bench's and the top bench's workload runs at typical: 25.16 mW for one
partition and 134.3 mW for the whole block.

South-east keep-out
-------------------

A 250 x 250 um area at the die's south-east corner is kept for the chip's
process and temperature monitor. It holds no cells and no rows, and it has a
placement blockage and obstructions on Metal1 to Metal5 and every via layer up
to TopVia1. TopMetal1, TopVia2 and TopMetal2 may cross it. The supply straps of
the column (TopMetal1) and of the die (TopMetal2) do, and a signal wire may
pass over it on those layers but cannot drop into it. The east pins start
20 um above it. The top's floorplan check (``make check-top-floorplan``) tests
the blockage, the obstructions, the cells, the supply wiring and the pins
against these rules.

Fill and density
----------------

Both levels fill their rows with the kit's plain filler cells (no decap
cells). No metal, active or poly fill is drawn at either level, so every
density rule of the kit is left to chip assembly: Activ (AFil.g to AFil.g3),
GatPoly (GFil.g), Metal1 to Metal5 globally and in 800 um windows (Mn.j,
Mn.k, MnFil.h and MnFil.k), and TopMetal1 and TopMetal2 (TM1.c, TM1.d, TM2.c
and TM2.d). Fill inside the keep-out follows the monitor's own rules.

Sign-off's drc runs the kit's main and extra rules at both levels and allows no
marker, but not its density deck, which the sign-off configurations do not
enable. The partition is checked with the SRAMs as the kit's black boxes, and
the top with each partition as a black box that its own passing run covers.
The chip's full deck, density included, therefore first runs on the assembled
GDS.

Antennas at the partition inputs
--------------------------------

The partition's abstract carries no antenna figures, so at the top the
antenna check cannot see the gates behind a partition input, nor the driver
behind a partition output, which joins its net only through the partition's
own upper metal. The top therefore places an ``sg13g2_antennanp`` beside every
partition input pin and beside every top-level gate that a partition output
drives, before global routing. The partition, in turn, has an
``sg13g2_antennanp`` on each of its own input ports, since its own check does
not see the top's wire. Both levels repair antennas to 10% under the kit's
ratio before and after detailed routing, and the ECO rounds repair the nets
they reroute to the ratio itself.

Sign-off's antenna check is OpenROAD's ``check_antennas`` by the technology
LEF's rules, and it must find nothing on any net it can see. It does not check
a net across the partition boundary with both levels' metal counted, and the
kit's KLayout antenna deck is not part of sign-off. A stricter copy of that
deck, run once by hand on the GDS of top-route-7, which was built before the
10% margin, marked a few gates just over the ratio (run record top-route-7).
We recommend running the kit's antenna deck on the assembled chip, where it
sees both levels flat.

That stricter deck was not run on the databases of record.

Test
----

The block is full scan with one chain per clock domain in each partition and
one for the top's own registers, so no chain needs a lockup latch. Chains are
stitched by location after global placement, and none ends on a
synchronizer's first stage or a port register. The clock gates are
``sg13g2_slgcp_1``, with their test enable on ``test_mode``.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Registers
     - Clock
     - Flops
   * - 0, 2, 4, 6
     - ``u_part0`` to ``u_part3``
     - ``core_clk``
     - 5,811 each
   * - 1, 3, 5, 7
     - ``u_part0`` to ``u_part3``
     - ``det_clk``
     - 793 each
   * - 8
     - the top's own
     - ``core_clk``
     - 6,824

The lengths are those of route-25 and top-route-14.

``test_mode`` is held high for the whole test and low in functional
operation. ``scan_en`` is high while shifting and low for capture. Both clocks
shift at 25 MHz. Loading one pattern takes as many shift cycles as the longest
chain, 6,824 (chain 8), which is 273 us at 25 MHz, and unloading overlaps the
next load.


The project's scan shift simulation shifts through every chain of the final
netlists, and its result on the run of record is in the README. Sign-off times
the ``func`` and ``shift`` modes only, so capture with ``test_mode`` high at
the functional clocks is not signed off. The implementation's own mode leaves
``test_mode`` and ``scan_en`` free at the functional periods, which times those
paths while the block is built, though not at sign-off.

The SRAMs are not on any chain. Their BIST ports are tied inactive inside the
partition and ``A_DLY`` and ``B_DLY`` are tied high, so no block pin reaches
them, and memory test is left to the chip.

Corners and margins
-------------------

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - SRAMs
     - Parasitics
     - Checked
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - extracted, capacitance times 1.12
     - setup and hold, both modes
   * - typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - extracted
     - setup and hold, power, IR drop and clock slew
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - extracted, capacitance times 0.88
     - setup and hold, both modes

Every corner takes a derate of 5% on cell and net delays (0.95 early, 1.05
late) and the uncertainties of "Clocks and resets". The specification binds
setup at slow and hold at slow and fast. Sign-off also holds every port
register within 0.5 ns of its clock's mean arrival, clock pins to 150 ps of
slew at typical, and every pin to the slew, capacitance and fanout limits of
the Liberty files. The kit's extraction rules are nominal only, so the slow
and fast parasitics are the nominal extraction scaled.

.. list-table:: Worst slack at sign-off, route-25 and top-route-14
   :header-rows: 1

   * - Level
     - Setup, slow
     - Hold, fast
     - Hold, slow
   * - ``bin_partition``
     - +0.101 ns
     - +0.051 ns
     - +0.181 ns
   * - ``sardine_bin``, partitions by their models
     - +0.700 ns
     - +0.052 ns
     - +0.227 ns
   * - flat, both netlists in full
     - +0.164 ns (``core_clk``), +0.994 ns (``det_clk``)
     - +0.052 ns
     - +0.181 ns

The figures are those of the functional mode. In the shift mode setup has
more than 25 ns to spare and hold is the same.

Open items and known weaknesses
-------------------------------

- Release 1.2: the partition passes sign-off (route-25), and the top
  passes every group but goals, where the sustained rate of a peaked axial
  share and of owners in turn with tiles in turn by each link are listed
  misses (top-route-14). A single ``make signoff`` of release 1.2's
  sources from a fresh clone (rebuild-4) gave the same databases byte for
  byte and the same verdicts once the top's timing models were written
  with their groups sorted. Release 1.0 (rebuild-1) and 1.1 passed at
  both levels.
- The worst ``core_clk`` port register of the partition ends 0.499 ns after
  the clock's mean arrival at slow, against the bound of 0.5 ns (release
  1.0: 0.434 ns).
- Density and fill are left to chip assembly (see "Fill and density").
- Antennas across the partition boundary are protected by diodes but not
  checked with both levels counted (see "Antennas at the partition inputs").
- The 80 ns minimum reset length rests on the synchronizer count. Simulation
  has no metastability, so the link FIFO's bench passes shorter resets too,
  and they prove nothing. Hold each reset low for at least 80 ns.
- The sustained rate of about 1.5 events a cycle holds for an even axial
  share with reads returning 10 to 60 cycles after the command, where each
  owner's tiles follow each other over all its events. Where each link
  takes an owner's tiles in turn for its own events, the four partitions
  run in lockstep and the block reaches about 1.32 events a cycle. A slower
  controller lowers the rate (about 1.2 events a cycle with reads up to 90
  cycles later). Under a peaked axial share (3/8 on each centre quarter) the block
  reaches about 0.84 to 1.06 events a cycle, whatever ``REPLAY_THRESHOLD``
  is programmed (specification, "Sustained-rate workloads").
- In release 1.0 the early-replay candidate is fixed from its last full
  scan until it is taken, so under traffic the bucket replayed early may
  no longer be the fullest. Release 1.1 mends this. Both releases can issue
  the top trailer ahead of a partition's last trailer beats under command
  stalls, and neither queues a bucket at once when ``REPLAY_THRESHOLD`` is
  lowered below its line count; release 1.2 mends both.
- The chains are far from equal in length, so the top's chain sets the test
  time.
- Capture with ``test_mode`` high is not a signed-off mode (see "Test").
