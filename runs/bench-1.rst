bench-1: sustained rate of the top level
=========================================

The top bench's workload run saturates all four links with events whose MLP
falls in two alternating tiles per owner, so that every replay needs a swap,
at the default threshold of 4,096 records, with a controller model whose read
latency varies from 10 to 60 cycles and whose ``mc_cmd_ready`` stalls at
random. The figure is events taken on all links per ``core_clk`` cycle over a
window of 32,768 cycles that starts 4,096 cycles after the first replay read.

.. list-table::
   :header-rows: 1

   * - RTL
     - Axial share
     - Events per cycle
     - Port beats per cycle
   * - first integration, early replay on
     - 1/8 3/8 3/8 1/8
     - 0.408
     - 86% busy
   * - same, early replay off
     - 1/8 3/8 3/8 1/8
     - 0.78
     - 42% busy
   * - replay-count and early-replay fixes
     - 1/4 each
     - 1.01
     - 0.54 to 0.60
   * - return credits in the partition, two-beat replay reads
     - 1/4 each
     - 1.93
     - 0.93

Two RTL faults were found and fixed. A bucket's line count still included the
lines that its running replay had claimed, so the bucket was queued again below
the threshold and replayed with a second swap. Early replay fired whenever the
port had a gap, under full load. It now waits for 256 idle cycles.

The peaked share cannot reach 1.45: at a threshold of 4,096 a centre partition's
accumulator limits it to 0.525 records per cycle (specification, "Memory port
and throughput"), so the run now uses an even share.

The remaining shortfall was measured with counters in a local copy of the
bench build (a probe module bound into it, no bench edits), over the same
window. The diagnosis held in part. Each partition's ``mo_valid`` waited with
``mo_ready`` low in 45% to 49% of cycles, and a read head at the top waited
for a return credit in 33% to 36%. The return buffers held only 0.3 beats on
average while 4.2 were reserved, so the credits were tied up by reads in the
controller, not by data waiting for ``mi_``, which never stalled. There was a
second block of the same kind in the packer. A replay chunk that found the
packer's read queue full stalled in stage 2, and nothing is issued behind a
chunk, so records were held in 38% to 43% of cycles. Moving the credits into
the partition alone took ``mo_`` stalls down to 2% but left the rate at 1.02,
because the chunk stall then took 44% of cycles.

The fix has four parts. Each partition counts its own eight return credits
and sends a read header only when it holds one for every beat, so a read
without space waits in the partition while the writes behind it go ahead (the
specification, "Return space", gives the ordering argument). A chunk enters
the packer's pipeline only while the read queue has room, so it never stalls
there. The scheduler hands a read header to a counter of its own and packs the
next write's words while the read's beats wait, and it reloads a head in the
cycle of its grant. Replay reads are requests of two beats, so a read needs
two free credits instead of four.

.. list-table:: Rate at each step (events per cycle; ``+window=262144`` for the long window)
   :header-rows: 1

   * - RTL
     - Bench window
     - Long window
     - Port beats per cycle (bench window)
   * - before
     - 1.01
     - 0.73
     - 0.59
   * - credits in the partition
     - 1.02
     - not run
     - 0.54
   * - and chunks issued only with queue room
     - 1.81
     - 1.42
     - 0.87
   * - and reads parsed apart from writes at the top
     - 1.84
     - 1.44
     - 0.88
   * - and two-beat replay reads (this RTL)
     - 1.93
     - 1.53
     - 0.93
   * - same with twelve beats a partition, not taken
     - 1.58
     - 1.50
     - 0.98

.. list-table:: Counters over the bench window, fraction of cycles per partition
   :header-rows: 1

   * - Counter
     - Before
     - After
   * - ``mo_valid`` with ``mo_ready`` low
     - 0.45 to 0.49
     - 0.06
   * - read head at the top waiting for a credit
     - 0.33 to 0.36
     - none, the top has no credit check
   * - replay chunk stalled in the packer's stage 2
     - 0.38 to 0.43
     - 0
   * - ``mi_valid`` with ``mi_ready`` low
     - 0
     - 0

The bench window starts 4,096 cycles after the first replay read, while the
rings still have room, so its figure of 1.93 lies above the port's bound of
1.6. The rings take up the difference. Over 262,144 cycles the rate is 1.53
(1.53 also with seeds 2 and 3), the replay is paced by the return credits at
about 0.42 records per cycle, and replays start with about 2,000 of 2,048
lines waiting. A full ring then holds a crossbar input in up to 14% of cycles.
Twelve beats let the replay keep up with the threshold, but the port runs 94%
busy and the long rate is 1.50, for about 30% more top area in synthesis, so
eight beats were kept. The even-spread run reports no ring-full cycles, and
the hot-tile run's ring-full cycles fell from 86,726 to 2,491.

The sign-off bench run passes every run at both levels, so the pending rows
for the workload run and for the goal figure no longer match a failure. With
every run passing, the top's mutants check now runs. It catches 19 of 20 in
control logic (bar 14) but 21 of 30 over all modules (bar 26). None of the
nine survivors is in the logic changed here. One of them (``line_read`` stuck
at 0 in the packer's ``write_oldest``) means that no top run checks the
ordering of a ring write behind reads in a nearly full ring.
