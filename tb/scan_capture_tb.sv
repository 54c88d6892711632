// Scan capture with a stuck clock gate enable

`timescale 1ns / 1ps

module scan_capture_machine
    import scan_capture_setup::*;
#(
    parameter bit STUCK = 1'b0
) (
    input  logic              clk,
    input  logic              test_mode,
    input  logic              scan_en,
    input  logic [191:0]      stimulus,
    input  logic [CHAINS-1:0] scan_in,
    output logic [CHAINS-1:0] scan_out
);

`ifdef SCAN_CAPTURE_XENG
    logic        rst_n = 1'b1;
    logic        hclk;
    logic        hresetn = 1'b1;
    logic        in_valid;
    logic        in_ready;
    logic [63:0] in_data;
    logic        blk_strobe;
    logic        vis_valid;
    logic        vis_ready;
    logic [31:0] vis_data;
    logic        vis_last;
    logic        hsel;
    logic [11:0] haddr;
    logic [1:0]  htrans;
    logic        hwrite;
    logic [2:0]  hsize;
    logic [2:0]  hburst;
    logic [3:0]  hprot;
    logic        hmastlock;
    logic        hready;
    logic [31:0] hwdata;
    logic        hreadyout;
    logic        hresp;
    logic [31:0] hrdata;

    // Both clocks in phase at the shift period
    assign hclk = clk;
    assign {hwdata, hready, hmastlock, hprot, hburst, hsize, hwrite, htrans, haddr, hsel,
            vis_ready, blk_strobe, in_data, in_valid} = stimulus[126:0];

    if (STUCK) begin : g_dut
        xeng_stuck dut (.*);
    end else begin : g_dut
        xeng dut (.*);
    end
`else
    logic        rst_n = 1'b1;
    logic [1:0]  part_id;
    logic        smp_valid;
    logic        smp_ready;
    logic [63:0] smp_data;
    logic [1:0]  smp_chan;
    logic        smp_half;
    logic        smp_first;
    logic        ph_valid;
    logic [3:0]  ph_addr;
    logic [31:0] ph_data;
    logic        ph_apply;
    logic        cfg_enable;
    logic [15:0] cfg_intlen;
    logic        sts_set;
    logic        sts_idle;
    logic        rdi_valid;
    logic        rdi_ready;
    logic [31:0] rdi_data;
    logic        rdi_last;
    logic        rdo_valid;
    logic        rdo_ready;
    logic [31:0] rdo_data;
    logic        rdo_last;

    assign {rdo_ready, rdi_last, rdi_data, rdi_valid, cfg_intlen, cfg_enable, ph_apply, ph_data, ph_addr,
            ph_valid, smp_first, smp_half, smp_chan, smp_data, smp_valid, part_id} = stimulus[160:0];

    if (STUCK) begin : g_dut
        xpart_stuck dut (.*);
    end else begin : g_dut
        xpart dut (.*);
    end
`endif

endmodule

module scan_capture_tb;

    import scan_capture_setup::*;

    localparam real HALF_PERIOD  = 20.0;
    localparam int  FLUSH_CYCLES = LONGEST + 256;
    localparam int  MATCH_MIN    = 128;

    logic              clk = 1'b0;
    logic              test_mode = 1'b1;
    logic              scan_en = 1'b1;
    logic [191:0]      stimulus = '0;
    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] good_out;
    logic [CHAINS-1:0] twin_out;
    logic [CHAINS-1:0] faulty_out;

    logic [CHAINS-1:0] flush_in [FLUSH_CYCLES];
    logic [CHAINS-1:0] flush_good [FLUSH_CYCLES];
    logic [CHAINS-1:0] flush_faulty [FLUSH_CYCLES];
    logic [CHAINS-1:0] loaded [LONGEST];
    logic [CHAINS-1:0] previous [LONGEST];
    logic [CHAINS-1:0] good_response [LONGEST];
    logic [CHAINS-1:0] twin_response [LONGEST];
    logic [CHAINS-1:0] faulty_response [LONGEST];

    int errors = 0;
    int diverged_total = 0;
    int detected = 0;
    int differ_total = 0;

    // Run the good and the faulty machine side by side on the same stimulus, so that both
    // carry the same SRAM contents into every capture. A second good machine must match the
    // first bit for bit. Unscanned state that starts unequal, as in a two-state run from a
    // random start, would otherwise pass as the fault.
    scan_capture_machine good (
        .clk       (clk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .stimulus  (stimulus),
        .scan_in   (scan_in),
        .scan_out  (good_out)
    );

    scan_capture_machine twin (
        .clk       (clk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .stimulus  (stimulus),
        .scan_in   (scan_in),
        .scan_out  (twin_out)
    );

    scan_capture_machine #(
        .STUCK (1'b1)
    ) faulty (
        .clk       (clk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .stimulus  (stimulus),
        .scan_in   (scan_in),
        .scan_out  (faulty_out)
    );

    // Capture at the shift period
    always #(HALF_PERIOD) clk = ~clk;

    function automatic logic [191:0] random_stimulus();
        logic [191:0] value;
        for (int word = 0; word < 6; word++) begin
            value[32 * word +: 32] = $urandom;
        end
        return value;
    endfunction

    function automatic logic [CHAINS-1:0] random_bits();
        logic [CHAINS-1:0] value;
        for (int chain = 0; chain < CHAINS; chain++) begin
            value[chain] = $urandom % 2;
        end
        return value;
    endfunction

    // Find the shift between a chain's input and output stream, trying the expected length first
    function automatic bit flush_matches(int chain, int length, bit from_faulty);
        for (int cycle = length; cycle < FLUSH_CYCLES; cycle++) begin
            logic seen = from_faulty ? flush_faulty[cycle][chain] : flush_good[cycle][chain];
            if (seen !== flush_in[cycle - length][chain]) begin
                return 0;
            end
        end
        return 1;
    endfunction

    function automatic int flush_length(int chain, bit from_faulty);
        if (flush_matches(chain, CHAIN_LENGTH[chain], from_faulty)) begin
            return CHAIN_LENGTH[chain];
        end
        for (int length = 0; length <= FLUSH_CYCLES - MATCH_MIN; length++) begin
            if (flush_matches(chain, length, from_faulty)) begin
                return length;
            end
        end
        return -1;
    endfunction

    // Compare the responses of one pattern bit by bit
    task automatic judge_pattern(int pattern);
        int differ = 0;
        int diverged = 0;
        int unknown = 0;
        int changed = 0;
        int total = 0;
        string by_chain = "";

        for (int chain = 0; chain < CHAINS; chain++) begin
            int chain_differ = 0;
            for (int cycle = 0; cycle < CHAIN_LENGTH[chain]; cycle++) begin
                logic good_bit = good_response[cycle][chain];
                logic faulty_bit = faulty_response[cycle][chain];
                total++;
                if (good_bit !== twin_response[cycle][chain]) begin
                    diverged++;
                end
                if ($isunknown(good_bit) || $isunknown(faulty_bit)) begin
                    unknown++;
                end else if (good_bit != faulty_bit) begin
                    chain_differ++;
                end
                if (good_bit !== previous[LONGEST - CHAIN_LENGTH[chain] + cycle][chain]) begin
                    changed++;
                end
            end
            differ += chain_differ;
            by_chain = {by_chain, (chain == 0) ? "" : " ", $sformatf("%0d", chain_differ)};
        end

        if (differ > 0) begin
            detected++;
        end
        differ_total += differ;
        diverged_total += diverged;
        $display("scancap: pattern %2d: %5d of %0d response bits differ (chains %s), %0d unknown, capture changed %0d bits",
                 pattern, differ, total, by_chain, unknown, changed);
        if (diverged != 0) begin
            $display("scancap: ERROR pattern %0d: the two good machines differ in %0d bits", pattern, diverged);
        end
    endtask

    initial begin
        int good_length;
        int faulty_length;

        $timeformat(-9, 1, " ns", 0);
        void'($urandom(SEED));

        $display("scancap: %0d chains, longest %0d, %0d patterns, seed %0d, capture at %0.1f ns",
                 CHAINS, LONGEST, PATTERNS, SEED, 2.0 * HALF_PERIOD);
        $display("scancap: fault %s.GATE stuck at 0, its GCLK clocks %0d flops", GATE, GATED);

        // Flush a random stream through both machines
        for (int cycle = 0; cycle < FLUSH_CYCLES; cycle++) begin
            flush_in[cycle] = random_bits();
        end
        for (int cycle = 0; cycle < FLUSH_CYCLES; cycle++) begin
            @(negedge clk);
            flush_good[cycle] = good_out;
            flush_faulty[cycle] = faulty_out;
            scan_in = flush_in[cycle];
            if (cycle % 400 == 0) begin
                $display("scancap: flush cycle %0d of %0d, scan_out %b", cycle, FLUSH_CYCLES, good_out);
            end
        end

        // Check the good machine's chains, and report the faulty machine's
        for (int chain = 0; chain < CHAINS; chain++) begin
            good_length = flush_length(chain, 0);
            faulty_length = flush_length(chain, 1);
            if (good_length != CHAIN_LENGTH[chain]) begin
                errors++;
            end
            $display("scancap: flush chain %2d length %4d, faulty machine %4d, netlist %4d  %s", chain,
                     good_length, faulty_length, CHAIN_LENGTH[chain], (good_length == CHAIN_LENGTH[chain]) ? "ok" : "FAIL");
        end
        if (errors != 0) begin
            $display("scancap: ERROR the good machine does not shift, so no capture is judged");
            $display("SCANCAP FAIL");
            $fatal(1, "scan capture failed");
        end

        // Load each pattern while the previous response shifts out, then capture once
        for (int window = 0; window <= PATTERNS; window++) begin
            previous = loaded;
            if (window < PATTERNS) begin
                stimulus = random_stimulus();
            end
            for (int cycle = 0; cycle < LONGEST; cycle++) begin
                @(negedge clk);
                scan_en = 1'b1;
                good_response[cycle] = good_out;
                twin_response[cycle] = twin_out;
                faulty_response[cycle] = faulty_out;
                loaded[cycle] = (window < PATTERNS) ? random_bits() : '0;
                scan_in = loaded[cycle];
            end
            if (window > 0) begin
                judge_pattern(window - 1);
            end
            if (window < PATTERNS) begin
                @(negedge clk);
                scan_en = 1'b0;
            end
        end

        $display("scancap: %s stuck at 0 seen in %0d of %0d patterns, %0d response bits in all",
                 GATE, detected, PATTERNS, differ_total);
        if (diverged_total != 0) begin
            $display("scancap: ERROR the good machines differ in %0d response bits, so no difference is laid to the fault",
                     diverged_total);
            errors++;
        end
        if (detected == 0) begin
            $display("scancap: ERROR no pattern sees the fault");
            errors++;
        end
        if (errors != 0) begin
            $display("SCANCAP FAIL");
            $fatal(1, "scan capture failed");
        end
        $display("SCANCAP PASS");
        $finish;
    end

endmodule
