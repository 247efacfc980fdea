cts-1: what the clock-tree stage adds
=====================================

The tree stage of ``bin_partition`` builds the tree on ``core_clk`` and
``det_clk``, puts buffers ahead of early port registers, repairs design and
setup in ``func``, and repairs hold in ``func`` and ``shift`` at the slow
and fast corners. In route-2 it took the partition from 53.4% to 61.3%
utilization, and nothing showed where that area went. The stage now writes
``reports/cts_added.txt`` with the cells that each step adds, resizes and
removes (by master, with their area and the utilization after the step),
the hold cells grouped by the endpoints that they serve, the port
registers against their clock's mean arrival, the SRAM clock pins, and the
first and last register of each scan chain.

All figures come from one placed database (``build/exp1/5_place.odb``,
53.7% utilization, made by ``make`` from the current checkout), copied
into ``build/h13_cts/`` and run through the stage directly on 4 threads.
The old flow (``build/h13_cts/oldflow``) is the new script with the old
settings and the old port search. The new flow (``build/h13_cts/final4``)
is the stage as it now stands in the checkout. The old script itself, run on
the same database (``build/h13_cts/base``), gave the same tree, the same
176 port-skew buffers and 349 hold cells against 348. Figures after the
tree stage use placement parasitics, so they are estimates.

Clock tree buffers
------------------

The old flow's report::

    step                    added       um2 resized     d um2 removed       um2  utilization
    placement                                                                    53.7 %
    clock tree               2083     94485       0         0       0         0  60.8 %
    clock fanout split         14       635       0         0       0         0  60.9 %
    port-skew buffers         176      1597       0         0       0         0  61.0 %
    ...
    hold, func                339      5536       0         0       0         0  61.5 %
    hold, shift                 9       147       0         0       0         0  61.5 %

    clock tree
      added              sg13g2_buf_16                                  2083     94485

The tree is 92% of what the stage adds. Given no buffer list, the tree
builder takes sg13g2_buf_16 for the root, every branch and every leaf,
although most leaves drive 4 to 6 flops within 60 um. Branches and leaves
now get sg13g2_buf_8 (``branch_buffer``, ``leaf_buffer``). The tree keeps
its 2,083 buffers and shrinks to 67,704 um2: 1,230 are sg13g2_buf_8, and
853 stay sg13g2_buf_16 (the first buffer of each of the 181 clock nets and
part of every branch level). core_clk's mean insertion delay at slow goes
from 2.149 to 2.237 ns.

The cluster settings were tried on the tree alone (a scratch script, tree
and placement parasitics only) and left as they are. A 100 um cluster
diameter gave 2,056 buffers, the tool's own diameter 2,095, and 200 um
between buffers 1,789 buffers but 71,351 um2. sg13g2_buf_4 leaves and
branches gave 56,941 um2, but 3.35 ns of core_clk insertion delay at slow.

Hold cells
----------

Rows of the old flow's hold table (slack before repair, skew of the capture
clock over the launch clock at fast)::

    mode  cells    um2 margin endpoints misses worst slow worst fast    skew distance  endpoint <- start, clocks
    func     57    931      9        55     46    -0.281    -0.221   0.229       15  u_mlp flops SCD <- u_mlp flops Q, gated to gated
    func     32    523      0        29     29    -0.297    -0.199   0.209       16  u_mlp flops SCD <- u_packer flops Q, gated to gated
    func     32    523     16       128     53              -0.017                   u_packer flops D <- port xi_data,
    func     31    506      6        31     25    -0.121    -0.121    0.25       23  u_packer flops SCD <- u_packer flops Q, free to gated
    func     26    425     26       131      0               0.027                   u_link_fifo flops D <- port ev_data,
    func    339   5536    133  in all
    shift     9    147      9  in all

The "margin" column counts cells whose worst endpoint met hold at both
corners before repair. 142 of the 348 cells are of this kind, among them
all 33 on the link inputs (``ev_data``, worst +0.027 ns). The stage
repaired to the flow's ``hold_margin`` of 0.05 ns on top of the SDC's own
0.05 ns hold uncertainty, which is what sign-off checks. It now repairs to
zero slack, and the global-route stage still repairs hold with its 0.05 ns
margin on global-route parasitics.

With no margin in ``func``, the ``shift`` repair then found 33 input-port
endpoints below zero and put delay cells on them, timing setup against the
40 ns shift period. One of them broke functional setup::

    Startpoint: mi_data[22] (input port clocked by core_clk)
    Endpoint: u_accumulator.bank[0].u_sram.wdata[22]$_SDFFE_PP0P_
         1    0.014    0.122    0.656    7.367 ^ hold28812/X (sg13g2_dlygate4sd3_1)
                                        -0.580   slack (VIOLATED)

The old flow's margin had hidden this by repairing these paths in ``func``
first. The stage now repairs ``func`` setup again after the ``shift`` hold
repair, keeping the hold cells (``-skip_buffer_removal``), and then
``func`` hold. That pass added 3 buffers and resized one gate.

Most of the remaining hold cells serve scan data inputs whose launch
register is on another branch of the tree: in the new flow 82 cells (102
endpoints) from a free register into a gated one, with the capture clock
mostly 0.2 to 0.3 ns later at fast, and 86 cells (123 endpoints) between
registers of different clock gates, such as the ``u_mlp`` hops 14 um long
with 0.21 ns of skew. The registers behind the 179 clock gates arrive 0.62
ns (slow) and 0.28 ns (fast) after the 598 free core_clk registers. The
chain order comes from the scan stage, which stitches by location without
regard to the clock branches, and it was left as it is.

Counting the clock gates' insertion delay (the tree builder without
``-no_insertion_delay``) was tried to level the branches. It brought
det_clk's gated registers within 0.07 ns of its free ones and needed no
port-skew buffer, but it put 6 to 10 delay buffers ahead of each SRAM
clock pin (153 delay buffers in all), raised core_clk's mean insertion
delay at slow to 2.81 ns, and left 256 bank inputs below the hold margin
(worst -1.318 ns at fast). It took 606 hold cells, and 424 with the delay
chains ahead of the SRAMs taken out, against 363 for the same settings
without it. It was not taken.

Port registers
--------------

The search for port registers had two faults. The skip list was matched
with the port's name as the pattern, so no glob in ``skew_skip_ports``
matched and ``scan_in*``, ``scan_out*`` and ``part_id*`` stayed in the
search. Each pattern is now matched against the port's name. With
``part_id*`` then left out, the search found 401 core_clk port registers
against the 455 that sign-off counts, because sign-off also holds the 54
registers behind ``part_id``, so ``part_id*`` is no longer in the list.
And the scan data pin was skipped from every port, so the search never
reached the first register of the det_clk chain from ``scan_in[1]``. Scan
data pins are now followed from ``scan_in*`` (``skew_scan_in_ports``,
``skew_scan_skip_pins``). The search now finds 455 core_clk and 778 det_clk
port registers, the counts of route-16's sign-off, and the old search found
455 and 777. The report's chain ends, old flow and new::

    scan_in[1]   u_link_fifo.u_core_alive_sync.q[0]$_DFF_PN0_       det_clk  slow -0.927  (not searched)
    scan_in[1]   u_link_fifo.u_core_alive_sync.q[0]$_DFF_PN0_       det_clk  slow -0.314  (searched)

The new flow puts 190 port-skew buffers, against 176, and no port register
is more than 0.5 ns from its clock's mean at either corner (31 core_clk
and 10 det_clk registers stay between 0.30 and 0.37 ns early at slow).

Results
-------

Both databases were also taken through the global-route stage, run
directly on them (``flow/scripts/groute.tcl`` of the working tree, with the
corner capacitance scaling that it now has).

.. list-table::
   :header-rows: 1

   * - Figure
     - old flow
     - new flow
   * - utilization after the tree stage
     - 61.5%
     - 59.3%
   * - clock tree buffers
     - 2,083 sg13g2_buf_16, 94,485 um2
     - 853 sg13g2_buf_16 and 1,230 sg13g2_buf_8, 67,704 um2
   * - fanout split buffers
     - 14, 635 um2
     - 14, 330 um2
   * - clock-gate clones
     - 0
     - 0
   * - port-skew buffers
     - 176, 1,597 um2
     - 190, 1,724 um2
   * - repair_design
     - 1 buffer, 15 um2
     - 1 buffer, 15 um2
   * - repair_timing setup
     - 27 buffers, 112 resized, 12 removed, +746 um2
     - 19 buffers, 106 resized, 10 removed, +604 um2
   * - hold cells, func
     - 339, 5,536 um2 (133 within the margin only)
     - 178, 2,907 um2
   * - hold cells, shift
     - 9, 147 um2 (9 within the margin only)
     - 20, 327 um2
   * - func setup after shift
     - not run
     - 3 buffers, 1 resized, +58 um2
   * - core_clk / det_clk insertion delay at slow
     - 2.149 / 1.490 ns
     - 2.237 / 1.521 ns
   * - setup at slow, func, WNS / TNS
     - -0.213 / -0.719 ns
     - -0.034 / -0.067 ns
   * - hold at fast, func / shift
     - +0.047 / +0.047 ns
     - +0.000 / +0.000 ns
   * - hold at slow, func / shift
     - +0.119 / +0.119 ns
     - +0.097 / +0.097 ns
   * - global route, before repair: setup WNS / TNS, hold at fast
     - -4.074 / -184.8 ns, -0.221 ns
     - -2.506 / -159.5 ns, -0.152 ns
   * - global route, after repair: setup WNS / TNS, hold at fast
     - -0.930 / -5.50 ns, -0.081 ns
     - -0.460 / -2.48 ns, -0.002 ns
   * - global route: hold cells added, utilization
     - 17, 62.1%
     - 1, 60.0%

At global route the new flow started with less to repair (hold -0.152 ns
at fast against -0.221), but its hold repair stopped with 262 ``func`` and
98 ``shift`` endpoints still inside its own 0.05 ns margin::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 262 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    [INFO RSZ-0046] Found 98 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

One endpoint stays at -0.002 ns (``u_control.binned_count[0]``'s scan
input). The old flow's repair reached its margin in ``func`` and ended at
-0.081 ns after the antenna repair. The hold margin that the later stages
assume is therefore thinner with the new settings, and the next routed
build has to show whether the ECO stage closes it.

Not checked
-----------

Neither database was routed in detail, extracted or signed off, and the
scan shift simulation and CI's pre-check were not run. Clock-pin slew at
typical (sign-off's 150 ps) was not measured on the sg13g2_buf_8 tree. The
partition's 0.09 ns more core_clk latency was not carried into the top's
timing views or its tree. The tree stage still reads the platform's wire
values unscaled, while the global-route stage now scales capacitance by
corner. The order of the scan chains across the tree's branches is left to
the scan stage.
