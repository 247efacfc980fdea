Sardine-BIN specification
=========================

Sardine-BIN bins the coincidences of a long-axial TOF-PET scanner into a 16-bit
histo-image held in DDR2. Four event links bring coincidences from four axial
detector segments. Each link enters its own partition, which computes the
most-likely point (MLP) of each event on its line of response and turns it into
a 32-bit record addressed to one voxel of one tile. The top's 4x4 crossbar
hands each record to the partition that owns the image's axial quarter. The
owner appends the record to the bucket of its tile, and the top writes full
bucket lines to DDR. When a bucket has collected enough records its tile is
swapped into the owner's tile buffers, the bucket is replayed into it at one
record per cycle, and the tile is written back.

The design is one top level, ``sardine_bin``, with four instances of one
hardened partition, ``bin_partition``, in IHP SG13G2 at 115 MHz. Ports,
formats, registers and ordering rules are given in the Sardine-BIN interface
document; this document explains how the design meets them and derives its
sizes and rates.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Job
   * - ``link_fifo``
     - partition
     - 96-bit asynchronous FIFO from ``det_clk`` to ``core_clk``, depth 8,
       Gray pointers, clear handshake in both directions
   * - ``packet_split``
     - partition
     - separates coincidences, configuration packets (link 0 only) and idle
       words; holds the link behind a start or drain packet
   * - ``mlp_unit``
     - partition
     - MLP from both crystal positions and the TOF difference, one event per
       cycle
   * - ``voxelizer``
     - partition
     - MLP to voxel, field-of-view test, owner quarter, tile and record
   * - ``bucket_packer``
     - partition
     - bucket lines in the two-port 512x32, per-bucket ring pointers, the
       replay queue and early replay
   * - ``tile_accumulator``
     - partition
     - the tile buffer pair on four 256x64 banks, the replay pipeline and the
       swap streams
   * - ``part_memory_if``
     - partition
     - the one ordered request stream on ``mo_``, the return path on ``mi_``
       and the replay and swap sequencer
   * - ``part_control``
     - partition
     - register copies, frame state, the flush sequence, ``st_idle``,
       ``st_done`` and the trailer counters
   * - ``record_crossbar``
     - top
     - 4x4, round-robin per output, one record per output per cycle
   * - ``memory_scheduler``
     - top
     - the 128-bit memory port shared by the four request streams and the
       top trailer; return buffers
   * - ``config_regs``
     - top
     - configuration packets from partition 0, register broadcast, frame
       start and drain

Normal operation
----------------

A frame is opened by a start packet on link 0 and closed by a drain packet.
Inside a frame every link delivers coincidences. ``packet_split`` passes each
one to ``mlp_unit``, which computes the point ``p`` on the line between the
crystals ``a`` and ``b`` from the TOF difference. The arithmetic is a fixed
integer recipe so that the reference model and the RTL agree bit for bit: the
length of ``d = b - a`` is estimated as ``max + (sum - max) / 4`` of the
absolute components (within about 10% of the Euclidean length), its
reciprocal comes from a 64-entry table indexed by the six bits below the
leading one, and the TOF shift is turned into a Q12 fraction of ``d`` that is
clamped to half the line. For example, crystals at (0, 0, 100) and
(0, 0, 300) with a TOF of zero give ``p = (0, 0, 200)``, and with
``tof = 16`` and ``TOF_SCALE = 16`` the point moves about 16 mm towards B, to
z = 215 once the recipe rounds down.

``mlp_unit`` is a pipeline of nine stages that takes one event a cycle. A
stage advances when it is empty or the stage after it advances, so a low
``out_ready`` fills the stages behind it without losing a cycle when it
rises again. With the pipeline idle and ``out_ready`` high, an event taken
at clock edge E (``in_valid`` and ``in_ready`` high) raises ``out_valid`` at
edge E+8 and is taken from the output at edge E+9. The MLP's latency is
therefore nine cycles, one for each stage.

.. list-table:: MLP stages
   :header-rows: 1

   * - Stage
     - Registered result
   * - 1
     - ``d`` and ``s`` of the crystal pair, ``|d|``, TOF times ``TOF_SCALE``
   * - 2
     - largest component and sum of ``|d|``
   * - 3
     - length estimate ``L``
   * - 4
     - exponent of ``L`` and the table's reciprocal
   * - 5
     - TOF times the reciprocal's upper and lower bytes
   * - 6
     - full TOF product
   * - 7
     - fraction, shifted by the exponent and clamped
   * - 8
     - each of ``dx``, ``dy``, ``dz`` times the fraction's upper and lower
       six bits
   * - 9
     - point, from the two products and ``s`` in one three-input add

Both multiplications are split into two partial products that are
registered and summed in the next stage. Stage 9 forms the point as
(s * 2^11 + d * fraction) / 2^12 rounded down, which equals the crystal sum
plus the offset, halved, so the point is exact to the bit. With the offset
product in one stage (15 by 12 bits, carried to bit 26), stage 8 was a
ripple of about forty gates and the partition's worst path after routing, at
-1.772 ns before the ECO's useful skew (run record route-5). Split, the
unit's longest register-to-register path at the slow corner without wires
fell from 5.47 to 4.95 ns (``make -C tests/units/frontend timing``).

``voxelizer`` subtracts the origin, shifts by the voxel size and tests the
field of view of 64 x 64 x 256 voxels (with 128 buckets). The axial quarter
gives the owner, and the tile is 16 x 16 x 8 voxels, so each partition owns
128 tiles of 2,048 voxels. The record goes out on ``xo_`` with its owner, and
the crossbar delivers it on the owner's ``xi_``.

``bucket_packer`` keeps one open line of four records for each bucket in the
two-port 512x32 (128 buckets x 4 records). A full line is read out into a
small line buffer and written to the bucket's ring in DDR, one 128-bit beat.
Each ring holds 2,048 lines (8,192 records). When a bucket's ring holds
``ceil(T/4)`` lines, or is full, the bucket is queued for replay. When the
accumulator and the port are idle and early replay is enabled, the fullest
bucket below the threshold is queued, which spreads out the wave of replays
that evenly spread traffic brings.

``part_memory_if`` takes the next queued bucket. If its tile is not resident,
the tile buffers are swapped first: the resident tile (if any) is read out and
written to the image, and the new tile is loaded from the image (or set to
zero on its first use in the frame). The bucket's lines are then read back in
requests of at most two beats, and each record returned on ``mi_`` is added
into its count. A bucket that falls due while its tile is resident is replayed
in place.

Memories and the rebank
-----------------------

The memory release withdrew the single-port 512x64 that each tile buffer was
planned on. Each former 512x64 is rebanked onto two single-port 256x64 macros
(``RM_IHPSG13_1P_256x64_c2_bm_bist``), selected by the low bit of the word
address. The pair has the same capacity (512 words of 64 bits, 2,048 counts),
the same one-cycle read and the same single access per cycle. The 512x32
single-port shape was not used, because both halves of each word would always
be read and written together, which gains nothing and widens the lane mux.

.. list-table:: Macros
   :header-rows: 1

   * - Macro
     - Per partition
     - Size (um)
     - Use
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 4
     - 784.48 x 118.78
     - copies A and B of the tile buffer, two banks each
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 1
     - 685.49 x 219.77
     - bucket lines, port A writes and port B reads

Twenty macros sit in the design. The memory set-up script (``make mem``)
builds the run-time LEF, Liberty, GDS and Verilog views of the allowed shapes
from the installed kit into ``build/mem`` and leaves the 512x64 out, so a
netlist that instances it does not link. The flow takes macro views only from
there.

Live-copy pair
~~~~~~~~~~~~~~

A single-port buffer cannot read and write in one cycle, so the two buffers do
not double-buffer. Both hold the same tile, and a 512-bit live table in flops
records which copy holds the current value of each word. Every record reads
its word from the live copy. The write of that cycle goes whole into the copy
that the same cycle's read does not use (with no read that cycle, into the
copy that is not live), and the live table records the copy written. So a read
and a write never meet on one macro, and one record per cycle never stalls.

For example, records r1, r2 for word 5 and r3 for word 9 arrive in three
cycles, with word 5 live in A and word 9 live in B. r1 reads A. Four cycles
later r1's sum is written while r3 is being read from B, so it goes to A and
word 5 stays live in A. Had r3's word been live in A, r1's sum would have gone
to B and the live bit would have moved with it. r2 reads the stale A value of
word 5, and forwarding replaces it with r1's sum.

Replay pipeline
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - E
     - the record is taken from ``mi_`` into the port register
   * - E+1
     - live-table lookup and bank select; address, read enable into the live
       copy's bank
   * - E+2
     - SRAM data registered at the macro pins
   * - E+3
     - copy and bank select, forwarding from the three younger updates, lane
       select and saturating add, registered
   * - E+4
     - the word is written into the copy not read in this cycle
       (``acc_commit``)

The replay latency is four cycles against the limit of six, and the partition
bench's latency run measures four for every record that it commits. Records
for one voxel can run back to back, so copy select, bank select, forwarding,
lane select and the add stay in the one cycle between E+2 and E+3. The loop's
inputs are the flops at the macro pins and the previous result register.
The copy and bank select that picks one of the four pin registers is itself a
register, loaded at E+2 from the banks read at E+1 (or, in a swap, from the
bank of the next word going out), so its lines start at flops. Each of the
four lanes of the selected word adds in parallel and the record's lane picks
its sum, so no lane mux stands ahead of the adder.

Swap
~~~~

A swap reads the old tile out of the live copies in word order and writes the
new tile behind it, each new word only after its old word has been read, into
the copy not read in that cycle. The write-out goes in requests of four beats
(a header and 16 words) and the load in read requests of four beats, each
issued only after the four beats' old words have left, so the returned words
can always be taken, and only against four return credits (see "Return
space"). Replay waits for the swap. A frame start marks the buffers
as holding no tile, so the first replay of a frame always loads (or zeroes) its
tile and writes nothing back.

Memory port and throughput
--------------------------

The top's memory port carries one 128-bit beat per cycle. A record costs a
quarter beat when its line is flushed and a quarter beat when it is replayed.
A swap costs 256 beats out and 256 in, once per replay of ``T`` records in
the sustained case where every replay needs a swap. The port therefore carries
``0.5 + 512 / T`` beats per record. At the default threshold of 4,096 that is
0.625 beats per record, a bound of 1.6 events per cycle, which leaves about 7%
for flush scheduling and swap order against the required 1.5.

Each partition reaches the top over 32-bit paths. Headers go one per flush
line, one per request of at most two beats for replays and one per request of
four beats for swaps.

.. list-table:: Words per record at T = 4,096
   :header-rows: 1

   * - Traffic
     - ``mo_``
     - ``mi_``
   * - flush: 4 words and 1 header per 4 records
     - 1.250
     - 0
   * - replay: 1 header per 8 records
     - 0.125
     - 1.000
   * - swap write-out: 1,024 words and 64 headers per 4,096 records
     - 0.266
     - 0
   * - swap load: 64 headers, 1,024 words per 4,096 records
     - 0.016
     - 0.250
   * - total
     - 1.656
     - 1.250

The partition's paths to the top limit it to 1 / 1.656 = 0.604 records per
cycle, 40% of 1.5. At 0.375 records per cycle, flushes use
0.47 ``mo_`` words per cycle, so a swap's 1,152 words get the other 0.53 and
take about 2,170 cycles. At one record per cycle the replay would take 4,096
cycles and keep the accumulator busy about 6,270 of every 10,920 cycles
(57%), but the return space paces it lower, as "Return space" below derives.

The accumulator sets a second limit. It is busy for the replay (one record a
cycle, ``T`` cycles) and for the swap, so at ``T`` = 4,096 with a swap for
every replay a partition can bin at most about 0.525 records per cycle, as the
reference model computes. That covers an even axial share (0.375 records per
cycle per partition at 1.5 events per cycle) but not a centre quarter's 3/8
share (0.5625). Because the replay runs below one record a cycle, these
limits are upper bounds, and the return space sets a lower one (below). The
design does not reach the required rate under a peaked axial share at any
threshold ("Sustained-rate workloads").

The top issues each partition's requests in that partition's order and
arbitrates only between partitions. A partition sends a read header only when
it can take every returned word without waiting for a later request of its
own, and only against return space that it has reserved itself, so read data
is always taken and ``mc_rdata`` needs no back-pressure. The top never holds a
read back, and a read head never blocks the stream behind it at the port.

Long replays are split into requests of two beats so that flushes can go
between them. With a single request a 4,096-record replay would hold the
partition's stream for about 4,096 cycles of ``mi_``, during which 1,536 new
records arrive against 512 line slots, and the crossbar input would stall.

Return space
~~~~~~~~~~~~

The top holds eight beats of return space for each partition and does not
count them. The partition does. It starts with eight credits, spends one for
each beat of a read header that it puts on ``mo_``, and gets one back with the
fourth word of each beat taken on ``mi_``. The top frees a beat when it hands
out that word, which is never later, so every read finds its beat free.

A read without enough credits waits in the partition, and the writes behind
it go ahead: the packer's ring writes, the swap's write-out and the trailer.
This is the only reordering, and no read ever passes a write, so a load still
follows the write-back of its beat and a replay read the flush of its line. A
ring write passes the replay reads queued in the packer only while at most
2,031 of its ring's 2,048 lines hold records that no replay has claimed yet.
The packer claims a line when it queues the read for it, and its queue of
four reads holds at most eight claimed lines, so a passing write cannot land
on a line that a queued read has still to read. A write into a fuller ring
waits until the reads queued ahead of it have gone out. A ring line is therefore reused by a flush only after its replay read has
been issued ahead of it, and the controller executes commands in order, so the
read returns the earlier content. The protocol model checks the credits and
this passing rule, and its seeded faults include a credit given back when the
scheduler takes the read and a write that passes without that room.

The return space must cover the time for which a beat holds its credit, from
its header to its last word on ``mi_``. In the top bench's even workload
("Sustained-rate workloads"), where the controller returns reads 10 to 60
cycles after the command and in order, that time is about 68 cycles: 8 to the
grant, 54 in the controller, 6 in the return buffer behind earlier beats and 1
to hand over. Eight beats then carry about 0.118 beats per cycle for each
partition, and an even share at 1.5 events per cycle needs 0.117 (0.094 for
replay and 0.023 for loads). The return space, not the accumulator, therefore
paces the replay, at about 0.42 records per cycle in that run. The replay
falls behind the threshold until replays start with nearly full rings (about
2,000 of 2,048 lines), so each covers about 8,000 records and needs half the
swaps per record. Because the credits are held for the controller's read
latency, the rate falls when that latency grows: with reads returned up to 90
cycles after the command, the owners-in-turn run below with an owner's tiles
taken in turn over all its events reaches 1.21 events per cycle (a trial run
of the bench, not a sign-off run).

A replay that keeps up with ``T`` needs about twelve beats a partition. That
costs about 30% of the top's area and gains no rate on the even run, because
the port then runs 94% busy and limits at about 1.5 events per cycle (run
record bench-1). It does gain on the owners-in-turn run with tiles taken in
turn by each link: a trial build with twelve beats at both ends gave 1.569
events per cycle there, against 1.3188 with eight (bench at commit 7afe5b9,
seed 1, not a sign-off run).
Two choices make eight beats enough. Replay reads are requests of two beats,
so a new read needs only two free credits and can follow as soon as part of an
earlier one has come back. The top hands a read header to a counter of its own
at once and packs the words of the write behind it while the read's beats
wait for the port, and it reloads a partition's head command in the cycle of
its grant, so one partition can issue a beat in every cycle.

Sustained-rate workloads
~~~~~~~~~~~~~~~~~~~~~~~~

The top bench measures the sustained rate in four runs. In each, all four
links are saturated with coincidences and every owner's records go to two
tiles of its own quarter, with a random voxel in the tile, so every replay of
an even share needs a swap. The two tiles are taken in turn, and the figures
depend on the order of that turn. In the even, peaked and first
owners-in-turn runs the turn runs over all events aimed at the owner,
whatever their link, in the order in which the bench makes the links' events.
In the second owners-in-turn run (``+alternate=link``) each link takes the
two tiles in turn for its own events aimed at that owner: link k's event i
goes to tile 0 when floor(i / 4) is even and to tile 17 when it is odd, so
with the links in step every owner gets four records in a row for tile 0,
one from each link, and then four for tile 17. Reads return in order, 10 to 60 cycles after their command, and
``REPLAY_CONTROL`` keeps its reset value of 1. The rate is the number of
words taken on all links in a window of 262,144 cycles that starts 4,096
cycles after the first ring replay read, divided by 262,144.

.. list-table:: Sustained-rate runs (figures from the sign-off of top-route-14 with ``--record`` at commit 7afe5b9)
   :header-rows: 1

   * - Run
     - Owner of each event
     - Tiles of owners 0 to 3
     - ``mc_cmd_ready``
     - ``REPLAY_THRESHOLD``
     - Events per cycle
   * - even (``+share=2222``)
     - drawn at random, 1/4 each
     - 3 and 40, 8 and 45, 13 and 2, 18 and 7
     - low in a random 1% of cycles
     - 4,096
     - 1.5308
   * - owners in turn, tiles over all events of an owner (``+owners=turn``)
     - link k sends its event i to owner (i + k) mod 4
     - 0 and 17 for every owner
     - always high
     - 4,096
     - 1.5362
   * - owners in turn, tiles by link (``+owners=turn +alternate=link``)
     - link k sends its event i to owner (i + k) mod 4
     - 0 and 17 for every owner
     - always high
     - 4,096
     - 1.3188
   * - peaked (``+share=1331``)
     - drawn at random, 1/8, 3/8, 3/8 and 1/8
     - 0 and 17 for every owner
     - always high
     - 8,188
     - 0.8445

Each run prints its rate as ``FIGURE sustained_events_per_cycle`` and again
under a name of its own (``sustained_even_events_per_cycle``,
``sustained_turn_events_per_cycle``, ``sustained_turn_link_events_per_cycle``
and ``sustained_peaked_events_per_cycle``). Sign-off holds the lowest of the
four to 1.45 events per cycle, and the bench itself fails the even run below
1.45.
The even run also prints the whole run, with the warm-up before the window and
the frame drain after it, as ``FIGURE cycles``.

The even run and the owners-in-turn run with an owner's tiles taken in turn
over all its events meet the bar. In the latter the four rings fill and are
replayed nearly in step, all four are full together in 24% of the window, and
the port carries the same load as in the even run (0.838 beats per cycle), so
the rate is the same.

The owners-in-turn run with tiles taken in turn by each link misses the bar,
at 1.3188 events per cycle (the same on bench seeds 1 to 4, trial runs). Its
four partitions get the same records in the same order, so they fill, swap and
replay in lockstep: all four rings are full together in 44% of the window and
none is full in the rest, and the port carries 0.728 beats per cycle, 0.359 of
them reads, against 0.407 in the other order. The partitions' read beats fall
while no ring is full and the links run: 0.30 a cycle between the four
partitions in that phase, against 0.40 in the other order. In that phase
partition 0 has replay reads queued in its packer in nearly every cycle, but
its flushes pass them (the ring holds fewer than 2,031 unclaimed lines), and a
read header stands at the head of its stream in only 16% of the cycles (18%
in the other order). These figures come from probes of the scheduler's grants
and of partition 0's memory interface in a trial build of the bench, not a
sign-off run. Why lockstep lowers the reads in that phase further was not
traced. The owners-in-turn rate therefore
depends on how an owner's tiles follow each other in its record stream, and a
scanner whose links each alternate their own tiles gets about 1.32 events per
cycle.

The peaked run misses the bar by far. A centre partition takes 3/8 of the
records, and its two tiles' buckets fill together. At a threshold of 8,188 a
bucket falls due only at 2,047 lines, so both rings are full when the first
is replayed. While that replay runs, the other full ring holds the
partition's crossbar input, every link stops behind it, and the other centre
partition gets no records either. Lower thresholds do no better: the same
run at thresholds of 256, 1,024, 2,048, 4,096 and 6,000 reaches 1.02, 1.06,
1.06, 1.03 and 1.01 events per cycle (trial runs of the bench binary of the
sign-off, seed 1). A peaked axial share needs more return space or deeper
rings than this design has, so a scanner with a peaked axial sensitivity
gets 0.84 to 1.06 events per cycle, whatever threshold it programs.

Bucket rings and the threshold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bucket's ring of 2,048 lines (8,192 records) leaves 4,096 records of
headroom above the default threshold. With evenly spread traffic all
buckets reach the threshold at about the same time, and the last bucket of
that wave waits for 511 replays ahead of it. The headroom and early replay
cover this wave. A threshold above the ring's capacity less one line could
never queue a replay, so the register saturates at 8,188 records, and a full
ring queues its bucket regardless of the threshold. While a ring is full the
owner holds its ``xi_ready`` low until the replay frees lines.

A bucket is compared with the threshold when a record or a flush closes one of
its lines. A new threshold takes effect for every bucket at once: when
``threshold_lines`` changes, the packer sweeps the buckets in order, one in
each pipeline slot that no clear, replay chunk, record or flush needs, and
queues each bucket whose ring holds at least the new number of lines. For the
bucket of a running replay only the lines added since the replay took its
count are compared. The sweep runs whatever ``REPLAY_CONTROL`` is and never
holds a record back. With no records arriving and no replay running it ends
``BUCKETS`` cycles after the new value reaches the packer, and a new write
starts it again from bucket 0.

Early replay
~~~~~~~~~~~~

Early replay takes a bucket below the threshold while the partition is idle,
so that the replays of a wave start at different times. The packer finds the
candidate and ``part_memory_if`` decides when to take it.

The packer scans the buckets in order, from bucket 0 to the last one (63 at
the 64 buckets built), one bucket in each pipeline slot that no clear,
replay chunk, record or flush needs. It scans only while
``REPLAY_CONTROL`` is 1, the frame is open and not draining, no clear or
flush runs, and no candidate is held. A scan reads the bucket's line count
through the same forwarding as every other operation, so it sees the count
as of that cycle. A line count changes when a record or a flush closes a
line (plus one) and when a replay chunk claims lines (minus one or two).

- A pass is clean when no line count of any bucket changes between the scan
  of bucket 0 and the scan of the last bucket. Stage 2 of the pipeline
  executes one operation a cycle, so a change and a scan never fall in the
  same cycle.
- The candidate is set at the end of a clean pass to the bucket with the
  most lines, the lowest-numbered one among equals, if any bucket holds a
  line. A pass that is not clean, or that finds every bucket empty, sets no
  candidate.
- The candidate is dropped when any line count changes, when
  ``part_memory_if`` takes it, and at a frame start. The scan then resumes
  where it stopped, so a new candidate comes at the end of the next clean
  pass, at most two passes of scan slots (128 at 64 buckets) after the last
  change.

``part_memory_if`` takes the candidate when its sequencer is idle, no
bucket is queued or due, the drain's final write-back is not pending, and
for 256 cycles no record has been taken and the port, the ring queues, the
tags and the accumulator have been idle. It then starts the replay exactly
as for a due bucket. Because nothing is held across a change of any line
count, an early replay starts only on a bucket that holds at least one line
and the most lines of all buckets in the cycle it is taken. Records that
arrive after that cycle can fill other rings while the replay waits for its
tile swap.

Frame start and drain
---------------------

Outside a frame only link 0 is ready. It passes configuration packets and
drops and counts coincidences, so the first start packet after reset is
always taken. A start clears bucket pointers, lines, tile-used bits and the
resident tile in every partition, increments the frame number and clears the
counters. ``cfg_req_ready`` is low during a start and a drain, so link 0
stalls behind them, and ``packet_split`` takes no link word behind a start
until its partition's clear has ended, about ``BUCKETS`` cycles after the
broadcast.

The count of coincidences dropped outside a frame is kept differently,
because those drops happen between frames. Partition 0 counts them from
reset or from the last start. A start copies the count into the trailer
word of the frame it opens and then clears the counter, and a drop counted
in the same cycle as the start goes into the copy. The trailer of frame N
therefore reports the coincidences dropped between the start of frame N-1
(or reset) and the start of frame N, which in practice are those that link 0
took between the drain of frame N-1 and the start packet of frame N. Drops
after the drain of frame N appear in the trailer of frame N+1. For example,
after reset 5 coincidences and then a start packet give 5 in the first
frame's trailer, and 3 coincidences between its drain and the next start
give 3 in the second frame's trailer.

No drop can miss the copy of the start behind it. A coincidence that link 0
takes at edge T is counted at T+1. A start packet right behind it is taken at
T+1 at the earliest, and after its six bytes to ``config_regs`` and the
five-byte broadcast back, the start makes its copy at edge T+15 at the
earliest. From the start packet until partition 0's clear has ended,
``packet_split`` takes no link word, so no drop falls between the packet and the copy.

A drain first closes the frame. Partition 0's ``packet_split`` takes no link
word after the drain packet until the frame is closed, and links 1 to 3 drop
ready. A link 1 to 3 FIFO is counted empty only once its ``det_clk`` side has
returned a closed level, synchronized with one stage more than the write
pointer, so a word taken in the last cycle before ready fell cannot be
missed. Partition 0's link FIFO is left out of the empty condition, because
words behind the drain packet (the next start packet, say) wait there. When
every partition reports ``st_idle`` and the crossbar is empty for eight
cycles, the top orders the flush: partial lines are padded with invalid
records and flushed, every non-empty bucket is replayed, the resident tile is
written back, and each partition writes its four trailer beats. A partition
reports ``st_done`` once its last trailer word has left on ``mo_``, when the
scheduler may still hold it. The top therefore waits until every partition has
reported ``st_done`` and the scheduler has held no command for eight cycles in
a row, and only then writes its own trailer beat, so that beat is the frame's
last command at the port. The frame closes once the scheduler has issued it.

Resets
------

Each domain's reset is asserted asynchronously and released through a
two-stage synchronizer. In ``test_mode`` both synchronizers are bypassed, so
a shifted value never resets a domain mid-shift.

Either reset clears the link FIFOs on both sides. The ``det_clk`` reset
synchronizer of each partition takes ``det_rst_n`` and ``core_rst_n``
together, so asserting either one clears the write side at once. The write
pointer is zeroed and ``ev_ready`` falls at a moment unrelated to
``det_clk``. The release reaches ``det_clk`` through the synchronizer's two
stages, and after a core reset the write side stays clear until the core
side's own release has come back through two ``det_clk`` stages. This clear
state enters ``core_clk`` through a two-stage synchronizer that gates the
read valid directly and zeroes the read pointer. The write pointer's Gray
synchronizer has three stages, so the clear always arrives before any pointer
value caught in mid-change. The detector reset alone therefore only discards
words, and the core logic keeps its frame. The minimum reset length of 80 ns
covers two ``det_clk`` stages, three ``core_clk`` stages and the return path
with margin. ``core_rst_n`` also resets the memory controller's user side, so
no read is outstanding after it.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - 8.695 ns
     - 0.26 ns
     - 0.05 ns
   * - ``det_clk``
     - 10.0 ns
     - 0.30 ns
     - 0.05 ns
   * - both, ``shift`` mode
     - 40.0 ns
     - 0.30 ns
     - 0.05 ns

``core_clk`` and ``det_clk`` are asynchronous. Their only crossings are these:

- the link FIFO's Gray pointers and clear levels, the closed level and the
  frame open level, each through ``sync_bits``
- the FIFO words, which are read only behind the synchronized pointers
- the core reset's asynchronous clear of the FIFO's write side, released
  into ``det_clk`` through that domain's reset synchronizer

Timing is signed off at the slow corner (1.08 V, 125 C) for setup and at slow
and fast for hold, with 5% OCV.

Floorplan
---------

The die is a rectangle. The partitions form a 2x2 array with channels of at
most 40 um between them, and the top's own logic is a column along the east
edge next to the memory port. Links enter on the west edge in segment order,
and the memory port leaves on the east edge. A 250 x 250 um keep-out at the
south-east corner holds no cells and no routing below TopMetal1; it lies
inside the column's south end.

Inside a partition the link pins and ``link_fifo`` are on the west edge and
the MLP pipeline runs eastward. The four banks stack in two facing pairs near
the east edge, each pair sharing one pin channel that holds its read
registers, with select, forwarding and add at the west end of the stack. The
2P macro sits at the south-east with its pins facing the logic. Crossbar and
memory pins are on the east edge, scan pins on the north edge. Macros are
placed in R0 and MX only.

A pin channel is about 128 um high, not the 60 um of the first plan. Each
bank has about 350 pins on its pin edge, and every wire between the channel
and the rest of the partition leaves through the channel's west end, because
the banks block Metal1 to Metal4 and the stack meets the core's east edge.
Rows are kept only in a strip of eight rows (outside the macro halo) along
each pin edge, for the read registers, the tie cells of the banks' unused
pins and the buffers of their inputs. The twelve rows between the strips are
removed, so that no other logic is placed there and the middle of the channel
is left to wires. Each macro is moved by less than one global-route cell
(7.2 um) so that its pin edge lies 1.0 um into the cell it shares with the
channel. The reasons and the figures before and after are in the run records
(``runs/groute-1.rst``).

No signal layer below Metal5 runs north-south over a bank, so a wire between
two pin channels, or between a channel and the logic north of the stack, has
to go round the stack's west end. The placer does not see that. During global
placement only, each pin channel is therefore a fence that holds just the
cells serving that channel's macros (read registers, tie cells, drivers of
nets that reach only those macros), and the accumulator's select, forwarding
and add logic, found as the cone from the read registers to the next
registers, is fenced in a 60 um strip west of the stack between the two
channels' mouths. The fences are removed before repair, so buffers may still
go anywhere. Figures are in ``runs/route-2.rst``.

Partition utilization is standard-cell area after placement, without fill,
over the core less the macros, with a target of 53%. Top-logic utilization is
measured over the column less the keep-out, with a target of 58%.

Power
-----

Partitions route signals on Metal1 to Metal5 and build their grid on Metal5
and TopMetal1, with Metal5 straps across the SRAMs' Metal4 supply pins and
supply pins on TopMetal1. The top adds TopMetal2 straps over the whole die,
which join the partitions' TopMetal1 pins and are the block's supply pins. The
3% static IR drop is shared as 2% inside a partition and 1% in the top.

Size and outline
----------------

``BUCKETS`` sets the partition's size, mostly through the per-bucket ring
state (about 25 flops a bucket) and its 64-way or 128-way access logic. The
first synthesis of the partition gave 34,000 logic cells (without buffers and
ties) at 128 buckets and 28,400 at 64. Both are far above the planned 17,000,
and 64 comes nearer, so the design is built with 64 buckets: a 64 x 64 x 128
voxel image, 2,048 voxels a tile, 64 tiles a partition. The planned sizes are
corrected here from those counts. The two-port 512x32 keeps its shape and
holds 256 words in use.

.. list-table:: Synthesis at 64 buckets, run of record (route-20, top-route-10)
   :header-rows: 1

   * - Level
     - Planned cells
     - Logic cells
     - All cells
     - Flops
   * - ``bin_partition``
     - 17,000
     - 29,745
     - 36,592
     - 6,583
   * - ``sardine_bin``, own logic
     - 12,000
     - 16,943
     - 18,212
     - 6,824

The partition's counts include its five SRAMs. Logic cells leave out the
buffers and tie cells that synthesis adds.

The partition's largest units are the MLP pipeline (about 8,800 cells with its
nine multipliers), the bucket packer and the tile accumulator. The top's are
the four eight-beat return buffers (4,096 flops and their read muxes, about
8,000 cells). The register budget of the plan (about 5,000 scan flops) is
exceeded mostly by the accumulator's pin, forwarding and pending registers and
the MLP's pipeline registers.

The partition's outline is set from its cell area after placement (700,000
um2) at 53% over the core less the macros (523,000 um2). It was fixed at the
first RTL freeze as a core of 1,355.04 x 1,357.02 um. The second freeze
(commit c10b070) split the MLP's offset product and added the trailer's
copy register, which placed at 54.0% in that core, so the core gained two
rows: 1,355.04 x 1,364.58 um, in a die of 1,375.20 x 1,387.26 um (1.908 mm2).
The die of the top is set from four such partitions, three channels of at
most 40 um and the top-logic column. The column holds the top netlist's
cell area plus 15% for tie cells, port buffers and repair (the growth that
top-route-5's column showed) at 58%, which makes it wider than the planned
250 um.

Test
----

Full scan with separate chains for each clock domain, so no chain needs a
lockup latch. No chain ends on a synchronizer's first stage. Clock gates are
inserted by synthesis with scan-capable cells whose test enable is driven by
``test_mode``. The SRAMs' BIST ports are tied inactive, ``A_DLY`` and
``B_DLY`` are tied high, and memory test is left to the chip.
