`timescale 1ns/1ps

// Four-state reset test of bin_partition alone, with idle neighbours
module bin_partition_xprop_tb;

    localparam real CORE_PERIOD = 8.695;
    localparam real DET_PERIOD = 10.0;
    localparam real RESET_LENGTH = 80.0;

    // Run options
    integer seed;
    integer part;
    integer cycles;
    real det_offset;
    real det_phase;

    // Ports
    reg core_clk = 1'b0;
    reg det_clk = 1'b0;
    reg core_rst_n = 1'b1;
    reg det_rst_n = 1'b1;
    reg [1:0] part_id = 2'd0;

    wire [1:0] scan_out;
    wire ev_ready;
    wire xo_valid;
    wire [31:0] xo_data;
    wire [1:0] xo_dest;
    wire xi_ready;
    wire mo_valid;
    wire [31:0] mo_data;
    wire mo_header;
    wire mi_ready;
    wire cfg_req_valid;
    wire [7:0] cfg_req_data;
    wire st_idle;
    wire acc_commit;
    wire st_done;

    bin_partition dut (
        .core_clk      (core_clk),
        .det_clk       (det_clk),
        .core_rst_n    (core_rst_n),
        .det_rst_n     (det_rst_n),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (2'b00),
        .scan_out      (scan_out),
        .part_id       (part_id),
        .ev_valid      (1'b0),
        .ev_ready      (ev_ready),
        .ev_data       (96'd0),
        .xo_valid      (xo_valid),
        .xo_ready      (1'b1),
        .xo_data       (xo_data),
        .xo_dest       (xo_dest),
        .xi_valid      (1'b0),
        .xi_ready      (xi_ready),
        .xi_data       (32'd0),
        .mo_valid      (mo_valid),
        .mo_ready      (1'b1),
        .mo_data       (mo_data),
        .mo_header     (mo_header),
        .mi_valid      (1'b0),
        .mi_ready      (mi_ready),
        .mi_data       (32'd0),
        .cfg_req_valid (cfg_req_valid),
        .cfg_req_ready (1'b1),
        .cfg_req_data  (cfg_req_data),
        .cfg_wr_valid  (1'b0),
        .cfg_wr_data   (8'd0),
        .st_idle       (st_idle),
        .acc_commit    (acc_commit),
        .st_done       (st_done)
    );

    // Clocks, det_clk at a random phase
    initial begin
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        det_phase = ($unsigned($random(seed)) % 1000) * DET_PERIOD / 1000.0;
        #(det_phase);
        forever #(DET_PERIOD / 2) det_clk = ~det_clk;
    end

    always #(CORE_PERIOD / 2) core_clk = ~core_clk;

    // Control outputs
    localparam SIGNALS = 11;
    reg [SIGNALS-1:0] reported = {SIGNALS{1'b0}};
    reg checking = 1'b0;
    integer failures = 0;
    integer samples = 0;

    task check(input integer index, input [8*16-1:0] name, input [15:0] value);
        if ((^value) === 1'bx) begin
            if (!reported[index])
                $display("XSIM FAIL %0.3f ns: %0s is %b", $realtime, name, value);
            reported[index] = 1'b1;
            failures = failures + 1;
        end
    endtask

    task check_all;
        begin
            samples = samples + 1;
            check(0, "ev_ready", ev_ready);
            check(1, "xo_valid", xo_valid);
            check(2, "xi_ready", xi_ready);
            check(3, "mo_valid", mo_valid);
            check(4, "mo_header", mo_header);
            check(5, "mi_ready", mi_ready);
            check(6, "cfg_req_valid", cfg_req_valid);
            check(7, "st_idle", st_idle);
            check(8, "acc_commit", acc_commit);
            check(9, "st_done", st_done);
            check(10, "scan_out", scan_out);
        end
    endtask

    always @(negedge core_clk) begin
        if (checking)
            check_all;
    end

    always @(negedge det_clk) begin
        if (checking)
            check_all;
    end

    // Each reset is held for exactly its minimum length.
    task pulse_core;
        begin
            core_rst_n = 1'b0;
            #(RESET_LENGTH);
            core_rst_n = 1'b1;
        end
    endtask

    task pulse_det;
        begin
            det_rst_n = 1'b0;
            #(RESET_LENGTH);
            det_rst_n = 1'b1;
        end
    endtask

    // Both resets from the unknown start, then each alone
    initial begin
        part = 0;
        cycles = 400;
        det_offset = 0.0;
        void'($value$plusargs("part=%d", part));
        void'($value$plusargs("cycles=%d", cycles));
        void'($value$plusargs("det_offset=%f", det_offset));
        part_id = part;
        if ($test$plusargs("early"))
            checking = 1'b1;

        #(5 * CORE_PERIOD + 1.3);
        if (det_offset >= 0.0) begin
            fork
                pulse_core;
                begin
                    #(det_offset);
                    pulse_det;
                end
            join
        end else begin
            fork
                pulse_det;
                begin
                    #(-det_offset);
                    pulse_core;
                end
            join
        end
        checking = 1'b1;
        $display("XSIM CHECK from %0d ps", $rtoi($realtime * 1000.0));
        repeat (cycles) @(posedge core_clk);

        #(2.1);
        pulse_core;
        repeat (cycles) @(posedge core_clk);

        #(3.7);
        pulse_det;
        repeat (cycles) @(posedge core_clk);

        if (failures == 0 && samples > 0)
            $display("XSIM PASS bin_partition part %0d: %0d samples, det_clk phase %0.3f ns, det reset offset %0.1f ns",
                     part, samples, det_phase, det_offset);
        else
            $display("XSIM FAIL bin_partition part %0d: %0d unknown values in %0d samples", part, failures, samples);
        $finish;
    end

endmodule
