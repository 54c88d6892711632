// Delay evaluator

module xeng_evaluator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_en,

    input  logic        start,
    input  logic [15:0] block,
    input  logic [15:0] skychan,
    output logic        busy,
    output logic        done,

    output logic        read,
    output logic [5:0]  read_word,
    input  logic [63:0] read_data,

    output logic        ph_valid,
    output logic [3:0]  ph_addr,
    output logic [31:0] ph_data
);

    // Coefficient kinds in read order, and multiplier operations
    localparam logic [1:0] KindC2 = 2'd0;
    localparam logic [1:0] KindC1 = 2'd1;
    localparam logic [1:0] KindC0 = 2'd2;

    localparam logic [1:0] OpSquare = 2'd0;
    localparam logic [1:0] OpLinear = 2'd1;
    localparam logic [1:0] OpFringe = 2'd2;

    // Gate the datapath clock
    logic datapath_clk;

    xpart_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (start || busy),
        .test_en   (test_en),
        .gated_clk (datapath_clk)
    );

    // Sequence the coefficient reads
    // The reads run c2, c1, c0 for four inputs at a time. This matches the
    // four-cycle loop through multiplier and adder, so the multiplier takes
    // an operation and the SRAM a read in every cycle of an evaluation.
    logic [1:0] read_group;
    logic [1:0] read_kind;
    logic [1:0] read_slot;
    logic [3:0] read_input;

    assign read_input = {read_group, read_slot};
    assign read_word  = {1'b0, read_input, 1'b0} + {2'd0, read_input} + {4'd0, 2'd2 - read_kind};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read       <= 1'b0;
            read_group <= 2'd0;
            read_kind  <= KindC2;
            read_slot  <= 2'd0;
        end else if (start) begin
            read       <= 1'b1;
            read_group <= 2'd0;
            read_kind  <= KindC2;
            read_slot  <= 2'd0;
        end else if (read) begin
            read_slot <= read_slot + 2'd1;
            if (read_slot == 2'd3) begin
                if (read_kind == KindC0) begin
                    read_kind  <= KindC2;
                    read_group <= read_group + 2'd1;
                    if (read_group == 2'd3) begin
                        read <= 1'b0;
                    end
                end else begin
                    read_kind <= read_kind + 2'd1;
                end
            end
        end
    end

    // Track reads until the data reaches read_data
    logic       fetch_valid [2];
    logic [1:0] fetch_kind  [2];
    logic [3:0] fetch_input [2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < 2; s++) begin
                fetch_valid[s] <= 1'b0;
                fetch_kind[s]  <= KindC2;
                fetch_input[s] <= 4'd0;
            end
        end else begin
            fetch_valid[0] <= read;
            fetch_kind[0]  <= read_kind;
            fetch_input[0] <= read_input;
            fetch_valid[1] <= fetch_valid[0];
            fetch_kind[1]  <= fetch_kind[0];
            fetch_input[1] <= fetch_input[0];
        end
    end

    // Delay c2 by one cycle
    // With this stage the three reads of an input fall four cycles apart, as
    // the loop needs them.
    logic        square_valid;
    logic [3:0]  square_input;
    logic [63:0] square_coef;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            square_valid <= 1'b0;
            square_input <= 4'd0;
        end else begin
            square_valid <= fetch_valid[1] && fetch_kind[1] == KindC2;
            square_input <= fetch_input[1];
        end
    end

    always_ff @(posedge datapath_clk) begin
        square_coef <= read_data;
    end

    // Select the multiplier operation
    logic        sum_valid;
    logic [1:0]  sum_op;
    logic [3:0]  sum_input;
    logic [63:0] sum;
    logic [15:0] block_q;
    logic [15:0] skychan_q;

    logic        issue_square;
    logic        issue_linear;
    logic        issue_fringe;
    logic [63:0] multiplicand;
    logic [15:0] multiplier;
    logic [63:0] product;

    assign issue_square = square_valid;
    assign issue_linear = sum_valid && sum_op == OpSquare;
    assign issue_fringe = sum_valid && sum_op == OpLinear;

    always_comb begin
        if (issue_square) begin
            multiplicand = square_coef;
        end else if (issue_linear) begin
            multiplicand = sum;
        end else begin
            multiplicand = {32'd0, sum[31:0]};
        end
        multiplier = issue_fringe ? skychan_q : block_q;
    end

    xeng_multiplier u_multiplier (
        .clk          (datapath_clk),
        .multiplicand (multiplicand),
        .multiplier   (multiplier),
        .product      (product)
    );

    // Follow each operation through the multiplier
    logic       op_valid [3];
    logic [1:0] op_code  [3];
    logic [3:0] op_input [3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < 3; s++) begin
                op_valid[s] <= 1'b0;
                op_code[s]  <= OpSquare;
                op_input[s] <= 4'd0;
            end
        end else begin
            op_valid[0] <= issue_square || issue_linear || issue_fringe;
            op_code[0]  <= issue_square ? OpSquare : (issue_linear ? OpLinear : OpFringe);
            op_input[0] <= issue_square ? square_input : sum_input;
            for (int s = 1; s < 3; s++) begin
                op_valid[s] <= op_valid[s-1];
                op_code[s]  <= op_code[s-1];
                op_input[s] <= op_input[s-1];
            end
        end
    end

    // Add c1 or c0, or finish an input
    logic last;

    assign last = op_valid[2] && op_code[2] == OpFringe && op_input[2] == 4'd15;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
            sum_op    <= OpSquare;
            sum_input <= 4'd0;
            ph_valid  <= 1'b0;
            busy      <= 1'b0;
            done      <= 1'b0;
        end else begin
            sum_valid <= op_valid[2] && op_code[2] != OpFringe;
            sum_op    <= op_code[2];
            sum_input <= op_input[2];
            ph_valid  <= op_valid[2] && op_code[2] == OpFringe;
            done      <= last;
            if (start) begin
                busy <= 1'b1;
            end else if (last) begin
                busy <= 1'b0;
            end
        end
    end

    // Carry the slope along with its fringe product
    logic [15:0] slope_pipe [3];

    always_ff @(posedge datapath_clk) begin
        if (start) begin
            block_q   <= block;
            skychan_q <= skychan;
        end
        sum           <= product + read_data;
        slope_pipe[0] <= sum[31:16];
        slope_pipe[1] <= slope_pipe[0];
        slope_pipe[2] <= slope_pipe[1];
        if (op_valid[2] && op_code[2] == OpFringe) begin
            ph_addr <= op_input[2];
            ph_data <= {slope_pipe[2], product[31:16]};
        end
    end

    // Check the schedule
    assert property (@(posedge clk) !rst_n
        || {1'b0, issue_square} + {1'b0, issue_linear} + {1'b0, issue_fringe} <= 2'd1);
    assert property (@(posedge clk) !rst_n || !(op_valid[2] && op_code[2] == OpSquare)
        || (fetch_valid[1] && fetch_kind[1] == KindC1 && fetch_input[1] == op_input[2]));
    assert property (@(posedge clk) !rst_n || !(op_valid[2] && op_code[2] == OpLinear)
        || (fetch_valid[1] && fetch_kind[1] == KindC0 && fetch_input[1] == op_input[2]));
    assert property (@(posedge clk) !rst_n || !start || !busy);

endmodule
