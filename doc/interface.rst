Sardine-BIN interface
=====================

Sardine-BIN takes coincidences from four detector segments, computes the
most-likely point (MLP) of each event, and bins it into a 16-bit histo-image
held in DDR2 behind an adjacent memory controller. This document gives every
port, word format, register and ordering rule that is visible from outside the
top level ``sardine_bin`` and at the ports of the hardened partition
``bin_partition``. The Sardine-BIN specification gives the
derivations and the internal operation.

The design is built with ``BUCKETS`` = 64 tiles per partition (accepted 64 to
128), so the image is 64 x 64 x 128 voxels. The tile field keeps 7 bits, and
its top bit is zero.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``core_clk``
     - in
     - 115 MHz (8.695 ns), the memory controller's user clock
   * - ``det_clk``
     - in
     - 100 MHz (10 ns), event links, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - active low, asserted asynchronously, released through a two-stage
       synchronizer in ``core_clk``
   * - ``det_rst_n``
     - in
     - active low, asserted asynchronously, released through a two-stage
       synchronizer in ``det_clk``
   * - ``test_mode``
     - in
     - static high in scan test; bypasses both reset synchronizers
   * - ``scan_en``
     - in
     - shift enable, high in the ``shift`` mode
   * - ``scan_in[N-1:0]``, ``scan_out[N-1:0]``
     - in, out
     - scan chains; N is 9 at the top and 2 at the partition

In the ``shift`` mode both clock ports run at 25 MHz with ``scan_en`` and
``test_mode`` high. Chains are separate per clock domain, so no chain needs a
lockup latch.

.. list-table:: Scan chains
   :header-rows: 1

   * - Level
     - Chain
     - Domain
   * - ``bin_partition``
     - 0
     - ``core_clk``
   * - ``bin_partition``
     - 1
     - ``det_clk``
   * - ``sardine_bin``
     - 2k, 2k+1
     - partition k's chains 0 and 1
   * - ``sardine_bin``
     - 8
     - the top's own ``core_clk`` registers

Reset rules
~~~~~~~~~~~

Each reset must be held low for at least 80 ns (8 cycles of ``det_clk``, 10
of ``core_clk``). This covers the synchronizers in both directions and the
link FIFO's clear handshake below.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - Clears every ``core_clk`` register: frame state (closed), bucket
       pointers, tile-used bits, resident tile (none), counters, crossbar,
       scheduler and return buffers. Like ``det_rst_n``, its assertion also
       clears the write side of each link FIFO at once, so ``ev*_ready``
       falls asynchronously and every word held in a link FIFO is discarded.
       The release reaches ``det_clk`` through that domain's two-stage
       synchronizer. The memory controller's user side is reset by the same
       pin (integration rule), so no read is outstanding after a core reset.
       The frame in progress is lost.
   * - ``det_rst_n`` alone
     - Clears every ``det_clk`` register and, through a synchronizer into
       ``core_clk``, the read side of each link FIFO. Words in the FIFOs are
       discarded. The core logic keeps running: records already past the
       link FIFO are binned, and the frame stays open. Each partition counts
       the detector resets that it sees (trailer).
   * - both
     - As ``core_rst_n``.

First cycle after release. ``ev*_ready`` stays low until both domains are out
of reset and the FIFO clear has been released in both domains (at most 6
``det_clk`` cycles after the later release). ``mc_cmd_valid`` is low in the
first ``core_clk`` cycle after ``core_rst_n`` is released and no command is
issued until a frame start. ``mc_rdata_valid`` is accepted in every cycle
(there is no back-pressure). ``frame_state`` reads 0 (closed). In the first
cycle after release, a configuration packet on link 0 is accepted as soon as
``ev0_ready`` is high.

Top level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Description
   * - ``evK_valid``, K = 0..3
     - in
     - ``det_clk``
     - link K word valid
   * - ``evK_ready``
     - out
     - ``det_clk``
     - link K takes the word in a cycle where valid and ready are high
   * - ``evK_data[95:0]``
     - in
     - ``det_clk``
     - event word, format below
   * - ``mc_cmd_valid``
     - out
     - ``core_clk``
     - command valid
   * - ``mc_cmd_ready``
     - in
     - ``core_clk``
     - controller takes the command when valid and ready are high
   * - ``mc_cmd_write``
     - out
     - ``core_clk``
     - 1 write, 0 read
   * - ``mc_cmd_addr[23:0]``
     - out
     - ``core_clk``
     - beat address (16 bytes a beat)
   * - ``mc_wdata[127:0]``
     - out
     - ``core_clk``
     - write beat, valid with the write command
   * - ``mc_rdata_valid``
     - in
     - ``core_clk``
     - one read beat returns, in command order
   * - ``mc_rdata[127:0]``
     - in
     - ``core_clk``
     - read beat
   * - ``frame_state[1:0]``
     - out
     - ``core_clk``
     - 0 closed, 1 open, 2 starting, 3 draining

Memory controller rules. ``mc_cmd_valid``, once high, stays high with the
command and ``mc_wdata`` stable until ``mc_cmd_ready`` takes it. Commands
execute in the order issued. A read issued after a write to the same address
returns the written data, and a read issued before a write returns the old
data. Read beats return in order, any number of cycles later; the top always
takes them. Data bit ``32*i + j`` of a beat is bit ``j`` of the i-th 32-bit
word of that beat (word 0 is the least significant).

Event word (``ev*_data``)
-------------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [95:94]
     - kind: 0 idle, 1 coincidence, 2 configuration, 3 reserved
   * - [93:80], [79:66], [65:52]
     - crystal A: x, y, z, signed 14-bit, 1 mm units
   * - [51:38], [37:24], [23:10]
     - crystal B: x, y, z, signed 14-bit
   * - [9:0]
     - TOF difference (time at B minus time at A), signed 10-bit

An idle word is taken and discarded without counting. A reserved kind is
taken, discarded and counted with the configuration drops.

Configuration packet (kind 2, link 0 only):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [87:80]
     - opcode: 0x01 register write, 0x02 frame start, 0x03 frame drain;
       others are ignored
   * - [79:72]
     - register address (register write only)
   * - [71:40]
     - register data (register write only)
   * - [93:88], [39:0]
     - zero

A configuration packet on links 1 to 3 is dropped and counted.

MLP and voxel arithmetic
------------------------

All values are integers, ``>>`` is an arithmetic (floor) shift, and every
intermediate is wide enough not to overflow.

1. ``dx = bx - ax``, ``dy = by - ay``, ``dz = bz - az``;
   ``sx = ax + bx``, ``sy = ay + by``, ``sz = az + bz``.
2. ``u, v, w = |dx|, |dy|, |dz|``; ``hi = max(u, v, w)``;
   ``L = hi + ((u + v + w - hi) >> 2)``; if ``L == 0`` then ``L = 1``.
3. ``e = floor(log2(L))``; ``m = ((L << 6) >> e) & 63``;
   ``R = RECIP[m] = floor((2**21 + (64 + m) // 2) / (64 + m))`` (rounded
   quotient, 32768 down to 16513).
4. ``t = tof * TOF_SCALE`` (``TOF_SCALE`` unsigned 8-bit, 1/16 mm per TOF
   unit per count).
5. ``s = (t * R) >> (7 + e)``, then clamped to -2048..2047 (Q12 fraction of
   the LOR; the clamp keeps the point between the crystals).
6. ``px = (sx + ((dx * s) >> 11)) >> 1``, and alike for ``py`` and ``pz``.
7. ``ix = (px - X_ORIGIN) >> SHIFT_XY``, ``iy = (py - Y_ORIGIN) >> SHIFT_XY``,
   ``iz = (pz - Z_ORIGIN) >> SHIFT_Z``.
8. In the field of view when ``0 <= ix < 64``, ``0 <= iy < 64`` and
   ``0 <= iz < 2 * BUCKETS``; otherwise dropped and counted.
9. ``Q = BUCKETS / 2`` axial voxels per quarter: ``owner = iz // Q``,
   ``izq = iz % Q``; ``tile = (izq >> 3) * 16 + (iy >> 4) * 4 + (ix >> 4)``;
   ``voxel = (izq & 7) * 256 + (iy & 15) * 16 + (ix & 15)``.

Record (crossbar and bucket lines)
----------------------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31]
     - valid (0 in padding of a partial line)
   * - [30:24]
     - tile
   * - [23:13]
     - voxel in tile
   * - [12:11]
     - source link
   * - [10:0]
     - zero

Registers
---------

Registers are written by configuration packets on link 0 and broadcast to all
partitions. A register keeps only the data bits of its Bits column. There is
no read path, and the frame trailer records the state.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Description
   * - 0x01
     - ``TOF_SCALE``
     - 7:0
     - 16
     - MLP scale, 1/16 mm per TOF unit
   * - 0x02
     - ``X_ORIGIN``
     - 13:0
     - -128
     - signed, geometry
   * - 0x03
     - ``Y_ORIGIN``
     - 13:0
     - -128
     - signed, geometry
   * - 0x04
     - ``Z_ORIGIN``
     - 13:0
     - 0
     - signed, geometry
   * - 0x05
     - ``VOXEL_SHIFT``
     - 7:0
     - 0x22
     - [3:0] ``SHIFT_XY``, [7:4] ``SHIFT_Z``, each 0..7 (a larger value
       reads as 7), geometry
   * - 0x06
     - ``REPLAY_THRESHOLD``
     - 12:0
     - 4096
     - records, and a bucket is queued at ``ceil(T/4)`` ring lines. Legal
       values are 4 to 8,188. Of bits 12:0, 0 to 3 read as 4 and 8,189 to
       8,191 as 8,188.
   * - 0x07
     - ``REPLAY_CONTROL``
     - 0
     - 1
     - 1 enables early replay of the fullest bucket when idle (see the
       early-replay case below)

Geometry registers (0x01 to 0x05) take a write only while the frame is closed.
A write to them while a frame is open or draining is ignored and counted in
the top's trailer. ``REPLAY_THRESHOLD`` and ``REPLAY_CONTROL`` take effect at
once. A lowered ``REPLAY_THRESHOLD`` queues every bucket whose ring already
holds ``ceil(T/4)`` lines, within ``BUCKETS`` free pipeline slots of the
partition (``BUCKETS`` cycles when no records arrive). Writes to other
addresses are ignored and counted too.

Frame control
-------------

After reset the frame is closed. Link 0 is ready outside a frame: it passes
configuration packets and drops and counts coincidences. Links 1 to 3 are held
not ready outside a frame.

Frame start (opcode 0x02, frame closed). Every partition clears its bucket
pointers, bucket lines, tile-used bits and resident tile. ``frame_state``
reads 1 once the start has been broadcast, and each partition takes link words
only after its clear, about ``BUCKETS`` cycles later. Link 0's words behind
the start packet wait until then and belong to the new frame. A start while a
frame is open is ignored and counted.

Frame drain (opcode 0x03, frame open). Link 0 stops taking words after the
drain packet; words behind it (a next start packet too) wait in link 0's FIFO
and are taken after the drain. Links 1 to 3 drop ready. The frame holds every
link 0 event ahead of the drain packet and every event accepted on links 1 to 3
before their ready fell. The drain then waits until every partition reports its
pipeline empty (for links 1 to 3 only after the ``det_clk`` side has confirmed
that ready is low), flushes partial lines padded with invalid records, replays
every non-empty bucket, writes back the resident tile, and writes the trailer.
The replay queue keeps running through every step. ``frame_state`` returns to 0
after the last trailer beat has been issued to the controller. A drain while
the frame is closed is ignored, and no trailer counts it.

DDR map
-------

Beat addresses (24 bits):

.. list-table::
   :header-rows: 1

   * - Region
     - Address
     - Content
   * - bucket rings
     - ``{4'h0, part[1:0], bucket[6:0], line[10:0]}``
     - 2,048 lines of four records for each bucket, record i of a line in
       word i of the beat. After a start each ring is written from line 0
       upward and wraps after line 2,047.
   * - image
     - ``{4'h1, 3'b000, part[1:0], tile[6:0], beat[7:0]}``
     - voxel v of a tile is count lane ``v & 7`` (16 bits, lane 0 least
       significant) of beat ``v >> 3``
   * - partition trailer
     - ``24'h180000 + 4 * part`` and the three beats after
     - table below
   * - top trailer
     - ``24'h180010``
     - table below

Only tiles whose tile-used bit is set in the trailer are written in a frame;
the others hold whatever an earlier frame left. A tile's first use in a frame
starts from zero counts. Counts saturate at 65,535.

.. list-table:: Partition trailer
   :header-rows: 1

   * - Beat
     - Word
     - Content
   * - 0
     - 0 to 3
     - tile-used map, bits [31:0] in word 0 up to [127:96] in word 3
   * - 1
     - 0
     - coincidences taken into the MLP
   * - 1
     - 1
     - coincidences outside the field of view
   * - 1
     - 2
     - coincidences dropped outside a frame (link 0)
   * - 1
     - 3
     - configuration and reserved words dropped (links 1 to 3, reserved kind)
   * - 2
     - 0
     - records binned (valid records added)
   * - 2
     - 1
     - counts saturated, the records that found their count already at 65,535
   * - 2
     - 2
     - buckets replayed
   * - 2
     - 3
     - tile swaps, the tiles brought into the tile buffers, loaded or zeroed,
       the first of the frame included
   * - 3
     - 0
     - cycles the crossbar input was held by a full ring, which are the cycles
       with ``xi_valid`` high and ``xi_ready`` low while the owner's oldest
       record waits for a line of its full ring (2,048 lines). Waits of ring
       writes under the 2,031-line rule are not counted.
   * - 3
     - 1
     - frame number
   * - 3
     - 2
     - detector resets seen from the frame's start until the partition writes
       its trailer
   * - 3
     - 3
     - zero

.. list-table:: Top trailer
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - frame number
   * - 1
     - configuration packets executed, the frame's start packet and every
       packet executed after it, the drain included
   * - 2
     - configuration packets ignored between the frame's start and its drain
       (an unknown opcode or register address, a geometry write or a start)
   * - 3
     - 0x5342494E

Counters are 32 bits, wrap, and are cleared by a frame start (the frame number
is incremented by a start and cleared only by ``core_rst_n``).

The top trailer is the frame's last command on the memory port. The top
issues it only after all sixteen partition trailer beats, so a frame's
trailers in memory are complete once 0x180010 holds the frame's number and
0x5342494E.

Coincidences dropped outside a frame (beat 1, word 2) are the exception. They
are counted from ``core_rst_n`` or from the last start. A start copies the
count into the trailer of the frame it opens, a drop counted in the start's
own cycle included, and then clears the counter. Frame N's trailer therefore
reports the coincidences dropped between the start of frame N-1 (or reset) and
the start of frame N, which are those that link 0 took between the drain of
frame N-1 and the start packet of frame N. Partitions 1 to 3 report 0.

Partition ports (``bin_partition``)
-----------------------------------

All but ``ev_*`` are in ``core_clk``. Every valid/ready pair transfers a word in
a cycle where both are high; valid, once high, stays high with its data stable
until taken.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``core_clk``, ``det_clk``, ``core_rst_n``, ``det_rst_n``,
       ``test_mode``, ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in/out
     - as at the top
   * - ``part_id[1:0]``
     - in
     - static index k of the instance (tied at the top)
   * - ``ev_valid``, ``ev_ready``, ``ev_data[95:0]``
     - in, out, in
     - link k, ``det_clk``
   * - ``xo_valid``, ``xo_ready``, ``xo_data[31:0]``, ``xo_dest[1:0]``
     - out, in, out, out
     - records to the crossbar, ``xo_dest`` is the owner
   * - ``xi_valid``, ``xi_ready``, ``xi_data[31:0]``
     - in, out, in
     - records from the crossbar for this owner
   * - ``mo_valid``, ``mo_ready``, ``mo_data[31:0]``, ``mo_header``
     - out, in, out, out
     - memory requests and write words
   * - ``mi_valid``, ``mi_ready``, ``mi_data[31:0]``
     - in, out, in
     - read words
   * - ``cfg_req_valid``, ``cfg_req_ready``, ``cfg_req_data[7:0]``
     - out, in, out
     - configuration packets seen on link 0, six bytes each (opcode,
       address, data[31:24], [23:16], [15:8], [7:0]); partitions 1 to 3 hold
       valid low
   * - ``cfg_wr_valid``, ``cfg_wr_data[7:0]``
     - in, in
     - broadcast from the top, five bytes a message (address, data[31:24]
       down to data[7:0]). Address 0x80 is a frame start, 0x81 a frame close
       and 0x82 a frame flush, and their data bytes are ignored. Other
       addresses are register writes. Each partition counts its own starts
       for the frame number.
   * - ``st_idle``
     - out
     - frame closed in this partition, and its link FIFO (partitions 1 to 3,
       after the ``det_clk`` side confirmed ready low), packet split, MLP,
       voxelizer, ``xo_`` output and packer input are empty. Partition 0's
       link FIFO is not included.
   * - ``acc_commit``
     - out
     - high in each cycle in which a replay count is written into the tile
       buffer, once for each valid replay record and in record order.
       A record taken on ``mi_`` at clock edge E is written at edge E+4
       (``acc_commit`` is high in the cycle that ends at E+4); the
       replay latency is that distance in edges. Left open at the top.
   * - ``st_done``
     - out
     - the flush ordered by 0x82 is complete: partial lines flushed, every
       bucket replayed, resident tile written back, trailer written and every
       request handed out on ``mo_``. Low from the next 0x80 or 0x82.

Messages on ``cfg_wr_``. A 0x80 message starts a clear of the partition's
buckets. If its last byte is taken at clock edge E, the clear runs until edge
E + ``BUCKETS`` + 5 (E + 69 at 64 buckets). No record on ``xi_`` and no last
byte of another message may arrive up to that edge, and the top sends none.
A 0x81 message whose last byte comes in the clear is lost, which leaves the
partition's frame open and ``st_idle`` low until a 0x82 message. A record
taken in the clear can be cleared with its bucket. No ``cfg_wr_`` byte may
arrive at the first three ``core_clk`` edges after ``core_rst_n`` rises,
because the partition's own reset synchronizer releases its logic only after
the second or third. The top, held by its own matching synchronizer, sends
nothing earlier.

``mo_`` requests. A word with ``mo_header`` high is a header:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31]
     - 1 write, 0 read
   * - [30:29]
     - beats minus one (1 to 4 beats)
   * - [28:24]
     - zero
   * - [23:0]
     - first beat address; the beats are consecutive

A write header is followed by four data words a beat, word 0 of beat 0 first.
A read returns four words a beat on ``mi_``, in the same order. A partition
issues its requests in one ordered stream, and the top keeps that order on the
memory port. A partition issues a read header only when it can take every word
of that read without waiting for any later request of its own, and it never
holds ``mi_ready`` low for longer than its pipeline drain (8 cycles).

The top holds eight beats of return space for each partition and issues every
read without checking it, so the partition keeps the count. A beat is
outstanding from the cycle its read header is taken on ``mo_`` until the cycle
its fourth word is taken on ``mi_``, and a partition must never have more than
eight beats outstanding. A read that would exceed this waits in the partition,
where later writes may go ahead of it under the ring-reuse rule below, but
never a later read.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Records for one voxel back to back
     - Each adds one count; the count after N records is ``min(N, 65535)``
       more than before. No stall.
   * - Crossbar: several sources to one owner in one cycle
     - Round-robin per output; the order between sources is free, the order
       from one source is kept.
   * - Ring line reuse
     - A line is written by a flush only after the replay read of its earlier
       content has been issued ahead of it on ``mo_``; the read returns the
       earlier content.
   * - Read waiting for return space
     - It waits in the partition. The swap's write-out, the trailer and ring
       writes go ahead of it, a ring write only while at most 2,031 lines of
       its ring hold unclaimed records. No read passes a write.
   * - Full ring
     - The owner holds ``xi_ready`` low until a replay frees a line.
   * - Bucket due while its tile is resident
     - Replayed in place, without a swap.
   * - Early replay against records and due replays
     - With ``REPLAY_CONTROL`` at 1, a partition that has been idle for 256
       cycles (no record taken, no request on ``mo_``, no read outstanding
       and the accumulator idle), with no bucket at the threshold, replays
       early the bucket whose ring holds the most lines at that moment (the
       lowest-numbered among equals). It never starts one on an empty ring.
       A record that closes a line, or a replay chunk that claims lines,
       makes the partition choose again.
   * - Memory port: several partitions
     - Round-robin among partitions; the order between partitions is free,
       each partition's order is kept. Every read arrives with its return
       space counted by its partition, so no read is held at the port.
   * - Read after write on the memory port
     - Returns the written data (controller rule).
   * - Configuration packet against events on link 0
     - In link order. A register write takes effect for the events behind it
       once it has been broadcast; geometry writes are accepted only between
       frames, so no event in a frame sees a geometry change.
   * - Drain against events in flight
     - Link 0: events ahead of the drain packet are in the frame, words behind
       it wait. Links 1 to 3: events accepted while ready was high are in the
       frame.
   * - A tile resident from the previous frame
     - A frame start marks the tile buffers as holding no tile, so the first
       replay in the new frame loads zeros and writes nothing back.
