// Golden arithmetic and word formats for the sardine_bin testbench
package sardine_bin_tb_pkg;

    localparam int BUCKETS = 64;
    localparam int QUARTER = BUCKETS / 2;

    localparam bit [1:0] KIND_IDLE = 2'd0;
    localparam bit [1:0] KIND_EVENT = 2'd1;
    localparam bit [1:0] KIND_CONFIG = 2'd2;
    localparam bit [1:0] KIND_RESERVED = 2'd3;

    localparam bit [7:0] OP_WRITE = 8'h01;
    localparam bit [7:0] OP_START = 8'h02;
    localparam bit [7:0] OP_DRAIN = 8'h03;

    localparam bit [7:0] REG_TOF_SCALE = 8'h01;
    localparam bit [7:0] REG_X_ORIGIN = 8'h02;
    localparam bit [7:0] REG_Y_ORIGIN = 8'h03;
    localparam bit [7:0] REG_Z_ORIGIN = 8'h04;
    localparam bit [7:0] REG_VOXEL_SHIFT = 8'h05;
    localparam bit [7:0] REG_REPLAY_THRESHOLD = 8'h06;
    localparam bit [7:0] REG_REPLAY_CONTROL = 8'h07;

    localparam int TRAILER_BASE = 24'h180000;
    localparam int TOP_TRAILER = 24'h180010;
    localparam int TRAILER_MAGIC = 32'h5342494E;

    typedef struct packed {
        int tof_scale;
        int x_origin;
        int y_origin;
        int z_origin;
        int shift_xy;
        int shift_z;
    } geometry_t;

    typedef struct packed {
        bit infov;
        bit [1:0] owner;
        bit [6:0] tile;
        bit [10:0] voxel;
        bit [31:0] record;
    } mlp_result_t;

    function automatic geometry_t reset_geometry();
        geometry_t g;
        g.tof_scale = 16;
        g.x_origin = -128;
        g.y_origin = -128;
        g.z_origin = 0;
        g.shift_xy = 2;
        g.shift_z = 2;
        return g;
    endfunction

    function automatic longint signed14(bit [13:0] value);
        return longint'($signed(value));
    endfunction

    function automatic longint absolute(longint value);
        return (value < 0) ? -value : value;
    endfunction

    // MLP, voxel, field of view, owner and record
    function automatic mlp_result_t golden(bit [95:0] word, geometry_t g, int source);
        mlp_result_t r;
        longint ax, ay, az, bx, by, bz, tof;
        longint dx, dy, dz, sx, sy, sz;
        longint u, v, w, hi, length, e, m, recip, t, s;
        longint px, py, pz, ix, iy, iz, izq;
        ax = signed14(word[93:80]);
        ay = signed14(word[79:66]);
        az = signed14(word[65:52]);
        bx = signed14(word[51:38]);
        by = signed14(word[37:24]);
        bz = signed14(word[23:10]);
        tof = longint'($signed(word[9:0]));

        dx = bx - ax;
        dy = by - ay;
        dz = bz - az;
        sx = ax + bx;
        sy = ay + by;
        sz = az + bz;

        u = absolute(dx);
        v = absolute(dy);
        w = absolute(dz);
        hi = u;
        if (v > hi) hi = v;
        if (w > hi) hi = w;
        length = hi + ((u + v + w - hi) >>> 2);
        if (length == 0) length = 1;

        e = 0;
        while ((length >> (e + 1)) != 0) e = e + 1;
        m = ((length << 6) >> e) & 63;
        recip = ((64'sd1 << 21) + (64 + m) / 2) / (64 + m);

        t = tof * longint'(g.tof_scale);
        s = (t * recip) >>> (7 + e);
        if (s < -2048) s = -2048;
        if (s > 2047) s = 2047;

        px = (sx + ((dx * s) >>> 11)) >>> 1;
        py = (sy + ((dy * s) >>> 11)) >>> 1;
        pz = (sz + ((dz * s) >>> 11)) >>> 1;

        ix = (px - longint'(g.x_origin)) >>> g.shift_xy;
        iy = (py - longint'(g.y_origin)) >>> g.shift_xy;
        iz = (pz - longint'(g.z_origin)) >>> g.shift_z;

        r = '0;
        r.infov = (ix >= 0) && (ix < 64) && (iy >= 0) && (iy < 64) && (iz >= 0) && (iz < 2 * BUCKETS);
        if (r.infov) begin
            r.owner = 2'(iz / QUARTER);
            izq = iz % QUARTER;
            r.tile = 7'((izq >> 3) * 16 + (iy >> 4) * 4 + (ix >> 4));
            r.voxel = 11'((izq & 7) * 256 + (iy & 15) * 16 + (ix & 15));
            r.record = {1'b1, r.tile, r.voxel, 2'(source), 11'd0};
        end
        return r;
    endfunction

    function automatic bit [95:0] config_word(bit [7:0] opcode, bit [7:0] address, bit [31:0] data);
        return {KIND_CONFIG, 6'd0, opcode, address, data, 40'd0};
    endfunction

    function automatic bit [95:0] event_word(longint ax, longint ay, longint az, longint bx, longint by, longint bz,
                                             longint tof);
        return {KIND_EVENT, 14'(ax), 14'(ay), 14'(az), 14'(bx), 14'(by), 14'(bz), 10'(tof)};
    endfunction

    // Register write as config_regs applies it
    function automatic geometry_t apply_write(geometry_t g, bit [7:0] address, bit [31:0] data);
        geometry_t n;
        n = g;
        case (address)
            REG_TOF_SCALE: n.tof_scale = int'(data[7:0]);
            REG_X_ORIGIN: n.x_origin = int'(signed14(data[13:0]));
            REG_Y_ORIGIN: n.y_origin = int'(signed14(data[13:0]));
            REG_Z_ORIGIN: n.z_origin = int'(signed14(data[13:0]));
            REG_VOXEL_SHIFT: begin
                n.shift_xy = (data[3:0] > 7) ? 7 : int'(data[3:0]);
                n.shift_z = (data[7:4] > 7) ? 7 : int'(data[7:4]);
            end
            default: ;
        endcase
        return n;
    endfunction

    function automatic bit is_geometry(bit [7:0] address);
        return (address >= 8'h01) && (address <= 8'h05);
    endfunction

    function automatic bit is_register(bit [7:0] address);
        return (address >= 8'h01) && (address <= 8'h07);
    endfunction

    // DDR beat addresses. The image fields after the 4'h1 tag add up to only
    // 19 bits, so we put the tag in bits [23:20] and leave [19:17] zero, which
    // keeps the image clear of the rings and the trailers.
    function automatic int ring_address(int part, int bucket, int line);
        return (part << 18) | (bucket << 11) | line;
    endfunction

    function automatic int image_address(int part, int tile, int beat);
        return 24'h100000 | (part << 15) | (tile << 8) | beat;
    endfunction

endpackage
