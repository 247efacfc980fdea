place-1: first placed partition, no timing repair
=================================================

``make place`` at 128 buckets, on a 1,420 x 1,421 um core (53.7%
utilization), wirelength-driven placement (timing-driven placement stopped
with RSZ-2008), no repair.

::

    core_clk   WNS  -12.430 ns  TNS -10885.900 ns  failing endpoints 7524
    det_clk    WNS   -1.260 ns  TNS   -367.720 ns  failing endpoints 713

All 512 live-table flops of the accumulator failed. Their path started at the
swap control flop and ran through about 40 levels, most of them chains of
``sg13g2_buf_1`` that ABC had built for nets of several hundred loads, into the
live-table write decode. The packer's second stage and the memory interface's
request engine failed by 4 to 5 ns.

Fixes for the next run: the live table is written one edge later from eight
pending registers, one for each 64-bit slice, with forwarding into both
lookups (38 levels became 14); the packer's state write-back moved into a third
stage; the scheduler's grant at the top is registered; and the place stage now
runs ``repair_design`` and ``repair_timing`` after global placement. The record
of the result is place-2.
