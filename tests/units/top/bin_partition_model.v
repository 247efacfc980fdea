// Behavioural bin_partition for the top smoke test: the real link_fifo and
// packet_split, then a simple back end that sends each event as one record,
// packs lines of four on mo_, reads one line back at the flush and writes a
// four-beat trailer.
module bin_partition #(parameter BUCKETS = 128) (
    input          core_clk,
    input          det_clk,
    input          core_rst_n,
    input          det_rst_n,
    input          test_mode,
    input          scan_en,
    input  [1:0]   scan_in,
    output [1:0]   scan_out,
    input  [1:0]   part_id,
    input          ev_valid,
    output         ev_ready,
    input  [95:0]  ev_data,
    output         xo_valid,
    input          xo_ready,
    output [31:0]  xo_data,
    output [1:0]   xo_dest,
    input          xi_valid,
    output         xi_ready,
    input  [31:0]  xi_data,
    output         mo_valid,
    input          mo_ready,
    output [31:0]  mo_data,
    output         mo_header,
    input          mi_valid,
    output         mi_ready,
    input  [31:0]  mi_data,
    output         cfg_req_valid,
    input          cfg_req_ready,
    output [7:0]   cfg_req_data,
    input          cfg_wr_valid,
    input  [7:0]   cfg_wr_data,
    output         st_idle,
    output         acc_commit,
    output         st_done
);
    wire rst_n;
    wire det_rst_sync;
    reset_sync u_core (.clk(core_clk), .rst_n_in(core_rst_n), .test_mode(test_mode), .rst_n_out(rst_n));
    reset_sync u_det (.clk(det_clk), .rst_n_in(det_rst_n), .test_mode(test_mode), .rst_n_out(det_rst_sync));

    reg frame_open;
    wire link_closed, rd_valid, rd_ready, fifo_empty, det_reset_pulse;
    wire [95:0] rd_data;
    link_fifo u_fifo (.det_clk(det_clk), .det_rst_n(det_rst_sync), .core_clk(core_clk), .core_rst_n(rst_n),
        .ev_valid(ev_valid), .ev_ready(ev_ready), .ev_data(ev_data), .link_enable(part_id == 2'd0 || frame_open),
        .link_closed(link_closed), .rd_valid(rd_valid), .rd_ready(rd_ready), .rd_data(rd_data),
        .fifo_empty(fifo_empty), .det_reset_pulse(det_reset_pulse));

    wire split_valid, split_idle, t0, t1, t2;
    wire [93:0] split_data;
    reg xo_v;
    reg [31:0] xo_d;
    reg [1:0] xo_t;
    wire split_ready = !xo_v || xo_ready;
    packet_split u_split (.clk(core_clk), .rst_n(rst_n), .part_id(part_id), .in_valid(rd_valid), .in_ready(rd_ready),
        .in_data(rd_data), .frame_open(frame_open), .ev_valid(split_valid), .ev_ready(split_ready), .ev_data(split_data),
        .cfg_req_valid(cfg_req_valid), .cfg_req_ready(cfg_req_ready), .cfg_req_data(cfg_req_data),
        .cnt_taken(t0), .cnt_outside(t1), .cnt_dropped(t2), .idle(split_idle));

    // records: dest from TOF bits [1:0], tile from TOF bits [8:2]
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) xo_v <= 1'b0;
        else if (split_ready) begin
            xo_v <= split_valid;
            xo_d <= {1'b1, split_data[8:2], 11'd0, part_id, 11'd0};
            xo_t <= split_data[1:0];
        end
    end
    assign xo_valid = xo_v;
    assign xo_data = xo_d;
    assign xo_dest = xo_t;

    // mo_ word queue
    reg [32:0] queue [0:255];
    reg [7:0] qw, qr;
    assign mo_valid = (qw != qr);
    assign mo_data = queue[qr][31:0];
    assign mo_header = queue[qr][32];

    reg [31:0] line [0:3];
    reg [1:0] fill;
    reg [10:0] lines;
    reg [2:0] wr_count;
    reg [7:0] wr_addr;
    reg flushing;
    reg [3:0] step;
    reg [3:0] mi_words;
    reg done;
    reg [31:0] received;
    reg [31:0] returned_first;
    integer k;
    assign xi_ready = !flushing && (qw - qr) < 8'd200;
    assign mi_ready = 1'b1;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_open <= 1'b0; qw <= 0; qr <= 0; fill <= 0; lines <= 0; wr_count <= 0;
            flushing <= 0; step <= 0; mi_words <= 0; done <= 0; received <= 0; returned_first <= 0;
        end else begin
            if (mo_valid && mo_ready) qr <= qr + 8'd1;
            if (cfg_wr_valid) begin
                wr_count <= (wr_count == 3'd4) ? 3'd0 : wr_count + 3'd1;
                if (wr_count == 3'd0) wr_addr <= cfg_wr_data;
                if (wr_count == 3'd4) begin
                    if (wr_addr == 8'h80) begin frame_open <= 1'b1; done <= 1'b0; lines <= 0; fill <= 0; received <= 0; end
                    if (wr_addr == 8'h81) frame_open <= 1'b0;
                    if (wr_addr == 8'h82) begin flushing <= 1'b1; step <= 0; done <= 1'b0; end
                end
            end
            if (xi_valid && xi_ready) begin
                received <= received + 1;
                line[fill] <= xi_data;
                fill <= fill + 2'd1;
                if (fill == 2'd3) begin
                    queue[qw] <= {1'b1, 1'b1, 2'b00, 5'd0, 4'h0, part_id, 7'd0, lines};
                    for (k = 0; k < 3; k = k + 1) queue[qw + 1 + k] <= {1'b0, line[k]};
                    queue[qw + 4] <= {1'b0, xi_data};
                    qw <= qw + 8'd5;
                    lines <= lines + 11'd1;
                end
            end
            if (mi_valid) begin
                mi_words <= mi_words + 1;
                if (mi_words == 0) returned_first <= mi_data;
            end
            if (flushing) begin
                case (step)
                0: begin
                    if (fill != 0) begin
                        queue[qw] <= {1'b1, 1'b1, 2'b00, 5'd0, 4'h0, part_id, 7'd0, lines};
                        for (k = 0; k < 4; k = k + 1) queue[qw + 1 + k] <= (k < fill) ? {1'b0, line[k]} : 33'd0;
                        qw <= qw + 8'd5;
                        lines <= lines + 11'd1;
                        fill <= 0;
                    end
                    step <= 1;
                end
                1: begin
                    if (lines != 0) begin
                        queue[qw] <= {1'b1, 1'b0, 2'b00, 5'd0, 4'h0, part_id, 7'd0, 11'd0};
                        qw <= qw + 8'd1;
                        mi_words <= 0;
                        step <= 2;
                    end else step <= 3;
                end
                2: if (mi_words == 4) step <= 3;
                3: begin
                    queue[qw] <= {1'b1, 1'b1, 2'b11, 5'd0, 24'h180000 + {20'd0, part_id, 2'b00}};
                    for (k = 0; k < 16; k = k + 1) queue[qw + 1 + k] <= (k == 0) ? {1'b0, received} : ((k == 1) ? {1'b0, returned_first} : 33'd0);
                    qw <= qw + 8'd17;
                    step <= 4;
                end
                4: if (qw == qr) begin flushing <= 0; done <= 1'b1; end
                default: ;
                endcase
            end
        end
    end

    assign st_idle = !frame_open && split_idle && !xo_v && (part_id == 2'd0 || link_closed);
    assign st_done = done;
    assign acc_commit = 1'b0;
    assign scan_out = 2'b00;
endmodule
