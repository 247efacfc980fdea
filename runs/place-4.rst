place-4: registered read-data select, parallel lane adders, rebuffer chains removed
====================================================================================

The worst path of place-3 had two causes. In the RTL, the accumulator's
read-data select was decoded from ``swap_running``, whose fanout to the 256
AND-OR gates came first, and a four-way lane mux stood ahead of the 16-bit
increment. In the flow, ``repair_timing`` had strung 36 ``rebuffer`` cells
(``sg13g2_buf_1``) in series on that path, 4.3 ns of the 8.4 ns available:

::

    0.000   3.295 ^ _58030_/Y (sg13g2_o21ai_1)
            ...     rebuffer29314 ... rebuffer29279 (36 cells)
    0.279   7.574 ^ _59368_/A1 (sg13g2_a21oi_1)

The select is now a register loaded from the next values of the swap flag,
the word going out and the bank copies, every lane adds in parallel and the
record's lane picks its sum. The place stage now removes every rebuffer cell
that drives or is driven by another one after ``repair_timing`` and runs a
second pass without buffering (``remove_rebuffer_chains`` in
``flow/scripts/timing.tcl``). Both runs below are on the new RTL, 64 buckets,
4 threads, from the same global placement. The accumulator unit benches and
the partition bench pass on the new RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-3
     - new RTL, chains kept
     - new RTL, chains removed
   * - core_clk WNS (ns)
     - -0.859
     - -0.345
     - -0.310
   * - core_clk TNS (ns)
     - -72.5
     - -19.3
     - -6.4
   * - failing endpoints
     - 846
     - 416
     - 165
   * - det_clk WNS (ns)
     - +0.530
     - +0.551
     - +0.630
   * - Utilization
     - 53.3%
     - 53.1%
     - 53.1%

The worst path is now the live-table lookup into a bank's ``A_MEN``: the
``port_word`` bits fan out to the 512-bit table through 3.2 ns of buffers
before the 64-to-1 and 8-to-1 select and the bank enable. It is within the
0.43 ns allowed for a placed trial and is left to the repair after the clock
tree. The accumulate loop from the pin registers (R14,
``place_accumulator_loop.txt``) has 2.274 ns of slack, and the result
register's own forward 3.416 ns. The select register's fanout to the 256
data gates still misses by 0.123 ns at one result bit.
