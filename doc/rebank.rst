Sardine-BIN rebank note
=======================

The memory release used by Sardine-BIN no longer has the single-port 512x64
(``RM_IHPSG13_1P_512x64_c2_bm_bist``) that each tile buffer was planned on.
Every former 512x64 is now two single-port 256x64 macros, and nothing else in
the memory plan changes.

Shapes and counts
-----------------

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Per partition
     - In the design
     - Use
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - 4
     - 16
     - tile buffer copies A and B, two banks each
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - 1
     - 4
     - bucket lines (unchanged)

The two banks of a copy are selected by the low bit of the 9-bit word address,
so a copy keeps 512 words of 64 bits (2,048 16-bit counts). Each bank is read
or written at most once a cycle with a one-cycle read, as the 512x64 was. The
512x32 single-port shape was not used, because both halves of every word are
always read and written together.

Capacity, latency and throughput
--------------------------------

The partition testbench measures the replay latency from the record at the
partition's read port to the written count: 4 cycles, against the limit of 6,
the same as the plan for the 512x64. Same-voxel records run back to back at one
record per cycle, and the testbench asserts that no bank sees a read and a
write in the same cycle. The top testbench's sustained-rate run gives 1.530
events per cycle over 262,144 cycles with every replay needing a tile swap.

Placement
---------

In each partition the four banks stack in two facing pairs near the east edge,
above the 2P macro, all in R0 or MX:

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Origin (um)
   * - ``u_packer.u_lines.u_macro``
     - MX
     - 678.80, 11.63
   * - ``u_accumulator.bank[0].u_sram.u_macro``
     - MX
     - 580.26, 357.42
   * - ``u_accumulator.bank[1].u_sram.u_macro``
     - R0
     - 580.26, 603.80
   * - ``u_accumulator.bank[2].u_sram.u_macro``
     - MX
     - 580.26, 739.02
   * - ``u_accumulator.bank[3].u_sram.u_macro``
     - R0
     - 580.26, 985.40

``make check-rebank`` compares the shapes, counts, origins and orientations
above with a final DEF of the partition, and it passed on route-20's and
route-22's. Its failing case, ``make check-rebank-broken``, moves one SRAM
by 10 um in a copy of that DEF and fails on it.

The pins of each pair face one shared channel of about 128 um, where the read
data is registered at the macro pins. The select, forwarding and add logic
sits west of the stack. The rebank doubled the number of accumulation macros
and so the pin channels' wires; the channel height, the rows kept in them and
the alignment of the pin edges with the global-route grid follow from routing
runs and are given in the specification's floorplan section.
