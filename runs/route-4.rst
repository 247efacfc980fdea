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

Sign-off of the round
---------------------

``signoff run signoff/bin_partition.toml -D build=build/bin_final4``
(27 minutes on 4 jobs) gave SIGNOFF FAIL. Open: slack (setup -1.938 ns at
slow, 217 endpoints; hold met at every corner) and electrical (21 slew and
16 capacitance pins, worst ``fanout29417/X`` 430 fF against 300; 105 ports
with no buffer between them and the logic). Failed: drc, two M1.e
spacings (0.18 um where 0.22 um is needed along a run of over 1 um) between
Metal1 wires that the reroute laid along an SRAM's bottom and top edge and
the SRAM's own Metal1; and clocks only through its pending row, which
nothing fails under any more (the row is removed): the det_clk port-register
skew that route-2 failed now passes. Routing, antenna, LVS, IR drop
(0.09%), structure, equiv, rtl, crossings (the delayed synchronizer
included), gatesim, power, bench, coverage and mutants pass.

Metal1 reroute
--------------

The ECO stage now blocks Metal1 in a 0.5 um band along each SRAM's top and
bottom edge and reroutes the nets that already have Metal1 there. A pass
without repair (``ECO_INPUT=build/bin_final6/7_route_in.odb``, a copy of the
round's database, ``ECO_REROUTE_ONLY=1``, 4 threads, commit 50019fc's
script) routed 10 such nets again, with the 1,892 nets that have pin
extensions, in 41 minutes: 0 violations, 0 antenna nets, setup -1.939 ns
(TNS -129.2), hold +0.046 ns at fast. The top of top-route-3 was built
against the round's database before this pass.

``signoff run signoff/bin_partition.toml -D build=build/bin_final6
--record`` (33 minutes on 4 jobs, other runs sharing the machine) gives
SIGNOFF OPEN: 27 checks pass, drc included, and only slack (setup -1.939 ns
at slow, 217 endpoints, -129.2 ns in all) and electrical (22 slew and 17
capacitance pins, worst ``fanout29417/X`` 431.8 fF; 105 ports with no
buffer) stay open, each under its row of ``signoff/pending``. This database
is route-4's result and the partition of record.
