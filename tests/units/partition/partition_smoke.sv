// Smoke test of bin_partition as partition 0: register writes, a frame start,
// events on the link whose records loop back through a crossbar model, extra
// records on xi_, a memory model behind mo_/mi_, then close, flush and checks
// of the trailer and the image against the records that went in.
`timescale 1ns / 1ps

module partition_smoke;

    localparam integer RECORDS = 3000;
    localparam integer EVENTS = 200;
    localparam integer THRESHOLD = 64;


    reg core_clk = 1'b0;
    reg det_clk = 1'b0;
    reg core_rst_n = 1'b0;
    reg det_rst_n = 1'b0;

    always #4.3475 core_clk = ~core_clk;
    always #5.0 det_clk = ~det_clk;

    reg         ev_valid = 1'b0;
    wire        ev_ready;
    reg  [95:0] ev_data = 96'd0;
    wire        xo_valid;
    wire [31:0] xo_data;
    wire [1:0]  xo_dest;
    reg         xi_valid = 1'b0;
    wire        xi_ready;
    reg  [31:0] xi_data = 32'd0;
    wire        mo_valid;
    reg         mo_ready = 1'b0;
    wire [31:0] mo_data;
    wire        mo_header;
    reg         mi_valid = 1'b0;
    wire        mi_ready;
    reg  [31:0] mi_data = 32'd0;
    wire        cfg_req_valid;
    wire [7:0]  cfg_req_data;
    reg         cfg_wr_valid = 1'b0;
    reg  [7:0]  cfg_wr_data = 8'd0;
    wire        st_idle;
    wire        acc_commit;
    wire        st_done;
    wire [1:0]  scan_out;

    bin_partition dut (
        .core_clk      (core_clk),
        .det_clk       (det_clk),
        .core_rst_n    (core_rst_n),
        .det_rst_n     (det_rst_n),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (2'b00),
        .scan_out      (scan_out),
        .part_id       (2'd0),
        .ev_valid      (ev_valid),
        .ev_ready      (ev_ready),
        .ev_data       (ev_data),
        .xo_valid      (xo_valid),
        .xo_ready      (1'b1),
        .xo_data       (xo_data),
        .xo_dest       (xo_dest),
        .xi_valid      (xi_valid),
        .xi_ready      (xi_ready),
        .xi_data       (xi_data),
        .mo_valid      (mo_valid),
        .mo_ready      (mo_ready),
        .mo_data       (mo_data),
        .mo_header     (mo_header),
        .mi_valid      (mi_valid),
        .mi_ready      (mi_ready),
        .mi_data       (mi_data),
        .cfg_req_valid (cfg_req_valid),
        .cfg_req_ready (1'b1),
        .cfg_req_data  (cfg_req_data),
        .cfg_wr_valid  (cfg_wr_valid),
        .cfg_wr_data   (cfg_wr_data),
        .st_idle       (st_idle),
        .acc_commit    (acc_commit),
        .st_done       (st_done)
    );

    integer errors = 0;
    integer cycle = 0;

    task automatic fail(input string text);
        errors = errors + 1;
        if (errors < 20)
            $display("ERROR cycle %0d: %s", cycle, text);
    endtask

    always @(posedge core_clk)
        cycle <= cycle + 1;

    // Record histogram of everything taken on xi_
    int hist [int];
    bit [127:0] tiles_sent = 128'd0;
    integer valid_sent = 0;

    // Crossbar model: records for this owner loop back ahead of extra records
    int loop_queue [$];
    integer extra_left = 0;
    integer foreign = 0;
    integer looped = 0;
    bit extra_enable = 1'b0;
    integer extra_mode = 0;

    always @(posedge core_clk) begin
        if (xo_valid) begin
            if (xo_dest == 2'd0)
                loop_queue.push_back(xo_data);
            else
                foreign = foreign + 1;
        end
        if (xi_valid && xi_ready) begin
            if (xi_data[31]) begin
                valid_sent = valid_sent + 1;
                tiles_sent[xi_data[30:24]] = 1'b1;
                if (hist.exists({xi_data[30:24], xi_data[23:13]}))
                    hist[{xi_data[30:24], xi_data[23:13]}] += 1;
                else
                    hist[{xi_data[30:24], xi_data[23:13]}] = 1;
            end
        end
        if (!xi_valid || xi_ready) begin
            if (loop_queue.size() != 0) begin
                xi_valid <= 1'b1;
                xi_data <= loop_queue.pop_front();
                looped = looped + 1;
            end else if (extra_enable && extra_left != 0 && ($urandom % 4 != 0)) begin
                // Mode 0: hot tiles 3 and 40 take half the records, so replays
                // come in place as well as with swaps. Mode 1: tile 5 takes
                // nine records in ten and fills its ring.
                automatic int tile = (extra_mode == 1) ? ((($urandom % 10) != 0) ? 5 : ($urandom % 64)) :
                                     (($urandom % 2) ? (($urandom % 2) ? 3 : 40) : ($urandom % 64));
                xi_valid <= 1'b1;
                xi_data <= {1'b1, tile[6:0], 11'($urandom % 2048), 2'd0, 11'd0};
                extra_left = extra_left - 1;
            end else begin
                xi_valid <= 1'b0;
            end
        end
    end

    // Memory model
    bit [31:0] words [int];
    bit        ring_full_line [int];
    int        ret_data [$];
    int        ret_time [$];
    integer    write_left = 0;
    integer    write_addr = 0;
    integer    write_word = 0;
    integer    headers = 0;
    integer    ring_writes = 0;
    integer    ring_reads = 0;
    integer    image_writes = 0;
    integer    image_reads = 0;
    integer    trailer_writes = 0;
    integer    latency = 12;
    bit        frame_beat [int];

    function automatic bit address_ok(input int addr, input int beats);
        bit [23:0] a = addr[23:0];
        if (a[23:20] == 4'h0)
            return (a[19:18] == 2'd0) && ({1'b0, a[10:0]} + beats <= 2048);
        if (a[23:17] == 7'h08)
            return (a[16:15] == 2'd0) && ({1'b0, a[7:0]} + beats <= 256);
        return (a == 24'h180000) && (beats == 4);
    endfunction

    always @(posedge core_clk) begin
        if (mo_valid && mo_ready) begin
            if (mo_header) begin
                automatic int beats = mo_data[30:29] + 1;
                automatic int addr = mo_data[23:0];
                headers = headers + 1;
                if (write_left != 0)
                    fail("header inside a write request");
                if (mo_data[28:24] != 5'd0)
                    fail($sformatf("header spare bits set: %08x", mo_data));
                if (!address_ok(addr, beats))
                    fail($sformatf("header address out of map: %08x", mo_data));
                if (mo_data[31]) begin
                    write_left = 4 * beats;
                    write_addr = addr;
                    write_word = 0;
                    if (addr[23:20] == 4'h0) begin
                        ring_writes = ring_writes + 1;
                        if (beats != 1)
                            fail("flush longer than one line");
                        if (ring_full_line.exists(addr) && ring_full_line[addr])
                            fail($sformatf("ring line %06x written again before its replay read", addr));
                        ring_full_line[addr] = 1'b1;
                    end else if (addr[23:20] == 4'h1 && addr[19] == 1'b0) begin
                        image_writes = image_writes + 1;
                        for (int b = 0; b < beats; b++)
                            frame_beat[addr + b] = 1'b1;
                    end else begin
                        trailer_writes = trailer_writes + 1;
                    end
                end else begin
                    for (int b = 0; b < beats; b++) begin
                        if (addr[23:20] == 4'h0) begin
                            if (!(ring_full_line.exists(addr + b) && ring_full_line[addr + b]))
                                fail($sformatf("replay read of ring line %06x never flushed", addr + b));
                            ring_full_line[addr + b] = 1'b0;
                        end else if (!frame_beat.exists(addr + b)) begin
                            fail($sformatf("tile read of beat %06x not written in this frame", addr + b));
                        end
                        for (int w = 0; w < 4; w++) begin
                            ret_data.push_back(words.exists(4 * (addr + b) + w) ? words[4 * (addr + b) + w] : 0);
                            ret_time.push_back(cycle + latency + b);
                        end
                    end
                    if (addr[23:20] == 4'h0)
                        ring_reads = ring_reads + 1;
                    else
                        image_reads = image_reads + 1;
                end
            end else begin
                if (write_left == 0)
                    fail("data word outside a write request");
                else begin
                    words[4 * write_addr + write_word] = mo_data;
                    write_word = write_word + 1;
                    write_left = write_left - 1;
                end
            end
        end
        mo_ready <= ($urandom % 8) != 0;
        if (!mi_valid || mi_ready) begin
            if (ret_data.size() != 0 && ret_time[0] <= cycle) begin
                mi_valid <= 1'b1;
                mi_data <= ret_data.pop_front();
                void'(ret_time.pop_front());
            end else begin
                mi_valid <= 1'b0;
            end
        end
    end

    // Replay commits must match the valid records replayed
    integer commits = 0;

    always @(posedge core_clk)
        if (acc_commit)
            commits = commits + 1;

    // Link driver on det_clk
    integer events_left = 0;
    integer events_sent = 0;

    always @(posedge det_clk) begin
        if (ev_valid && ev_ready)
            events_sent = events_sent + 1;
        if (!ev_valid || ev_ready) begin
            if (events_left != 0) begin
                automatic int z = $urandom % 256;
                automatic int y = $urandom % 100;
                ev_valid <= 1'b1;
                ev_data <= {2'd1, 14'd100, 14'(y), 14'(z), 14'h3F9C, 14'(y + 10), 14'(z), 10'd0};
                events_left = events_left - 1;
            end else begin
                ev_valid <= 1'b0;
            end
        end
    end

    task automatic cfg_message(input [7:0] address, input [31:0] data);
        bit [39:0] message = {address, data};
        for (int i = 0; i < 5; i++) begin
            @(negedge core_clk);
            cfg_wr_valid = 1'b1;
            cfg_wr_data = message[39 - 8 * i -: 8];
        end
        @(negedge core_clk);
        cfg_wr_valid = 1'b0;
    endtask

    function automatic bit status(input int which);
        case (which)
            0: return dut.frame_open;
            1: return st_idle;
            default: return st_done;
        endcase
    endfunction

    task automatic wait_for(input string what, input int which, input int limit);
        int n = 0;
        while (!status(which) && n < limit) begin
            @(posedge core_clk);
            n++;
        end
        if (!status(which))
            fail({"time-out waiting for ", what});
    endtask

    function automatic int trailer(input int beat, input int word);
        return words.exists(4 * (24'h180000 + beat) + word) ? words[4 * (24'h180000 + beat) + word] : -1;
    endfunction

    task automatic run_frame(input int frame, input int threshold, input int early, input int mode, input int records, input int events);
        hist.delete();
        frame_beat.delete();
        tiles_sent = 128'd0;
        valid_sent = 0;
        commits = 0;
        looped = 0;
        foreign = 0;
        headers = 0;
        ring_writes = 0;
        ring_reads = 0;
        image_writes = 0;
        image_reads = 0;
        trailer_writes = 0;

        cfg_message(8'h06, threshold);
        cfg_message(8'h07, early);
        cfg_message(8'h80, 32'd0);
        wait_for("frame open", 0, 400);

        events_left = events;
        extra_mode = mode;
        extra_left = records;
        extra_enable = 1'b1;
        while (extra_left != 0 || events_left != 0)
            @(posedge core_clk);
        repeat (400) @(posedge core_clk);

        cfg_message(8'h81, 32'd0);
        wait_for("st_idle", 1, 200000);
        repeat (20) @(posedge core_clk);
        if (loop_queue.size() != 0 || xi_valid)
            fail("records still in the crossbar model at the flush");
        cfg_message(8'h82, 32'd0);
        wait_for("st_done", 2, 400000);
        repeat (50) @(posedge core_clk);

        // Trailer against the bench's own counts
        if (trailer(1, 0) != events)
            fail($sformatf("trailer coincidences taken %0d, sent %0d", trailer(1, 0), events));
        if (trailer(1, 1) != events - looped - foreign)
            fail($sformatf("trailer outside FOV %0d, expected %0d", trailer(1, 1), events - looped - foreign));
        if (trailer(2, 0) != valid_sent)
            fail($sformatf("trailer records binned %0d, records sent %0d", trailer(2, 0), valid_sent));
        if (commits != valid_sent)
            fail($sformatf("acc_commit pulses %0d, records sent %0d", commits, valid_sent));
        if (trailer(3, 1) != frame)
            fail($sformatf("trailer frame number %0d", trailer(3, 1)));
        if (trailer_writes != 1)
            fail($sformatf("%0d trailer writes in the frame", trailer_writes));
        for (int i = 0; i < 4; i++)
            if (trailer(0, i) != int'(tiles_sent[32 * i +: 32]))
                fail($sformatf("trailer tile-used word %0d %08x, expected %08x", i, trailer(0, i), tiles_sent[32 * i +: 32]));

        // Image against the histogram
        for (int tile = 0; tile < 128; tile++) begin
            if (!tiles_sent[tile])
                continue;
            for (int voxel = 0; voxel < 2048; voxel++) begin
                automatic int addr = 4 * (24'h100000 + tile * 256 + voxel / 8) + (voxel % 8) / 2;
                automatic int lane = words.exists(addr) ? ((voxel % 2) ? words[addr][31:16] : words[addr][15:0]) : -1;
                automatic int want = hist.exists({tile[6:0], voxel[10:0]}) ? hist[{tile[6:0], voxel[10:0]}] : 0;
                if (lane != want)
                    fail($sformatf("tile %0d voxel %0d count %0d, expected %0d", tile, voxel, lane, want));
            end
        end
        foreach (ring_full_line[a])
            if (ring_full_line[a])
                fail($sformatf("ring line %06x flushed but never replayed", a));

        $display("frame %0d: events %0d, looped records %0d, records sent %0d, headers %0d", frame, events_sent, looped, valid_sent, headers);
        $display("frame %0d: ring writes %0d, ring reads %0d, image writes %0d, image reads %0d, trailer writes %0d", frame, ring_writes, ring_reads, image_writes, image_reads, trailer_writes);
        $display("frame %0d: trailer replayed %0d, swaps %0d, ring-full cycles %0d, saturated %0d", frame, trailer(2, 2), trailer(2, 3), trailer(3, 0), trailer(2, 1));
    endtask

    initial begin
        repeat (12) @(posedge core_clk);
        core_rst_n = 1'b1;
        det_rst_n = 1'b1;
        repeat (20) @(posedge core_clk);

        run_frame(1, THRESHOLD, 1, 0, RECORDS, EVENTS);
        run_frame(2, 8100, 0, 1, 9500, 50);
        if (trailer(3, 0) == 0)
            fail("the full-ring frame never held xi_ready low");

        if (errors == 0)
            $display("SMOKE PASS");
        else
            $display("SMOKE FAIL: %0d errors", errors);
        $finish;
    end

    initial begin
        #20ms;
        $display("SMOKE FAIL: simulation time-out");
        $finish;
    end

endmodule
