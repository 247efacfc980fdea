// Packet split testbench: random link words of every kind, a frame controller
// that follows start and drain packets after a random delay, random stalls
`timescale 1ns/1ps

module tb_packet_split;

    parameter PART = 0;

    integer seed;
    integer words;
    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("words=%d", words)) words = 20000;
    end

    reg clk = 1'b0;
    always #4.3475 clk = ~clk;
    reg rst_n = 1'b0;

    reg in_valid = 1'b0;
    reg [95:0] in_data = 96'd0;
    wire in_ready;
    reg frame_open = 1'b0;
    wire ev_valid;
    reg ev_ready = 1'b0;
    wire [93:0] ev_data;
    wire cfg_req_valid;
    reg cfg_req_ready = 1'b0;
    wire [7:0] cfg_req_data;
    wire cnt_taken, cnt_outside, cnt_dropped, idle;

    packet_split dut (
        .clk(clk),
        .rst_n(rst_n),
        .part_id(PART[1:0]),
        .in_valid(in_valid),
        .in_ready(in_ready),
        .in_data(in_data),
        .frame_open(frame_open),
        .ev_valid(ev_valid),
        .ev_ready(ev_ready),
        .ev_data(ev_data),
        .cfg_req_valid(cfg_req_valid),
        .cfg_req_ready(cfg_req_ready),
        .cfg_req_data(cfg_req_data),
        .cnt_taken(cnt_taken),
        .cnt_outside(cnt_outside),
        .cnt_dropped(cnt_dropped),
        .idle(idle)
    );

    integer errors = 0;

    // Watchdog, a hang fails the bench
    initial begin
        #5000000;
        $display("FAIL tb_packet_split: time-out");
        $finish;
    end
    task fail(input [8*64-1:0] message);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR %0t: %0s", $time, message);
        end
    endtask

    // Expected outputs
    reg [93:0] ev_queue [0:65535];
    integer ev_head = 0, ev_tail = 0;
    reg [7:0] cfg_queue [0:65535];
    integer cfg_head = 0, cfg_tail = 0;
    integer expect_taken = 0, expect_outside = 0, expect_dropped = 0;
    integer seen_taken = 0, seen_outside = 0, seen_dropped = 0;
    integer starts = 0, drains = 0;
    integer taken_words = 0;

    // Stimulus mix
    integer valid_percent = 80;
    integer ev_ready_percent = 80;
    integer cfg_ready_percent = 70;
    integer config_percent = 10;
    integer burst = 0;

    function [95:0] random_word(input integer dummy);
        reg [1:0] kind;
        reg [7:0] opcode;
        integer r;
        begin
            r = ($random(seed) % 100 + 100) % 100;
            random_word = {$random(seed), $random(seed), $random(seed)};
            if (r < config_percent) begin
                kind = 2'd2;
                r = ($random(seed) & 7);
                opcode = (r < 3) ? 8'h02 : (r < 6) ? 8'h03 : (r == 6) ? 8'h01 : 8'h5a;
                random_word[87:80] = opcode;
                random_word[93:88] = 6'd0;
                random_word[39:0] = 40'd0;
            end else if (r < config_percent + 5)
                kind = 2'd3;
            else if (r < config_percent + 10)
                kind = 2'd0;
            else
                kind = 2'd1;
            if (burst > 0)
                kind = 2'd1;
            random_word[95:94] = kind;
        end
    endfunction

    // Frame controller model
    integer open_delay = -1;
    integer close_delay = -1;
    reg [7:0] packet [0:5];
    integer byte_index = 0;

    reg hold_start = 1'b0;
    reg hold_drain = 1'b0;
    reg take;
    integer sent = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            take = in_valid && in_ready;

            // Link words
            if (take) begin
                taken_words = taken_words + 1;
                if (hold_start || hold_drain)
                    fail("link word taken during a frame hold");
                if (cfg_head != cfg_tail)
                    fail("link word taken while packet bytes are pending");
                case (in_data[95:94])
                    2'd1: begin
                        if (PART == 0 && !frame_open)
                            expect_outside = expect_outside + 1;
                        else begin
                            ev_queue[ev_tail[15:0]] = in_data[93:0];
                            ev_tail = ev_tail + 1;
                            expect_taken = expect_taken + 1;
                        end
                    end
                    2'd2: begin
                        if (PART == 0) begin
                            cfg_queue[cfg_tail[15:0]] = in_data[87:80];
                            cfg_queue[cfg_tail[15:0] + 16'd1] = in_data[79:72];
                            cfg_queue[cfg_tail[15:0] + 16'd2] = in_data[71:64];
                            cfg_queue[cfg_tail[15:0] + 16'd3] = in_data[63:56];
                            cfg_queue[cfg_tail[15:0] + 16'd4] = in_data[55:48];
                            cfg_queue[cfg_tail[15:0] + 16'd5] = in_data[47:40];
                            cfg_tail = cfg_tail + 6;
                        end else
                            expect_dropped = expect_dropped + 1;
                    end
                    2'd3: expect_dropped = expect_dropped + 1;
                    default: ;
                endcase
            end

            // Coincidence output
            if (ev_valid && ev_ready) begin
                if (ev_head == ev_tail)
                    fail("unexpected coincidence");
                else if (ev_data !== ev_queue[ev_head[15:0]])
                    fail("coincidence mismatch");
                ev_head = ev_head + 1;
            end

            // Configuration bytes and the frame they command
            if (cfg_req_valid && cfg_req_ready) begin
                if (cfg_head == cfg_tail)
                    fail("unexpected configuration byte");
                else if (cfg_req_data !== cfg_queue[cfg_head[15:0]])
                    fail("configuration byte mismatch");
                cfg_head = cfg_head + 1;
                packet[byte_index] = cfg_req_data;
                byte_index = byte_index + 1;
                if (byte_index == 6) begin
                    byte_index = 0;
                    if (packet[0] == 8'h02) begin
                        starts = starts + 1;
                        hold_start = 1'b1;
                        if (!frame_open)
                            open_delay = $random(seed) & 15;
                    end
                    if (packet[0] == 8'h03) begin
                        drains = drains + 1;
                        hold_drain = 1'b1;
                        if (frame_open)
                            close_delay = $random(seed) & 31;
                    end
                end
            end else begin
                if (frame_open)
                    hold_start = 1'b0;
                if (!frame_open)
                    hold_drain = 1'b0;
            end

            seen_taken = seen_taken + cnt_taken;
            seen_outside = seen_outside + cnt_outside;
            seen_dropped = seen_dropped + cnt_dropped;

            #0.5;
            if (open_delay == 0)
                frame_open = 1'b1;
            if (close_delay == 0)
                frame_open = 1'b0;
            if (open_delay >= 0)
                open_delay = open_delay - 1;
            if (close_delay >= 0)
                close_delay = close_delay - 1;
            if (PART != 0 && ($random(seed) & 63) == 0)
                frame_open = ~frame_open;
            if (take || !in_valid) begin
                if (sent < words) begin
                    in_valid = burst > 0 || (($random(seed) % 100 + 100) % 100 < valid_percent);
                    if (in_valid) begin
                        in_data = random_word(0);
                        sent = sent + 1;
                        if (burst > 0)
                            burst = burst - 1;
                    end
                end else
                    in_valid = 1'b0;
            end
            ev_ready = (($random(seed) % 100 + 100) % 100 < ev_ready_percent);
            cfg_req_ready = (($random(seed) % 100 + 100) % 100 < cfg_ready_percent);
        end
    end

    // Coincidences back to back at one a cycle
    integer streak = 0;
    integer best_streak = 0;
    always @(posedge clk) begin
        if (in_valid && in_ready && in_data[95:94] == 2'd1)
            streak = streak + 1;
        else
            streak = 0;
        if (streak > best_streak)
            best_streak = streak;
    end

    integer phase;
    initial begin
        #50 rst_n = 1'b1;
        for (phase = 0; phase < 8; phase = phase + 1) begin
            valid_percent = 40 + ($random(seed) & 63);
            ev_ready_percent = 30 + ($random(seed) & 63);
            cfg_ready_percent = 30 + ($random(seed) & 63);
            repeat (words / 10) @(posedge clk);
        end

        // Open frame, full rate
        wait (cfg_head == cfg_tail && !hold_start && !hold_drain);
        @(posedge clk);
        #0.6;
        frame_open = 1'b1;
        config_percent = 0;
        valid_percent = 100;
        ev_ready_percent = 100;
        burst = 300;
        repeat (400) @(posedge clk);
        if (best_streak < 250)
            fail("coincidences not taken at one a cycle");

        // Drain everything
        config_percent = 10;
        ev_ready_percent = 100;
        cfg_ready_percent = 100;
        wait (sent >= words);
        repeat (200) @(posedge clk);
        if (hold_start || hold_drain) begin
            #0.6 frame_open = hold_start;
            repeat (20) @(posedge clk);
        end
        repeat (100) @(posedge clk);
        if (ev_head != ev_tail || cfg_head != cfg_tail)
            fail("outputs left over");
        if (idle !== 1'b1)
            fail("not idle at the end");
        if (seen_taken != expect_taken || seen_outside != expect_outside || seen_dropped != expect_dropped)
            fail("counter pulses");
        $display("packet_split part %0d: words %0d taken %0d outside %0d dropped %0d, starts %0d drains %0d, longest run %0d",
            PART, taken_words, seen_taken, seen_outside, seen_dropped, starts, drains, best_streak);
        if (errors == 0)
            $display("PASS tb_packet_split");
        else
            $display("FAIL tb_packet_split: %0d errors", errors);
        $finish;
    end

endmodule
