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

Two RTL faults were found and fixed. A bucket's line count still included the
lines that its running replay had claimed, so the bucket was queued again below
the threshold and replayed with a second swap. Early replay fired whenever the
port had a gap, under full load. It now waits for 256 idle cycles.

The peaked share cannot reach 1.45: at a threshold of 4,096 a centre partition's
accumulator limits it to 0.525 records per cycle (specification, "Memory port
and throughput"), so the run now uses an even share.

The remaining shortfall is open. Each partition's ``mo_valid`` waits with
``mo_ready`` low in about 47% of cycles. The scheduler turns a four-beat read
header into four single-beat commands, each of which waits for a free beat of
the partition's eight-beat return buffer, and the ring writes behind it on
``mo_`` wait too. With a read latency of up to 60 cycles, eight beats are less
than the latency times the return rate. The fix that follows from this is a
deeper return buffer with credit-based read issue in the partition, which has
not been built yet. The run stays in the bench as a listed miss.
