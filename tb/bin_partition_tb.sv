// Self-checking testbench of bin_partition, written from the interface specification
`timescale 1ns/1ps

module bin_partition_tb;

  localparam int BUCKETS = 64;
  localparam int LINES = 2048;
  localparam int VOXELS = 2048;
  localparam int FIFO_DISCARD = 10;
  localparam int MAX_FRAMES = 256;
  localparam int MAX_ERRORS = 60;
  localparam int COMMIT_LIMIT = 6;

  // Run options
  string test_name;
  int unsigned seed;
  int part_sel;
  int verbose;
  int fault;                   // a deliberate bad input, to see a check fail (0 none)
  bit fault_done = 1'b0;
  real core_period;
  real det_period;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    // partition 0 where configuration packets are needed, others elsewhere
    if (!$value$plusargs("part=%d", part_sel)) begin
      case (test_name)
        "config", "vectors": part_sel = 0;
        "latency", "hot_tile", "early", "early_traffic", "threshold_lower": part_sel = 1;
        "live_mix", "full_ring": part_sel = 3;
        default: part_sel = 2;
      endcase
    end
    if (!$value$plusargs("verbose=%d", verbose)) verbose = 0;
    if (!$value$plusargs("fault=%d", fault)) fault = 0;
  end

  // Clocks, with the high phase on the 1 ps grid so that the period is exact
  logic core_clk = 1'b0;
  logic det_clk = 1'b0;

  initial begin
    real high_time;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.695;
    high_time = $floor(core_period * 500.0) / 1000.0;
    #1.7;
    forever begin
      core_clk = 1'b1;
      #(high_time);
      core_clk = 1'b0;
      #(core_period - high_time);
    end
  end

  initial begin
    det_period = 10.0;
    #0.6;
    forever begin
      det_clk = 1'b1;
      #(det_period / 2.0);
      det_clk = 1'b0;
      #(det_period / 2.0);
    end
  end

  // Design ports
  logic        core_rst_n = 1'b1;
  logic        det_rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [1:0]  scan_in = 2'b00;
  wire  [1:0]  scan_out;
  logic [1:0]  part_id = 2'd2;
  logic        ev_valid = 1'b0;
  wire         ev_ready;
  logic [95:0] ev_data = '0;
  wire         xo_valid;
  logic        xo_ready = 1'b0;
  wire  [31:0] xo_data;
  wire  [1:0]  xo_dest;
  logic        xi_valid = 1'b0;
  wire         xi_ready;
  logic [31:0] xi_data = '0;
  wire         mo_valid;
  logic        mo_ready = 1'b0;
  wire  [31:0] mo_data;
  wire         mo_header;
  logic        mi_valid = 1'b0;
  wire         mi_ready;
  logic [31:0] mi_data = '0;
  wire         cfg_req_valid;
  logic        cfg_req_ready = 1'b0;
  wire  [7:0]  cfg_req_data;
  logic        cfg_wr_valid = 1'b0;
  logic [7:0]  cfg_wr_data = '0;
  wire         st_idle;
  wire         acc_commit;
  wire         st_done;

  bin_partition dut (
    .core_clk      (core_clk),
    .det_clk       (det_clk),
    .core_rst_n    (core_rst_n),
    .det_rst_n     (det_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .part_id       (part_id),
    .ev_valid      (ev_valid),
    .ev_ready      (ev_ready),
    .ev_data       (ev_data),
    .xo_valid      (xo_valid),
    .xo_ready      (xo_ready),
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
    .cfg_req_ready (cfg_req_ready),
    .cfg_req_data  (cfg_req_data),
    .cfg_wr_valid  (cfg_wr_valid),
    .cfg_wr_data   (cfg_wr_data),
    .st_idle       (st_idle),
    .acc_commit    (acc_commit),
    .st_done       (st_done)
  );

  // ---------------------------------------------------------------------------
  // Random numbers (own generator, so that a seed repeats a run exactly)

  longint unsigned rng_state = 64'h9E3779B97F4A7C15;

  function automatic int unsigned urand();
    rng_state = rng_state ^ (rng_state >> 12);
    rng_state = rng_state ^ (rng_state << 25);
    rng_state = rng_state ^ (rng_state >> 27);
    return 32'((rng_state * 64'h2545F4914F6CDD1D) >> 32);
  endfunction

  function automatic int rnd_range(int low, int high);
    if (high <= low) return low;
    return low + int'(urand() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(urand() % 100) < percent;
  endfunction

  // ---------------------------------------------------------------------------
  // Errors and the end of a run

  int error_count = 0;
  bit run_over = 1'b0;
  string phase = "reset";
  int core_cycle = 0;
  int det_cycle = 0;

  int error_kinds [string];
  int errors_printed = 0;

  // every error counts; the first three of a kind are printed
  function automatic void fail(string message);
    string kind;
    if (run_over) return;
    error_count++;
    kind = (message.len() > 28) ? message.substr(0, 27) : message;
    if (error_kinds.exists(kind))
      error_kinds[kind] = error_kinds[kind] + 1;
    else
      error_kinds[kind] = 1;
    if (error_kinds[kind] <= 3 && errors_printed < MAX_ERRORS) begin
      errors_printed++;
      $display("ERROR t=%0.3f ns core edge %0d det edge %0d [%s] %s", $realtime, core_cycle, det_cycle, phase, message);
    end
  endfunction

  function automatic void note(string message);
    if (run_over) return;
    if (verbose != 0)
      $display("note t=%0.3f ns core edge %0d [%s] %s", $realtime, core_cycle, phase, message);
  endfunction

  task automatic finish_run();
    if (run_over) return;
    if (error_count == 0) begin
      run_over = 1'b1;
      $display("BENCH PASS");
    end else begin
      foreach (error_kinds[kind])
        if (error_kinds[kind] > 3) $display("%0d errors in all of the kind \"%s...\"", error_kinds[kind], kind);
      $display("BENCH FAIL (%0d errors)", error_count);
      run_over = 1'b1;
    end
    $finish;
  endtask

  // Watchdog
  real watchdog_us;

  initial begin
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) watchdog_us = 4000.0;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run did not end within %0.1f us", watchdog_us));
    finish_run();
  end

  // ---------------------------------------------------------------------------
  // Golden arithmetic (interface specification, MLP and voxel arithmetic)

  // Register copies as the partition should hold them
  logic [7:0]  g_tof_scale = 8'd16;
  logic [13:0] g_x_origin = 14'h3F80;
  logic [13:0] g_y_origin = 14'h3F80;
  logic [13:0] g_z_origin = 14'h0000;
  logic [7:0]  g_voxel_shift = 8'h22;

  function automatic longint sext14(logic [13:0] value);
    longint result;
    result = longint'(value);
    if (value[13]) result = result - 16384;
    return result;
  endfunction

  function automatic longint sext10(logic [9:0] value);
    longint result;
    result = longint'(value);
    if (value[9]) result = result - 1024;
    return result;
  endfunction

  function automatic longint iabs(longint value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int shift_field(logic [3:0] value);
    return (value > 4'd7) ? 7 : int'(value);
  endfunction

  // Returns {in_fov, dest[1:0], record[31:0]}
  function automatic logic [34:0] golden_mlp(logic [95:0] word, logic [7:0] tof_scale, logic [13:0] x_origin,
                                             logic [13:0] y_origin, logic [13:0] z_origin, logic [7:0] voxel_shift,
                                             logic [1:0] source);
    longint ax, ay, az, bx, by, bz, tof;
    longint dx, dy, dz, sx, sy, sz;
    longint u, v, w, hi, length, e, m, recip, t, s;
    longint px, py, pz, ix, iy, iz, izq, tile, voxel;
    int shift_xy, shift_z;
    logic [34:0] result;
    ax = sext14(word[93:80]);
    ay = sext14(word[79:66]);
    az = sext14(word[65:52]);
    bx = sext14(word[51:38]);
    by = sext14(word[37:24]);
    bz = sext14(word[23:10]);
    tof = sext10(word[9:0]);

    dx = bx - ax;
    dy = by - ay;
    dz = bz - az;
    sx = ax + bx;
    sy = ay + by;
    sz = az + bz;

    u = iabs(dx);
    v = iabs(dy);
    w = iabs(dz);
    hi = u;
    if (v > hi) hi = v;
    if (w > hi) hi = w;
    length = hi + ((u + v + w - hi) >>> 2);
    if (length == 0) length = 1;

    e = 0;
    while ((length >> (e + 1)) != 0) e++;
    m = ((length << 6) >> e) & 63;
    recip = ((64'sd1 <<< 21) + (64 + m) / 2) / (64 + m);

    t = tof * longint'(tof_scale);
    s = (t * recip) >>> (7 + e);
    if (s > 2047) s = 2047;
    if (s < -2048) s = -2048;

    px = (sx + ((dx * s) >>> 11)) >>> 1;
    py = (sy + ((dy * s) >>> 11)) >>> 1;
    pz = (sz + ((dz * s) >>> 11)) >>> 1;

    shift_xy = shift_field(voxel_shift[3:0]);
    shift_z = shift_field(voxel_shift[7:4]);
    ix = (px - sext14(x_origin)) >>> shift_xy;
    iy = (py - sext14(y_origin)) >>> shift_xy;
    iz = (pz - sext14(z_origin)) >>> shift_z;

    result = '0;
    if (ix >= 0 && ix < 64 && iy >= 0 && iy < 64 && iz >= 0 && iz < 2 * BUCKETS) begin
      izq = iz % (BUCKETS / 2);
      tile = (izq >> 3) * 16 + (iy >> 4) * 4 + (ix >> 4);
      voxel = (izq & 7) * 256 + (iy & 15) * 16 + (ix & 15);
      result[34] = 1'b1;
      result[33:32] = 2'(iz / (BUCKETS / 2));
      result[31:0] = {1'b1, 7'(tile), 11'(voxel), source, 11'd0};
    end
    return result;
  endfunction

  function automatic logic [34:0] golden_now(logic [95:0] word);
    return golden_mlp(word, g_tof_scale, g_x_origin, g_y_origin, g_z_origin, g_voxel_shift, part_id);
  endfunction

  function automatic logic [31:0] make_record(int tile, int voxel, int source);
    return {1'b1, 7'(tile), 11'(voxel), 2'(source), 11'd0};
  endfunction

  function automatic logic [95:0] make_cfg(logic [7:0] opcode, logic [7:0] address, logic [31:0] data);
    return {2'd2, 6'd0, opcode, address, data, 40'd0};
  endfunction

  function automatic longint clamp14(longint value);
    if (value > 8191) return 8191;
    if (value < -8192) return -8192;
    return value;
  endfunction

  function automatic logic [95:0] make_event(longint ax, longint ay, longint az, longint bx, longint by, longint bz,
                                             longint tof);
    logic [13:0] f0, f1, f2, f3, f4, f5;
    logic [9:0] ft;
    f0 = 14'(clamp14(ax));
    f1 = 14'(clamp14(ay));
    f2 = 14'(clamp14(az));
    f3 = 14'(clamp14(bx));
    f4 = 14'(clamp14(by));
    f5 = 14'(clamp14(bz));
    ft = 10'(tof);
    return {2'd1, f0, f1, f2, f3, f4, f5, ft};
  endfunction

  bit narrow_events = 1'b0;

  // A coincidence whose midpoint lies in axial quarter 'quarter' of the current geometry, sometimes outside
  function automatic logic [95:0] random_coincidence(int quarter);
    longint span_xy, span_z, mx, my, mz, hx, hy, hz, tof;
    span_xy = 64 << shift_field(g_voxel_shift[3:0]);
    span_z = 64 << shift_field(g_voxel_shift[7:4]);
    if (narrow_events && quarter == int'(part_id)) begin
      // a corner of eight tiles, to keep the drain short
      mx = sext14(g_x_origin) + rnd_range(8, int'(span_xy / 2) - 8);
      my = sext14(g_y_origin) + rnd_range(8, int'(span_xy / 2) - 8);
      mz = sext14(g_z_origin) + quarter * span_z + rnd_range(4, int'(span_z / 4) - 4);
      hx = rnd_range(-150, 150);
      hy = rnd_range(-150, 150);
      hz = rnd_range(-8, 8);
      tof = rnd_range(-6, 6);
    end else begin
      mx = sext14(g_x_origin) + rnd_range(-int'(span_xy / 16), int'(span_xy + span_xy / 16));
      my = sext14(g_y_origin) + rnd_range(-int'(span_xy / 16), int'(span_xy + span_xy / 16));
      mz = sext14(g_z_origin) + quarter * span_z + rnd_range(-int'(span_z / 32), int'(span_z + span_z / 32));
      hx = rnd_range(-400, 400);
      hy = rnd_range(-400, 400);
      hz = rnd_range(-int'(span_z / 8), int'(span_z / 8));
      if (chance(80))
        tof = rnd_range(-40, 40);
      else
        tof = rnd_range(-512, 511);
    end
    return make_event(mx - hx, my - hy, mz - hz, mx + hx, my + hy, mz + hz, tof);
  endfunction

  // Corner cases of the arithmetic: coincident crystals, full-range coordinates and TOF
  function automatic logic [95:0] corner_coincidence(int kind);
    case (kind % 8)
      0: return make_event(0, 0, 0, 0, 0, 0, rnd_range(-512, 511));
      1: return make_event(-8192, -8192, -8192, 8191, 8191, 8191, -512);
      2: return make_event(8191, -8192, 8191, -8192, 8191, -8192, 511);
      3: return make_event(-8192, 0, 100, 8191, 0, 100, rnd_range(-512, 511));
      4: return make_event(10, 10, 300, 11, 10, 300, 511);
      5: return make_event(-3, 5, 700, -3, 5, 701, -512);
      6: return make_event(rnd_range(-8192, 8191), rnd_range(-8192, 8191), rnd_range(-8192, 8191),
                           rnd_range(-8192, 8191), rnd_range(-8192, 8191), rnd_range(-8192, 8191),
                           rnd_range(-512, 511));
      default: return make_event(-50, 60, 120, 50, -60, 130, 0);
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Reset tracking

  bit checks_on = 1'b0;
  int core_released = 0;       // core edges since core_rst_n rose
  int det_released = 0;        // det edges since both resets are high
  wire drive_ok;               // the bench's own top logic is out of reset (same two-stage release)

  // A flop whose reset net powers up low sees no reset edge in simulation and
  // clears only on the first core edge, so judging starts just after that edge.
  initial begin
    #1.2;
    @(posedge core_clk);
    #0.1;
    checks_on = 1'b1;
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (!core_rst_n)
      core_released <= 0;
    else if (core_released < 1000000)
      core_released <= core_released + 1;
  end

  // the partition's logic samples its inputs from the third edge after release
  assign drive_ok = core_rst_n && (core_released >= 1);
  wire monitor_ok = core_rst_n && (core_released >= 2);

  always @(posedge det_clk) begin
    det_cycle <= det_cycle + 1;
    if (!core_rst_n || !det_rst_n)
      det_released <= 0;
    else if (det_released < 1000000)
      det_released <= det_released + 1;
  end

  // ---------------------------------------------------------------------------
  // Frame bookkeeping

  typedef enum int {GATE_CLOSED, GATE_OPEN, GATE_CLOSING} gate_t;

  gate_t link_gate = GATE_CLOSED;   // links 1 to 3 may be ready only while open or closing
  int gate_closing_edges = 0;
  bit frame_open_top = 1'b0;        // between 0x80 and 0x81, as the top sees it
  bit draining = 1'b0;
  bit mo_allowed = 1'b0;            // a frame start has been sent since the core reset
  bit after_done = 1'b0;            // st_done seen, no request until the next start
  int core_frame = 0;               // global frame index of the frame in the core domain
  int frame_number = 0;             // starts since the last core reset, as the trailer counts
  int frames_checked = 0;
  int det_resets_in_frame = 0;
  bit expect_ring_full = 1'b0;

  // link-side counters, per global frame index
  int fc_taken [MAX_FRAMES];
  int fc_taken_unsure [MAX_FRAMES];
  int fc_fov [MAX_FRAMES];
  int fc_fov_unsure [MAX_FRAMES];
  int fc_dropped [MAX_FRAMES];
  int fc_dropped_unsure [MAX_FRAMES];
  int fc_closed [MAX_FRAMES];          // partition 0: coincidences dropped ahead of the frame's start
  int fc_closed_unsure [MAX_FRAMES];

  initial begin
    for (int i = 0; i < MAX_FRAMES; i++) begin
      fc_taken[i] = 0;
      fc_taken_unsure[i] = 0;
      fc_fov[i] = 0;
      fc_fov_unsure[i] = 0;
      fc_dropped[i] = 0;
      fc_dropped_unsure[i] = 0;
      fc_closed[i] = 0;
      fc_closed_unsure[i] = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Event link driver and acceptance (det_clk)

  logic [95:0] ev_q[$];
  int ev_gap_pct = 20;
  int accept_index = 0;
  int stream_frame = 0;        // partition 0: frame index by stream order
  bit stream_open = 1'b0;
  int recent_frame [16];
  int recent_class [16];       // 1 record expected, 2 outside the field of view, 3 dropped kind, 4 dropped outside a frame
  bit ready_high_reported = 1'b0;

  typedef struct packed {
    logic [31:0] rec;
    logic [1:0]  dest;
    logic        droppable;
    logic [31:0] index;
    logic [15:0] frame;
  } xo_expect_t;

  xo_expect_t xo_expect[$];
  logic [7:0] cfg_expect[$];

  // vector run: expected records come from the reference model's file
  bit use_vectors = 1'b0;
  logic [31:0] vector_rec[$];
  logic [1:0] vector_dest[$];

  initial begin
    for (int i = 0; i < 16; i++) begin
      recent_frame[i] = 0;
      recent_class[i] = 0;
    end
  end

  function automatic void link_accept(logic [95:0] word);
    logic [34:0] golden;
    int frame;
    int cls;
    bit in_frame;
    xo_expect_t entry;
    logic [31:0] model_rec;
    logic [1:0] model_dest;
    cls = 0;
    accept_index++;

    if (part_id == 2'd0) begin
      in_frame = stream_open;
      frame = stream_frame;
    end else begin
      in_frame = 1'b1;
      frame = core_frame;
      if (link_gate == GATE_CLOSED && checks_on)
        fail("link word taken while the frame is closed");
    end

    case (word[95:94])
      2'd0: ;
      2'd1: begin
        if (use_vectors) begin
          model_rec = vector_rec.pop_front();
          model_dest = vector_dest.pop_front();
        end
        if (in_frame) begin
          golden = golden_now(word);
          fc_taken[frame]++;
          if (use_vectors) begin
            if (model_rec[31] != golden[34] ||
                (golden[34] && (model_rec[31:13] != golden[31:13] || model_dest != golden[33:32])))
              fail($sformatf("reference model %08h/%0d and bench arithmetic %08h/%0d differ for event %024h",
                             model_rec, model_dest, golden[31:0], golden[33:32], word));
          end
          if (golden[34]) begin
            entry.rec = golden[31:0];
            entry.dest = golden[33:32];
            if (use_vectors) begin
              entry.rec = {model_rec[31:13], part_id, model_rec[10:0]};
              entry.dest = model_dest;
            end
            if (fault == 4 && !fault_done) begin
              fault_done = 1'b1;
              entry.rec[13] = ~entry.rec[13];
            end
            entry.droppable = 1'b0;
            entry.index = 32'(accept_index);
            entry.frame = 16'(frame);
            xo_expect.push_back(entry);
            cls = 1;
          end else begin
            fc_fov[frame]++;
            cls = 2;
          end
        end else begin
          // counted into the trailer of the next frame, whose start takes the count
          frame = stream_frame + 1;
          fc_closed[frame]++;
          cls = 4;
        end
      end
      2'd2: begin
        if (part_id == 2'd0) begin
          cfg_expect.push_back(word[87:80]);
          cfg_expect.push_back(word[79:72]);
          cfg_expect.push_back(word[71:64]);
          cfg_expect.push_back(word[63:56]);
          cfg_expect.push_back(word[55:48]);
          cfg_expect.push_back(word[47:40]);
          // the top's decisions, replayed in stream order for the golden registers
          if (word[87:80] == 8'h01 && !stream_open) begin
            case (word[79:72])
              8'h01: g_tof_scale = word[47:40];
              8'h02: g_x_origin = word[53:40];
              8'h03: g_y_origin = word[53:40];
              8'h04: g_z_origin = word[53:40];
              8'h05: g_voxel_shift = word[47:40];
              default: ;
            endcase
          end
          if (word[87:80] == 8'h02 && !stream_open) begin
            stream_open = 1'b1;
            stream_frame++;
          end else if (word[87:80] == 8'h03 && stream_open) begin
            stream_open = 1'b0;
          end
        end else begin
          fc_dropped[frame]++;
          cls = 3;
        end
      end
      default: begin
        if (in_frame) begin
          fc_dropped[frame]++;
          cls = 3;
        end
      end
    endcase

    recent_frame[accept_index % 16] = frame;
    recent_class[accept_index % 16] = cls;
  endfunction

  // Words still in the link FIFO when det_rst_n falls are discarded; the bench cannot see which
  function automatic void det_reset_seen();
    int first;
    first = accept_index - FIFO_DISCARD + 1;
    if (first < 1) first = 1;
    for (int i = first; i <= accept_index; i++) begin
      case (recent_class[i % 16])
        1: fc_taken_unsure[recent_frame[i % 16]]++;
        2: begin
          fc_taken_unsure[recent_frame[i % 16]]++;
          fc_fov_unsure[recent_frame[i % 16]]++;
        end
        3: fc_dropped_unsure[recent_frame[i % 16]]++;
        4: fc_closed_unsure[recent_frame[i % 16]]++;
        default: ;
      endcase
    end
    for (int i = 0; i < xo_expect.size(); i++)
      if (int'(xo_expect[i].index) >= first) xo_expect[i].droppable = 1'b1;
  endfunction

  always @(posedge det_clk) begin
    // readiness during and after reset
    if (checks_on && !core_rst_n && ev_ready)
      fail("ev_ready high while core_rst_n is low");
    else if (checks_on && !det_rst_n && ev_ready)
      fail("ev_ready high while det_rst_n is low");
    if (checks_on && part_id != 2'd0 && ev_ready && core_rst_n && det_rst_n && link_gate == GATE_CLOSED) begin
      if (!ready_high_reported) fail("ev_ready high outside a frame on a partition other than 0");
      ready_high_reported = 1'b1;
    end
    if (link_gate == GATE_CLOSING) begin
      gate_closing_edges++;
      if (gate_closing_edges >= 16) link_gate = GATE_CLOSED;
    end

    if (ev_valid && ev_ready)
      link_accept(ev_data);

    if (!ev_valid || ev_ready) begin
      if (ev_q.size() > 0 && !chance(ev_gap_pct)) begin
        ev_valid <= 1'b1;
        ev_data <= ev_q.pop_front();
      end else begin
        ev_valid <= 1'b0;
      end
    end
  end

  // ev_ready must rise within six det_clk cycles of the later release when the link may take words
  bit ev_ready_expected = 1'b0;
  bit ev_ready_seen = 1'b0;

  always @(posedge det_clk) begin
    if (!core_rst_n || !det_rst_n) begin
      ev_ready_seen <= 1'b0;
    end else begin
      if (ev_ready) ev_ready_seen <= 1'b1;
      if (det_released == 7 && ev_ready_expected && !ev_ready_seen && !ev_ready && checks_on)
        fail("ev_ready not high within 6 det_clk cycles of the reset release");
    end
  end

  // ---------------------------------------------------------------------------
  // Crossbar model: xo_ checked against the golden records, own records looped into xi_

  logic [31:0] loop_q[$];
  logic [31:0] inj_q[$];
  int xo_ready_pct = 85;
  bit xo_hold = 1'b0;
  int xi_gap_pct = 20;
  bit xi_turn = 1'b0;
  int last_xi_transfer = 0;
  int last_xo_transfer = 0;
  int xo_records = 0;
  bit xo_prev_wait = 1'b0;
  logic [33:0] xo_prev = '0;
  int xi_blocked_run = 0;
  int xi_blocked_max = 0;

  always @(posedge core_clk) begin
    if (checks_on && (!core_rst_n || !monitor_ok)) begin
      if (xo_valid) fail("xo_valid high while the core domain is in reset");
      if (xi_ready) fail("xi_ready high while the core domain is in reset");
    end

    if (monitor_ok) begin
      if (xo_prev_wait && (!xo_valid || {xo_dest, xo_data} != xo_prev))
        fail("xo_ changed or dropped valid before it was taken");
      if (xo_valid && xo_ready) begin
        xo_records++;
        last_xo_transfer = core_cycle;
        check_xo_record(xo_data, xo_dest);
      end
      xo_prev_wait = xo_valid && !xo_ready;
      xo_prev = {xo_dest, xo_data};
    end else begin
      xo_prev_wait = 1'b0;
    end

    if (drive_ok)
      xo_ready <= !xo_hold && chance(xo_ready_pct);
    else
      xo_ready <= 1'b0;
  end

  function automatic void check_xo_record(logic [31:0] rec, logic [1:0] dest);
    bit found;
    found = 1'b0;
    if (!rec[31] || rec[10:0] != 11'd0 || rec[12:11] != part_id || int'(rec[30:24]) >= BUCKETS)
      fail($sformatf("malformed record %08h on xo_", rec));
    while (xo_expect.size() > 0) begin
      if (xo_expect[0].rec == rec && xo_expect[0].dest == dest) begin
        found = 1'b1;
        void'(xo_expect.pop_front());
        break;
      end else if (xo_expect[0].droppable) begin
        void'(xo_expect.pop_front());
      end else begin
        break;
      end
    end
    if (!found) begin
      if (xo_expect.size() > 0) begin
        fail($sformatf("xo_ record %08h dest %0d, expected %08h dest %0d", rec, dest, xo_expect[0].rec,
                       xo_expect[0].dest));
        void'(xo_expect.pop_front());
      end else begin
        fail($sformatf("xo_ record %08h dest %0d with no event behind it", rec, dest));
      end
    end
    if (dest == part_id) loop_q.push_back(rec);
  endfunction

  always @(posedge core_clk) begin
    if (monitor_ok && xi_valid && xi_ready) begin
      last_xi_transfer = core_cycle;
      if (fault == 3 && !fault_done && xi_data[31])
        fault_done = 1'b1;
      else
        record_taken(xi_data);
    end
    if (monitor_ok && xi_valid && !xi_ready) begin
      xi_blocked_run++;
      if (xi_blocked_run > xi_blocked_max) xi_blocked_max = xi_blocked_run;
    end else begin
      xi_blocked_run = 0;
    end

    if (!drive_ok) begin
      xi_valid <= 1'b0;
    end else if (!xi_valid || xi_ready) begin
      if (chance(xi_gap_pct) || (loop_q.size() == 0 && inj_q.size() == 0)) begin
        xi_valid <= 1'b0;
      end else if (loop_q.size() == 0 && !(frame_open_top || draining)) begin
        // records from other partitions arrive only while a frame runs
        xi_valid <= 1'b0;
      end else begin
        // round robin between the own source and the others
        if (loop_q.size() > 0 && (xi_turn || inj_q.size() == 0 || !(frame_open_top || draining))) begin
          xi_data <= loop_q.pop_front();
          xi_turn = 1'b0;
        end else begin
          xi_data <= inj_q.pop_front();
          xi_turn = 1'b1;
        end
        xi_valid <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Owner scoreboard: counts per voxel and records waiting for their flush

  int img_count [BUCKETS * VOXELS];
  int pend_flush [logic [31:0]];
  int pend_bucket [BUCKETS];
  int records_binned = 0;
  int records_total = 0;

  function automatic void record_taken(logic [31:0] rec);
    int tile;
    int voxel;
    if (!rec[31]) return;
    tile = int'(rec[30:24]);
    voxel = int'(rec[23:13]);
    img_count[tile * VOXELS + voxel]++;
    if (pend_flush.exists(rec))
      pend_flush[rec] = pend_flush[rec] + 1;
    else
      pend_flush[rec] = 1;
    pend_bucket[tile]++;
    records_binned++;
    records_total++;
  endfunction

  // ---------------------------------------------------------------------------
  // Memory model behind mo_ and mi_

  logic [127:0] mem [int];
  logic [1:0] ring_state [BUCKETS * LINES];   // 0 none, 1 written and not replayed, 2 replayed
  int ring_wp [BUCKETS];
  int ring_rp [BUCKETS];
  int ring_max_fill = 0;
  logic [255:0] tile_written [BUCKETS];
  logic [255:0] tile_fresh [BUCKETS];
  bit tile_committed [BUCKETS];
  int tile_reads [BUCKETS];
  int tile_writes [BUCKETS];
  int bucket_reads [BUCKETS];
  int image_beats_written = 0;
  int ring_read_headers = 0;
  int ring_valid_read = 0;
  logic [127:0] trailer_beat [4];
  logic [3:0] trailer_mask = '0;
  int requests_total = 0;

  typedef struct packed {
    logic [31:0] data;
    logic        ring;
    logic [6:0]  bucket;
    logic [31:0] due;
  } mi_word_t;

  mi_word_t mi_q[$];
  int mem_latency_min = 4;
  int mem_latency_max = 40;
  int mi_gap_pct = 15;
  int mo_ready_pct = 85;
  int mo_stall_pct = 0;        // per mille chance of a long stall
  int mo_stall_until = 0;
  int mi_last_due = 0;

  // mo_ held off once a ring holds a given number of lines
  int hold_bucket = -1;
  int hold_lines = 0;
  int hold_cycles = 0;
  int hold_end = 0;
  int ring_writes_total = 0;
  int first_read_cycle = 0;
  int first_read_lines = 0;
  int reuse_bucket = -1;
  int reuse_line = -1;

  bit mo_in_write = 1'b0;
  int mo_beats_left = 0;
  int mo_word_index = 0;
  logic [23:0] mo_addr = '0;
  logic [127:0] mo_beat = '0;
  bit mo_prev_wait = 1'b0;
  logic [32:0] mo_prev = '0;

  function automatic logic [127:0] fill_pattern(int address);
    logic [31:0] h;
    h = 32'(address) * 32'h9E3779B1 ^ 32'h5A5A0F0F;
    return {h | 32'h8000_0000, ~h | 32'h8000_0000, (h ^ 32'h1357_9BDF) | 32'h8000_0000, h ^ 32'hFFFF_0000};
  endfunction

  function automatic int region_of(logic [23:0] address);
    // 1 ring, 2 image, 3 own trailer, 0 anything else
    if (address[23:20] == 4'h0 && address[19:18] == part_id) return 1;
    if (address[23:17] == 7'h08 && address[16:15] == part_id) return 2;
    if (address >= 24'h180000 + 24'(4 * part_id) && address <= 24'h180003 + 24'(4 * part_id)) return 3;
    return 0;
  endfunction

  function automatic void check_request(bit write, logic [23:0] address, int beats);
    logic [23:0] last;
    int region;
    last = address + 24'(beats - 1);
    region = region_of(address);
    if (region == 0)
      fail($sformatf("request to %06h outside this partition's regions (write %0d)", address, write));
    else if (region_of(last) != region)
      fail($sformatf("request %06h of %0d beats leaves its region", address, beats));
    else if (region == 1 && last[17:11] != address[17:11])
      fail($sformatf("ring request %06h of %0d beats crosses the end of bucket %0d's ring", address, beats,
                     address[17:11]));
    else if (region == 2 && last[14:8] != address[14:8])
      fail($sformatf("image request %06h of %0d beats crosses a tile", address, beats));
    if (!write && region == 3)
      fail("read of the trailer");
    if (!mo_allowed)
      fail($sformatf("request %06h on mo_ before any frame start since reset", address));
    if (after_done)
      fail($sformatf("request %06h on mo_ after st_done and before the next start", address));
    requests_total++;
  endfunction

  function automatic void write_beat(logic [23:0] address, logic [127:0] data);
    int region;
    int bucket;
    int line;
    int tile;
    int beat;
    int fill;
    bit gap;
    logic [31:0] rec;
    region = region_of(address);
    if (region == 1) begin
      bucket = int'(address[17:11]);
      line = int'(address[10:0]);
      if (trailer_mask != 4'd0) fail("ring write after the trailer");
      if (ring_state[bucket * LINES + line] == 2'd1)
        fail($sformatf("flush overwrites bucket %0d line %0d before its replay read", bucket, line));
      if (bucket == reuse_bucket && line == 0 && ring_state[bucket * LINES] != 2'd0) reuse_line = ring_writes_total;
      if (line != ring_wp[bucket])
        fail($sformatf("flush of bucket %0d to line %0d, ring write pointer at %0d", bucket, line, ring_wp[bucket]));
      ring_wp[bucket] = (line + 1) % LINES;
      ring_state[bucket * LINES + line] = 2'd1;
      gap = 1'b0;
      fill = 0;
      for (int i = 0; i < 4; i++) begin
        rec = data[32 * i +: 32];
        if (rec[31]) begin
          fill++;
          if (gap) fail($sformatf("valid record after padding in bucket %0d line %0d", bucket, line));
          if (int'(rec[30:24]) != bucket || rec[10:0] != 11'd0)
            fail($sformatf("record %08h flushed into bucket %0d", rec, bucket));
          else if (!pend_flush.exists(rec) || pend_flush[rec] == 0)
            fail($sformatf("record %08h flushed to bucket %0d was never taken on xi_ (or is flushed twice)", rec,
                           bucket));
          else begin
            pend_flush[rec] = pend_flush[rec] - 1;
            pend_bucket[bucket]--;
          end
        end else begin
          gap = 1'b1;
        end
      end
      if (fill == 0) fail($sformatf("bucket %0d line %0d flushed with no valid record", bucket, line));
      ring_writes_total++;
      begin
        int used;
        used = (ring_wp[bucket] - ring_rp[bucket] + LINES) % LINES;
        if (used == 0) used = LINES;
        if (used > ring_max_fill) ring_max_fill = used;
        if (bucket == hold_bucket && used == hold_lines) begin
          mo_stall_until = core_cycle + hold_cycles;
          hold_end = mo_stall_until;
          hold_bucket = -1;
          note($sformatf("mo_ held off for %0d cycles with %0d lines in bucket %0d's ring", hold_cycles, used, bucket));
        end
      end
    end else if (region == 2) begin
      tile = int'(address[14:8]);
      beat = int'(address[7:0]);
      if (trailer_mask != 4'd0) fail("image write after the trailer");
      if (!tile_committed[tile])
        fail($sformatf("write-back of tile %0d, which has had no replay count in this frame", tile));
      tile_written[tile][beat] = 1'b1;
      tile_fresh[tile][beat] = 1'b1;
      tile_writes[tile]++;
      image_beats_written++;
    end else if (region == 3) begin
      beat = int'(address - (24'h180000 + 24'(4 * part_id)));
      if (trailer_mask[beat]) fail($sformatf("trailer beat %0d written twice", beat));
      trailer_mask[beat] = 1'b1;
      trailer_beat[beat] = data;
      if (trailer_mask == 4'hF) begin
        for (int t = 0; t < BUCKETS; t++)
          if (tile_committed[t] && tile_fresh[t] != '1)
            fail($sformatf("trailer written before tile %0d was written back", t));
      end
    end
    if (fault == 5 && !fault_done && region == 2 && data != '0) begin
      fault_done = 1'b1;
      return;
    end
    if (fault == 6 && !fault_done && region == 3 && beat == 2) begin
      fault_done = 1'b1;
      trailer_beat[beat][0] = ~trailer_beat[beat][0];
    end
    mem[int'(address)] = data;
  endfunction

  function automatic void read_request(logic [23:0] address, int beats);
    int region;
    int bucket;
    int line;
    int tile;
    int beat;
    int due;
    logic [127:0] data;
    mi_word_t word;
    region = region_of(address);
    if (region == 1) begin
      ring_read_headers++;
      lower_read_seen(int'(address[17:11]));
      early_replay_started(int'(address[17:11]));
      if (int'(address[17:11]) != replay_bucket) replay_started(int'(address[17:11]));
    end
    due = core_cycle + rnd_range(mem_latency_min, mem_latency_max);
    if (due < mi_last_due) due = mi_last_due;
    for (int b = 0; b < beats; b++) begin
      logic [23:0] a;
      a = address + 24'(b);
      word.ring = 1'b0;
      word.bucket = 7'd0;
      if (region == 1) begin
        bucket = int'(a[17:11]);
        line = int'(a[10:0]);
        if (ring_state[bucket * LINES + line] != 2'd1)
          fail($sformatf("replay read of bucket %0d line %0d, which holds no unreplayed flush of this frame",
                         bucket, line));
        if (line != ring_rp[bucket])
          fail($sformatf("replay read of bucket %0d line %0d, ring read pointer at %0d", bucket, line,
                         ring_rp[bucket]));
        ring_rp[bucket] = (line + 1) % LINES;
        ring_state[bucket * LINES + line] = 2'd2;
        bucket_reads[bucket]++;
        word.ring = 1'b1;
        word.bucket = 7'(bucket);
      end else if (region == 2) begin
        tile = int'(a[14:8]);
        beat = int'(a[7:0]);
        if (!tile_written[tile][beat])
          fail($sformatf("load of tile %0d beat %0d, which was not written in this frame", tile, beat));
        else if (!tile_fresh[tile][beat])
          fail($sformatf("load of tile %0d beat %0d before the write-back of its latest counts", tile, beat));
        tile_reads[tile]++;
      end
      data = mem.exists(int'(a)) ? mem[int'(a)] : fill_pattern(int'(a));
      for (int i = 0; i < 4; i++) begin
        word.data = data[32 * i +: 32];
        word.due = 32'(due);
        if (fault == 1 && !fault_done && region == 2 && word.data != 32'd0) begin
          fault_done = 1'b1;
          word.data[0] = ~word.data[0];
        end
        if (fault == 2 && !fault_done && region == 1 && word.data[31]) begin
          fault_done = 1'b1;
          word.data[13] = ~word.data[13];
        end
        if (word.ring && word.data[31]) ring_valid_read++;
        mi_q.push_back(word);
      end
    end
    mi_last_due = due;
  endfunction

  // Replay threshold. With early replay off and the frame open, a replay may
  // start only on a ring that holds ceil(T/4) lines or is full. A replay
  // queued before a write inside a frame may still be waiting behind a swap,
  // so the check rests for a while after such a write.
  localparam int RULE_SETTLE = 4000;

  int threshold_lines = 1024;
  bit early_enabled = 1'b1;
  int replay_rule_since = 0;
  int replay_bucket = -1;
  int replays_checked = 0;

  function automatic void replay_rule_change(logic [7:0] address, logic [31:0] data);
    int records;
    if (address == 8'h06) begin
      records = int'(data[12:0]);
      if (records < 4) records = 4;
      if (records > 8188) records = 8188;
      threshold_lines = (records + 3) / 4;
      threshold_since = (frame_open_top || draining) ? core_cycle : core_cycle - RULE_SETTLE;
      early_stretches = 0;
      quiet_run = 0;
    end else begin
      early_enabled = data[0];
    end
    replay_rule_since = (frame_open_top || draining) ? core_cycle : core_cycle - RULE_SETTLE;
  endfunction

  function automatic void replay_started(int bucket);
    int lines;
    lines = ring_lines(bucket);
    first_read_cycle = core_cycle;
    first_read_lines = lines;
    if (!early_enabled && frame_open_top && !draining && core_cycle - replay_rule_since > RULE_SETTLE) begin
      replays_checked++;
      if (fault == 7 && !fault_done) begin
        fault_done = 1'b1;
        lines = threshold_lines - 1;
      end
      if (lines < threshold_lines)
        fail($sformatf("replay of bucket %0d with %0d lines, below the threshold of %0d lines, early replay off", bucket,
                       lines, threshold_lines));
    end
    note($sformatf("replay of bucket %0d starts with %0d lines", bucket, lines));
    replay_bucket = bucket;
  endfunction

  // Early replay order. The take needs 256 cycles with no record taken and
  // the port idle, and the rings seen here change only with a request, so a
  // take sees the rings of the quiet stretch that it ends. We keep the rings
  // of every stretch of at least EARLY_QUIET cycles (256 less some slack) in
  // an open frame, with early replay on at some point, a line waiting and no
  // ring at the threshold. A replay that starts on a ring below the threshold,
  // counting the lines that may still wait in the packer, is early, and its
  // bucket must be the lowest-numbered of those holding the most lines in one
  // of the stretches since the last ring read. One stretch is the rule. The
  // first replay of a frame zeroes its tile for about 512 quiet cycles before
  // its first read, so records during that time can add a second one.
  localparam int EARLY_QUIET = 248;
  localparam int EARLY_KEPT = 8;

  int threshold_since = 0;
  int early_replays = 0;
  int early_overtaken = 0;
  int quiet_run = 0;
  int quiet_longest = 0;
  bit quiet_early = 1'b0;
  int early_stretches = 0;
  int stretch_fullest [EARLY_KEPT];
  int stretch_lines [EARLY_KEPT][BUCKETS];

  function automatic int ring_lines(int bucket);
    if (ring_wp[bucket] == ring_rp[bucket] && ring_state[bucket * LINES + ring_rp[bucket]] == 2'd1) return LINES;
    return (ring_wp[bucket] - ring_rp[bucket] + LINES) % LINES;
  endfunction

  // Once a core cycle, ahead of that cycle's mo_ transfer
  function automatic void quiet_cycle();
    int most;
    int fullest;
    bit below;
    if (early_enabled || wr_q.size() != 0 || cfg_wr_valid) quiet_early = 1'b1;
    if (!(xi_valid && xi_ready) && !mo_valid && !mi_valid && mi_q.size() == 0 && lat_q.size() == 0) begin
      quiet_run++;
      return;
    end

    if (quiet_run > quiet_longest) quiet_longest = quiet_run;
    if (quiet_run >= EARLY_QUIET && quiet_early && frame_open_top && !draining) begin
      most = 0;
      fullest = 0;
      below = 1'b1;
      for (int t = 0; t < BUCKETS; t++) begin
        if (ring_lines(t) > most) begin
          most = ring_lines(t);
          fullest = t;
        end
        if (ring_lines(t) >= threshold_lines) below = 1'b0;
      end
      if (most > 0 && below) begin
        if (early_stretches < EARLY_KEPT) begin
          stretch_fullest[early_stretches] = fullest;
          for (int t = 0; t < BUCKETS; t++) stretch_lines[early_stretches][t] = ring_lines(t);
        end
        early_stretches++;
      end
    end
    quiet_run = 0;
    quiet_early = early_enabled;
  endfunction

  // Every ring read, ahead of its bookkeeping
  function automatic void early_replay_started(int bucket);
    bit below;
    int kept;
    int held;
    int most;
    int fullest;
    // reads after the first of a job
    if (early_stretches == 0 && bucket == replay_bucket) return;

    below = frame_open_top && !draining && core_cycle - threshold_since > RULE_SETTLE &&
            ring_lines(bucket) + pend_bucket[bucket] / 4 < threshold_lines;
    kept = (early_stretches < EARLY_KEPT) ? early_stretches : EARLY_KEPT;
    held = -1;
    for (int s = kept - 1; s >= 0; s--)
      if (stretch_fullest[s] == bucket) held = s;
    if (fault == 8 && !fault_done && below) begin
      fault_done = 1'b1;
      held = -1;
    end

    // with more stretches than kept, the one of the take may be lost
    if (below && held < 0 && early_stretches == 0)
      fail($sformatf("replay of bucket %0d with %0d lines, below the threshold of %0d lines, after at most %0d quiet cycles",
                     bucket, ring_lines(bucket), threshold_lines, quiet_longest));
    else if (below && held < 0 && early_stretches <= EARLY_KEPT)
      fail($sformatf("early replay of bucket %0d with %0d lines while bucket %0d holds %0d%s", bucket,
                     stretch_lines[0][bucket], stretch_fullest[0], stretch_lines[0][stretch_fullest[0]],
                     (early_stretches > 1) ? $sformatf(" (first of %0d quiet stretches)", early_stretches) : ""));

    // traffic since the take may have filled other rings further
    if (below || held >= 0) begin
      most = 0;
      fullest = 0;
      for (int t = 0; t < BUCKETS; t++) begin
        if (ring_lines(t) > most) begin
          most = ring_lines(t);
          fullest = t;
        end
      end
      if (fullest != bucket) early_overtaken++;
      early_replays++;
      note($sformatf("early replay of bucket %0d, %0d lines at the take, %0d now, bucket %0d holds %0d now, %0d stretches",
                     bucket, (held < 0) ? -1 : stretch_lines[held][bucket], ring_lines(bucket), fullest, most,
                     early_stretches));
    end
    early_stretches = 0;
    quiet_longest = 0;
  endfunction

  // Lowered threshold. From the write of a lower REPLAY_THRESHOLD, the
  // buckets then at the new line count must be replayed without delay, and
  // no other lines until the watch ends.

  // First replay request after the first byte of the write: the message, a
  // compare slot per bucket, the due walk and a job start. Records go ahead
  // of the compares, so only cycles with no record taken on xi_ count.
  localparam int LOWER_FIRST = 8 + (BUCKETS + 8) + BUCKETS + 32;

  // Rest between replays: the due walk and a job start, well below the 256
  // idle cycles that an early replay needs
  localparam int LOWER_GAP = BUCKETS + 64;

  // A compare ahead of records would fill the packer's four-entry input and
  // hold xi_ for most of BUCKETS cycles
  localparam int LOWER_XI_HOLD = 16;

  bit lower_watch = 1'b0;
  bit lower_left = 1'b0;
  bit lower_due [BUCKETS];
  int lower_goal [BUCKETS];       // lines read in the frame once the due lines are done
  int lower_since = 0;
  int lower_allow = 0;
  int lower_free = 0;
  int lower_first = -1;
  int lower_first_free = -1;
  int lower_rest = 0;
  int lower_rest_max = 0;
  int lower_hold = 0;
  int lower_hold_max = 0;
  int lower_first_hold = 0;

  function automatic bit lower_waiting();
    for (int t = 0; t < BUCKETS; t++)
      if (lower_due[t] && bucket_reads[t] < lower_goal[t]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int lower_next_waiting();
    for (int t = 0; t < BUCKETS; t++)
      if (lower_due[t] && bucket_reads[t] < lower_goal[t]) return t;
    return -1;
  endfunction

  function automatic void lower_read_seen(int bucket);
    if (lower_watch && bucket_reads[bucket] >= lower_goal[bucket])
      fail($sformatf("replay of bucket %0d with %0d lines after the threshold fell to %0d lines", bucket,
                     ring_lines(bucket), threshold_lines));
  endfunction

  // Replay work seen at the ports: a request other than a ring write, the
  // words of an image write, or read words still to come back
  always @(posedge core_clk) begin
    bit active;
    if (monitor_ok && lower_watch && lower_left) begin
      active = (mo_valid && mo_header && !(mo_data[31] && region_of(mo_data[23:0]) == 1)) ||
               (mo_in_write && region_of(mo_addr) == 2) || mi_valid || mi_q.size() != 0 || lat_q.size() != 0;
      if (!(xi_valid && xi_ready)) begin
        lower_free++;
        if (lower_first < 0 && !active && lower_free == lower_allow + 1)
          fail($sformatf("no replay request within %0d cycles without a record after the threshold fell to %0d lines, bucket %0d holds %0d",
                         lower_allow, threshold_lines, lower_next_waiting(), ring_lines(lower_next_waiting())));
      end
      if (xi_valid && !xi_ready) lower_hold++;
      else lower_hold = 0;
      if (lower_hold > lower_hold_max) lower_hold_max = lower_hold;

      if (lower_first < 0) begin
        if (lower_hold == LOWER_XI_HOLD + 1)
          fail($sformatf("xi_ held for %0d cycles after the threshold write, ahead of any replay request", lower_hold));
        if (active) begin
          lower_first = core_cycle - lower_since;
          lower_first_free = lower_free;
          lower_first_hold = lower_hold_max;
        end
      end else begin
        lower_rest = active ? 0 : lower_rest + 1;
        if (lower_rest > lower_rest_max) lower_rest_max = lower_rest;
        if (lower_rest == LOWER_GAP + 1)
          fail($sformatf("partition at rest for %0d cycles while bucket %0d holds %0d lines, threshold %0d lines", LOWER_GAP + 1,
                         lower_next_waiting(), ring_lines(lower_next_waiting()), threshold_lines));
      end
      lower_left = lower_waiting();
    end
  end

  always @(posedge core_clk) begin
    if (checks_on && (!core_rst_n || !monitor_ok) && mo_valid)
      fail("mo_valid high while the core domain is in reset");

    if (monitor_ok) begin
      quiet_cycle();
      if (mo_prev_wait && (!mo_valid || {mo_header, mo_data} != mo_prev))
        fail("mo_ changed or dropped valid before it was taken");
      if (mo_valid && mo_ready) begin
        if (!mo_in_write) begin
          if (!mo_header) begin
            fail($sformatf("mo_ data word %08h without a header", mo_data));
          end else begin
            if (mo_data[28:24] != 5'd0) fail($sformatf("mo_ header %08h with non-zero bits 28:24", mo_data));
            check_request(mo_data[31], mo_data[23:0], int'(mo_data[30:29]) + 1);
            if (mo_data[31]) begin
              mo_in_write = 1'b1;
              mo_beats_left = int'(mo_data[30:29]) + 1;
              mo_word_index = 0;
              mo_addr = mo_data[23:0];
            end else begin
              read_request(mo_data[23:0], int'(mo_data[30:29]) + 1);
            end
          end
        end else begin
          if (mo_header) begin
            fail($sformatf("mo_ header %08h inside the data of a write", mo_data));
            mo_in_write = 1'b0;
          end else begin
            mo_beat[32 * mo_word_index +: 32] = mo_data;
            mo_word_index++;
            if (mo_word_index == 4) begin
              write_beat(mo_addr, mo_beat);
              mo_addr = mo_addr + 24'd1;
              mo_word_index = 0;
              mo_beats_left--;
              if (mo_beats_left == 0) mo_in_write = 1'b0;
            end
          end
        end
      end
      mo_prev_wait = mo_valid && !mo_ready;
      mo_prev = {mo_header, mo_data};
    end else begin
      mo_prev_wait = 1'b0;
    end

    if (!drive_ok) begin
      mo_ready <= 1'b0;
    end else begin
      if (mo_stall_pct > 0 && core_cycle >= mo_stall_until && int'(urand() % 1000) < mo_stall_pct)
        mo_stall_until = core_cycle + rnd_range(40, 300);
      mo_ready <= (core_cycle >= mo_stall_until) && chance(mo_ready_pct);
    end
  end

  // Read words, replay latency and mi_ back-pressure
  typedef struct packed {
    logic [31:0] edge_number;
    logic [6:0]  bucket;
  } commit_t;

  commit_t lat_q[$];
  int latency_max = 0;
  int latency_count = 0;
  int latency_hist [16];
  int commits_frame = 0;
  int commits_total = 0;
  int mi_stall_run = 0;
  int mi_stall_max = 0;
  bit done_seen = 1'b0;

  initial begin
    for (int i = 0; i < 16; i++) latency_hist[i] = 0;
  end

  always @(posedge core_clk) begin
    int edge_now;
    commit_t entry;
    edge_now = core_cycle + 1;
    if (checks_on && (!core_rst_n || !monitor_ok)) begin
      if (acc_commit) fail("acc_commit high while the core domain is in reset");
      if (mi_ready) fail("mi_ready high while the core domain is in reset");
    end

    if (monitor_ok) begin
      if (acc_commit) begin
        if (lat_q.size() == 0) begin
          fail("acc_commit with no valid replay record taken on mi_");
        end else begin
          int latency;
          entry = lat_q.pop_front();
          latency = edge_now - int'(entry.edge_number);
          if (latency > latency_max) latency_max = latency;
          latency_count++;
          latency_hist[(latency > 15) ? 15 : latency]++;
          if (latency > COMMIT_LIMIT)
            fail($sformatf("replay record committed %0d edges after it was taken on mi_ (limit %0d)", latency,
                           COMMIT_LIMIT));
          tile_fresh[entry.bucket] = '0;
          tile_committed[entry.bucket] = 1'b1;
          commits_frame++;
          commits_total++;
          if (done_seen) fail("acc_commit after st_done");
        end
      end
      if (mi_valid && mi_ready) begin
        if (mi_q[0].ring && mi_q[0].data[31]) begin
          entry.edge_number = 32'(edge_now);
          entry.bucket = mi_q[0].bucket;
          lat_q.push_back(entry);
        end
        void'(mi_q.pop_front());
      end
      if (mi_valid && !mi_ready) begin
        mi_stall_run++;
        if (mi_stall_run > mi_stall_max) mi_stall_max = mi_stall_run;
        if (mi_stall_run == 9) fail("mi_ready held low for more than 8 cycles with a read word waiting");
      end else begin
        mi_stall_run = 0;
      end
    end

    if (!drive_ok) begin
      mi_valid <= 1'b0;
    end else if (!mi_valid || mi_ready) begin
      if (mi_q.size() > 0 && int'(mi_q[0].due) <= core_cycle && !chance(mi_gap_pct)) begin
        mi_valid <= 1'b1;
        mi_data <= mi_q[0].data;
      end else begin
        mi_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register broadcast (cfg_wr_) and configuration capture (cfg_req_)

  logic [7:0] wr_q[$];
  logic [47:0] pkt_q[$];
  logic [47:0] pkt_bytes = '0;
  int pkt_count = 0;
  bit cfg_hold = 1'b0;
  int cfg_ready_pct = 70;
  int top_executed = 0;
  int top_ignored = 0;
  bit cfg_prev_wait = 1'b0;
  bit link0_stopped = 1'b0;
  bit link0_reported = 1'b0;
  logic [7:0] cfg_prev = '0;

  always @(posedge core_clk) begin
    if (!drive_ok) begin
      cfg_wr_valid <= 1'b0;
    end else if (wr_q.size() > 0) begin
      cfg_wr_valid <= 1'b1;
      cfg_wr_data <= wr_q.pop_front();
    end else begin
      cfg_wr_valid <= 1'b0;
    end
  end

  always @(posedge core_clk) begin
    if (checks_on && (!core_rst_n || !monitor_ok) && cfg_req_valid)
      fail("cfg_req_valid high while the core domain is in reset");
    if (monitor_ok) begin
      if (cfg_prev_wait && (!cfg_req_valid || cfg_req_data != cfg_prev))
        fail("cfg_req_ changed or dropped valid before it was taken");
      if (part_id != 2'd0 && cfg_req_valid)
        fail("cfg_req_valid high on a partition other than 0");
      if (link0_stopped && cfg_req_valid && !link0_reported) begin
        fail("partition 0 passed a configuration packet from behind the drain packet before st_done");
        link0_reported = 1'b1;
      end
      if (cfg_req_valid && cfg_req_ready) begin
        if (cfg_expect.size() == 0) begin
          fail($sformatf("cfg_req_ byte %02h with no configuration packet behind it", cfg_req_data));
        end else begin
          logic [7:0] expected;
          expected = cfg_expect.pop_front();
          if (expected != cfg_req_data)
            fail($sformatf("cfg_req_ byte %02h, expected %02h (byte %0d of a packet)", cfg_req_data, expected,
                           pkt_count));
        end
        pkt_bytes = {pkt_bytes[39:0], cfg_req_data};
        pkt_count++;
        if (pkt_count == 6) begin
          pkt_q.push_back(pkt_bytes);
          pkt_count = 0;
          cfg_hold = 1'b1;
        end
      end
      cfg_prev_wait = cfg_req_valid && !cfg_req_ready;
      cfg_prev = cfg_req_data;
    end else begin
      cfg_prev_wait = 1'b0;
    end
    cfg_req_ready <= drive_ok && (part_id == 2'd0) && !cfg_hold && chance(cfg_ready_pct);
  end

  // ---------------------------------------------------------------------------
  // Status outputs

  typedef enum int {DONE_ANY, DONE_LOW, DONE_MAY_RISE, DONE_HIGH} done_t;

  done_t done_state = DONE_LOW;
  bit idle_must_be_low = 1'b0;

  always @(posedge core_clk) begin
    if (checks_on && (!core_rst_n || !monitor_ok) && st_done)
      fail("st_done high while the core domain is in reset");
    if (monitor_ok && checks_on) begin
      case (done_state)
        DONE_LOW: if (st_done) fail("st_done high before the flush ordered by 0x82 is complete");
        DONE_MAY_RISE: if (st_done) done_state = DONE_HIGH;
        DONE_HIGH: if (!st_done) fail("st_done fell without a new 0x80 or 0x82");
        default: ;
      endcase
      if (idle_must_be_low && st_idle) fail("st_idle high while the frame is open");
    end
  end

  // ---------------------------------------------------------------------------
  // Top-side reset: the crossbar, scheduler, return buffers and controller user side share core_rst_n

  always @(negedge core_rst_n) begin
    if (checks_on) begin
      loop_q.delete();
      inj_q.delete();
      mi_q.delete();
      lat_q.delete();
      wr_q.delete();
      pkt_q.delete();
      xo_expect.delete();
      mo_in_write = 1'b0;
      mo_stall_until = 0;
      hold_bucket = -1;
      ring_writes_total = 0;
      mi_last_due = 0;
      frame_open_top = 1'b0;
      link_gate = GATE_CLOSED;
      mo_allowed = 1'b0;
      after_done = 1'b0;
      frame_number = 0;
      threshold_lines = 1024;
      early_enabled = 1'b1;
      early_stretches = 0;
      quiet_run = 0;
      replay_rule_since = core_cycle - RULE_SETTLE;
      threshold_since = core_cycle - RULE_SETTLE;
      idle_must_be_low = 1'b0;
      done_state = DONE_LOW;
      done_seen = 1'b0;
      cfg_hold = 1'b0;
      pkt_count = 0;
      ev_ready_expected = (part_id == 2'd0);
      fc_closed[stream_frame + 1] = 0;
      fc_closed_unsure[stream_frame + 1] = 0;
      note("core reset");
    end
  end

  always @(negedge det_rst_n) begin
    if (checks_on) begin
      det_reset_seen();
      if (frame_open_top && core_rst_n) det_resets_in_frame++;
      note("det reset");
    end
  end

  // ---------------------------------------------------------------------------
  // Program helpers

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_det(int cycles);
    repeat (cycles) @(posedge det_clk);
  endtask

  task automatic send_msg(logic [7:0] address, logic [31:0] data);
    if (address == 8'h06 || address == 8'h07) replay_rule_change(address, data);
    wr_q.push_back(address);
    wr_q.push_back(data[31:24]);
    wr_q.push_back(data[23:16]);
    wr_q.push_back(data[15:8]);
    wr_q.push_back(data[7:0]);
    while (wr_q.size() > 0) @(posedge core_clk);
    wait_core(2);
  endtask

  // Register write on a partition other than 0, as the top broadcasts it
  task automatic write_reg(logic [7:0] address, logic [31:0] data);
    if (address >= 8'h01 && address <= 8'h05 && frame_open_top)
      fail("bench error: geometry write inside a frame");
    case (address)
      8'h01: g_tof_scale = data[7:0];
      8'h02: g_x_origin = data[13:0];
      8'h03: g_y_origin = data[13:0];
      8'h04: g_z_origin = data[13:0];
      8'h05: g_voxel_shift = data[7:0];
      default: ;
    endcase
    send_msg(address, data);
  endtask

  task automatic start_frame();
    core_frame++;
    frame_number++;
    if (part_id == 2'd0 && core_frame != stream_frame)
      fail($sformatf("bench error: core frame %0d, stream frame %0d", core_frame, stream_frame));
    for (int i = 0; i < BUCKETS * VOXELS; i++) img_count[i] = 0;
    for (int i = 0; i < BUCKETS * LINES; i++) ring_state[i] = 2'd0;
    for (int t = 0; t < BUCKETS; t++) begin
      ring_wp[t] = 0;
      ring_rp[t] = 0;
      tile_written[t] = '0;
      tile_fresh[t] = '1;
      tile_committed[t] = 1'b0;
      tile_reads[t] = 0;
      tile_writes[t] = 0;
      bucket_reads[t] = 0;
      pend_bucket[t] = 0;
    end
    pend_flush.delete();
    replay_bucket = -1;
    early_stretches = 0;
    ring_max_fill = 0;
    image_beats_written = 0;
    ring_read_headers = 0;
    ring_valid_read = 0;
    trailer_mask = '0;
    records_binned = 0;
    commits_frame = 0;
    det_resets_in_frame = 0;
    done_seen = 1'b0;
    after_done = 1'b0;
    mo_allowed = 1'b1;
    done_state = DONE_ANY;
    frame_open_top = 1'b1;
    link_gate = GATE_OPEN;
    note($sformatf("frame start %0d", core_frame));
    send_msg(8'h80, 32'd0);
    wait_core(2);
    done_state = DONE_LOW;
    idle_must_be_low = 1'b1;
    wait_core(rnd_range(2, 10));
  endtask

  task automatic wait_until_empty(int limit);
    int start;
    int quiet;
    start = core_cycle;
    quiet = 0;
    while (1) begin
      @(posedge core_clk);
      if (loop_q.size() == 0 && inj_q.size() == 0 && !xi_valid && core_cycle - last_xi_transfer >= 2 &&
          core_cycle - last_xo_transfer >= 2 && st_idle)
        quiet++;
      else
        quiet = 0;
      if (quiet >= 2) break;
      if (core_cycle - start > limit) begin
        fail($sformatf("partition not idle %0d cycles after the frame close", limit));
        finish_run();
      end
    end
  endtask

  task automatic drain_frame();
    int start;
    draining = 1'b1;
    early_stretches = 0;
    link0_stopped = (part_id == 2'd0);
    note($sformatf("drain of frame %0d", core_frame));
    idle_must_be_low = 1'b0;
    frame_open_top = 1'b0;
    if (part_id != 2'd0) begin
      gate_closing_edges = 0;
      link_gate = GATE_CLOSING;
    end
    send_msg(8'h81, 32'd0);
    wait_until_empty(400000);

    while (xo_expect.size() > 0 && int'(xo_expect[0].frame) == core_frame) begin
      if (!xo_expect[0].droppable)
        fail($sformatf("record %08h of frame %0d never left on xo_", xo_expect[0].rec, core_frame));
      void'(xo_expect.pop_front());
    end

    done_state = DONE_MAY_RISE;
    send_msg(8'h82, 32'd0);
    start = core_cycle;
    while (done_state != DONE_HIGH) begin
      @(posedge core_clk);
      if (core_cycle - start > 1000000) begin
        fail("st_done not seen after the 0x82 flush");
        finish_run();
      end
    end
    done_seen = 1'b1;
    after_done = 1'b1;
    link0_stopped = 1'b0;
    wait_core(3);
    // partition 0 may take the words behind the drain packet once the drain is over
    if (part_id != 2'd0 && !st_idle) fail("st_idle low after st_done with the frame closed");
    check_frame();
    frames_checked++;
    draining = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // End-of-frame checks: rings, image, trailer

  function automatic void check_frame();
    int used_tiles;
    int sat_records;
    int sat_voxels;
    int errors_before;
    logic [127:0] used_map;
    logic [127:0] beat;
    int expected;
    int actual;
    int min_taken;
    int max_taken;

    errors_before = error_count;
    if (mi_q.size() != 0) fail($sformatf("%0d read words still due after st_done", mi_q.size()));
    if (lat_q.size() != 0) fail($sformatf("%0d replay records without acc_commit after st_done", lat_q.size()));
    if (mo_in_write) fail("write request unfinished at st_done");

    for (int t = 0; t < BUCKETS; t++) begin
      if (pend_bucket[t] != 0)
        fail($sformatf("bucket %0d: %0d records taken on xi_ never flushed", t, pend_bucket[t]));
      if (ring_wp[t] != ring_rp[t])
        fail($sformatf("bucket %0d: ring lines %0d to %0d flushed and never replayed", t, ring_rp[t], ring_wp[t] - 1));
    end

    used_map = '0;
    used_tiles = 0;
    sat_records = 0;
    sat_voxels = 0;
    for (int t = 0; t < BUCKETS; t++) begin
      bit used;
      int mismatches;
      used = 1'b0;
      for (int v = 0; v < VOXELS; v++)
        if (img_count[t * VOXELS + v] != 0) used = 1'b1;
      if (!used) begin
        if (tile_written[t] != '0) fail($sformatf("tile %0d written in a frame that did not use it", t));
        continue;
      end
      used_map[t] = 1'b1;
      used_tiles++;
      if (tile_written[t] != '1) begin
        fail($sformatf("tile %0d used but not fully written back", t));
        continue;
      end
      mismatches = 0;
      for (int b = 0; b < 256; b++) begin
        logic [23:0] address;
        address = {4'h1, 3'b000, part_id, 7'(t), 8'(b)};
        beat = mem[int'(address)];
        for (int lane = 0; lane < 8; lane++) begin
          expected = img_count[t * VOXELS + b * 8 + lane];
          if (expected >= 65535) begin
            sat_voxels++;
            sat_records += expected - 65535;
            expected = 65535;
          end
          actual = int'(beat[16 * lane +: 16]);
          if (actual != expected) begin
            mismatches++;
            if (mismatches <= 4)
              fail($sformatf("image tile %0d voxel %0d: count %0d, expected %0d", t, b * 8 + lane, actual, expected));
          end
        end
      end
      if (mismatches > 4) fail($sformatf("image tile %0d: %0d counts wrong in all", t, mismatches));
    end

    if (commits_frame != records_binned)
      fail($sformatf("%0d acc_commit pulses for %0d records taken on xi_", commits_frame, records_binned));

    // trailer
    if (trailer_mask != 4'hF) begin
      fail($sformatf("trailer incomplete (beats %b)", trailer_mask));
    end else begin
      if (trailer_beat[0] != used_map)
        fail($sformatf("trailer tile-used map %032h, expected %032h", trailer_beat[0], used_map));
      min_taken = fc_taken[core_frame] - fc_taken_unsure[core_frame];
      max_taken = fc_taken[core_frame];
      check_range("coincidences taken", trailer_beat[1][31:0], min_taken, max_taken);
      check_range("outside the field of view", trailer_beat[1][63:32], fc_fov[core_frame] - fc_fov_unsure[core_frame],
                  fc_fov[core_frame]);
      check_range("dropped outside a frame", trailer_beat[1][95:64], fc_closed[core_frame] - fc_closed_unsure[core_frame],
                  fc_closed[core_frame]);
      check_range("configuration and reserved drops", trailer_beat[1][127:96],
                  fc_dropped[core_frame] - fc_dropped_unsure[core_frame], fc_dropped[core_frame]);
      check_range("records binned", trailer_beat[2][31:0], records_binned, records_binned);
      if (int'(trailer_beat[2][63:32]) != sat_records && int'(trailer_beat[2][63:32]) != sat_voxels)
        fail($sformatf("trailer counts saturated %0d, expected %0d records or %0d counts", trailer_beat[2][63:32],
                       sat_records, sat_voxels));
      check_range("buckets replayed", trailer_beat[2][95:64], used_tiles, ring_read_headers);
      if (image_beats_written % 256 != 0)
        fail($sformatf("%0d image beats written, not whole tiles", image_beats_written));
      begin
        int writebacks;
        int swaps;
        writebacks = image_beats_written / 256;
        swaps = int'(trailer_beat[2][127:96]);
        if (swaps != writebacks && swaps != writebacks - 1)
          fail($sformatf("trailer tile swaps %0d for %0d tile write-backs", swaps, writebacks));
      end
      if (expect_ring_full) begin
        if (trailer_beat[3][31:0] == 32'd0) fail("trailer counts no cycle held by a full ring");
      end else if (ring_max_fill < LINES - 8) begin
        check_range("cycles held by a full ring", trailer_beat[3][31:0], 0, 0);
      end
      check_range("frame number", trailer_beat[3][63:32], frame_number, frame_number);
      check_range("detector resets seen", trailer_beat[3][95:64], det_resets_in_frame, det_resets_in_frame);
      check_range("trailer word 3 of beat 3", trailer_beat[3][127:96], 0, 0);
    end

    $display("frame %0d (partition %0d): %0d records binned in %0d tiles, %0d coincidences, %0d ring reads, %0d tile write-backs, %0d errors",
             frame_number, part_id, records_binned, used_tiles, fc_taken[core_frame], ring_read_headers,
             image_beats_written / 256, error_count - errors_before);
    $display("  trailer: %0d replays, %0d swaps, %0d saturated, %0d cycles held by a full ring, longest ring %0d lines",
             trailer_beat[2][95:64], trailer_beat[2][127:96], trailer_beat[2][63:32], trailer_beat[3][31:0], ring_max_fill);
    $display("  trailer: %0d dropped outside a frame, expected %0d", trailer_beat[1][95:64], fc_closed[core_frame]);
  endfunction

  function automatic void check_range(string name, logic [31:0] value, int low, int high);
    if (int'(value) < low || int'(value) > high) begin
      if (low == high)
        fail($sformatf("trailer %s %0d, expected %0d", name, value, low));
      else
        fail($sformatf("trailer %s %0d, expected %0d to %0d", name, value, low, high));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Top controller for partition 0: acts on the configuration packets captured on cfg_req_

  task automatic top_controller();
    logic [47:0] packet;
    logic [7:0] opcode;
    logic [7:0] address;
    logic [31:0] data;
    while (1) begin
      @(posedge core_clk);
      if (pkt_q.size() == 0) continue;
      packet = pkt_q.pop_front();
      opcode = packet[47:40];
      address = packet[39:32];
      data = packet[31:0];
      case (opcode)
        8'h01: begin
          if ((address >= 8'h01 && address <= 8'h05 && !frame_open_top) || address == 8'h06 || address == 8'h07) begin
            send_msg(address, data);
            top_executed++;
          end else begin
            top_ignored++;
          end
        end
        8'h02: begin
          if (!frame_open_top) begin
            start_frame();
            top_executed++;
          end else begin
            top_ignored++;
          end
        end
        8'h03: begin
          if (frame_open_top) begin
            drain_frame();
            top_executed++;
          end else begin
            top_ignored++;
          end
        end
        default: top_ignored++;
      endcase
      cfg_hold = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Traffic helpers

  function automatic int random_other_source();
    int source;
    source = rnd_range(0, 2);
    if (source >= int'(part_id)) source++;
    return source;
  endfunction

  // Tiles are named for 128 buckets in the tests below; fold them into range
  function automatic void inject(int tile, int voxel);
    inj_q.push_back(make_record(tile % BUCKETS, voxel, random_other_source()));
  endfunction

  task automatic wait_queue_below(int limit);
    while (inj_q.size() > limit) @(posedge core_clk);
  endtask

  task automatic wait_ev_below(int limit);
    while (ev_q.size() > limit) @(posedge det_clk);
  endtask

  task automatic wait_commits(int count, int limit);
    int start;
    start = core_cycle;
    while (commits_frame < count) begin
      @(posedge core_clk);
      if (core_cycle - start > limit) begin
        fail($sformatf("%0d of %0d replay commits after %0d cycles", commits_frame, count, limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_frames_checked(int count, int limit);
    int start;
    start = core_cycle;
    while (frames_checked < count) begin
      @(posedge core_clk);
      if (core_cycle - start > limit) begin
        fail($sformatf("%0d of %0d frames drained after %0d cycles", frames_checked, count, limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_link_drained();
    while (ev_q.size() > 0 || ev_valid) @(posedge det_clk);
    wait_core(4);
  endtask

  // A voxel in tile buffer word 'word' (4 counts a 64-bit word, bank = word & 1)
  function automatic int voxel_of(int word, int lane);
    return (word & 511) * 4 + (lane & 3);
  endfunction

  // Replay patterns: back-to-back runs of one voxel, runs within one word, same-bank alternation, random
  task automatic inject_patterns(int tile, int count);
    int made;
    int kind;
    int base;
    int length;
    made = 0;
    while (made < count) begin
      kind = rnd_range(0, 4);
      base = rnd_range(0, VOXELS - 1);
      length = rnd_range(1, 12);
      if (made + length > count) length = count - made;
      for (int i = 0; i < length; i++) begin
        case (kind)
          0: inject(tile, base);
          1: inject(tile, voxel_of(base >> 2, rnd_range(0, 3)));
          2: inject(tile, (i % 2 == 0) ? base : voxel_of((base >> 2) + 2 * rnd_range(1, 40), rnd_range(0, 3)));
          3: inject(tile, voxel_of((base >> 2) + i, rnd_range(0, 3)));
          default: inject(tile, rnd_range(0, VOXELS - 1));
        endcase
      end
      made += length;
      wait_queue_below(64);
    end
  endtask

  // Review finding R1: alternate voxel A with other words of the same bank
  task automatic inject_same_bank(int tile, int count);
    int a_voxel;
    int a_word;
    a_voxel = rnd_range(0, VOXELS - 1);
    a_word = a_voxel >> 2;
    for (int i = 0; i < count; i++) begin
      case (i % 6)
        0, 2, 4: inject(tile, a_voxel);
        1: inject(tile, voxel_of(a_word + 2 * rnd_range(1, 255), rnd_range(0, 3)));
        3: inject(tile, voxel_of(a_word, (a_voxel + 1) & 3));
        default: inject(tile, voxel_of(a_word + 2, a_voxel & 3));
      endcase
      if (i % 32 == 31) begin
        a_voxel = rnd_range(0, VOXELS - 1);
        a_word = a_voxel >> 2;
      end
      wait_queue_below(64);
    end
  endtask

  task automatic push_coincidences(int count, int own_pct);
    int quarter;
    for (int i = 0; i < count; i++) begin
      if (chance(own_pct))
        quarter = int'(part_id);
      else
        quarter = rnd_range(0, 3);
      if (chance(2))
        ev_q.push_back(corner_coincidence(rnd_range(0, 7)));
      else
        ev_q.push_back(random_coincidence(quarter));
      if (i % 16 == 15) wait_ev_below(24);
    end
  endtask

  // Link words of every kind for a partition other than 0
  task automatic push_mixed_words(int count, int own_pct, bit pace = 1'b1);
    int pick;
    for (int i = 0; i < count; i++) begin
      pick = rnd_range(0, 99);
      if (pick < 5)
        ev_q.push_back(96'd0);
      else if (pick < 8)
        ev_q.push_back(make_cfg(8'h01, 8'h06, 32'(rnd_range(4, 100))));
      else if (pick < 10)
        ev_q.push_back({2'd3, 94'(urand())});
      else if (chance(own_pct))
        ev_q.push_back(random_coincidence(int'(part_id)));
      else
        ev_q.push_back(random_coincidence(rnd_range(0, 3)));
      if (pace && i % 16 == 15) wait_ev_below(24);
    end
  endtask

  task automatic set_traffic(int xo_pct, int xi_gap, int mo_pct, int mo_stall, int mi_gap, int lat_min, int lat_max);
    xo_ready_pct = xo_pct;
    xi_gap_pct = xi_gap;
    mo_ready_pct = mo_pct;
    mo_stall_pct = mo_stall;
    mi_gap_pct = mi_gap;
    mem_latency_min = lat_min;
    mem_latency_max = lat_max;
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  task automatic reset_pulse(bit core, bit det, real length_ns);
    if (core) core_rst_n = 1'b0;
    if (det) det_rst_n = 1'b0;
    #(length_ns);
    if (core) core_rst_n = 1'b1;
    if (det) det_rst_n = 1'b1;
  endtask

  task automatic check_closed_idle();
    wait_core(24);
    if (!st_idle) fail("st_idle low with the frame closed and nothing in flight");
    if (st_done) fail("st_done high after reset");
    if (mo_valid) fail("mo_valid high before any frame start");
    if (part_id != 2'd0 && ev_ready) fail("ev_ready high with the frame closed");
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  task automatic test_workload();
    phase = "workload frame 1";
    narrow_events = 1'b1;
    set_traffic(80, 25, 85, 4, 20, 4, 60);
    write_reg(8'h06, 32'd40);
    write_reg(8'h07, 32'd1);
    start_frame();
    fork
      push_mixed_words(900, 60);
      begin
        for (int i = 0; i < 3000; i++) begin
          inject(rnd_range(0, 11) * 9, rnd_range(0, VOXELS - 1));
          if (i % 8 == 7) wait_queue_below(16);
          if (i == 1500) write_reg(8'h06, 32'd16);
          if (i == 2200) write_reg(8'h07, 32'd0);
        end
      end
    join
    // close with words still waiting on the link: they belong to the next frame
    push_mixed_words(30, 60);
    drain_frame();

    phase = "workload frame 2";
    write_reg(8'h06, 32'd0);
    write_reg(8'h07, 32'd1);
    set_traffic(95, 5, 95, 0, 5, 2, 12);
    start_frame();
    push_mixed_words(150, 70);
    for (int i = 0; i < 300; i++) inject(rnd_range(0, 5) + 40, rnd_range(0, VOXELS - 1));
    wait_link_drained();
    drain_frame();
  endtask

  task automatic test_latency();
    phase = "latency";
    set_traffic(95, 0, 100, 0, 0, 2, 8);
    write_reg(8'h06, 32'd256);
    write_reg(8'h07, 32'd0);
    start_frame();
    for (int round = 0; round < 3; round++) begin
      inject_patterns(3, 256);
      inject_patterns(77, 256);
    end
    inject_patterns(3, 200);
    push_coincidences(200, 80);
    wait_link_drained();
    set_traffic(90, 10, 90, 0, 30, 2, 30);
    inject_patterns(77, 150);
    drain_frame();
    if (latency_count == 0) fail("no replay record was committed, so no latency was measured");
    $display("FIGURE replay_latency_cycles %0d", latency_max);
    for (int i = 0; i < 16; i++)
      if (latency_hist[i] != 0) $display("replay latency %0d edges: %0d records", i, latency_hist[i]);
  endtask

  task automatic test_live_mix();
    phase = "live copies";
    set_traffic(90, 0, 95, 0, 0, 2, 10);
    write_reg(8'h06, 32'd512);
    write_reg(8'h07, 32'd0);
    start_frame();
    for (int i = 0; i < 512; i++) begin
      inject(64, rnd_range(0, VOXELS - 1));
      wait_queue_below(64);
    end
    inject_same_bank(64, 512);
    inject_same_bank(65, 512);
    set_traffic(90, 0, 95, 0, 35, 2, 10);
    inject_same_bank(64, 512);
    inject_patterns(64, 512);
    set_traffic(90, 0, 95, 0, 0, 2, 10);
    inject_same_bank(65, 300);
    inject_same_bank(64, 300);
    drain_frame();
  endtask

  task automatic test_saturate();
    int hot;
    phase = "saturation";
    set_traffic(95, 0, 100, 0, 0, 2, 10);
    start_frame();
    hot = voxel_of(257, 1);
    for (int i = 0; i < 69000; i++) begin
      if (i % 50 == 7)
        inject(10, voxel_of(257, 0));
      else if (i % 77 == 3)
        inject(10, voxel_of(257, 2));
      else
        inject(10, hot);
      if (i == 40000)
        for (int j = 0; j < 4100; j++) inject(11, rnd_range(0, VOXELS - 1));
      if (i % 8 == 7) wait_queue_below(32);
    end
    for (int i = 0; i < 40; i++) inject(10, hot + 2);
    drain_frame();
  endtask

  task automatic test_full_ring();
    int start;
    phase = "full ring";
    set_traffic(95, 0, 95, 0, 0, 1500, 1500);
    write_reg(8'h06, 32'd8188);
    write_reg(8'h07, 32'd0);
    start_frame();
    expect_ring_full = 1'b1;
    start = core_cycle;
    for (int i = 0; i < 12000; i++) begin
      inject(100, rnd_range(0, VOXELS - 1));
      // a record of another bucket right behind each line-closing one, so that
      // it waits in the packer behind a line that finds its ring full
      if (i % 4 == 3) inject(101, rnd_range(0, VOXELS - 1));
      if (i % 8 == 7) wait_queue_below(32);
      if (xi_blocked_max >= 64 && mem_latency_min > 100) begin
        note("xi_ready held low by the full ring; memory back to normal latency");
        set_traffic(95, 0, 95, 0, 0, 4, 30);
      end
    end
    if (xi_blocked_max < 64) fail($sformatf("xi_ready never held low by a full ring (longest %0d cycles)", xi_blocked_max));
    if (ring_max_fill < LINES - 4) fail($sformatf("ring never filled (at most %0d lines)", ring_max_fill));
    set_traffic(95, 0, 95, 0, 0, 4, 30);
    drain_frame();

    // the first replay read of a full ring queued behind its flushes, with
    // the next line in each of the two line-buffer entries
    reuse_round(0);
    reuse_round(1);
    expect_ring_full = 1'b0;
  endtask

  // mo_ is held off from the ring's 2,046th line, so the last lines wait in
  // the packer, the ring fills and the replay's first read queues behind
  // them. The line after it goes to the ring line that read has still to
  // fetch, so the read must go out first.
  task automatic reuse_round(int entry);
    int bucket;
    phase = $sformatf("full ring, replay read ahead of line reuse, entry %0d", entry);
    bucket = 40 + entry;
    start_frame();

    // the line buffer alternates from reset, so one line of another bucket
    // sets which entry takes the line after the full ring
    if (ring_writes_total % 2 != entry)
      for (int i = 0; i < 4; i++) inject(50, rnd_range(0, VOXELS - 1));

    hold_bucket = bucket;
    hold_lines = LINES - 2;
    hold_cycles = 1500;
    first_read_lines = 0;
    reuse_bucket = bucket;
    reuse_line = -1;
    for (int i = 0; i < 4 * LINES + 64; i++) begin
      inject(bucket, rnd_range(0, VOXELS - 1));
      if (i % 8 == 7) wait_queue_below(32);
    end
    wait_queue_below(0);
    if (hold_bucket >= 0) fail($sformatf("bucket %0d's ring never reached %0d lines", bucket, hold_lines));
    if (first_read_lines != LINES || first_read_cycle < hold_end || first_read_cycle > hold_end + 64)
      fail($sformatf("first replay read of bucket %0d at cycle %0d with %0d lines, expected a full ring within 64 cycles of the hold ending at %0d",
                     bucket, first_read_cycle, first_read_lines, hold_end));
    drain_frame();
    if (reuse_line < 0 || reuse_line % 2 != entry)
      fail($sformatf("the line that reuses bucket %0d's first line is line %0d since reset, not in entry %0d", bucket,
                     reuse_line, entry));
    reuse_bucket = -1;
  endtask

  task automatic test_hot_tile();
    int reads_before;
    int writes_before;
    phase = "hot tile";
    set_traffic(90, 10, 90, 0, 10, 4, 30);
    write_reg(8'h06, 32'd64);
    write_reg(8'h07, 32'd0);
    start_frame();
    for (int i = 0; i < 64; i++) inject(21, rnd_range(0, VOXELS - 1));
    wait_commits(64, 50000);
    wait_core(50);
    reads_before = tile_reads[21];
    writes_before = tile_writes[21];
    for (int i = 0; i < 64; i++) inject(21, rnd_range(0, 63));
    wait_commits(128, 50000);
    wait_core(50);
    if (bucket_reads[21] != 32) fail($sformatf("bucket 21: %0d ring lines replayed, expected 32", bucket_reads[21]));
    if (tile_reads[21] != reads_before || tile_writes[21] != writes_before)
      fail("hot tile due while resident was swapped rather than replayed in place");
    for (int i = 0; i < 64; i++) inject(22, rnd_range(0, VOXELS - 1));
    wait_commits(192, 50000);
    for (int i = 0; i < 64; i++) inject(21, rnd_range(0, VOXELS - 1));
    wait_commits(256, 50000);
    if (tile_reads[21] == 0) fail("tile 21 was not loaded back after the swap");
    for (int i = 0; i < 10; i++) inject(21, 5);
    drain_frame();

    // the last replayed tile stays in the buffers across the frame start
    phase = "hot tile next frame";
    start_frame();
    for (int i = 0; i < 64; i++) inject(21, 5);
    wait_commits(64, 50000);
    for (int i = 0; i < 30; i++) inject(23, rnd_range(0, VOXELS - 1));
    drain_frame();
    if (tile_reads[21] != 0) fail("tile 21 loaded from memory on its first use in a new frame");
  endtask

  task automatic fill_ring(int tile, int lines);
    for (int i = 0; i < 4 * lines; i++) inject(tile, rnd_range(0, VOXELS - 1));
  endtask

  // Every record taken, flushed, and the memory port quiet
  task automatic wait_rings_still(int limit);
    int start;
    int quiet;
    int pending;
    start = core_cycle;
    quiet = 0;
    while (quiet < 32) begin
      @(posedge core_clk);
      pending = 0;
      for (int t = 0; t < BUCKETS; t++) pending += pend_bucket[t];
      if (inj_q.size() == 0 && loop_q.size() == 0 && !xi_valid && pending == 0 && !mo_valid && mi_q.size() == 0 &&
          lat_q.size() == 0)
        quiet++;
      else
        quiet = 0;
      if (core_cycle - start > limit) begin
        fail($sformatf("rings not still %0d cycles after the last record", limit));
        finish_run();
      end
    end
  endtask

  // The bound is loose: a replay needs the idle wait, a scan of every bucket
  // and a tile swap before its first ring read.
  task automatic wait_early_replays(int limit, int unflushed = 0);
    int last_reads;
    int last_change;
    bit waiting;
    last_reads = ring_read_headers;
    last_change = core_cycle;
    waiting = 1'b1;
    while (waiting) begin
      @(posedge core_clk);
      if (ring_read_headers != last_reads) begin
        last_reads = ring_read_headers;
        last_change = core_cycle;
      end
      waiting = 1'b0;
      for (int t = 0; t < BUCKETS; t++)
        if (ring_lines(t) != 0) waiting = 1'b1;
      if (waiting && core_cycle - last_change > limit) begin
        fail($sformatf("no early replay within %0d idle cycles with lines waiting below the threshold", limit));
        finish_run();
      end
    end
    wait_commits(records_binned - unflushed, 20000);
  endtask

  task automatic early_round(int tile [], int lines [], bit off_first);
    int reads;
    int first;
    write_reg(8'h07, 32'd0);
    start_frame();
    for (int i = 0; i < tile.size(); i++) fill_ring(tile[i], lines[i]);
    wait_rings_still(40000);
    if (off_first) begin
      reads = ring_read_headers;
      wait_core(3000);
      if (ring_read_headers != reads) fail("ring read with early replay off and every bucket below the threshold");
    end
    first = early_replays;
    write_reg(8'h07, 32'd1);
    wait_early_replays(8000);
    if (early_replays - first != tile.size())
      fail($sformatf("%0d early replays for %0d buckets", early_replays - first, tile.size()));
    drain_frame();
  endtask

  task automatic test_early();
    set_traffic(95, 0, 95, 0, 0, 4, 20);
    write_reg(8'h06, 32'd4096);
    phase = "early replay order";
    early_round('{5, 21, 2, 18, 40}, '{3, 2, 6, 4, 1}, 1'b1);
    // a tie, and the highest bucket among the fullest
    phase = "early replay tie";
    early_round('{63, 47, 16, 0}, '{5, 5, 3, 2}, 1'b0);
    phase = "early replay last bucket";
    early_round('{31, 63, 9}, '{1, 4, 2}, 1'b0);
  endtask

  // Records into buckets 48 to 63, three at most to each in a frame, so that
  // no line closes and no count changes
  int keep_next = 48;
  int keep_fill [BUCKETS];

  // Every record of the buckets below 'buckets' flushed
  task automatic wait_lines_flushed(int limit, int buckets = BUCKETS);
    int start;
    int pending;
    start = core_cycle;
    pending = 1;
    while (pending != 0 || inj_q.size() != 0 || xi_valid) begin
      @(posedge core_clk);
      pending = 0;
      for (int t = 0; t < buckets; t++) pending += pend_bucket[t];
      if (core_cycle - start > limit) begin
        fail($sformatf("lines not flushed %0d cycles after the last record", limit));
        finish_run();
      end
    end
  endtask

  // One record every 150 cycles keeps the partition from an early replay
  task automatic keep_busy(int cycles);
    int start;
    int tries;
    start = core_cycle;
    while (core_cycle - start < cycles) begin
      tries = 0;
      while (keep_fill[keep_next] >= 3) begin
        keep_next = (keep_next == BUCKETS - 1) ? 48 : keep_next + 1;
        tries++;
        if (tries > BUCKETS) begin
          fail("bench error: no bucket left to keep the partition busy");
          finish_run();
        end
      end
      keep_fill[keep_next]++;
      inject(keep_next, rnd_range(0, VOXELS - 1));
      wait_core(150);
    end
  endtask

  // A scan pass finds 'stale' the fullest, then traffic changes the rings
  // before the partition is idle: either 'stale' is replayed as due and
  // refilled with 'refill' lines, or other buckets overtake it. Release 1.0
  // took the bucket of the old pass.
  task automatic stale_round(int stale, int first_lines, bit due, int refill, int tile [], int lines []);
    int start;
    int first;
    int expected;
    int kept;
    write_reg(8'h07, 32'd1);
    start_frame();
    for (int t = 0; t < BUCKETS; t++) keep_fill[t] = 0;
    fill_ring(stale, first_lines);
    keep_busy(600);

    if (due) begin
      fill_ring(stale, threshold_lines - first_lines);
      start = core_cycle;
      while (ring_lines(stale) != 0 || bucket_reads[stale] < threshold_lines || mi_q.size() != 0 || lat_q.size() != 0)
      begin
        keep_busy(150);
        if (core_cycle - start > 20000) begin
          fail($sformatf("bucket %0d at the threshold not replayed within 20000 cycles", stale));
          finish_run();
        end
      end
      keep_busy(300);
    end

    expected = (due ? 0 : 1) + ((refill > 0) ? 1 : 0);
    for (int i = 0; i < tile.size(); i++) begin
      fill_ring(tile[i], lines[i]);
      expected++;
    end
    fill_ring(stale, refill);
    first = early_replays;
    wait_lines_flushed(2000, 48);
    kept = 0;
    for (int t = 48; t < BUCKETS; t++) kept += keep_fill[t];
    wait_early_replays(8000, kept);
    if (early_replays - first != expected)
      fail($sformatf("%0d early replays checked for %0d buckets", early_replays - first, expected));
    drain_frame();
  endtask

  // Bursts of whole lines with gaps around the idle wait, so that early
  // replays are taken between bursts and wait for their swap while records
  // come in
  task automatic burst_round(int bursts);
    int tile;
    write_reg(8'h07, 32'd1);
    start_frame();
    for (int i = 0; i < bursts; i++) begin
      tile = 7 * rnd_range(0, 8);
      fill_ring(tile, rnd_range(1, 3));
      wait_queue_below(0);
      wait_core(chance(40) ? rnd_range(250, 700) : rnd_range(10, 240));
    end
    wait_lines_flushed(2000);
    wait_early_replays(8000);
    drain_frame();
  endtask

  task automatic test_early_traffic();
    set_traffic(95, 0, 95, 0, 0, 4, 20);
    write_reg(8'h06, 32'd32);
    phase = "stale candidate, replayed as due";
    stale_round(12, 3, 1'b1, 1, '{30, 5}, '{3, 2});
    phase = "stale candidate, emptied as due";
    stale_round(20, 2, 1'b1, 0, '{41, 3}, '{2, 4});
    phase = "stale candidate, overtaken";
    stale_round(9, 3, 1'b0, 0, '{35}, '{4});
    phase = "bursts";
    burst_round(120);
    phase = "bursts, slow memory";
    set_traffic(90, 10, 80, 3, 20, 10, 60);
    burst_round(60);
    if (early_overtaken == 0) fail("no early replay found its ring overtaken by the time of its first read");
    $display("FIGURE early_replays_checked %0d", early_replays);
  endtask

  // Records for buckets 48 to 63 while a round runs: one every 100 cycles,
  // or back to back until lower_heavy_end. A bucket is left out once it is
  // within two lines of lower_cap, so that it stays below the new threshold.
  int lower_traffic = 0;
  int lower_heavy_end = 0;
  int lower_cap = 0;

  task automatic lower_traffic_loop();
    int first;
    int bucket;
    int candidate;
    forever begin
      @(posedge core_clk);
      if (lower_traffic == 2 && core_cycle >= lower_heavy_end) lower_traffic = 1;
      if (lower_traffic == 0) continue;
      first = rnd_range(0, 15);
      bucket = -1;
      for (int i = 0; i < 16 && bucket < 0; i++) begin
        candidate = BUCKETS - 16 + (first + i) % 16;
        if (ring_lines(candidate) + pend_bucket[candidate] / 4 + 2 < lower_cap) bucket = candidate;
      end
      if (bucket < 0)
        fail("bench error: every traffic bucket is within two lines of the new threshold");
      else
        inject(bucket, rnd_range(0, VOXELS - 1));
      if (lower_traffic == 1)
        wait_core(100);
      else
        wait_queue_below(1);
    end
  endtask

  // Each tile of 'warm' is replayed once first, so that the swaps of the
  // round load and write back on the port instead of zeroing in silence
  task automatic lower_setup(int control, int threshold, int warm []);
    write_reg(8'h07, 32'd0);
    start_frame();
    if (warm.size() > 0) begin
      write_reg(8'h06, 32'd4);
      foreach (warm[i]) begin
        fill_ring(warm[i], 1);
        wait_lines_flushed(4000);
        wait_commits(records_binned, 20000);
      end
    end
    write_reg(8'h06, 32'(threshold));
    if (control != 0) lower_traffic = 1;
    write_reg(8'h07, 32'(control));
  endtask

  // Every closed line flushed, so only open lines hold records
  task automatic lower_flushed(int limit);
    int start;
    bit waiting;
    start = core_cycle;
    waiting = 1'b1;
    while (waiting) begin
      @(posedge core_clk);
      waiting = (inj_q.size() != 0) || xi_valid;
      for (int t = 0; t < BUCKETS; t++)
        if (pend_bucket[t] > 3) waiting = 1'b1;
      if (core_cycle - start > limit) begin
        fail($sformatf("lines not flushed %0d cycles after the last record", limit));
        finish_run();
      end
    end
  endtask

  task automatic lower_fill(int tile [], int lines [], int loose []);
    foreach (tile[i]) begin
      fill_ring(tile[i], lines[i]);
      for (int k = 0; k < loose[i]; k++) inject(tile[i], rnd_range(0, VOXELS - 1));
      wait_queue_below(32);
    end
    lower_flushed(4000);
  endtask

  task automatic lower_settle(int limit);
    int start;
    int quiet;
    lower_flushed(limit);
    start = core_cycle;
    quiet = 0;
    while (quiet < 32) begin
      @(posedge core_clk);
      if (!mo_valid && mi_q.size() == 0 && lat_q.size() == 0)
        quiet++;
      else
        quiet = 0;
      if (core_cycle - start > limit) begin
        fail($sformatf("memory port not quiet %0d cycles after the last line", limit));
        finish_run();
      end
    end
  endtask

  // Due buckets are those at the new threshold, and all their lines are due
  function automatic void lower_expect(int records);
    int lines;
    lines = (records < 4) ? 1 : (((records > 8188) ? 8188 : records) + 3) / 4;
    for (int t = 0; t < BUCKETS; t++) begin
      lower_due[t] = (ring_lines(t) >= lines);
      lower_goal[t] = bucket_reads[t] + (lower_due[t] ? ring_lines(t) : 0);
    end
  endfunction

  // The watch starts with the first byte of the register write, with the
  // buckets of lower_expect
  task automatic lower_write(int records, int allow);
    lower_since = core_cycle;
    lower_allow = allow;
    lower_free = 0;
    lower_first = -1;
    lower_first_free = -1;
    lower_rest = 0;
    lower_rest_max = 0;
    lower_hold = 0;
    lower_hold_max = 0;
    lower_first_hold = 0;
    lower_left = 1'b1;
    lower_watch = 1'b1;
    write_reg(8'h06, 32'(records));
  endtask

  task automatic lower_finish(int hold_traffic);
    int start;
    int due;
    start = core_cycle;
    while (lower_left && core_cycle - start < 20000) @(posedge core_clk);
    due = 0;
    for (int t = 0; t < BUCKETS; t++) begin
      if (!lower_due[t]) continue;
      due++;
      if (bucket_reads[t] < lower_goal[t])
        fail($sformatf("bucket %0d: %0d lines at or above the new threshold not replayed within 20000 cycles", t,
                       lower_goal[t] - bucket_reads[t]));
    end

    // other buckets stay put for a while
    lower_traffic = hold_traffic;
    wait_core(2000);
    lower_watch = 1'b0;
    $display("%s: %0d buckets due, first replay request after %0d cycles (%0d without a record, bound %0d), longest rest %0d cycles (bound %0d), longest xi_ hold %0d before it and %0d in all",
             phase, due, lower_first, lower_first_free, lower_allow, lower_rest_max, LOWER_GAP, lower_first_hold, lower_hold_max);
    lower_traffic = 0;
    wait_queue_below(0);
    drain_frame();
  endtask

  task automatic test_threshold_lower();
    fork
      lower_traffic_loop();
    join_none

    phase = "threshold lowered, early replay off";
    set_traffic(95, 0, 95, 0, 0, 4, 20);
    lower_setup(0, 8188, '{});
    lower_cap = 8;
    lower_fill('{5, 17, 41, 30, 2}, '{35, 8, 20, 7, 1}, '{0, 2, 0, 3, 0});
    lower_settle(20000);
    // the first replay of a frame zeroes its tile, 512 cycles with nothing on the port
    lower_expect(32);
    lower_write(32, LOWER_FIRST + 528);
    lower_finish(0);

    // 11 lines and 3 records are more records than the threshold but fewer lines
    phase = "threshold lowered, early replay on, traffic";
    set_traffic(95, 40, 90, 0, 10, 4, 40);
    lower_setup(1, 8188, '{36, 44, 47});
    lower_cap = 12;
    lower_fill('{36, 44, 47, 9, 3}, '{14, 30, 12, 11, 2}, '{1, 0, 0, 3, 2});
    lower_heavy_end = core_cycle + 600;
    lower_traffic = 2;
    wait_core(200);
    lower_expect(46);
    lower_write(46, LOWER_FIRST);
    lower_finish(1);

    // A record just ahead of the write keeps an early replay off for 256 cycles
    phase = "threshold lowered, early replay on, no traffic";
    set_traffic(95, 0, 95, 0, 0, 4, 20);
    lower_setup(1, 8188, '{12, 26, 33});
    lower_cap = 10;
    lower_fill('{12, 26, 33, 7}, '{16, 10, 9, 4}, '{0, 3, 3, 1});
    lower_settle(20000);
    lower_traffic = 0;
    inject(BUCKETS - 16, rnd_range(0, VOXELS - 1));
    while (inj_q.size() != 0 || xi_valid) @(posedge core_clk);
    lower_expect(40);
    lower_write(40, LOWER_FIRST);
    lower_finish(1);

    // Lines that reach a ring during its replay's swap are not part of that
    // replay. They count against the new threshold on their own: 12 lines
    // queue the bucket again, 6 do not, however many the replay still holds.
    phase = "threshold lowered during a replay";
    lower_running(14, 12, '{27, 39}, '{12, 9});
    phase = "threshold lowered during a replay, new lines below it";
    lower_running(20, 6, '{33, 11}, '{10, 9});
  endtask

  task automatic lower_running(int bucket, int later, int tile [], int lines []);
    int reads;
    int writes;
    int start;
    set_traffic(95, 30, 90, 0, 10, 4, 40);
    lower_setup(0, 160, '{bucket, tile[0]});
    lower_cap = 10;
    lower_traffic = 1;
    reads = bucket_reads[bucket];
    writes = image_beats_written;
    lower_fill('{bucket}, '{40}, '{0});

    // the swap's write-out shows that the replay has taken its line count
    start = core_cycle;
    while (image_beats_written == writes) begin
      @(posedge core_clk);
      if (core_cycle - start > 20000) begin
        fail($sformatf("bucket %0d at the threshold started no swap within 20000 cycles", bucket));
        finish_run();
      end
    end
    lower_fill('{bucket, tile[0], tile[1]}, '{later, lines[0], lines[1]}, '{2, 0, 3});
    if (bucket_reads[bucket] != reads) fail($sformatf("bench error: bucket %0d's replay left its swap before the threshold write", bucket));

    // 40 records are 10 lines
    lower_expect(40);
    if (later < 10) lower_goal[bucket] = reads + 40;
    lower_write(40, LOWER_FIRST);
    lower_finish(1);
  endtask

  task automatic push_cfg(logic [7:0] opcode, logic [7:0] address, logic [31:0] data);
    ev_q.push_back(make_cfg(opcode, address, data));
  endtask

  task automatic test_config();
    phase = "config";
    narrow_events = 1'b1;
    set_traffic(85, 20, 85, 2, 15, 4, 40);
    fork
      top_controller();
    join_none
    ev_gap_pct = 10;
    ev_ready_expected = 1'b1;
    // closed frame: coincidences dropped, registers written
    push_coincidences(20, 100);
    push_cfg(8'h01, 8'h01, 32'd20);
    push_cfg(8'h01, 8'h02, 32'hFFFF_FF9C);
    push_cfg(8'h01, 8'h03, 32'hFFFF_FF74);
    push_cfg(8'h01, 8'h04, 32'd30);
    push_cfg(8'h01, 8'h05, 32'h0000_0023);
    push_cfg(8'h01, 8'h06, 32'd48);
    push_cfg(8'h01, 8'h09, 32'd5);
    push_cfg(8'h07, 8'h00, 32'd0);
    push_cfg(8'h03, 8'h00, 32'd0);
    wait_link_drained();
    wait_core(40);
    if (xo_records != 0) fail("coincidences outside a frame produced records");

    phase = "config frame 1";
    push_cfg(8'h02, 8'h00, 32'd0);
    for (int i = 0; i < 6; i++) begin
      push_coincidences(80, 70);
      ev_q.push_back({2'd3, 94'(urand())});
      ev_q.push_back(96'd0);
      if (i == 2) push_cfg(8'h01, 8'h06, 32'd16);
      if (i == 3) push_cfg(8'h01, 8'h01, 32'd99);
      if (i == 4) push_cfg(8'h02, 8'h00, 32'd0);
      for (int j = 0; j < 100; j++) inject(rnd_range(0, 15), rnd_range(0, VOXELS - 1));
    end
    // drain with traffic right behind it, and the next start at once
    push_cfg(8'h03, 8'h00, 32'd0);
    push_coincidences(30, 70);
    push_cfg(8'h02, 8'h00, 32'd0);
    phase = "config frame 2";
    push_coincidences(300, 70);
    push_cfg(8'h01, 8'h05, 32'h0000_0011);
    push_coincidences(100, 70);
    push_cfg(8'h03, 8'h00, 32'd0);
    wait_frames_checked(2, 2000000);

    phase = "config frame 3";
    narrow_events = 1'b0;
    push_cfg(8'h01, 8'h01, 32'd255);
    push_cfg(8'h01, 8'h05, 32'h0000_0099);
    push_cfg(8'h01, 8'h04, 32'h0000_2000);
    push_cfg(8'h02, 8'h00, 32'd0);
    for (int i = 0; i < 40; i++) ev_q.push_back(corner_coincidence(i));
    push_coincidences(100, 25);
    push_cfg(8'h03, 8'h00, 32'd0);
    phase = "config empty frame";
    push_cfg(8'h02, 8'h00, 32'd0);
    push_cfg(8'h03, 8'h00, 32'd0);
    wait_frames_checked(4, 2000000);
    wait_link_drained();
    wait_core(20);
    if (pkt_q.size() != 0 || cfg_expect.size() != 0)
      fail($sformatf("%0d configuration bytes never came out on cfg_req_", cfg_expect.size()));
  endtask

  // Records from the reference model's vector file (EVENT96 RECORD32 DEST a line)
  logic [95:0] vector_mem [0:3 * 8192 - 1];

  task automatic test_vectors();
    string file_name;
    int count;
    phase = "vectors";
    if (!$value$plusargs("vectors=%s", file_name)) file_name = "tests/cases/mlp_vectors.hex";
    for (int i = 0; i < 3 * 8192; i++) vector_mem[i] = {96{1'b1}};
    $readmemh(file_name, vector_mem);
    count = 0;
    while (count < 8192 && vector_mem[3 * count] != {96{1'b1}}) count++;
    if (count == 0) begin
      fail($sformatf("no vectors read from %s", file_name));
      return;
    end
    $display("%0d vectors read from %s", count, file_name);
    set_traffic(85, 15, 90, 0, 10, 4, 30);
    fork
      top_controller();
    join_none
    use_vectors = 1'b1;
    push_cfg(8'h02, 8'h00, 32'd0);
    for (int i = 0; i < count; i++) begin
      if (vector_mem[3 * i][95:94] == 2'd1) begin
        vector_rec.push_back(vector_mem[3 * i + 1][31:0]);
        vector_dest.push_back(vector_mem[3 * i + 2][1:0]);
      end
      ev_q.push_back(vector_mem[3 * i]);
      if (i % 16 == 15) wait_ev_below(24);
    end
    push_cfg(8'h03, 8'h00, 32'd0);
    wait_frames_checked(1, 2000000);
  endtask

  // Each reset alone in mid-traffic, and a transfer in the first cycle after it ends
  task automatic test_reset_alone();
    int start;
    phase = "core reset mid-traffic";
    narrow_events = 1'b1;
    set_traffic(85, 15, 85, 0, 10, 10, 60);
    write_reg(8'h06, 32'd32);
    start_frame();
    fork
      push_mixed_words(300, 60);
      for (int i = 0; i < 600; i++) begin
        inject(rnd_range(0, 5) * 3, rnd_range(0, VOXELS - 1));
        if (i % 8 == 7) wait_queue_below(16);
      end
    join
    // replays and reads in flight, records and link words waiting
    for (int i = 0; i < 300; i++) inject(rnd_range(0, 5) * 3, rnd_range(0, VOXELS - 1));
    push_mixed_words(40, 60, 1'b0);
    start = core_cycle;
    while ((mi_q.size() == 0 || !mo_valid) && core_cycle - start < 20000) @(posedge core_clk);
    if (mi_q.size() == 0) fail("no read in flight when the core reset falls");
    #(0.37);
    reset_pulse(1'b1, 1'b0, 150.0);
    // the 0x80 bytes are queued at once, so the first goes out in the first cycle out of reset
    start_frame();
    for (int i = 0; i < 8; i++) inject(7, i);
    write_reg(8'h06, 32'd32);

    phase = "det reset mid-traffic";
    xo_hold = 1'b1;
    push_mixed_words(60, 60, 1'b0);
    wait_core(60);
    #(0.41);
    reset_pulse(1'b0, 1'b1, 120.0);
    ev_ready_expected = 1'b1;
    wait_det(8);
    ev_ready_expected = 1'b0;
    xo_hold = 1'b0;
    fork
      push_mixed_words(300, 60);
      for (int i = 0; i < 400; i++) begin
        inject(rnd_range(0, 5) * 3, rnd_range(0, VOXELS - 1));
        if (i % 8 == 7) wait_queue_below(16);
      end
    join
    wait_link_drained();
    drain_frame();
  endtask

  // Resets at their minimum length, alone and together, swept across a link transfer
  task automatic test_reset_sweep();
    real offset;
    logic [95:0] word;
    phase = "first reset";
    narrow_events = 1'b1;
    check_closed_idle();
    set_traffic(90, 10, 90, 0, 10, 4, 20);
    ev_gap_pct = 0;
    start_frame();
    for (int kind = 0; kind < 4; kind++) begin
      for (int step = 0; step < 30; step++) begin
        phase = $sformatf("reset sweep kind %0d step %0d", kind, step);
        offset = 0.3 + 1.37 * step;
        // one word in flight across the link FIFO when the reset falls
        word = random_coincidence(chance(50) ? int'(part_id) : rnd_range(0, 3));
        ev_q.push_back(word);
        inject(rnd_range(0, 3), rnd_range(0, VOXELS - 1));
        while (!(ev_valid && ev_ready)) @(posedge det_clk);
        @(posedge det_clk);
        #(offset);
        // a word waiting on the link across the reset, taken in the first cycle ev_ready is back
        ev_q.push_back(random_coincidence(int'(part_id)));
        case (kind)
          0: begin
            reset_pulse(1'b0, 1'b1, 80.0);
            ev_ready_expected = 1'b1;
          end
          1: reset_pulse(1'b1, 1'b0, 80.0);
          2: reset_pulse(1'b1, 1'b1, 80.0);
          default: begin
            // together, released apart
            core_rst_n = 1'b0;
            det_rst_n = 1'b0;
            #(80.0);
            if (step % 2 == 0) core_rst_n = 1'b1; else det_rst_n = 1'b1;
            #(3.1 * (step % 7) + 0.5);
            core_rst_n = 1'b1;
            det_rst_n = 1'b1;
          end
        endcase
        if (kind != 0) begin
          if (step == 0) check_closed_idle();
          start_frame();
        end
        wait_det(8);
        ev_ready_expected = 1'b0;
        wait_core(rnd_range(10, 40));
      end
    end
    phase = "reset sweep drain";
    push_coincidences(60, 70);
    wait_link_drained();
    drain_frame();
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence

  // A run may chain tests with '+' (test=early+threshold_lower), each in frames of its own
  string test_list[$];

  function automatic void split_tests(string names, ref string list[$]);
    int first;
    first = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == "+") begin
        if (i > first) list.push_back(names.substr(first, i - 1));
        first = i + 1;
      end
    end
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "live_mix": test_live_mix();
      "saturate": test_saturate();
      "full_ring": test_full_ring();
      "hot_tile": test_hot_tile();
      "early": test_early();
      "early_traffic": test_early_traffic();
      "threshold_lower": test_threshold_lower();
      "config": test_config();
      "vectors": test_vectors();
      "reset_alone": test_reset_alone();
      "reset_sweep": test_reset_sweep();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    real first_reset;
    #0.001;
    rng_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hD1B54A32D192ED03);
    void'(urand());
    part_id = 2'(part_sel);
    for (int t = 0; t < BUCKETS; t++) begin
      ring_wp[t] = 0;
      ring_rp[t] = 0;
      tile_written[t] = '0;
      tile_fresh[t] = '1;
      tile_committed[t] = 1'b0;
      tile_reads[t] = 0;
      tile_writes[t] = 0;
      bucket_reads[t] = 0;
      pend_bucket[t] = 0;
    end
    for (int i = 0; i < BUCKETS * LINES; i++) ring_state[i] = 2'd0;
    for (int i = 0; i < BUCKETS * VOXELS; i++) img_count[i] = 0;
    for (int i = 0; i < 4; i++) trailer_beat[i] = '0;
    ev_ready_expected = (part_id == 2'd0);

    // both resets fall just after time zero, so that they act on a random start state, and last the minimum
    // length in the reset runs
    first_reset = (test_name == "reset_sweep") ? 80.0 : 200.0;
    #0.5;
    core_rst_n = 1'b0;
    det_rst_n = 1'b0;
    if (test_name == "config") ev_q.push_back(make_cfg(8'h01, 8'h07, 32'd1));
    #(first_reset);
    core_rst_n = 1'b1;
    det_rst_n = 1'b1;
    while (!drive_ok) @(posedge core_clk);
    wait_core(4);

    $display("test %s, partition %0d, seed %0d, core_clk %0.3f ns, det_clk %0.3f ns", test_name, part_id, seed,
             core_period, det_period);
    split_tests(test_name, test_list);
    foreach (test_list[i]) run_test(test_list[i]);

    if (frames_checked == 0 && test_name != "unknown") fail("no frame was drained and checked");
    $display("%0d frames checked, %0d records binned, %0d commits, %0d requests, longest mi_ stall %0d, longest xi_ hold %0d",
             frames_checked, records_total, commits_total, requests_total, mi_stall_max, xi_blocked_max);
    $display("%0d replay starts held to the threshold, %0d early replays held to the fullest ring (%0d overtaken by their first read)",
             replays_checked, early_replays, early_overtaken);
    finish_run();
  end

endmodule
