// The resident tile is held twice (copies A and B, two 256x64 banks each), and
// a 512-bit live table says which copy holds the current value of each word.
// Each cycle reads at most one word from its live copy and writes one whole
// word into the other copy, so replay takes a record every cycle and commits it
// four edges later, with the three records ahead of it forwarded into the add.
// A swap streams the old tile out in word order and writes each new word
// (loaded or zero) behind it. The live-table update of a write lands one cycle
// late from a pending register, and lookups forward from it.
module tile_accumulator (
    input         clk,
    input         rst_n,
    input         rec_valid,
    output        rec_ready,
    input  [31:0] rec_data,
    input         load_valid,
    output        load_ready,
    input  [31:0] load_data,
    input         swap_start,
    input         swap_writeback,
    input         swap_load,
    output        swap_busy,
    output        out_valid,
    input         out_ready,
    output [31:0] out_data,
    output        acc_commit,
    output        cnt_binned,
    output        cnt_saturated,
    output        idle
);

    integer k;

    // Pipeline registers
    reg         port_valid;
    reg  [8:0]  port_word;
    reg  [1:0]  port_lane;
    reg         fetch_valid;
    reg  [8:0]  fetch_word;
    reg  [1:0]  fetch_lane;
    reg         pin_valid;
    reg  [8:0]  pin_word;
    reg  [1:0]  pin_lane;
    reg  [3:0]  data_select;
    reg         match_sum;
    reg         match_prior;
    reg         match_older;
    reg         sum_valid;
    reg  [8:0]  sum_word;
    reg  [63:0] sum_value;
    reg         sum_saturated;
    reg         prior_valid;
    reg  [8:0]  prior_word;
    reg  [63:0] prior_value;
    reg  [63:0] older_value;

    // Buffer state
    wire [511:0] live;
    reg          pending_valid;
    reg  [8:0]   pending_word;
    reg          pending_copy;
    reg  [3:0]   read_hold;
    reg  [255:0] pin_data;

    // Swap state
    reg         swap_pending;
    reg         swap_running;
    reg         mode_writeback;
    reg         mode_load;
    reg  [9:0]  read_count;
    reg  [1:0]  held;
    reg         read_late;
    reg  [1:0]  bank_copy;
    reg  [9:0]  out_word;
    reg         out_half;
    reg  [9:0]  fill_count;
    reg         load_half;
    reg         fill_valid;

    wire pipe_empty = ~(port_valid | fetch_valid | pin_valid | sum_valid);
    wire swap_begin = swap_pending & pipe_empty;

    // Handshakes
    assign rec_ready = ~(swap_pending | swap_running);
    assign swap_busy = swap_start | swap_pending | swap_running;
    assign idle = ~(swap_pending | swap_running) & pipe_empty;

    wire rec_take = rec_valid & rec_ready;

    // Swap read and write streams
    wire swap_read = swap_running & mode_writeback & ~read_count[9] & ~held[1];
    wire fill_open = swap_running & ~fill_count[9] & (~mode_writeback | (fill_count != read_count));
    wire fill_zero = fill_open & ~mode_load;

    assign load_ready = fill_open & mode_load;

    wire load_take = load_valid & load_ready;
    wire fill_produce = fill_zero | (load_take & load_half);

    assign out_valid = swap_running & (held[1] | (held[0] & ~read_late));

    wire out_take = out_valid & out_ready;
    wire word_done = out_take & out_half;
    wire swap_done = fill_count[9] & ~fill_valid & (~mode_writeback | out_word[9]);

    wire [9:0] read_count_next = swap_begin ? 10'd0 : read_count + {9'd0, swap_read};

    // Access of this cycle. Replay and swap never overlap, so the port
    // register carries the swap's read word and the result register the
    // fill word and data, and the macro pins see no mode mux.
    wire access_read = port_valid | swap_read;
    wire access_write = sum_valid | fill_valid;

    // Live-table lookups, with the pending update forwarded
    wire read_pending = pending_valid & (pending_word == port_word);
    wire write_pending = pending_valid & (pending_word == sum_word);
    wire read_copy = read_pending ? pending_copy : live[port_word];
    wire write_live = write_pending ? pending_copy : live[sum_word];

    // With no read in the cycle, the write goes opposite the word's live copy
    wire write_copy = access_read ? ~read_copy : ~write_live;

    // Banks: index bit 1 is the copy, bit 0 the bank
    wire [3:0]   bank_read;
    wire [3:0]   bank_write;
    wire [255:0] bank_rdata;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : bank
            localparam [1:0] INDEX = i;

            wire       copy_read = access_read & (read_copy == INDEX[1]);
            wire [7:0] addr = copy_read ? port_word[8:1] : sum_word[8:1];

            assign bank_read[i] = copy_read & (port_word[0] == INDEX[0]);
            assign bank_write[i] = access_write & (write_copy == INDEX[1]) & (sum_word[0] == INDEX[0]);

            sram_1p_256x64 u_sram (
                .clk      (clk),
                .rst_n    (rst_n),
                .read_en  (bank_read[i]),
                .write_en (bank_write[i]),
                .addr     (addr),
                .wdata    (sum_value),
                .rdata    (bank_rdata[64 * i +: 64])
            );
        end
    endgenerate

    // Pending update, for the forward
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid <= 1'b0;
        end else begin
            pending_valid <= access_write;
        end
    end

    always @(posedge clk) begin
        pending_word <= sum_word;
        pending_copy <= write_copy;
    end

    // Live table in 64-bit slices. Each slice holds its own copy of the
    // pending update, so no flop drives the whole table.
    generate
        for (i = 0; i < 8; i = i + 1) begin : slice
            localparam [2:0] INDEX = i;

            wire       hit = access_write & (sum_word[8:6] == INDEX);
            reg        update;
            reg  [5:0] word;
            reg        copy;
            reg [63:0] bits;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    update <= 1'b0;
                end else begin
                    update <= hit;
                end
            end

            always @(posedge clk) begin
                if (hit) begin
                    word <= sum_word[5:0];
                    copy <= write_copy;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    bits <= 64'd0;
                end else if (update) begin
                    bits[word] <= copy;
                end
            end

            assign live[64 * i +: 64] = bits;
        end
    endgenerate

    // Read data registered at the macro pins
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_hold <= 4'd0;
        end else begin
            read_hold <= bank_read;
        end
    end

    generate
        for (i = 0; i < 4; i = i + 1) begin : pin
            always @(posedge clk) begin
                if (read_hold[i]) begin
                    pin_data[64 * i +: 64] <= bank_rdata[64 * i +: 64];
                end
            end
        end
    endgenerate

    // Pin register select, registered from next-state values. In replay it
    // follows the banks read a cycle earlier, in a swap the bank of the word
    // going out. A select decoded from swap_running here was the partition's
    // worst path, because the flag's fanout to 256 data gates came first.
    wire       swap_running_next = swap_start ? swap_running : (swap_begin | (swap_running & ~swap_done));
    wire [9:0] out_word_next = swap_begin ? 10'd0 : out_word + {9'd0, word_done};
    reg  [1:0] bank_copy_next;

    always @* begin
        bank_copy_next = bank_copy;
        if (~swap_begin & swap_read) begin
            bank_copy_next[read_count[0]] = read_copy;
        end
    end

    wire [1:0] head_bank_next = {bank_copy_next[out_word_next[0]], out_word_next[0]};
    wire [3:0] head_select_next = 4'd1 << head_bank_next;

    reg [63:0] selected;

    always @* begin
        selected = 64'd0;
        for (k = 0; k < 4; k = k + 1) begin
            selected = selected | ({64{data_select[k]}} & pin_data[64 * k +: 64]);
        end
    end

    // Forward and add
    wire [63:0] from_older = match_older ? older_value : selected;
    wire [63:0] from_prior = match_prior ? prior_value : from_older;
    wire [63:0] base = match_sum ? sum_value : from_prior;

    // Every lane adds in parallel and the record's lane picks its sum, so
    // no lane mux stands ahead of the adder. Each lane is one mux, because
    // a variable part-select here is written by Yosys as a shift with a
    // negative offset, which Verilator reads as no shift at all.
    wire [63:0] sum_next;
    wire [3:0]  lane_full;

    generate
        for (i = 0; i < 4; i = i + 1) begin : lane
            localparam [1:0] INDEX = i;

            wire [15:0] count = base[16 * i +: 16];
            wire [15:0] bumped = lane_full[i] ? count : count + 16'd1;

            assign lane_full[i] = &count;
            assign sum_next[16 * i +: 16] = (pin_lane == INDEX) ? bumped : count;
        end
    endgenerate

    wire full = lane_full[pin_lane];

    // Replay pipeline control
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            fetch_valid <= 1'b0;
            pin_valid <= 1'b0;
            sum_valid <= 1'b0;
            prior_valid <= 1'b0;
            data_select <= 4'd0;
            match_sum <= 1'b0;
            match_prior <= 1'b0;
            match_older <= 1'b0;
            sum_saturated <= 1'b0;
        end else begin
            port_valid <= rec_take & rec_data[31];
            fetch_valid <= port_valid;
            pin_valid <= fetch_valid;
            sum_valid <= pin_valid;
            prior_valid <= sum_valid;
            data_select <= swap_running_next ? head_select_next : read_hold;
            match_sum <= pin_valid & (pin_word == fetch_word);
            match_prior <= sum_valid & (sum_word == fetch_word);
            match_older <= prior_valid & (prior_word == fetch_word);
            sum_saturated <= pin_valid & full;
        end
    end

    // Replay pipeline data
    always @(posedge clk) begin
        if (swap_pending | swap_running) begin
            port_word <= read_count_next[8:0];
        end else begin
            port_word <= rec_data[23:15];
        end
        port_lane <= rec_data[14:13];
        fetch_word <= port_word;
        fetch_lane <= port_lane;
        pin_word <= fetch_word;
        pin_lane <= fetch_lane;
        prior_word <= sum_word;
        prior_value <= sum_value;
        older_value <= prior_value;
    end

    // Swap sequencing
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            swap_pending <= 1'b0;
            swap_running <= 1'b0;
            mode_writeback <= 1'b0;
            mode_load <= 1'b0;
        end else if (swap_start) begin
            swap_pending <= 1'b1;
            mode_writeback <= swap_writeback;
            mode_load <= swap_load;
        end else if (swap_begin) begin
            swap_pending <= 1'b0;
            swap_running <= 1'b1;
        end else if (swap_running & swap_done) begin
            swap_running <= 1'b0;
        end
    end

    // Old tile out
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_count <= 10'd0;
            held <= 2'd0;
            read_late <= 1'b0;
            bank_copy <= 2'd0;
            out_word <= 10'd0;
            out_half <= 1'b0;
        end else if (swap_begin) begin
            read_count <= 10'd0;
            held <= 2'd0;
            read_late <= 1'b0;
            out_word <= 10'd0;
            out_half <= 1'b0;
        end else begin
            read_count <= read_count_next;
            held <= held + {1'b0, swap_read} - {1'b0, word_done};
            read_late <= swap_read;
            out_word <= out_word + {9'd0, word_done};
            out_half <= out_half ^ out_take;
            if (swap_read) begin
                bank_copy[read_count[0]] <= read_copy;
            end
        end
    end

    assign out_data = out_half ? selected[63:32] : selected[31:0];

    // New tile in
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_count <= 10'd0;
            load_half <= 1'b0;
            fill_valid <= 1'b0;
        end else if (swap_begin) begin
            fill_count <= 10'd0;
            load_half <= 1'b0;
            fill_valid <= 1'b0;
        end else begin
            fill_count <= fill_count + {9'd0, fill_produce};
            load_half <= load_half ^ load_take;
            fill_valid <= fill_produce;
        end
    end

    // Result register: the sum in replay, the fill word in a swap. The low
    // half of the next word may land on the edge that writes the previous
    // word, because the macro samples wdata on that same edge.
    always @(posedge clk) begin
        if (swap_begin) begin
            sum_value <= 64'd0;
        end else if (~swap_running) begin
            sum_value <= sum_next;
        end else if (load_take & ~load_half) begin
            sum_value[31:0] <= load_data;
        end else if (load_take) begin
            sum_value[63:32] <= load_data;
        end
        if (fill_produce) begin
            sum_word <= fill_count[8:0];
        end else if (~swap_running) begin
            sum_word <= pin_word;
        end
    end

    // Counters and commit
    assign acc_commit = sum_valid;
    assign cnt_binned = sum_valid;
    assign cnt_saturated = sum_valid & sum_saturated;

    // Protocol check, once out of reset
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(swap_start && (swap_pending || swap_running)));
        end
    end

endmodule
