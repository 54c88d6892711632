// Reset from an unknown state, placed netlist

`timescale 1ns / 1ps

module reset_x_tb;

    localparam real CLK_HALF    = 4.3475;
    localparam real HCLK_HALF   = 8.0;
    localparam int  RST_CYCLES  = 3;
    localparam int  HRST_CYCLES = 2;
    localparam int  SETTLE      = 4;
    localparam int  IDLE_CYCLES = 64;
    localparam int  CONTROLS    = 5 + 4 * 6;

    logic        clk = 1'b0;
    logic        hclk = 1'b0;
    logic        rst_n = 1'b1;
    logic        hresetn = 1'b1;

    logic        in_ready;
    logic        vis_valid;
    logic [31:0] vis_data;
    logic        vis_last;
    logic        hreadyout;
    logic        hresp;
    logic [31:0] hrdata;
    logic [19:0] scan_out;

    int          errors = 0;
    int          reported = 0;

    xeng dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .in_valid   (1'b0),
        .in_ready   (in_ready),
        .in_data    (64'd0),
        .blk_strobe (1'b0),
        .vis_valid  (vis_valid),
        .vis_ready  (1'b1),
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
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .scan_in    (20'd0),
        .scan_out   (scan_out)
    );

    always #(CLK_HALF) clk = ~clk;
    always #(HCLK_HALF) hclk = ~hclk;

    // Control outputs of the top, then the handshake outputs of each partition
    wire [CONTROLS-1:0] controls = {
        dut.u_part3.smp_ready, dut.u_part3.rdi_ready, dut.u_part3.rdo_valid,
        dut.u_part3.rdo_last, dut.u_part3.sts_set, dut.u_part3.sts_idle,
        dut.u_part2.smp_ready, dut.u_part2.rdi_ready, dut.u_part2.rdo_valid,
        dut.u_part2.rdo_last, dut.u_part2.sts_set, dut.u_part2.sts_idle,
        dut.u_part1.smp_ready, dut.u_part1.rdi_ready, dut.u_part1.rdo_valid,
        dut.u_part1.rdo_last, dut.u_part1.sts_set, dut.u_part1.sts_idle,
        dut.u_part0.smp_ready, dut.u_part0.rdi_ready, dut.u_part0.rdo_valid,
        dut.u_part0.rdo_last, dut.u_part0.sts_set, dut.u_part0.sts_idle,
        in_ready, vis_valid, vis_last, hreadyout, hresp
    };

    function automatic string control_name(int index);
        string top_names [5] = '{"hresp", "hreadyout", "vis_last", "vis_valid", "in_ready"};
        string part_names [6] = '{"sts_idle", "sts_set", "rdo_last", "rdo_valid", "rdi_ready", "smp_ready"};
        if (index < 5) begin
            return top_names[index];
        end
        return $sformatf("u_part%0d.%s", (index - 5) / 6, part_names[(index - 5) % 6]);
    endfunction

    function automatic int unknown_count();
        int count = 0;
        for (int index = 0; index < CONTROLS; index++) begin
            if ($isunknown(controls[index])) begin
                count++;
            end
        end
        return count;
    endfunction

    // Report every unknown control output, once a step
    task automatic check_known(string step);
        int count = unknown_count();
        if (count != 0) begin
            errors++;
            for (int index = 0; index < CONTROLS; index++) begin
                if ($isunknown(controls[index]) && reported < 10) begin
                    $display("reset: ERROR %s: %s reads %b at %t", step, control_name(index),
                             controls[index], $realtime);
                    reported++;
                end
            end
        end
    endtask

    initial begin
        int start_unknown;

        $timeformat(-9, 1, " ns", 0);

        // Run both clocks from the unknown state
        repeat (2) @(negedge hclk);
        start_unknown = unknown_count();
        $display("reset: before reset %0d of %0d control outputs unknown", start_unknown, CONTROLS);
        if (start_unknown == 0) begin
            $display("reset: ERROR the netlist did not start unknown, so the check proves nothing");
            errors++;
        end

        // Assert both resets together, each for its minimum length, and check the
        // levels that the outputs hold in reset just before each release
        fork
            begin
                @(negedge clk);
                rst_n = 1'b0;
                repeat (RST_CYCLES) @(posedge clk);
                @(negedge clk);
                if (in_ready !== 1'b0 || vis_valid !== 1'b0) begin
                    $display("reset: ERROR in rst_n: in_ready %b vis_valid %b, expected 0 0", in_ready, vis_valid);
                    errors++;
                end
                rst_n = 1'b1;
            end
            begin
                @(negedge hclk);
                hresetn = 1'b0;
                repeat (HRST_CYCLES) @(posedge hclk);
                @(negedge hclk);
                if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
                    $display("reset: ERROR in hresetn: hreadyout %b hresp %b, expected 1 0", hreadyout, hresp);
                    errors++;
                end
                hresetn = 1'b1;
            end
        join
        $display("reset: rst_n low for %0d clk cycles, hresetn low for %0d hclk cycles, both released by %t",
                 RST_CYCLES, HRST_CYCLES, $realtime);

        // Check as soon as the synchronizer has released the clk domain
        repeat (SETTLE) @(negedge clk);
        check_known("after reset");
        $display("reset: after reset in_ready %b vis_valid %b vis_last %b hreadyout %b hresp %b, %0d unknown",
                 in_ready, vis_valid, vis_last, hreadyout, hresp, unknown_count());

        // Idle inputs, checked on every falling edge of both clocks
        fork
            repeat (IDLE_CYCLES) begin
                @(negedge clk);
                check_known("idle");
            end
            repeat (IDLE_CYCLES / 2) begin
                @(negedge hclk);
                check_known("idle");
            end
        join
        $display("reset: %0d idle clk cycles, in_ready %b vis_valid %b hreadyout %b, %0d unknown",
                 IDLE_CYCLES, in_ready, vis_valid, hreadyout, unknown_count());

        if (errors == 0) begin
            $display("RESET-X PASS");
            $finish;
        end else begin
            $display("reset: %0d checks failed", errors);
            $display("RESET-X FAIL");
            $fatal(1, "control outputs unknown after reset");
        end
    end

endmodule
