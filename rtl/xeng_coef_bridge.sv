// Coefficient access handshake, hclk side

module xeng_coef_bridge (
    input  logic        hclk,
    input  logic        hresetn,

    // Access from the slave
    input  logic        start,
    input  logic [5:0]  word,
    input  logic        upper,
    input  logic        write,
    input  logic [31:0] wdata,
    output logic        idle,
    output logic        done,
    output logic [31:0] rdata,

    // Handshake to the clk side
    output logic        req,
    output logic [5:0]  held_word,
    output logic        held_upper,
    output logic        held_write,
    output logic [31:0] held_wdata,
    input  logic        ack,
    input  logic [31:0] ack_rdata
);

    // Synchronize the acknowledge
    // The synchronizer resets to 1, so after hresetn no request starts
    // before the clk side has been seen to drop ack from an earlier one.
    logic ack_seen;

    xeng_sync #(.RESET_VALUE(1'b1)) u_ack_sync (
        .clk      (hclk),
        .rst_n    (hresetn),
        .async_in (ack),
        .sync_out (ack_seen)
    );

    assign idle = !req && !ack_seen;
    assign done = req && ack_seen;

    // Raise and drop the request
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            req <= 1'b0;
        end else if (start) begin
            req <= 1'b1;
        end else if (done) begin
            req <= 1'b0;
        end
    end

    // Hold the access
    // These registers have no reset, so a request that the clk side takes in
    // just as hresetn asserts still finds its own address and data.
    always_ff @(posedge hclk) begin
        if (start) begin
            held_word  <= word;
            held_upper <= upper;
            held_write <= write;
            held_wdata <= wdata;
        end
    end

    // Take the read data
    always_ff @(posedge hclk) begin
        if (done) begin
            rdata <= ack_rdata;
        end
    end

    assert property (@(posedge hclk) !hresetn || !start || idle);

endmodule
