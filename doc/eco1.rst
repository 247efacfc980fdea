Functional ECO eco1
===================

Release 1.1 is release 1.0 with one functional change, made as an ECO on
release 1.0's final partition database. Early replay now starts only on a
bucket that is still the fullest (Sardine-BIN specification, "Early
replay"). At release 1.1's commit, 3edabb9, release 1.0's RTL, benches,
model and flow scripts are unchanged, so ``make signoff`` there rebuilds
release 1.0 first, and the ECO then runs on those databases.

Release 1.2's sources in ``rtl/``, ``tb/`` and ``model/`` hold the ECO's
change, and its layout is made from them in one run. Those sources cannot
rebuild release 1.0's database, which the ECO patches. The ECO's files in
this tree are its patches and make rules (the table below), the scripts
``flow/scripts/eco_plan.py``, ``eco_except.py``, ``eco_patch.tcl``,
``eco_route.tcl``, ``eco_route_pass.tcl`` and ``eco_close.tcl``, and the
probe ``tests/units/partition/early_probe.sh`` and ``early_probe.sv``. No
include of the Makefile, no step of ``make signoff`` and no CI step reads
them; they run at commit 3edabb9, whose Makefile includes the make rules
and whose ``make signoff`` builds release 1.0 and then the ECO. The ECO's
sign-off configurations (``signoff/bin_partition_eco1.toml``,
``signoff/sardine_bin_eco1.toml``), designs (``designs/*_eco1.json``),
views (``views/eco1``) and recorded figures are at that commit.

The change
----------

In release 1.0 the packer's scan stopped once it had found a candidate, and
nothing cleared the candidate until ``part_memory_if`` took it. Traffic could
then refill other rings, or replay the candidate's own bucket as due, and the
early replay started on a bucket that was no longer the fullest, or on an
empty ring. The ECO keeps the scan and the candidate and adds one flop,
``scan_clean``. It is set when the scan reads bucket 0 and cleared by any
change of a line count, and the candidate is dropped by such a change too.
A pass sets the candidate only if ``scan_clean`` is still set when it reads
bucket 63. No port of any level changes, and only ``bucket_packer`` is
edited.

.. list-table:: Files of the ECO
   :header-rows: 1

   * - File
     - Content
   * - ``eco/eco1/rtl.patch``
     - ``bucket_packer``: ``scan_clean`` and the candidate's drop
   * - ``eco/eco1/bench.patch``
     - partition bench: the early-replay check under traffic and the run
       ``test=early_traffic``
   * - ``eco/eco1/model.patch``
     - reference model: the early-replay rule of both releases
   * - ``eco/eco1.mk``
     - the patched sources (``make eco1-src``) and the partition's layout
       steps (``make eco1``)
   * - ``eco/eco1_top.mk``
     - the top's GDS and views with the ECO's partition, the hand-off and
       the checks

``make eco1-src`` copies ``rtl/``, ``tb/`` and ``model/`` to
``build/eco1/src`` and applies the patches there. The ECO's synthesis,
benches and sign-off read that copy.

Layout steps
------------

Each step is a target of ``make`` and keeps its database.

.. list-table::
   :header-rows: 1

   * - Target
     - Step
   * - ``eco1-synth``
     - synthesis of the patched RTL with the release's script; this netlist
       is the ECO's ``files.synth``
   * - ``eco1-plan``
     - ``flow/scripts/eco_plan.py`` compares it with release 1.0's
       synthesis and writes the patch
   * - ``eco1-patch``
     - ``flow/scripts/eco_patch.tcl``: patch, scan, sweep, placement, the
       netlist check and the route of the changed nets
   * - ``eco1-timing``
     - the release's ECO rounds (``flow/scripts/eco.tcl``) in
       ``build/bin_partition_eco1/timing``
   * - ``eco1-close``
     - ``flow/scripts/eco_close.tcl``: antennas with the margin, the
       release's fill put back
   * - ``eco1`` (``eco1-finish``)
     - the release's fill, extraction, netlist and GDS steps

No tool computes a functional patch, so the plan compares the two
syntheses. Registers, macros and ports keep their names between them, while
gates and nets do not. Both netlists are simulated on the same 16,384
random vectors at those names, in 16 blocks with a bias of 2% to 98% chosen
per name and block, so that wide conjunctions and disjunctions are both
exercised. Every register or macro input and output port whose value
differs is a changed sink. Clock gates are matched by the registers they
clock. The plan copies the new netlist's cone of each changed sink down to
registers, macros, ports and constants, and looks through the new
netlist's buffers. A net of that cone whose values over all vectors equal
those of a gate output of the old netlist is taken from the database
instead, when its rarer value occurs in at least 64 vectors. For eco1 this
gives two changed sinks (``early_valid``'s D input and the new flop), 22
new gates and the new flop, with 13 nets taken from the database.

The patch session removes the fill, brings in the cells and connects them,
and sweeps every cell whose outputs no longer reach a load (7 cells of the
old candidate logic). A new flop takes the scan master, clock net, reset
net and scan enable of a register of the same clock and reset
(``early_valid``). It goes into that register's chain right ahead of it,
and the chain list in ``reports/scan_chains.txt`` gains it. New cells start
at the centre of the placed pins they connect to, and detailed placement
puts them on free sites while every other cell is locked.

Before anything is routed, the patched netlist is checked against the new
synthesis in functional mode (``make eco1-check-patch``, with ``scan_en``
and ``test_mode`` held at 0): every register, clock gate and macro input
and output port must have the same value on every vector. On release 1.0's
own netlist the check fails on ``early_valid``'s D input and the missing
flop (``make eco1-check-patch-broken``). Sign-off's equivalence check then
proves the final netlist against the new synthesis.

Only the nets of new, reconnected and removed cells are routed again, and
the detailed router changes no other wire (``flow/scripts/eco_route.tcl``).
Their wires are destroyed and the incremental global route gives them new
guides. For each run of the router every other routed net is held: its
wire is detached, the net turns special with the same shapes as special
wires, which the router keeps and routes round, and its guides are kept
aside; afterwards each held net gets its own wire and guides back
unchanged. With the wires of the whole block free, as in run eco1-1, the
router moved 166 other nets while it cleared its violations.

The router keeps its pin access for the whole session, so a net that one
run held cannot be routed by a later run of the same session. The route
therefore runs in passes, each a session of its own
(``flow/scripts/eco_route_pass.tcl``): when violations remain after 10
iterations, the held nets that they name are set free and the next pass
routes them too, up to three passes, the last with the route stage's full
64 iterations. A last session repairs antennas with the route stage's 10%
margin on the ratio, with a route after each repair that adds a diode. It
holds every other net through the repair as well, since the repair's own
global route tore up the wires of 26 nets beside an SRAM for one diode in
a trial. The release's ECO rounds repair timing to the ratio itself, so
``eco_close.tcl`` repeats the margin repair on every net after them, and
routes any net that it changes or tears up. It then puts back each cell of
release 1.0's fill, under its own name, wherever it overlaps no cell, and
fills what is left with cells named ``eco1_fill_*``.

Bounds
------

The ECO's own goals in ``signoff/bin_partition_eco1.toml`` bound the
frozen check's figures. They come from the plan, before the layout run
(``reports/eco_plan.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - eco1-1
     - eco1-2
     - Derivation
   * - ``cells_added``
     - 227
     - 23
     - 23
     - 23 new cells, each with up to 8 pieces of new fill in the gaps
       beside it, and 20 cells for the timing rounds and antenna diodes
   * - ``cells_removed``
     - 194
     - 7
     - 7
     - 7 dead cells of the old netlist, each with up to one more buffer of
       placement and repair, plus the fill under the new cells (134 sites,
       one piece a site at most, and one at each end of each cell)
   * - ``nets_rerouted``
     - 188
     - 235
     - 90
     - 88 pins of the new cells, twice the 30 pins of the dead cells, and
       40 nets for the timing rounds and antenna diodes

Sign-off counts neither the diodes nor the fill as added cells. It counts
as rerouted every net whose wires differ from release 1.0's or that is
new. In eco1-1 the router was free to move every wire, and it moved 166
nets beside the patch's while it cleared its violations and routed the
antenna diodes, so the bound was missed. Eco1-2 holds every net outside
the route's list: the patch's 70 nets, one net whose Metal1 ran over a
new cell, and 13 nets that the first pass's violations named
(``runs/eco1-2.rst``). Sign-off's figure of 90 counts more than a
comparison of the two DEFs' wires, which finds 83 nets new or changed, all
of them in the route's list; the frozen check's own rule for a changed
net was not read.
