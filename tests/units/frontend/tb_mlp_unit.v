// MLP unit testbench: golden vectors, latency and rate, then random input gaps and output stalls
`timescale 1ns/1ps

module tb_mlp_unit;

    // Idle pipeline: taken at E, out_valid at E+LATENCY-1, out at E+LATENCY
    localparam LATENCY = 9;
    localparam SINGLE_WORDS = 8;
    localparam BURST_WORDS = 256;

    integer seed;
    integer count;
    reg [8*256-1:0] vectors;
    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("count=%d", count)) count = 6840;
        if (!$value$plusargs("vectors=%s", vectors)) vectors = "mlp_vectors.hex";
    end

    reg clk = 1'b0;
    always #4.3475 clk = ~clk;
    reg rst_n = 1'b0;

    reg [159:0] table_in [0:6839];
    reg in_valid = 1'b0;
    reg [93:0] in_data = 94'd0;
    reg [7:0] tof_scale = 8'd0;
    wire in_ready;
    wire out_valid;
    reg out_ready = 1'b0;
    wire [15:0] out_x, out_y, out_z;
    wire idle;

    mlp_unit dut (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(in_valid),
        .in_ready(in_ready),
        .in_data(in_data),
        .tof_scale(tof_scale),
        .out_valid(out_valid),
        .out_ready(out_ready),
        .out_x(out_x),
        .out_y(out_y),
        .out_z(out_z),
        .idle(idle)
    );

    integer errors = 0;

    // Watchdog, a hang fails the bench
    initial begin
        #2000000;
        $display("FAIL tb_mlp_unit: time-out");
        $finish;
    end
    integer sent = 0;
    integer received = 0;
    integer valid_percent = 100;
    integer ready_percent = 100;
    integer cycles = 0;
    integer full_rate_cycles = 0;
    reg [47:0] expect;
    reg take;
    integer allowed = 0;
    reg timed = 1'b0;
    integer take_cycle [0:6839];
    integer valid_cycle [0:6839];
    integer out_cycle [0:6839];
    integer latency_errors = 0;
    reg shown = 1'b0;
    integer shown_cycle = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            cycles = cycles + 1;
            // Edge that put the output word up
            if (out_valid && !shown)
                shown_cycle = cycles - 1;
            shown = out_valid && !out_ready;
            if (out_valid && out_ready) begin
                expect = table_in[received][47:0];
                if ({out_x, out_y, out_z} !== expect) begin
                    errors = errors + 1;
                    if (errors <= 20)
                        $display("ERROR vector %0d: got %h %h %h expected %h %h %h", received,
                            out_x, out_y, out_z, expect[47:32], expect[31:16], expect[15:0]);
                end
                valid_cycle[received] = shown_cycle;
                out_cycle[received] = cycles;
                if (timed && (shown_cycle - take_cycle[received] != LATENCY - 1
                              || cycles - take_cycle[received] != LATENCY)) begin
                    errors = errors + 1;
                    latency_errors = latency_errors + 1;
                    if (latency_errors <= 10)
                        $display("ERROR vector %0d: taken at edge E, out_valid at E+%0d, taken from the output at E+%0d, expected E+%0d and E+%0d (latency %0d cycles)",
                            received, shown_cycle - take_cycle[received], cycles - take_cycle[received],
                            LATENCY - 1, LATENCY, LATENCY);
                end
                received = received + 1;
            end
            take = in_valid && in_ready;
            if (take) begin
                take_cycle[sent] = cycles;
                sent = sent + 1;
            end
            #0.5;
            if (!in_valid || take) begin
                in_valid = (sent < count) && (sent < allowed) && (($random(seed) % 100 + 100) % 100 < valid_percent);
                in_data = table_in[sent][157:64];
                tof_scale = table_in[sent][63:56];
            end
            out_ready = (($random(seed) % 100 + 100) % 100 < ready_percent);
        end
    end

    integer first;
    integer j;
    integer gaps;
    initial begin
        $readmemh(vectors, table_in);
        #50 rst_n = 1'b1;
        timed = 1'b1;

        // Single words into an idle pipeline, out_ready high
        repeat (SINGLE_WORDS) begin
            repeat (3) @(posedge clk);
            if (idle !== 1'b1 || out_valid !== 1'b0) begin
                errors = errors + 1;
                $display("ERROR pipeline not idle before single word %0d", sent);
            end
            allowed = sent + 1;
            wait (received == allowed);
        end
        $display("mlp_unit: %0d single words into an idle pipeline, last taken at edge E, out_valid at E+%0d, taken from the output at E+%0d, latency %0d cycles",
            SINGLE_WORDS, valid_cycle[SINGLE_WORDS - 1] - take_cycle[SINGLE_WORDS - 1],
            out_cycle[SINGLE_WORDS - 1] - take_cycle[SINGLE_WORDS - 1],
            out_cycle[SINGLE_WORDS - 1] - take_cycle[SINGLE_WORDS - 1]);

        // Back-to-back burst, one word a cycle in and out
        repeat (3) @(posedge clk);
        first = sent;
        allowed = sent + BURST_WORDS;
        wait (received == allowed);
        gaps = 0;
        for (j = first + 1; j < first + BURST_WORDS; j = j + 1)
            if (take_cycle[j] != take_cycle[j - 1] + 1 || out_cycle[j] != out_cycle[j - 1] + 1)
                gaps = gaps + 1;
        full_rate_cycles = out_cycle[first + BURST_WORDS - 1] - out_cycle[first] + 1;
        $display("mlp_unit: %0d back-to-back words taken in %0d cycles and delivered in %0d cycles",
            BURST_WORDS, take_cycle[first + BURST_WORDS - 1] - take_cycle[first] + 1, full_rate_cycles);
        if (gaps != 0) begin
            errors = errors + 1;
            $display("ERROR not one event a cycle: %0d gaps in a burst of %0d words", gaps, BURST_WORDS);
        end
        timed = 1'b0;

        // Random gaps and stalls over the remaining vectors
        allowed = count;
        wait (sent >= count / 4);
        valid_percent = 60;
        ready_percent = 50;
        wait (sent >= count / 2);
        valid_percent = 95;
        ready_percent = 20;
        wait (sent >= 3 * count / 4);
        valid_percent = 30;
        ready_percent = 90;
        wait (sent >= count);
        ready_percent = 100;
        repeat (50) @(posedge clk);
        if (received != count)
            begin
                errors = errors + 1;
                $display("ERROR received %0d of %0d", received, count);
            end
        if (idle !== 1'b1)
            begin
                errors = errors + 1;
                $display("ERROR not idle at the end");
            end
        $display("mlp_unit: %0d vectors checked, %0d errors", received, errors);
        if (errors == 0)
            $display("PASS tb_mlp_unit");
        else
            $display("FAIL tb_mlp_unit: %0d errors", errors);
        $finish;
    end

endmodule
