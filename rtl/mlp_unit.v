// MLP unit: most-likely point of a coincidence on its line of response, one
// event a cycle in nine stages. The TOF offset is scaled by a reciprocal of the
// approximate LOR length (a 64-entry table and a shift by the length's
// exponent), clamped to the crystal span and applied to the crystal midpoint.
// A stage advances when it is empty or the next stage advances.
module mlp_unit (
    input clk,
    input rst_n,
    input in_valid,
    output in_ready,
    input [93:0] in_data,
    input [7:0] tof_scale,
    output out_valid,
    input out_ready,
    output [15:0] out_x,
    output [15:0] out_y,
    output [15:0] out_z,
    output idle
);

    integer i;

    // Stage control
    reg [9:1] valid;
    wire [9:1] advance;

    assign advance[9] = ~valid[9] | out_ready;
    assign advance[8:1] = ~valid[8:1] | advance[9:2];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            valid <= 9'd0;
        else begin
            for (i = 1; i <= 9; i = i + 1) begin
                if (advance[i])
                    valid[i] <= (i == 1) ? in_valid : valid[i-1];
            end
        end
    end

    assign in_ready = advance[1];
    assign out_valid = valid[9];
    assign idle = ~|valid;

    // Stage 1: differences, sums, magnitudes, scaled TOF
    wire signed [14:0] ax = {in_data[93], in_data[93:80]};
    wire signed [14:0] ay = {in_data[79], in_data[79:66]};
    wire signed [14:0] az = {in_data[65], in_data[65:52]};
    wire signed [14:0] bx = {in_data[51], in_data[51:38]};
    wire signed [14:0] by = {in_data[37], in_data[37:24]};
    wire signed [14:0] bz = {in_data[23], in_data[23:10]};
    wire signed [9:0] tof = in_data[9:0];

    wire signed [14:0] dx_in = bx - ax;
    wire signed [14:0] dy_in = by - ay;
    wire signed [14:0] dz_in = bz - az;
    wire [13:0] ux_in = dx_in[14] ? -dx_in[13:0] : dx_in[13:0];
    wire [13:0] uy_in = dy_in[14] ? -dy_in[13:0] : dy_in[13:0];
    wire [13:0] uz_in = dz_in[14] ? -dz_in[13:0] : dz_in[13:0];
    wire signed [17:0] scaled_tof = tof * $signed({1'b0, tof_scale});

    reg signed [14:0] dx1, dy1, dz1, sx1, sy1, sz1;
    reg [13:0] ux1, uy1, uz1;
    reg signed [17:0] t1;

    always @(posedge clk) begin
        if (advance[1]) begin
            dx1 <= dx_in;
            dy1 <= dy_in;
            dz1 <= dz_in;
            sx1 <= ax + bx;
            sy1 <= ay + by;
            sz1 <= az + bz;
            ux1 <= ux_in;
            uy1 <= uy_in;
            uz1 <= uz_in;
            t1 <= scaled_tof;
        end
    end

    // Stage 2: largest magnitude and sum of all three
    wire [13:0] max_xy = (ux1 > uy1) ? ux1 : uy1;
    wire [13:0] max_xyz = (max_xy > uz1) ? max_xy : uz1;

    reg signed [14:0] dx2, dy2, dz2, sx2, sy2, sz2;
    reg [13:0] high2;
    reg [15:0] total2;
    reg signed [17:0] t2;

    always @(posedge clk) begin
        if (advance[2]) begin
            dx2 <= dx1;
            dy2 <= dy1;
            dz2 <= dz1;
            sx2 <= sx1;
            sy2 <= sy1;
            sz2 <= sz1;
            high2 <= max_xyz;
            total2 <= {2'b00, ux1} + {2'b00, uy1} + {2'b00, uz1};
            t2 <= t1;
        end
    end

    // Stage 3: approximate length, at least 1
    // The low bits of these wires are dropped by the floor shifts.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] others = total2 - {2'b00, high2};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [14:0] length_raw = {1'b0, high2} + {1'b0, others[15:2]};
    wire [14:0] length_in = (length_raw == 15'd0) ? 15'd1 : length_raw;

    reg signed [14:0] dx3, dy3, dz3, sx3, sy3, sz3;
    reg [14:0] length3;
    reg signed [17:0] t3;

    always @(posedge clk) begin
        if (advance[3]) begin
            dx3 <= dx2;
            dy3 <= dy2;
            dz3 <= dz2;
            sx3 <= sx2;
            sy3 <= sy2;
            sz3 <= sz2;
            length3 <= length_in;
            t3 <= t2;
        end
    end

    // Stage 4: exponent, mantissa and reciprocal
    reg [3:0] exponent_in;
    reg [15:0] recip;

    always @(*) begin
        exponent_in = 4'd0;
        for (i = 1; i < 15; i = i + 1) begin
            if (length3[i])
                exponent_in = i[3:0];
        end
    end

    /* verilator lint_off UNUSEDSIGNAL */
    wire [14:0] normalized = length3 << (4'd14 - exponent_in);
    /* verilator lint_on UNUSEDSIGNAL */
    wire [5:0] mantissa = normalized[13:8];

    // floor((2**21 + (64 + m) / 2) / (64 + m))
    always @(*) begin
        case (mantissa)
            6'd0: recip = 16'd32768;
            6'd1: recip = 16'd32264;
            6'd2: recip = 16'd31775;
            6'd3: recip = 16'd31301;
            6'd4: recip = 16'd30840;
            6'd5: recip = 16'd30394;
            6'd6: recip = 16'd29959;
            6'd7: recip = 16'd29537;
            6'd8: recip = 16'd29127;
            6'd9: recip = 16'd28728;
            6'd10: recip = 16'd28340;
            6'd11: recip = 16'd27962;
            6'd12: recip = 16'd27594;
            6'd13: recip = 16'd27236;
            6'd14: recip = 16'd26887;
            6'd15: recip = 16'd26546;
            6'd16: recip = 16'd26214;
            6'd17: recip = 16'd25891;
            6'd18: recip = 16'd25575;
            6'd19: recip = 16'd25267;
            6'd20: recip = 16'd24966;
            6'd21: recip = 16'd24672;
            6'd22: recip = 16'd24385;
            6'd23: recip = 16'd24105;
            6'd24: recip = 16'd23831;
            6'd25: recip = 16'd23564;
            6'd26: recip = 16'd23302;
            6'd27: recip = 16'd23046;
            6'd28: recip = 16'd22795;
            6'd29: recip = 16'd22550;
            6'd30: recip = 16'd22310;
            6'd31: recip = 16'd22075;
            6'd32: recip = 16'd21845;
            6'd33: recip = 16'd21620;
            6'd34: recip = 16'd21400;
            6'd35: recip = 16'd21183;
            6'd36: recip = 16'd20972;
            6'd37: recip = 16'd20764;
            6'd38: recip = 16'd20560;
            6'd39: recip = 16'd20361;
            6'd40: recip = 16'd20165;
            6'd41: recip = 16'd19973;
            6'd42: recip = 16'd19784;
            6'd43: recip = 16'd19600;
            6'd44: recip = 16'd19418;
            6'd45: recip = 16'd19240;
            6'd46: recip = 16'd19065;
            6'd47: recip = 16'd18893;
            6'd48: recip = 16'd18725;
            6'd49: recip = 16'd18559;
            6'd50: recip = 16'd18396;
            6'd51: recip = 16'd18236;
            6'd52: recip = 16'd18079;
            6'd53: recip = 16'd17924;
            6'd54: recip = 16'd17772;
            6'd55: recip = 16'd17623;
            6'd56: recip = 16'd17476;
            6'd57: recip = 16'd17332;
            6'd58: recip = 16'd17190;
            6'd59: recip = 16'd17050;
            6'd60: recip = 16'd16913;
            6'd61: recip = 16'd16777;
            6'd62: recip = 16'd16644;
            default: recip = 16'd16513;
        endcase
    end

    reg signed [14:0] dx4, dy4, dz4, sx4, sy4, sz4;
    reg [3:0] exponent4;
    reg [15:0] recip4;
    reg signed [17:0] t4;

    always @(posedge clk) begin
        if (advance[4]) begin
            dx4 <= dx3;
            dy4 <= dy3;
            dz4 <= dz3;
            sx4 <= sx3;
            sy4 <= sy3;
            sz4 <= sz3;
            exponent4 <= exponent_in;
            recip4 <= recip;
            t4 <= t3;
        end
    end

    // Stage 5: TOF times reciprocal, as two byte products
    wire signed [25:0] product_high = t4 * $signed({1'b0, recip4[15:8]});
    wire signed [25:0] product_low = t4 * $signed({1'b0, recip4[7:0]});

    reg signed [14:0] dx5, dy5, dz5, sx5, sy5, sz5;
    reg [3:0] exponent5;
    reg signed [25:0] high5;
    reg signed [25:0] low5;

    always @(posedge clk) begin
        if (advance[5]) begin
            dx5 <= dx4;
            dy5 <= dy4;
            dz5 <= dz4;
            sx5 <= sx4;
            sy5 <= sy4;
            sz5 <= sz4;
            exponent5 <= exponent4;
            high5 <= product_high;
            low5 <= product_low;
        end
    end

    // Stage 6: full product
    wire signed [33:0] product = {high5, 8'd0} + {{8{low5[25]}}, low5};

    reg signed [14:0] dx6, dy6, dz6, sx6, sy6, sz6;
    reg [3:0] exponent6;
    reg signed [33:0] product6;

    always @(posedge clk) begin
        if (advance[6]) begin
            dx6 <= dx5;
            dy6 <= dy5;
            dz6 <= dz5;
            sx6 <= sx5;
            sy6 <= sy5;
            sz6 <= sz5;
            exponent6 <= exponent5;
            product6 <= product;
        end
    end

    // Stage 7: LOR fraction, shifted by 7 + e and clamped
    wire [4:0] shift = {1'b0, exponent6} + 5'd7;
    wire signed [33:0] fraction_wide = product6 >>> shift;
    wire in_range = (fraction_wide[33:11] == {23{fraction_wide[33]}});
    wire signed [11:0] fraction_in = in_range ? fraction_wide[11:0] : (fraction_wide[33] ? 12'h800 : 12'h7ff);

    reg signed [14:0] dx7, dy7, dz7, sx7, sy7, sz7;
    reg signed [11:0] fraction7;

    always @(posedge clk) begin
        if (advance[7]) begin
            dx7 <= dx6;
            dy7 <= dy6;
            dz7 <= dz6;
            sx7 <= sx6;
            sy7 <= sy6;
            sz7 <= sz6;
            fraction7 <= fraction_in;
        end
    end

    // Stage 8: partial products along the LOR
    // The fraction splits into its signed upper and unsigned lower six bits.
    // Bits 5:0 of the lower product never reach bit 11 of the whole product,
    // so they are not kept.
    wire signed [5:0] fraction_upper = fraction7[11:6];
    wire signed [6:0] fraction_lower = {1'b0, fraction7[5:0]};

    wire signed [20:0] upper_x = dx7 * fraction_upper;
    wire signed [20:0] upper_y = dy7 * fraction_upper;
    wire signed [20:0] upper_z = dz7 * fraction_upper;
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [20:0] lower_x = dx7 * fraction_lower;
    wire signed [20:0] lower_y = dy7 * fraction_lower;
    wire signed [20:0] lower_z = dz7 * fraction_lower;
    /* verilator lint_on UNUSEDSIGNAL */

    reg signed [14:0] sx8, sy8, sz8;
    reg signed [20:0] upper_x8, upper_y8, upper_z8;
    reg signed [14:0] lower_x8, lower_y8, lower_z8;

    always @(posedge clk) begin
        if (advance[8]) begin
            sx8 <= sx7;
            sy8 <= sy7;
            sz8 <= sz7;
            upper_x8 <= upper_x;
            upper_y8 <= upper_y;
            upper_z8 <= upper_z;
            lower_x8 <= lower_x[20:6];
            lower_y8 <= lower_y[20:6];
            lower_z8 <= lower_z[20:6];
        end
    end

    // Stage 9: point
    // One three-input add gives (s * 2^11 + d * fraction) / 2^12, which is
    // what the crystal sum plus the offset, halved, came to.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [21:0] point_x = {upper_x8[20], upper_x8} + {{7{lower_x8[14]}}, lower_x8} + {{2{sx8[14]}}, sx8, 5'd0};
    wire [21:0] point_y = {upper_y8[20], upper_y8} + {{7{lower_y8[14]}}, lower_y8} + {{2{sy8[14]}}, sy8, 5'd0};
    wire [21:0] point_z = {upper_z8[20], upper_z8} + {{7{lower_z8[14]}}, lower_z8} + {{2{sz8[14]}}, sz8, 5'd0};
    /* verilator lint_on UNUSEDSIGNAL */

    reg [15:0] x9, y9, z9;

    always @(posedge clk) begin
        if (advance[9]) begin
            x9 <= point_x[21:6];
            y9 <= point_y[21:6];
            z9 <= point_z[21:6];
        end
    end

    assign out_x = x9;
    assign out_y = y9;
    assign out_z = z9;

endmodule
