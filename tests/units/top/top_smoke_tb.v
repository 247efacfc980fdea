// Directed smoke test of sardine_bin: a frame start on link 0, a few events on
// every link, a drain, and the trailers at the memory controller.
`timescale 1ns/1ps
module top_smoke_tb;

    reg core_clk = 1'b0;
    reg det_clk = 1'b0;
    reg core_rst_n = 1'b0;
    reg det_rst_n = 1'b0;

    always #4.3475 core_clk = ~core_clk;
    always #5.0 det_clk = ~det_clk;

    // link drivers
    reg  [95:0] words [0:3][0:63];
    integer     word_count [0:3];
    integer     word_sent [0:3];
    reg  [3:0]  ev_valid;
    reg  [95:0] ev_data [0:3];
    wire [3:0]  ev_ready;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : driver
            always @(posedge det_clk) begin
                if (ev_valid[g] && ev_ready[g])
                    word_sent[g] = word_sent[g] + 1;
                if (word_sent[g] < word_count[g]) begin
                    ev_valid[g] <= 1'b1;
                    ev_data[g] <= words[g][word_sent[g]];
                end else begin
                    ev_valid[g] <= 1'b0;
                end
            end
        end
    endgenerate

    // memory controller
    reg          mc_cmd_ready = 1'b0;
    wire         mc_cmd_valid;
    wire         mc_cmd_write;
    wire [23:0]  mc_cmd_addr;
    wire [127:0] mc_wdata;
    reg          mc_rdata_valid = 1'b0;
    reg  [127:0] mc_rdata = 128'd0;
    wire [1:0]   frame_state;
    wire [8:0]   scan_out;

    reg  [23:0]  mem_addr [0:1023];
    reg  [127:0] mem_data [0:1023];
    integer      mem_used = 0;
    reg  [23:0]  read_addr [0:255];
    integer      read_due [0:255];
    integer      read_head = 0;
    integer      read_tail = 0;
    integer      cycle = 0;
    integer      writes = 0;
    integer      reads = 0;
    integer      errors = 0;
    integer      i;
    integer      found;
    integer      seed = 7;

    function integer lookup;
        input [23:0] addr;
        integer n;
        begin
            lookup = -1;
            for (n = 0; n < mem_used; n = n + 1)
                if (mem_addr[n] == addr)
                    lookup = n;
        end
    endfunction

    always @(posedge core_clk) begin
        cycle <= cycle + 1;
        if (mc_cmd_valid && mc_cmd_ready) begin
            if (mc_cmd_write) begin
                found = lookup(mc_cmd_addr);
                if (found < 0) begin
                    found = mem_used;
                    mem_used = mem_used + 1;
                end
                mem_addr[found] = mc_cmd_addr;
                mem_data[found] = mc_wdata;
                writes = writes + 1;
            end else begin
                read_addr[read_tail % 256] = mc_cmd_addr;
                read_due[read_tail % 256] = cycle + 3 + ($unsigned($random(seed)) % 12);
                read_tail = read_tail + 1;
                reads = reads + 1;
            end
        end
        mc_cmd_ready <= core_rst_n && (($unsigned($random(seed)) % 4) != 0);
        if (read_head != read_tail && read_due[read_head % 256] <= cycle) begin
            found = lookup(read_addr[read_head % 256]);
            mc_rdata_valid <= 1'b1;
            mc_rdata <= (found < 0) ? {4{8'hA5, read_addr[read_head % 256]}} : mem_data[found];
            read_head = read_head + 1;
        end else begin
            mc_rdata_valid <= 1'b0;
        end
    end

    sardine_bin dut (
        .core_clk       (core_clk),
        .det_clk        (det_clk),
        .core_rst_n     (core_rst_n),
        .det_rst_n      (det_rst_n),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (9'd0),
        .scan_out       (scan_out),
        .ev0_valid      (ev_valid[0]),
        .ev0_ready      (ev_ready[0]),
        .ev0_data       (ev_data[0]),
        .ev1_valid      (ev_valid[1]),
        .ev1_ready      (ev_ready[1]),
        .ev1_data       (ev_data[1]),
        .ev2_valid      (ev_valid[2]),
        .ev2_ready      (ev_ready[2]),
        .ev2_data       (ev_data[2]),
        .ev3_valid      (ev_valid[3]),
        .ev3_ready      (ev_ready[3]),
        .ev3_data       (ev_data[3]),
        .mc_cmd_valid   (mc_cmd_valid),
        .mc_cmd_ready   (mc_cmd_ready),
        .mc_cmd_write   (mc_cmd_write),
        .mc_cmd_addr    (mc_cmd_addr),
        .mc_wdata       (mc_wdata),
        .mc_rdata_valid (mc_rdata_valid),
        .mc_rdata       (mc_rdata),
        .frame_state    (frame_state)
    );

    // crossbar records: per owner, the sum of records sent must equal the sum
    // received, which holds only if every record reaches its owner in the
    // contract format with its source link intact
    reg [63:0] sent_sum [0:3];
    reg [63:0] received_sum [0:3];
    integer    record_errors;
    integer    r;

    initial begin
        for (r = 0; r < 4; r = r + 1) begin
            sent_sum[r] = 64'd0;
            received_sum[r] = 64'd0;
        end
    end

    always @(posedge core_clk) begin
        for (r = 0; r < 4; r = r + 1) begin
            if (dut.xo_valid[r] && dut.xo_ready[r])
                sent_sum[dut.xo_dest[2*r +: 2]] = sent_sum[dut.xo_dest[2*r +: 2]] + dut.xo_data[32*r +: 32];
            if (dut.xi_valid[r] && dut.xi_ready[r])
                received_sum[r] = received_sum[r] + dut.xi_data[32*r +: 32];
        end
    end

    function [95:0] packet;
        input [7:0]  opcode;
        input [7:0]  address;
        input [31:0] data;
        begin
            packet = {2'd2, 6'd0, opcode, address, data, 40'd0};
        end
    endfunction

    // Behavioural partitions route by TOF bits [1:0] and use bits [8:2] as tile.
    function [95:0] coincidence;
        input [1:0] dest;
        input [6:0] tile;
        begin
            coincidence = {2'd1, 14'd10, 14'd20, 14'd30, 14'd10, 14'd20, 14'd40, 1'b0, tile, dest};
        end
    endfunction

    task push;
        input integer link;
        input [95:0] word;
        begin
            words[link][word_count[link]] = word;
            word_count[link] = word_count[link] + 1;
        end
    endtask

    task wait_state;
        input [1:0] wanted;
        input integer limit;
        integer n;
        begin
            n = 0;
            while (frame_state !== wanted && n < limit) begin
                @(posedge core_clk);
                n = n + 1;
            end
            if (frame_state !== wanted) begin
                $display("FAIL frame_state %0d after %0d cycles, wanted %0d (sequence state %0d, st_idle %b, crossbar empty %b)",
                         frame_state, n, wanted, dut.u_config.state, dut.st_idle, dut.crossbar_empty);
                errors = errors + 1;
            end
        end
    endtask

    integer events;
    integer link;
    integer binned;
    integer back_to_back;
    integer model;
    reg [127:0] beat;

    initial begin
        back_to_back = $test$plusargs("back_to_back");
        model = $test$plusargs("model");
        for (i = 0; i < 4; i = i + 1) begin
            word_count[i] = 0;
            word_sent[i] = 0;
        end
        ev_valid = 4'd0;

        repeat (12) @(posedge core_clk);
        core_rst_n = 1'b1;
        det_rst_n = 1'b1;
        @(posedge core_clk);
        if (mc_cmd_valid !== 1'b0 || frame_state !== 2'd0) begin
            $display("FAIL after reset: mc_cmd_valid %b frame_state %b", mc_cmd_valid, frame_state);
            errors = errors + 1;
        end

        // start, a geometry write inside the frame (ignored), a threshold write
        push(0, packet(8'h02, 8'h00, 32'd0));
        push(0, packet(8'h01, 8'h02, 32'd5));
        push(0, packet(8'h01, 8'h06, 32'd100));
        events = 0;
        for (i = 0; i < 9; i = i + 1) begin
            push(0, coincidence(i % 4, i));
            events = events + 1;
        end
        wait_state(2'd1, 400);

        for (link = 1; link < 4; link = link + 1) begin
            for (i = 0; i < 7 + link; i = i + 1) begin
                push(link, coincidence((i + link) % 4, i));
                events = events + 1;
            end
        end
        repeat (200) @(posedge core_clk);

        push(0, packet(8'h03, 8'h00, 32'd0));
        push(0, coincidence(2'd1, 7'd3));
        if (back_to_back)
            push(0, packet(8'h02, 8'h00, 32'd0));
        wait_state(2'd3, 400);
        wait_state(2'd0, 4000);

        // top trailer
        found = lookup(24'h180010);
        if (found < 0) begin
            $display("FAIL no top trailer written");
            errors = errors + 1;
        end else begin
            beat = mem_data[found];
            $display("top trailer: frame %0d executed %0d ignored %0d tag %h", beat[31:0], beat[63:32], beat[95:64], beat[127:96]);
            if (beat !== {32'h5342494E, 32'd1, 32'd3, 32'd1}) begin
                $display("FAIL top trailer %h", beat);
                errors = errors + 1;
            end
        end

        // partition trailers of the behavioural model: records received, first word read back
        binned = 0;
        for (i = 0; i < 4 && model; i = i + 1) begin
            found = lookup(24'h180000 + 4 * i);
            if (found < 0) begin
                $display("FAIL no trailer from partition %0d", i);
                errors = errors + 1;
            end else begin
                binned = binned + mem_data[found][31:0];
                link = lookup({4'h0, i[1:0], 18'd0});
                if (link >= 0 && mem_data[found][63:32] !== mem_data[link][31:0]) begin
                    $display("FAIL partition %0d read back %h, line 0 holds %h", i, mem_data[found][63:32], mem_data[link][31:0]);
                    errors = errors + 1;
                end
            end
        end
        $display("events %0d, records at owners %0d, writes %0d, reads %0d", events, binned, writes, reads);
        if (model && binned != events) begin
            $display("FAIL records at owners %0d, events sent %0d", binned, events);
            errors = errors + 1;
        end

        record_errors = 0;
        for (i = 0; i < 4; i = i + 1) begin
            if (sent_sum[i] !== received_sum[i]) begin
                $display("FAIL owner %0d received record sum %h, sent %h", i, received_sum[i], sent_sum[i]);
                record_errors = record_errors + 1;
            end
        end
        errors = errors + record_errors;

        if (back_to_back) begin
            wait_state(2'd1, 400);
        end

        if (errors == 0)
            $display("PASS top smoke test");
        else
            $display("FAIL top smoke test, %0d errors", errors);
        $finish;
    end

    initial begin
        #200000;
        $display("FAIL time-out");
        $finish;
    end

endmodule
