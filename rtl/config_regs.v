// Configuration decoder and frame control.
//
// Six-byte packets from partition 0 are collected into one register, then a
// valid register write is broadcast to every partition as a five-byte message
// from that same register. A frame start or drain runs the frame sequence:
// start, close, wait for the partitions to go idle, flush, wait for them to
// finish, then the top trailer beat. cfg_req_ready stays low while a packet is
// executed, so at most one packet is in hand at any time.
module config_regs (
    input          clk,
    input          rst_n,

    input          cfg_req_valid,
    output         cfg_req_ready,
    input  [7:0]   cfg_req_data,

    output         cfg_wr_valid,
    output [7:0]   cfg_wr_data,

    input  [3:0]   part_idle,
    input  [3:0]   part_done,
    input          crossbar_empty,
    input          scheduler_empty,

    output         trailer_valid,
    input          trailer_ready,
    output [23:0]  trailer_addr,
    output [127:0] trailer_data,

    output [1:0]   frame_state
);

    localparam CLOSED       = 4'd0;
    localparam START_SEND   = 4'd1;
    localparam START_SETTLE = 4'd2;
    localparam OPEN         = 4'd3;
    localparam CLOSE_SEND   = 4'd4;
    localparam WAIT_IDLE    = 4'd5;
    localparam FLUSH_SEND   = 4'd6;
    localparam WAIT_DONE    = 4'd7;
    localparam TRAILER      = 4'd8;
    localparam WAIT_EMPTY   = 4'd9;

    reg        ready_q;
    reg [2:0]  byte_count;
    reg [47:0] packet;
    reg        execute;
    reg [2:0]  send_count;
    reg        wr_valid_q;
    reg [7:0]  wr_data_q;
    reg [3:0]  state;
    reg [3:0]  state_next;
    reg [2:0]  wait_count;
    reg [1:0]  frame_state_q;
    reg [3:0]  idle_q;
    reg [3:0]  done_q;
    reg [31:0] frame_number;
    reg [31:0] executed;
    reg [31:0] ignored;

    // partition status, registered at the pins
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_q <= 4'd0;
            done_q <= 4'd0;
        end else begin
            idle_q <= part_idle;
            done_q <= part_done;
        end
    end

    wire all_idle = (&idle_q) & crossbar_empty;
    wire all_done = &done_q;

    // packet decode
    wire [7:0] opcode = packet[47:40];
    wire [7:0] address = packet[39:32];
    wire       closed = (state == CLOSED);
    wire       geometry = (address >= 8'h01) && (address <= 8'h05);
    wire       runtime = (address == 8'h06) || (address == 8'h07);
    wire       write_ok = (opcode == 8'h01) && (runtime || (geometry && closed));
    wire       start_ok = (opcode == 8'h02) && closed;
    wire       drain_ok = (opcode == 8'h03) && (state == OPEN);
    wire       packet_ok = write_ok | start_ok | drain_ok;

    wire take = cfg_req_valid & ready_q;
    wire last_byte = take & (byte_count == 3'd5);

    // frame sequence
    always @(*) begin
        state_next = state;
        case (state)
            CLOSED:
                if (execute && start_ok)
                    state_next = START_SEND;
            START_SEND:
                if (send_count == 3'd0)
                    state_next = START_SETTLE;
            START_SETTLE:
                if (wait_count == 3'd7)
                    state_next = OPEN;
            OPEN:
                if (execute && drain_ok)
                    state_next = CLOSE_SEND;
            CLOSE_SEND:
                if (send_count == 3'd0)
                    state_next = WAIT_IDLE;
            WAIT_IDLE:
                if (all_idle && wait_count == 3'd7)
                    state_next = FLUSH_SEND;
            FLUSH_SEND:
                if (send_count == 3'd0)
                    state_next = WAIT_DONE;
            WAIT_DONE:
                if (all_done && scheduler_empty && wait_count == 3'd7)
                    state_next = TRAILER;
            TRAILER:
                if (trailer_ready)
                    state_next = WAIT_EMPTY;
            WAIT_EMPTY:
                if (scheduler_empty)
                    state_next = CLOSED;
            default:
                state_next = CLOSED;
        endcase
    end

    // The idle and done waits need eight cycles in a row, which covers the
    // status registers on both sides of the partition pins and the crossbar
    // stages between a partition output and its owner. A partition is done
    // once its last trailer word is in the scheduler, so the done wait also
    // needs the scheduler empty: the top trailer is then the only command
    // left and is issued after every partition beat.
    wire hold_waiting = (state == START_SETTLE) || (state == WAIT_IDLE && all_idle) || (state == WAIT_DONE && all_done && scheduler_empty);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= CLOSED;
            wait_count <= 3'd0;
            frame_state_q <= 2'd0;
        end else begin
            state <= state_next;
            if (state_next != state || !hold_waiting)
                wait_count <= 3'd0;
            else
                wait_count <= wait_count + 3'd1;
            case (state_next)
                CLOSED:
                    frame_state_q <= 2'd0;
                START_SEND, START_SETTLE:
                    frame_state_q <= 2'd2;
                OPEN:
                    frame_state_q <= 2'd1;
                default:
                    frame_state_q <= 2'd3;
            endcase
        end
    end

    // broadcast messages
    wire       load_flush = (state == WAIT_IDLE) && (state_next == FLUSH_SEND);
    wire       load_message = (execute && packet_ok) || load_flush;
    wire [2:0] send_count_next = load_message ? 3'd5 : ((send_count != 3'd0) ? send_count - 3'd1 : 3'd0);

    reg [7:0] command_code;

    always @(*) begin
        if (load_flush)
            command_code = 8'h82;
        else if (start_ok)
            command_code = 8'h80;
        else
            command_code = 8'h81;
    end

    // packet collection and message shift share one register
    always @(posedge clk) begin
        if (take)
            packet <= {packet[39:0], cfg_req_data};
        else if (load_message && !(execute && write_ok))
            packet[39:0] <= {command_code, 32'd0};
        else if (send_count != 3'd0)
            packet[39:0] <= {packet[31:0], 8'd0};
    end

    always @(posedge clk) begin
        if (send_count != 3'd0)
            wr_data_q <= packet[39:32];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
            byte_count <= 3'd0;
            execute <= 1'b0;
            send_count <= 3'd0;
            wr_valid_q <= 1'b0;
        end else begin
            ready_q <= ~last_byte & ~execute & (state_next == CLOSED || state_next == OPEN) & (send_count_next == 3'd0);
            if (take)
                byte_count <= (byte_count == 3'd5) ? 3'd0 : byte_count + 3'd1;
            execute <= last_byte;
            send_count <= send_count_next;
            wr_valid_q <= (send_count != 3'd0);
        end
    end

    // trailer counters
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_number <= 32'd0;
            executed <= 32'd0;
            ignored <= 32'd0;
        end else if (execute && start_ok) begin
            frame_number <= frame_number + 32'd1;
            executed <= 32'd1;
            ignored <= 32'd0;
        end else if (execute && packet_ok) begin
            executed <= executed + 32'd1;
        end else if (execute) begin
            ignored <= ignored + 32'd1;
        end
    end

    assign cfg_req_ready = ready_q;
    assign cfg_wr_valid = wr_valid_q;
    assign cfg_wr_data = wr_data_q;
    assign trailer_valid = (state == TRAILER);
    assign trailer_addr = 24'h180010;
    assign trailer_data = {32'h5342494E, ignored, executed, frame_number};
    assign frame_state = frame_state_q;

endmodule
