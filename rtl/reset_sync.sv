// Reset synchronizer

module reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    output logic rst_out
);

    logic meta;
    logic released;

    // Clear at once, release on the second clock edge
    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            meta     <= 1'b0;
            released <= 1'b0;
        end else begin
            meta     <= 1'b1;
            released <= meta;
        end
    end

    assign rst_out = ~released;

endmodule
