// Registered valid/ready stage

module xpart_skid #(
    parameter int WIDTH = 32
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,
    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    logic             spare_valid;
    logic [WIDTH-1:0] spare_data;

    // Accept while the spare entry is free
    assign in_ready = !spare_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid   <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            if (out_ready || !out_valid) begin
                out_valid   <= spare_valid || in_valid;
                spare_valid <= 1'b0;
            end else if (in_valid && in_ready) begin
                spare_valid <= 1'b1;
            end
        end
    end

    // Data registers carry no reset
    always_ff @(posedge clk) begin
        if (out_ready || !out_valid) begin
            out_data <= spare_valid ? spare_data : in_data;
        end
        if (in_valid && in_ready && !(out_ready || !out_valid)) begin
            spare_data <= in_data;
        end
    end

endmodule
