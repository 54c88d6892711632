// Complex multiply-accumulate cell

module xpart_mac_cell (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [7:0]  row_in,
    input  logic        row_valid_in,
    input  logic        row_last_in,
    input  logic [7:0]  col_in,
    output logic [7:0]  row_out,
    output logic        row_valid_out,
    output logic        row_last_out,
    output logic [7:0]  col_out,
    output logic [29:0] result,
    output logic        result_strobe
);

    logic signed [8:0]  a_re;
    logic signed [8:0]  a_im;
    logic signed [8:0]  b_re;
    logic signed [8:0]  b_im;
    logic signed [8:0]  product_re_q;
    logic signed [8:0]  product_im_q;
    logic               product_valid_q;
    logic               product_last_q;
    logic               fresh;
    logic signed [14:0] sum_re_q;
    logic signed [14:0] sum_im_q;
    logic signed [14:0] next_re;
    logic signed [14:0] next_im;

    // Pass the operands on
    always_ff @(posedge clk) begin
        row_out <= row_in;
        col_out <= col_in;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_valid_out <= 1'b0;
            row_last_out  <= 1'b0;
        end else begin
            row_valid_out <= row_valid_in;
            row_last_out  <= row_valid_in && row_last_in;
        end
    end

    // Multiply by the conjugate
    assign a_re = 9'($signed(row_out[3:0]));
    assign a_im = 9'($signed(row_out[7:4]));
    assign b_re = 9'($signed(col_out[3:0]));
    assign b_im = 9'($signed(col_out[7:4]));

    // Idle cycles add zero, so the sums need no load enable
    always_ff @(posedge clk) begin
        product_re_q <= row_valid_out ? a_re * b_re + a_im * b_im : 9'sd0;
        product_im_q <= row_valid_out ? a_im * b_re - a_re * b_im : 9'sd0;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid_q <= 1'b0;
            product_last_q  <= 1'b0;
        end else begin
            product_valid_q <= row_valid_out;
            product_last_q  <= row_valid_out && row_last_out;
        end
    end

    // Accumulate and restart
    assign next_re = (fresh ? 15'sd0 : sum_re_q) + 15'(product_re_q);
    assign next_im = (fresh ? 15'sd0 : sum_im_q) + 15'(product_im_q);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fresh         <= 1'b1;
            result_strobe <= 1'b0;
        end else begin
            result_strobe <= product_valid_q && product_last_q;
            if (product_valid_q) begin
                fresh <= product_last_q;
            end
        end
    end

    always_ff @(posedge clk) begin
        sum_re_q <= next_re;
        sum_im_q <= next_im;
        if (product_valid_q && product_last_q) begin
            result <= {next_im, next_re};
        end
    end

endmodule
