// Scan flush of the placed netlist

`timescale 1ns / 1ps

module scan_flush_tb;

    localparam int    CHAINS      = 20;
    localparam int    LONGEST     = 1170;
    localparam int    LEAD        = 64;
    localparam int    TAIL        = 128;
    localparam int    SPACING     = 8;
    localparam int    CYCLES      = LEAD + SPACING * CHAINS + LONGEST + TAIL;
    localparam real   HALF_PERIOD = 20.0;
    localparam [7:0]  MARKER      = 8'b0111_1110;

    // Chain lengths from the floorplan checks of both levels
    localparam int CHAIN_LENGTH [CHAINS] = '{
        1170, 1170, 1170, 1170, 1170, 1170, 1170, 1170,
        1170, 1170, 1170, 1170, 1170, 1170, 1170, 1170,
        353, 354, 354, 153
    };

    logic        clk = 1'b0;
    logic        hclk = 1'b0;
    logic        rst_n = 1'b1;
    logic        hresetn = 1'b1;
    logic        test_mode = 1'b1;
    logic        scan_en = 1'b1;
    logic [19:0] scan_in = '0;
    logic [19:0] scan_out;

    logic        in_ready;
    logic        vis_valid;
    logic [31:0] vis_data;
    logic        vis_last;
    logic        hreadyout;
    logic        hresp;
    logic [31:0] hrdata;

    logic [19:0] stream [CYCLES];
    logic [19:0] seen [CYCLES];
    int          errors = 0;
    int          resets = 0;

    xeng dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .in_valid   (1'b0),
        .in_ready   (in_ready),
        .in_data    (64'd0),
        .blk_strobe (1'b0),
        .vis_valid  (vis_valid),
        .vis_ready  (1'b0),
        .vis_data   (vis_data),
        .vis_last   (vis_last),
        .hclk       (hclk),
        .hresetn    (hresetn),
        .hsel       (1'b0),
        .haddr      (12'd0),
        .htrans     (2'd0),
        .hwrite     (1'b0),
        .hsize      (3'd2),
        .hburst     (3'd0),
        .hprot      (4'd0),
        .hmastlock  (1'b0),
        .hready     (1'b1),
        .hwdata     (32'd0),
        .hreadyout  (hreadyout),
        .hresp      (hresp),
        .hrdata     (hrdata),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // Both clocks in phase at the shift period
    always #(HALF_PERIOD) clk = ~clk;
    always #(HALF_PERIOD) hclk = ~hclk;

    // Watch the resets that reach the partitions
    wire [3:0] part_reset_n = {dut.u_part3.rst_n, dut.u_part2.rst_n, dut.u_part1.rst_n, dut.u_part0.rst_n};

    always @(part_reset_n) begin
        if (part_reset_n !== 4'hf && $time > 0) begin
            resets++;
            if (resets <= 5) begin
                $display("scan: ERROR partition reset at %t reads %b", $realtime, part_reset_n);
            end
        end
    end

    // Put each chain's marker at its own cycle, so that crossed chains show as wrong lengths
    function automatic int marker_start(int chain);
        return LEAD + SPACING * chain;
    endfunction

    // Find the lead and marker of one chain at its output, or return -1. Matching the
    // lead too keeps a two-state run from taking the marker out of random start contents.
    function automatic int marker_cycle(int chain);
        int first = marker_start(chain) - LEAD;
        int span = LEAD + 8;
        for (int cycle = 0; cycle + span <= CYCLES; cycle++) begin
            int matched = 0;
            while (matched < span && seen[cycle + matched][chain] === stream[first + matched][chain]) begin
                matched++;
            end
            if (matched == span) begin
                return cycle + LEAD;
            end
        end
        return -1;
    endfunction

    initial begin
        int length;
        int found;
        int mismatches;

        $timeformat(-9, 1, " ns", 0);

        // Build the streams: 0011 repeated, with one marker a chain
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            stream[cycle] = {20{(cycle % 4) >= 2}};
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int bit_index = 0; bit_index < 8; bit_index++) begin
                stream[marker_start(chain) + bit_index][chain] = MARKER[7 - bit_index];
            end
        end

        $display("scan: %0d chains, %0d shift cycles at %0.1f ns, markers from cycle %0d every %0d cycles",
                 CHAINS, CYCLES, 2.0 * HALF_PERIOD, LEAD, SPACING);

        // Shift: sample every output and drive every input on the falling edge
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge clk);
            seen[cycle] = scan_out;
            scan_in = stream[cycle];
            if (cycle % 200 == 0) begin
                $display("scan: cycle %0d of %0d, scan_out %b", cycle, CYCLES, scan_out);
            end
        end

        // Measure each chain and compare every bit that has passed through it
        for (int chain = 0; chain < CHAINS; chain++) begin
            found = marker_cycle(chain);
            if (found < 0) begin
                $display("scan: ERROR chain %0d: marker never seen at scan_out", chain);
                errors++;
                continue;
            end
            length = found - marker_start(chain);

            mismatches = 0;
            for (int cycle = length; cycle < CYCLES; cycle++) begin
                if (seen[cycle][chain] !== stream[cycle - length][chain]) begin
                    if (mismatches < 3) begin
                        $display("scan: ERROR chain %0d: cycle %0d reads %b, expected %b",
                                 chain, cycle, seen[cycle][chain], stream[cycle - length][chain]);
                    end
                    mismatches++;
                end
            end

            if (length != CHAIN_LENGTH[chain] || mismatches != 0) begin
                errors++;
            end
            $display("scan: chain %2d length %4d, expected %4d, %0d of %0d bits differ  %s",
                     chain, length, CHAIN_LENGTH[chain], mismatches, CYCLES - length,
                     (length == CHAIN_LENGTH[chain] && mismatches == 0) ? "ok" : "FAIL");
        end

        if (resets != 0) begin
            $display("scan: ERROR %0d reset events at the partitions during shift", resets);
            errors++;
        end

        if (errors == 0) begin
            $display("SCAN PASS");
            $finish;
        end else begin
            $display("scan: %0d failures", errors);
            $display("SCAN FAIL");
            $fatal(1, "scan flush failed");
        end
    end

endmodule
