// Shared delay multiplier

module xeng_multiplier (
    input  logic        clk,
    input  logic [63:0] multiplicand,
    input  logic [15:0] multiplier,
    output logic [63:0] product
);

    // The low 64 bits of the product do not depend on the sign of the
    // multiplicand, so one unsigned array serves signed operands as well.
    logic [63:0] multiplicand_q;
    logic [15:0] multiplier_q;
    logic [63:0] partial_q [4];

    // Register operands
    always_ff @(posedge clk) begin
        multiplicand_q <= multiplicand;
        multiplier_q   <= multiplier;
    end

    // Form one partial product per multiplier nibble
    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            partial_q[k] <= (multiplicand_q * {60'd0, multiplier_q[4*k +: 4]}) << (4 * k);
        end
    end

    // Add the partial products
    always_ff @(posedge clk) begin
        product <= (partial_q[0] + partial_q[1]) + (partial_q[2] + partial_q[3]);
    end

endmodule
