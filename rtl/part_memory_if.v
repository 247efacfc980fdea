// Partition memory interface.
// One ordered mo_ stream carries the packer's ring requests, the tile swap
// (write-out and read-in in requests of four beats) and the frame trailer, and
// a request, once its header is out, keeps the stream until its last word. A
// read header goes out only against credits for its beats in the top's return
// buffer, so a read without space waits here while writes go ahead of it. A
// tag FIFO names the owner of every read word coming back on mi_: replay
// records go to the accumulator's rec_ port in the cycle they arrive, tile
// words to load_. The replay sequencer picks a due bucket, takes its line
// count, swaps its tile in unless it is resident, and then lets its lines be
// read.
module part_memory_if #(
    parameter BUCKETS = 64,
    parameter RETURN_BEATS = 8
) (
    input                clk,
    input                rst_n,
    input  [1:0]         part_id,

    output               mo_valid,
    input                mo_ready,
    output [31:0]        mo_data,
    output               mo_header,
    input                mi_valid,
    output               mi_ready,
    input  [31:0]        mi_data,

    input                ring_valid,
    output               ring_pop,
    input                ring_last,
    input  [31:0]        ring_data,
    input                ring_reads_queued,
    input                ring_idle,
    input                records_idle,

    input                due_valid,
    input  [6:0]         due_bucket,
    output               due_accept,
    input                early_valid,
    input  [6:0]         early_bucket,
    output               early_accept,
    input                early_enable,
    input                queued_any,
    output               job_start,
    output [6:0]         job_bucket,
    output               job_go,
    input                job_busy,
    input                job_held,

    output               rec_valid,
    input                rec_ready,
    output [31:0]        rec_data,
    output               load_valid,
    input                load_ready,
    output [31:0]        load_data,
    output               swap_start,
    output               swap_writeback,
    output               swap_load,
    input                swap_busy,
    input                out_valid,
    output               out_ready,
    input  [31:0]        out_data,
    input                acc_idle,

    input                frame_clear,
    input                drain_final,
    output               drain_done,
    output [3:0]         trailer_index,
    input  [31:0]        trailer_word,
    output [BUCKETS-1:0] used_map,
    output               cnt_swap
);

    localparam [2:0] S_IDLE = 3'd0;
    localparam [2:0] S_SNAP = 3'd1;
    localparam [2:0] S_PREP = 3'd2;
    localparam [2:0] S_SWAP = 3'd3;
    localparam [2:0] S_REPLAY = 3'd4;
    localparam [2:0] S_TRAILER = 3'd5;
    localparam [2:0] S_FINISH = 3'd6;

    localparam [1:0] E_NONE = 2'd0;
    localparam [1:0] E_RING = 2'd1;
    localparam [1:0] E_WRITE = 2'd2;
    localparam [1:0] E_TRAILER = 2'd3;

    // Output skid, mo_ driven straight from its first entry
    reg        out0_valid;
    reg        out0_header;
    reg [31:0] out0_data;
    reg        out1_valid;
    reg        out1_header;
    reg [31:0] out1_data;

    // Request engine
    reg [1:0]  engine;
    reg [3:0]  word_count;
    reg        prefer_ring;

    // Sequencer
    reg [2:0]  seq;
    reg [6:0]  target;
    reg        final_writeback;
    reg        resident_valid;
    reg [6:0]  resident;
    reg [BUCKETS-1:0] used_q;
    reg        swap_pulse;
    reg        swap_wb;
    reg        swap_ld;
    reg [6:0]  swap_old;
    reg        busy_seen;
    reg [6:0]  write_chunks;
    reg [6:0]  read_chunks;
    reg        trailer_sent;
    reg        done_q;
    reg        swap_count_q;

    // Return path
    reg [2:0]  tag_mem [0:7];
    reg [3:0]  tag_write;
    reg [3:0]  tag_read;
    reg [3:0]  word_in;
    reg        ready_q;
    reg        buf0_valid;
    reg        buf0_load;
    reg [31:0] buf0_data;
    reg        buf1_valid;
    reg        buf1_load;
    reg [31:0] buf1_data;

    // Return-buffer beats in the top not yet claimed by a read header
    localparam [4:0] CREDITS = RETURN_BEATS;

    reg [4:0]  credits;

    wire space = ~out1_valid;
    wire skid_empty = ~out0_valid;
    wire tag_empty = (tag_write == tag_read);
    wire tag_space = ~((tag_write - tag_read) == 4'd8);
    wire return_empty = ~buf0_valid;

    // Sequencer decisions
    localparam integer BB = (BUCKETS > 64) ? 7 : 6;

    wire [BB-1:0] target_index = target[BB-1:0];

    // Early replay waits for 256 cycles without a record taken or a request
    // on mo_, so it never fires between records of a busy stream
    reg  [8:0] idle_cycles;
    wire       port_quiet = records_idle & ring_idle & skid_empty & tag_empty & acc_idle;
    wire       long_idle = idle_cycles[8];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            idle_cycles <= 9'd0;
        else if (!port_quiet)
            idle_cycles <= 9'd0;
        else if (!long_idle)
            idle_cycles <= idle_cycles + 9'd1;
    end

    wire quiet = ~ring_reads_queued & tag_empty & return_empty & acc_idle & ~swap_busy;
    wire early_ok = early_valid & early_enable & long_idle & ~queued_any & ~due_valid & ~drain_final;
    wire idle_due = (seq == S_IDLE) & due_valid;
    wire idle_final = (seq == S_IDLE) & ~due_valid & drain_final & ~queued_any & ~job_busy;
    wire idle_early = (seq == S_IDLE) & ~due_valid & ~idle_final & early_ok;
    wire resident_hit = resident_valid & (resident == target);
    wire swap_go = (seq == S_PREP) & quiet;
    wire swap_finished = (~swap_wb | write_chunks[6]) & (~swap_ld | read_chunks[6]) & busy_seen & ~swap_busy;
    wire replay_go = ((seq == S_SNAP) & job_held & resident_hit) | ((seq == S_SWAP) & swap_finished & ~final_writeback);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seq <= S_IDLE;
            target <= 7'd0;
            final_writeback <= 1'b0;
            resident_valid <= 1'b0;
            resident <= 7'd0;
            used_q <= {BUCKETS{1'b0}};
            swap_pulse <= 1'b0;
            swap_wb <= 1'b0;
            swap_ld <= 1'b0;
            swap_old <= 7'd0;
            busy_seen <= 1'b0;
            done_q <= 1'b0;
            swap_count_q <= 1'b0;
        end else begin
            swap_pulse <= 1'b0;
            done_q <= 1'b0;
            swap_count_q <= 1'b0;
            if (frame_clear) begin
                resident_valid <= 1'b0;
                used_q <= {BUCKETS{1'b0}};
            end
            case (seq)
                S_IDLE: begin
                    final_writeback <= 1'b0;
                    if (idle_due) begin
                        target <= due_bucket;
                        seq <= S_SNAP;
                    end else if (idle_final) begin
                        final_writeback <= 1'b1;
                        seq <= resident_valid ? S_PREP : S_TRAILER;
                    end else if (idle_early) begin
                        target <= early_bucket;
                        seq <= S_SNAP;
                    end
                end
                S_SNAP: begin
                    if (job_held)
                        seq <= resident_hit ? S_REPLAY : S_PREP;
                    else if (!job_busy)
                        seq <= S_IDLE;
                end
                S_PREP: begin
                    if (quiet) begin
                        swap_pulse <= 1'b1;
                        swap_wb <= resident_valid;
                        swap_ld <= ~final_writeback & used_q[target_index];
                        swap_old <= resident;
                        busy_seen <= 1'b0;
                        if (final_writeback) begin
                            resident_valid <= 1'b0;
                        end else begin
                            resident_valid <= 1'b1;
                            resident <= target;
                            used_q[target_index] <= 1'b1;
                            swap_count_q <= 1'b1;
                        end
                        seq <= S_SWAP;
                    end
                end
                S_SWAP: begin
                    if (swap_busy)
                        busy_seen <= 1'b1;
                    if (swap_finished)
                        seq <= final_writeback ? S_TRAILER : S_REPLAY;
                end
                S_REPLAY: begin
                    if (!job_busy)
                        seq <= S_IDLE;
                end
                S_TRAILER: begin
                    if (trailer_sent)
                        seq <= S_FINISH;
                end
                S_FINISH: begin
                    done_q <= skid_empty;
                    if (!drain_final)
                        seq <= S_IDLE;
                end
                default: begin
                    seq <= S_IDLE;
                end
            endcase
        end
    end

    // Request selection at a request boundary
    wire swap_phase = (seq == S_SWAP);
    wire ring_room = (credits > {3'd0, ring_data[30:29]});
    wire tile_room = (credits > 5'd3);
    wire ring_ok = ring_valid & (ring_data[31] | (tag_space & ring_room));
    wire tile_read_ok = swap_phase & swap_ld & ~read_chunks[6] & (~swap_wb | (read_chunks < write_chunks)) & tag_space & tile_room;
    wire tile_write_ok = swap_phase & swap_wb & ~write_chunks[6];
    wire tile_ok = tile_read_ok | tile_write_ok;
    wire trailer_ok = (seq == S_TRAILER) & ~trailer_sent;

    wire boundary = (engine == E_NONE) & space;
    wire take_ring = boundary & ring_ok & (~tile_ok | prefer_ring);
    wire take_read = boundary & ~take_ring & tile_read_ok;
    wire take_write = boundary & ~take_ring & ~tile_read_ok & tile_write_ok;
    wire take_trailer = boundary & ~ring_ok & ~tile_ok & trailer_ok;

    wire ring_word = (engine == E_RING) & space;
    wire swap_word = (engine == E_WRITE) & space & out_valid;
    wire trailer_data = (engine == E_TRAILER) & space;

    wire [31:0] write_header = {1'b1, 2'd3, 5'd0, 4'h1, 3'd0, part_id, swap_old, write_chunks[5:0], 2'd0};
    wire [31:0] read_header = {1'b0, 2'd3, 5'd0, 4'h1, 3'd0, part_id, target, read_chunks[5:0], 2'd0};
    wire [31:0] trailer_header = {1'b1, 2'd3, 5'd0, 4'h1, 4'h8, 12'd0, part_id, 2'd0};

    reg        push;
    reg        push_header;
    reg [31:0] push_data;

    always @(*) begin
        push = 1'b1;
        push_header = 1'b0;
        push_data = ring_data;
        if (take_ring) begin
            push_header = 1'b1;
        end else if (take_read) begin
            push_header = 1'b1;
            push_data = read_header;
        end else if (take_write) begin
            push_header = 1'b1;
            push_data = write_header;
        end else if (take_trailer) begin
            push_header = 1'b1;
            push_data = trailer_header;
        end else if (ring_word) begin
            push_data = ring_data;
        end else if (swap_word) begin
            push_data = out_data;
        end else if (trailer_data) begin
            push_data = trailer_word;
        end else begin
            push = 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            engine <= E_NONE;
            word_count <= 4'd0;
            prefer_ring <= 1'b0;
            write_chunks <= 7'd0;
            read_chunks <= 7'd0;
            trailer_sent <= 1'b0;
        end else begin
            if (swap_go) begin
                write_chunks <= 7'd0;
                read_chunks <= 7'd0;
            end
            if (seq != S_TRAILER)
                trailer_sent <= 1'b0;
            if (take_ring) begin
                prefer_ring <= 1'b0;
                engine <= ring_last ? E_NONE : E_RING;
            end else if (take_read) begin
                prefer_ring <= 1'b1;
                read_chunks <= read_chunks + 7'd1;
            end else if (take_write) begin
                prefer_ring <= 1'b1;
                engine <= E_WRITE;
                word_count <= 4'd0;
            end else if (take_trailer) begin
                engine <= E_TRAILER;
                word_count <= 4'd0;
            end else if (ring_word) begin
                if (ring_last)
                    engine <= E_NONE;
            end else if (swap_word | trailer_data) begin
                word_count <= word_count + 4'd1;
                if (word_count == 4'd15) begin
                    engine <= E_NONE;
                    if (swap_word)
                        write_chunks <= write_chunks + 7'd1;
                    else
                        trailer_sent <= 1'b1;
                end
            end
        end
    end

    // Output skid
    wire pop = out0_valid & mo_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out0_valid <= 1'b0;
            out1_valid <= 1'b0;
        end else begin
            if (pop) begin
                out0_valid <= out1_valid | push;
                out1_valid <= 1'b0;
            end else if (push) begin
                out0_valid <= 1'b1;
                out1_valid <= out0_valid;
            end
        end
    end

    // The header flag is reset, so that mo_header is never unknown while
    // mo_valid is low after a reset
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out0_header <= 1'b0;
            out1_header <= 1'b0;
        end else if (pop) begin
            if (out1_valid)
                out0_header <= out1_header;
            else if (push)
                out0_header <= push_header;
        end else if (push) begin
            if (out0_valid)
                out1_header <= push_header;
            else
                out0_header <= push_header;
        end
    end

    always @(posedge clk) begin
        if (pop) begin
            if (out1_valid) begin
                out0_data <= out1_data;
            end else if (push) begin
                out0_data <= push_data;
            end
        end else if (push) begin
            if (out0_valid) begin
                out1_data <= push_data;
            end else begin
                out0_data <= push_data;
            end
        end
    end

    // Tag FIFO: {tile words, beats - 1} for each read header sent
    wire       tag_push = (take_ring & ~ring_data[31]) | take_read;
    wire [2:0] tag_entry = take_read ? {1'b1, 2'd3} : {1'b0, ring_data[30:29]};
    wire [2:0] tag_head = tag_mem[tag_read[2:0]];
    wire       arrive = mi_valid & ready_q;
    wire       word_last = (word_in == {tag_head[1:0], 2'b11});

    always @(posedge clk) begin
        if (tag_push)
            tag_mem[tag_write[2:0]] <= tag_entry;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_write <= 4'd0;
            tag_read <= 4'd0;
            word_in <= 4'd0;
        end else begin
            if (tag_push)
                tag_write <= tag_write + 4'd1;
            if (arrive) begin
                if (word_last) begin
                    tag_read <= tag_read + 4'd1;
                    word_in <= 4'd0;
                end else begin
                    word_in <= word_in + 4'd1;
                end
            end
        end
    end

    // Credits: claimed by a read header, returned with the last word of each
    // beat taken on mi_. The top frees the beat no later than that.
    wire [2:0] claim = take_read ? 3'd4 : ((take_ring & ~ring_data[31]) ? {1'b0, ring_data[30:29]} + 3'd1 : 3'd0);
    wire       beat_back = arrive & (word_in[1:0] == 2'b11);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            credits <= CREDITS;
        else
            credits <= credits - {2'd0, claim} + {4'd0, beat_back};
    end

    // Return words: straight to their target when nothing waits ahead, so a
    // replay record reaches the accumulator's port register on the edge that
    // takes it from mi_
    wire        head_valid = buf0_valid | arrive;
    wire        head_load = buf0_valid ? buf0_load : tag_head[2];
    wire [31:0] head_data = buf0_valid ? buf0_data : mi_data;
    wire        rec_open = rec_ready & ~swap_busy;
    wire        consumed = head_valid & (head_load ? load_ready : rec_open);
    wire        buf_push = arrive & ~(~buf0_valid & consumed);
    wire        buf_pop = buf0_valid & consumed;
    wire [1:0]  buf_count = {1'b0, buf0_valid} + {1'b0, buf1_valid};
    wire [1:0]  buf_next = buf_count + {1'b0, buf_push} - {1'b0, buf_pop};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buf0_valid <= 1'b0;
            buf1_valid <= 1'b0;
            ready_q <= 1'b0;
        end else begin
            ready_q <= (buf_next != 2'd2);
            if (buf_pop) begin
                buf0_valid <= buf1_valid | buf_push;
                buf1_valid <= buf1_valid & buf_push;
            end else if (buf_push) begin
                buf0_valid <= 1'b1;
                buf1_valid <= buf0_valid;
            end
        end
    end

    always @(posedge clk) begin
        if (buf_pop) begin
            if (buf1_valid) begin
                buf0_load <= buf1_load;
                buf0_data <= buf1_data;
            end else if (buf_push) begin
                buf0_load <= tag_head[2];
                buf0_data <= mi_data;
            end
            if (buf1_valid & buf_push) begin
                buf1_load <= tag_head[2];
                buf1_data <= mi_data;
            end
        end else if (buf_push) begin
            if (buf0_valid) begin
                buf1_load <= tag_head[2];
                buf1_data <= mi_data;
            end else begin
                buf0_load <= tag_head[2];
                buf0_data <= mi_data;
            end
        end
    end

    // Outputs
    assign mo_valid = out0_valid;
    assign mo_header = out0_header;
    assign mo_data = out0_data;
    assign mi_ready = ready_q;

    assign ring_pop = take_ring | ring_word;

    assign due_accept = idle_due;
    assign early_accept = idle_early;
    assign job_start = idle_due | idle_early;
    assign job_bucket = idle_due ? due_bucket : early_bucket;
    assign job_go = replay_go;

    assign rec_valid = head_valid & ~head_load & ~swap_busy;
    assign rec_data = head_data;
    assign load_valid = head_valid & head_load;
    assign load_data = head_data;
    assign swap_start = swap_pulse;
    assign swap_writeback = swap_wb;
    assign swap_load = swap_ld;
    assign out_ready = (engine == E_WRITE) & space;

    assign drain_done = done_q;
    assign trailer_index = word_count;
    assign used_map = used_q;
    assign cnt_swap = swap_count_q;

endmodule
