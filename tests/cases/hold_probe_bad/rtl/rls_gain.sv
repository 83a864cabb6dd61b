// RLS gain, weight sum only

module rls_gain (
    input  logic               clk,
    input  logic signed [57:0] weight_product
);
    logic signed [57:0] weight_sum;

    always_ff @(posedge clk) begin
        weight_sum <= weight_product;
    end
endmodule
