// Unit testbench for tile_accumulator against a golden model of the tile
`timescale 1ns / 1ps

module tb_tile_accumulator;

    reg         clk = 1'b0;
    reg         rst_n = 1'b1;
    reg         rec_valid = 1'b0;
    reg  [31:0] rec_data = 32'd0;
    reg         load_valid = 1'b0;
    reg  [31:0] load_data = 32'd0;
    reg         swap_start = 1'b0;
    reg         swap_writeback = 1'b0;
    reg         swap_load = 1'b0;
    reg         out_ready = 1'b0;
    wire        rec_ready;
    wire        load_ready;
    wire        swap_busy;
    wire        out_valid;
    wire [31:0] out_data;
    wire        acc_commit;
    wire        cnt_binned;
    wire        cnt_saturated;
    wire        idle;

    tile_accumulator u_dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .rec_valid      (rec_valid),
        .rec_ready      (rec_ready),
        .rec_data       (rec_data),
        .load_valid     (load_valid),
        .load_ready     (load_ready),
        .load_data      (load_data),
        .swap_start     (swap_start),
        .swap_writeback (swap_writeback),
        .swap_load      (swap_load),
        .swap_busy      (swap_busy),
        .out_valid      (out_valid),
        .out_ready      (out_ready),
        .out_data       (out_data),
        .acc_commit     (acc_commit),
        .cnt_binned     (cnt_binned),
        .cnt_saturated  (cnt_saturated),
        .idle           (idle)
    );

    always #4 clk = ~clk;

    // Golden model
    int gold [0:2047];
    int old_tile [0:2047];
    int new_tile [0:2047];

    int errors = 0;
    longint cycle = 0;
    longint handshake_cycle [$];
    int latency_min = 1000;
    int latency_max = 0;
    int records_valid = 0;
    int records_invalid = 0;
    int commits = 0;
    int binned = 0;
    int saturated = 0;
    int saturated_expected = 0;
    int collisions = 0;
    int paired_cycles = 0;
    int ready_low_idle = 0;

    // Swap stream state
    bit swap_checking = 0;
    bit swap_wb = 0;
    bit swap_ld = 0;
    int out_taken = 0;
    int load_taken = 0;
    int load_offered = -1;
    int load_stalls = 0;
    int out_ready_percent = 100;
    int out_block_from = -1;
    int out_block_to = -1;
    int load_percent = 100;

    function automatic bit [31:0] pair_word(input int n, input bit from_old);
        int v;
        v = 2 * n;
        if (from_old) begin
            pair_word = {old_tile[v + 1][15:0], old_tile[v][15:0]};
        end else begin
            pair_word = {new_tile[v + 1][15:0], new_tile[v][15:0]};
        end
    endfunction

    task automatic fail(input string what);
        errors++;
        if (errors <= 20) begin
            $display("ERROR cycle %0d: %s", cycle, what);
        end
    endtask

    // Monitor, sampled on the rising edge
    always @(posedge clk) begin
        cycle++;

        if (rst_n) begin
            if (rec_valid && rec_ready) begin
                if (rec_data[31]) begin
                    int v;
                    v = rec_data[23:13];
                    records_valid++;
                    handshake_cycle.push_back(cycle);
                    if (gold[v] == 65535) begin
                        saturated_expected++;
                    end else begin
                        gold[v]++;
                    end
                end else begin
                    records_invalid++;
                end
            end

            if (acc_commit) begin
                longint latency;
                commits++;
                if (handshake_cycle.size() == 0) begin
                    fail("acc_commit without a record");
                end else begin
                    latency = cycle - handshake_cycle.pop_front();
                    if (latency < latency_min) latency_min = latency;
                    if (latency > latency_max) latency_max = latency;
                    if (latency != 4) fail($sformatf("replay latency %0d", latency));
                end
            end
            if (cnt_binned) binned++;
            if (cnt_saturated) saturated++;
            if (cnt_binned != acc_commit) fail("cnt_binned differs from acc_commit");

            for (int m = 0; m < 4; m++) begin
                if (u_dut.bank_read[m] && u_dut.bank_write[m]) begin
                    collisions++;
                    fail($sformatf("macro %0d read and written in one cycle", m));
                end
            end
            if (|u_dut.bank_read && |u_dut.bank_write) paired_cycles++;

            if (!rec_ready && !swap_busy) ready_low_idle++;

            if (out_valid && !swap_checking) fail("out_valid outside a swap");
            if (out_valid && out_ready) begin
                if (!swap_wb) begin
                    fail("out word in a swap without writeback");
                end else if (out_data !== pair_word(out_taken, 1)) begin
                    fail($sformatf("out word %0d is %h, expected %h", out_taken, out_data, pair_word(out_taken, 1)));
                end
                out_taken++;
            end

            if (load_valid && load_ready) begin
                if (load_data !== pair_word(load_taken, 0)) fail("load word mismatch in bench");
                load_taken++;
            end
            if (load_valid && !load_ready && swap_wb && u_dut.swap_running) load_stalls++;
        end
    end

    // Out consumer, driven on the falling edge
    always @(negedge clk) begin
        if (swap_checking && !(cycle >= out_block_from && cycle < out_block_to)) begin
            out_ready <= ($urandom_range(99) < out_ready_percent);
        end else begin
            out_ready <= 1'b0;
        end
    end

    // Load producer: beat j is offered only after old beat j has left on out_
    always @(negedge clk) begin
        if (swap_checking && swap_ld && load_taken < 1024) begin
            bit allowed;
            allowed = !swap_wb || (out_taken >= 4 * (load_taken / 4 + 1));
            if (load_valid && load_offered == load_taken) begin
                load_valid <= 1'b1;
            end else if (allowed && $urandom_range(99) < load_percent) begin
                load_valid <= 1'b1;
                load_data <= pair_word(load_taken, 0);
                load_offered = load_taken;
            end else begin
                load_valid <= 1'b0;
                load_offered = -1;
            end
        end else begin
            load_valid <= 1'b0;
            load_offered = -1;
        end
    end

    // Replay driver
    task automatic send(input [31:0] record);
        rec_valid <= 1'b1;
        rec_data <= record;
        while (!rec_ready) @(negedge clk);
        @(negedge clk);
    endtask

    function automatic bit [31:0] make_record(input int voxel, input bit valid);
        make_record = {valid, 7'd5, voxel[10:0], 2'd1, 11'd0};
    endfunction

    task automatic pause(input int n);
        rec_valid <= 1'b0;
        repeat (n) @(negedge clk);
    endtask

    task automatic wait_quiet();
        rec_valid <= 1'b0;
        @(negedge clk);
        while (!idle) @(negedge clk);
    endtask

    // Swap with the old tile checked on out_ and the new tile loaded or zero
    task automatic do_swap(input bit wb, input bit ld, input int fill_kind, input bit drain_test);
        longint started;
        for (int v = 0; v < 2048; v++) begin
            old_tile[v] = gold[v];
            if (!ld) begin
                new_tile[v] = 0;
            end else if (fill_kind == 1 && v % 7 == 0) begin
                new_tile[v] = 65530 + (v % 6);
            end else if (fill_kind == 1 && v % 11 == 0) begin
                new_tile[v] = 0;
            end else begin
                new_tile[v] = $urandom_range(60000);
            end
        end
        if (!drain_test) wait_quiet();
        rec_valid <= 1'b0;
        out_taken = 0;
        load_taken = 0;
        swap_wb = wb;
        swap_ld = ld;
        swap_checking = 1;
        swap_start <= 1'b1;
        swap_writeback <= wb;
        swap_load <= ld;
        started = cycle;
        @(negedge clk);
        swap_start <= 1'b0;
        if (!swap_busy) fail("swap_busy low after swap_start");
        while (swap_busy) @(negedge clk);
        if (wb && out_taken != 1024) fail($sformatf("%0d old words out, expected 1024", out_taken));
        if (ld && load_taken != 1024) fail($sformatf("%0d new words loaded, expected 1024", load_taken));
        if (!rec_ready) fail("rec_ready low after the swap");
        for (int v = 0; v < 2048; v++) begin
            gold[v] = new_tile[v];
        end
        swap_checking = 0;
        $display("swap writeback=%0d load=%0d: %0d cycles, %0d words out, %0d words in", wb, ld, cycle - started, out_taken, load_taken);
    endtask

    function automatic int live_ones();
        live_ones = $countones(u_dut.live);
    endfunction

    initial begin
        int voxel;
        int word;
        for (int v = 0; v < 2048; v++) gold[v] = 0;

        #1 rst_n <= 1'b0;
        repeat (3) @(negedge clk);
        rst_n <= 1'b1;
        @(negedge clk);
        if (!idle || !rec_ready || out_valid || swap_busy) fail("state after reset");

        // Tile from zeros
        do_swap(0, 0, 0, 0);

        // Same voxel back to back, runs of 1 to 40
        for (int n = 1; n <= 40; n++) begin
            voxel = $urandom_range(2047);
            for (int j = 0; j < n; j++) send(make_record(voxel, 1));
            pause(n % 3);
        end
        for (int n = 0; n < 60; n++) begin
            voxel = $urandom_range(2047);
            repeat ($urandom_range(1, 40)) send(make_record(voxel, 1));
        end
        wait_quiet();
        $display("same-voxel runs done, live bits set: %0d of 512", live_ones());

        // Alternating voxels of one word
        word = $urandom_range(511);
        for (int j = 0; j < 60; j++) send(make_record(4 * word + (j % 2) * 3, 1));
        for (int j = 0; j < 80; j++) send(make_record(4 * word + (j % 4), 1));
        for (int j = 0; j < 120; j++) send(make_record(4 * word + $urandom_range(3), 1));
        for (int j = 0; j < 120; j++) send(make_record(4 * (word ^ (j % 2)) + $urandom_range(3), 1));
        for (int j = 0; j < 120; j++) send(make_record(4 * (word ^ 2 * (j % 2)) + $urandom_range(3), 1));
        for (int j = 0; j < 200; j++) send(make_record(4 * (word ^ $urandom_range(3)) + $urandom_range(3), 1));
        wait_quiet();

        // Random voxels with mixed live bits, bubbles and invalid records
        for (int j = 0; j < 4000; j++) begin
            if (j % 3 == 0) begin
                voxel = $urandom_range(2047);
            end else begin
                voxel = 4 * (8 * $urandom_range(15)) + $urandom_range(7);
            end
            send(make_record(voxel, $urandom_range(9) != 0));
            if ($urandom_range(7) == 0) pause($urandom_range(1, 3));
        end
        wait_quiet();
        $display("random replay done, live bits set: %0d of 512", live_ones());

        // Swap with writeback and load, throttled out_
        out_ready_percent = 70;
        load_percent = 80;
        do_swap(1, 1, 1, 0);

        // Replay right after the swap, with saturation
        for (int j = 0; j < 40; j++) send(make_record(0, 1));
        for (int j = 0; j < 40; j++) send(make_record(7 + (j % 2) * 7, 1));
        for (int j = 0; j < 2000; j++) send(make_record(7 * $urandom_range(292), 1));
        for (int j = 0; j < 2000; j++) send(make_record($urandom_range(2047), $urandom_range(15) != 0));

        // Swap started behind records still in the pipeline, out_ blocked for a while
        out_ready_percent = 50;
        out_block_from = cycle + 100;
        out_block_to = cycle + 250;
        do_swap(1, 0, 0, 1);
        out_block_from = -1;

        // Replay on zeros, then a load without writeback
        for (int j = 0; j < 1500; j++) send(make_record($urandom_range(2047), 1));
        out_ready_percent = 100;
        load_percent = 60;
        do_swap(0, 1, 0, 0);
        for (int j = 0; j < 1500; j++) send(make_record(4 * $urandom_range(31) + $urandom_range(3), 1));

        // Full-rate swap, then a final read-out of the last tile
        load_percent = 100;
        do_swap(1, 1, 1, 0);
        for (int j = 0; j < 1000; j++) send(make_record(7 * $urandom_range(292), 1));
        do_swap(1, 0, 0, 0);
        pause(10);

        if (commits != records_valid) fail($sformatf("%0d commits for %0d valid records", commits, records_valid));
        if (binned != records_valid) fail("cnt_binned count");
        if (saturated != saturated_expected) fail($sformatf("cnt_saturated %0d, expected %0d", saturated, saturated_expected));
        if (collisions != 0) fail("macro collisions");
        if (ready_low_idle != 0) fail("rec_ready low while swap_busy is low");
        if (load_stalls != 0) fail("load_ready low for a beat whose old words had left");
        if (!idle) fail("not idle at the end");

        $display("records: %0d valid, %0d invalid; saturated %0d", records_valid, records_invalid, saturated);
        $display("replay latency (rec handshake to acc_commit): min %0d, max %0d cycles", latency_min, latency_max);
        $display("cycles with a read and a write on different macros: %0d; on one macro: %0d", paired_cycles, collisions);
        $display("cycles with rec_ready low outside swap_busy: %0d; load stalls after old beat left: %0d", ready_low_idle, load_stalls);
        if (errors == 0) begin
            $display("PASS tile_accumulator");
            $finish;
        end else begin
            $fatal(1, "FAIL tile_accumulator: %0d errors", errors);
        end
    end

    initial begin
        #20000000;
        $fatal(1, "FAIL tile_accumulator: time-out");
    end

endmodule
