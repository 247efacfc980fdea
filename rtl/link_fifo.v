// Link FIFO: event words cross from det_clk to core_clk through eight flop
// entries with Gray pointers. A reset of either domain puts the det_clk side
// into a clear state that zeroes the write pointer and holds ev_ready low. The
// clear reaches core_clk through two stages and the write pointer through
// three, so the core side always drops rd_valid and zeroes its read pointer
// before it can see the pointer jump.
module link_fifo (
    input det_clk,
    input det_rst_n,
    input core_clk,
    input core_rst_n,
    input ev_valid,
    output ev_ready,
    input [95:0] ev_data,
    input link_enable,
    output link_closed,
    output rd_valid,
    input rd_ready,
    output [95:0] rd_data,
    output fifo_empty,
    output det_reset_pulse
);

    // core_clk sources of the crossings into det_clk
    reg core_alive;
    reg enable_core;
    reg [3:0] read_bin;
    reg [3:0] read_gray;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_alive <= 1'b0;
            enable_core <= 1'b0;
        end else begin
            core_alive <= 1'b1;
            enable_core <= link_enable;
        end
    end

    // det_clk side
    wire core_alive_det;
    wire enable_det;
    wire [3:0] read_gray_det;

    sync_bits #(.WIDTH(1), .STAGES(2)) u_core_alive_sync (
        .clk(det_clk),
        .rst_n(det_rst_n),
        .d(core_alive),
        .q(core_alive_det)
    );

    sync_bits #(.WIDTH(1), .STAGES(2)) u_enable_sync (
        .clk(det_clk),
        .rst_n(det_rst_n),
        .d(enable_core),
        .q(enable_det)
    );

    sync_bits #(.WIDTH(4), .STAGES(2)) u_read_pointer_sync (
        .clk(det_clk),
        .rst_n(det_rst_n),
        .d(read_gray),
        .q(read_gray_det)
    );

    reg [95:0] entry [0:7];
    reg [3:0] write_bin;
    reg [3:0] write_gray;
    reg det_open;
    reg ready_q;
    reg closed_det;

    wire push = ev_valid & ready_q;
    wire [3:0] write_next = write_bin + {3'b000, push};

    wire [3:0] read_bin_det;
    assign read_bin_det[3] = read_gray_det[3];
    assign read_bin_det[2] = read_bin_det[3] ^ read_gray_det[2];
    assign read_bin_det[1] = read_bin_det[2] ^ read_gray_det[1];
    assign read_bin_det[0] = read_bin_det[1] ^ read_gray_det[0];

    // A stale read pointer only makes the FIFO look fuller, which is safe.
    wire full_next = (write_next[3] != read_bin_det[3]) & (write_next[2:0] == read_bin_det[2:0]);

    always @(posedge det_clk) begin
        if (push)
            entry[write_bin[2:0]] <= ev_data;
    end

    // Clear state follows the core reset one det_clk cycle after its synchronizer.
    always @(posedge det_clk or negedge det_rst_n) begin
        if (!det_rst_n) begin
            write_bin <= 4'd0;
            write_gray <= 4'd0;
            det_open <= 1'b0;
            ready_q <= 1'b0;
            closed_det <= 1'b0;
        end else begin
            det_open <= core_alive_det;
            ready_q <= core_alive_det & enable_det & ~full_next;
            closed_det <= core_alive_det & ~enable_det & ~ready_q;
            if (!core_alive_det) begin
                write_bin <= 4'd0;
                write_gray <= 4'd0;
            end else begin
                write_bin <= write_next;
                write_gray <= write_next ^ {1'b0, write_next[3:1]};
            end
        end
    end

    assign ev_ready = ready_q;

    // core_clk side
    wire det_open_core;
    wire [3:0] write_gray_core;

    sync_bits #(.WIDTH(1), .STAGES(2)) u_clear_sync (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .d(det_open),
        .q(det_open_core)
    );

    sync_bits #(.WIDTH(4), .STAGES(3)) u_write_pointer_sync (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .d(write_gray),
        .q(write_gray_core)
    );

    sync_bits #(.WIDTH(1), .STAGES(3)) u_closed_sync (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .d(closed_det),
        .q(link_closed)
    );

    reg open_seen;

    wire pop = rd_valid & rd_ready;
    wire [3:0] read_next = read_bin + 4'd1;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_bin <= 4'd0;
            read_gray <= 4'd0;
            open_seen <= 1'b0;
        end else begin
            open_seen <= det_open_core;
            if (!det_open_core) begin
                read_bin <= 4'd0;
                read_gray <= 4'd0;
            end else if (pop) begin
                read_bin <= read_next;
                read_gray <= read_next ^ {1'b0, read_next[3:1]};
            end
        end
    end

    // The clear gates rd_valid in the same cycle that it leaves its synchronizer.
    assign rd_valid = det_open_core & (write_gray_core != read_gray);
    assign rd_data = entry[read_bin[2:0]];
    assign fifo_empty = ~rd_valid;
    assign det_reset_pulse = open_seen & ~det_open_core;

endmodule
