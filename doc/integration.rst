Sardine-BIN integration notes
=============================

These notes are for the team that places ``sardine_bin`` on the chip. Ports,
formats and registers are in the Sardine-BIN interface document.

Memory controller
-----------------

The block drives one 128-bit user port of the DDR2 controller at the
controller's user clock, which is ``core_clk`` (115 MHz for x32 DDR2 at
460 MT/s). The controller must execute commands in order and return read data
in order. The block has no read back-pressure, so the controller must never
need to hold read data back. ``core_rst_n`` must also reset the controller's
user side, because the block drops every outstanding read at a core reset and
would otherwise take stale beats as the data of its next reads.

Each partition's return buffer in the top holds eight beats, and a partition
sends a read only against its free beats. The sustained rate of 1.5 events a
cycle was measured with read data returning 10 to 60 cycles after the command
is taken. A controller with a longer read latency lowers that rate, because a
partition then waits for its credits longer.

The block uses these beat address regions, which the controller must map to
its DDR2 space.

.. list-table::
   :header-rows: 1

   * - Region
     - Beats
   * - bucket rings
     - 0x000000 to 0x01FFFF, 0x040000 to 0x05FFFF, 0x080000 to 0x09FFFF
       and 0x0C0000 to 0x0DFFFF (with 64 buckets a partition)
   * - image
     - 0x100000 to 0x11FFFF
   * - trailers
     - 0x180000 to 0x180010

Event links
-----------

Each link is a valid/ready interface on ``det_clk``, with 4.5 ns of input and
output budget at the block's pins. Links must enter on the west edge in
segment order, link 0 to the north. Link 0 also carries the configuration
packets, so the coincidence processor of segment 0 is the block's control
path. After power-up, send a start packet on link 0 before any coincidence is
expected to be binned: outside a frame links 1 to 3 are held not ready.

Clocks and resets
-----------------

``core_clk`` and ``det_clk`` are asynchronous. Each reset is asserted
asynchronously and must be held for at least 80 ns. Either reset clears the
link FIFOs, so the words in them are lost. A detector reset alone keeps the
frame open.

Asserting either reset makes every ``ev*_ready`` fall at once. With
``core_rst_n`` that can be at any time in a ``det_clk`` cycle, and a
coincidence processor that is not reset with ``core_rst_n`` may sample ready
just as it falls. Such a processor must hold ``ev*_valid`` low across the
assertion, or else treat the word offered in that cycle as lost whether it saw
ready high or low, with handshake logic that tolerates that one uncertain
sample.

Each clock enters at one port buffer, and every other port that switches
has a buffer of its own next to its pin. Inside, ``core_clk`` reaches the
top's registers 3.26 to 3.67 ns after its port at the slow corner and 1.52
to 1.71 ns at the fast one, and the partitions' port registers lie within
0.3 ns of them. ``det_clk`` reaches the partitions' link registers about
1.8 to 1.9 ns and 0.8 ns after its port (release 1.2, run top-route-14,
extracted, ``make check-top-clock``). The hand-off notes give the whole
range, the partitions' own registers included. The chip's clock tree
should balance the block against these figures.

Test
----

The block has nine scan chains (``scan_in[8:0]``, ``scan_out[8:0]``): chains
2k and 2k+1 are partition k's ``core_clk`` and ``det_clk`` chains, and chain 8
holds the top's own registers. In scan shift both clocks run at 25 MHz with
``scan_en`` and ``test_mode`` high. ``test_mode`` must be low in functional
operation. The SRAMs' BIST ports are tied inactive and memory test is left to
the chip.

Floorplan and power
-------------------

The block is a rectangle with its supply pins on TopMetal2. A 250 x 250 um
area at its south-east corner holds no cells and no routing below TopMetal1,
for the chip's process and temperature monitor. The block's static IR drop
budget is 1% in the top and 2% inside each partition, against a 3% total.
