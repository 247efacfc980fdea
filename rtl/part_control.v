// Partition control.
// Decodes the five-byte cfg_wr_ messages into the partition's register
// copies and the frame commands, runs the start clear and the drain flush, and
// keeps the trailer counters. A start opens the frame only after the packer
// has cleared every bucket, and the frame stays live through the flush until
// the trailer has left on mo_.
module part_control #(
    parameter BUCKETS = 64
) (
    input                clk,
    input                rst_n,
    input  [1:0]         part_id,

    input                cfg_wr_valid,
    input  [7:0]         cfg_wr_data,

    output [7:0]         tof_scale,
    output [13:0]        x_origin,
    output [13:0]        y_origin,
    output [13:0]        z_origin,
    output [7:0]         voxel_shift,
    output [10:0]        threshold_lines,
    output               replay_control,

    output               frame_open,
    output               frame_live,
    output               flushing,
    output               clear_start,
    input                clear_busy,
    output               flush_start,
    input                flush_busy,
    output               drain_final,
    input                drain_done,

    input                link_closed,
    input                link_empty,
    input                split_idle,
    input                mlp_idle,
    input                voxel_idle,
    input                packer_idle,
    output               st_idle,
    output               st_done,

    input                cnt_taken,
    input                cnt_outside,
    input                cnt_dropped,
    input                cnt_fov,
    input                cnt_binned,
    input                cnt_saturated,
    input                cnt_replayed,
    input                cnt_swap,
    input                cnt_held,
    input                det_reset,

    input  [BUCKETS-1:0] used_map,
    input  [3:0]         trailer_index,
    output [31:0]        trailer_word
);

    localparam [3:0] F_CLOSED = 4'd0;
    localparam [3:0] F_CLEAR = 4'd1;
    localparam [3:0] F_CLEAR_WAIT = 4'd2;
    localparam [3:0] F_OPEN = 4'd3;
    localparam [3:0] F_CLOSING = 4'd4;
    localparam [3:0] F_FLUSH_READY = 4'd5;
    localparam [3:0] F_FLUSH = 4'd6;
    localparam [3:0] F_FLUSH_WAIT = 4'd7;
    localparam [3:0] F_FINAL = 4'd8;

    localparam [12:0] THRESHOLD_MIN = 13'd4;
    localparam [12:0] THRESHOLD_MAX = 13'd8188;

    // Message assembly: address, then data MSB first. Only data[13:0] is
    // used by any register, so the upper bytes are not kept.
    reg [2:0]  byte_index;
    reg [7:0]  address_q;
    reg [5:0]  data_high;
    reg        message;
    reg [7:0]  message_address;
    reg [13:0] message_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            byte_index <= 3'd0;
            address_q <= 8'd0;
            data_high <= 6'd0;
            message <= 1'b0;
            message_address <= 8'd0;
            message_data <= 14'd0;
        end else begin
            message <= 1'b0;
            if (cfg_wr_valid) begin
                if (byte_index == 3'd4) begin
                    byte_index <= 3'd0;
                    message <= 1'b1;
                    message_address <= address_q;
                    message_data <= {data_high, cfg_wr_data};
                end else begin
                    byte_index <= byte_index + 3'd1;
                end
                if (byte_index == 3'd0)
                    address_q <= cfg_wr_data;
                else
                    data_high <= cfg_wr_data[5:0];
            end
        end
    end

    // Frame sequence
    reg [3:0] frame;
    reg       clear_pulse;
    reg       flush_pulse;
    reg       done_q;
    reg       idle_q;

    wire closed = (frame == F_CLOSED);
    wire start_cmd = message & (message_address == 8'h80) & closed;
    wire close_cmd = message & (message_address == 8'h81) & (frame == F_OPEN);
    wire flush_cmd = message & (message_address == 8'h82) & ((frame == F_OPEN) | (frame == F_CLOSING) | closed);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame <= F_CLOSED;
            clear_pulse <= 1'b0;
            flush_pulse <= 1'b0;
            done_q <= 1'b0;
        end else begin
            clear_pulse <= 1'b0;
            flush_pulse <= 1'b0;
            if (start_cmd | flush_cmd)
                done_q <= 1'b0;
            case (frame)
                F_CLOSED: begin
                    if (start_cmd) begin
                        clear_pulse <= 1'b1;
                        frame <= F_CLEAR;
                    end else if (flush_cmd) begin
                        frame <= F_FLUSH_READY;
                    end
                end
                F_CLEAR: begin
                    frame <= F_CLEAR_WAIT;
                end
                F_CLEAR_WAIT: begin
                    if (!clear_busy)
                        frame <= F_OPEN;
                end
                F_OPEN: begin
                    if (flush_cmd)
                        frame <= F_FLUSH_READY;
                    else if (close_cmd)
                        frame <= F_CLOSING;
                end
                F_CLOSING: begin
                    if (flush_cmd)
                        frame <= F_FLUSH_READY;
                end
                F_FLUSH_READY: begin
                    if (packer_idle) begin
                        flush_pulse <= 1'b1;
                        frame <= F_FLUSH;
                    end
                end
                F_FLUSH: begin
                    frame <= F_FLUSH_WAIT;
                end
                F_FLUSH_WAIT: begin
                    if (!flush_busy)
                        frame <= F_FINAL;
                end
                F_FINAL: begin
                    if (drain_done) begin
                        done_q <= 1'b1;
                        frame <= F_CLOSED;
                    end
                end
                default: begin
                    frame <= F_CLOSED;
                end
            endcase
        end
    end

    wire starting = (frame == F_CLEAR) | (frame == F_CLEAR_WAIT);
    wire link_quiet = (part_id == 2'd0) | (link_closed & link_empty);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            idle_q <= 1'b0;
        else
            idle_q <= (frame != F_OPEN) & ~starting & link_quiet & split_idle & mlp_idle & voxel_idle & packer_idle;
    end

    // Registers
    reg [7:0]  tof_scale_q;
    reg [13:0] x_origin_q;
    reg [13:0] y_origin_q;
    reg [13:0] z_origin_q;
    reg [2:0]  shift_xy_q;
    reg [2:0]  shift_z_q;
    reg [10:0] threshold_q;
    reg        replay_control_q;

    wire [12:0] threshold_raw = message_data[12:0];
    wire [12:0] threshold_clamped = (threshold_raw < THRESHOLD_MIN) ? THRESHOLD_MIN : ((threshold_raw > THRESHOLD_MAX) ? THRESHOLD_MAX : threshold_raw);
    wire [10:0] threshold_round = threshold_clamped[12:2] + {10'd0, |threshold_clamped[1:0]};
    wire        geometry_ok = message & closed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tof_scale_q <= 8'd16;
            x_origin_q <= 14'h3F80;
            y_origin_q <= 14'h3F80;
            z_origin_q <= 14'd0;
            shift_xy_q <= 3'd2;
            shift_z_q <= 3'd2;
            threshold_q <= 11'd1024;
            replay_control_q <= 1'b1;
        end else begin
            if (geometry_ok && message_address == 8'h01)
                tof_scale_q <= message_data[7:0];
            if (geometry_ok && message_address == 8'h02)
                x_origin_q <= message_data[13:0];
            if (geometry_ok && message_address == 8'h03)
                y_origin_q <= message_data[13:0];
            if (geometry_ok && message_address == 8'h04)
                z_origin_q <= message_data[13:0];
            if (geometry_ok && message_address == 8'h05) begin
                shift_xy_q <= message_data[3] ? 3'd7 : message_data[2:0];
                shift_z_q <= message_data[7] ? 3'd7 : message_data[6:4];
            end
            if (message && message_address == 8'h06)
                threshold_q <= threshold_round;
            if (message && message_address == 8'h07)
                replay_control_q <= message_data[0];
        end
    end

    // Trailer counters, cleared by a frame start
    // The start copies the count of coincidences dropped outside a frame
    // for this frame's trailer before clearing it, so drops after a drain
    // are reported by the next frame. A drop pulse in the start cycle goes
    // into the copy.
    reg [31:0] taken_count;
    reg [31:0] fov_count;
    reg [31:0] outside_count;
    reg [31:0] outside_copy;
    reg [31:0] dropped_count;
    reg [31:0] binned_count;
    reg [31:0] saturated_count;
    reg [31:0] replayed_count;
    reg [31:0] swap_count;
    reg [31:0] held_count;
    reg [31:0] frame_number;
    reg [31:0] reset_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            taken_count <= 32'd0;
            fov_count <= 32'd0;
            outside_count <= 32'd0;
            outside_copy <= 32'd0;
            dropped_count <= 32'd0;
            binned_count <= 32'd0;
            saturated_count <= 32'd0;
            replayed_count <= 32'd0;
            swap_count <= 32'd0;
            held_count <= 32'd0;
            frame_number <= 32'd0;
            reset_count <= 32'd0;
        end else if (start_cmd) begin
            taken_count <= 32'd0;
            fov_count <= 32'd0;
            outside_count <= 32'd0;
            outside_copy <= outside_count + {31'd0, cnt_outside};
            dropped_count <= 32'd0;
            binned_count <= 32'd0;
            saturated_count <= 32'd0;
            replayed_count <= 32'd0;
            swap_count <= 32'd0;
            held_count <= 32'd0;
            frame_number <= frame_number + 32'd1;
            reset_count <= 32'd0;
        end else begin
            if (cnt_taken)
                taken_count <= taken_count + 32'd1;
            if (cnt_fov)
                fov_count <= fov_count + 32'd1;
            if (cnt_outside)
                outside_count <= outside_count + 32'd1;
            if (cnt_dropped)
                dropped_count <= dropped_count + 32'd1;
            if (cnt_binned)
                binned_count <= binned_count + 32'd1;
            if (cnt_saturated)
                saturated_count <= saturated_count + 32'd1;
            if (cnt_replayed)
                replayed_count <= replayed_count + 32'd1;
            if (cnt_swap)
                swap_count <= swap_count + 32'd1;
            if (cnt_held)
                held_count <= held_count + 32'd1;
            if (det_reset)
                reset_count <= reset_count + 32'd1;
        end
    end

    // Trailer words, beat-major
    wire [127:0] used_words;

    genvar k;
    generate
        for (k = 0; k < 128; k = k + 1) begin : used_bit
            if (k < BUCKETS) begin : present
                assign used_words[k] = used_map[k];
            end else begin : absent
                assign used_words[k] = 1'b0;
            end
        end
    endgenerate

    reg [31:0] word;

    always @(*) begin
        case (trailer_index)
            4'd0: word = used_words[31:0];
            4'd1: word = used_words[63:32];
            4'd2: word = used_words[95:64];
            4'd3: word = used_words[127:96];
            4'd4: word = taken_count;
            4'd5: word = fov_count;
            4'd6: word = outside_copy;
            4'd7: word = dropped_count;
            4'd8: word = binned_count;
            4'd9: word = saturated_count;
            4'd10: word = replayed_count;
            4'd11: word = swap_count;
            4'd12: word = held_count;
            4'd13: word = frame_number;
            4'd14: word = reset_count;
            default: word = 32'd0;
        endcase
    end

    assign tof_scale = tof_scale_q;
    assign x_origin = x_origin_q;
    assign y_origin = y_origin_q;
    assign z_origin = z_origin_q;
    assign voxel_shift = {1'b0, shift_z_q, 1'b0, shift_xy_q};
    assign threshold_lines = threshold_q;
    assign replay_control = replay_control_q;

    assign frame_open = (frame == F_OPEN);
    assign frame_live = ~closed & ~starting;
    assign flushing = (frame == F_FLUSH_READY) | (frame == F_FLUSH) | (frame == F_FLUSH_WAIT) | (frame == F_FINAL);
    assign clear_start = clear_pulse;
    assign flush_start = flush_pulse;
    assign drain_final = (frame == F_FINAL);
    assign st_idle = idle_q;
    assign st_done = done_q;
    assign trailer_word = word;

endmodule
