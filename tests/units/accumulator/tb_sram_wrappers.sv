// Unit testbench for the SRAM wrappers; +collide drives a read and a write together out of reset
`timescale 1ns / 1ps

module tb_sram_wrappers;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         read_en = 1'b0;
    reg         write_en = 1'b0;
    reg  [7:0]  addr = 8'd0;
    reg  [63:0] wdata = 64'd0;
    wire [63:0] rdata;
    reg         write2_en = 1'b0;
    reg  [8:0]  write2_addr = 9'd0;
    reg  [31:0] wdata2 = 32'd0;
    reg         read2_en = 1'b0;
    reg  [8:0]  read2_addr = 9'd0;
    wire [31:0] rdata2;
    int errors = 0;
    reg [63:0] shadow [0:255];
    reg [31:0] shadow2 [0:511];

    sram_1p_256x64 u_single (
        .clk      (clk),
        .rst_n    (rst_n),
        .read_en  (read_en),
        .write_en (write_en),
        .addr     (addr),
        .wdata    (wdata),
        .rdata    (rdata)
    );

    sram_2p_512x32 u_dual (
        .clk        (clk),
        .write_en   (write2_en),
        .write_addr (write2_addr),
        .wdata      (wdata2),
        .read_en    (read2_en),
        .read_addr  (read2_addr),
        .rdata      (rdata2)
    );

    always #4 clk = ~clk;

    initial begin
        // Both enables high while reset is held, which the check must ignore
        read_en <= 1'b1;
        write_en <= 1'b1;
        repeat (2) @(negedge clk);
        read_en <= 1'b0;
        write_en <= 1'b0;
        rst_n <= 1'b1;
        @(negedge clk);

        // Single-port: fill, then read back with data checked one cycle after the read edge
        for (int a = 0; a < 256; a++) begin
            shadow[a] = {$urandom, $urandom};
            write_en <= 1'b1;
            addr <= a;
            wdata <= shadow[a];
            @(negedge clk);
        end
        write_en <= 1'b0;
        for (int a = 255; a >= 0; a--) begin
            read_en <= 1'b1;
            addr <= a;
            @(negedge clk);
            read_en <= 1'b0;
            addr <= $urandom;
            @(negedge clk);
            if (rdata !== shadow[a]) errors++;
        end

        // Two-port: write on A while reading an older line on B
        for (int a = 0; a < 512; a++) begin
            shadow2[a] = $urandom;
            write2_en <= 1'b1;
            write2_addr <= a;
            wdata2 <= shadow2[a];
            read2_en <= (a > 0);
            read2_addr <= a - 1;
            @(negedge clk);
            if (a > 0 && rdata2 !== shadow2[a - 1]) errors++;
        end
        write2_en <= 1'b0;
        read2_en <= 1'b0;

        if (errors != 0) $fatal(1, "FAIL sram wrappers: %0d errors", errors);
        $display("PASS sram wrappers");

        if ($test$plusargs("collide")) begin
            read_en <= 1'b1;
            write_en <= 1'b1;
            @(negedge clk);
            @(negedge clk);
            $display("collision ran without an assertion");
        end
        $finish;
    end

endmodule
