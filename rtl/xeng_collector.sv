// Visibility collector

module xeng_collector (
    input  logic        clk,
    input  logic        rst_n,

    // End of the readout chain
    input  logic        rdo_valid,
    output logic        rdo_ready,
    input  logic [31:0] rdo_data,
    input  logic        rdo_last,

    // Visibility output
    output logic        vis_valid,
    input  logic        vis_ready,
    output logic [31:0] vis_data,
    output logic        vis_last
);

    logic        spare_valid;
    logic        spare_next;
    logic        move;
    logic        accept;
    logic [31:0] spare_data;
    logic        spare_last;

    assign accept     = rdo_valid && rdo_ready;
    assign move       = !vis_valid || vis_ready;
    assign spare_next = !move && (spare_valid || accept);

    // Port register and skid
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vis_valid   <= 1'b0;
            vis_last    <= 1'b0;
            spare_valid <= 1'b0;
            rdo_ready   <= 1'b0;
        end else begin
            if (move) begin
                vis_valid <= spare_valid || accept;
                vis_last  <= spare_valid ? spare_last : rdo_last;
            end
            spare_valid <= spare_next;
            rdo_ready   <= !spare_next;
        end
    end

    always_ff @(posedge clk) begin
        if (move) begin
            vis_data <= spare_valid ? spare_data : rdo_data;
        end
        if (accept && !move) begin
            spare_data <= rdo_data;
            spare_last <= rdo_last;
        end
    end

endmodule
