// Phase ramp

module xpart_ramp (
    input  logic             clk,
    input  logic [3:0][15:0] slope,
    input  logic [3:0][15:0] offset,
    input  logic [3:0]       channel,
    input  logic [31:0]      samples_in,
    output logic [3:0][9:0]  phase,
    output logic [31:0]      samples_out
);

    logic [3:0][15:0] slope_q;
    logic [3:0][15:0] offset_q;
    logic [3:0]       channel_q;
    logic [3:0][15:0] ramp_q;
    logic [3:0][15:0] base_q;
    logic [31:0]      samples_1_q;
    logic [31:0]      samples_2_q;
    logic [3:0][15:0] phase_sum;

    // Register the selected parameters
    always_ff @(posedge clk) begin
        slope_q     <= slope;
        offset_q    <= offset;
        channel_q   <= channel;
        samples_1_q <= samples_in;
    end

    // Multiply slope by channel
    // The offset takes the half step that rounds the phase to 10 bits.
    always_ff @(posedge clk) begin
        for (int i = 0; i < 4; i++) begin
            ramp_q[i] <= 16'(slope_q[i] * {12'd0, channel_q});
            base_q[i] <= offset_q[i] + 16'd32;
        end
        samples_2_q <= samples_1_q;
    end

    // Add and keep 10 bits
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            phase_sum[i] = base_q[i] + ramp_q[i];
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 4; i++) begin
            phase[i] <= phase_sum[i][15:6];
        end
        samples_out <= samples_2_q;
    end

endmodule
