// Single-port 256x64 tile bank, read data valid in the cycle after the read edge
module sram_1p_256x64 (
    input         clk,
    input         rst_n,
    input         read_en,
    input         write_en,
    input  [7:0]  addr,
    input  [63:0] wdata,
    output [63:0] rdata
);

    // The macro turns a read and a write in one cycle into a write-through,
    // so rdata would show wdata and not the stored word. No caller may do it.
    // The reset only qualifies this check, because the enables are unknown
    // until the caller's reset has been released.
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(read_en && write_en));
        end
    end

    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (read_en | write_en),
        .A_WEN       (write_en),
        .A_REN       (read_en),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (rdata),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

endmodule
