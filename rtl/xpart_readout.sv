// Dump readout and chain forwarding

module xpart_readout (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        upstream,
    input  logic        drain_busy,
    input  logic        drain_bank,
    output logic        drain_done,
    output logic        read_valid,
    output logic [8:0]  read_addr,
    input  logic [63:0] bank0_rdata,
    input  logic [63:0] bank1_rdata,
    input  logic        rdi_valid,
    output logic        rdi_ready,
    input  logic [31:0] rdi_data,
    input  logic        rdi_last,
    output logic        rdo_valid,
    input  logic        rdo_ready,
    output logic [31:0] rdo_data,
    output logic        rdo_last
);

    localparam int QUEUE_DEPTH = 4;
    localparam logic [8:0] LAST_WORD = 9'd479;

    logic [2:0]  flight_valid;
    logic [2:0]  flight_bank;
    logic [2:0]  flight_last;
    logic [2:0]  in_flight;
    logic [64:0] queue [QUEUE_DEPTH];
    logic [1:0]  queue_write;
    logic [1:0]  queue_read;
    logic [2:0]  queue_count;
    logic        queue_push;
    logic        queue_pop;
    logic [64:0] queue_head;
    logic        beat;

    logic        own_valid;
    logic [31:0] own_data;
    logic        own_last;
    logic        forward_valid;
    logic [32:0] forward_entry;
    logic        forwarding;
    logic        select_own;
    logic        send_valid;
    logic        send_ready;
    logic [32:0] send_entry;
    logic        sent;

    // Read the draining bank in address order while the queue has room
    assign in_flight  = {2'd0, flight_valid[0]} + {2'd0, flight_valid[1]} + {2'd0, flight_valid[2]};
    assign read_valid = drain_busy && ((queue_count + in_flight) < 3'(QUEUE_DEPTH));
    assign drain_done = read_valid && (read_addr == LAST_WORD);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_addr    <= 9'd0;
            flight_valid <= '0;
        end else begin
            if (read_valid) begin
                read_addr <= drain_done ? 9'd0 : read_addr + 9'd1;
            end
            flight_valid <= {flight_valid[1:0], read_valid};
        end
    end

    always_ff @(posedge clk) begin
        flight_bank <= {flight_bank[1:0], drain_bank};
        flight_last <= {flight_last[1:0], drain_done};
    end

    // Queue the words from the capture register
    assign queue_push = flight_valid[2];
    assign queue_head = queue[queue_read];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write <= 2'd0;
            queue_read  <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            if (queue_push) begin
                queue_write <= queue_write + 2'd1;
            end
            if (queue_pop) begin
                queue_read <= queue_read + 2'd1;
            end
            queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
        end
    end

    always_ff @(posedge clk) begin
        if (queue_push) begin
            queue[queue_write] <= {flight_last[2], flight_bank[2] ? bank1_rdata : bank0_rdata};
        end
    end

    // Split each word into its real and imaginary beat
    assign own_valid = (queue_count != 3'd0);
    assign own_data  = beat ? queue_head[63:32] : queue_head[31:0];
    assign own_last  = beat && queue_head[64];
    assign queue_pop = select_own && sent && beat;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat <= 1'b0;
        end else if (select_own && sent) begin
            beat <= !beat;
        end
    end

    // Upstream beats
    // Partition 0 has no upstream and holds rdi_ready low.
    xpart_in_fifo #(
        .WIDTH (33),
        .DEPTH (2)
    ) u_upstream (
        .clk       (clk),
        .rst_n     (rst_n),
        .accept    (upstream),
        .in_valid  (rdi_valid),
        .in_ready  (rdi_ready),
        .in_data   ({rdi_last, rdi_data}),
        .out_valid (forward_valid),
        .out_data  (forward_entry),
        .pop       (!select_own && sent)
    );

    // Forward until the upstream frame ends, then send the own frame
    assign select_own = !upstream || !forwarding;
    assign send_valid = select_own ? own_valid : forward_valid;
    assign send_entry = select_own ? {own_last, own_data} : {1'b0, forward_entry[31:0]};
    assign sent       = send_valid && send_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            forwarding <= 1'b1;
        end else if (sent) begin
            if (!select_own && forward_entry[32]) begin
                forwarding <= 1'b0;
            end else if (select_own && own_last) begin
                forwarding <= 1'b1;
            end
        end
    end

    xpart_skid #(
        .WIDTH (33)
    ) u_output (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (send_valid),
        .in_ready  (send_ready),
        .in_data   (send_entry),
        .out_valid (rdo_valid),
        .out_ready (rdo_ready),
        .out_data  ({rdo_last, rdo_data})
    );

endmodule
