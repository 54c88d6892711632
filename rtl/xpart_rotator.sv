// Sample rotator

module xpart_rotator (
    input  logic       clk,
    input  logic [7:0] sample,
    input  logic [9:0] phase,
    output logic [7:0] rotated
);

    logic signed [8:0]  sine;
    logic signed [8:0]  cosine;
    logic [7:0]         sample_1_q;
    logic [7:0]         sample_2_q;
    logic signed [13:0] x_re;
    logic signed [13:0] x_im;
    logic signed [13:0] sine_wide;
    logic signed [13:0] cosine_wide;
    logic signed [13:0] v_re_q;
    logic signed [13:0] v_im_q;

    xpart_sine u_sine (
        .clk    (clk),
        .phase  (phase),
        .sine   (sine),
        .cosine (cosine)
    );

    // Align the sample with the lookup
    always_ff @(posedge clk) begin
        sample_1_q <= sample;
        sample_2_q <= sample_1_q;
    end

    assign x_re        = 14'($signed(sample_2_q[3:0]));
    assign x_im        = 14'($signed(sample_2_q[7:4]));
    assign sine_wide   = 14'(sine);
    assign cosine_wide = 14'(cosine);

    // Multiply by cos - j sin
    always_ff @(posedge clk) begin
        v_re_q <= x_re * cosine_wide + x_im * sine_wide;
        v_im_q <= x_im * cosine_wide - x_re * sine_wide;
    end

    // Round half away from zero and saturate to -7 to 7
    function automatic logic [3:0] requantize(input logic signed [13:0] value);
        logic signed [13:0] biased;
        logic signed [6:0]  scaled;
        biased = value + 14'sd64 - {13'd0, value[13]};
        scaled = 7'(biased >>> 7);
        if (scaled > 7'sd7) begin
            return 4'sd7;
        end else if (scaled < -7'sd7) begin
            return -4'sd7;
        end else begin
            return scaled[3:0];
        end
    endfunction

    always_ff @(posedge clk) begin
        rotated <= {requantize(v_im_q), requantize(v_re_q)};
    end

endmodule
