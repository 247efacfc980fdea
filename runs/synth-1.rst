synth-1: first synthesis and the choice of BUCKETS
===================================================

The partition was synthesized with Yosys (``make synth``, clock gates by
``clockgate`` with ``sg13g2_slgcp_1``, ABC with the delay-oriented script at
8,435 ps), once with the default of 128 buckets and once with 64.

.. list-table::
   :header-rows: 1

   * - BUCKETS
     - Cells
     - Without buffers and ties
     - Area without buffers (um2)
     - Flops
   * - 128
     - 41,649
     - 34,051
     - 637,053
     - 8,102
   * - 64
     - 34,936
     - 28,384
     - 518,291
     - not counted

Both are far above the planned 17,000 cells. The requirements ask for the
value in 64 to 128 that comes nearest the planned size, so the design uses
64 buckets, and the specification's planned sizes are corrected from these
counts. The largest units at 128 buckets were the bucket packer (16,161
cells), the MLP pipeline (8,792 generic cells, six multipliers) and the
accumulator (5,643).

A later synthesis at 64 buckets, after the timing restructures of place-2,
gave 36,734 cells, 29,824 without buffers and ties, and 6,457 flops.
