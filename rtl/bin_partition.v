// Binning partition: link k in, its records out to the crossbar, its axial
// quarter's records in, and its share of the memory port
module bin_partition #(
    parameter BUCKETS = 64
) (
    input         core_clk,
    input         det_clk,
    input         core_rst_n,
    input         det_rst_n,
    input         test_mode,
    input         scan_en,
    input  [1:0]  scan_in,
    output [1:0]  scan_out,
    input  [1:0]  part_id,

    input         ev_valid,
    output        ev_ready,
    input  [95:0] ev_data,

    output        xo_valid,
    input         xo_ready,
    output [31:0] xo_data,
    output [1:0]  xo_dest,

    input         xi_valid,
    output        xi_ready,
    input  [31:0] xi_data,

    output        mo_valid,
    input         mo_ready,
    output [31:0] mo_data,
    output        mo_header,

    input         mi_valid,
    output        mi_ready,
    input  [31:0] mi_data,

    output        cfg_req_valid,
    input         cfg_req_ready,
    output [7:0]  cfg_req_data,

    input         cfg_wr_valid,
    input  [7:0]  cfg_wr_data,

    output        st_idle,
    output        acc_commit,
    output        st_done
);

    // Resets
    wire core_reset_n;
    wire det_reset_n;

    reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_reset_n)
    );

    // The link side also goes into reset with the core, asynchronously, so
    // that ev_ready falls in the same instant as core_rst_n and no word is
    // taken for a core that cannot see it.
    wire link_rst_n = det_rst_n & core_rst_n;

    reset_sync u_det_reset (
        .clk       (det_clk),
        .rst_n_in  (link_rst_n),
        .test_mode (test_mode),
        .rst_n_out (det_reset_n)
    );

    // Chains are stitched by the scan insertion step.
    assign scan_out = 2'b00;

    // Control and registers
    wire [7:0]   tof_scale;
    wire [13:0]  x_origin;
    wire [13:0]  y_origin;
    wire [13:0]  z_origin;
    wire [7:0]   voxel_shift;
    wire [10:0]  threshold_lines;
    wire         replay_control;
    wire         frame_open;
    wire         frame_live;
    wire         flushing;
    wire         clear_start;
    wire         clear_busy;
    wire         flush_start;
    wire         flush_busy;
    wire         drain_final;
    wire         drain_done;
    wire [BUCKETS-1:0] used_map;
    wire [3:0]   trailer_index;
    wire [31:0]  trailer_word;

    // Front end
    wire         link_closed;
    wire         link_valid;
    wire         link_ready;
    wire [95:0]  link_data;
    wire         link_empty;
    wire         det_reset_pulse;
    wire         event_valid;
    wire         event_ready;
    wire [93:0]  event_data;
    wire         cnt_taken;
    wire         cnt_outside;
    wire         cnt_dropped;
    wire         split_idle;
    wire         point_valid;
    wire         point_ready;
    wire [15:0]  point_x;
    wire [15:0]  point_y;
    wire [15:0]  point_z;
    wire         mlp_idle;
    wire         cnt_fov;
    wire         voxel_idle;

    wire link_enable = (part_id == 2'd0) | frame_open;

    link_fifo u_link_fifo (
        .det_clk         (det_clk),
        .det_rst_n       (det_reset_n),
        .core_clk        (core_clk),
        .core_rst_n      (core_reset_n),
        .ev_valid        (ev_valid),
        .ev_ready        (ev_ready),
        .ev_data         (ev_data),
        .link_enable     (link_enable),
        .link_closed     (link_closed),
        .rd_valid        (link_valid),
        .rd_ready        (link_ready),
        .rd_data         (link_data),
        .fifo_empty      (link_empty),
        .det_reset_pulse (det_reset_pulse)
    );

    packet_split u_packet_split (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .part_id       (part_id),
        .in_valid      (link_valid),
        .in_ready      (link_ready),
        .in_data       (link_data),
        .frame_open    (frame_live),
        .ev_valid      (event_valid),
        .ev_ready      (event_ready),
        .ev_data       (event_data),
        .cfg_req_valid (cfg_req_valid),
        .cfg_req_ready (cfg_req_ready),
        .cfg_req_data  (cfg_req_data),
        .cnt_taken     (cnt_taken),
        .cnt_outside   (cnt_outside),
        .cnt_dropped   (cnt_dropped),
        .idle          (split_idle)
    );

    mlp_unit u_mlp (
        .clk       (core_clk),
        .rst_n     (core_reset_n),
        .in_valid  (event_valid),
        .in_ready  (event_ready),
        .in_data   (event_data),
        .tof_scale (tof_scale),
        .out_valid (point_valid),
        .out_ready (point_ready),
        .out_x     (point_x),
        .out_y     (point_y),
        .out_z     (point_z),
        .idle      (mlp_idle)
    );

    voxelizer #(
        .BUCKETS (BUCKETS)
    ) u_voxelizer (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .part_id         (part_id),
        .in_valid        (point_valid),
        .in_ready        (point_ready),
        .in_x            (point_x),
        .in_y            (point_y),
        .in_z            (point_z),
        .x_origin        (x_origin),
        .y_origin        (y_origin),
        .z_origin        (z_origin),
        .voxel_shift     (voxel_shift),
        .out_valid       (xo_valid),
        .out_ready       (xo_ready),
        .out_record      (xo_data),
        .out_dest        (xo_dest),
        .cnt_outside_fov (cnt_fov),
        .idle            (voxel_idle)
    );

    // Back end
    wire         due_valid;
    wire [6:0]   due_bucket;
    wire         due_accept;
    wire         early_valid;
    wire [6:0]   early_bucket;
    wire         early_accept;
    wire         queued_any;
    wire         job_start;
    wire [6:0]   job_bucket;
    wire         job_go;
    wire         job_busy;
    wire         job_held;
    wire         ring_valid;
    wire         ring_pop;
    wire         ring_last;
    wire [31:0]  ring_data;
    wire         ring_reads_queued;
    wire         ring_idle;
    wire         packer_idle;
    wire         cnt_replayed;
    wire         cnt_held;
    wire         rec_valid;
    wire         rec_ready;
    wire [31:0]  rec_data;
    wire         load_valid;
    wire         load_ready;
    wire [31:0]  load_data;
    wire         swap_start;
    wire         swap_writeback;
    wire         swap_load;
    wire         swap_busy;
    wire         old_valid;
    wire         old_ready;
    wire [31:0]  old_data;
    wire         cnt_binned;
    wire         cnt_saturated;
    wire         acc_idle;
    wire         cnt_swap;

    wire early_enable = replay_control & frame_live & ~flushing;

    bucket_packer #(
        .BUCKETS (BUCKETS)
    ) u_packer (
        .clk               (core_clk),
        .rst_n             (core_reset_n),
        .part_id           (part_id),
        .xi_valid          (xi_valid),
        .xi_ready          (xi_ready),
        .xi_data           (xi_data),
        .threshold_lines   (threshold_lines),
        .scan_enable       (early_enable),
        .clear_start       (clear_start),
        .clear_busy        (clear_busy),
        .flush_start       (flush_start),
        .flush_busy        (flush_busy),
        .due_valid         (due_valid),
        .due_bucket        (due_bucket),
        .due_accept        (due_accept),
        .early_valid       (early_valid),
        .early_bucket      (early_bucket),
        .early_accept      (early_accept),
        .queued_any        (queued_any),
        .job_start         (job_start),
        .job_bucket_in     (job_bucket),
        .job_go            (job_go),
        .job_busy          (job_busy),
        .job_held          (job_held),
        .ring_valid        (ring_valid),
        .ring_pop          (ring_pop),
        .ring_last         (ring_last),
        .ring_data         (ring_data),
        .ring_reads_queued (ring_reads_queued),
        .input_idle        (packer_idle),
        .ring_idle         (ring_idle),
        .cnt_replayed      (cnt_replayed),
        .cnt_held          (cnt_held)
    );

    tile_accumulator u_accumulator (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .rec_valid      (rec_valid),
        .rec_ready      (rec_ready),
        .rec_data       (rec_data),
        .load_valid     (load_valid),
        .load_ready     (load_ready),
        .load_data      (load_data),
        .swap_start     (swap_start),
        .swap_writeback (swap_writeback),
        .swap_load      (swap_load),
        .swap_busy      (swap_busy),
        .out_valid      (old_valid),
        .out_ready      (old_ready),
        .out_data       (old_data),
        .acc_commit     (acc_commit),
        .cnt_binned     (cnt_binned),
        .cnt_saturated  (cnt_saturated),
        .idle           (acc_idle)
    );

    part_memory_if #(
        .BUCKETS (BUCKETS)
    ) u_memory_if (
        .clk               (core_clk),
        .rst_n             (core_reset_n),
        .part_id           (part_id),
        .mo_valid          (mo_valid),
        .mo_ready          (mo_ready),
        .mo_data           (mo_data),
        .mo_header         (mo_header),
        .mi_valid          (mi_valid),
        .mi_ready          (mi_ready),
        .mi_data           (mi_data),
        .ring_valid        (ring_valid),
        .ring_pop          (ring_pop),
        .ring_last         (ring_last),
        .ring_data         (ring_data),
        .ring_reads_queued (ring_reads_queued),
        .ring_idle         (ring_idle),
        .records_idle      (packer_idle),
        .due_valid         (due_valid),
        .due_bucket        (due_bucket),
        .due_accept        (due_accept),
        .early_valid       (early_valid),
        .early_bucket      (early_bucket),
        .early_accept      (early_accept),
        .early_enable      (early_enable),
        .queued_any        (queued_any),
        .job_start         (job_start),
        .job_bucket        (job_bucket),
        .job_go            (job_go),
        .job_busy          (job_busy),
        .job_held          (job_held),
        .rec_valid         (rec_valid),
        .rec_ready         (rec_ready),
        .rec_data          (rec_data),
        .load_valid        (load_valid),
        .load_ready        (load_ready),
        .load_data         (load_data),
        .swap_start        (swap_start),
        .swap_writeback    (swap_writeback),
        .swap_load         (swap_load),
        .swap_busy         (swap_busy),
        .out_valid         (old_valid),
        .out_ready         (old_ready),
        .out_data          (old_data),
        .acc_idle          (acc_idle),
        .frame_clear       (clear_start),
        .drain_final       (drain_final),
        .drain_done        (drain_done),
        .trailer_index     (trailer_index),
        .trailer_word      (trailer_word),
        .used_map          (used_map),
        .cnt_swap          (cnt_swap)
    );

    part_control #(
        .BUCKETS (BUCKETS)
    ) u_control (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .part_id         (part_id),
        .cfg_wr_valid    (cfg_wr_valid),
        .cfg_wr_data     (cfg_wr_data),
        .tof_scale       (tof_scale),
        .x_origin        (x_origin),
        .y_origin        (y_origin),
        .z_origin        (z_origin),
        .voxel_shift     (voxel_shift),
        .threshold_lines (threshold_lines),
        .replay_control  (replay_control),
        .frame_open      (frame_open),
        .frame_live      (frame_live),
        .flushing        (flushing),
        .clear_start     (clear_start),
        .clear_busy      (clear_busy),
        .flush_start     (flush_start),
        .flush_busy      (flush_busy),
        .drain_final     (drain_final),
        .drain_done      (drain_done),
        .link_closed     (link_closed),
        .link_empty      (link_empty),
        .split_idle      (split_idle),
        .mlp_idle        (mlp_idle),
        .voxel_idle      (voxel_idle),
        .packer_idle     (packer_idle),
        .st_idle         (st_idle),
        .st_done         (st_done),
        .cnt_taken       (cnt_taken),
        .cnt_outside     (cnt_outside),
        .cnt_dropped     (cnt_dropped),
        .cnt_fov         (cnt_fov),
        .cnt_binned      (cnt_binned),
        .cnt_saturated   (cnt_saturated),
        .cnt_replayed    (cnt_replayed),
        .cnt_swap        (cnt_swap),
        .cnt_held        (cnt_held),
        .det_reset       (det_reset_pulse),
        .used_map        (used_map),
        .trailer_index   (trailer_index),
        .trailer_word    (trailer_word)
    );

endmodule
