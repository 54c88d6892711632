// Corner-turn read schedule

module xpart_reader #(
    parameter int ARRAY_COLUMNS = 2
) (
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic                          enable,
    input  logic [15:0]                   final_count,
    input  logic                          ready_block,
    input  logic                          write_bank,
    input  logic                          drain_busy,
    output logic                          take,
    output logic                          read_valid,
    output logic [8:0]                    read_addr,
    output logic                          read_bank,
    input  logic [63:0]                   bank0_rdata,
    input  logic [63:0]                   bank1_rdata,
    output logic                          feed_valid,
    output logic                          feed_last,
    output logic [3:0][7:0]               feed_row,
    output logic [ARRAY_COLUMNS-1:0][7:0] feed_col,
    output logic [4:0]                    tag_pass,
    output logic                          tag_half,
    output logic                          tag_first,
    output logic                          tag_final,
    output logic                          idle
);

    localparam int   COLUMN_BITS = 8 * ARRAY_COLUMNS;
    localparam logic LAST_HALF   = (ARRAY_COLUMNS == 2);

    typedef struct packed {
        logic       valid;
        logic       odd;
        logic       diagonal;
        logic       last;
        logic       bank;
        logic [4:0] pass;
        logic       half;
        logic       first;
        logic       final_block;
    } control_t;

    logic                   busy;
    logic [1:0]             channel;
    logic [3:0]             tile;
    logic [4:0]             pass;
    logic                   half;
    logic [5:0]             cycle;
    logic [15:0]            block_count;
    logic                   block_first;
    logic                   block_final;
    logic                   at_end;
    logic                   can_start;
    logic [1:0]             row_group;
    logic [1:0]             col_group;
    logic                   diagonal;

    control_t               control_0;
    control_t               control_1_q;
    control_t               control_2_q;
    control_t               control_3_q;
    logic [63:0]            rdata;
    logic [63:0]            stage_q;
    logic [63:0]            col_word;
    logic                   column_half;
    logic                   second_pending;
    logic                   second_last;
    logic [31:0]            hold_row;
    logic [COLUMN_BITS-1:0] hold_col;

    // Tile order (0,0) (0,1) (0,2) (0,3) (1,1) (1,2) (1,3) (2,2) (2,3) (3,3)
    always_comb begin
        case (tile)
            4'd0:    {row_group, col_group} = {2'd0, 2'd0};
            4'd1:    {row_group, col_group} = {2'd0, 2'd1};
            4'd2:    {row_group, col_group} = {2'd0, 2'd2};
            4'd3:    {row_group, col_group} = {2'd0, 2'd3};
            4'd4:    {row_group, col_group} = {2'd1, 2'd1};
            4'd5:    {row_group, col_group} = {2'd1, 2'd2};
            4'd6:    {row_group, col_group} = {2'd1, 2'd3};
            4'd7:    {row_group, col_group} = {2'd2, 2'd2};
            4'd8:    {row_group, col_group} = {2'd2, 2'd3};
            default: {row_group, col_group} = {2'd3, 2'd3};
        endcase
    end

    assign diagonal = (row_group == col_group);

    // Start the next block on the cycle after the last one ends
    // A block that opens an integration waits until the draining
    // accumulator bank is empty, so no dump is overwritten.
    assign at_end    = busy && (pass == 5'd29) && (half == LAST_HALF) && (cycle == 6'd63);
    assign can_start = ready_block && ((block_count != 16'd0) || !drain_busy);
    assign take      = (!busy || at_end) && can_start;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy        <= 1'b0;
            channel     <= 2'd0;
            tile        <= 4'd0;
            pass        <= 5'd0;
            half        <= 1'b0;
            cycle       <= 6'd0;
            read_bank   <= 1'b0;
            block_count <= 16'd0;
            block_first <= 1'b0;
            block_final <= 1'b0;
        end else begin
            if (take) begin
                busy        <= 1'b1;
                channel     <= 2'd0;
                tile        <= 4'd0;
                pass        <= 5'd0;
                half        <= 1'b0;
                cycle       <= 6'd0;
                read_bank   <= write_bank;
                block_first <= (block_count == 16'd0);
                block_final <= (block_count == final_count);
                block_count <= (block_count == final_count) ? 16'd0 : block_count + 16'd1;
            end else if (at_end) begin
                busy <= 1'b0;
            end else if (busy) begin
                cycle <= cycle + 6'd1;
                if (cycle == 6'd63) begin
                    half <= (half != LAST_HALF);
                end
                if (cycle == 6'd63 && half == LAST_HALF) begin
                    pass <= pass + 5'd1;
                    if (tile == 4'd9) begin
                        tile    <= 4'd0;
                        channel <= channel + 2'd1;
                    end else begin
                        tile <= tile + 4'd1;
                    end
                end
            end
            if (!enable) begin
                block_count <= 16'd0;
            end
        end
    end

    // Read group a, then group b
    assign read_valid = busy && (!diagonal || !cycle[0]);
    assign read_addr  = {channel, (cycle[0] && !diagonal) ? col_group : row_group, cycle[5:1]};

    // Follow each read to the capture register
    assign control_0 = '{
        valid:       busy,
        odd:         cycle[0],
        diagonal:    diagonal,
        last:        (cycle == 6'd63),
        bank:        read_bank,
        pass:        pass,
        half:        half,
        first:       block_first,
        final_block: block_final
    };

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control_1_q <= '0;
            control_2_q <= '0;
            control_3_q <= '0;
        end else begin
            control_1_q <= control_0;
            control_2_q <= control_1_q;
            control_3_q <= control_2_q;
        end
    end

    assign rdata = control_3_q.bank ? bank1_rdata : bank0_rdata;

    // Select the columns of group b for this pass
    assign col_word    = control_3_q.diagonal ? stage_q : rdata;
    assign column_half = (ARRAY_COLUMNS == 2) && control_3_q.half;

    // Stage the row word, then feed the even and the odd sample
    always_ff @(posedge clk) begin
        if (control_3_q.valid && !control_3_q.odd) begin
            stage_q <= rdata;
        end
        if (control_3_q.valid && control_3_q.odd) begin
            feed_row <= stage_q[31:0];
            feed_col <= col_word[COLUMN_BITS * column_half +: COLUMN_BITS];
            hold_row <= stage_q[63:32];
            hold_col <= col_word[32 + COLUMN_BITS * column_half +: COLUMN_BITS];
        end else if (second_pending) begin
            feed_row <= hold_row;
            feed_col <= hold_col;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            feed_valid     <= 1'b0;
            feed_last      <= 1'b0;
            second_pending <= 1'b0;
            second_last    <= 1'b0;
        end else begin
            if (control_3_q.valid && control_3_q.odd) begin
                feed_valid     <= 1'b1;
                feed_last      <= 1'b0;
                second_pending <= 1'b1;
                second_last    <= control_3_q.last;
            end else begin
                feed_valid     <= second_pending;
                feed_last      <= second_pending && second_last;
                second_pending <= 1'b0;
            end
        end
    end

    // Hold the pass tag
    always_ff @(posedge clk) begin
        if (control_3_q.valid && control_3_q.last) begin
            tag_pass  <= control_3_q.pass;
            tag_half  <= control_3_q.half;
            tag_first <= control_3_q.first;
            tag_final <= control_3_q.final_block;
        end
    end

    assign idle = !busy && !control_1_q.valid && !control_2_q.valid && !control_3_q.valid
                  && !second_pending && !feed_valid;

endmodule
