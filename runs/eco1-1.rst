eco1-1: functional ECO eco1 on release 1.0's partition
======================================================

Eco1-1 is ``make eco1 THREADS=7`` on release 1.0's final partition
database, with the top's checks and views on release 1.0's top database.
Both databases come from rebuild-2, a build of release 1.0 at commit
59a5972 that equals route-22 and top-route-12 (run record rebuild-2). The
ECO changes the early-replay candidate of ``bucket_packer``
(``eco/eco1/rtl.patch``; Sardine-BIN specification, "Early replay"). It ran
beside rebuild-2's top stages and sign-off, so its times are long.

Plan
----

``make eco1-plan`` compared release 1.0's synthesis with that of the
patched RTL (``reports/eco_plan.txt``)::

    changed sinks    4
      register early_valid$_DFF_PN0_ D
      register u_packer.scan_clean$_DFFE_PN0P_ CLK
      register u_packer.scan_clean$_DFFE_PN0P_ D
      register u_packer.scan_clean$_DFFE_PN0P_ RESET_B
    new registers    1
    cone cells       22
    boundary nets    36, 13 of them nets of the database taken by value
    dead old cells   7
    bound cells_added      227
    bound cells_removed    194
    bound nets_rerouted    188

Every other register, macro input and output port has the same value in
both syntheses on all 16,384 vectors. ``early_valid`` is the packer's
``early_q`` (synthesis names it after the wire it drives).

Patch and route
---------------

The patch session took out the 38,909 fill cells, brought in the 22 gates
and the flop, and swept the 7 cells of the old candidate logic that fed
only ``early_valid``'s D input. ``u_packer.scan_clean`` took the clock
net, reset net and scan enable of ``early_valid`` and went into chain 0
right ahead of it, fed by ``u_mlp.upper_z8[17]``; chain 0 now holds 5,791
flops. The patched netlist then passed the check against the new
synthesis, and on release 1.0's own netlist the same check fails on
``early_valid``'s D input and the missing flop (``make
eco1-check-patch-broken``)::

    eco_plan: check passed, 15050 sinks equal on 16384 vectors
    eco_plan: check failed, 4 sinks differ or are missing, first: register
        u_packer.scan_clean$_DFFE_PN0P_ is missing

The 70 nets of new, reconnected and removed cells were routed again, and
nothing else::

    nets routed again         70
    antenna round 1: 5 diodes with a margin of 10%
    antenna round 2: 2 diodes with a margin of 10%
    antenna round 3: 1 diodes with a margin of 10%
    antenna round 4: 0 diodes with a margin of 10%
    router violations         0
    antenna nets              0

These lines come from the session's report as it was read at the end of
the session. A later, interrupted ``make`` started the patch session again
from the same plan and overwrote the report and the log before it was
stopped. It stopped in its route and did not reach the routed database,
and the plan it had written again is the same file.

Timing
------

The release's ECO rounds, in ``build/bin_partition_eco1/timing``, found
nothing to repair, so no round ran. The margin repair after them added no
diode. Timing of the ECO's final database against release 1.0's, from the
finish stage's report, extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (rebuild-2)
     - eco1-1
   * - setup, func, slow
     - +0.108 ns
     - +0.050 ns
   * - hold, fast
     - +0.051 ns
     - +0.051 ns
   * - hold, slow
     - +0.180 ns
     - +0.181 ns
   * - cell area, utilization
     - 803,440 um2, 60.6%
     - 803,674 um2, 60.6%

The worst path is release 1.0's, from ``u_packer.word_index[0]`` to
``mo_data[27]``, with 0.058 ns less. Its slowest stage is ``_40789_``, an
a221oi_1 that drives the long net ``_11077_`` to ``_40790_``. That net is
not one of the ECO's, but the ECO's rerouted nets now run beside it::

    release 1.0:  1  0.100  1.980  1.381   9.341 ^ _40789_/Y (sg13g2_a221oi_1)
    eco1-1:       1  0.104  2.054  1.427   9.387 ^ _40789_/Y (sg13g2_a221oi_1)

Its capacitance rose from 100 to 104 fF, the stage by 46 ps and the path
by 58 ps. The ECO's rounds repair only a negative slack, and the path
keeps +0.050 ns, so it was left as it is.

Fill
----

``eco_close.tcl`` put back 38,862 of release 1.0's fill cells under their
own names and left out the 47 under the new cells, and 46 cells
``eco1_fill_*`` fill the rest. Sign-off's frozen check does not count
fill, so its exceptions are the 7 swept cells alone
(``signoff/bin_partition_eco1.except.toml``).

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make eco1-check-floorplan`` (utilization against release 1.0's
       final 60.6%)
     - PASS, 60.6%, chains of 5,791 and 793 flops
   * - ``make eco1-check-rebank``
     - PASS, 5 SRAMs match the note
   * - ``make eco1-scan-sim``
     - PASS, both chains
   * - ``make eco1-check-top-clock`` (release 1.0's top, the ECO's
       partition models)
     - PASS; at fast 0.083 ns skew to the bus registers, 1.369 ns
       insertion, as release 1.0
   * - ``make eco1-flat-timing``
     - PASS in both modes at both corners: func slow setup core_clk
       +0.050 ns, det_clk +1.097 ns; fast hold +0.044 ns
   * - ``make eco1-top-scan-sim`` (release 1.0's top with the ECO's
       partition netlist and chains)
     - PASS through all nine chains, 13,712 shift cycles
   * - ``make check-top-floorplan``
     - the top's database is rebuild-2's, whose step passed (58.0% in the
       column); not run again
   * - ``make check-memories`` (every netlist of the build, the ECO's
       included)
     - PASS, 97 netlists
   * - ``make eco1-xsim`` (patched RTL)
     - PASS at both levels
   * - ``make eco1-probe`` and ``eco1-probe-release``
     - patched RTL: 24 early takes, none on an empty ring or below the
       fullest; release 1.0: 41 takes, 14 on an empty ring and 7 below the
       fullest (fails, as it must)

Goals
-----

Sign-off's frozen check counts 23 cells added, 7 removed, none resized or
moved, and 235 nets rerouted, against the plan's bounds of 227, 194 and
188. A comparison of the frozen check's start and final DEFs gives the
nets: 69 of the patch's 70 (23 of them new) and 166 that the detailed
router moved beside them. The first sign-off run held placeholder bounds
(300, 100 and 1,500) from before the plan and passed; with the plan's
bounds the nets_rerouted goal is missed, and the miss is listed in
``signoff/pending``.

Sign-off
--------

The partition's configuration ``signoff/bin_partition_eco1.toml``, after
the goals took the plan's bounds, run without ``--record`` against the
recorded figures::

    SIGNOFF OPEN bin_partition_eco1 (not signed off): 31 passed; open: goals;
        not applicable: levels, faults

Setup +0.0499 ns, hold +0.0492 ns, port skew 0.433 ns, clock-pin slew
108 ps at typical, IR drop 0.103%, power 25.150 mW. Mutants 26 of 30
(87%) and 19 of 20 in control, with the release's survivors. The top's
configuration ``signoff/sardine_bin_eco1.toml``, with ``--record``::

    SIGNOFF OPEN sardine_bin_eco1 (not signed off): 31 passed; open: levels;
        not applicable: faults, record

The top reads setup +0.4505 ns, hold +0.0441 ns and 134.18 mW, and its
frozen check finds nothing changed against release 1.0's top DEF.
