// Voxelizer testbench: golden vectors for one BUCKETS value, random gaps and
// stalls; geometry changes only while the unit is idle, as between frames
`timescale 1ns/1ps

module tb_voxelizer;

    parameter BUCKETS = 128;
    localparam COUNT = 7200;
    localparam [1:0] PART = 2'd2;

    integer seed;
    reg [8*256-1:0] vectors;
    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("vectors=%s", vectors)) vectors = "voxel_vectors_128.hex";
    end

    reg clk = 1'b0;
    always #4.3475 clk = ~clk;
    reg rst_n = 1'b0;

    reg [143:0] table_in [0:COUNT-1];
    reg in_valid = 1'b0;
    reg [47:0] point = 48'd0;
    reg [41:0] origin = 42'd0;
    reg [7:0] voxel_shift = 8'd0;
    wire in_ready;
    wire out_valid;
    reg out_ready = 1'b0;
    wire [31:0] out_record;
    wire [1:0] out_dest;
    wire cnt_outside_fov;
    wire idle;

    voxelizer #(.BUCKETS(BUCKETS)) dut (
        .clk(clk),
        .rst_n(rst_n),
        .part_id(PART),
        .in_valid(in_valid),
        .in_ready(in_ready),
        .in_x(point[47:32]),
        .in_y(point[31:16]),
        .in_z(point[15:0]),
        .x_origin(origin[41:28]),
        .y_origin(origin[27:14]),
        .z_origin(origin[13:0]),
        .voxel_shift(voxel_shift),
        .out_valid(out_valid),
        .out_ready(out_ready),
        .out_record(out_record),
        .out_dest(out_dest),
        .cnt_outside_fov(cnt_outside_fov),
        .idle(idle)
    );

    integer errors = 0;

    // Watchdog, a hang fails the bench
    initial begin
        #2000000;
        $display("FAIL tb_voxelizer: time-out");
        $finish;
    end
    integer sent = 0;
    integer expect_index = 0;
    integer outside_expected = 0;
    integer outside_seen = 0;
    integer inside_seen = 0;
    integer valid_percent = 100;
    integer ready_percent = 100;
    reg take;
    reg [49:0] config_next;

    function [49:0] config_of(input integer index);
        config_of = {table_in[index][93:80], table_in[index][77:64], table_in[index][61:48], table_in[index][47:40]};
    endfunction

    always @(posedge clk) begin
        if (rst_n) begin
            take = in_valid && in_ready;
            if (take) begin
                if (table_in[sent][39:36] == 4'd0)
                    outside_expected = outside_expected + 1;
                sent = sent + 1;
            end
            if (cnt_outside_fov === 1'b1)
                outside_seen = outside_seen + 1;
            if (out_valid && out_ready) begin
                while (expect_index < COUNT && table_in[expect_index][39:36] == 4'd0)
                    expect_index = expect_index + 1;
                if (expect_index >= COUNT || out_record !== (table_in[expect_index][31:0] | {19'd0, PART, 11'd0})
                        || out_dest !== table_in[expect_index][33:32]) begin
                    errors = errors + 1;
                    if (errors <= 20)
                        $display("ERROR vector %0d: got %h dest %0d expected %h dest %0d", expect_index,
                            out_record, out_dest, table_in[expect_index][31:0], table_in[expect_index][33:32]);
                end
                expect_index = expect_index + 1;
                inside_seen = inside_seen + 1;
            end
            #0.5;
            if (!in_valid || take) begin
                in_valid = 1'b0;
                if (sent < COUNT && (($random(seed) % 100 + 100) % 100 < valid_percent)) begin
                    config_next = config_of(sent);
                    if (config_next == {origin, voxel_shift}) begin
                        in_valid = 1'b1;
                        point = table_in[sent][143:96];
                    end else if (idle && !take) begin
                        {origin, voxel_shift} = config_next;
                    end
                end
            end
            out_ready = (($random(seed) % 100 + 100) % 100 < ready_percent);
        end
    end

    initial begin
        $readmemh(vectors, table_in);
        #50 rst_n = 1'b1;
        wait (sent >= COUNT / 4);
        valid_percent = 70;
        ready_percent = 40;
        wait (sent >= COUNT / 2);
        valid_percent = 100;
        ready_percent = 10;
        wait (sent >= 3 * COUNT / 4);
        valid_percent = 30;
        ready_percent = 100;
        wait (sent >= COUNT);
        ready_percent = 100;
        repeat (20) @(posedge clk);
        if (outside_seen != outside_expected) begin
            errors = errors + 1;
            $display("ERROR outside count %0d, expected %0d", outside_seen, outside_expected);
        end
        if (inside_seen != COUNT - outside_expected) begin
            errors = errors + 1;
            $display("ERROR %0d records, expected %0d", inside_seen, COUNT - outside_expected);
        end
        if (idle !== 1'b1) begin
            errors = errors + 1;
            $display("ERROR not idle at the end");
        end
        $display("voxelizer BUCKETS %0d: %0d vectors, %0d records, %0d outside", BUCKETS, sent, inside_seen, outside_seen);
        if (errors == 0)
            $display("PASS tb_voxelizer");
        else
            $display("FAIL tb_voxelizer: %0d errors", errors);
        $finish;
    end

endmodule
