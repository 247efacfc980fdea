// Reset synchronizer: asserted asynchronously, released on the second clock edge
module reset_sync (
    input clk,
    input rst_n_in,
    input test_mode,
    output rst_n_out
);

    reg [1:0] chain;

    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in)
            chain <= 2'b00;
        else
            chain <= {chain[0], 1'b1};
    end

    // Scan shift must never reset the domain, so test mode takes the pin directly.
    assign rst_n_out = test_mode ? rst_n_in : chain[1];

endmodule
