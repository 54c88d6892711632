// Sample word router

module xeng_router (
    input  logic        clk,
    input  logic        rst_n,

    // Sample input
    input  logic        in_valid,
    output logic        in_ready,
    input  logic [63:0] in_data,

    // Control
    input  logic        run,
    input  logic        block_release,
    output logic        first_taken,
    output logic        quiet,

    // Partition sample ports
    output logic [3:0]  smp_valid,
    input  logic [3:0]  smp_ready,
    output logic [63:0] smp_data,
    output logic [1:0]  smp_chan,
    output logic        smp_half,
    output logic        smp_first
);

    typedef struct packed {
        logic [1:0]  part;
        logic [1:0]  chan;
        logic        half;
        logic        first;
        logic [63:0] data;
    } word_t;

    // Count words from reset
    logic       half_count;
    logic [1:0] chan_count;
    logic [1:0] part_count;
    logic [5:0] sample_count;
    logic       at_block_start;
    logic       accept;
    logic       last_word;

    assign accept    = in_valid && in_ready;
    assign last_word = half_count && chan_count == 2'd2 && part_count == 2'd3
                       && sample_count == 6'd63;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half_count     <= 1'b0;
            chan_count     <= 2'd0;
            part_count     <= 2'd0;
            sample_count   <= 6'd0;
            at_block_start <= 1'b1;
        end else if (accept) begin
            half_count     <= !half_count;
            at_block_start <= last_word;
            if (half_count) begin
                if (chan_count == 2'd2) begin
                    chan_count <= 2'd0;
                    part_count <= part_count + 2'd1;
                    if (part_count == 2'd3) begin
                        sample_count <= sample_count + 6'd1;
                    end
                end else begin
                    chan_count <= chan_count + 2'd1;
                end
            end
        end
    end

    // Tag the word at the port
    word_t incoming;

    assign incoming = '{
        part:  part_count,
        chan:  chan_count,
        half:  half_count,
        first: sample_count == 6'd0 && chan_count == 2'd0 && !half_count,
        data:  in_data
    };

    // Port register and skid
    // in_ready is computed one cycle ahead. The first word of a block is
    // let in only while running and once its strobe has been taken.
    word_t port_word;
    word_t port_spare;
    logic  port_valid;
    logic  port_spare_valid;
    logic  port_spare_next;
    logic  port_move;
    logic  start_next;
    logic  stage_ready;

    assign port_move       = !port_valid || stage_ready;
    assign port_spare_next = !port_move && (port_spare_valid || accept);
    assign start_next      = accept ? last_word : at_block_start;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid       <= 1'b0;
            port_spare_valid <= 1'b0;
            in_ready         <= 1'b0;
            first_taken      <= 1'b0;
        end else begin
            if (port_move) begin
                port_valid <= port_spare_valid || accept;
            end
            port_spare_valid <= port_spare_next;
            in_ready         <= !port_spare_next && (!start_next || (run && block_release));
            first_taken      <= accept && at_block_start;
        end
    end

    always_ff @(posedge clk) begin
        if (port_move) begin
            port_word <= port_spare_valid ? port_spare : incoming;
        end
        if (accept && !port_move) begin
            port_spare <= incoming;
        end
    end

    // Router stage and skid
    word_t stage_spare;
    logic  stage_spare_valid;
    logic  stage_spare_next;
    logic  stage_move;
    logic  advance;
    word_t stage_next;

    assign stage_move       = !(|smp_valid) || |(smp_valid & smp_ready);
    assign advance          = port_valid && stage_ready;
    assign stage_spare_next = !stage_move && (stage_spare_valid || advance);
    assign stage_next       = stage_spare_valid ? stage_spare : port_word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            smp_valid         <= 4'd0;
            stage_spare_valid <= 1'b0;
            stage_ready       <= 1'b0;
        end else begin
            if (stage_move) begin
                smp_valid <= (stage_spare_valid || advance) ? 4'd1 << stage_next.part : 4'd0;
            end
            stage_spare_valid <= stage_spare_next;
            stage_ready       <= !stage_spare_next;
        end
    end

    always_ff @(posedge clk) begin
        if (stage_move) begin
            smp_data  <= stage_next.data;
            smp_chan  <= stage_next.chan;
            smp_half  <= stage_next.half;
            smp_first <= stage_next.first;
        end
        if (advance && !stage_move) begin
            stage_spare <= port_word;
        end
    end

    // Report a quiet block boundary
    // Partitions may still show sts_idle for a few cycles after a word has
    // gone in, so the boundary counts as quiet only seven cycles after the
    // last transfer.
    logic [2:0] silent_cycles;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            silent_cycles <= 3'd0;
        end else if (accept || |(smp_valid & smp_ready)) begin
            silent_cycles <= 3'd0;
        end else if (silent_cycles != 3'd7) begin
            silent_cycles <= silent_cycles + 3'd1;
        end
    end

    assign quiet = silent_cycles == 3'd7 && at_block_start && !in_ready && !port_valid
                   && !port_spare_valid && !(|smp_valid) && !stage_spare_valid;

    assert property (@(posedge clk) !rst_n || (smp_valid & (smp_valid - 4'd1)) == 4'd0);
    assert property (@(posedge clk) !rst_n || !(accept && at_block_start) || block_release);

endmodule
