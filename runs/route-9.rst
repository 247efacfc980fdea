route-9: a fifth round that estimates its new nets
==================================================

The ECO stage now estimates every net from placement before it reads the
extracted SPEF (commit 15c24de), so that repair times a net it adds or
changes by its placement instead of by no wire, while every other net keeps
its extracted parasitics. The round started from route-8's routed database
(``build/bin_final10/7_3_eco.odb``, copied to ``build/bin_final11``, 8
threads). It delayed 41 clock pins by 77 cells (the
``u_packet_split.packet_bytes`` registers behind ``u_link_fifo.read_bin``
and the clock-gate enables' neighbours, 0.2 to 0.66 ns each); setup repair
resized 2 cells, swapped pins on 18 and inserted 9 buffers, and its estimate
ended at +0.066 ns; hold repair inserted 12 cells. 181 cells changed and
2,155 nets were routed again in 26 minutes, with 0 router violations and 0
antenna nets.

.. list-table::
   :header-rows: 1

   * - Extracted, func mode (flow)
     - route-8
     - route-9
   * - setup at slow
     - -0.482 ns (TNS -11.2)
     - -0.264 ns (TNS -1.03)
   * - hold at fast / slow
     - +0.051 / +0.223 ns
     - +0.006 / +0.164 ns
   * - gap between repair's estimate and the routed result
     - +0.060 to -1.111 ns (route-7)
     - +0.066 to -0.264 ns

The worst path now ends at the enable of clock gate ``_59516_``, from
``u_packer.word_index[1]`` (-0.264 ns). Electrical repair found 13 slew and
46 capacitance violations on the extracted wires and changed nothing, since
it times the nets that it repairs by their placement estimate; the timer
still reported 12 slew and 2 capacitance pins over at slow. Not signed off.
