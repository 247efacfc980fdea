// Record crossbar, four sources to four owners.
//
// Every source and every owner has a two-entry skid buffer, so each pin of a
// partition bus meets a flop with at most a few gates on the way: the buses run
// on TopMetal2 across a partition and have no time left for logic. Each owner
// grants one source head per cycle in round-robin order, and a source head goes
// to exactly one owner, so the order of records from one source is kept.
//
// Only the tile and voxel fields travel through the buffers. A record on xo_
// always has valid set, its source link equal to the sending partition and zero
// low bits, so the owner side rebuilds those from the crossbar input index
// rather than registering constants. Tile bits above the partition's bucket
// count are zero too, so they are masked off ahead of the buffers.
module record_crossbar #(
    parameter BUCKETS = 64
) (
    input          clk,
    input          rst_n,

    input  [3:0]   src_valid,
    output [3:0]   src_ready,
    input  [127:0] src_data,
    input  [7:0]   src_dest,

    output [3:0]   dst_valid,
    input  [3:0]   dst_ready,
    output [127:0] dst_data,

    output         empty
);

    localparam [18:0] FIELD_ONES = (19'd1 << (11 + $clog2(BUCKETS))) - 19'd1;
    localparam [17:0] FIELD_MASK = FIELD_ONES[17:0];

    // source heads seen by the arbiters
    wire [3:0]   head_valid;
    wire [71:0]  head_data;
    wire [7:0]   head_dest;
    wire [3:0]   head_pop;

    // owner side of the arbiters
    wire [3:0]   grant_valid;
    wire [79:0]  grant_data;
    wire [3:0]   owner_space;
    wire [15:0]  grant;

    wire [3:0]   source_busy;
    wire [3:0]   owner_busy;

    genvar s;
    genvar d;

    // source skid buffers
    generate
        for (s = 0; s < 4; s = s + 1) begin : source
            reg        ready_q;
            reg        main_valid;
            reg [17:0] main_data;
            reg [1:0]  main_dest;
            reg        spare_valid;
            reg [17:0] spare_data;
            reg [1:0]  spare_dest;

            wire take = src_valid[s] & ready_q;
            wire main_free = ~main_valid | head_pop[s];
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
                    main_data <= spare_data;
                    main_dest <= spare_dest;
                end else if (main_free & take) begin
                    main_data <= (src_data[32*s + 13 +: 18] & FIELD_MASK);
                    main_dest <= src_dest[2*s +: 2];
                end
                if (take & ~main_free) begin
                    spare_data <= (src_data[32*s + 13 +: 18] & FIELD_MASK);
                    spare_dest <= src_dest[2*s +: 2];
                end
            end

            assign src_ready[s] = ready_q;
            assign head_valid[s] = main_valid;
            assign head_data[18*s +: 18] = main_data;
            assign head_dest[2*s +: 2] = main_dest;
            assign head_pop[s] = grant[s] | grant[4 + s] | grant[8 + s] | grant[12 + s];
            assign source_busy[s] = main_valid | spare_valid;
        end
    endgenerate

    // round-robin arbiter and record mux per owner
    generate
        for (d = 0; d < 4; d = d + 1) begin : owner
            reg  [2:0]  last;
            reg  [19:0] pick_data;
            wire [3:0]  request;
            wire [3:0]  above_last;
            wire [3:0]  masked;
            wire [3:0]  candidates;
            wire [3:0]  first;
            wire [3:0]  pick;
            integer     i;

            assign request[0] = head_valid[0] & (head_dest[1:0] == d);
            assign request[1] = head_valid[1] & (head_dest[3:2] == d);
            assign request[2] = head_valid[2] & (head_dest[5:4] == d);
            assign request[3] = head_valid[3] & (head_dest[7:6] == d);

            // search upward from the source after the last one granted; last
            // reads zero when that was source 3
            assign above_last[0] = 1'b0;
            assign above_last[1] = last[0];
            assign above_last[2] = |last[1:0];
            assign above_last[3] = |last[2:0];
            assign masked = request & above_last;
            assign candidates = (|masked) ? masked : request;

            assign first[0] = candidates[0];
            assign first[1] = candidates[1] & ~candidates[0];
            assign first[2] = candidates[2] & ~(|candidates[1:0]);
            assign first[3] = candidates[3] & ~(|candidates[2:0]);

            assign pick = first & {4{owner_space[d]}};

            // tile and voxel of the granted head, and its source index
            always @(*) begin
                pick_data = 20'd0;
                for (i = 0; i < 4; i = i + 1) begin
                    if (pick[i])
                        pick_data = pick_data | {head_data[18*i +: 18], i[1:0]};
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    last <= 3'b000;
                else if (|pick)
                    last <= pick[2:0];
            end

            assign grant[4*d +: 4] = pick;
            assign grant_valid[d] = |pick;
            assign grant_data[20*d +: 20] = pick_data;
        end
    endgenerate

    // owner skid buffers
    generate
        for (d = 0; d < 4; d = d + 1) begin : sink
            reg        space_q;
            reg        main_valid;
            reg [19:0] main_data;
            reg        spare_valid;
            reg [19:0] spare_data;

            wire take = grant_valid[d];
            wire main_free = ~main_valid | dst_ready[d];
            wire spare_next = spare_valid ? ~main_free : (take & ~main_free);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    space_q <= 1'b0;
                    main_valid <= 1'b0;
                    spare_valid <= 1'b0;
                end else begin
                    space_q <= ~spare_next;
                    spare_valid <= spare_next;
                    if (main_free)
                        main_valid <= spare_valid | take;
                end
            end

            always @(posedge clk) begin
                if (main_free & spare_valid)
                    main_data <= spare_data;
                else if (main_free & take)
                    main_data <= grant_data[20*d +: 20];
                if (take & ~main_free)
                    spare_data <= grant_data[20*d +: 20];
            end

            assign owner_space[d] = space_q;
            assign dst_valid[d] = main_valid;
            // record rebuilt in its contract format: valid, tile, voxel, source link
            assign dst_data[32*d +: 32] = {1'b1, main_data, 11'd0};
            assign owner_busy[d] = main_valid | spare_valid;
        end
    endgenerate

    // empty flag for the drain
    reg empty_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            empty_q <= 1'b1;
        else
            empty_q <= ~(|source_busy) & ~(|owner_busy);
    end

    assign empty = empty_q;

endmodule
