route-4: one incremental timing ECO round on route-2
====================================================

The ECO stage ran one round on route-2's routed database (``7_route.odb`` of
``build/bin_final2`` copied to ``build/bin_final4``; stages ``eco``,
``finish`` and ``gds`` run directly with 8 threads, scripts of commit
b70f44e). Route-3's round had routed the whole block again (about two
hours, 221 violations left). This round reroutes only what it touches.

What the round does
-------------------

- Extraction runs in a session of its own (``flow/scripts/extract.tcl``),
  and the ECO session reads its SPEF with sign-off's corner capacitance. A
  first try extracted in the routing session, as route-3 did: the detailed
  router then found 520,360 violations on nets it had not touched, because
  extraction drops the router's patches from the wires it reads.
- The port-skew step delays ``u_link_fifo.u_core_alive_sync.q[0]``, 0.938 ns
  ahead of the det_clk mean at slow, with 7 buffers, and puts as many ahead
  of the synchronizer's other stage (14 in all). Delaying the last stage
  alone had made hold repair put delay cells between the two stages in
  route-3. The wires between stages are held through setup repair, and
  after hold repair a check fails the stage if any stage's D input has lost
  its driver (it failed as meant on a buffer inserted for the purpose). Hold
  repair then delayed the first stage's scan input, which another
  synchronizer's stage drives, by 9 cells.
- Repair resized 442 cells, swapped pins on 149 and inserted 40 buffers;
  its own estimate ended at -0.612 ns on ``bank[1]``'s ``A_MEN``.
- The wires of 3,377 nets were destroyed and routed again: the nets of 803
  new, resized, moved or removed cells, and 1,894 nets whose wires have a
  point with its own extension at SRAM and port pins, which the router
  reads back as a diagonal wire and stops on (DRT-1010). Every other wire
  was kept. Guides came from an incremental global route.

Results
-------

.. list-table::
   :header-rows: 1

   * - Extracted, func mode, flow figures
     - route-2
     - route-4
   * - setup at slow
     - -2.127 ns (TNS -113.7)
     - -1.938 ns (TNS -124.4)
   * - hold at fast / slow
     - +0.030 / +0.191 ns
     - +0.046 / +0.192 ns
   * - router violations, antenna nets
     - 0, 0
     - 0, 0
   * - utilization
     - 61.9%
     - 62.1%

The round took 56 minutes, of which the detailed route and one antenna round
took about 45. The worst path now starts at ``u_accumulator.match_prior``:
a ``sg13g2_buf_1`` that repair added (``fanout29417``) drives 0.43 pF with
a 2.2 ns slew. Repair sized and placed it on an estimate, and its net was
routed after every kept wire, round them. The new nets are longer than the
estimate; a second round, started from this database, repairs them on their
extracted wires.
