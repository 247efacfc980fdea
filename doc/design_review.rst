Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding came with a
failing case, and the plan was fixed as stated. A second review of the plan
added cases C1 to C5, and the reference model found C6. The fifth column
names the test, model run or flow run that covers the case, and the last
one gives its result on the final design: the partition of route-22 and
the top of top-route-12 (``make signoff`` in a fresh clone of commit
2584738), whose sign-off runs the benches on the RTL (bench) and on the
final netlists from three random starts and from all ones (gatesim). The
Murphi models, the reference model's budget and the front-end unit benches
were run again at commit 277d299 (``make model``, ``make model-seeded``,
``sardine_model.py --budget``, ``make -C tests/units/frontend test``).

Release 1.2's databases, the partition of route-25 and the top of
top-route-14, passed the same bench and gatesim groups in their sign-off
runs (``signoff run ... --record`` on each level; the RTL and benches are
those of commit 79a3e03). The rows below name release 1.0's runs and keep release
1.0's layout figures; release 1.2's figures are in the README and in those
two run records. Case C6 was judged on release 1.2's RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 24 7 24 20 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result on the final design
   * - R1
     - A record reads copy B and writes copy A three cycles later while a
       younger record reads A in that cycle, so both hit one single-port bank.
     - serious
     - The write goes to the copy that the same cycle's read does not use and
       the live table follows it. A swap writes a new word only after its old
       word is read, into the copy not read that cycle.
     - ``accumulator.m``; partition bench ``test=live_mix``; assertion in
       ``sram_1p_256x64`` (unit bench)
     - pass: ``live_mix`` in route-22's bench and gatesim groups; ``accumulator.m`` finds no error in 10,100,160 states and catches its five seeded faults
   * - R2
     - After reset no frame is open and link 0 is not ready, so no start
       packet is ever taken. A start right behind a drain clears pointers
       mid-drain.
     - serious
     - Outside a frame only links 1 to 3 are held. ``cfg_req_ready`` is low
       during a start and a drain.
     - top bench ``test=frames``; partition bench ``test=config``
     - pass: ``frames`` (two seeds) in top-route-12's bench and gatesim groups, ``config`` in route-22's
   * - R3
     - An event still in the MLP when the drain packet arrives lands after
       the partial lines were flushed.
     - serious
     - The drain closes the links, waits for every partition's idle report,
       then flushes, replays and writes back.
     - top bench ``test=frames``
     - pass: ``frames`` in top-route-12's bench and gatesim groups
   * - R4
     - A detector reset alone drops the write pointer while words are held,
       and the core synchronizer catches a mix of Gray bits. A core reset
       alone leaves the write pointer behind.
     - serious
     - Either reset clears both sides through its own synchronizer, the clear
       reaches the core before the pointer, ``ev_ready`` is low until both
       domains are out of reset, 80 ns minimum length.
     - partition bench ``test=reset_alone`` and ``test=reset_sweep``; top
       bench ``test=det_reset``, ``test=core_reset`` and ``test=resets``
     - pass: ``reset_alone`` and ``reset_sweep`` in route-22's bench and gatesim groups, ``det_reset``, ``core_reset`` and ``resets`` in top-route-12's
   * - R5
     - Return buffers full of load words that wait for a write-back behind a
       refused read: every partition stops.
     - serious
     - No read back-pressure. Reads only against return space that the
       partition reserves with its own eight credits, each partition in its
       own order, reads only when the whole beat can be taken. A read without
       space waits in its partition, not at the port.
     - ``protocol.m`` with seeded fault 7; return-buffer assertion in
       ``memory_scheduler``; top bench ``test=workload`` with latency and
       stall variation
     - pass: ``protocol.m`` finds no error in 15,933,107 states and catches seeded fault 7; ``workload`` in top-route-12's bench and gatesim groups
   * - R6
     - A flush reuses a ring line before its replay read; a hot bucket due
       while resident swaps from itself.
     - serious
     - Per-partition order; a line is reused only after its replay read went
       out; replay in place. A ring write passes a read that waits for return
       space only while at most 2,031 of its ring's lines are unclaimed.
     - ``protocol.m`` with seeded faults 1, 2 and 8; partition bench
       ``test=full_ring`` and ``test=hot_tile``; top bench ``test=hot``
     - pass: ``protocol.m`` catches seeded faults 1, 2 and 8; ``full_ring`` and ``hot_tile`` in route-22's bench and gatesim groups, ``hot`` in top-route-12's
   * - R7
     - One ``mo_`` header per beat caps a partition at 0.5 records per cycle.
     - serious
     - One header per flush line, per replay request of up to two beats and
       per swap request of four beats: 1.66 words per record, 0.60 records
       per cycle.
     - Sardine-BIN specification, "Memory port and throughput"; top bench
       ``test=workload``: 1.93 events a cycle in its window, 1.53 over
       262,144 cycles (runs/bench-1.rst)
     - pass: 1.5304 events a cycle over 262,144 cycles in top-route-12's bench group (bound 1.45)
   * - R8
     - A 96-bit ``cfg_req_`` made the north-west bus larger than the free
       TopMetal2 tracks over the north-east partition.
     - serious
     - Configuration travels a byte per cycle; sparse top straps over the
       partitions.
     - runs/top-route-6.rst: the top's global route uses 21% of the free
       TopMetal2 tracks over the north-east partition and 12% over the
       south-east one, clock leaves included, with no overflow, while
       keeping every TopMetal2 wire 5 um from the supply straps
       (runs/top_groute6_topmetal2.png; 19% and 12% in top-route-3 without
       that clearance)
     - pass: top-route-12's global route uses 19% of the free TopMetal2 tracks over the north-east partition and 21% over the south-east one
   * - R9
     - A 1.2 mm partition cannot hold the registers at 53%.
     - serious
     - Outline from a register budget at first synthesis.
     - runs/synth-1.rst; placed utilization 53.1% in runs/place-2.rst
     - pass: route-22 placed at 53.7% in the outline of the second freeze (target 53%, bound one point)
   * - R10
     - Evenly spread traffic brings every bucket to the threshold together and
       rings fill.
     - moderate
     - Rings of 2,048 lines, threshold 4,096, early replay when idle.
     - top bench ``test=spread``: no ring-full cycles. Under the sustained
       workload the replay lags and uses this headroom (runs/bench-1.rst).
     - pass: ``spread`` in top-route-12's bench group reads no ring-full cycle
   * - R11
     - A threshold above the ring's capacity never queues a replay.
     - moderate
     - A full ring queues its bucket; the register saturates at 8,188.
     - partition bench ``test=full_ring``
     - pass: ``full_ring`` in route-22's bench and gatesim groups
   * - R12
     - In shift a 0 shifted into a reset synchronizer resets the domain.
     - moderate
     - Synchronizers bypassed in ``test_mode``; no chain ends on a
       synchronizer's first stage.
     - ``make scan-sim`` shifts through both chains of the routed
       partition (route-2) and all nine chains of a placed top;
       ``make scan-sim-broken`` fails on a rewired chain
     - pass: ``make scan-sim`` shifts through both chains of route-22 and ``make top-scan-sim`` through all nine of top-route-12
   * - R13
     - A core reset with reads outstanding returns stale beats as new data.
     - moderate
     - ``core_rst_n`` also resets the controller's user side (integration
       note).
     - Sardine-BIN integration notes; top bench ``test=core_reset``
     - pass: ``core_reset`` (two seeds) in top-route-12's bench and gatesim groups
   * - R14
     - The two bank pairs' pin channels are far apart, making the one-cycle
       loop about 1 mm long.
     - moderate
     - Read data registered at each pair's pins; select and add at the west
       end of the stack.
     - runs/place-2.rst: +1.76 ns on the placed loop; runs/route-2.rst:
       the select, forwarding and add cone fenced between the channels'
       mouths at placement
     - pass: route-22 meets setup at sign-off, worst +0.108 ns on a path from the packer to a memory-port output register (``mo_data[27]``), with the loop fenced as before
   * - C1
     - A word right behind the drain packet on link 0 keeps partition 0's
       FIFO non-empty, so the drain never ends.
     - serious
     - Partition 0's link FIFO is left out of the drain's empty condition; the
       words wait for the next frame.
     - top bench ``test=frames``; partition bench ``test=config``;
       ``protocol.m`` seeded fault 6
     - pass: ``frames`` in top-route-12's and ``config`` in route-22's bench and gatesim groups; ``protocol.m`` catches seeded fault 6
   * - C2
     - One read request per replay blocks a partition's flushes for about
       4,096 cycles, so the packer fills and links stall.
     - serious
     - Replay and swap reads are split into requests of at most four beats,
       with flushes between them.
     - top bench ``test=workload``; ``protocol.m``
     - pass: ``workload`` in top-route-12's bench and gatesim groups; ``protocol.m`` no error
   * - C3
     - The tile left resident by one frame is replayed in place in the next,
       adding the old counts.
     - serious
     - A frame start marks the tile buffers as holding no tile.
     - partition bench ``test=hot_tile``; ``protocol.m`` seeded fault 4
     - pass: ``hot_tile`` in route-22's bench and gatesim groups; ``protocol.m`` catches seeded fault 4
   * - C4
     - An event taken on link 1 in the last cycle before ready fell reaches
       the core after the drain found every FIFO empty.
     - serious
     - A closed level returns from ``det_clk`` with one stage more than the
       write pointer; links 1 to 3 count as empty only after it.
     - top bench ``test=frames``; ``link_fifo`` unit test; ``protocol.m``
       seeded fault 5
     - pass: ``frames`` in top-route-12's bench and gatesim groups; ``protocol.m`` catches seeded fault 5; the ``link_fifo`` unit test passes at commit 277d299
   * - C5
     - A detector reset alone passes a stale or mixed word, because pointer
       and clear settle in different cycles.
     - serious
     - The clear enters ``core_clk`` on two stages and gates read valid
       directly; the write pointer has three stages.
     - partition bench ``test=reset_sweep``; ``link_fifo`` unit test
     - pass: ``reset_sweep`` in route-22's bench and gatesim groups; the ``link_fifo`` unit test passes at commit 277d299
   * - C6
     - At the default threshold a centre partition with a 3/8 axial share must
       bin 0.5625 records per cycle, but replay and swap keep its accumulator
       busy beyond that: its limit is about 0.525.
     - moderate
     - The top bench runs an even share and a peaked share (1/8, 3/8, 3/8,
       1/8 at a threshold of 8,188), and sign-off holds the lowest rate to
       1.45 events a cycle. The specification states the peaked share's
       rate as a miss.
     - reference model (``sardine_model.py --budget``); top bench
       ``test=workload`` with ``+share=2222``, ``+owners=turn``,
       ``+owners=turn +alternate=link`` and ``+share=1331 +threshold=8188``
     - fail: on release 1.2's RTL (top-route-14's sign-off bench group at commit 7afe5b9) the peaked run reaches 0.8445 events a cycle and the owners-in-turn run with tiles in turn by each link 1.3188 (both listed in ``signoff/pending``); the even run reaches 1.5308 and the owners-in-turn run with tiles in turn over all events of an owner 1.5362
