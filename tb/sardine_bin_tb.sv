`timescale 1ns/1ps

// Self-checking testbench of sardine_bin
module sardine_bin_tb;
    import sardine_bin_tb_pkg::*;

    // Run options
    string test_name;
    int seed;
    bit seed_given;
    real core_period;
    real det_period;
    int stall_pct;
    int latency_min;
    int latency_max;
    longint watchdog_ns;
    int window_cycles;
    int frame_events;

    // Ports
    logic core_clk = 1'b0;
    logic det_clk = 1'b0;
    logic core_rst_n = 1'b1;
    logic det_rst_n = 1'b1;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic [8:0] scan_in = '0;
    wire [8:0] scan_out;

    logic [3:0] ev_valid = '0;
    logic [95:0] ev_data [4];
    wire [3:0] ev_ready;

    wire mc_cmd_valid;
    logic mc_cmd_ready = 1'b0;
    wire mc_cmd_write;
    wire [23:0] mc_cmd_addr;
    wire [127:0] mc_wdata;
    logic mc_rdata_valid = 1'b0;
    logic [127:0] mc_rdata = '0;
    wire [1:0] frame_state;

    sardine_bin dut (
        .core_clk       (core_clk),
        .det_clk        (det_clk),
        .core_rst_n     (core_rst_n),
        .det_rst_n      (det_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .ev0_valid      (ev_valid[0]),
        .ev0_ready      (ev_ready[0]),
        .ev0_data       (ev_data[0]),
        .ev1_valid      (ev_valid[1]),
        .ev1_ready      (ev_ready[1]),
        .ev1_data       (ev_data[1]),
        .ev2_valid      (ev_valid[2]),
        .ev2_ready      (ev_ready[2]),
        .ev2_data       (ev_data[2]),
        .ev3_valid      (ev_valid[3]),
        .ev3_ready      (ev_ready[3]),
        .ev3_data       (ev_data[3]),
        .mc_cmd_valid   (mc_cmd_valid),
        .mc_cmd_ready   (mc_cmd_ready),
        .mc_cmd_write   (mc_cmd_write),
        .mc_cmd_addr    (mc_cmd_addr),
        .mc_wdata       (mc_wdata),
        .mc_rdata_valid (mc_rdata_valid),
        .mc_rdata       (mc_rdata),
        .frame_state    (frame_state)
    );

    // Random numbers, own generator so that runs repeat on every simulator
    longint unsigned rng_state = 64'h9E3779B97F4A7C15;

    function automatic int unsigned rnd();
        rng_state = rng_state ^ (rng_state << 13);
        rng_state = rng_state ^ (rng_state >> 7);
        rng_state = rng_state ^ (rng_state << 17);
        return rng_state[63:32];
    endfunction

    function automatic void reseed(int value);
        rng_state = 64'h9E3779B97F4A7C15 ^ (longint'(value) * 64'hBF58476D1CE4E5B9);
        void'(rnd());
    endfunction

    function automatic int rand_range(int low, int high);
        return low + int'(rnd() % (high - low + 1));
    endfunction

    function automatic bit chance(int percent);
        return (rnd() % 100) < percent;
    endfunction

    // Errors
    int errors = 0;
    int errors_printed = 0;
    longint core_cycle = 0;

    function automatic void fail(string message);
        errors = errors + 1;
        if (errors_printed < 60) begin
            $display("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
            errors_printed = errors_printed + 1;
        end
    endfunction

    function automatic void note(string message);
        $display("NOTE  at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    endfunction

    // Reset state seen by the monitors
    bit judging = 1'b0;
    real det_assert_time = 0.0;
    real core_assert_time = 0.0;
    int det_edges_in_core_reset = 0;
    int det_edges_since_release = 100;
    int core_edges_since_release = 100;
    bit ready0_pending = 1'b0;
    bit ready123_pending = 1'b0;
    int det_resets = 0;
    int core_resets = 0;
    int reads_dropped = 0;

    // Frame state as seen on the port
    logic [1:0] fs_seen = 2'd0;
    int dut_frame = 0;
    int frame_serial = 0;
    int frames_checked = 0;

    // Link-order model of link 0 (config_regs executes packets in link order)
    bit l0_open = 1'b0;
    int l0_frame = 0;
    int closed_drops = 0;
    int closed_drop_frames = 0;
    int threshold_lines = 1024;
    bit early_replay = 1'b1;
    longint replay_write_cycle = 0;
    int replay_bucket [4];
    geometry_t regs_geometry;
    geometry_t generate_geometry;
    geometry_t frame_geometry [int];

    // Expected data, keyed by frame
    localparam int C_TAKEN = 0;
    localparam int C_FOV_OUT = 1;
    localparam int C_DROP_CLOSED = 2;
    localparam int C_CFG_DROP = 3;
    localparam int C_BINNED = 4;
    localparam int C_DET_RESETS = 5;
    localparam int C_EXECUTED = 8;
    localparam int C_IGNORED = 9;

    int expect_count [int];
    int expect_hist [longint];
    bit expect_used [int];

    function automatic int count_key(int frame, int part, int which);
        return (frame * 4 + part) * 16 + which;
    endfunction

    function automatic longint hist_key(int frame, int part, int tile, int voxel, int source);
        return ((((longint'(frame) * 4 + part) * 128 + tile) * 2048 + voxel) * 4) + source;
    endfunction

    function automatic int used_key(int frame, int part, int tile);
        return (frame * 4 + part) * 128 + tile;
    endfunction

    function automatic void bump(int frame, int part, int which);
        int key;
        key = count_key(frame, part, which);
        if (expect_count.exists(key)) expect_count[key] = expect_count[key] + 1;
        else expect_count[key] = 1;
    endfunction

    function automatic int expected(int frame, int part, int which);
        int key;
        key = count_key(frame, part, which);
        return expect_count.exists(key) ? expect_count[key] : 0;
    endfunction

    function automatic void add_record(int frame, int part, int tile, int voxel, int source);
        longint key;
        key = hist_key(frame, part, tile, voxel, source);
        if (expect_hist.exists(key)) expect_hist[key] = expect_hist[key] + 1;
        else expect_hist[key] = 1;
        expect_used[used_key(frame, part, tile)] = 1'b1;
        bump(frame, part, C_BINNED);
    endfunction

    // Uncertain words around detector resets: each goes to a voxel of its own,
    // so that the image says whether the word was binned or discarded.
    localparam int TAG_TILE_BASE = BUCKETS * 3 / 4;
    localparam int MAX_DISCARD = 10;
    int tag_next [4];
    int tag_frame [$];
    int tag_link [$];
    int tag_epoch [$];
    int tag_part [$];
    int tag_tile [$];
    int tag_voxel [$];
    real tag_offset [$];
    int last_tag [4];
    int max_discard_seen = 0;

    // Link drivers
    localparam int PROFILE_WORKLOAD = 0;
    localparam int PROFILE_MIXED = 1;
    localparam int PROFILE_SPREAD = 2;
    localparam int PROFILE_TAG = 3;
    localparam int PROFILE_TARGET = 4;

    // One queue per link: Verilator 5.046 empties a queue that sits in an
    // unpacked array when pop_front() or delete(index) is called on it with a
    // variable index, so the four are kept apart.
    bit [127:0] queue0 [$];
    bit [127:0] queue1 [$];
    bit [127:0] queue2 [$];
    bit [127:0] queue3 [$];

    function automatic int queue_size(int link);
        case (link)
            0: return queue0.size();
            1: return queue1.size();
            2: return queue2.size();
            default: return queue3.size();
        endcase
    endfunction

    // Each queue is popped in a statement of its own. Verilator 5.046 folds
    // a case of pop_front() returns into one conditional expression that
    // pops all four queues, so words queued on the other links were lost.
    function automatic bit [127:0] queue_pop(int link);
        bit [127:0] item;
        item = '0;
        case (link)
            0: begin
                item = queue0[0];
                void'(queue0.pop_front());
            end
            1: begin
                item = queue1[0];
                void'(queue1.pop_front());
            end
            2: begin
                item = queue2[0];
                void'(queue2.pop_front());
            end
            default: begin
                item = queue3[0];
                void'(queue3.pop_front());
            end
        endcase
        return item;
    endfunction

    function automatic void queue_push(int link, bit [127:0] item);
        case (link)
            0: queue0.push_back(item);
            1: queue1.push_back(item);
            2: queue2.push_back(item);
            default: queue3.push_back(item);
        endcase
    endfunction

    bit stream_on [4];
    int profile [4];
    int gap_pct [4];
    bit holding [4];
    bit held_from_queue [4];
    int queued_before [4];
    bit [127:0] hold_word [4];
    longint taken_words [4];
    longint taken_total = 0;
    real last_taken_time [4];
    bit window_active = 1'b0;
    longint window_events = 0;
    longint window_beats = 0;
    longint window_reads = 0;
    longint window_ready_cycles [4];
    longint window_det_cycles = 0;
    longint window_full_cycles [4];
    longint window_full_parts [5];

    // Tile sets per owner
    int tile_set [4][16];
    int tile_count [4];
    int alternate [4];
    int share_eighths [4];

    // Workload owners, drawn by share or taken in turn on each link
    bit owners_in_turn = 1'b0;
    longint workload_index [4];
    // Tiles taken in turn over all events aimed at an owner, or by each link
    // for its own events aimed at that owner (+alternate=link)
    bit alternate_per_link = 1'b0;
    int link_alternate [4][4];

    // Memory controller model
    bit [127:0] memory [int];
    int memory_serial [int];
    bit [127:0] return_data [$];
    longint return_due [$];
    int return_part [$];
    longint last_due = 0;
    int inject_read;
    bit trace_replays;
    int trace_bucket [4];
    int replay_control;
    int ring_reads_returned = 0;
    int outstanding [4];
    int max_outstanding [4];

    // Port held off once a ring holds a given number of lines
    int hold_part = -1;
    int watch_part = -1;
    int hold_bucket = -1;
    int hold_lines = 0;
    int hold_cycles = 0;
    longint hold_end = 0;
    int ring_writes_total [4];
    longint first_read_cycle = 0;
    int first_read_lines = 0;
    int reuse_line = -1;

    // Port trackers, per frame
    int ring_written [4][128];
    int ring_read [4][128];
    bit bucket_replayed [4][128];
    int max_ring_lines = 0;
    int ring_lines_read [4];
    longint replayed_records [4];
    int replay_hist [longint];
    int tile_changes [4];
    int full_rings [4];
    int writeback_tile [4];
    int writeback_next [4];
    int load_tile [4];
    int load_next [4];
    int writebacks [4];
    int loads [4];
    bit image_written [4][128];
    bit [16:0] trailer_seen;
    logic [1:0] port_state = 2'd0;
    longint first_replay_cycle = -1;
    longint frame_begin_cycle = 0;
    int ring_full_total = 0;
    int start_counted = 0;

    // Last trailers, for the runs' own figures
    bit [127:0] last_trailer [4][4];

    function automatic longint replay_key(int part, int tile, int voxel, int source);
        return ((longint'(part) * 128 + tile) * 2048 + voxel) * 4 + source;
    endfunction

    // Event generation
    function automatic bit [95:0] aimed_event(int owner, int tile, int voxel, bit with_tof, bit keep_tile,
                                              bit zero_length);
        geometry_t g;
        longint izq, ix, iy, iz, px, py, pz, d [3], p [3], tof;
        bit [95:0] word;
        mlp_result_t r;
        g = generate_geometry;
        izq = (tile >> 4) * 8 + (voxel >> 8);
        iy = ((tile >> 2) & 3) * 16 + ((voxel >> 4) & 15);
        ix = (tile & 3) * 16 + (voxel & 15);
        iz = owner * QUARTER + izq;
        px = g.x_origin + (ix << g.shift_xy) + (rnd() % (1 << g.shift_xy));
        py = g.y_origin + (iy << g.shift_xy) + (rnd() % (1 << g.shift_xy));
        pz = g.z_origin + (iz << g.shift_z) + (rnd() % (1 << g.shift_z));
        p[0] = px;
        p[1] = py;
        p[2] = pz;
        for (int i = 0; i < 3; i++) begin
            d[i] = zero_length ? 0 : rand_range(-1500, 1500) >>> rand_range(0, 6);
            if (p[i] + d[i] > 8191 || p[i] + d[i] < -8192 || p[i] - d[i] > 8191 || p[i] - d[i] < -8192) d[i] = 0;
        end
        // A few tries with a TOF difference of random scale, then none
        for (int attempt = 0; attempt < 4; attempt++) begin
            tof = with_tof ? rand_range(-511, 511) >>> rand_range(0, 8) : 0;
            word = event_word(p[0] - d[0], p[1] - d[1], p[2] - d[2], p[0] + d[0], p[1] + d[1], p[2] + d[2], tof);
            if (!keep_tile) return word;
            r = golden(word, g, 0);
            if (r.infov && r.owner == 2'(owner) && r.tile == 7'(tile)) return word;
        end
        word[9:0] = 10'd0;
        return word;
    endfunction

    // An event just outside one face of the field of view
    function automatic bit [95:0] edge_event();
        geometry_t g;
        longint ix, iy, iz, px, py, pz;
        g = generate_geometry;
        ix = rand_range(0, 63);
        iy = rand_range(0, 63);
        iz = rand_range(0, 2 * BUCKETS - 1);
        case (rnd() % 6)
            0: ix = -1;
            1: ix = 64;
            2: iy = -1;
            3: iy = 64;
            4: iz = -1;
            default: iz = 2 * BUCKETS;
        endcase
        px = g.x_origin + ix * (1 << g.shift_xy);
        py = g.y_origin + iy * (1 << g.shift_xy);
        pz = g.z_origin + iz * (1 << g.shift_z);
        return event_word(px, py, pz, px, py, pz, rand_range(-511, 511));
    endfunction

    function automatic int pick_owner_by_share();
        int draw;
        int sum;
        draw = int'(rnd() % 8);
        sum = 0;
        for (int o = 0; o < 4; o++) begin
            sum = sum + share_eighths[o];
            if (draw < sum) return o;
        end
        return 3;
    endfunction

    function automatic bit [127:0] next_tag(int owner);
        int index;
        int tile;
        int voxel;
        bit [95:0] word;
        mlp_result_t r;
        index = tag_next[owner];
        tag_next[owner] = index + 1;
        tile = TAG_TILE_BASE + index / 2048;
        voxel = index % 2048;
        word = aimed_event(owner, tile, voxel, 1'b0, 1'b0, 1'b0);
        r = golden(word, generate_geometry, 0);
        if (!r.infov || r.owner != 2'(owner) || r.tile != 7'(tile) || r.voxel != 11'(voxel)) begin
            fail($sformatf("bench tag generation missed owner %0d tile %0d voxel %0d", owner, tile, voxel));
        end
        return {1'b1, 3'd0, 2'(owner), 7'(tile), 11'(voxel), 8'd0, word};
    endfunction

    function automatic bit [127:0] generate_word(int link);
        int owner;
        int tile;
        int draw;
        bit [95:0] word;
        case (profile[link])
            PROFILE_WORKLOAD: begin
                if (owners_in_turn) owner = int'((workload_index[link] + link) % 4);
                else owner = pick_owner_by_share();
                workload_index[link] = workload_index[link] + 1;
                if (alternate_per_link) begin
                    tile = tile_set[owner][link_alternate[link][owner]];
                    link_alternate[link][owner] = (link_alternate[link][owner] + 1) % tile_count[owner];
                end else begin
                    tile = tile_set[owner][alternate[owner]];
                    alternate[owner] = (alternate[owner] + 1) % tile_count[owner];
                end
                return {32'd0, aimed_event(owner, tile, rand_range(0, 2047), 1'b1, 1'b1, 1'b0)};
            end
            PROFILE_SPREAD, PROFILE_TARGET: begin
                owner = rand_range(0, 3);
                tile = tile_set[owner][rand_range(0, tile_count[owner] - 1)];
                return {32'd0, aimed_event(owner, tile, rand_range(0, 2047), 1'b1, 1'b1, 1'b0)};
            end
            PROFILE_TAG: begin
                return next_tag(rand_range(0, 3));
            end
            default: begin
                draw = rand_range(0, 99);
                owner = rand_range(0, 3);
                tile = tile_set[owner][rand_range(0, tile_count[owner] - 1)];
                if (draw < 80) begin
                    word = aimed_event(owner, tile, rand_range(0, 2047), 1'b1, 1'b1, 1'b0);
                end else if (draw < 83) begin
                    word = {KIND_EVENT, 14'(rnd()), 14'(rnd()), 14'(rnd()), 14'(rnd()), 14'(rnd()), 14'(rnd()), 10'(rnd())};
                end else if (draw < 86) begin
                    word = aimed_event(owner, tile, rand_range(0, 2047), 1'b1, 1'b1, 1'b1);
                end else if (draw < 90) begin
                    word = edge_event();
                end else if (draw < 94) begin
                    word = {KIND_IDLE, 30'(rnd()), 32'(rnd()), 32'(rnd())};
                end else if (draw < 97 || link == 0) begin
                    word = {KIND_RESERVED, 30'(rnd()), 32'(rnd()), 32'(rnd())};
                end else begin
                    word = {KIND_CONFIG, 30'(rnd()), 32'(rnd()), 32'(rnd())};
                end
                return {32'd0, word};
            end
        endcase
    endfunction

    // Scoreboard, fed by every word that a link takes
    function automatic void count_event(int frame, int link, bit [95:0] word, bit [31:0] tag);
        mlp_result_t r;
        geometry_t g;
        if (tag[31]) begin
            tag_frame.push_back(frame);
            tag_link.push_back(link);
            tag_epoch.push_back(det_resets);
            tag_part.push_back(int'(tag[27:26]));
            tag_tile.push_back(int'(tag[25:19]));
            tag_voxel.push_back(int'(tag[18:8]));
            tag_offset.push_back(-1.0);
            last_tag[link] = tag_frame.size() - 1;
            return;
        end
        g = frame_geometry.exists(frame) ? frame_geometry[frame] : reset_geometry();
        r = golden(word, g, link);
        bump(frame, link, C_TAKEN);
        if (!r.infov) bump(frame, link, C_FOV_OUT);
        else add_record(frame, int'(r.owner), int'(r.tile), int'(r.voxel), link);
    endfunction

    function automatic void config_packet(bit [95:0] word);
        bit [7:0] opcode;
        bit [7:0] address;
        bit [31:0] data;
        opcode = word[87:80];
        address = word[79:72];
        data = word[71:40];
        case (opcode)
            OP_WRITE: begin
                if (address == REG_REPLAY_THRESHOLD) begin
                    threshold_lines = (int'(data[12:0]) < 4 ? 4 : (int'(data[12:0]) > 8188 ? 8188 : int'(data[12:0])) + 3) / 4;
                end
                if (address == REG_REPLAY_CONTROL) early_replay = data[0];
                if (address == REG_REPLAY_THRESHOLD || address == REG_REPLAY_CONTROL) replay_write_cycle = core_cycle;
                if (l0_open) begin
                    if (is_geometry(address) || !is_register(address)) bump(l0_frame, 0, C_IGNORED);
                    else bump(l0_frame, 0, C_EXECUTED);
                end else begin
                    regs_geometry = apply_write(regs_geometry, address, data);
                end
            end
            OP_START: begin
                if (l0_open) begin
                    bump(l0_frame, 0, C_IGNORED);
                end else begin
                    l0_frame = l0_frame + 1;
                    l0_open = 1'b1;
                    frame_geometry[l0_frame] = regs_geometry;
                    // The start moves the closed-frame drops into this frame's trailer
                    expect_count[count_key(l0_frame, 0, C_DROP_CLOSED)] = closed_drops;
                    closed_drops = 0;
                end
            end
            OP_DRAIN: begin
                if (l0_open) begin
                    bump(l0_frame, 0, C_EXECUTED);
                    l0_open = 1'b0;
                end
            end
            default: begin
                if (l0_open) bump(l0_frame, 0, C_IGNORED);
            end
        endcase
    endfunction

    function automatic void link_taken(int link, bit [127:0] item);
        bit [95:0] word;
        bit [1:0] kind;
        word = item[95:0];
        kind = word[95:94];
        taken_words[link] = taken_words[link] + 1;
        taken_total = taken_total + 1;
        last_taken_time[link] = $realtime;
        if (window_active) window_events = window_events + 1;
        if (link == 0) begin
            case (kind)
                KIND_EVENT: begin
                    if (l0_open) count_event(l0_frame, 0, word, item[127:96]);
                    else closed_drops = closed_drops + 1;
                end
                KIND_CONFIG: config_packet(word);
                KIND_RESERVED: if (l0_open) bump(l0_frame, 0, C_CFG_DROP);
                default: ;
            endcase
        end else begin
            if (fs_seen == 2'd0 || dut_frame == 0) begin
                fail($sformatf("link %0d took a word while the frame is closed", link));
                return;
            end
            case (kind)
                KIND_EVENT: count_event(dut_frame, link, word, item[127:96]);
                KIND_CONFIG, KIND_RESERVED: bump(dut_frame, link, C_CFG_DROP);
                default: ;
            endcase
        end
    endfunction

    // Link drivers and detector-side reset checks
    always @(posedge det_clk) begin
        if (!core_rst_n) det_edges_in_core_reset = det_edges_in_core_reset + 1;
        if (judging && core_rst_n && det_rst_n) begin
            det_edges_since_release = det_edges_since_release + 1;
            if (ready0_pending && ev_ready[0]) ready0_pending = 1'b0;
            if (ready123_pending && fs_seen == 2'd1 && ev_ready[3:1] == 3'b111) ready123_pending = 1'b0;
            if (det_edges_since_release == 7) begin
                if (ready0_pending) fail("ev0_ready not high within 6 det_clk cycles of the later reset release");
                if (ready123_pending && fs_seen == 2'd1) fail("ev1-3_ready not high within 6 det_clk cycles of a detector reset release");
                ready0_pending = 1'b0;
                ready123_pending = 1'b0;
            end
        end

        if (window_active) begin
            window_det_cycles = window_det_cycles + 1;
            for (int k = 0; k < 4; k++) if (ev_ready[k]) window_ready_cycles[k] = window_ready_cycles[k] + 1;
        end
        // core_rst_n reaches the link side through a synchronizer, so a link
        // may still take words on the first three det_clk edges of a core
        // reset. Those words belong to the lost frame and are dropped here.
        for (int k = 0; k < 4; k++) begin
            if (judging && holding[k] && ev_ready[k]) begin
                if (!det_rst_n && $realtime - det_assert_time > 0.5) begin
                    fail($sformatf("link %0d took a word during det_rst_n", k));
                    holding[k] = 1'b0;
                end else if (!core_rst_n) begin
                    if (det_edges_in_core_reset > 3) fail($sformatf("link %0d took a word during core_rst_n", k));
                    holding[k] = 1'b0;
                end else begin
                    link_taken(k, hold_word[k]);
                    holding[k] = 1'b0;
                end
            end
            if (judging && (!det_rst_n && $realtime - det_assert_time > 0.5 || !core_rst_n && det_edges_in_core_reset > 3)
                && ev_ready[k]) begin
                fail($sformatf("ev%0d_ready high during a reset", k));
            end
            if (!holding[k]) begin
                if (queue_size(k) > 0) begin
                    for (int j = 0; j < 4; j++) queued_before[j] = queue_size(j);
                    hold_word[k] = queue_pop(k);
                    holding[k] = 1'b1;
                    held_from_queue[k] = 1'b1;

                    // Exactly one word leaves the queues
                    for (int j = 0; j < 4; j++) begin
                        if (queue_size(j) != queued_before[j] - int'(j == k)) begin
                            fail($sformatf("link %0d pop left link %0d's queue at %0d words, was %0d",
                                           k, j, queue_size(j), queued_before[j]));
                        end
                    end
                end else if (stream_on[k] && !chance(gap_pct[k])) begin
                    hold_word[k] = generate_word(k);
                    holding[k] = 1'b1;
                    held_from_queue[k] = 1'b0;
                end
            end
            ev_valid[k] <= holding[k];
            ev_data[k] <= holding[k] ? hold_word[k][95:0] : {3{rnd()}};
        end
    end

    always @(posedge det_rst_n or posedge core_rst_n) begin
        if (det_rst_n && core_rst_n && judging) begin
            det_edges_since_release = 0;
            ready0_pending = 1'b1;
            ready123_pending = (fs_seen == 2'd1);
        end
    end

    always @(negedge core_rst_n) begin
        det_edges_in_core_reset = 0;
        if (judging) begin
            reads_dropped = reads_dropped + return_data.size();
            return_data.delete();
            return_due.delete();
            return_part.delete();
            for (int p = 0; p < 4; p++) outstanding[p] = 0;
            lose_frame();
        end
        for (int p = 0; p < 4; p++) ring_writes_total[p] = 0;
        hold_part = -1;
        hold_end = 0;
    end

    // A core reset loses the frame in progress and the link-order state
    function automatic void lose_frame();
        expect_count.delete();
        expect_hist.delete();
        expect_used.delete();
        frame_geometry.delete();
        tag_frame.delete();
        tag_link.delete();
        tag_epoch.delete();
        tag_part.delete();
        tag_tile.delete();
        tag_voxel.delete();
        tag_offset.delete();
        l0_open = 1'b0;
        l0_frame = 0;
        closed_drops = 0;
        dut_frame = 0;
        threshold_lines = 1024;
        early_replay = 1'b1;
        regs_geometry = reset_geometry();
    endfunction

    function automatic void begin_frame_trackers();
        for (int p = 0; p < 4; p++) begin
            for (int t = 0; t < 128; t++) begin
                ring_written[p][t] = 0;
                ring_read[p][t] = 0;
                bucket_replayed[p][t] = 1'b0;
                image_written[p][t] = 1'b0;
            end
            ring_lines_read[p] = 0;
            replayed_records[p] = 0;
            writeback_next[p] = 0;
            load_next[p] = 0;
            writeback_tile[p] = -1;
            load_tile[p] = -1;
            writebacks[p] = 0;
            loads[p] = 0;
            replay_bucket[p] = -1;
            tile_changes[p] = 0;
            full_rings[p] = 0;
            max_outstanding[p] = 0;
        end
        replay_hist.delete();
        trailer_seen = '0;
        first_replay_cycle = -1;
        frame_begin_cycle = core_cycle;
    endfunction

    // Commands on the memory port
    function automatic void ring_command(bit write, int part, int bucket, int line, bit [127:0] data);
        bit [31:0] record;
        if (write) begin
            if (line != ring_written[part][bucket] % 2048) begin
                fail($sformatf("ring write part %0d bucket %0d line %0d, expected line %0d", part, bucket, line,
                               ring_written[part][bucket] % 2048));
            end
            if (ring_written[part][bucket] - ring_read[part][bucket] >= 2048) begin
                fail($sformatf("ring write part %0d bucket %0d line %0d before its replay read", part, bucket, line));
            end
            if (part == watch_part && bucket == hold_bucket && ring_written[part][bucket] == 2048) reuse_line = ring_writes_total[part];
            ring_written[part][bucket] = ring_written[part][bucket] + 1;
            ring_writes_total[part] = ring_writes_total[part] + 1;
            if (ring_written[part][bucket] - ring_read[part][bucket] == 2048) full_rings[part] = full_rings[part] + 1;
            if (part == hold_part && bucket == hold_bucket && ring_written[part][bucket] - ring_read[part][bucket] == hold_lines) begin
                hold_end = core_cycle + hold_cycles;
                hold_part = -1;
                note($sformatf("port held off for %0d cycles with %0d lines in part %0d bucket %0d's ring", hold_cycles,
                               hold_lines, part, bucket));
            end
            if (ring_written[part][bucket] - ring_read[part][bucket] > max_ring_lines) begin
                max_ring_lines = ring_written[part][bucket] - ring_read[part][bucket];
            end
            for (int i = 0; i < 4; i++) begin
                record = data[32 * i +: 32];
                if (record[31] && (record[30:24] != 7'(bucket) || record[10:0] != 11'd0)) begin
                    fail($sformatf("ring write part %0d bucket %0d holds record %08h", part, bucket, record));
                end
            end
        end else begin
            if (ring_read[part][bucket] >= ring_written[part][bucket]) begin
                fail($sformatf("ring read part %0d bucket %0d line %0d of no line written in this frame", part, bucket,
                               line));
            end else if (line != ring_read[part][bucket] % 2048) begin
                fail($sformatf("ring read part %0d bucket %0d line %0d, expected line %0d", part, bucket, line,
                               ring_read[part][bucket] % 2048));
            end
            // A replay that starts below the threshold, with early replay off,
            // in an open frame and with no ring full, was queued too soon. A
            // register write needs a while to reach the partitions, so the
            // check waits 200 cycles after one.
            if (bucket != replay_bucket[part]) begin
                if (part == watch_part && bucket == hold_bucket && ring_read[part][bucket] == 0) begin
                    first_read_cycle = core_cycle;
                    first_read_lines = ring_written[part][bucket];
                end
                if (!early_replay && fs_seen == 2'd1 && core_cycle - replay_write_cycle > 200 && ring_written[part][bucket] - ring_read[part][bucket] < threshold_lines
                    && max_ring_lines < 2048) begin
                    fail($sformatf("part %0d replays bucket %0d with %0d lines in its ring, below the threshold's %0d", part,
                                   bucket, ring_written[part][bucket] - ring_read[part][bucket], threshold_lines));
                end
                replay_bucket[part] = bucket;
                tile_changes[part] = tile_changes[part] + 1;
            end
            if (ring_written[part][bucket] - ring_read[part][bucket] == 2048) full_rings[part] = full_rings[part] - 1;
            ring_read[part][bucket] = ring_read[part][bucket] + 1;
            ring_lines_read[part] = ring_lines_read[part] + 1;
            if (trace_replays && bucket != trace_bucket[part]) begin
                $display("TRACE cycle %0d part %0d replay bucket %0d, %0d lines waiting, resident load tile %0d, write-backs %0d",
                         core_cycle, part, bucket, ring_written[part][bucket] - ring_read[part][bucket] + 1, load_tile[part],
                         writebacks[part]);
                trace_bucket[part] = bucket;
            end
            bucket_replayed[part][bucket] = 1'b1;
            if (first_replay_cycle < 0) first_replay_cycle = core_cycle;
            for (int i = 0; i < 4; i++) begin
                record = data[32 * i +: 32];
                if (record[31]) begin
                    longint key;
                    key = replay_key(part, int'(record[30:24]), int'(record[23:13]), int'(record[12:11]));
                    if (replay_hist.exists(key)) replay_hist[key] = replay_hist[key] + 1;
                    else replay_hist[key] = 1;
                    replayed_records[part] = replayed_records[part] + 1;
                end
            end
        end
    endfunction

    function automatic void image_command(bit write, int address, int part, int tile, int beat);
        if (write) begin
            image_written[part][tile] = 1'b1;
            if (writeback_next[part] == 0) begin
                if (beat != 0) fail($sformatf("write-back part %0d tile %0d starts at beat %0d", part, tile, beat));
                writeback_tile[part] = tile;
                writeback_next[part] = beat + 1;
            end else begin
                if (tile != writeback_tile[part] || beat != writeback_next[part]) begin
                    fail($sformatf("write-back part %0d tile %0d beat %0d, expected tile %0d beat %0d", part, tile,
                                   beat, writeback_tile[part], writeback_next[part]));
                end
                writeback_next[part] = beat + 1;
            end
            if (writeback_next[part] >= 256) begin
                writeback_next[part] = 0;
                writebacks[part] = writebacks[part] + 1;
            end
        end else begin
            if (!memory_serial.exists(address) || memory_serial[address] != frame_serial) begin
                fail($sformatf("tile load part %0d tile %0d beat %0d reads a beat not written in this frame", part,
                               tile, beat));
            end
            if (load_next[part] == 0) begin
                if (beat != 0) fail($sformatf("tile load part %0d tile %0d starts at beat %0d", part, tile, beat));
                load_tile[part] = tile;
                load_next[part] = beat + 1;
            end else begin
                if (tile != load_tile[part] || beat != load_next[part]) begin
                    fail($sformatf("tile load part %0d tile %0d beat %0d, expected tile %0d beat %0d", part, tile,
                                   beat, load_tile[part], load_next[part]));
                end
                load_next[part] = beat + 1;
            end
            if (load_next[part] >= 256) begin
                load_next[part] = 0;
                loads[part] = loads[part] + 1;
            end
        end
    endfunction

    function automatic void trailer_command(bit write, int address);
        int index;
        string missing;
        index = address - TRAILER_BASE;
        if (!write) begin
            fail($sformatf("read of trailer beat %06h", address));
            return;
        end
        if (port_state != 2'd3) begin
            fail($sformatf("frame %0d: trailer beat %06h written while frame_state is %0d, not draining", dut_frame,
                           address, port_state));
        end
        if (trailer_seen[index]) fail($sformatf("frame %0d: trailer beat %06h written twice", dut_frame, address));
        if (index < 16 && index % 4 != 0 && !trailer_seen[index - 1]) begin
            fail($sformatf("trailer beat %06h written ahead of the beat before it", address));
        end

        // The top trailer closes the frame, so every partition beat goes first
        if (index == 16 && trailer_seen[15:0] != 16'hFFFF) begin
            missing = "";
            for (int i = 0; i < 16; i++) if (!trailer_seen[i]) missing = {missing, $sformatf(" %06h", TRAILER_BASE + i)};
            fail($sformatf("frame %0d: top trailer %06h written ahead of partition trailer beats%s", dut_frame, address,
                           missing));
        end
        trailer_seen[index] = 1'b1;
    endfunction

    function automatic void memory_command(bit write, bit [23:0] address, bit [127:0] data);
        int a;
        int part;
        int lat;
        bit [127:0] value;
        a = int'(address);
        part = -1;
        if (trailer_seen[16]) begin
            fail($sformatf("frame %0d: %s of beat %06h after the top trailer", dut_frame, write ? "write" : "read",
                           address));
        end
        if (address[23:20] == 4'h0 || address[23:17] == 7'b0001_000) begin
            part = int'(address[23:20] == 4'h0 ? address[19:18] : address[16:15]);
            if (trailer_seen[4 * part +: 4] != 4'd0) begin
                fail($sformatf("frame %0d: part %0d %s of beat %06h after its trailer", dut_frame, part,
                               write ? "write" : "read", address));
            end
        end
        if (address[23:20] == 4'h0) begin
            part = int'(address[19:18]);
            ring_command(write, part, int'(address[17:11]), int'(address[10:0]), write ? data : memory[a]);
        end else if (address[23:17] == 7'b0001_000) begin
            part = int'(address[16:15]);
            image_command(write, a, part, int'(address[14:8]), int'(address[7:0]));
        end else if (a >= TRAILER_BASE && a <= TOP_TRAILER) begin
            trailer_command(write, a);
        end else begin
            fail($sformatf("%s of beat %06h, outside the DDR map", write ? "write" : "read", address));
        end
        if (write) begin
            memory[a] = data;
            memory_serial[a] = frame_serial;
        end else begin
            value = memory.exists(a) ? memory[a] : {rnd(), rnd(), rnd(), rnd()};
            lat = rand_range(latency_min, latency_max);
            last_due = (core_cycle + lat - 1 > last_due + 1) ? core_cycle + lat - 1 : last_due + 1;
            if (part >= 0 && address[23:20] == 4'h0) begin
                ring_reads_returned = ring_reads_returned + 1;
                if (ring_reads_returned == inject_read) begin
                    value[13] = !value[13];
                    note($sformatf("bench fault: bit 13 of the ring beat read from %06h flipped", address));
                end
            end
            return_data.push_back(value);
            return_due.push_back(last_due);
            return_part.push_back(part);
            if (part >= 0) begin
                outstanding[part] = outstanding[part] + 1;
                if (outstanding[part] > max_outstanding[part]) max_outstanding[part] = outstanding[part];
            end
        end
    endfunction

    real core_edge_time = 0.0;

    always @(posedge core_clk) core_edge_time = $realtime;

    // Controller model and core-side monitors
    always @(posedge core_clk) begin
        logic [1:0] fs;
        int part;
        int full_parts;
        core_cycle = core_cycle + 1;
        fs = frame_state;
        if (!core_rst_n) begin
            core_edges_since_release = 0;
            if (judging && $realtime - core_assert_time > 0.5) begin
                if (mc_cmd_valid !== 1'b0) fail("mc_cmd_valid not low during core_rst_n");
                if (frame_state !== 2'd0) fail("frame_state not 0 during core_rst_n");
            end
            fs_seen = 2'd0;
            mc_rdata_valid <= 1'b0;
        end else if (judging) begin
            core_edges_since_release = core_edges_since_release + 1;
            if (core_edges_since_release <= 2) begin
                if (mc_cmd_valid !== 1'b0) fail("mc_cmd_valid not low in the first cycle after core_rst_n release");
                if (frame_state !== 2'd0) fail("frame_state not 0 in the first cycle after core_rst_n release");
            end

            if (fs != fs_seen) begin
                if (!(fs_seen == 2'd0 && (fs == 2'd2 || fs == 2'd1) || fs_seen == 2'd2 && fs == 2'd1
                      || fs_seen == 2'd1 && fs == 2'd3 || fs_seen == 2'd3 && fs == 2'd0)) begin
                    fail($sformatf("frame_state went from %0d to %0d", fs_seen, fs));
                end
                if (fs_seen == 2'd0) begin
                    dut_frame = dut_frame + 1;
                    frame_serial = frame_serial + 1;
                    begin_frame_trackers();
                    if (dut_frame > l0_frame) fail("a frame opened without a start packet taken on link 0");
                end
            end

            if (mc_cmd_valid === 1'b1 && fs == 2'd0) fail($sformatf("command %06h offered while frame_state is 0", mc_cmd_addr));
            if (mc_cmd_valid === 1'b1 && mc_cmd_ready) begin
                port_state = fs;
                memory_command(mc_cmd_write, mc_cmd_addr, mc_wdata);
                if (window_active) begin
                    window_beats = window_beats + 1;
                    if (!mc_cmd_write) window_reads = window_reads + 1;
                end
            end

            // Partitions with a full ring at the port
            if (window_active) begin
                full_parts = 0;
                for (int p = 0; p < 4; p++) begin
                    if (full_rings[p] > 0) begin
                        window_full_cycles[p] = window_full_cycles[p] + 1;
                        full_parts = full_parts + 1;
                    end
                end
                window_full_parts[full_parts] = window_full_parts[full_parts] + 1;
            end

            if (fs_seen == 2'd3 && fs == 2'd0) begin
                fs_seen = fs;
                frame_end_check();
            end
            fs_seen = fs;

            if (return_data.size() > 0 && return_due[0] <= core_cycle) begin
                mc_rdata_valid <= 1'b1;
                mc_rdata <= return_data.pop_front();
                void'(return_due.pop_front());
                part = return_part.pop_front();
                if (part >= 0) outstanding[part] = outstanding[part] - 1;
            end else begin
                mc_rdata_valid <= 1'b0;
                mc_rdata <= {rnd(), rnd(), rnd(), rnd()};
            end
        end
        mc_cmd_ready <= !chance(stall_pct) && core_cycle >= hold_end;
    end

    // Frame-end check of the image and the five trailers
    function automatic int image_count(int part, int tile, int voxel);
        int a;
        a = image_address(part, tile, voxel >> 3);
        if (!memory.exists(a) || !memory_serial.exists(a) || memory_serial[a] != frame_serial) return 0;
        return int'(memory[a][16 * (voxel & 7) +: 16]);
    endfunction

    function automatic void resolve_tags(int frame, bit [127:0] trailers [4][4]);
        int count;
        int discards;
        int epoch;
        bit gap;
        string outcomes;
        for (int k = 0; k < 4; k++) begin
            epoch = -1;
            discards = 0;
            gap = 1'b0;
            for (int i = 0; i < tag_frame.size(); i++) begin
                if (tag_frame[i] != frame || tag_link[i] != k) continue;
                if (tag_epoch[i] != epoch) begin
                    epoch = tag_epoch[i];
                    discards = 0;
                    gap = 1'b0;
                end
                count = trailers[tag_part[i]][0][tag_tile[i]] ? image_count(tag_part[i], tag_tile[i], tag_voxel[i]) : 0;
                if (count > 1) fail($sformatf("link %0d word binned %0d times", k, count));
                if (count >= 1) begin
                    if (gap) fail($sformatf("link %0d binned a word after a discarded one with no reset between", k));
                    add_record(frame, tag_part[i], tag_tile[i], tag_voxel[i], k);
                    bump(frame, k, C_TAKEN);
                end else begin
                    gap = 1'b1;
                    discards = discards + 1;
                    if (discards > max_discard_seen) max_discard_seen = discards;
                    if (epoch == det_resets) fail($sformatf("link %0d lost a word with no detector reset after it", k));
                    if (discards == MAX_DISCARD + 1) fail($sformatf("link %0d lost more than %0d words to one detector reset", k,
                                                                    MAX_DISCARD));
                end
            end
        end
        outcomes = "";
        for (int i = 0; i < tag_frame.size(); i++) begin
            if (tag_frame[i] != frame || tag_offset[i] < 0.0) continue;
            count = trailers[tag_part[i]][0][tag_tile[i]] ? image_count(tag_part[i], tag_tile[i], tag_voxel[i]) : 0;
            outcomes = {outcomes, $sformatf(" %0.1f:%s", tag_offset[i], count ? "kept" : "lost")};
            if (tag_offset[i] >= 150.0 && count == 0) fail($sformatf("word taken %0.1f ns before a detector reset was lost",
                                                                     tag_offset[i]));
        end
        if (outcomes != "") $display("INFO  reset sweep, ns from the word's edge to det_rst_n low:%s", outcomes);
    endfunction

    function automatic void frame_end_check();
        int frame;
        int used;
        int saturated;
        int mismatches;
        int replay_mismatches;
        int expect_total;
        int got;
        int replays;
        int swaps;
        int executed;
        bit [127:0] trailers [4][4];
        bit [127:0] top;
        bit [31:0] word;
        frame = dut_frame;
        frames_checked = frames_checked + 1;

        for (int i = 0; i < 17; i++) begin
            if (!trailer_seen[i]) fail($sformatf("frame %0d: trailer beat %06h not written", frame, TRAILER_BASE + i));
        end
        for (int p = 0; p < 4; p++) begin
            for (int b = 0; b < 4; b++) begin
                trailers[p][b] = memory.exists(TRAILER_BASE + 4 * p + b) ? memory[TRAILER_BASE + 4 * p + b] : '0;
                last_trailer[p][b] = trailers[p][b];
            end
        end
        top = memory.exists(TOP_TRAILER) ? memory[TOP_TRAILER] : '0;
        if (return_data.size() != 0) fail($sformatf("frame %0d: %0d reads outstanding at the frame's end", frame,
                                                    return_data.size()));

        resolve_tags(frame, trailers);

        for (int p = 0; p < 4; p++) begin
            used = 0;
            saturated = 0;
            mismatches = 0;
            replay_mismatches = 0;
            if (writeback_next[p] != 0) fail($sformatf("frame %0d: part %0d write-back left at beat %0d", frame, p,
                                                       writeback_next[p]));
            if (load_next[p] != 0) fail($sformatf("frame %0d: part %0d tile load left at beat %0d", frame, p, load_next[p]));
            for (int t = 0; t < 128; t++) begin
                bit used_here;
                used_here = expect_used.exists(used_key(frame, p, t));
                if (ring_read[p][t] != ring_written[p][t]) begin
                    fail($sformatf("frame %0d: part %0d bucket %0d has %0d lines written and %0d replayed", frame, p, t,
                                   ring_written[p][t], ring_read[p][t]));
                end
                if (trailers[p][0][t] != used_here) begin
                    fail($sformatf("frame %0d: part %0d tile %0d used bit %0d, expected %0d", frame, p, t,
                                   trailers[p][0][t], used_here));
                end
                if (!used_here) begin
                    if (image_written[p][t]) fail($sformatf("frame %0d: part %0d tile %0d written but not used", frame, p, t));
                    continue;
                end
                used = used + 1;
                for (int beat = 0; beat < 256; beat++) begin
                    int a;
                    a = image_address(p, t, beat);
                    if (!memory_serial.exists(a) || memory_serial[a] != frame_serial) begin
                        fail($sformatf("frame %0d: part %0d tile %0d beat %0d not written in this frame", frame, p, t, beat));
                        continue;
                    end
                    for (int lane = 0; lane < 8; lane++) begin
                        int voxel;
                        voxel = beat * 8 + lane;
                        expect_total = 0;
                        for (int s = 0; s < 4; s++) begin
                            int e;
                            int r;
                            longint hk;
                            longint rk;
                            hk = hist_key(frame, p, t, voxel, s);
                            rk = replay_key(p, t, voxel, s);
                            e = expect_hist.exists(hk) ? expect_hist[hk] : 0;
                            r = replay_hist.exists(rk) ? replay_hist[rk] : 0;
                            expect_total = expect_total + e;
                            if (e != r) begin
                                if (replay_mismatches < 4) begin
                                    fail($sformatf("frame %0d: part %0d tile %0d voxel %0d link %0d: %0d records replayed, %0d expected",
                                                   frame, p, t, voxel, s, r, e));
                                end
                                replay_mismatches = replay_mismatches + 1;
                            end
                        end
                        if (expect_total > 65535) saturated = saturated + expect_total - 65535;
                        got = int'(memory[a][16 * lane +: 16]);
                        if (got != (expect_total > 65535 ? 65535 : expect_total)) begin
                            if (mismatches < 6) begin
                                fail($sformatf("frame %0d: part %0d tile %0d voxel %0d count %0d, expected %0d", frame, p, t,
                                               voxel, got, expect_total));
                            end
                            mismatches = mismatches + 1;
                        end
                    end
                end
            end
            if (mismatches > 0) fail($sformatf("frame %0d: part %0d has %0d wrong counts in all", frame, p, mismatches));
            if (replay_mismatches > 0) fail($sformatf("frame %0d: part %0d has %0d voxels replayed wrongly in all", frame, p,
                                                      replay_mismatches));
            if (replayed_records[p] != longint'(expected(frame, p, C_BINNED))) begin
                fail($sformatf("frame %0d: part %0d replayed %0d valid records from its rings, %0d binned", frame, p,
                               replayed_records[p], expected(frame, p, C_BINNED)));
            end

            // Partition trailer
            check_word(frame, p, "coincidences taken", trailers[p][1][31:0], expected(frame, p, C_TAKEN));
            check_word(frame, p, "outside the field of view", trailers[p][1][63:32], expected(frame, p, C_FOV_OUT));
            check_word(frame, p, "dropped outside a frame", trailers[p][1][95:64], expected(frame, p, C_DROP_CLOSED));
            if (expected(frame, p, C_DROP_CLOSED) > 0) closed_drop_frames = closed_drop_frames + 1;
            check_word(frame, p, "configuration and reserved dropped", trailers[p][1][127:96], expected(frame, p, C_CFG_DROP));
            check_word(frame, p, "records binned", trailers[p][2][31:0], expected(frame, p, C_BINNED));
            check_word(frame, p, "counts saturated", trailers[p][2][63:32], saturated);
            check_word(frame, p, "frame number", trailers[p][3][63:32], frame);
            check_word(frame, p, "detector resets", trailers[p][3][95:64], expected(frame, p, C_DET_RESETS));
            check_word(frame, p, "beat 3 word 3", trailers[p][3][127:96], 0);
            replays = int'(trailers[p][2][95:64]);
            swaps = int'(trailers[p][2][127:96]);
            ring_full_total = ring_full_total + int'(trailers[p][3][31:0]);
            if (replays < used) fail($sformatf("frame %0d: part %0d replayed %0d buckets of %0d used tiles", frame, p, replays, used));
            if (replays > ring_lines_read[p]) fail($sformatf("frame %0d: part %0d counts %0d replays over %0d ring lines read",
                                                            frame, p, replays, ring_lines_read[p]));
            if (swaps > replays || swaps + 1 < used) fail($sformatf("frame %0d: part %0d counts %0d swaps for %0d replays of %0d tiles",
                                                                 frame, p, swaps, replays, used));
            // A replay swaps exactly when its tile is not the one replayed last
            if (swaps != tile_changes[p]) begin
                fail($sformatf("frame %0d: part %0d counts %0d swaps, but %0d replays at the port change the resident tile",
                               frame, p, swaps, tile_changes[p]));
            end
            if (loads[p] > swaps || writebacks[p] > swaps + 1) begin
                fail($sformatf("frame %0d: part %0d made %0d tile loads and %0d write-backs for %0d swaps", frame, p, loads[p],
                               writebacks[p], swaps));
            end
            $display("INFO  frame %0d part %0d: taken %0d, outside %0d, binned %0d, tiles %0d, replays %0d, swaps %0d, loads %0d, write-backs %0d, ring-full cycles %0d, reads outstanding at most %0d",
                     frame, p, trailers[p][1][31:0], trailers[p][1][63:32], trailers[p][2][31:0], used, replays, swaps,
                     loads[p], writebacks[p], trailers[p][3][31:0], max_outstanding[p]);
            $display("INFO  frame %0d part %0d: dropped outside a frame %0d, expected %0d", frame, p,
                     trailers[p][1][95:64], expected(frame, p, C_DROP_CLOSED));
        end

        // Top trailer. Whether the start packet counts itself among the
        // executed packets is not pinned down, so both counts are taken.
        check_word(frame, -1, "top frame number", top[31:0], frame);
        executed = expected(frame, 0, C_EXECUTED);
        if (top[63:32] == 32'(executed + 1)) start_counted = start_counted + 1;
        if (top[63:32] != 32'(executed) && top[63:32] != 32'(executed + 1)) begin
            fail($sformatf("frame %0d: top trailer counts %0d packets executed, expected %0d or %0d", frame, top[63:32],
                           executed, executed + 1));
        end
        check_word(frame, -1, "packets ignored", top[95:64], expected(frame, 0, C_IGNORED));
        check_word(frame, -1, "top trailer tag", top[127:96], TRAILER_MAGIC);
        $display("INFO  frame %0d checked at core cycle %0d, %0d cycles after its start", frame, core_cycle,
                 core_cycle - frame_begin_cycle);
    endfunction

    function automatic void check_word(int frame, int part, string what, bit [31:0] got, int want);
        if (got != 32'(want)) begin
            if (part < 0) fail($sformatf("frame %0d: %s %0d, expected %0d", frame, what, got, want));
            else fail($sformatf("frame %0d: part %0d %s %0d, expected %0d", frame, part, what, got, want));
        end
    endfunction

    // Test steps
    task automatic core_cycles(int count);
        repeat (count) @(posedge core_clk);
    endtask

    task automatic det_cycles(int count);
        repeat (count) @(posedge det_clk);
    endtask

    task automatic send(int link, bit [95:0] word);
        queue_push(link, {32'd0, word});
    endtask

    task automatic send_config(bit [7:0] opcode, bit [7:0] address, bit [31:0] data);
        send(0, config_word(opcode, address, data));
    endtask

    task automatic write_register(bit [7:0] address, bit [31:0] data);
        send_config(OP_WRITE, address, data);
        if (!l0_open_after_queue()) generate_geometry = apply_write(generate_geometry, address, data);
    endtask

    // Frame state that link 0 will be in once its queue has been taken
    function automatic bit l0_open_after_queue();
        bit open;
        open = l0_open;
        for (int i = 0; i < queue0.size(); i++) begin
            if (queue0[i][95:94] == KIND_CONFIG) begin
                if (queue0[i][87:80] == OP_START) open = 1'b1;
                if (queue0[i][87:80] == OP_DRAIN) open = 1'b0;
            end
        end
        return open;
    endfunction

    task automatic wait_state(logic [1:0] state, int timeout, string what);
        int waited;
        waited = 0;
        while (fs_seen != state && waited < timeout) begin
            @(posedge core_clk);
            waited = waited + 1;
        end
        if (fs_seen != state) fail($sformatf("%s: frame_state did not reach %0d within %0d cycles", what, state, timeout));
    endtask

    task automatic start_frame(int timeout);
        send_config(OP_START, 8'h00, 32'h0);
        wait_state(2'd1, timeout, "frame start");
    endtask

    task automatic drain_frame(int timeout);
        int previous;
        int waited;
        previous = frames_checked;
        send_config(OP_DRAIN, 8'h00, 32'h0);
        waited = 0;
        while (frames_checked == previous && waited < timeout) begin
            @(posedge core_clk);
            waited = waited + 1;
        end
        if (frames_checked == previous) fail($sformatf("drain did not complete within %0d cycles", timeout));
    endtask

    task automatic wait_taken(int link, longint count, int timeout, string what);
        int waited;
        waited = 0;
        while (taken_words[link] < count && waited < timeout) begin
            @(posedge core_clk);
            waited = waited + 1;
        end
        if (taken_words[link] < count) fail($sformatf("%s: link %0d took %0d of %0d words", what, link, taken_words[link], count));
    endtask

    task automatic wait_links_idle(int pick, int timeout);
        int waited;
        bit busy;
        waited = 0;
        busy = 1'b1;
        while (busy && waited < timeout) begin
            busy = 1'b0;
            for (int k = 0; k < 4; k++) begin
                if (pick[k] && (holding[k] || queue_size(k) > 0 || stream_on[k])) busy = 1'b1;
            end
            if (busy) begin
                @(posedge det_clk);
                waited = waited + 1;
            end
        end
        if (busy) fail("links still busy");
    endtask

    task automatic streams(bit on, int pick);
        for (int k = 0; k < 4; k++) begin
            if (pick[k]) begin
                stream_on[k] = on;
            end
        end
    endtask

    task automatic set_profile(int which);
        for (int k = 0; k < 4; k++) profile[k] = which;
    endtask

    task automatic set_gaps(int percent);
        for (int k = 0; k < 4; k++) gap_pct[k] = percent;
    endtask

    task automatic set_tiles(int count, int stride, int first);
        for (int o = 0; o < 4; o++) begin
            tile_count[o] = count;
            alternate[o] = 0;
            for (int k = 0; k < 4; k++) link_alternate[k][o] = 0;
            for (int i = 0; i < count; i++) tile_set[o][i] = (first + i * stride + o * 5) % TAG_TILE_BASE;
        end
    endtask

    // Every owner gets the tiles of a list such as 0,17
    task automatic set_tile_list(string list);
        int first;
        int tile;
        int count;
        first = 0;
        count = 0;
        for (int i = 0; i <= list.len(); i++) begin
            if (i == list.len() || list[i] == ",") begin
                tile = list.substr(first, i - 1).atoi();
                if (i == first || tile < 0 || tile >= BUCKETS || count == 16) begin
                    fail($sformatf("tile list %s: entry %0d is not a tile of 0 to %0d", list, count + 1, BUCKETS - 1));
                    return;
                end
                for (int o = 0; o < 4; o++) tile_set[o][count] = tile;
                count = count + 1;
                first = i + 1;
            end
        end
        for (int o = 0; o < 4; o++) begin
            tile_count[o] = count;
            alternate[o] = 0;
            for (int k = 0; k < 4; k++) link_alternate[k][o] = 0;
        end
    endtask

    // Resets, asserted and released at the current time. The monitors take a
    // reset as acting 0.5 ns after its edge, so no edge may fall on a clock edge.
    task automatic assert_det();
        #0.2;
        det_assert_time = $realtime;
        det_rst_n = 1'b0;
        det_resets = det_resets + 1;
    endtask

    task automatic assert_core();
        #0.2;
        core_assert_time = $realtime;
        core_rst_n = 1'b0;
        core_resets = core_resets + 1;
    endtask

    task automatic det_reset(real length);
        assert_det();
        if (fs_seen != 2'd0 && dut_frame > 0) begin
            for (int p = 0; p < 4; p++) bump(dut_frame, p, C_DET_RESETS);
        end
        #(length);
        det_rst_n = 1'b1;
    endtask

    task automatic both_reset(real length);
        #0.2;
        core_assert_time = $realtime;
        det_assert_time = $realtime;
        core_rst_n = 1'b0;
        det_rst_n = 1'b0;
        det_resets = det_resets + 1;
        core_resets = core_resets + 1;
        #(length);
        core_rst_n = 1'b1;
        det_rst_n = 1'b1;
    endtask

    task automatic power_up(real length);
        #1.0;
        core_assert_time = $realtime;
        det_assert_time = $realtime;
        core_rst_n = 1'b0;
        det_rst_n = 1'b0;
        #(length - 20.0);
        judging = 1'b1;
        fs_seen = 2'd0;
        #20.0;
        core_rst_n = 1'b1;
        det_rst_n = 1'b1;
        core_cycles(4);
    endtask

    // Runs
    task automatic run_workload();
        int share;
        int latency;
        int threshold;
        longint window_start;
        longint window_end;
        real figure;
        int replays;
        int swaps;
        string owners;
        string alternation;
        string order;
        string tiles;
        string mix;
        bit [127:0] tile_map;
        bit held_to_bar;
        bit even;
        stall_pct = 1;
        void'($value$plusargs("stall_pct=%d", stall_pct));
        if ($value$plusargs("latency_max=%d", latency)) latency_max = latency;
        if ($value$plusargs("owners=%s", owners)) begin
            if (owners == "turn") owners_in_turn = 1'b1;
            else if (owners != "share") fail($sformatf("workload: unknown owner order %s", owners));
        end
        if ($value$plusargs("alternate=%s", alternation)) begin
            if (alternation == "link") alternate_per_link = 1'b1;
            else if (alternation != "owner") fail($sformatf("workload: unknown tile alternation %s", alternation));
        end
        power_up(200.0);
        if (replay_control >= 0) write_register(REG_REPLAY_CONTROL, 32'(replay_control));
        start_frame(2000);
        share_eighths[0] = 1;
        share_eighths[1] = 3;
        share_eighths[2] = 3;
        share_eighths[3] = 1;
        if ($value$plusargs("share=%d", share)) begin
            for (int o = 0; o < 4; o++) share_eighths[o] = (share / (10 ** (3 - o))) % 10;
        end
        if (owners_in_turn) for (int o = 0; o < 4; o++) share_eighths[o] = 2;
        threshold = 4096;
        if ($value$plusargs("threshold=%d", threshold)) write_register(REG_REPLAY_THRESHOLD, 32'(threshold));

        // Only the even share drawn per event at the reset threshold is held
        // to the 1.45 bar here. Sign-off judges the rate of the other mixes.
        even = share_eighths[0] == 2 && share_eighths[1] == 2 && share_eighths[2] == 2 && share_eighths[3] == 2;
        held_to_bar = even && !owners_in_turn && threshold == 4096;
        set_tiles(2, 37, 3);
        if ($value$plusargs("tiles=%s", tiles)) set_tile_list(tiles);
        set_profile(PROFILE_WORKLOAD);
        set_gaps(0);
        streams(1'b1, 4'b1111);

        while (first_replay_cycle < 0 && core_cycle < 200000) core_cycles(64);
        if (first_replay_cycle < 0) fail("workload: no replay started");
        window_start = first_replay_cycle + 4096;
        window_end = window_start + window_cycles;
        while (core_cycle < window_start) @(posedge core_clk);
        window_active = 1'b1;
        while (core_cycle < window_end) @(posedge core_clk);
        window_active = 1'b0;

        stream_on[0] = 1'b0;
        det_cycles(2);
        drain_frame(200000);
        streams(1'b0, 4'b1111);
        wait_links_idle(4'b0001, 2000);

        // Each mix also under its own name, so that sign-off records every mix
        figure = real'(window_events) / real'(window_cycles);
        if (owners_in_turn && alternate_per_link) mix = "turn_link";
        else if (owners_in_turn) mix = "turn";
        else if (even) mix = "even";
        else mix = "peaked";
        $display("FIGURE sustained_events_per_cycle %0.4f", figure);
        $display("FIGURE sustained_%s_events_per_cycle %0.4f", mix, figure);
        $display("FIGURE cycles %0d", core_cycle);
        if (held_to_bar && figure < 1.45) fail($sformatf("sustained rate %0.4f events per cycle is below 1.45", figure));

        order = owners_in_turn ? "link k sends its event i to owner (i + k) mod 4" : "owner drawn per event by share";
        $display("INFO  workload: axial share per owner %0d/8 %0d/8 %0d/8 %0d/8, %s, %0d tiles per owner taken in turn %s, REPLAY_THRESHOLD %0d, REPLAY_CONTROL %0d",
                 share_eighths[0], share_eighths[1], share_eighths[2], share_eighths[3], order, tile_count[0],
                 alternate_per_link ? "by each link for its own events aimed at the owner" : "over all events aimed at the owner",
                 threshold,
                 replay_control >= 0 ? replay_control : 1);
        for (int o = 0; o < 4; o++) begin
            tiles = "";
            tile_map = '0;
            for (int i = 0; i < tile_count[o]; i++) begin
                tiles = {tiles, $sformatf(" %0d", tile_set[o][i])};
                tile_map[tile_set[o][i]] = 1'b1;
            end
            if (last_trailer[o][0] != tile_map) fail($sformatf("workload: part %0d used tiles %032h, not tiles%s", o,
                                                               last_trailer[o][0], tiles));
            $display("INFO  workload: owner %0d tiles%s", o, tiles);
        end
        $display("INFO  workload: command ready dropped in %0d%% of cycles, reads returned in order %0d to %0d cycles after their command",
                 stall_pct, latency_min, latency_max);
        $display("INFO  workload: window of %0d core cycles from cycle %0d (4096 cycles after the first replay read at cycle %0d), %0d events taken on all links",
                 window_cycles, window_start, first_replay_cycle, window_events);
        $display("INFO  workload: in the window the port carried %0.3f beats per cycle (%0.3f reads), link ready %0.2f %0.2f %0.2f %0.2f of det_clk cycles",
                 real'(window_beats) / real'(window_cycles), real'(window_reads) / real'(window_cycles),
                 real'(window_ready_cycles[0]) / real'(window_det_cycles), real'(window_ready_cycles[1]) / real'(window_det_cycles),
                 real'(window_ready_cycles[2]) / real'(window_det_cycles), real'(window_ready_cycles[3]) / real'(window_det_cycles));
        $display("INFO  workload: in the window a ring was full at the port for %0d %0d %0d %0d cycles in parts 0 to 3",
                 window_full_cycles[0], window_full_cycles[1], window_full_cycles[2], window_full_cycles[3]);
        $display("INFO  workload: in the window %0d %0d %0d %0d %0d cycles had a full ring in 0 1 2 3 4 parts at once",
                 window_full_parts[0], window_full_parts[1], window_full_parts[2], window_full_parts[3],
                 window_full_parts[4]);

        // With an even share no partition idles long enough for an early
        // replay, so every replay but the drain's last needs a swap. A light
        // quarter of a peaked share does idle while a full ring holds the
        // crossbar, and its early replays may find their tile resident.
        for (int p = 0; p < 4; p++) begin
            replays = int'(last_trailer[p][2][95:64]);
            swaps = int'(last_trailer[p][2][127:96]);
            if (even && swaps + 1 < replays) fail($sformatf("workload: part %0d made %0d replays with only %0d swaps", p, replays,
                                                            swaps));
            $display("INFO  workload: part %0d made %0d replays and %0d swaps", p, replays, swaps);
        end
    endtask

    task automatic run_frames(int variant);
        int first_checked;
        int first_drop_frames;
        longint first_cycle;
        first_checked = frames_checked;
        first_drop_frames = closed_drop_frames;
        first_cycle = core_cycle;
        stall_pct = (variant == 2) ? 50 : 25;
        power_up(200.0);
        generate_geometry = reset_geometry();
        set_gaps(variant == 2 ? 0 : 15);
        set_tiles(3, 41, 0);
        tile_set[0][0] = 0;
        tile_set[3][2] = 127;
        set_profile(PROFILE_MIXED);

        // Coincidences on link 0 ahead of the first start, in view and not
        send_closed_words(7);

        // First start after reset, then register writes inside the frame
        start_frame(2000);
        streams(1'b1, 4'b1111);
        core_cycles(200);
        write_register(REG_REPLAY_THRESHOLD, 32'd64);
        write_register(REG_X_ORIGIN, 32'h3F00);
        write_register(8'h20, 32'h1234);
        send_config(OP_START, 8'h00, 32'h0);
        write_register(REG_REPLAY_CONTROL, 32'd0);
        wait_taken(0, taken_words[0] + frame_events / 4, 100000, "frame 1");

        // Drain and start back to back, links 1 to 3 still sending
        stream_on[0] = 1'b0;
        det_cycles(1);
        send_config(OP_DRAIN, 8'h00, 32'h0);
        send_config(OP_START, 8'h00, 32'h0);
        stream_on[0] = 1'b1;
        while (frames_checked < first_checked + 1 && core_cycle < first_cycle + 400000) core_cycles(16);
        wait_state(2'd1, 20000, "start behind a drain");
        write_register(REG_Y_ORIGIN, 32'h0010);
        write_register(REG_REPLAY_THRESHOLD, 32'd200);
        write_register(REG_REPLAY_CONTROL, 32'd1);
        wait_taken(0, taken_words[0] + frame_events / 4, 100000, "frame 2");

        // Drain with traffic in flight on all links and words behind the drain packet
        send_config(OP_DRAIN, 8'h00, 32'h0);
        det_cycles(30);
        stream_on[0] = 1'b0;
        while (frames_checked < first_checked + 2 && core_cycle < first_cycle + 600000) core_cycles(16);
        streams(1'b0, 4'b1111);
        wait_links_idle(4'b0001, 20000);

        // New geometry between frames, and packets that do nothing
        send_closed_words(5);
        send_config(OP_DRAIN, 8'h00, 32'h0);
        send_config(8'h7F, 8'h00, 32'h0);
        write_register(REG_TOF_SCALE, 32'd24);
        write_register(REG_X_ORIGIN, 32'h3FA0);
        write_register(REG_Y_ORIGIN, 32'h3F90);
        write_register(REG_Z_ORIGIN, 32'd32);
        write_register(REG_VOXEL_SHIFT, 32'h0000_0021);
        write_register(REG_REPLAY_THRESHOLD, 32'd4096);
        start_frame(20000);
        streams(1'b1, 4'b1111);
        wait_taken(0, taken_words[0] + frame_events / 4, 100000, "frame 3");
        stream_on[0] = 1'b0;
        det_cycles(1);
        drain_frame(200000);
        streams(1'b0, 4'b1111);
        wait_links_idle(4'b0001, 20000);
        if (frames_checked != first_checked + 3) fail($sformatf("%0d frames checked, expected 3",
                                                                frames_checked - first_checked));
        if (closed_drop_frames - first_drop_frames < 2) begin
            fail($sformatf("frames: %0d trailers expected drops outside a frame, not 2 or more",
                           closed_drop_frames - first_drop_frames));
        end
        $display("INFO  frames: variant %0d done, command stalls %0d%%, link gaps %0d%%", variant, stall_pct, gap_pct[0]);
    endtask

    // Short frames against a slow controller. The drain packet follows the
    // start packet on link 0 at once, so in an empty frame every partition
    // reaches its trailer together and the trailer beats queue up at the
    // port. Half the frames carry up to five coincidences a link, on one tile
    // per owner to keep the write-backs short.
    task automatic run_trailer_order();
        int frames;
        int first_checked;
        int previous;
        int waited;
        int empty_frames;
        bit quiet;
        int coincidences [4];
        int owner;
        int tile;
        if (!$value$plusargs("frames=%d", frames)) frames = 80;
        latency_min = 10;
        latency_max = 60;
        power_up(200.0);
        set_tiles(1, 1, 6);
        first_checked = frames_checked;
        empty_frames = 0;

        for (int f = 0; f < frames; f++) begin
            stall_pct = rand_range(20, 80);
            quiet = (f == 0) || chance(50);
            for (int k = 0; k < 4; k++) coincidences[k] = quiet ? 0 : rand_range(0, 5);
            if (coincidences[0] + coincidences[1] + coincidences[2] + coincidences[3] == 0) empty_frames = empty_frames + 1;

            // Links 1 to 3 wait for the frame to open
            for (int k = 1; k < 4; k++) begin
                for (int i = 0; i < coincidences[k]; i++) begin
                    owner = rand_range(0, 3);
                    tile = tile_set[owner][0];
                    send(k, aimed_event(owner, tile, rand_range(0, 2047), 1'b1, 1'b1, 1'b0));
                end
            end

            previous = frames_checked;
            send_config(OP_START, 8'h00, 32'h0);
            for (int i = 0; i < coincidences[0]; i++) begin
                owner = rand_range(0, 3);
                tile = tile_set[owner][0];
                send(0, aimed_event(owner, tile, rand_range(0, 2047), 1'b1, 1'b1, 1'b0));
            end
            send_config(OP_DRAIN, 8'h00, 32'h0);

            waited = 0;
            while (frames_checked == previous && waited < 40000) begin
                @(posedge core_clk);
                waited = waited + 1;
            end
            if (frames_checked == previous) begin
                fail($sformatf("trailer_order: frame %0d did not close within 40000 cycles", f + 1));
                return;
            end
        end

        // Words that missed the last frame on links 1 to 3
        if (queue_size(1) + queue_size(2) + queue_size(3) > 0 || holding[1] || holding[2] || holding[3]) begin
            stall_pct = 20;
            start_frame(2000);
            wait_links_idle(4'b1110, 2000);
            drain_frame(40000);
        end

        $display("INFO  trailer_order: %0d frames checked, %0d of them empty, command ready 20 to 80%% of cycles per frame",
                 frames_checked - first_checked, empty_frames);
    endtask

    // Only the coincidences count. The reserved and idle words between them
    // must not, since the start clears every other partition counter.
    task automatic send_closed_words(int count);
        for (int i = 0; i < count; i++) begin
            case (i % 4)
                0: send(0, aimed_event(rand_range(0, 3), tile_set[0][0], rand_range(0, 2047), 1'b1, 1'b0, 1'b0));
                1: send(0, edge_event());
                2: send(0, aimed_event(rand_range(0, 3), tile_set[1][0], rand_range(0, 2047), 1'b1, 1'b0, 1'b1));
                default: send(0, {KIND_EVENT, 14'(rnd()), 14'(rnd()), 14'(rnd()), 14'(rnd()), 14'(rnd()), 14'(rnd()), 10'(rnd())});
            endcase
            if (i % 3 == 1) send(0, {KIND_RESERVED, 30'(rnd()), 32'(rnd()), 32'(rnd())});
            if (i % 3 == 2) send(0, {KIND_IDLE, 30'(rnd()), 32'(rnd()), 32'(rnd())});
        end
    endtask

    // Progress means a ring line read somewhere; the bound covers the idle
    // wait, a scan of every bucket and a tile swap on a shared port.
    task automatic wait_rings_empty(int limit);
        int last_reads;
        int reads;
        longint last_change;
        bit waiting;
        last_reads = 0;
        last_change = core_cycle;
        waiting = 1'b1;
        while (waiting) begin
            core_cycles(16);
            reads = 0;
            waiting = 1'b0;
            for (int p = 0; p < 4; p++) begin
                reads = reads + ring_lines_read[p];
                for (int t = 0; t < 128; t++) if (ring_read[p][t] != ring_written[p][t]) waiting = 1'b1;
            end
            if (reads != last_reads) begin
                last_reads = reads;
                last_change = core_cycle;
            end
            if (waiting && core_cycle - last_change > limit) begin
                for (int p = 0; p < 4; p++) begin
                    for (int t = 0; t < 128; t++) begin
                        if (ring_read[p][t] != ring_written[p][t])
                            fail($sformatf("part %0d bucket %0d keeps %0d ring lines, no early replay for %0d cycles with the links quiet",
                                           p, t, ring_written[p][t] - ring_read[p][t], limit));
                    end
                end
                waiting = 1'b0;
            end
        end
    endtask

    task automatic run_spread();
        int waiting;
        bit all;
        stall_pct = 5;
        power_up(200.0);
        write_register(REG_REPLAY_THRESHOLD, 32'd512);
        write_register(REG_REPLAY_CONTROL, 32'd0);
        start_frame(2000);
        set_tiles(8, 11, 1);
        set_profile(PROFILE_SPREAD);
        set_gaps(0);
        streams(1'b1, 4'b1111);

        // Run until every bucket in use has been replayed once
        all = 1'b0;
        waiting = 0;
        while (!all && waiting < 4000) begin
            core_cycles(64);
            waiting = waiting + 1;
            all = 1'b1;
            for (int o = 0; o < 4; o++) begin
                for (int i = 0; i < tile_count[o]; i++) if (!bucket_replayed[o][tile_set[o][i]]) all = 1'b0;
            end
        end
        if (!all) fail("spread: the first replay round did not complete");
        $display("INFO  spread: every bucket replayed once by core cycle %0d, %0d events taken, deepest ring %0d lines",
                 core_cycle, taken_total, max_ring_lines);

        // Links quiet and every ring below the threshold: early replay must empty them all
        streams(1'b0, 4'b1111);
        wait_links_idle(4'b1111, 20000);
        core_cycles(2000);
        write_register(REG_REPLAY_CONTROL, 32'd1);
        wait_rings_empty(8000);
        $display("INFO  spread: early replay emptied every ring by core cycle %0d", core_cycle);

        streams(1'b1, 4'b1110);
        core_cycles(300);
        drain_frame(200000);
        streams(1'b0, 4'b1111);
        wait_links_idle(4'b0001, 2000);
        $display("INFO  spread: 8 tiles per owner, even axial share, REPLAY_THRESHOLD 512, early replay off, then on with the links quiet");
        $display("FIGURE spread_ring_full_cycles %0d", ring_full_total);
    endtask

    task automatic run_hot();
        int replays;
        int swaps;
        stall_pct = 5;
        power_up(200.0);
        write_register(REG_REPLAY_THRESHOLD, 32'd8191);
        write_register(REG_REPLAY_CONTROL, 32'd0);
        start_frame(2000);
        set_tiles(1, 1, 20);
        set_profile(PROFILE_TARGET);
        set_gaps(0);
        streams(1'b1, 4'b1111);

        // Two replays of one resident tile per owner, the first at ring full
        while ((ring_lines_read[1] < 2 * 2047 || ring_lines_read[2] < 2 * 2047) && core_cycle < 150000) core_cycles(64);
        stream_on[0] = 1'b0;
        det_cycles(2);
        drain_frame(200000);
        streams(1'b0, 4'b1111);
        wait_links_idle(4'b0001, 2000);
        for (int p = 0; p < 4; p++) begin
            replays = int'(last_trailer[p][2][95:64]);
            swaps = int'(last_trailer[p][2][127:96]);
            if (replays < 2) fail($sformatf("hot: part %0d replayed %0d times, not twice", p, replays));
            if (swaps > 1) fail($sformatf("hot: part %0d swapped %0d times for one tile", p, swaps));
            if (last_trailer[p][3][31:0] == 0) fail($sformatf("hot: part %0d never held its crossbar input on a full ring", p));
        end
        $display("INFO  hot: one tile per owner, REPLAY_THRESHOLD written as 8191 (reads as 8188), early replay off, deepest ring %0d lines",
                 max_ring_lines);
        $display("FIGURE hot_ring_full_cycles %0d", ring_full_total);

        reuse_frame(1);
        reuse_frame(0);
    endtask

    // Part 2's first replay read queued behind its last flushes. Every event
    // goes to part 2, and the port is held off from its ring's 2,042nd line.
    // The lines after it fill the scheduler (four beats and a word) and the
    // partition's own buffers, so the ring fills and the read waits behind
    // them. The line after the full ring reuses the line that the read has
    // still to fetch, so the read must reach the port first. The partition's
    // line buffer alternates from reset, and one line of another tile picks
    // the entry that the reusing line takes.
    task automatic reuse_frame(int entry);
        start_frame(2000);
        if (ring_writes_total[2] % 2 != entry) begin
            for (int i = 0; i < 4; i++) send(0, aimed_event(2, tile_set[2][0] + 1, rand_range(0, 2047), 1'b0, 1'b1, 1'b0));
        end
        for (int o = 0; o < 4; o++) share_eighths[o] = (o == 2) ? 8 : 0;
        set_profile(PROFILE_WORKLOAD);
        hold_bucket = tile_set[2][0];
        hold_lines = 2042;
        hold_cycles = 1500;
        hold_part = 2;
        watch_part = 2;
        first_read_lines = 0;
        reuse_line = -1;
        streams(1'b1, 4'b1111);
        while (ring_read[2][hold_bucket] < 64 && core_cycle < 800000) core_cycles(64);
        stream_on[0] = 1'b0;
        det_cycles(2);
        drain_frame(200000);
        streams(1'b0, 4'b1111);
        wait_links_idle(4'b0001, 2000);
        if (hold_part >= 0) fail($sformatf("hot: part 2 bucket %0d never reached %0d lines", hold_bucket, hold_lines));
        if (first_read_lines != 2048 || first_read_cycle < hold_end || first_read_cycle > hold_end + 64) begin
            fail($sformatf("hot: part 2's first replay read of bucket %0d at cycle %0d behind %0d lines, expected a full ring within 64 cycles of the hold ending at %0d",
                           hold_bucket, first_read_cycle, first_read_lines, hold_end));
        end
        if (reuse_line < 0 || reuse_line % 2 != entry) begin
            fail($sformatf("hot: the line that reuses part 2 bucket %0d's first line is line %0d since reset, not in entry %0d",
                           hold_bucket, reuse_line, entry));
        end
        $display("INFO  hot: part 2 bucket %0d full with its first replay read held behind its flushes, line %0d since reset reusing its first line",
                 hold_bucket, reuse_line);
        watch_part = -1;
        for (int o = 0; o < 4; o++) share_eighths[o] = 2;
    endtask

    localparam int MAX_VECTORS = 8192;
    bit [95:0] vectors [0:3 * MAX_VECTORS - 1];

    task automatic run_vectors();
        int file;
        int count;
        int mismatches;
        mlp_result_t r;
        for (int i = 0; i < 3 * MAX_VECTORS; i++) vectors[i] = '1;
        file = $fopen("tests/cases/mlp_vectors.hex", "r");
        if (file == 0) begin
            fail("tests/cases/mlp_vectors.hex cannot be read");
            return;
        end
        $fclose(file);
        $readmemh("tests/cases/mlp_vectors.hex", vectors);
        count = 0;
        while (count < MAX_VECTORS && vectors[3 * count + 2] != '1) count = count + 1;
        if (count == 0) fail("tests/cases/mlp_vectors.hex holds no vectors");
        mismatches = 0;
        for (int i = 0; i < count; i++) begin
            r = golden(vectors[3 * i], reset_geometry(), 0);
            if (r.record != vectors[3 * i + 1][31:0] || (r.infov && 96'(r.owner) != vectors[3 * i + 2])) begin
                if (mismatches < 8) fail($sformatf("vector %0d: bench record %08h owner %0d, file %08h %0h", i, r.record,
                                                   r.owner, vectors[3 * i + 1][31:0], vectors[3 * i + 2]));
                mismatches = mismatches + 1;
            end
        end
        $display("INFO  vectors: %0d read, %0d differ from the bench's arithmetic", count, mismatches);

        stall_pct = 10;
        power_up(200.0);
        start_frame(2000);
        // every partition's MLP gets a quarter of the vectors
        for (int i = 0; i < count; i++) send(i % 4, vectors[3 * i]);
        wait_links_idle(4'b1111, 100000);
        drain_frame(400000);
    endtask

    // Waits for a det_clk edge whose next core_clk edge is low to high ns away
    task automatic wait_clock_phase(real low, real high);
        real gap;
        for (int i = 0; i < 200; i++) begin
            @(posedge det_clk);
            gap = core_edge_time + core_period - $realtime;
            if (gap >= low && gap <= high) return;
        end
        fail($sformatf("no det_clk edge within %0.1f to %0.1f ns ahead of a core_clk edge", low, high));
    endtask

    task automatic run_det_reset();
        int previous;
        int first_resets;
        real offset;
        first_resets = det_resets;
        stall_pct = 10;
        power_up(200.0);
        write_register(REG_REPLAY_THRESHOLD, 32'd512);
        start_frame(2000);
        set_profile(PROFILE_TAG);
        set_gaps(0);
        streams(1'b1, 4'b1111);

        // Alone in mid-traffic, at the minimum length and longer
        core_cycles(1500);
        #(real'(rand_range(0, 99)) / 10.0);
        det_reset(80.0);
        core_cycles(1500);
        #(real'(rand_range(0, 99)) / 10.0);
        det_reset(250.0);
        core_cycles(800);

        // Sweep the reset edge across a single word's crossing
        streams(1'b0, 4'b1111);
        wait_links_idle(4'b1111, 2000);
        core_cycles(50);
        for (int i = 0; i < 24; i++) begin
            int k;
            k = (i % 2 == 0) ? 0 : 1 + (i / 2) % 3;
            previous = taken_words[k];
            queue_push(k, next_tag(rand_range(0, 3)));
            wait_taken(k, previous + 1, 200, "reset sweep");
            offset = real'(i) * 4.35 + 0.37;
            tag_offset[last_tag[k]] = offset + 0.2 + ($realtime - last_taken_time[k]);
            #(offset);
            det_reset(80.0);
            det_cycles(12);
        end

        // One word through an emptied FIFO, then a reset just after a det_clk
        // edge that a core_clk edge follows within a nanosecond. A clear that
        // waited for the next det_clk edge would reach core_clk a cycle after
        // the zeroed write pointer, and the read side would take a stale entry.
        for (int i = 0; i < 8; i++) begin
            int k;
            k = i % 4;
            previous = taken_words[k];
            queue_push(k, next_tag(rand_range(0, 3)));
            wait_taken(k, previous + 1, 200, "reset at a close clock phase");
            core_cycles(20);
            wait_clock_phase(0.5, 1.2);
            det_reset(80.0);
            det_cycles(12);
        end

        streams(1'b1, 4'b1111);
        core_cycles(800);
        stream_on[0] = 1'b0;
        det_cycles(2);
        drain_frame(200000);
        streams(1'b0, 4'b1111);
        wait_links_idle(4'b0001, 2000);
        $display("INFO  det_reset: %0d detector resets, at most %0d words lost to one", det_resets - first_resets,
                 max_discard_seen);
    endtask

    task automatic run_core_reset();
        int waited;
        int previous;
        int first_checked;
        real offset;
        first_checked = frames_checked;
        stall_pct = 10;
        latency_min = 45;
        latency_max = 60;
        power_up(200.0);
        write_register(REG_REPLAY_THRESHOLD, 32'd64);
        start_frame(2000);
        set_tiles(3, 29, 2);
        set_profile(PROFILE_TARGET);
        set_gaps(0);
        streams(1'b1, 4'b1111);

        // With reads outstanding at the controller, at the minimum length
        waited = 0;
        while (return_data.size() < 6 && waited < 100000) begin
            @(posedge core_clk);
            waited = waited + 1;
        end
        if (return_data.size() < 6) fail("core_reset: never six reads outstanding");
        previous = reads_dropped;
        stream_on[0] = 1'b0;
        core_reset_with_start(80.0);
        if (reads_dropped == previous) fail("core_reset: no read was outstanding at the reset");
        note($sformatf("core reset dropped %0d outstanding reads at the controller", reads_dropped - previous));
        stream_on[0] = 1'b1;
        wait_state(2'd1, 4000, "start after a core reset");

        // Mid-traffic, longer
        core_cycles(2500);
        stream_on[0] = 1'b0;
        core_reset_with_start(300.0);
        wait_state(2'd1, 4000, "start after a core reset");

        // Sweep the reset edge across a single word's crossing
        streams(1'b0, 4'b1111);
        wait_links_idle(4'b1111, 4000);
        for (int i = 0; i < 12; i++) begin
            int k;
            k = i % 4;
            core_cycles(20);
            previous = taken_words[k];
            send(k, aimed_event(1, tile_set[1][0], rand_range(0, 2047), 1'b1, 1'b1, 1'b0));
            wait_taken(k, previous + 1, 400, "core reset sweep");
            offset = real'(i) * 5.9 + 0.37;
            #(offset);
            core_reset_with_start(80.0);
            wait_state(2'd1, 4000, "start after a core reset");
        end

        // A clean frame after it all
        streams(1'b1, 4'b1111);
        core_cycles(2000);
        stream_on[0] = 1'b0;
        det_cycles(2);
        drain_frame(200000);
        streams(1'b0, 4'b1111);
        wait_links_idle(4'b0001, 2000);
        if (frames_checked - first_checked != 1) fail($sformatf("%0d frames checked, expected 1", frames_checked - first_checked));
    endtask

    // The start packet is queued only once the link is certainly held, and is
    // then the first word taken after release.
    task automatic core_reset_with_start(real length);
        real asserted;
        assert_core();
        asserted = $realtime;
        det_cycles(4);
        queue0.push_front({32'd0, config_word(OP_START, 8'h00, 32'h0)});
        #(length - ($realtime - asserted));
        core_rst_n = 1'b1;
    endtask

    task automatic run_resets();
        stall_pct = 10;
        // Both at the minimum length, from whatever state the registers start in
        queue0.push_back({32'd0, config_word(OP_START, 8'h00, 32'h0)});
        power_up(80.0);
        wait_state(2'd1, 2000, "start after power-up");
        set_tiles(2, 23, 4);
        set_profile(PROFILE_TARGET);
        set_gaps(10);
        streams(1'b1, 4'b1111);
        core_cycles(1500);

        // Together in mid-traffic
        stream_on[0] = 1'b0;
        det_cycles(1);
        queue0.delete();
        both_reset(80.0);
        queue0.push_back({32'd0, config_word(OP_START, 8'h00, 32'h0)});
        wait_state(2'd1, 2000, "start after both resets");
        stream_on[0] = 1'b1;
        core_cycles(800);

        // Overlapping, core released last
        stream_on[0] = 1'b0;
        det_cycles(1);
        queue0.delete();
        assert_det();
        #23.0;
        assert_core();
        #80.0;
        det_rst_n = 1'b1;
        #31.3;
        core_rst_n = 1'b1;
        queue0.push_back({32'd0, config_word(OP_START, 8'h00, 32'h0)});
        wait_state(2'd1, 2000, "start after overlapping resets");
        stream_on[0] = 1'b1;
        core_cycles(800);

        // Overlapping, detector released last
        stream_on[0] = 1'b0;
        det_cycles(1);
        queue0.delete();
        assert_core();
        #17.1;
        assert_det();
        #80.0;
        core_rst_n = 1'b1;
        #44.4;
        det_rst_n = 1'b1;
        queue0.push_back({32'd0, config_word(OP_START, 8'h00, 32'h0)});
        wait_state(2'd1, 2000, "start after overlapping resets");
        stream_on[0] = 1'b1;
        core_cycles(1500);

        stream_on[0] = 1'b0;
        det_cycles(2);
        drain_frame(200000);
        streams(1'b0, 4'b1111);
        wait_links_idle(4'b0001, 2000);
        if (frames_checked != 1) fail($sformatf("%0d frames checked, expected 1", frames_checked));
    endtask

    // Clocks, watchdog and the run
    initial begin
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        seed_given = $value$plusargs("seed=%d", seed);
        if (!seed_given) seed = 1;
        if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.695;
        if (!$value$plusargs("det_period_ns=%f", det_period)) det_period = 10.0;
        if (!$value$plusargs("window=%d", window_cycles)) window_cycles = 32768;
        if (!$value$plusargs("events=%d", frame_events)) frame_events = 2400;
        if (!$value$plusargs("inject_read=%d", inject_read)) inject_read = 0;
        if (!$value$plusargs("replay_control=%d", replay_control)) replay_control = -1;
        trace_replays = $test$plusargs("trace");
        for (int k = 0; k < 4; k++) trace_bucket[k] = -1;
        reseed(seed);
        stall_pct = 20;
        latency_min = 10;
        latency_max = 60;
        watchdog_ns = 4000000;
        regs_geometry = reset_geometry();
        generate_geometry = reset_geometry();
        for (int k = 0; k < 4; k++) begin
            stream_on[k] = 1'b0;
            profile[k] = PROFILE_MIXED;
            gap_pct[k] = 0;
            holding[k] = 1'b0;
            held_from_queue[k] = 1'b0;
            hold_word[k] = '0;
            taken_words[k] = 0;
            last_taken_time[k] = 0.0;
            last_tag[k] = 0;
            tag_next[k] = 0;
            outstanding[k] = 0;
            max_outstanding[k] = 0;
            ring_writes_total[k] = 0;
            window_ready_cycles[k] = 0;
            window_full_cycles[k] = 0;
            workload_index[k] = 0;
            share_eighths[k] = 2;
            ev_data[k] = '0;
            for (int b = 0; b < 4; b++) last_trailer[k][b] = '0;
        end
        for (int n = 0; n < 5; n++) window_full_parts[n] = 0;
        set_tiles(2, 1, 0);
        begin_frame_trackers();
        $display("INFO  test %s, seed %0d, core_clk %0.3f ns, det_clk %0.3f ns", test_name, seed, core_period, det_period);

        fork
            begin
                #(real'(rand_range(2000, 6000)) / 1000.0);
                forever begin
                    core_clk = 1'b1;
                    #(core_period / 2.0);
                    core_clk = 1'b0;
                    #(core_period / 2.0);
                end
            end
            begin
                #(real'(rand_range(2000, 12000)) / 1000.0);
                forever begin
                    det_clk = 1'b1;
                    #(det_period / 2.0);
                    det_clk = 1'b0;
                    #(det_period / 2.0);
                end
            end
            begin
                #(real'(watchdog_ns));
                $display("ERROR watchdog: the run did not finish within %0d ns", watchdog_ns);
                $display("BENCH FAIL");
                $finish;
            end
        join_none

        case (test_name)
            "workload": run_workload();
            "trailer_order": run_trailer_order();

            // Without a seed, both seeds' runs follow each other
            "frames": begin
                run_frames(seed == 2 ? 2 : 1);
                if (!seed_given) begin
                    reseed(2);
                    run_frames(2);
                end
            end
            "spread": run_spread();
            "hot": run_hot();
            "vectors": run_vectors();
            "det_reset": begin
                run_det_reset();
                if (!seed_given) begin
                    reseed(2);
                    run_det_reset();
                end
            end
            "core_reset": begin
                run_core_reset();
                if (!seed_given) begin
                    reseed(2);
                    run_core_reset();
                end
            end
            "resets": run_resets();
            default: fail($sformatf("unknown test %s", test_name));
        endcase

        core_cycles(20);

        // Queued words left behind
        for (int k = 0; k < 4; k++) begin
            if (queue_size(k) > 0 || (holding[k] && held_from_queue[k])) begin
                fail($sformatf("link %0d: %0d queued words never taken", k, queue_size(k) + int'(holding[k] && held_from_queue[k])));
            end
        end

        $display("INFO  %0d frames checked (%0d with the start packet counted as executed), %0d words taken on the links, %0d core cycles, %0d core and %0d detector resets, %0d errors",
                 frames_checked, start_counted, taken_total, core_cycle, core_resets, det_resets, errors);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish;
    end

endmodule
