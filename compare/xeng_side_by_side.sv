// Side-by-side top for RTL equality runs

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

    timeunit 1ns;
    timeprecision 1ps;

    // Outputs of both copies
    logic        ref_in_ready,  lp_in_ready;
    logic        ref_vis_valid, lp_vis_valid;
    logic [31:0] ref_vis_data,  lp_vis_data;
    logic        ref_vis_last,  lp_vis_last;
    logic        ref_hreadyout, lp_hreadyout;
    logic        ref_hresp,     lp_hresp;
    logic [31:0] ref_hrdata,    lp_hrdata;
    logic [19:0] ref_scan_out,  lp_scan_out;

    ref_xeng u_ref (
        .clk        (clk),
        .rst_n      (rst_n),
        .in_valid   (in_valid),
        .in_ready   (ref_in_ready),
        .in_data    (in_data),
        .blk_strobe (blk_strobe),
        .vis_valid  (ref_vis_valid),
        .vis_ready  (vis_ready),
        .vis_data   (ref_vis_data),
        .vis_last   (ref_vis_last),
        .hclk       (hclk),
        .hresetn    (hresetn),
        .hsel       (hsel),
        .haddr      (haddr),
        .htrans     (htrans),
        .hwrite     (hwrite),
        .hsize      (hsize),
        .hburst     (hburst),
        .hprot      (hprot),
        .hmastlock  (hmastlock),
        .hready     (hready),
        .hwdata     (hwdata),
        .hreadyout  (ref_hreadyout),
        .hresp      (ref_hresp),
        .hrdata     (ref_hrdata),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (ref_scan_out)
    );

    lp_xeng u_lp (
        .clk        (clk),
        .rst_n      (rst_n),
        .in_valid   (in_valid),
        .in_ready   (lp_in_ready),
        .in_data    (in_data),
        .blk_strobe (blk_strobe),
        .vis_valid  (lp_vis_valid),
        .vis_ready  (vis_ready),
        .vis_data   (lp_vis_data),
        .vis_last   (lp_vis_last),
        .hclk       (hclk),
        .hresetn    (hresetn),
        .hsel       (hsel),
        .haddr      (haddr),
        .htrans     (htrans),
        .hwrite     (hwrite),
        .hsize      (hsize),
        .hburst     (hburst),
        .hprot      (hprot),
        .hmastlock  (hmastlock),
        .hready     (hready),
        .hwdata     (hwdata),
        .hreadyout  (lp_hreadyout),
        .hresp      (lp_hresp),
        .hrdata     (lp_hrdata),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (lp_scan_out)
    );

    // Drive the ports from the low-power copy
    assign in_ready  = lp_in_ready;
    assign vis_valid = lp_vis_valid;
    assign vis_data  = lp_vis_data;
    assign vis_last  = lp_vis_last;
    assign hreadyout = lp_hreadyout;
    assign hresp     = lp_hresp;
    assign hrdata    = lp_hrdata;
    assign scan_out  = lp_scan_out;

    // Mismatch count and report
    int unsigned print_limit;
    int unsigned mismatches;
    longint      clk_cycles;
    longint      hclk_cycles;
    string       first_port;
    realtime     first_time;

    initial begin
        if (!$value$plusargs("compare_print_limit=%d", print_limit)) print_limit = 20;
        mismatches = 0;
        clk_cycles = 0;
        hclk_cycles = 0;
    end

    function automatic void mismatch(string port, string ref_value, string lp_value);
        if (mismatches == 0) begin
            first_port = port;
            first_time = $realtime;
        end
        mismatches++;
        if (mismatches <= print_limit)
            $error("%0.3f ns side by side: %s differs, release 1.2 %s, low-power %s", $realtime, port, ref_value,
                   lp_value);
        else if (mismatches == print_limit + 1)
            $display("%0.3f ns side by side: more than %0d mismatches, the rest are only counted", $realtime,
                     print_limit);
    endfunction

    // Compare the clk ports at each rising edge
    // The payload counts only on beats, where vis_valid of release 1.2 is not known low. Outside
    // them the low-power readout holds its last word while release 1.2 loads the queue head.
    always @(posedge clk) begin
        clk_cycles++;
        if (ref_in_ready !== lp_in_ready)
            mismatch("in_ready", $sformatf("%b", ref_in_ready), $sformatf("%b", lp_in_ready));
        if (ref_vis_valid !== lp_vis_valid)
            mismatch("vis_valid", $sformatf("%b", ref_vis_valid), $sformatf("%b", lp_vis_valid));
        if (ref_vis_valid !== 1'b0) begin
            if (ref_vis_data !== lp_vis_data)
                mismatch("vis_data", $sformatf("%h", ref_vis_data), $sformatf("%h", lp_vis_data));
            if (ref_vis_last !== lp_vis_last)
                mismatch("vis_last", $sformatf("%b", ref_vis_last), $sformatf("%b", lp_vis_last));
        end
        if (ref_scan_out !== lp_scan_out)
            mismatch("scan_out", $sformatf("%h", ref_scan_out), $sformatf("%h", lp_scan_out));
    end

    // Compare the AHB outputs at each rising edge of hclk
    always @(posedge hclk) begin
        hclk_cycles++;
        if (ref_hreadyout !== lp_hreadyout)
            mismatch("hreadyout", $sformatf("%b", ref_hreadyout), $sformatf("%b", lp_hreadyout));
        if (ref_hresp !== lp_hresp)
            mismatch("hresp", $sformatf("%b", ref_hresp), $sformatf("%b", lp_hresp));
        if (ref_hrdata !== lp_hrdata)
            mismatch("hrdata", $sformatf("%h", ref_hrdata), $sformatf("%h", lp_hrdata));
    end

    // Summary line, also when the bench stops early
    // A run that compared no edge of either clock fails, since it checked nothing.
    final begin
        if (mismatches == 0 && clk_cycles > 0 && hclk_cycles > 0) begin
            $display("SIDE BY SIDE PASS: %0d clk and %0d hclk edges compared, 0 mismatches", clk_cycles,
                     hclk_cycles);
        end else begin
            $display("SIDE BY SIDE FAIL: %0d clk and %0d hclk edges compared, %0d mismatches%s", clk_cycles,
                     hclk_cycles, mismatches,
                     mismatches > 0 ? $sformatf(", the first at %0.3f ns on %s", first_time, first_port) : "");
            $error("side by side: the two RTL versions differ or were not compared");
        end
    end

endmodule
