// Input FIFO with registered ready

module xpart_in_fifo #(
    parameter int WIDTH = 68,
    parameter int DEPTH = 4
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             accept,
    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,
    output logic             out_valid,
    output logic [WIDTH-1:0] out_data,
    input  logic             pop
);

    localparam int PTR = $clog2(DEPTH);

    logic [WIDTH-1:0] entry [DEPTH];
    logic [PTR-1:0]   write_ptr;
    logic [PTR-1:0]   read_ptr;
    logic [PTR:0]     count;
    logic [PTR:0]     count_next;
    logic             push;

    assign push       = in_valid && in_ready;
    assign count_next = count + (PTR+1)'(push) - (PTR+1)'(pop);
    assign out_valid  = (count != '0);
    assign out_data   = entry[read_ptr];

    // Raise ready only while an entry is free
    // Ready is registered, so it must already count the word taken this cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count     <= '0;
            write_ptr <= '0;
            read_ptr  <= '0;
            in_ready  <= 1'b0;
        end else begin
            count    <= count_next;
            in_ready <= accept && (count_next < (PTR+1)'(DEPTH));
            if (push) begin
                write_ptr <= write_ptr + 1'b1;
            end
            if (pop) begin
                read_ptr <= read_ptr + 1'b1;
            end
        end
    end

    // Store
    always_ff @(posedge clk) begin
        if (push) begin
            entry[write_ptr] <= in_data;
        end
    end

    assert property (@(posedge clk) !rst_n || !pop || out_valid);

endmodule
