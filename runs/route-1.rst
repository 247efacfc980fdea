route-1: first full pass of the partition to GDS
================================================

``bin_partition`` at the frozen RTL went through every stage of the flow
(``make finish``, 12 to 14 threads) on the floorplan of groute-1: clock tree,
global route (CUGR), detailed route stopped after six passes, fill,
extraction and GDS. The pass is dirty on purpose, so that every miss is known.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at slow (ns)
     - Hold WNS at fast (ns)
     - Other figures
   * - placement (placement parasitics)
     - -0.212 / -7.8
     - not timed
     - utilization 53.2%, 39,130 cells
   * - clock tree (placement parasitics)
     - -0.124 / -0.72
     - +0.051
     - utilization 60.7%, core_clk insertion 2.30 ns (slow)
   * - global route (CUGR)
     - -8.720 / -817
     - -0.937
     - overflow 1,931
   * - detailed route, 6 passes
     - not timed
     - not timed
     - 1,913 router violations (1,628 shorts, 243 spacing, 42 cut spacing), 104 antenna nets
   * - final (extracted)
     - -16.343 / -2,014
     - -1.086
     - slew up to 11.6 ns against 2.51 ns

The detailed router went from 23,688 violations to 3,818 in two passes and
then down by about 1% a pass (1,913 after six), at 3.5 to 5 minutes a pass.
A first run without a pass limit showed the same counts and was stopped in its
seventh pass, so the stage now stops after six passes and antenna repair
after routing is left out.

The worst paths are the accumulator's select and forwarding gates. Their nets
carry 0.4 to 0.5 pF: the global router sent wires between the two pin
channels and the select logic round the bank stack, and the repair after the
global route is off (a second global route in the same session counted the
first one's wires again), so nothing buffers them. For example:

::

    u_accumulator.data_select[1]$_DFF_PN0_/Q
      _41004_/Y (sg13g2_nand2_1)   0.523 pF   4.856 ns
      _41007_/Y (sg13g2_nand4_1)   0.391 pF   3.485 ns
      _58087_/Y (sg13g2_a22oi_1)   0.448 pF   5.724 ns
    u_accumulator.bank[0].u_sram.wdata[62]$_SDFFE_PP0P_/D   slack -16.343

What follows from this run: the select, forwarding and add logic has to sit
at the west end of the stack, between the two channels' mouths, as the plan
draws it, with the channels' wires on Metal3 and Metal5 only (a fence tried in
groute-1 crowded the mouths at 90 um channels and was dropped; with the
present 128 um channels it has not been tried); the global route has to reach
zero overflow before detailed routing; and the repair after global routing
needs a stage of its own. None of this was done in this pass.
