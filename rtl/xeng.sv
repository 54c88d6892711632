// Nottoway-XENG top level

module xeng (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        in_valid,
    output logic        in_ready,
    input  logic [63:0] in_data,
    input  logic        blk_strobe,

    output logic        vis_valid,
    input  logic        vis_ready,
    output logic [31:0] vis_data,
    output logic        vis_last,

    input  logic        hclk,
    input  logic        hresetn,
    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [2:0]  hburst,
    input  logic [3:0]  hprot,
    input  logic        hmastlock,
    input  logic        hready,
    input  logic [31:0] hwdata,
    output logic        hreadyout,
    output logic        hresp,
    output logic [31:0] hrdata,

    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [19:0] scan_in,
    output logic [19:0] scan_out
);

    // Clock gate test enable
    // The gates open in shift and follow their enables in capture, so that a
    // scan pattern sees each gate's enable.
    logic test_en;

    assign test_en = test_mode && scan_en;

    // Synchronize the main reset
    logic rst_sync_n;

    xeng_reset_sync u_reset_sync (
        .clk         (clk),
        .rst_async_n (rst_n),
        .test_mode   (test_mode),
        .rst_sync_n  (rst_sync_n)
    );

    // AHB-Lite slave
    logic        ctrl_enable;
    logic        ctrl_eval_en;
    logic        ctrl_pause;
    logic [15:0] intlen;
    logic [15:0] epoch;
    logic [15:0] skychan;
    logic [4:0]  status;
    logic        coef_start;
    logic [5:0]  coef_word;
    logic        coef_upper;
    logic        coef_write;
    logic [31:0] coef_wdata;
    logic        coef_idle;
    logic        coef_done;
    logic [31:0] coef_rdata;

    xeng_ahb u_ahb (
        .hclk         (hclk),
        .hresetn      (hresetn),
        .hsel         (hsel),
        .haddr        (haddr),
        .htrans       (htrans),
        .hwrite       (hwrite),
        .hsize        (hsize),
        .hready       (hready),
        .hwdata       (hwdata),
        .hreadyout    (hreadyout),
        .hresp        (hresp),
        .hrdata       (hrdata),
        .ctrl_enable  (ctrl_enable),
        .ctrl_eval_en (ctrl_eval_en),
        .ctrl_pause   (ctrl_pause),
        .intlen       (intlen),
        .epoch        (epoch),
        .skychan      (skychan),
        .status_clk   (status),
        .coef_start   (coef_start),
        .coef_word    (coef_word),
        .coef_upper   (coef_upper),
        .coef_write   (coef_write),
        .coef_wdata   (coef_wdata),
        .coef_idle    (coef_idle),
        .coef_done    (coef_done),
        .coef_rdata   (coef_rdata)
    );

    // Coefficient handshake
    logic        coef_req;
    logic [5:0]  held_word;
    logic        held_upper;
    logic        held_write;
    logic [31:0] held_wdata;
    logic        coef_ack;
    logic [31:0] ack_rdata;

    xeng_coef_bridge u_coef_bridge (
        .hclk       (hclk),
        .hresetn    (hresetn),
        .start      (coef_start),
        .word       (coef_word),
        .upper      (coef_upper),
        .write      (coef_write),
        .wdata      (coef_wdata),
        .idle       (coef_idle),
        .done       (coef_done),
        .rdata      (coef_rdata),
        .req        (coef_req),
        .held_word  (held_word),
        .held_upper (held_upper),
        .held_write (held_write),
        .held_wdata (held_wdata),
        .ack        (coef_ack),
        .ack_rdata  (ack_rdata)
    );

    // Coefficient SRAM
    logic        eval_read;
    logic [5:0]  eval_word;
    logic [63:0] coef_data;

    xeng_coef_port u_coef_port (
        .clk        (clk),
        .rst_n      (rst_sync_n),
        .req        (coef_req),
        .held_word  (held_word),
        .held_upper (held_upper),
        .held_write (held_write),
        .held_wdata (held_wdata),
        .ack        (coef_ack),
        .ack_rdata  (ack_rdata),
        .eval_read  (eval_read),
        .eval_word  (eval_word),
        .read_data  (coef_data)
    );

    // Control
    logic        run;
    logic        block_release;
    logic        first_taken;
    logic        router_quiet;
    logic        eval_start;
    logic [15:0] eval_block;
    logic [15:0] eval_skychan;
    logic        eval_busy;
    logic        eval_done;
    logic        ph_valid;
    logic [3:0]  ph_addr;
    logic [31:0] ph_data;
    logic        ph_apply;
    logic        cfg_enable;
    logic [15:0] cfg_intlen;
    logic [3:0]  sts_set;
    logic [3:0]  sts_idle;

    xeng_control u_control (
        .clk           (clk),
        .rst_n         (rst_sync_n),
        .ctrl_enable   (ctrl_enable),
        .ctrl_eval_en  (ctrl_eval_en),
        .ctrl_pause    (ctrl_pause),
        .intlen        (intlen),
        .epoch         (epoch),
        .skychan       (skychan),
        .status        (status),
        .blk_strobe    (blk_strobe),
        .run           (run),
        .block_release (block_release),
        .first_taken   (first_taken),
        .router_quiet  (router_quiet),
        .eval_start    (eval_start),
        .eval_block    (eval_block),
        .eval_skychan  (eval_skychan),
        .eval_busy     (eval_busy),
        .eval_done     (eval_done),
        .ph_valid      (ph_valid),
        .ph_apply      (ph_apply),
        .cfg_enable    (cfg_enable),
        .cfg_intlen    (cfg_intlen),
        .sts_set       (sts_set),
        .sts_idle      (sts_idle)
    );

    // Delay evaluator
    xeng_evaluator u_evaluator (
        .clk       (clk),
        .rst_n     (rst_sync_n),
        .test_en   (test_en),
        .start     (eval_start),
        .block     (eval_block),
        .skychan   (eval_skychan),
        .busy      (eval_busy),
        .done      (eval_done),
        .read      (eval_read),
        .read_word (eval_word),
        .read_data (coef_data),
        .ph_valid  (ph_valid),
        .ph_addr   (ph_addr),
        .ph_data   (ph_data)
    );

    // Router
    logic [3:0]  smp_valid;
    logic [3:0]  smp_ready;
    logic [63:0] smp_data;
    logic [1:0]  smp_chan;
    logic        smp_half;
    logic        smp_first;

    xeng_router u_router (
        .clk           (clk),
        .rst_n         (rst_sync_n),
        .in_valid      (in_valid),
        .in_ready      (in_ready),
        .in_data       (in_data),
        .run           (run),
        .block_release (block_release),
        .first_taken   (first_taken),
        .quiet         (router_quiet),
        .smp_valid     (smp_valid),
        .smp_ready     (smp_ready),
        .smp_data      (smp_data),
        .smp_chan      (smp_chan),
        .smp_half      (smp_half),
        .smp_first     (smp_first)
    );

    // Partitions and readout chain
    logic        chain_valid [5];
    logic        chain_ready [5];
    logic [31:0] chain_data  [5];
    logic        chain_last  [5];

    // Tie off the head of the chain
    assign chain_valid[0] = 1'b0;
    assign chain_data[0]  = 32'd0;
    assign chain_last[0]  = 1'b0;

    xpart u_part0 (
        .clk        (clk),
        .rst_n      (rst_sync_n),
        .part_id    (2'd0),
        .smp_valid  (smp_valid[0]),
        .smp_ready  (smp_ready[0]),
        .smp_data   (smp_data),
        .smp_chan   (smp_chan),
        .smp_half   (smp_half),
        .smp_first  (smp_first),
        .ph_valid   (ph_valid),
        .ph_addr    (ph_addr),
        .ph_data    (ph_data),
        .ph_apply   (ph_apply),
        .cfg_enable (cfg_enable),
        .cfg_intlen (cfg_intlen),
        .sts_set    (sts_set[0]),
        .sts_idle   (sts_idle[0]),
        .rdi_valid  (chain_valid[0]),
        .rdi_ready  (chain_ready[0]),
        .rdi_data   (chain_data[0]),
        .rdi_last   (chain_last[0]),
        .rdo_valid  (chain_valid[1]),
        .rdo_ready  (chain_ready[1]),
        .rdo_data   (chain_data[1]),
        .rdo_last   (chain_last[1]),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in[3:0]),
        .scan_out   (scan_out[3:0])
    );

    xpart u_part1 (
        .clk        (clk),
        .rst_n      (rst_sync_n),
        .part_id    (2'd1),
        .smp_valid  (smp_valid[1]),
        .smp_ready  (smp_ready[1]),
        .smp_data   (smp_data),
        .smp_chan   (smp_chan),
        .smp_half   (smp_half),
        .smp_first  (smp_first),
        .ph_valid   (ph_valid),
        .ph_addr    (ph_addr),
        .ph_data    (ph_data),
        .ph_apply   (ph_apply),
        .cfg_enable (cfg_enable),
        .cfg_intlen (cfg_intlen),
        .sts_set    (sts_set[1]),
        .sts_idle   (sts_idle[1]),
        .rdi_valid  (chain_valid[1]),
        .rdi_ready  (chain_ready[1]),
        .rdi_data   (chain_data[1]),
        .rdi_last   (chain_last[1]),
        .rdo_valid  (chain_valid[2]),
        .rdo_ready  (chain_ready[2]),
        .rdo_data   (chain_data[2]),
        .rdo_last   (chain_last[2]),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in[7:4]),
        .scan_out   (scan_out[7:4])
    );

    xpart u_part2 (
        .clk        (clk),
        .rst_n      (rst_sync_n),
        .part_id    (2'd2),
        .smp_valid  (smp_valid[2]),
        .smp_ready  (smp_ready[2]),
        .smp_data   (smp_data),
        .smp_chan   (smp_chan),
        .smp_half   (smp_half),
        .smp_first  (smp_first),
        .ph_valid   (ph_valid),
        .ph_addr    (ph_addr),
        .ph_data    (ph_data),
        .ph_apply   (ph_apply),
        .cfg_enable (cfg_enable),
        .cfg_intlen (cfg_intlen),
        .sts_set    (sts_set[2]),
        .sts_idle   (sts_idle[2]),
        .rdi_valid  (chain_valid[2]),
        .rdi_ready  (chain_ready[2]),
        .rdi_data   (chain_data[2]),
        .rdi_last   (chain_last[2]),
        .rdo_valid  (chain_valid[3]),
        .rdo_ready  (chain_ready[3]),
        .rdo_data   (chain_data[3]),
        .rdo_last   (chain_last[3]),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in[11:8]),
        .scan_out   (scan_out[11:8])
    );

    xpart u_part3 (
        .clk        (clk),
        .rst_n      (rst_sync_n),
        .part_id    (2'd3),
        .smp_valid  (smp_valid[3]),
        .smp_ready  (smp_ready[3]),
        .smp_data   (smp_data),
        .smp_chan   (smp_chan),
        .smp_half   (smp_half),
        .smp_first  (smp_first),
        .ph_valid   (ph_valid),
        .ph_addr    (ph_addr),
        .ph_data    (ph_data),
        .ph_apply   (ph_apply),
        .cfg_enable (cfg_enable),
        .cfg_intlen (cfg_intlen),
        .sts_set    (sts_set[3]),
        .sts_idle   (sts_idle[3]),
        .rdi_valid  (chain_valid[3]),
        .rdi_ready  (chain_ready[3]),
        .rdi_data   (chain_data[3]),
        .rdi_last   (chain_last[3]),
        .rdo_valid  (chain_valid[4]),
        .rdo_ready  (chain_ready[4]),
        .rdo_data   (chain_data[4]),
        .rdo_last   (chain_last[4]),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in[15:12]),
        .scan_out   (scan_out[15:12])
    );

    // Collector
    xeng_collector u_collector (
        .clk       (clk),
        .rst_n     (rst_sync_n),
        .rdo_valid (chain_valid[4]),
        .rdo_ready (chain_ready[4]),
        .rdo_data  (chain_data[4]),
        .rdo_last  (chain_last[4]),
        .vis_valid (vis_valid),
        .vis_ready (vis_ready),
        .vis_data  (vis_data),
        .vis_last  (vis_last)
    );

    // Top scan chains are stitched after placement
    assign scan_out[19:16] = 4'd0;

endmodule
