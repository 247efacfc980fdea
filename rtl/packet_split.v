// Packet split: sorts link words by kind. Coincidences go to the MLP at one a
// cycle, configuration packets on link 0 leave as six bytes on cfg_req_, and
// everything else is taken and dropped. After a start or drain packet the link
// is held until the frame state has followed the command.
module packet_split (
    input clk,
    input rst_n,
    input [1:0] part_id,
    input in_valid,
    output in_ready,
    input [95:0] in_data,
    input frame_open,
    output ev_valid,
    input ev_ready,
    output [93:0] ev_data,
    output cfg_req_valid,
    input cfg_req_ready,
    output [7:0] cfg_req_data,
    output cnt_taken,
    output cnt_outside,
    output cnt_dropped,
    output idle
);

    localparam KIND_COINCIDENCE = 2'd1;
    localparam KIND_CONFIG = 2'd2;
    localparam OPCODE_START = 8'h02;
    localparam OPCODE_DRAIN = 8'h03;

    reg event_valid;
    reg [93:0] event_data;
    reg packet_active;
    reg [47:0] packet_bytes;
    reg [2:0] byte_count;
    reg [7:0] packet_opcode;
    reg hold_start;
    reg hold_drain;
    reg taken_q;
    reg outside_q;
    reg dropped_q;

    // Word decode
    wire link_zero = (part_id == 2'd0);
    wire [1:0] kind = in_data[95:94];
    wire is_coincidence = (kind == KIND_COINCIDENCE);
    wire is_packet = (kind == KIND_CONFIG) & link_zero;
    wire drop_outside = is_coincidence & link_zero & ~frame_open;
    wire pass_event = is_coincidence & ~drop_outside;
    wire drop_other = (kind[1] & ~is_packet);

    wire event_free = ~event_valid | ev_ready;
    wire last_byte = packet_active & cfg_req_ready & (byte_count == 3'd5);

    assign in_ready = event_free & ~packet_active & ~hold_start & ~hold_drain;

    wire take = in_valid & in_ready;

    // Coincidence register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_valid <= 1'b0;
            event_data <= 94'd0;
        end else if (event_free) begin
            event_valid <= take & pass_event;
            if (take & pass_event)
                event_data <= in_data[93:0];
        end
    end

    // Configuration bytes, opcode first
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packet_active <= 1'b0;
            packet_bytes <= 48'd0;
            byte_count <= 3'd0;
            packet_opcode <= 8'd0;
        end else if (take & is_packet) begin
            packet_active <= 1'b1;
            packet_bytes <= in_data[87:40];
            byte_count <= 3'd0;
            packet_opcode <= in_data[87:80];
        end else if (packet_active & cfg_req_ready) begin
            packet_active <= ~last_byte;
            packet_bytes <= {packet_bytes[39:0], 8'd0};
            byte_count <= byte_count + 3'd1;
        end
    end

    // Link hold behind start and drain
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_start <= 1'b0;
            hold_drain <= 1'b0;
        end else begin
            if (last_byte & (packet_opcode == OPCODE_START))
                hold_start <= 1'b1;
            else if (frame_open)
                hold_start <= 1'b0;
            if (last_byte & (packet_opcode == OPCODE_DRAIN))
                hold_drain <= 1'b1;
            else if (!frame_open)
                hold_drain <= 1'b0;
        end
    end

    // Counter pulses
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            taken_q <= 1'b0;
            outside_q <= 1'b0;
            dropped_q <= 1'b0;
        end else begin
            taken_q <= take & pass_event;
            outside_q <= take & drop_outside;
            dropped_q <= take & drop_other;
        end
    end

    assign ev_valid = event_valid;
    assign ev_data = event_data;
    assign cfg_req_valid = packet_active;
    assign cfg_req_data = packet_bytes[47:40];
    assign cnt_taken = taken_q;
    assign cnt_outside = outside_q;
    assign cnt_dropped = dropped_q;
    assign idle = ~event_valid & ~packet_active;

endmodule
