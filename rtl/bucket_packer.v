// Bucket packer.
// Records from the crossbar are appended four to a line in the two-port
// 512x32, at {bucket, slot}. Every change of bucket state goes through one
// pipeline: stage 1 holds the operation and reads the bucket's state from the
// flops, stage 2 executes it and stage 3 writes the state back. Full lines are
// read back into a two-line buffer and queued as ring writes, and replay
// chunks queue ring reads. A write passes the queued reads unless its ring is
// so full that it could reuse a line one of them has still to read, and a read
// never passes a write. Reads can wait here for return space, so a chunk is
// issued only while the read queue has room and never stalls the records.
module bucket_packer #(
    parameter BUCKETS = 64
) (
    input         clk,
    input         rst_n,
    input  [1:0]  part_id,

    input         xi_valid,
    output        xi_ready,
    input  [31:0] xi_data,

    input  [10:0] threshold_lines,
    input         scan_enable,

    input         clear_start,
    output        clear_busy,
    input         flush_start,
    output        flush_busy,

    output        due_valid,
    output [6:0]  due_bucket,
    input         due_accept,
    output        early_valid,
    output [6:0]  early_bucket,
    input         early_accept,
    output        queued_any,

    input         job_start,
    input  [6:0]  job_bucket_in,
    input         job_go,
    output        job_busy,
    output        job_held,

    output        ring_valid,
    input         ring_pop,
    output        ring_last,
    output [31:0] ring_data,
    output        ring_reads_queued,

    output        input_idle,
    output        ring_idle,
    output        cnt_replayed,
    output        cnt_held
);

    localparam integer BB = (BUCKETS > 64) ? 7 : 6;
    localparam integer SW = 25;
    localparam integer LAST_INDEX = BUCKETS - 1;
    localparam integer COUNT_INDEX = BUCKETS;
    localparam [7:0] LAST_BUCKET = LAST_INDEX[7:0];
    localparam [7:0] BUCKET_COUNT = COUNT_INDEX[7:0];

    localparam [2:0] OP_RECORD = 3'd0;
    localparam [2:0] OP_FLUSH = 3'd1;
    localparam [2:0] OP_CHUNK = 3'd2;
    localparam [2:0] OP_SCAN = 3'd3;
    localparam [2:0] OP_CLEAR = 3'd4;
    localparam [2:0] OP_SWEEP = 3'd5;

    // Bucket state: {count[11:0], head[10:0], fill[1:0]} per bucket
    reg [SW*BUCKETS-1:0] state_q;
    reg [BUCKETS-1:0]    queued_q;

    // Pipeline
    reg        s1_valid;
    reg [2:0]  s1_op;
    reg [6:0]  s1_bucket;
    reg        s2_valid;
    reg [2:0]  s2_op;
    reg [6:0]  s2_bucket;
    reg [1:0]  s2_fill;
    reg [10:0] s2_head;
    reg [11:0] s2_count;
    reg        s3_write;
    reg [6:0]  s3_bucket;
    reg [SW-1:0] s3_state;
    reg        s3_queue_set;
    reg        s3_queue_clear;

    // Input FIFO, entries retire in order when they execute in stage 2
    reg [31:0] fifo_mem [0:3];
    reg [2:0]  fifo_write;
    reg [2:0]  fifo_issue;
    reg [2:0]  fifo_retire;
    reg        ready_q;

    // Frame scans and replay job
    reg        clear_active;
    reg [7:0]  clear_next;
    reg        flush_active;
    reg [7:0]  flush_next;
    reg [7:0]  flush_retired;
    reg [10:0] threshold_seen;
    reg        sweep_active;
    reg [7:0]  sweep_next;
    reg        job_active;
    reg        job_snapped;
    reg        job_running;
    reg        chunk_pending;
    reg [6:0]  job_bucket;
    reg [11:0] job_left;
    reg [11:0] job_added;

    // Early replay scan
    reg [7:0]  scan_next;
    reg [11:0] best_count;
    reg [6:0]  best_bucket;
    reg        scan_clean;
    reg        early_q;
    reg [6:0]  early_bucket_q;

    // Line read-back and ring queue
    reg [1:0]   reader_left;
    reg [1:0]   reader_word;
    reg [6:0]   reader_bucket;
    reg         reader_slot;
    reg [1:0]   reader_keep;
    reg         tag1_valid;
    reg         tag1_slot;
    reg [1:0]   tag1_word;
    reg         tag1_keep;
    reg         tag2_valid;
    reg         tag2_slot;
    reg [1:0]   tag2_word;
    reg         tag2_keep;
    reg [31:0]  read_q;
    reg [255:0] line_q;
    reg [1:0]   line_ready;
    reg         line_write;
    reg         line_read;
    reg [1:0]   line_used;
    reg [18:0]  write_mem [0:1];
    reg [19:0]  read_mem [0:3];
    reg [2:0]   read_push_ptr;
    reg [2:0]   read_pop_ptr;
    reg [2:0]   reads_ahead [0:1];
    reg [2:0]   word_index;

    reg [6:0]    pick_ptr;
    reg          queued_any_q;
    reg          ring_hold;
    reg          held_q;
    reg          replayed_q;

    // Stage 2 decode
    wire s2_record = s2_valid & (s2_op == OP_RECORD);
    wire s2_flush = s2_valid & (s2_op == OP_FLUSH);
    wire s2_chunk = s2_valid & (s2_op == OP_CHUNK);
    wire s2_scan = s2_valid & (s2_op == OP_SCAN);
    wire s2_clear = s2_valid & (s2_op == OP_CLEAR);
    wire s2_sweep = s2_valid & (s2_op == OP_SWEEP);
    wire s2_complete = (s2_record & (s2_fill == 2'd3)) | (s2_flush & (s2_fill != 2'd0));
    wire line_start;

    wire reader_busy = (reader_left != 2'd0);
    wire line_full = line_used[1];
    wire read_full = ((read_push_ptr - read_pop_ptr) == 3'd4);

    // A line into a full ring is not stalled in place, because the replay
    // that frees it needs this pipeline. The record is dropped here and
    // issued again from the input FIFO.
    wire s2_kill = s2_complete & s2_count[11];
    wire s2_stall = ~s2_kill & s2_complete & (reader_busy | line_full);
    wire s2_go = s2_valid & ~s2_kill & ~s2_stall;

    // Chunk size: at most two lines, never across the ring's wrap. A read of
    // two beats needs only two of the eight return credits, so the next read
    // can follow as soon as part of an earlier one has come back.
    wire        wrap_near = &s2_head[10:1];
    wire [2:0]  wrap_room = wrap_near ? (3'd2 - {2'd0, s2_head[0]}) : 3'd2;
    wire        chunk_short = (job_left < {9'd0, wrap_room});
    wire [2:0]  chunk_lines = job_snapped ? (chunk_short ? job_left[2:0] : wrap_room) : 3'd0;
    wire [11:0] left_after = job_left - {9'd0, chunk_lines};

    wire [10:0] line_tail = s2_head + s2_count[10:0];
    wire [11:0] count_plus = s2_count + 12'd1;
    wire        fill_wrap = (s2_fill == 2'd3);

    reg [1:0]  new_fill;
    reg [10:0] new_head;
    reg [11:0] new_count;

    always @(*) begin
        new_fill = s2_fill;
        new_head = s2_head;
        new_count = s2_count;
        case (s2_op)
            OP_RECORD: begin
                new_fill = s2_fill + 2'd1;
                if (fill_wrap)
                    new_count = count_plus;
            end
            OP_FLUSH: begin
                if (s2_fill != 2'd0) begin
                    new_fill = 2'd0;
                    new_count = count_plus;
                end
            end
            OP_CHUNK: begin
                new_head = s2_head + {8'd0, chunk_lines};
                new_count = s2_count - {9'd0, chunk_lines};
            end
            OP_CLEAR: begin
                new_fill = 2'd0;
                new_head = 11'd0;
                new_count = 12'd0;
            end
            default: begin
            end
        endcase
    end

    wire [SW-1:0] s2_snapshot = {s2_count, s2_head, s2_fill};
    wire [SW-1:0] s2_new = {new_count, new_head, new_fill};
    wire          state_write = s2_go & ~s2_scan & ~s2_sweep;

    // Forwarded state for the op behind. A chunk is never followed closely
    // enough to need it, so the chunk arithmetic stays off this path.
    wire          fill_closed = (s2_fill != 2'd0);
    wire [1:0]    forward_fill = s2_clear ? 2'd0 : (s2_record ? s2_fill + 2'd1 : (s2_flush ? 2'd0 : s2_fill));
    wire          forward_bump = (s2_record & fill_wrap) | (s2_flush & fill_closed);
    wire [11:0]   forward_count = s2_clear ? 12'd0 : (forward_bump ? count_plus : s2_count);
    wire [10:0]   forward_head = s2_clear ? 11'd0 : s2_head;
    wire [SW-1:0] s2_forward = {forward_count, forward_head, forward_fill};
    wire [SW-1:0] s2_result = s2_kill ? s2_snapshot : s2_forward;

    // Queue decision. Lines already claimed by the running replay of this
    // bucket do not count toward its threshold, so the replay does not queue
    // its own bucket again. A record that closes a line compares the count
    // with it, and a threshold sweep compares the count as it stands.
    wire        s2_job_bucket = job_active & job_snapped & (s2_bucket == job_bucket);
    wire [11:0] added_plus = job_added + 12'd1;
    wire [11:0] lines_waiting = s2_job_bucket ? added_plus : count_plus;
    wire        lines_before = s2_job_bucket ? (job_added != 12'd0) : (s2_count != 12'd0);
    wire [11:0] lines_held = s2_job_bucket ? job_added : s2_count;
    wire        queue_set = s2_go & ((s2_record & fill_wrap & (lines_waiting >= {1'b0, threshold_lines})) | (s2_flush & (fill_closed | lines_before)) | (s2_sweep & (lines_held >= {1'b0, threshold_lines})));
    wire        queue_clear = s2_go & ((s2_chunk & ~job_snapped) | s2_clear);

    // Stage 1 to stage 2
    wire s2_free = ~s2_valid | s2_go | s2_kill;
    wire s1_rec_class = (s1_op == OP_RECORD) | (s1_op == OP_FLUSH);
    wire s1_drop = s1_valid & s2_kill & s1_rec_class;
    wire s1_advance = s1_valid & s2_free & ~s1_drop;
    wire s1_load = ~s1_valid | s1_advance | s1_drop;

    wire [BB-1:0] s1_index = s1_bucket[BB-1:0];
    wire [SW-1:0] s1_state = state_q[SW*s1_index +: SW];
    wire          s1_forward = s2_valid & (s2_bucket == s1_bucket);
    wire          s1_written = s3_write & (s3_bucket == s1_bucket);
    wire [SW-1:0] s1_stored = s1_written ? s3_state : s1_state;
    wire [SW-1:0] s1_snapshot = s1_forward ? s2_result : s1_stored;

    // Issue into stage 1: clear, replay chunk, record or flush, scan
    wire        fifo_pending = (fifo_issue != fifo_write);
    wire [6:0]  fifo_next_bucket = fifo_mem[fifo_issue[1:0]][30:24];
    wire [31:0] fifo_head = fifo_mem[fifo_retire[1:0]];
    wire        rec_allowed = ~clear_active & ~s2_kill;

    // Nothing is issued behind a chunk until it has left stage 2
    wire chunk_ahead = (s1_valid & (s1_op == OP_CHUNK)) | (s2_valid & (s2_op == OP_CHUNK));
    wire issue_clear = clear_active & (clear_next != BUCKET_COUNT);
    wire issue_chunk = ~issue_clear & job_active & ~chunk_pending & (~job_snapped | (job_running & ~read_full));
    wire issue_record = ~issue_clear & ~issue_chunk & rec_allowed & fifo_pending;
    wire issue_flush = ~issue_clear & ~issue_chunk & rec_allowed & ~fifo_pending & flush_active & (flush_next != BUCKET_COUNT);
    wire issue_sweep = ~issue_clear & ~issue_chunk & ~issue_record & ~issue_flush & sweep_active;
    wire scan_allowed = scan_enable & ~clear_active & ~flush_active & ~early_q;
    wire issue_scan = ~issue_clear & ~issue_chunk & ~issue_record & ~issue_flush & ~issue_sweep & scan_allowed;
    wire issue_any = ~chunk_ahead & (issue_clear | issue_chunk | issue_record | issue_flush | issue_sweep | issue_scan);

    reg [2:0] issue_op;
    reg [6:0] issue_bucket;

    always @(*) begin
        issue_op = OP_SCAN;
        issue_bucket = scan_next[6:0];
        if (issue_clear) begin
            issue_op = OP_CLEAR;
            issue_bucket = clear_next[6:0];
        end else if (issue_chunk) begin
            issue_op = OP_CHUNK;
            issue_bucket = job_bucket;
        end else if (issue_record) begin
            issue_op = OP_RECORD;
            issue_bucket = fifo_next_bucket;
        end else if (issue_flush) begin
            issue_op = OP_FLUSH;
            issue_bucket = flush_next[6:0];
        end else if (issue_sweep) begin
            issue_op = OP_SWEEP;
            issue_bucket = sweep_next[6:0];
        end
    end

    wire issue = s1_load & issue_any;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s1_op <= OP_SCAN;
            s1_bucket <= 7'd0;
        end else if (s1_load) begin
            s1_valid <= issue_any;
            s1_op <= issue_op;
            s1_bucket <= issue_bucket;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
            s2_op <= OP_SCAN;
            s2_bucket <= 7'd0;
            s2_fill <= 2'd0;
            s2_head <= 11'd0;
            s2_count <= 12'd0;
        end else if (s2_free) begin
            s2_valid <= s1_advance;
            s2_op <= s1_op;
            s2_bucket <= s1_bucket;
            s2_count <= s1_snapshot[24:13];
            s2_head <= s1_snapshot[12:2];
            s2_fill <= s1_snapshot[1:0];
        end
    end

    // Stage 3: state and queued bit written back one cycle after stage 2
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_write <= 1'b0;
            s3_bucket <= 7'd0;
            s3_state <= {SW{1'b0}};
            s3_queue_set <= 1'b0;
            s3_queue_clear <= 1'b0;
        end else begin
            s3_write <= state_write;
            s3_queue_set <= queue_set;
            s3_queue_clear <= queue_clear;
            if (s2_go) begin
                s3_bucket <= s2_bucket;
                s3_state <= s2_new;
            end
        end
    end

    integer state_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= {SW*BUCKETS{1'b0}};
        end else begin
            for (state_index = 0; state_index < BUCKETS; state_index = state_index + 1) begin
                if (s3_write && s3_bucket == state_index[6:0])
                    state_q[SW*state_index +: SW] <= s3_state;
            end
        end
    end

    integer queue_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queued_q <= {BUCKETS{1'b0}};
        end else begin
            for (queue_index = 0; queue_index < BUCKETS; queue_index = queue_index + 1) begin
                if (s3_queue_set && s3_bucket == queue_index[6:0])
                    queued_q[queue_index] <= 1'b1;
                else if (s3_queue_clear && s3_bucket == queue_index[6:0])
                    queued_q[queue_index] <= 1'b0;
            end
        end
    end

    // Input FIFO
    wire       fifo_push = xi_valid & ready_q;
    wire       fifo_pop = s2_go & s2_record;
    wire [2:0] write_next = fifo_write + {2'd0, fifo_push};
    wire [2:0] retire_next = fifo_retire + {2'd0, fifo_pop};
    wire [2:0] occupancy = write_next - retire_next;

    always @(posedge clk) begin
        if (fifo_push)
            fifo_mem[fifo_write[1:0]] <= xi_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_write <= 3'd0;
            fifo_issue <= 3'd0;
            fifo_retire <= 3'd0;
            ready_q <= 1'b0;
        end else begin
            fifo_write <= write_next;
            fifo_retire <= retire_next;
            ready_q <= (occupancy != 3'd4);
            if (s2_kill)
                fifo_issue <= fifo_retire;
            else if (issue & issue_record)
                fifo_issue <= fifo_issue + 3'd1;
        end
    end

    // Clear and drain flush scans
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_active <= 1'b0;
            clear_next <= 8'd0;
        end else if (clear_start) begin
            clear_active <= 1'b1;
            clear_next <= 8'd0;
        end else begin
            if (issue & issue_clear)
                clear_next <= clear_next + 8'd1;
            if (clear_active & (clear_next == BUCKET_COUNT) & ~(s1_valid & (s1_op == OP_CLEAR)) & ~s2_clear)
                clear_active <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flush_active <= 1'b0;
            flush_next <= 8'd0;
            flush_retired <= 8'd0;
        end else if (flush_start) begin
            flush_active <= 1'b1;
            flush_next <= 8'd0;
            flush_retired <= 8'd0;
        end else begin
            if (s2_kill)
                flush_next <= flush_retired;
            else if (issue & issue_flush)
                flush_next <= flush_next + 8'd1;
            if (s2_go & s2_flush)
                flush_retired <= flush_retired + 8'd1;
            if (flush_active & (flush_retired == BUCKET_COUNT))
                flush_active <= 1'b0;
        end
    end

    // Threshold sweep: a new threshold is compared with every bucket's line
    // count in free issue slots, so that a bucket already at or above it is
    // queued without waiting for its next line. Records go first.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            threshold_seen <= 11'd0;
            sweep_active <= 1'b0;
            sweep_next <= 8'd0;
        end else begin
            threshold_seen <= threshold_lines;
            if (threshold_lines != threshold_seen) begin
                sweep_active <= 1'b1;
                sweep_next <= 8'd0;
            end else if (issue & issue_sweep) begin
                sweep_next <= sweep_next + 8'd1;
                if (sweep_next == LAST_BUCKET)
                    sweep_active <= 1'b0;
            end
        end
    end

    // Replay job: the first chunk takes the line count and clears the queued
    // bit, later chunks read lines only after the owner has said go
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_active <= 1'b0;
            job_snapped <= 1'b0;
            job_running <= 1'b0;
            chunk_pending <= 1'b0;
            job_bucket <= 7'd0;
            job_left <= 12'd0;
            job_added <= 12'd0;
            replayed_q <= 1'b0;
        end else begin
            replayed_q <= 1'b0;
            if (clear_start) begin
                job_active <= 1'b0;
                job_snapped <= 1'b0;
                job_running <= 1'b0;
                chunk_pending <= 1'b0;
            end else if (job_start & ~job_active) begin
                job_active <= 1'b1;
                job_snapped <= 1'b0;
                job_running <= 1'b0;
                job_bucket <= job_bucket_in;
            end else begin
                if (job_go & job_snapped)
                    job_running <= 1'b1;
                if (issue & issue_chunk)
                    chunk_pending <= 1'b1;
                if (line_start & s2_job_bucket)
                    job_added <= added_plus;
                if (s2_go & s2_chunk) begin
                    chunk_pending <= 1'b0;
                    if (!job_snapped) begin
                        job_snapped <= 1'b1;
                        job_left <= s2_count;
                        job_added <= 12'd0;
                        replayed_q <= (s2_count != 12'd0);
                        if (s2_count == 12'd0)
                            job_active <= 1'b0;
                    end else begin
                        job_left <= left_after;
                        if (left_after == 12'd0) begin
                            job_active <= 1'b0;
                            job_running <= 1'b0;
                        end
                    end
                end
            end
        end
    end

    // Early replay candidate: one pass over all buckets in idle slots. A
    // change of any bucket's line count drops the candidate and spoils the
    // pass in progress, so a candidate that is held is still the fullest
    // bucket when it is taken.
    wire scan_better = (s2_count > best_count);
    wire count_change = line_start | (s2_go & s2_chunk & (chunk_lines != 3'd0));
    wire scan_first = s2_scan & ~clear_active & (s2_bucket == 7'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_next <= 8'd0;
            best_count <= 12'd0;
            best_bucket <= 7'd0;
            scan_clean <= 1'b0;
            early_q <= 1'b0;
            early_bucket_q <= 7'd0;
        end else if (clear_start) begin
            scan_next <= 8'd0;
            best_count <= 12'd0;
            scan_clean <= 1'b0;
            early_q <= 1'b0;
        end else begin
            if (issue & issue_scan)
                scan_next <= (scan_next == LAST_BUCKET) ? 8'd0 : scan_next + 8'd1;
            if (count_change)
                scan_clean <= 1'b0;
            else if (scan_first)
                scan_clean <= 1'b1;
            if (early_accept | count_change)
                early_q <= 1'b0;
            if (s2_scan & ~clear_active) begin
                if ({1'b0, s2_bucket} == LAST_BUCKET) begin
                    early_q <= scan_clean & (scan_better | (best_count != 12'd0));
                    early_bucket_q <= scan_better ? s2_bucket : best_bucket;
                    best_count <= 12'd0;
                end else if (scan_better) begin
                    best_count <= s2_count;
                    best_bucket <= s2_bucket;
                end
            end
        end
    end

    // Due bucket: round-robin walk over the queued bits
    wire pick_hit = queued_q[pick_ptr[BB-1:0]];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pick_ptr <= 7'd0;
            queued_any_q <= 1'b0;
        end else begin
            queued_any_q <= |queued_q;
            if (!pick_hit || due_accept)
                pick_ptr <= ({1'b0, pick_ptr} == LAST_BUCKET) ? 7'd0 : pick_ptr + 7'd1;
        end
    end

    // Line read-back: slot 0 is read in the cycle that closes the line and
    // slots 1 and 2 in the two cycles after, each ahead of any new write to it
    assign line_start = s2_go & s2_complete;
    wire read_en = line_start | reader_busy;
    wire [8:0] read_addr = line_start ? {s2_bucket, 2'd0} : {reader_bucket, reader_word};
    wire [1:0] start_keep = s2_record ? 2'd3 : s2_fill;
    wire [31:0] read_data;
    wire write_en = s2_go & s2_record & ~fill_wrap;

    sram_2p_512x32 u_lines (
        .clk        (clk),
        .write_en   (write_en),
        .write_addr ({s2_bucket, s2_fill}),
        .wdata      (fifo_head),
        .read_en    (read_en),
        .read_addr  (read_addr),
        .rdata      (read_data)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reader_left <= 2'd0;
            reader_word <= 2'd0;
            reader_bucket <= 7'd0;
            reader_slot <= 1'b0;
            reader_keep <= 2'd0;
            tag1_valid <= 1'b0;
            tag1_slot <= 1'b0;
            tag1_word <= 2'd0;
            tag1_keep <= 1'b0;
            tag2_valid <= 1'b0;
            tag2_slot <= 1'b0;
            tag2_word <= 2'd0;
            tag2_keep <= 1'b0;
        end else begin
            if (line_start) begin
                reader_left <= 2'd2;
                reader_word <= 2'd1;
                reader_bucket <= s2_bucket;
                reader_slot <= line_write;
                reader_keep <= start_keep;
            end else if (reader_busy) begin
                reader_left <= reader_left - 2'd1;
                reader_word <= reader_word + 2'd1;
            end
            tag1_valid <= read_en;
            tag1_slot <= line_start ? line_write : reader_slot;
            tag1_word <= line_start ? 2'd0 : reader_word;
            tag1_keep <= line_start ? (start_keep != 2'd0) : (reader_word < reader_keep);
            tag2_valid <= tag1_valid;
            tag2_slot <= tag1_slot;
            tag2_word <= tag1_word;
            tag2_keep <= tag1_keep;
        end
    end

    // Read data registered at the macro pins
    always @(posedge clk) begin
        if (tag1_valid)
            read_q <= read_data;
    end

    integer slot_index;
    integer word_slot;

    always @(posedge clk) begin
        for (slot_index = 0; slot_index < 2; slot_index = slot_index + 1) begin
            if (line_start && line_write == slot_index[0])
                line_q[128*slot_index+96 +: 32] <= s2_record ? fifo_head : 32'd0;
        end
        for (word_slot = 0; word_slot < 8; word_slot = word_slot + 1) begin
            if (tag2_valid && {tag2_slot, tag2_word} == word_slot[2:0])
                line_q[32*word_slot +: 32] <= tag2_keep ? read_q : 32'd0;
        end
    end

    // Ring queues: writes {passes reads, bucket, line} in line-buffer order,
    // reads {beats - 1, bucket, line}
    wire        read_any = (read_push_ptr != read_pop_ptr);
    wire        write_any = (line_used != 2'd0);
    wire [18:0] write_head = write_mem[line_read];
    wire [19:0] read_head = read_mem[read_pop_ptr[1:0]];
    wire        write_passes = ~(s2_count[11] | (&s2_count[10:4]));
    wire        chunk_push = s2_go & s2_chunk & (chunk_lines != 3'd0);
    wire [2:0]  read_count = read_push_ptr - read_pop_ptr;
    wire        write_oldest = write_any & (reads_ahead[line_read] == 3'd0);
    wire        write_ready = write_any & line_ready[line_read];
    wire        write_mid = (word_index != 3'd0);
    wire        pick_write = write_mid | (write_ready & (write_head[18] | write_oldest));
    wire        read_open = read_any & ~write_oldest;
    wire        entry_done = ring_pop & ring_last;
    wire        line_done = entry_done & pick_write;
    wire        read_done = entry_done & ~pick_write;

    always @(posedge clk) begin
        if (line_start)
            write_mem[line_write] <= {write_passes, s2_bucket, line_tail};
    end

    always @(posedge clk) begin
        if (chunk_push)
            read_mem[read_push_ptr[1:0]] <= {chunk_lines[1:0] - 2'd1, s2_bucket, s2_head};
    end

    integer ready_index;
    integer ahead_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_push_ptr <= 3'd0;
            read_pop_ptr <= 3'd0;
            word_index <= 3'd0;
            line_write <= 1'b0;
            line_read <= 1'b0;
            line_used <= 2'd0;
            line_ready <= 2'd0;
            reads_ahead[0] <= 3'd0;
            reads_ahead[1] <= 3'd0;
        end else begin
            if (chunk_push)
                read_push_ptr <= read_push_ptr + 3'd1;
            if (read_done)
                read_pop_ptr <= read_pop_ptr + 3'd1;
            if (entry_done)
                word_index <= 3'd0;
            else if (ring_pop)
                word_index <= word_index + 3'd1;
            if (line_start)
                line_write <= ~line_write;
            if (line_done)
                line_read <= ~line_read;
            line_used <= line_used + {1'b0, line_start} - {1'b0, line_done};
            for (ahead_index = 0; ahead_index < 2; ahead_index = ahead_index + 1) begin
                if (line_start && line_write == ahead_index[0])
                    reads_ahead[ahead_index] <= read_count - {2'd0, read_done};
                else if (read_done && reads_ahead[ahead_index] != 3'd0)
                    reads_ahead[ahead_index] <= reads_ahead[ahead_index] - 3'd1;
            end
            for (ready_index = 0; ready_index < 2; ready_index = ready_index + 1) begin
                if (tag2_valid && tag2_word == 2'd2 && tag2_slot == ready_index[0])
                    line_ready[ready_index] <= 1'b1;
                else if (line_done && line_read == ready_index[0])
                    line_ready[ready_index] <= 1'b0;
            end
        end
    end

    wire [1:0]  data_word = word_index[1:0] - 2'd1;
    wire [31:0] line_word = line_q[{line_read, data_word, 5'd0} +: 32];
    wire [31:0] write_header = {1'b1, 2'd0, 5'd0, 4'h0, part_id, write_head[17:0]};
    wire [31:0] read_header = {1'b0, read_head[19:18], 5'd0, 4'h0, part_id, read_head[17:0]};

    assign ring_valid = pick_write | read_open;
    assign ring_last = ~pick_write | (word_index == 3'd4);
    assign ring_data = write_mid ? line_word : (pick_write ? write_header : read_header);
    assign ring_reads_queued = read_any;

    // Status and counter pulses
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_hold <= 1'b0;
            held_q <= 1'b0;
        end else begin
            if (s2_kill & s2_record)
                ring_hold <= 1'b1;
            else if (fifo_pop | clear_start)
                ring_hold <= 1'b0;
            held_q <= ring_hold & xi_valid & ~ready_q;
        end
    end

    assign xi_ready = ready_q;
    assign clear_busy = clear_active;
    assign flush_busy = flush_active;
    assign due_valid = pick_hit;
    assign due_bucket = pick_ptr;
    assign early_valid = early_q;
    assign early_bucket = early_bucket_q;
    assign queued_any = queued_any_q;
    assign job_busy = job_active;
    assign job_held = job_active & job_snapped & ~job_running;
    assign input_idle = (fifo_write == fifo_retire);
    assign ring_idle = ~read_any & ~write_any;
    assign cnt_replayed = replayed_q;
    assign cnt_held = held_q;

endmodule
