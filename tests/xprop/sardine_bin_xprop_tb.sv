`timescale 1ns/1ps

// Four-state reset test of sardine_bin with idle links and an idle controller
module sardine_bin_xprop_tb;

    localparam real CORE_PERIOD = 8.695;
    localparam real DET_PERIOD = 10.0;
    localparam real RESET_LENGTH = 80.0;

    // Run options
    integer seed;
    integer cycles;
    real det_offset;
    real det_phase;

    // Ports
    reg core_clk = 1'b0;
    reg det_clk = 1'b0;
    reg core_rst_n = 1'b1;
    reg det_rst_n = 1'b1;

    wire [8:0] scan_out;
    wire ev0_ready;
    wire ev1_ready;
    wire ev2_ready;
    wire ev3_ready;
    wire mc_cmd_valid;
    wire mc_cmd_write;
    wire [23:0] mc_cmd_addr;
    wire [127:0] mc_wdata;
    wire [1:0] frame_state;

    sardine_bin dut (
        .core_clk       (core_clk),
        .det_clk        (det_clk),
        .core_rst_n     (core_rst_n),
        .det_rst_n      (det_rst_n),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (9'd0),
        .scan_out       (scan_out),
        .ev0_valid      (1'b0),
        .ev0_ready      (ev0_ready),
        .ev0_data       (96'd0),
        .ev1_valid      (1'b0),
        .ev1_ready      (ev1_ready),
        .ev1_data       (96'd0),
        .ev2_valid      (1'b0),
        .ev2_ready      (ev2_ready),
        .ev2_data       (96'd0),
        .ev3_valid      (1'b0),
        .ev3_ready      (ev3_ready),
        .ev3_data       (96'd0),
        .mc_cmd_valid   (mc_cmd_valid),
        .mc_cmd_ready   (1'b1),
        .mc_cmd_write   (mc_cmd_write),
        .mc_cmd_addr    (mc_cmd_addr),
        .mc_wdata       (mc_wdata),
        .mc_rdata_valid (1'b0),
        .mc_rdata       (128'd0),
        .frame_state    (frame_state)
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

    // Control outputs, then the partitions' handshakes inside the top
    localparam SIGNALS = 23;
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
            check(0, "ev0_ready", ev0_ready);
            check(1, "ev1_ready", ev1_ready);
            check(2, "ev2_ready", ev2_ready);
            check(3, "ev3_ready", ev3_ready);
            check(4, "mc_cmd_valid", mc_cmd_valid);
            check(5, "mc_cmd_write", mc_cmd_write);
            check(6, "frame_state", frame_state);
            check(7, "scan_out", scan_out);
            check(8, "xo_valid", dut.xo_valid);
            check(9, "xo_ready", dut.xo_ready);
            check(10, "xi_valid", dut.xi_valid);
            check(11, "xi_ready", dut.xi_ready);
            check(12, "mo_valid", dut.mo_valid);
            check(13, "mo_ready", dut.mo_ready);
            check(14, "mo_header", dut.mo_header);
            check(15, "mi_valid", dut.mi_valid);
            check(16, "mi_ready", dut.mi_ready);
            check(17, "cfg_req_valid", dut.cfg_req_valid);
            check(18, "cfg_req_ready", dut.cfg_req_ready);
            check(19, "cfg_wr_valid", dut.cfg_wr_valid);
            check(20, "st_idle", dut.st_idle);
            check(21, "st_done", dut.st_done);
            check(22, "trailer", {dut.trailer_valid, dut.trailer_ready});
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
        cycles = 400;
        det_offset = 0.0;
        void'($value$plusargs("cycles=%d", cycles));
        void'($value$plusargs("det_offset=%f", det_offset));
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
            $display("XSIM PASS sardine_bin: %0d samples, det_clk phase %0.3f ns, det reset offset %0.1f ns",
                     samples, det_phase, det_offset);
        else
            $display("XSIM FAIL sardine_bin: %0d unknown values in %0d samples", failures, samples);
        $finish;
    end

endmodule
