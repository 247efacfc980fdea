// Scan shift through every chain of a gate-level netlist
`timescale 1ns/10ps

module scan_shift_tb;

    localparam real HALF_PERIOD = 20.0;
    localparam int TAIL = 64;

    reg core_clk = 1'b0;
    reg det_clk = 1'b0;
    reg core_rst_n = 1'b1;
    reg det_rst_n = 1'b1;
    reg test_mode = 1'b1;
    reg scan_en = 1'b1;

    // Ports, chain lengths, reset pins and synchronizer stages of the netlist
    `include "scan_shift_dut.svh"

    // Held low only to see the reset and clock gate checks fail
    initial begin
        if ($test$plusargs("no_test_mode")) begin
            test_mode = 1'b0;
        end
    end

    always #(HALF_PERIOD) core_clk = ~core_clk;
    always #(HALF_PERIOD) det_clk = ~det_clk;

    // Reset pins away from 1, on any change and at every sample
    bit watching = 1'b0;
    int reset_events = 0;

    task automatic check_resets();
        if (watching && reset_pins !== {RESET_PINS{1'b1}}) begin
            reset_events++;
            if (reset_events <= 4) begin
                for (int i = 0; i < RESET_PINS; i++) begin
                    if (reset_pins[i] !== 1'b1) begin
                        $display("RESET at %0t: %s is %b", $time, reset_pin_name(i), reset_pins[i]);
                    end
                end
            end
        end
    endtask

    always @(reset_pins) begin
        check_resets();
    end

    // Shift a pseudo-random stream into every scan_in and compare each
    // scan_out with it, one chain length later. Inputs change and outputs are
    // sampled on the falling edge.
    bit pattern [0:PORTS * CYCLES - 1];
    bit [31:0] lfsr [0:PORTS - 1];
    int length [0:PORTS - 1];
    int compared [0:PORTS - 1];
    int mismatches [0:PORTS - 1];
    int unknown [0:PORTS - 1];
    int first_bad [0:PORTS - 1];
    int zeros [0:STAGES - 1];
    int offset;

    initial begin
        $timeformat(-9, 1, " ns", 0);
        for (int i = 0; i < PORTS; i++) begin
            length[i] = chain_length(i);
            lfsr[i] = 32'h1d87_2b41 ^ (32'h9e37_79b9 * (i + 1));
            compared[i] = 0;
            mismatches[i] = 0;
            unknown[i] = 0;
            first_bad[i] = -1;
        end
        for (int s = 0; s < STAGES; s++) begin
            zeros[s] = 0;
        end
        #1 watching = 1'b1;

        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge core_clk);
            check_resets();
            for (int s = 0; s < STAGES; s++) begin
                if (sync_stages[s] === 1'b0) begin
                    zeros[s]++;
                end
            end
            for (int i = 0; i < PORTS; i++) begin
                offset = cycle - length[i];
                if (offset >= 0 && offset < length[i] + TAIL) begin
                    compared[i]++;
                    if (scan_out[i] !== pattern[i * CYCLES + offset]) begin
                        if (mismatches[i] == 0) begin
                            first_bad[i] = offset;
                        end
                        mismatches[i]++;
                        if (scan_out[i] !== 1'b0 && scan_out[i] !== 1'b1) begin
                            unknown[i]++;
                        end
                    end
                end
                pattern[i * CYCLES + cycle] = lfsr[i][0];
                scan_in[i] = lfsr[i][0];
                lfsr[i] = lfsr[i][0] ? (lfsr[i] >> 1) ^ 32'h8020_0003 : lfsr[i] >> 1;
            end
        end

        for (int i = 0; i < PORTS; i++) begin
            $display("CHAIN %0d length %0d compared %0d mismatches %0d unknown %0d first_bad %0d",
                i, length[i], compared[i], mismatches[i], unknown[i], first_bad[i]);
        end
        for (int s = 0; s < STAGES; s++) begin
            $display("STAGE %s zeros %0d", stage_name(s), zeros[s]);
        end
        $display("RESETS %0d", reset_events);
        $display("CYCLES %0d", CYCLES);
        $finish;
    end

endmodule
