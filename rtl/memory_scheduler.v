// Memory scheduler for the one 128-bit controller port.
//
// Each partition's mo_ stream is parsed into one-beat commands in stream
// order: write words are packed four to a beat, and a read header becomes one
// read command per beat. A partition's head command competes with the other
// partitions and with the top trailer in round-robin order. The partitions
// reserve their own return space, so a read head is always eligible and never
// holds up the stream behind it. Read beats come back in command order, a tag
// FIFO names their owner, and each return buffer is unpacked onto mi_ a word
// per cycle. There is no read back-pressure on the controller.
//
// The grant is a register. It is computed one cycle ahead from the requesters'
// next state, so the command mux and the tag counters start from flops and the
// arbiter's priority logic has a cycle of its own.
module memory_scheduler #(
    parameter RETURN_BEATS = 8
) (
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

    // RETURN_BEATS must match the partitions' own credit count
    localparam integer SLOT = $clog2(RETURN_BEATS);
    localparam integer TAGS = 4 * RETURN_BEATS;
    localparam integer TAG = $clog2(TAGS);
    localparam [SLOT-1:0] LAST_SLOT = RETURN_BEATS - 1;
    localparam [TAG-1:0] LAST_TAG = TAGS - 1;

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

            // Request parser. A read header is handed to the read counter at
            // once, so the words of a write behind it are packed while its
            // beats wait for the port. The write's beat still follows the
            // last read beat into the head, which keeps the stream's order.
            reg        writing;
            reg [1:0]  write_left;
            reg [1:0]  word_index;
            reg [23:0] write_addr;
            reg [31:0] word0;
            reg [31:0] word1;
            reg [31:0] word2;
            reg        reading;
            reg [1:0]  read_left;
            reg [23:0] read_addr;

            reg         head_valid;
            reg         head_write;
            reg [23:0]  head_addr;
            reg [127:0] head_data;

            // head command, reloaded in the cycle of its grant
            wire head_free = ~head_valid | grant[p];
            wire last_word = writing & (word_index == 2'd3);
            wire load_read = reading & head_free;
            wire load_write = main_valid & last_word & head_free & ~reading;
            wire load_beat = load_read | load_write;
            wire store_word = main_valid & writing & ~last_word;
            wire start_write = main_valid & ~writing & main_header & main_data[31];
            wire start_read = main_valid & ~writing & main_header & ~main_data[31] & ~reading;
            // A data word outside a request has no header to place it, so it is
            // taken and dropped rather than left to block the stream.
            wire stray_word = main_valid & ~writing & ~main_header;

            assign pop = start_write | start_read | store_word | load_write | stray_word;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    writing <= 1'b0;
                    write_left <= 2'd0;
                    word_index <= 2'd0;
                    write_addr <= 24'd0;
                end else if (start_write) begin
                    writing <= 1'b1;
                    write_left <= main_data[30:29];
                    word_index <= 2'd0;
                    write_addr <= main_data[23:0];
                end else if (load_write) begin
                    writing <= (write_left != 2'd0);
                    write_left <= write_left - 2'd1;
                    word_index <= 2'd0;
                    write_addr <= write_addr + 24'd1;
                end else if (store_word) begin
                    word_index <= word_index + 2'd1;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    reading <= 1'b0;
                    read_left <= 2'd0;
                    read_addr <= 24'd0;
                end else if (start_read) begin
                    reading <= 1'b1;
                    read_left <= main_data[30:29];
                    read_addr <= main_data[23:0];
                end else if (load_read) begin
                    reading <= (read_left != 2'd0);
                    read_left <= read_left - 2'd1;
                    read_addr <= read_addr + 24'd1;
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

            wire head_valid_next = load_beat | (head_valid & ~grant[p]);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    head_valid <= 1'b0;
                else
                    head_valid <= head_valid_next;
            end

            always @(posedge clk) begin
                if (load_beat) begin
                    head_write <= load_write;
                    head_addr <= load_write ? write_addr : read_addr;
                end
                if (load_write)
                    head_data <= {main_data, word2, word1, word0};
            end

            assign request_write[p] = head_write;
            assign request_addr[24*p +: 24] = head_addr;
            assign request_data[128*p +: 128] = head_data;
            assign eligible_next[p] = head_valid_next;

            // return buffer
            reg [127:0]    beats [0:RETURN_BEATS-1];
            reg [SLOT-1:0] write_ptr;
            reg [SLOT-1:0] read_ptr;
            reg [SLOT:0]   filled;
            reg [1:0]      out_word;
            reg            out_valid;
            reg [31:0]     out_data;

            wire arrive = return_accept & (return_owner == p);
            wire out_free = ~out_valid | mi_ready[p];
            wire held = (filled != {(SLOT+1){1'b0}});
            wire send = out_free & held;
            wire beat_freed = send & (out_word == 2'd3);
            wire [127:0] read_beat = beats[read_ptr];

            always @(posedge clk) begin
                if (arrive)
                    beats[write_ptr] <= return_data;
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    write_ptr <= {SLOT{1'b0}};
                    read_ptr <= {SLOT{1'b0}};
                    filled <= {(SLOT+1){1'b0}};
                    out_word <= 2'd0;
                    out_valid <= 1'b0;
                end else begin
                    if (arrive)
                        write_ptr <= (write_ptr == LAST_SLOT) ? {SLOT{1'b0}} : write_ptr + 1'b1;
                    if (beat_freed)
                        read_ptr <= (read_ptr == LAST_SLOT) ? {SLOT{1'b0}} : read_ptr + 1'b1;
                    if (send)
                        out_word <= out_word + 2'd1;
                    if (arrive & ~beat_freed)
                        filled <= filled + 1'b1;
                    else if (beat_freed & ~arrive)
                        filled <= filled - 1'b1;
                    if (out_free)
                        out_valid <= held;
                end
            end

            always @(posedge clk) begin
                if (send)
                    out_data <= read_beat[32*out_word +: 32];
            end

            // Return space is reserved by the partition
            always @(posedge clk) begin
                if (rst_n) begin
                    assert (!(arrive && !beat_freed && filled == RETURN_BEATS));
                end
            end

            assign mo_ready[p] = ready_q;
            assign mi_valid[p] = out_valid;
            assign mi_data[32*p +: 32] = out_data;
            assign partition_busy[p] = main_valid | spare_valid | writing | reading | head_valid | held | out_valid;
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

    // owner tags of outstanding read beats
    reg [1:0]     tags [0:TAGS-1];
    reg [TAG-1:0] tag_write_ptr;
    reg [TAG-1:0] tag_read_ptr;
    reg [TAG:0]   tag_count;

    wire tags_held = (tag_count != {(TAG+1){1'b0}});

    assign return_owner = tags[tag_read_ptr];
    assign return_accept = return_valid & tags_held;

    always @(posedge clk) begin
        if (pick_read)
            tags[tag_write_ptr] <= pick_owner;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_write_ptr <= {TAG{1'b0}};
            tag_read_ptr <= {TAG{1'b0}};
            tag_count <= {(TAG+1){1'b0}};
        end else begin
            if (pick_read)
                tag_write_ptr <= (tag_write_ptr == LAST_TAG) ? {TAG{1'b0}} : tag_write_ptr + 1'b1;
            if (return_accept)
                tag_read_ptr <= (tag_read_ptr == LAST_TAG) ? {TAG{1'b0}} : tag_read_ptr + 1'b1;
            if (pick_read & ~return_accept)
                tag_count <= tag_count + 1'b1;
            else if (return_accept & ~pick_read)
                tag_count <= tag_count - 1'b1;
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
            empty_q <= ~(|partition_busy) & ~trailer_valid & ~cmd_valid & ~spare_valid & ~return_valid & ~tags_held;
    end

    assign empty = empty_q;

endmodule
