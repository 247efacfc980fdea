// Link FIFO testbench: random traffic across two free-running clocks with
// resets of 80 ns at the ports, link closes and back-pressure
`timescale 1ps/1ps

module tb_link_fifo;

    // Clocks
    integer det_period;
    integer core_period;
    integer reset_length;
    integer seed;
    integer run_cycles;
    reg det_clk = 1'b0;
    reg core_clk = 1'b0;

    initial begin
        if (!$value$plusargs("det_period=%d", det_period)) det_period = 10000;
        if (!$value$plusargs("core_period=%d", core_period)) core_period = 8695;
        if (!$value$plusargs("reset_length=%d", reset_length)) reset_length = 80000;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("cycles=%d", run_cycles)) run_cycles = 40000;
    end

    initial begin
        #(1 + ($random(seed) & 4095));
        forever #(det_period / 2) det_clk = ~det_clk;
    end

    initial begin
        #(1 + ($random(seed) & 4095));
        forever #(core_period / 2) core_clk = ~core_clk;
    end

    // Resets through the production synchronizers
    reg det_rst_pin = 1'b0;
    reg core_rst_pin = 1'b0;
    wire det_rst_n;
    wire core_rst_n;

    reset_sync u_det_reset (.clk(det_clk), .rst_n_in(det_rst_pin), .test_mode(1'b0), .rst_n_out(det_rst_n));
    reset_sync u_core_reset (.clk(core_clk), .rst_n_in(core_rst_pin), .test_mode(1'b0), .rst_n_out(core_rst_n));

    // Device under test
    reg ev_valid = 1'b0;
    reg [95:0] ev_data = 96'd0;
    wire ev_ready;
    reg link_enable = 1'b1;
    wire link_closed;
    wire rd_valid;
    reg rd_ready = 1'b0;
    wire [95:0] rd_data;
    wire fifo_empty;
    wire det_reset_pulse;

    link_fifo dut (
        .det_clk(det_clk),
        .det_rst_n(det_rst_n),
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .ev_valid(ev_valid),
        .ev_ready(ev_ready),
        .ev_data(ev_data),
        .link_enable(link_enable),
        .link_closed(link_closed),
        .rd_valid(rd_valid),
        .rd_ready(rd_ready),
        .rd_data(rd_data),
        .fifo_empty(fifo_empty),
        .det_reset_pulse(det_reset_pulse)
    );

    // Words carry a sequence number three times, so a mixed word is seen
    function [95:0] encode(input [31:0] value);
        encode = {value, value ^ 32'hA5A55A5A, ~value};
    endfunction

    integer errors = 0;

    // Watchdog, a hang fails the bench
    initial begin
        #1;
        #(64'd4 * run_cycles * core_period + 64'd10000000);
        $display("FAIL tb_link_fifo: time-out");
        $finish;
    end
    integer next_seq = 1;
    integer last_accepted = 0;
    integer last_read = 0;
    integer words_read = 0;
    integer words_lost = 0;
    real accept_time [0:1048575];
    real last_reset_time = -1.0e12;
    real last_clear_time = -1.0e12;
    integer core_cycles_since_reset = 0;
    integer since_enable = 100;
    integer since_disable = 0;
    reg taken;
    integer det_resets = 0;
    integer det_alone_resets = 0;
    integer pulses = 0;
    reg sending = 1'b1;
    integer valid_percent = 80;
    integer ready_percent = 70;

    task fail(input [8*64-1:0] message);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR %0t: %0s", $time, message);
        end
    endtask

    // Reset assertion times, at the synchronized level
    always @(negedge det_rst_n) last_reset_time = $realtime;
    always @(negedge core_rst_n) last_reset_time = $realtime;

    // Entry into the det_clk clear state, after which held words may be lost
    always @(negedge dut.det_open) last_clear_time = $realtime;

    // Link driver
    always @(posedge det_clk) begin
        taken = ev_valid && ev_ready;
        if (taken) begin
            if (det_rst_n !== 1'b1)
                fail("word taken while the det side is in reset");
            accept_time[next_seq] = $realtime;
            last_accepted = next_seq;
            next_seq = next_seq + 1;
        end
        #1;
        if (taken || !ev_valid) begin
            ev_valid = sending && (($random(seed) % 100 + 100) % 100 < valid_percent);
            ev_data = encode(next_seq);
        end
    end

    // ev_ready low in reset
    integer core_reset_det_cycles = 0;
    always @(posedge det_clk) begin
        if (core_rst_n === 1'b0)
            core_reset_det_cycles = core_reset_det_cycles + 1;
        else
            core_reset_det_cycles = 0;
        if (det_rst_n === 1'b0 && ev_ready !== 1'b0)
            fail("ev_ready high during det reset");
        if (core_reset_det_cycles > 4 && ev_ready !== 1'b0)
            fail("ev_ready high during core reset");
    end

    // ev_ready rises within 6 det_clk cycles of the later release
    integer since_release = 0;
    reg waiting_ready = 1'b0;
    always @(posedge det_clk) begin
        if (det_rst_n !== 1'b1 || core_rst_n !== 1'b1) begin
            waiting_ready = 1'b1;
            since_release = 0;
        end else if (waiting_ready) begin
            since_release = since_release + 1;
            if (ev_ready === 1'b1)
                waiting_ready = 1'b0;
            else if (since_release > 6 && link_enable && since_enable > 40) begin
                fail("ev_ready late after reset");
                waiting_ready = 1'b0;
            end
        end
    end

    // Reader and scoreboard
    integer seq;
    always @(posedge core_clk) begin
        if (core_rst_n === 1'b0 || det_rst_n === 1'b0)
            core_cycles_since_reset = 0;
        else
            core_cycles_since_reset = core_cycles_since_reset + 1;
        if (link_enable) begin
            since_enable = since_enable + 1;
            since_disable = 0;
        end else begin
            since_enable = 0;
            since_disable = since_disable + 1;
        end

        if (det_reset_pulse === 1'b1)
            pulses = pulses + 1;

        if (rd_valid === 1'b1 && rd_ready) begin
            seq = rd_data[95:64];
            if (rd_data !== encode(rd_data[95:64]))
                fail("mixed or unknown word");
            else if (seq <= last_read)
                fail("stale or repeated word");
            else if (seq > last_accepted)
                fail("word never accepted");
            else begin
                if (seq != last_read + 1) begin
                    if (!(accept_time[seq - 1] <= last_clear_time))
                        fail("word lost without a reset");
                    words_lost = words_lost + (seq - last_read - 1);
                end
                if (accept_time[seq] < last_clear_time && $realtime - last_clear_time > 4 * core_period)
                    fail("pre-reset word read after the clear");
            end
            last_read = seq;
            words_read = words_read + 1;
        end

        // Closed means every accepted word is visible, so closed and empty
        // means every accepted word has been read.
        if (link_closed === 1'b1 && fifo_empty === 1'b1 && core_cycles_since_reset > 20 && !link_enable) begin
            if (last_read != last_accepted && accept_time[last_accepted] > last_clear_time)
                fail("link_closed and empty with words still to come");
        end
        if (!link_enable && since_disable > 40 && core_cycles_since_reset > 40 && link_closed !== 1'b1)
            fail("link_closed missing");
        if (link_enable && since_enable > 10 && link_closed !== 1'b0)
            fail("link_closed stuck");

        #1;
        rd_ready = (($random(seed) % 100 + 100) % 100 < ready_percent);
    end

    // Reset and traffic schedule
    integer cycle;
    integer choice;
    integer gap;
    integer offset;
    initial begin
        #(reset_length + 1000);
        det_rst_pin = 1'b1;
        #(($random(seed) & 32767));
        core_rst_pin = 1'b1;
        cycle = 0;
        while (cycle < run_cycles) begin
            gap = 200 + ($random(seed) & 1023);
            repeat (gap) @(posedge core_clk);
            cycle = cycle + gap;
            choice = ($random(seed) & 15);
            valid_percent = 30 + ($random(seed) & 63);
            ready_percent = ($random(seed) & 7) == 0 ? 0 : 20 + ($random(seed) & 63);
            #(($random(seed) & 16383));
            if (choice < 4) begin
                det_resets = det_resets + 1;
                if (core_rst_n === 1'b1)
                    det_alone_resets = det_alone_resets + 1;
                det_rst_pin = 1'b0;
                #(reset_length);
                det_rst_pin = 1'b1;
            end else if (choice < 8) begin
                core_rst_pin = 1'b0;
                #(reset_length);
                core_rst_pin = 1'b1;
            end else if (choice < 10) begin
                offset = ($random(seed) & 65535) % reset_length;
                det_resets = det_resets + 1;
                det_rst_pin = 1'b0;
                #(offset);
                core_rst_pin = 1'b0;
                #(reset_length - offset);
                det_rst_pin = 1'b1;
                #(offset);
                core_rst_pin = 1'b1;
            end else if (choice < 12) begin
                offset = ($random(seed) & 65535) % reset_length;
                core_rst_pin = 1'b0;
                #(offset);
                det_resets = det_resets + 1;
                det_rst_pin = 1'b0;
                #(reset_length);
                core_rst_pin = 1'b1;
                #(offset);
                det_rst_pin = 1'b1;
            end else if (choice < 15) begin
                @(posedge core_clk);
                #1 link_enable = 1'b0;
                repeat (60 + ($random(seed) & 255)) @(posedge core_clk);
                #1 link_enable = 1'b1;
            end else begin
                @(posedge core_clk);
                #1 link_enable = 1'b0;
                repeat (20 + ($random(seed) & 63)) @(posedge core_clk);
                det_resets = det_resets + 1;
                det_alone_resets = det_alone_resets + 1;
                det_rst_pin = 1'b0;
                #(reset_length);
                det_rst_pin = 1'b1;
                repeat (60 + ($random(seed) & 63)) @(posedge core_clk);
                #1 link_enable = 1'b1;
            end
        end

        // Final drain without resets
        repeat (100) @(posedge core_clk);
        sending = 1'b0;
        ready_percent = 100;
        repeat (200) @(posedge core_clk);
        if (last_read != last_accepted)
            fail("words left after the final drain");
        if (pulses < det_alone_resets || pulses > det_resets)
            fail("det_reset_pulse count");
        $display("link_fifo det %0d ps core %0d ps reset %0d ps: accepted %0d read %0d lost %0d, det resets %0d (alone %0d), pulses %0d",
            det_period, core_period, reset_length, last_accepted, words_read, words_lost, det_resets, det_alone_resets, pulses);
        if (errors == 0)
            $display("PASS tb_link_fifo");
        else
            $display("FAIL tb_link_fifo: %0d errors", errors);
        $finish;
    end

endmodule
