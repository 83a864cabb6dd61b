// Copied vector of the fanout case

module fanout_case_copies (
    input              clk,
    input        [1:0] d,
    output logic [1:0] q
);

    logic [1:0][1:0] pair_clone;

    always_ff @(posedge clk) begin
        pair_clone <= {2{d}};
    end

    assign q = pair_clone[0] & pair_clone[1];

endmodule
