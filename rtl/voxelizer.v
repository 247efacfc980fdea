// Voxelizer: turns an MLP into a tile-local voxel record for the partition
// that owns its axial quarter, and drops points outside the field of view. A
// skid register at the input keeps in_ready a flop output, so the crossbar's
// ready never reaches the MLP pipeline in the same cycle.
module voxelizer #(
    parameter BUCKETS = 128
) (
    input clk,
    input rst_n,
    input [1:0] part_id,
    input in_valid,
    output in_ready,
    input [15:0] in_x,
    input [15:0] in_y,
    input [15:0] in_z,
    input [13:0] x_origin,
    input [13:0] y_origin,
    input [13:0] z_origin,
    input [7:0] voxel_shift,
    output out_valid,
    input out_ready,
    output [31:0] out_record,
    output [1:0] out_dest,
    output cnt_outside_fov,
    output idle
);

    localparam integer AXIAL_LIMIT = 2 * BUCKETS;
    localparam integer QUARTER_MASK = BUCKETS / 2 - 1;

    reg skid_valid;
    reg [15:0] skid_x, skid_y, skid_z;
    reg stage_valid;
    reg stage_inside;
    reg [5:0] stage_ix, stage_iy;
    reg [7:0] stage_iz;
    reg record_valid;
    reg [6:0] record_tile;
    reg [10:0] record_voxel;
    reg [1:0] record_dest;
    reg outside_q;

    wire advance_out = ~record_valid | out_ready;
    wire advance_stage = ~stage_valid | advance_out;

    // Input skid
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            skid_valid <= 1'b0;
        else if (advance_stage)
            skid_valid <= 1'b0;
        else if (in_valid)
            skid_valid <= 1'b1;
    end

    always @(posedge clk) begin
        if (!advance_stage & !skid_valid & in_valid) begin
            skid_x <= in_x;
            skid_y <= in_y;
            skid_z <= in_z;
        end
    end

    assign in_ready = ~skid_valid;

    // Shift values above 7 read as 7
    wire [2:0] shift_xy = voxel_shift[3] ? 3'd7 : voxel_shift[2:0];
    wire [2:0] shift_z = voxel_shift[7] ? 3'd7 : voxel_shift[6:4];

    // Voxel indices
    wire source_valid = skid_valid | in_valid;
    wire [15:0] point_x = skid_valid ? skid_x : in_x;
    wire [15:0] point_y = skid_valid ? skid_y : in_y;
    wire [15:0] point_z = skid_valid ? skid_z : in_z;

    wire signed [16:0] offset_x = {point_x[15], point_x} - {{3{x_origin[13]}}, x_origin};
    wire signed [16:0] offset_y = {point_y[15], point_y} - {{3{y_origin[13]}}, y_origin};
    wire signed [16:0] offset_z = {point_z[15], point_z} - {{3{z_origin[13]}}, z_origin};

    wire signed [16:0] index_x = offset_x >>> shift_xy;
    wire signed [16:0] index_y = offset_y >>> shift_xy;
    wire signed [16:0] index_z = offset_z >>> shift_z;

    // Field of view
    wire inside_x = ~index_x[16] & (index_x[15:6] == 10'd0);
    wire inside_y = ~index_y[16] & (index_y[15:6] == 10'd0);
    wire inside_z = ~index_z[16] & (index_z[15:0] < AXIAL_LIMIT[15:0]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage_valid <= 1'b0;
        else if (advance_stage)
            stage_valid <= source_valid;
    end

    always @(posedge clk) begin
        if (advance_stage) begin
            stage_inside <= inside_x & inside_y & inside_z;
            stage_ix <= index_x[5:0];
            stage_iy <= index_y[5:0];
            stage_iz <= index_z[7:0];
        end
    end

    // Owner, tile and voxel in tile
    wire [5:0] axial_in_quarter = stage_iz[5:0] & QUARTER_MASK[5:0];
    wire [1:0] owner = (BUCKETS >= 128) ? stage_iz[7:6] : stage_iz[6:5];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_valid <= 1'b0;
            outside_q <= 1'b0;
        end else begin
            if (advance_out)
                record_valid <= stage_valid & stage_inside;
            outside_q <= advance_out & stage_valid & ~stage_inside;
        end
    end

    always @(posedge clk) begin
        if (advance_out) begin
            record_tile <= {axial_in_quarter[5:3], stage_iy[5:4], stage_ix[5:4]};
            record_voxel <= {axial_in_quarter[2:0], stage_iy[3:0], stage_ix[3:0]};
            record_dest <= owner;
        end
    end

    assign out_valid = record_valid;
    assign out_record = {1'b1, record_tile, record_voxel, part_id, 11'd0};
    assign out_dest = record_dest;
    assign cnt_outside_fov = outside_q;
    assign idle = ~skid_valid & ~stage_valid & ~record_valid;

endmodule
