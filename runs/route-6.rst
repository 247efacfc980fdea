route-6: useful skew and port buffers in the ECO round
======================================================

A third round of the ECO stage started from route-5's routed database
(``build/bin_final7/7_3_eco.odb``, copied to ``build/bin_final8``, 8
threads, scripts of commit 26534b2), then the finish and GDS stages. Two
steps are new in the round, ahead of repair:

- Useful skew (``useful_skew_buffers``). Route-5's worst endpoints,
  ``u_mlp.offset_z8[*]``, end a ripple carry of some forty gates, and their
  gated clock branch reached them 0.76 ns before the branch of their launch
  registers ``u_mlp.fraction7[*]``, while their own outgoing paths had
  3.2 ns and more to spare. Every register that missed setup at slow and had
  outgoing slack got delay cells ahead of its clock pin for its miss plus
  0.15 ns, at most its outgoing slack less 0.15 ns (a port register at most
  0.35 ns past its clock's mean). 77 cells went ahead of 40 clock pins;
  ``offset_z8[15]`` was delayed 1.87 ns by three ``dlygate4sd3_1`` and a
  ``buf_2``.
- A buffer at each port that meets logic (``buffer_unbuffered_ports``),
  by the same rule as sign-off's port_buffers item: 105 ``buf_4`` at the
  ports, the number sign-off had listed.

Repair then resized 30 cells, swapped pins on 58 and inserted 6 buffers and
17 hold cells; 501 cells were new, changed or removed and 2,577 nets were
routed again (1,891 for their pin extensions). The round took 45 minutes.

.. list-table::
   :header-rows: 1

   * - Extracted, func mode (flow)
     - route-5
     - route-6
   * - setup at slow
     - -1.772 ns (TNS -19.2)
     - -0.750 ns (TNS -3.19)
   * - hold at fast / slow
     - +0.051 / +0.218 ns
     - -0.030 / +0.052 ns
   * - router violations, antenna nets
     - 0, 0
     - 0, 0
   * - utilization (cells over core)
     - 62.1%
     - 62.4%

The worst path is back in the accumulator: ``u_accumulator.match_prior``
through ``fanout29517`` (a ``buf_1`` that the round's electrical repair
added, driving 246 fF with a 1.27 ns slew) to
``u_accumulator.bank[0].u_sram.wdata[5]``; the hold miss is one scan input,
``u_packer.state_q[1126]`` to ``u_packet_split.packet_bytes[14]/SCD``.

``signoff run signoff/bin_partition.toml -D build=build/bin_final8 --only``
every layout, logic and timing group (not recorded, 3 jobs) gave SIGNOFF
FAIL. clocks, lvs, routing, crossings, constrained, sdc and port_buffers
passed, the last for the first time. structure, equiv, rtl, gatesim, power
and ir failed: the output buffers had taken each port onto a new net while
the net behind the buffer kept the port's name, so the written netlist
joined the two and drove 48 outputs from both their register and their
buffer (48 loops and fighting drivers; 1,689 registers differ in equiv).
The database itself was connected as meant. Commit e8c8b1e gives the
port's net the port's name; route-7 renamed the 48 nets and went on from
this database.
