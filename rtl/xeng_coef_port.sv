// Coefficient SRAM port

module xeng_coef_port (
    input  logic        clk,
    input  logic        rst_n,

    // Handshake from the hclk side
    input  logic        req,
    input  logic [5:0]  held_word,
    input  logic        held_upper,
    input  logic        held_write,
    input  logic [31:0] held_wdata,
    output logic        ack,
    output logic [31:0] ack_rdata,

    // Evaluator reads
    input  logic        eval_read,
    input  logic [5:0]  eval_word,
    output logic [63:0] read_data
);

    typedef enum logic [2:0] {
        Idle,
        Waiting,
        ReadFirst,
        ReadSecond,
        Acknowledged
    } state_t;

    state_t state;

    // Synchronize the request
    logic req_seen;

    xeng_sync #(.RESET_VALUE(1'b0)) u_req_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (req),
        .sync_out (req_seen)
    );

    // Copy of the accepted request
    logic [5:0]  word_q;
    logic        upper_q;
    logic        write_q;
    logic [31:0] wdata_q;

    always_ff @(posedge clk) begin
        if (state == Idle && req_seen) begin
            word_q  <= held_word;
            upper_q <= held_upper;
            write_q <= held_write;
            wdata_q <= held_wdata;
        end
    end

    // Arbitrate, the evaluator first
    logic        access;
    logic        sram_enable;
    logic        sram_write;
    logic [5:0]  sram_addr;
    logic [63:0] sram_mask;
    logic [63:0] sram_rdata;

    assign access      = state == Waiting && !eval_read;
    assign sram_enable = eval_read || access;
    assign sram_write  = access && write_q;
    assign sram_addr   = eval_read ? eval_word : word_q;
    assign sram_mask   = upper_q ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

    xeng_coef_sram u_sram (
        .clk    (clk),
        .enable (sram_enable),
        .write  (sram_write),
        .addr   (sram_addr),
        .wdata  ({wdata_q, wdata_q}),
        .wmask  (sram_mask),
        .rdata  (sram_rdata)
    );

    // Capture read data at the macro
    always_ff @(posedge clk) begin
        read_data <= sram_rdata;
    end

    // Run the handshake
    // A request whose req fell before it finished was left by an hresetn of
    // the hclk side. It is completed with the copied address and data but not
    // acknowledged, because the hclk side may already hold the next request.
    logic withdrawn;
    logic finish;

    assign finish = (state == Waiting && access && write_q) || state == ReadSecond;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state     <= Idle;
            ack       <= 1'b0;
            withdrawn <= 1'b0;
        end else begin
            if (state != Idle && state != Acknowledged && !req_seen) begin
                withdrawn <= 1'b1;
            end
            case (state)
                Idle: begin
                    withdrawn <= 1'b0;
                    if (req_seen) begin
                        state <= Waiting;
                    end
                end
                Waiting: begin
                    if (access && !write_q) begin
                        state <= ReadFirst;
                    end
                end
                ReadFirst: begin
                    state <= ReadSecond;
                end
                ReadSecond: begin
                end
                Acknowledged: begin
                    if (!req_seen) begin
                        ack   <= 1'b0;
                        state <= Idle;
                    end
                end
                default: begin
                    state <= Idle;
                end
            endcase
            if (finish) begin
                if (withdrawn || !req_seen) begin
                    state <= Idle;
                end else begin
                    ack   <= 1'b1;
                    state <= Acknowledged;
                end
            end
        end
    end

    // Return the selected half
    always_ff @(posedge clk) begin
        if (state == ReadSecond) begin
            ack_rdata <= upper_q ? read_data[63:32] : read_data[31:0];
        end
    end

    assert property (@(posedge clk) !rst_n || !ack || state == Acknowledged);

endmodule
