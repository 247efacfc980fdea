// Flop chain synchronizer, the only cell that samples a signal from another clock
module sync_bits #(
    parameter WIDTH = 1,
    parameter STAGES = 2
) (
    input clk,
    input rst_n,
    input [WIDTH-1:0] d,
    output [WIDTH-1:0] q
);

    // Stage k holds bits [WIDTH*k +: WIDTH], stage 0 samples d. STAGES is at least 2.
    reg [WIDTH*STAGES-1:0] chain;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            chain <= {WIDTH*STAGES{1'b0}};
        else
            chain <= {chain[WIDTH*(STAGES-1)-1:0], d};
    end

    assign q = chain[WIDTH*STAGES-1 -: WIDTH];

endmodule
