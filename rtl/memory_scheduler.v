// Memory scheduler for the one 128-bit controller port.
//
// Each partition's mo_ stream is parsed into one-beat commands in stream
// order: write words are packed four to a beat, and a read header becomes one
// read command per beat. A partition's head command competes with the other
// partitions and with the top trailer in round-robin order, and a read only
// competes while that partition's return buffer has an unreserved beat, so a
// stalled read never blocks another partition. Read beats come back in command
// order, a tag FIFO names their owner, and each return buffer is unpacked onto
// mi_ a word per cycle. There is no read back-pressure on the controller.
//
// The grant is a register. It is computed one cycle ahead from the requesters'
// next state, so the command mux and the tag and credit counters start from
// flops and the arbiter's priority logic has a cycle of its own.
module memory_scheduler (
    input          clk,
    input          rst_n,

    input  [3:0]   mo_valid,
    output [3:0]   mo_ready,
    input  [127:0] mo_data,
    input  [3:0]   mo_header,

    output [3:0]   mi_valid,
    input  [3:0]   mi_ready,
    output [127:0] mi_data,

    input          trailer_valid,
    output         trailer_ready,
    input  [23:0]  trailer_addr,
    input  [127:0] trailer_data,

    output         mc_cmd_valid,
    input          mc_cmd_ready,
    output         mc_cmd_write,
    output [23:0]  mc_cmd_addr,
    output [127:0] mc_wdata,
    input          mc_rdata_valid,
    input  [127:0] mc_rdata,

    output         empty
);

    // requesters: partitions 0 to 3, then the top trailer
    wire [4:0]   request_write;
    wire [119:0] request_addr;
    wire [639:0] request_data;
    wire [4:0]   eligible_next;
    reg  [4:0]   grant;

    // read return, registered at the controller pins
    reg          return_valid;
    reg  [127:0] return_data;
    wire [1:0]   return_owner;
    wire         return_accept;

    wire [3:0]   partition_busy;

    genvar p;

    generate
        for (p = 0; p < 4; p = p + 1) begin : part

            // mo_ skid buffer
            reg        ready_q;
            reg        main_valid;
            reg        main_header;
            reg [31:0] main_data;
            reg        spare_valid;
            reg        spare_header;
            reg [31:0] spare_data;
            wire       pop;

            wire take = mo_valid[p] & ready_q;
            wire main_free = ~main_valid | pop;
            wire spare_next = spare_valid ? ~main_free : (take & ~main_free);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    ready_q <= 1'b0;
                    main_valid <= 1'b0;
                    spare_valid <= 1'b0;
                end else begin
                    ready_q <= ~spare_next;
                    spare_valid <= spare_next;
                    if (main_free)
                        main_valid <= spare_valid | take;
                end
            end

            always @(posedge clk) begin
                if (main_free & spare_valid) begin
                    main_header <= spare_header;
                    main_data <= spare_data;
                end else if (main_free & take) begin
                    main_header <= mo_header[p];
                    main_data <= mo_data[32*p +: 32];
                end
                if (take & ~main_free) begin
                    spare_header <= mo_header[p];
                    spare_data <= mo_data[32*p +: 32];
                end
            end

            // request parser and beat assembler
            reg        active;
            reg        is_write;
            reg [1:0]  beats_left;
            reg [1:0]  word_index;
            reg [23:0] beat_addr;
            reg [31:0] word0;
            reg [31:0] word1;
            reg [31:0] word2;

            reg         head_valid;
            reg         head_write;
            reg [23:0]  head_addr;
            reg [127:0] head_data;

            wire last_word = active & is_write & (word_index == 2'd3);
            wire load_write = main_valid & last_word & ~head_valid;
            wire load_read = active & ~is_write & ~head_valid;
            wire load_beat = load_write | load_read;
            wire store_word = main_valid & active & is_write & ~last_word;
            wire start_request = main_valid & ~active & main_header;

            // A data word outside a request has no header to place it, so it is
            // taken and dropped rather than left to block the stream.
            assign pop = main_valid & (~active | (is_write & (~last_word | ~head_valid)));

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    active <= 1'b0;
                    is_write <= 1'b0;
                    beats_left <= 2'd0;
                    word_index <= 2'd0;
                    beat_addr <= 24'd0;
                end else if (start_request) begin
                    active <= 1'b1;
                    is_write <= main_data[31];
                    beats_left <= main_data[30:29];
                    word_index <= 2'd0;
                    beat_addr <= main_data[23:0];
                end else if (load_beat) begin
                    active <= (beats_left != 2'd0);
                    beats_left <= beats_left - 2'd1;
                    word_index <= 2'd0;
                    beat_addr <= beat_addr + 24'd1;
                end else if (store_word) begin
                    word_index <= word_index + 2'd1;
                end
            end

            always @(posedge clk) begin
                if (store_word && word_index == 2'd0)
                    word0 <= main_data;
                if (store_word && word_index == 2'd1)
                    word1 <= main_data;
                if (store_word && word_index == 2'd2)
                    word2 <= main_data;
            end

            // head command waiting for the port
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    head_valid <= 1'b0;
                else if (load_beat)
                    head_valid <= 1'b1;
                else if (grant[p])
                    head_valid <= 1'b0;
            end

            always @(posedge clk) begin
                if (load_beat) begin
                    head_write <= is_write;
                    head_addr <= beat_addr;
                end
                if (load_write)
                    head_data <= {main_data, word2, word1, word0};
            end

            // return buffer space not yet reserved by a read
            reg  [3:0] credits;
            wire       beat_freed;
            wire       reserve = grant[p] & ~head_write;
            wire       credit_next = beat_freed | (credits > 4'd1) | ((credits == 4'd1) & ~reserve);
            wire       head_valid_next = load_beat | (head_valid & ~grant[p]);
            wire       head_write_next = load_beat ? is_write : head_write;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    credits <= 4'd8;
                else
                    credits <= credits - {3'd0, reserve} + {3'd0, beat_freed};
            end

            assign request_write[p] = head_write;
            assign request_addr[24*p +: 24] = head_addr;
            assign request_data[128*p +: 128] = head_data;
            assign eligible_next[p] = head_valid_next & (head_write_next | credit_next);

            // return buffer, eight beats
            reg [127:0] beats [0:7];
            reg [2:0]   write_ptr;
            reg [2:0]   read_ptr;
            reg [3:0]   filled;
            reg [1:0]   out_word;
            reg         out_valid;
            reg [31:0]  out_data;

            wire arrive = return_accept & (return_owner == p);
            wire out_free = ~out_valid | mi_ready[p];
            wire send = out_free & (filled != 4'd0);
            wire [127:0] read_beat = beats[read_ptr];

            assign beat_freed = send & (out_word == 2'd3);

            always @(posedge clk) begin
                if (arrive)
                    beats[write_ptr] <= return_data;
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    write_ptr <= 3'd0;
                    read_ptr <= 3'd0;
                    filled <= 4'd0;
                    out_word <= 2'd0;
                    out_valid <= 1'b0;
                end else begin
                    if (arrive)
                        write_ptr <= write_ptr + 3'd1;
                    if (beat_freed)
                        read_ptr <= read_ptr + 3'd1;
                    if (send)
                        out_word <= out_word + 2'd1;
                    filled <= filled + {3'd0, arrive} - {3'd0, beat_freed};
                    if (out_free)
                        out_valid <= (filled != 4'd0);
                end
            end

            always @(posedge clk) begin
                if (send)
                    out_data <= read_beat[32*out_word +: 32];
            end

            assign mo_ready[p] = ready_q;
            assign mi_valid[p] = out_valid;
            assign mi_data[32*p +: 32] = out_data;
            assign partition_busy[p] = main_valid | spare_valid | active | head_valid | (filled != 4'd0) | out_valid;
        end
    endgenerate

    // top trailer requester
    //
    // The trailer is seen a cycle after trailer_valid rises. It stays valid
    // until taken, so only a grant in this cycle takes it out of the next one.
    assign request_write[4] = 1'b1;
    assign request_addr[119:96] = trailer_addr;
    assign request_data[639:512] = trailer_data;
    assign eligible_next[4] = trailer_valid & ~grant[4];
    assign trailer_ready = grant[4];

    // round-robin among the five requesters, one cycle ahead; last reads
    // zero when the trailer was granted last
    reg  [3:0] last;
    wire       spare_next;
    wire [3:0] last_next = (|grant) ? grant[3:0] : last;
    wire [4:0] above_last;
    wire [4:0] masked = eligible_next & above_last;
    wire [4:0] candidates = (|masked) ? masked : eligible_next;
    wire [4:0] first;

    assign above_last[0] = 1'b0;
    assign above_last[1] = last_next[0];
    assign above_last[2] = |last_next[1:0];
    assign above_last[3] = |last_next[2:0];
    assign above_last[4] = |last_next[3:0];

    assign first[0] = candidates[0];
    assign first[1] = candidates[1] & ~candidates[0];
    assign first[2] = candidates[2] & ~(|candidates[1:0]);
    assign first[3] = candidates[3] & ~(|candidates[2:0]);
    assign first[4] = candidates[4] & ~(|candidates[3:0]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last <= 4'b0000;
            grant <= 5'b00000;
        end else begin
            last <= last_next;
            grant <= first & {5{~spare_next}};
        end
    end

    // granted command
    reg         pick_write;
    reg [23:0]  pick_addr;
    reg [127:0] pick_data;
    reg [1:0]   pick_owner;
    integer     j;

    always @(*) begin
        pick_write = 1'b0;
        pick_addr = 24'd0;
        pick_data = 128'd0;
        pick_owner = 2'd0;
        for (j = 0; j < 5; j = j + 1) begin
            if (grant[j]) begin
                pick_write = pick_write | request_write[j];
                pick_addr = pick_addr | request_addr[24*j +: 24];
                pick_data = pick_data | request_data[128*j +: 128];
            end
        end
        if (grant[1] | grant[3])
            pick_owner[0] = 1'b1;
        if (grant[2] | grant[3])
            pick_owner[1] = 1'b1;
    end

    wire pick_valid = |grant;
    wire pick_read = pick_valid & ~pick_write;

    // command skid buffer on the controller pins
    reg         cmd_valid;
    reg         cmd_write;
    reg [23:0]  cmd_addr;
    reg [127:0] cmd_data;
    reg         spare_valid;
    reg         spare_write;
    reg [23:0]  spare_addr;
    reg [127:0] spare_data;

    wire cmd_free = ~cmd_valid | mc_cmd_ready;

    assign spare_next = spare_valid ? ~cmd_free : (pick_valid & ~cmd_free);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spare_valid <= 1'b0;
            cmd_valid <= 1'b0;
            cmd_write <= 1'b0;
            cmd_addr <= 24'd0;
        end else begin
            spare_valid <= spare_next;
            if (cmd_free)
                cmd_valid <= spare_valid | pick_valid;
            if (cmd_free & spare_valid) begin
                cmd_write <= spare_write;
                cmd_addr <= spare_addr;
            end else if (cmd_free & pick_valid) begin
                cmd_write <= pick_write;
                cmd_addr <= pick_addr;
            end
        end
    end

    always @(posedge clk) begin
        if (cmd_free & spare_valid)
            cmd_data <= spare_data;
        else if (cmd_free & pick_valid)
            cmd_data <= pick_data;
        if (pick_valid & ~cmd_free) begin
            spare_write <= pick_write;
            spare_addr <= pick_addr;
            spare_data <= pick_data;
        end
    end

    assign mc_cmd_valid = cmd_valid;
    assign mc_cmd_write = cmd_write;
    assign mc_cmd_addr = cmd_addr;
    assign mc_wdata = cmd_data;

    // owner tags of outstanding read beats, 32 at most (8 per partition)
    reg [1:0] tags [0:31];
    reg [4:0] tag_write_ptr;
    reg [4:0] tag_read_ptr;
    reg [5:0] tag_count;

    assign return_owner = tags[tag_read_ptr];
    assign return_accept = return_valid & (tag_count != 6'd0);

    always @(posedge clk) begin
        if (pick_read)
            tags[tag_write_ptr] <= pick_owner;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_write_ptr <= 5'd0;
            tag_read_ptr <= 5'd0;
            tag_count <= 6'd0;
        end else begin
            if (pick_read)
                tag_write_ptr <= tag_write_ptr + 5'd1;
            if (return_accept)
                tag_read_ptr <= tag_read_ptr + 5'd1;
            tag_count <= tag_count + {5'd0, pick_read} - {5'd0, return_accept};
        end
    end

    // read data registered at the pins
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            return_valid <= 1'b0;
        else
            return_valid <= mc_rdata_valid;
    end

    always @(posedge clk) begin
        return_data <= mc_rdata;
    end

    // empty flag for the drain; a trailer still waiting counts as held
    reg empty_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            empty_q <= 1'b1;
        else
            empty_q <= ~(|partition_busy) & ~trailer_valid & ~cmd_valid & ~spare_valid & ~return_valid & (tag_count == 6'd0);
    end

    assign empty = empty_q;

endmodule
