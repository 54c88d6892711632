// Correlator partition

module xpart #(
    parameter int ARRAY_COLUMNS = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [1:0]  part_id,

    input  logic        smp_valid,
    output logic        smp_ready,
    input  logic [63:0] smp_data,
    input  logic [1:0]  smp_chan,
    input  logic        smp_half,
    input  logic        smp_first,

    input  logic        ph_valid,
    input  logic [3:0]  ph_addr,
    input  logic [31:0] ph_data,
    input  logic        ph_apply,

    input  logic        cfg_enable,
    input  logic [15:0] cfg_intlen,
    output logic        sts_set,
    output logic        sts_idle,

    input  logic        rdi_valid,
    output logic        rdi_ready,
    input  logic [31:0] rdi_data,
    input  logic        rdi_last,
    output logic        rdo_valid,
    input  logic        rdo_ready,
    output logic [31:0] rdo_data,
    output logic        rdo_last,

    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

    localparam int ARRAY_CELLS = 4 * ARRAY_COLUMNS;

    // Check the array size
    if (ARRAY_COLUMNS != 2 && ARRAY_COLUMNS != 4) begin : g_bad_columns
        $error("ARRAY_COLUMNS must be 2 or 4");
    end

    // Scan chains are stitched after placement
    assign scan_out = 4'd0;

    // Configuration and strap
    logic [1:0]  part_id_q;
    logic [3:0]  channel_base_q;
    logic        enable_q;
    logic [15:0] intlen_q;
    logic [15:0] final_count_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            part_id_q      <= 2'd0;
            channel_base_q <= 4'd0;
            enable_q       <= 1'b0;
            intlen_q       <= 16'd3;
            final_count_q  <= 16'd2;
        end else begin
            part_id_q      <= part_id;
            channel_base_q <= {1'b0, part_id_q, 1'b0} + {2'd0, part_id_q};
            enable_q       <= cfg_enable;
            intlen_q       <= cfg_intlen;
            final_count_q  <= (intlen_q < 16'd3) ? 16'd2 : intlen_q - 16'd1;
        end
    end

    // Clock gates
    // The gates open in shift and follow their enables in capture, so that a
    // scan pattern sees each gate's enable.
    logic test_en;
    logic write_clk;
    logic array_clk;
    logic accum_clk;
    logic write_enable;
    logic array_enable;
    logic accum_enable;

    assign test_en = test_mode && scan_en;

    xpart_clock_gate u_cg_write (
        .clk       (clk),
        .enable    (write_enable),
        .test_en   (test_en),
        .gated_clk (write_clk)
    );

    xpart_clock_gate u_cg_array (
        .clk       (clk),
        .enable    (array_enable),
        .test_en   (test_en),
        .gated_clk (array_clk)
    );

    xpart_clock_gate u_cg_accum (
        .clk       (clk),
        .enable    (accum_enable),
        .test_en   (test_en),
        .gated_clk (accum_clk)
    );

    // Input FIFO
    logic        head_valid;
    logic [67:0] head_entry;
    logic        pop;

    xpart_in_fifo #(
        .WIDTH (68),
        .DEPTH (4)
    ) u_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .accept    (1'b1),
        .in_valid  (smp_valid),
        .in_ready  (smp_ready),
        .in_data   ({smp_first, smp_half, smp_chan, smp_data}),
        .out_valid (head_valid),
        .out_data  (head_entry),
        .pop       (pop)
    );

    // Write side
    logic             group_valid;
    logic             group_marked;
    logic [1:0]       group_index;
    logic [3:0]       group_channel;
    logic [31:0]      group_samples;
    logic [3:0][15:0] slope;
    logic [3:0][15:0] offset;
    logic             set_in_use;
    logic             set_load_pending;
    logic [3:0][9:0]  phase;
    logic [31:0]      ramp_samples;
    logic [31:0]      rotated;
    logic             take;
    logic             ready_block;
    logic             write_bank;
    logic             write_valid;
    logic [8:0]       write_addr;
    logic             write_upper;
    logic             write_pipe_busy;
    logic             writer_idle;

    xpart_writer u_writer (
        .clk           (clk),
        .rst_n         (rst_n),
        .channel_base  (channel_base_q),
        .head_valid    (head_valid),
        .head_data     (head_entry[63:0]),
        .head_chan     (head_entry[65:64]),
        .head_half     (head_entry[66]),
        .head_first    (head_entry[67]),
        .pop           (pop),
        .group_valid   (group_valid),
        .group_marked  (group_marked),
        .group_index   (group_index),
        .group_channel (group_channel),
        .group_samples (group_samples),
        .take          (take),
        .ready_block   (ready_block),
        .bank          (write_bank),
        .write_valid   (write_valid),
        .write_addr    (write_addr),
        .write_upper   (write_upper),
        .pipe_busy     (write_pipe_busy),
        .idle          (writer_idle)
    );

    xpart_phase_sets u_sets (
        .clk          (clk),
        .store_clk    (write_clk),
        .rst_n        (rst_n),
        .load_valid   (ph_valid),
        .load_addr    (ph_addr),
        .load_data    (ph_data),
        .apply        (ph_apply),
        .group_valid  (group_valid),
        .group_marked (group_marked),
        .group_index  (group_index),
        .slope        (slope),
        .offset       (offset),
        .in_use       (set_in_use),
        .load_pending (set_load_pending)
    );

    xpart_ramp u_ramp (
        .clk         (write_clk),
        .slope       (slope),
        .offset      (offset),
        .channel     (group_channel),
        .samples_in  (group_samples),
        .phase       (phase),
        .samples_out (ramp_samples)
    );

    for (genvar i = 0; i < 4; i++) begin : g_rotator
        xpart_rotator u_rotator (
            .clk     (write_clk),
            .sample  (ramp_samples[8*i +: 8]),
            .phase   (phase[i]),
            .rotated (rotated[8*i +: 8])
        );
    end

    // Run the write side while groups or a set load are in flight
    assign write_enable = write_pipe_busy || set_load_pending;

    // Read side
    logic                          read_valid;
    logic [8:0]                    read_addr;
    logic                          read_bank;
    logic                          feed_valid;
    logic                          feed_last;
    logic [3:0][7:0]               feed_row;
    logic [ARRAY_COLUMNS-1:0][7:0] feed_col;
    logic [4:0]                    tag_pass;
    logic                          tag_half;
    logic                          tag_first;
    logic                          tag_final;
    logic                          reader_idle;
    logic                          drain_busy;
    logic [63:0]                   ct0_rdata_q;
    logic [63:0]                   ct1_rdata_q;

    xpart_reader #(
        .ARRAY_COLUMNS (ARRAY_COLUMNS)
    ) u_reader (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (enable_q),
        .final_count (final_count_q),
        .ready_block (ready_block),
        .write_bank  (write_bank),
        .drain_busy  (drain_busy),
        .take        (take),
        .read_valid  (read_valid),
        .read_addr   (read_addr),
        .read_bank   (read_bank),
        .bank0_rdata (ct0_rdata_q),
        .bank1_rdata (ct1_rdata_q),
        .feed_valid  (feed_valid),
        .feed_last   (feed_last),
        .feed_row    (feed_row),
        .feed_col    (feed_col),
        .tag_pass    (tag_pass),
        .tag_half    (tag_half),
        .tag_first   (tag_first),
        .tag_final   (tag_final),
        .idle        (reader_idle)
    );

    // Array
    logic [ARRAY_CELLS-1:0][29:0] result;
    logic                         done;
    logic [3:0]                   array_hold;

    xpart_array #(
        .ARRAY_COLUMNS (ARRAY_COLUMNS)
    ) u_array (
        .clk        (array_clk),
        .rst_n      (rst_n),
        .feed_valid (feed_valid),
        .feed_last  (feed_last),
        .feed_row   (feed_row),
        .feed_col   (feed_col),
        .result     (result),
        .done       (done)
    );

    // Keep the array clock running until the last sample has left every cell
    // The deepest path, feed to the result of cell (3,3) in the four-column
    // array, takes 9 cycles. The same hold covers the two-column array.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            array_hold <= 4'd0;
        end else if (feed_valid) begin
            array_hold <= 4'd15;
        end else if (array_hold != 4'd0) begin
            array_hold <= array_hold - 4'd1;
        end
    end

    assign array_enable = feed_valid || (array_hold != 4'd0);

    assert property (@(posedge clk) !rst_n || array_enable || !done);

    // Accumulator
    logic        accum_valid;
    logic        accum_write;
    logic [8:0]  accum_addr;
    logic [63:0] accum_wdata;
    logic        integrate_bank;
    logic        drain_done;
    logic        accum_active;
    logic [63:0] acc0_rdata_q;
    logic [63:0] acc1_rdata_q;

    xpart_accumulator #(
        .ARRAY_COLUMNS (ARRAY_COLUMNS)
    ) u_accum (
        .clk            (clk),
        .gated_clk      (accum_clk),
        .rst_n          (rst_n),
        .done           (done),
        .result         (result),
        .tag_pass       (tag_pass),
        .tag_half       (tag_half),
        .tag_first      (tag_first),
        .tag_final      (tag_final),
        .bank0_rdata    (acc0_rdata_q),
        .bank1_rdata    (acc1_rdata_q),
        .request_valid  (accum_valid),
        .request_write  (accum_write),
        .request_addr   (accum_addr),
        .request_wdata  (accum_wdata),
        .integrate_bank (integrate_bank),
        .drain_busy     (drain_busy),
        .drain_done     (drain_done),
        .active         (accum_active)
    );

    assign accum_enable = done || accum_active;

    // Readout
    logic       drain_valid;
    logic [8:0] drain_addr;

    xpart_readout u_readout (
        .clk         (clk),
        .rst_n       (rst_n),
        .upstream    (part_id_q != 2'd0),
        .drain_busy  (drain_busy),
        .drain_bank  (!integrate_bank),
        .drain_done  (drain_done),
        .read_valid  (drain_valid),
        .read_addr   (drain_addr),
        .bank0_rdata (acc0_rdata_q),
        .bank1_rdata (acc1_rdata_q),
        .rdi_valid   (rdi_valid),
        .rdi_ready   (rdi_ready),
        .rdi_data    (rdi_data),
        .rdi_last    (rdi_last),
        .rdo_valid   (rdo_valid),
        .rdo_ready   (rdo_ready),
        .rdo_data    (rdo_data),
        .rdo_last    (rdo_last)
    );

    // Status
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sts_set  <= 1'b0;
            sts_idle <= 1'b0;
        end else begin
            sts_set  <= set_in_use;
            sts_idle <= !head_valid && writer_idle && reader_idle && !feed_valid
                        && (array_hold == 4'd0) && !done && !accum_active;
        end
    end

    // Corner-turn bank ports
    // The writer and the reader never address the same bank, so the
    // writer simply takes precedence in the select.
    logic        ct_enable_q [2];
    logic        ct_write_q  [2];
    logic [8:0]  ct_addr_q   [2];
    logic [63:0] ct_wdata_q  [2];
    logic [63:0] ct_mask_q   [2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 2; k++) begin
                ct_enable_q[k] <= 1'b0;
                ct_write_q[k]  <= 1'b0;
            end
        end else begin
            for (int k = 0; k < 2; k++) begin
                ct_enable_q[k] <= (write_valid && (write_bank == 1'(k)))
                                  || (read_valid && (read_bank == 1'(k)));
                ct_write_q[k]  <= write_valid && (write_bank == 1'(k));
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 2; k++) begin
            if (write_valid && (write_bank == 1'(k))) begin
                ct_addr_q[k]  <= write_addr;
                ct_wdata_q[k] <= {rotated, rotated};
                ct_mask_q[k]  <= write_upper ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
            end else if (read_valid && (read_bank == 1'(k))) begin
                ct_addr_q[k] <= read_addr;
            end
        end
    end

    logic [63:0] ct0_rdata;
    logic [63:0] ct1_rdata;

    xpart_sram u_ct_bank0 (
        .clk    (clk),
        .enable (ct_enable_q[0]),
        .write  (ct_write_q[0]),
        .addr   (ct_addr_q[0]),
        .wdata  (ct_wdata_q[0]),
        .wmask  (ct_mask_q[0]),
        .rdata  (ct0_rdata)
    );

    xpart_sram u_ct_bank1 (
        .clk    (clk),
        .enable (ct_enable_q[1]),
        .write  (ct_write_q[1]),
        .addr   (ct_addr_q[1]),
        .wdata  (ct_wdata_q[1]),
        .wmask  (ct_mask_q[1]),
        .rdata  (ct1_rdata)
    );

    // Capture read data at the macro pins
    always_ff @(posedge clk) begin
        ct0_rdata_q <= ct0_rdata;
        ct1_rdata_q <= ct1_rdata;
    end

    // Accumulator bank ports
    // The integrating bank serves the accumulator and the other bank the readout.
    logic        acc_enable_q [2];
    logic        acc_write_q  [2];
    logic [8:0]  acc_addr_q   [2];
    logic [63:0] acc_wdata_q  [2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 2; k++) begin
                acc_enable_q[k] <= 1'b0;
                acc_write_q[k]  <= 1'b0;
            end
        end else begin
            for (int k = 0; k < 2; k++) begin
                if (integrate_bank == 1'(k)) begin
                    acc_enable_q[k] <= accum_valid;
                    acc_write_q[k]  <= accum_write;
                end else begin
                    acc_enable_q[k] <= drain_valid;
                    acc_write_q[k]  <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 2; k++) begin
            if (integrate_bank == 1'(k)) begin
                if (accum_valid) begin
                    acc_addr_q[k] <= accum_addr;
                end
                if (accum_write) begin
                    acc_wdata_q[k] <= accum_wdata;
                end
            end else if (drain_valid) begin
                acc_addr_q[k] <= drain_addr;
            end
        end
    end

    logic [63:0] acc0_rdata;
    logic [63:0] acc1_rdata;

    xpart_sram u_acc_bank0 (
        .clk    (clk),
        .enable (acc_enable_q[0]),
        .write  (acc_write_q[0]),
        .addr   (acc_addr_q[0]),
        .wdata  (acc_wdata_q[0]),
        .wmask  ({64{1'b1}}),
        .rdata  (acc0_rdata)
    );

    xpart_sram u_acc_bank1 (
        .clk    (clk),
        .enable (acc_enable_q[1]),
        .write  (acc_write_q[1]),
        .addr   (acc_addr_q[1]),
        .wdata  (acc_wdata_q[1]),
        .wmask  ({64{1'b1}}),
        .rdata  (acc1_rdata)
    );

    always_ff @(posedge clk) begin
        acc0_rdata_q <= acc0_rdata;
        acc1_rdata_q <= acc1_rdata;
    end

endmodule
