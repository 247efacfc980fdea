place-2: placed partition after repair, 64 buckets
==================================================

``make place`` at 64 buckets: global placement, ``repair_design`` and
``repair_timing`` at the slow corner with placement parasitics. Core 1,355 x
1,357 um, die 1,375 x 1,380 um, 39,124 placed cells, 698,780 um2 of cells,
53.1% utilization over the core less the macros (``make check-floorplan``
passes).

::

    slow corner, placement parasitics, after repair_design and repair_timing
    core_clk   WNS   -0.401 ns  TNS    -45.302 ns  failing endpoints 526 of 30371
    det_clk    WNS    0.626 ns  TNS      0.000 ns  failing endpoints 0 of 3239

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
     - place-2
   * - core_clk WNS (ns)
     - -12.43
     - -0.401
   * - core_clk TNS (ns)
     - -10,886
     - -45.3
   * - det_clk WNS (ns)
     - -1.26
     - +0.626

The core_clk miss is within the 5% of the period that a placed trial allows
(-0.43 ns). The worst endpoints are the trailer's replay counter behind the due
bucket (-0.401 ns), the packer's issue FIFO (-0.325 ns), ``mo_data`` (-0.320
ns), and scan-enable pins of flops far from the scan port (-0.31 ns, in the
flow mode that times shift paths at the functional period). The accumulator's
one-cycle loop (pin registers to the result, review finding R14) has +1.76 ns.
Hold, the clock tree and routing were not run.

The project's own checks were each seen to fail once on a bad input, in runs
made for the purpose and not kept: ``make check-floorplan`` on a copy of the
placed partition with one bank turned to R180 and one scan input cut (six
failures); the top's floorplan check on the unplaced top database (17,017
unplaced cells); ``make check-memories`` and the link of synthesis and
OpenROAD on a scratch netlist that instanced the withdrawn 512x64; and the
place stage's gate on an SDC query that matched nothing.

The same stage run again from an empty build folder in the CI script gave the
figures of this record again.
