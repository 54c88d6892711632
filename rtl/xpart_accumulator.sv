// Integrating accumulator control and adders

module xpart_accumulator #(
    parameter int ARRAY_COLUMNS = 2,
    localparam int ARRAY_CELLS  = 4 * ARRAY_COLUMNS
) (
    input  logic                         clk,
    input  logic                         gated_clk,
    input  logic                         rst_n,
    input  logic                         done,
    input  logic [ARRAY_CELLS-1:0][29:0] result,
    input  logic [4:0]                   tag_pass,
    input  logic                         tag_half,
    input  logic                         tag_first,
    input  logic                         tag_final,
    input  logic [63:0]                  bank0_rdata,
    input  logic [63:0]                  bank1_rdata,
    output logic                         request_valid,
    output logic                         request_write,
    output logic [8:0]                   request_addr,
    output logic [63:0]                  request_wdata,
    output logic                         integrate_bank,
    output logic                         drain_busy,
    input  logic                         drain_done,
    output logic                         active
);

    // Read j on slot 2j, add on slots 2j+3 and 2j+4, write on slot 2j+5
    localparam int         INDEX_BITS = $clog2(ARRAY_CELLS);
    localparam logic [5:0] LAST_READ = 6'(2 * ARRAY_CELLS - 2);
    localparam logic [5:0] LAST_ADD  = 6'(2 * ARRAY_CELLS + 1);
    localparam logic [5:0] LAST_SLOT = 6'(2 * ARRAY_CELLS + 3);
    localparam logic       LAST_HALF = (ARRAY_COLUMNS == 2);

    logic [5:0]            slot;
    logic [4:0]            pass_q;
    logic                  half_q;
    logic                  first_q;
    logic                  final_q;
    logic [INDEX_BITS-1:0] read_index;
    logic [INDEX_BITS-1:0] add_index;
    logic [INDEX_BITS-1:0] write_index;
    logic                  read_slot;
    logic                  add_slot;
    logic                  write_slot;
    logic [63:0]           rdata;
    logic [63:0]           old_q;
    logic [29:0]           result_q;
    logic [63:0]           sum_q;
    logic                  integrated;
    logic                  swap;
    logic                  swap_pending;

    assign read_slot   = active && !slot[0] && (slot <= LAST_READ);
    assign add_slot    = active && slot[0] && (slot >= 6'd3) && (slot <= LAST_ADD);
    assign write_slot  = active && slot[0] && (slot >= 6'd5);
    assign read_index  = INDEX_BITS'(slot >> 1);
    assign add_index   = INDEX_BITS'(6'(slot - 6'd3) >> 1);
    assign write_index = INDEX_BITS'(6'(slot - 6'd5) >> 1);

    // Place result j of a half-tile pass in the columns of its half
    function automatic logic [3:0] product_index(logic [INDEX_BITS-1:0] index, logic half);
        if (ARRAY_COLUMNS == 2) begin
            return {index[2:1], half, index[0]};
        end
        return 4'(index);
    endfunction

    // Sequence the results of a pass
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            slot   <= 6'd0;
        end else if (done) begin
            active <= 1'b1;
            slot   <= 6'd0;
        end else if (active) begin
            slot <= slot + 6'd1;
            if (slot == LAST_SLOT) begin
                active <= 1'b0;
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        if (done) begin
            pass_q  <= tag_pass;
            half_q  <= tag_half;
            first_q <= tag_first;
            final_q <= tag_final;
        end
    end

    // Add the result to the old sum, or to zero in the first block
    assign rdata = integrate_bank ? bank1_rdata : bank0_rdata;

    always_ff @(posedge gated_clk) begin
        if (add_slot) begin
            old_q    <= first_q ? 64'd0 : rdata;
            result_q <= result[add_index];
        end
        sum_q[31:0]  <= old_q[31:0] + 32'($signed(result_q[14:0]));
        sum_q[63:32] <= old_q[63:32] + 32'($signed(result_q[29:15]));
    end

    // Request the integrating bank
    always_comb begin
        request_valid = 1'b0;
        request_write = 1'b0;
        request_addr  = {pass_q, product_index(read_index, half_q)};
        request_wdata = sum_q;
        if (read_slot && !first_q) begin
            request_valid = 1'b1;
        end else if (write_slot) begin
            request_valid = 1'b1;
            request_write = 1'b1;
            request_addr  = {pass_q, product_index(write_index, half_q)};
        end
    end

    // Swap banks after the last write of an integration
    // The swap waits while the other bank still drains. The reader holds the
    // next block meanwhile, because that block opens a new integration.
    assign integrated = active && (slot == LAST_SLOT) && final_q && (pass_q == 5'd29)
                        && (half_q == LAST_HALF);
    assign swap       = (integrated || swap_pending) && !drain_busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            integrate_bank <= 1'b0;
            drain_busy     <= 1'b0;
            swap_pending   <= 1'b0;
        end else begin
            swap_pending <= (integrated || swap_pending) && !swap;
            if (swap) begin
                integrate_bank <= !integrate_bank;
                drain_busy     <= 1'b1;
            end else if (drain_done) begin
                drain_busy <= 1'b0;
            end
        end
    end

    assert property (@(posedge clk) !rst_n || !integrated || !swap_pending);
    assert property (@(posedge clk) !rst_n || !done || !active);

endmodule
