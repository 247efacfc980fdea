// Sardine-BIN top level: four binning partitions, the record crossbar, the
// memory scheduler and frame control.
//
// The event links go straight to their partitions, so the top has no det_clk
// logic. Chains 0 to 7 belong to the partitions, and chain 8 is stitched
// through the top's own core_clk flops by the scan flow.
module sardine_bin (
    input          core_clk,
    input          det_clk,
    input          core_rst_n,
    input          det_rst_n,
    input          test_mode,
    input          scan_en,
    input  [8:0]   scan_in,
    output [8:0]   scan_out,

    input          ev0_valid,
    output         ev0_ready,
    input  [95:0]  ev0_data,

    input          ev1_valid,
    output         ev1_ready,
    input  [95:0]  ev1_data,

    input          ev2_valid,
    output         ev2_ready,
    input  [95:0]  ev2_data,

    input          ev3_valid,
    output         ev3_ready,
    input  [95:0]  ev3_data,

    output         mc_cmd_valid,
    input          mc_cmd_ready,
    output         mc_cmd_write,
    output [23:0]  mc_cmd_addr,
    output [127:0] mc_wdata,
    input          mc_rdata_valid,
    input  [127:0] mc_rdata,

    output [1:0]   frame_state
);

    wire         top_rst_n;

    wire [3:0]   xo_valid;
    wire [3:0]   xo_ready;
    wire [127:0] xo_data;
    wire [7:0]   xo_dest;
    wire [3:0]   xi_valid;
    wire [3:0]   xi_ready;
    wire [127:0] xi_data;

    wire [3:0]   mo_valid;
    wire [3:0]   mo_ready;
    wire [127:0] mo_data;
    wire [3:0]   mo_header;
    wire [3:0]   mi_valid;
    wire [3:0]   mi_ready;
    wire [127:0] mi_data;

    wire         cfg_req_valid;
    wire         cfg_req_ready;
    wire [7:0]   cfg_req_data;
    wire         cfg_wr_valid;
    wire [7:0]   cfg_wr_data;
    wire [3:0]   st_idle;
    wire [3:0]   st_done;

    wire         crossbar_empty;
    wire         scheduler_empty;
    wire         trailer_valid;
    wire         trailer_ready;
    wire [23:0]  trailer_addr;
    wire [127:0] trailer_data;

    // top core reset
    reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (top_rst_n)
    );

    // partitions
    bin_partition u_part0 (
        .core_clk      (core_clk),
        .det_clk       (det_clk),
        .core_rst_n    (core_rst_n),
        .det_rst_n     (det_rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[1:0]),
        .scan_out      (scan_out[1:0]),
        .part_id       (2'd0),
        .ev_valid      (ev0_valid),
        .ev_ready      (ev0_ready),
        .ev_data       (ev0_data),
        .xo_valid      (xo_valid[0]),
        .xo_ready      (xo_ready[0]),
        .xo_data       (xo_data[31:0]),
        .xo_dest       (xo_dest[1:0]),
        .xi_valid      (xi_valid[0]),
        .xi_ready      (xi_ready[0]),
        .xi_data       (xi_data[31:0]),
        .mo_valid      (mo_valid[0]),
        .mo_ready      (mo_ready[0]),
        .mo_data       (mo_data[31:0]),
        .mo_header     (mo_header[0]),
        .mi_valid      (mi_valid[0]),
        .mi_ready      (mi_ready[0]),
        .mi_data       (mi_data[31:0]),
        .cfg_req_valid (cfg_req_valid),
        .cfg_req_ready (cfg_req_ready),
        .cfg_req_data  (cfg_req_data),
        .cfg_wr_valid  (cfg_wr_valid),
        .cfg_wr_data   (cfg_wr_data),
        .st_idle       (st_idle[0]),
        .acc_commit    (),
        .st_done       (st_done[0])
    );

    bin_partition u_part1 (
        .core_clk      (core_clk),
        .det_clk       (det_clk),
        .core_rst_n    (core_rst_n),
        .det_rst_n     (det_rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[3:2]),
        .scan_out      (scan_out[3:2]),
        .part_id       (2'd1),
        .ev_valid      (ev1_valid),
        .ev_ready      (ev1_ready),
        .ev_data       (ev1_data),
        .xo_valid      (xo_valid[1]),
        .xo_ready      (xo_ready[1]),
        .xo_data       (xo_data[63:32]),
        .xo_dest       (xo_dest[3:2]),
        .xi_valid      (xi_valid[1]),
        .xi_ready      (xi_ready[1]),
        .xi_data       (xi_data[63:32]),
        .mo_valid      (mo_valid[1]),
        .mo_ready      (mo_ready[1]),
        .mo_data       (mo_data[63:32]),
        .mo_header     (mo_header[1]),
        .mi_valid      (mi_valid[1]),
        .mi_ready      (mi_ready[1]),
        .mi_data       (mi_data[63:32]),
        .cfg_req_valid (),
        .cfg_req_ready (1'b0),
        .cfg_req_data  (),
        .cfg_wr_valid  (cfg_wr_valid),
        .cfg_wr_data   (cfg_wr_data),
        .st_idle       (st_idle[1]),
        .acc_commit    (),
        .st_done       (st_done[1])
    );

    bin_partition u_part2 (
        .core_clk      (core_clk),
        .det_clk       (det_clk),
        .core_rst_n    (core_rst_n),
        .det_rst_n     (det_rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[5:4]),
        .scan_out      (scan_out[5:4]),
        .part_id       (2'd2),
        .ev_valid      (ev2_valid),
        .ev_ready      (ev2_ready),
        .ev_data       (ev2_data),
        .xo_valid      (xo_valid[2]),
        .xo_ready      (xo_ready[2]),
        .xo_data       (xo_data[95:64]),
        .xo_dest       (xo_dest[5:4]),
        .xi_valid      (xi_valid[2]),
        .xi_ready      (xi_ready[2]),
        .xi_data       (xi_data[95:64]),
        .mo_valid      (mo_valid[2]),
        .mo_ready      (mo_ready[2]),
        .mo_data       (mo_data[95:64]),
        .mo_header     (mo_header[2]),
        .mi_valid      (mi_valid[2]),
        .mi_ready      (mi_ready[2]),
        .mi_data       (mi_data[95:64]),
        .cfg_req_valid (),
        .cfg_req_ready (1'b0),
        .cfg_req_data  (),
        .cfg_wr_valid  (cfg_wr_valid),
        .cfg_wr_data   (cfg_wr_data),
        .st_idle       (st_idle[2]),
        .acc_commit    (),
        .st_done       (st_done[2])
    );

    bin_partition u_part3 (
        .core_clk      (core_clk),
        .det_clk       (det_clk),
        .core_rst_n    (core_rst_n),
        .det_rst_n     (det_rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[7:6]),
        .scan_out      (scan_out[7:6]),
        .part_id       (2'd3),
        .ev_valid      (ev3_valid),
        .ev_ready      (ev3_ready),
        .ev_data       (ev3_data),
        .xo_valid      (xo_valid[3]),
        .xo_ready      (xo_ready[3]),
        .xo_data       (xo_data[127:96]),
        .xo_dest       (xo_dest[7:6]),
        .xi_valid      (xi_valid[3]),
        .xi_ready      (xi_ready[3]),
        .xi_data       (xi_data[127:96]),
        .mo_valid      (mo_valid[3]),
        .mo_ready      (mo_ready[3]),
        .mo_data       (mo_data[127:96]),
        .mo_header     (mo_header[3]),
        .mi_valid      (mi_valid[3]),
        .mi_ready      (mi_ready[3]),
        .mi_data       (mi_data[127:96]),
        .cfg_req_valid (),
        .cfg_req_ready (1'b0),
        .cfg_req_data  (),
        .cfg_wr_valid  (cfg_wr_valid),
        .cfg_wr_data   (cfg_wr_data),
        .st_idle       (st_idle[3]),
        .acc_commit    (),
        .st_done       (st_done[3])
    );

    // record crossbar
    record_crossbar u_crossbar (
        .clk       (core_clk),
        .rst_n     (top_rst_n),
        .src_valid (xo_valid),
        .src_ready (xo_ready),
        .src_data  (xo_data),
        .src_dest  (xo_dest),
        .dst_valid (xi_valid),
        .dst_ready (xi_ready),
        .dst_data  (xi_data),
        .empty     (crossbar_empty)
    );

    // memory port
    memory_scheduler u_scheduler (
        .clk            (core_clk),
        .rst_n          (top_rst_n),
        .mo_valid       (mo_valid),
        .mo_ready       (mo_ready),
        .mo_data        (mo_data),
        .mo_header      (mo_header),
        .mi_valid       (mi_valid),
        .mi_ready       (mi_ready),
        .mi_data        (mi_data),
        .trailer_valid  (trailer_valid),
        .trailer_ready  (trailer_ready),
        .trailer_addr   (trailer_addr),
        .trailer_data   (trailer_data),
        .mc_cmd_valid   (mc_cmd_valid),
        .mc_cmd_ready   (mc_cmd_ready),
        .mc_cmd_write   (mc_cmd_write),
        .mc_cmd_addr    (mc_cmd_addr),
        .mc_wdata       (mc_wdata),
        .mc_rdata_valid (mc_rdata_valid),
        .mc_rdata       (mc_rdata),
        .empty          (scheduler_empty)
    );

    // configuration and frame control
    config_regs u_config (
        .clk             (core_clk),
        .rst_n           (top_rst_n),
        .cfg_req_valid   (cfg_req_valid),
        .cfg_req_ready   (cfg_req_ready),
        .cfg_req_data    (cfg_req_data),
        .cfg_wr_valid    (cfg_wr_valid),
        .cfg_wr_data     (cfg_wr_data),
        .part_idle       (st_idle),
        .part_done       (st_done),
        .crossbar_empty  (crossbar_empty),
        .scheduler_empty (scheduler_empty),
        .trailer_valid   (trailer_valid),
        .trailer_ready   (trailer_ready),
        .trailer_addr    (trailer_addr),
        .trailer_data    (trailer_data),
        .frame_state     (frame_state)
    );

    // top chain, stitched by the scan flow
    assign scan_out[8] = 1'b0;

endmodule
