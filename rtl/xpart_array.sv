// Correlator array, four rows by two or four columns

module xpart_array #(
    parameter int ARRAY_COLUMNS = 2,
    localparam int ARRAY_CELLS  = 4 * ARRAY_COLUMNS
) (
    input  logic                               clk,
    input  logic                               rst_n,
    input  logic                               feed_valid,
    input  logic                               feed_last,
    input  logic [3:0][7:0]                    feed_row,
    input  logic [ARRAY_COLUMNS-1:0][7:0]      feed_col,
    output logic [ARRAY_CELLS-1:0][29:0]       result,
    output logic                               done
);

    logic [7:0] row_skew_data  [4][3];
    logic       row_skew_valid [4][3];
    logic       row_skew_last  [4][3];
    logic [7:0] col_skew_data  [ARRAY_COLUMNS][3];

    logic [7:0] row_entry_data  [4];
    logic       row_entry_valid [4];
    logic       row_entry_last  [4];
    logic [7:0] col_entry_data  [ARRAY_COLUMNS];

    logic [7:0] row_data  [4][ARRAY_COLUMNS];
    logic       row_valid [4][ARRAY_COLUMNS];
    logic       row_last  [4][ARRAY_COLUMNS];
    logic [7:0] col_data  [4][ARRAY_COLUMNS];
    logic       strobe    [ARRAY_CELLS];

    // Skew row and column k by k cycles
    always_ff @(posedge clk) begin
        for (int k = 1; k < 4; k++) begin
            row_skew_data[k][0] <= feed_row[k];
            for (int d = 1; d < k; d++) begin
                row_skew_data[k][d] <= row_skew_data[k][d-1];
            end
        end
        for (int k = 1; k < ARRAY_COLUMNS; k++) begin
            col_skew_data[k][0] <= feed_col[k];
            for (int d = 1; d < k; d++) begin
                col_skew_data[k][d] <= col_skew_data[k][d-1];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 1; k < 4; k++) begin
                for (int d = 0; d < k; d++) begin
                    row_skew_valid[k][d] <= 1'b0;
                    row_skew_last[k][d]  <= 1'b0;
                end
            end
        end else begin
            for (int k = 1; k < 4; k++) begin
                row_skew_valid[k][0] <= feed_valid;
                row_skew_last[k][0]  <= feed_valid && feed_last;
                for (int d = 1; d < k; d++) begin
                    row_skew_valid[k][d] <= row_skew_valid[k][d-1];
                    row_skew_last[k][d]  <= row_skew_last[k][d-1];
                end
            end
        end
    end

    always_comb begin
        row_entry_data[0]  = feed_row[0];
        row_entry_valid[0] = feed_valid;
        row_entry_last[0]  = feed_valid && feed_last;
        for (int k = 1; k < 4; k++) begin
            row_entry_data[k]  = row_skew_data[k][k-1];
            row_entry_valid[k] = row_skew_valid[k][k-1];
            row_entry_last[k]  = row_skew_last[k][k-1];
        end
        col_entry_data[0] = feed_col[0];
        for (int k = 1; k < ARRAY_COLUMNS; k++) begin
            col_entry_data[k] = col_skew_data[k][k-1];
        end
    end

    // Rows flow east, columns flow south
    for (genvar r = 0; r < 4; r++) begin : g_row
        for (genvar c = 0; c < ARRAY_COLUMNS; c++) begin : g_col
            logic [7:0] row_in;
            logic       row_valid_in;
            logic       row_last_in;
            logic [7:0] col_in;

            if (c == 0) begin : g_west
                assign row_in       = row_entry_data[r];
                assign row_valid_in = row_entry_valid[r];
                assign row_last_in  = row_entry_last[r];
            end else begin : g_east
                assign row_in       = row_data[r][c-1];
                assign row_valid_in = row_valid[r][c-1];
                assign row_last_in  = row_last[r][c-1];
            end

            if (r == 0) begin : g_north
                assign col_in = col_entry_data[c];
            end else begin : g_south
                assign col_in = col_data[r-1][c];
            end

            xpart_mac_cell u_cell (
                .clk           (clk),
                .rst_n         (rst_n),
                .row_in        (row_in),
                .row_valid_in  (row_valid_in),
                .row_last_in   (row_last_in),
                .col_in        (col_in),
                .row_out       (row_data[r][c]),
                .row_valid_out (row_valid[r][c]),
                .row_last_out  (row_last[r][c]),
                .col_out       (col_data[r][c]),
                .result        (result[ARRAY_COLUMNS*r+c]),
                .result_strobe (strobe[ARRAY_COLUMNS*r+c])
            );
        end
    end

    // The south-east cell finishes last
    assign done = strobe[ARRAY_CELLS-1];

endmodule
