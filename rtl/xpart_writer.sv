// Corner-turn write control

module xpart_writer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [3:0]  channel_base,
    input  logic        head_valid,
    input  logic [63:0] head_data,
    input  logic [1:0]  head_chan,
    input  logic        head_half,
    input  logic        head_first,
    output logic        pop,
    output logic        group_valid,
    output logic        group_marked,
    output logic [1:0]  group_index,
    output logic [3:0]  group_channel,
    output logic [31:0] group_samples,
    input  logic        take,
    output logic        ready_block,
    output logic        bank,
    output logic        write_valid,
    output logic [8:0]  write_addr,
    output logic        write_upper,
    output logic        pipe_busy,
    output logic        idle
);

    // A group reaches the rotator output eight cycles after it leaves the FIFO
    localparam int DEPTH = 8;

    logic       filling;
    logic       second;
    logic [2:0] word_count;
    logic [5:0] sample_count;
    logic [2:0] word_now;
    logic [5:0] sample_now;
    logic       block_end;
    logic       present;

    logic [DEPTH:1]      stage_valid;
    logic [DEPTH:1][8:0] stage_addr;
    logic [DEPTH:1]      stage_upper;
    logic [DEPTH:1]      stage_end;

    // Take one group a cycle from the FIFO head
    assign present = head_valid && filling;
    assign pop     = present && second;

    always_ff @(posedge clk) begin
        group_marked  <= head_first && !second;
        group_index   <= {head_half, second};
        group_channel <= channel_base + {2'd0, head_chan};
        group_samples <= second ? head_data[63:32] : head_data[31:0];
    end

    assign group_valid = stage_valid[1];

    // Count words within the block, restarting at the marked word
    assign word_now   = head_first ? 3'd0 : word_count;
    assign sample_now = head_first ? 6'd0 : sample_count;
    assign block_end  = (word_now == 3'd5) && (sample_now == 6'd63);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            second       <= 1'b0;
            word_count   <= 3'd0;
            sample_count <= 6'd0;
        end else begin
            if (present) begin
                second <= !second;
            end
            if (pop) begin
                if (word_now == 3'd5) begin
                    word_count   <= 3'd0;
                    sample_count <= sample_now + 6'd1;
                end else begin
                    word_count   <= word_now + 3'd1;
                    sample_count <= sample_now;
                end
            end
        end
    end

    // Hand the filled bank to the reader
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filling     <= 1'b1;
            ready_block <= 1'b0;
            bank        <= 1'b0;
        end else begin
            if (take) begin
                filling     <= 1'b1;
                ready_block <= 1'b0;
                bank        <= !bank;
            end else begin
                if (pop && block_end) begin
                    filling <= 1'b0;
                end
                if (stage_valid[DEPTH] && stage_end[DEPTH]) begin
                    ready_block <= 1'b1;
                end
            end
        end
    end

    // Carry the bank address along
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[DEPTH-1:1], present};
        end
    end

    always_ff @(posedge clk) begin
        stage_addr  <= {stage_addr[DEPTH-1:1], {head_chan, head_half, second, sample_now[5:1]}};
        stage_upper <= {stage_upper[DEPTH-1:1], sample_now[0]};
        stage_end   <= {stage_end[DEPTH-1:1], pop && block_end};
    end

    assign write_valid = stage_valid[DEPTH];
    assign write_addr  = stage_addr[DEPTH];
    assign write_upper = stage_upper[DEPTH];
    assign pipe_busy   = |stage_valid[DEPTH-1:1];
    assign idle        = (word_count == 3'd0) && (sample_count == 6'd0) && !ready_block
                         && !(|stage_valid);

    assert property (@(posedge clk) !rst_n || !take || ready_block);

endmodule
