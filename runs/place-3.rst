place-3: placed partition after the lane-write fix
==================================================

The accumulator's lane write changed from a variable part-select to one mux per
lane (the Yosys-written form of the part-select was a shift with a negative
offset, which Verilator reads as no shift, so sign-off's mutant runs saw only
lane 0 bumped). ``make place`` was run again on that RTL, 64 buckets, 4
threads.

::

    slow corner, placement parasitics, after repair_design and repair_timing
    core_clk   WNS   -0.859 ns  TNS    -72.469 ns  failing endpoints 846 of 30379
    det_clk    WNS    0.530 ns  TNS      0.000 ns  failing endpoints 0 of 3239

.. list-table::
   :header-rows: 1

   * - Figure
     - place-2
     - place-3
   * - core_clk WNS (ns)
     - -0.401
     - -0.859
   * - core_clk TNS (ns)
     - -45.3
     - -72.5
   * - det_clk WNS (ns)
     - +0.626
     - +0.530
   * - Utilization
     - 53.1%
     - 53.3%

The worst paths now run from ``u_accumulator.swap_running`` through the
read-data select (``data_select``, a four-way AND-OR over 256 bits that the
swap flag steers), forwarding, the lane muxes and into the result register
(``u_accumulator.bank[0].u_sram.wdata``). The miss is beyond the 0.43 ns that
a placed trial allows. The fix that follows is to register the read-data
select one cycle earlier, from the next values of the swap flag and the bank
selects, so that the select lines start at flops with no fanout logic; it has
not been made yet. The top level of top-place-1 was placed on views of the
place-2 partition.
