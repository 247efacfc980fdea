// MLP unit testbench: golden vectors with random input gaps and output stalls
`timescale 1ns/1ps

module tb_mlp_unit;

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
    integer first_take = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            cycles = cycles + 1;
            if (out_valid && out_ready) begin
                expect = table_in[received][47:0];
                if ({out_x, out_y, out_z} !== expect) begin
                    errors = errors + 1;
                    if (errors <= 20)
                        $display("ERROR vector %0d: got %h %h %h expected %h %h %h", received,
                            out_x, out_y, out_z, expect[47:32], expect[31:16], expect[15:0]);
                end
                received = received + 1;
            end
            take = in_valid && in_ready;
            if (take && sent == 0)
                first_take = cycles;
            if (take)
                sent = sent + 1;
            #0.5;
            if (!in_valid || take) begin
                in_valid = (sent < count) && (($random(seed) % 100 + 100) % 100 < valid_percent);
                in_data = table_in[sent][157:64];
                tof_scale = table_in[sent][63:56];
            end
            out_ready = (($random(seed) % 100 + 100) % 100 < ready_percent);
        end
    end

    integer start_cycle;
    initial begin
        $readmemh(vectors, table_in);
        #50 rst_n = 1'b1;

        // Full rate first, which also measures the latency
        wait (out_valid);
        @(negedge clk);
        $display("mlp_unit: out_valid %0d cycles after the edge that takes the input", cycles - first_take);
        start_cycle = cycles;
        wait (sent >= count / 4);
        full_rate_cycles = cycles - start_cycle;
        if (received + 12 < sent || full_rate_cycles > count / 4)
            begin
                errors = errors + 1;
                $display("ERROR not one event a cycle: %0d sent in %0d cycles", sent, cycles);
            end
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
