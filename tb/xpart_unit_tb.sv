// Partition smoke testbench

`timescale 1ns / 1ps

module xpart_unit_tb;

    localparam int BLOCKS     = 9;
    localparam int INTLEN     = 3;
    localparam int FRAMES     = BLOCKS / INTLEN;
    localparam int UP_BEATS   = 10;
    localparam int OWN_BEATS  = 960;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        smp_valid = 1'b0;
    logic        smp_ready;
    logic [63:0] smp_data = '0;
    logic [1:0]  smp_chan = '0;
    logic        smp_half = 1'b0;
    logic        smp_first = 1'b0;
    logic        ph_valid = 1'b0;
    logic [3:0]  ph_addr = '0;
    logic [31:0] ph_data = '0;
    logic        ph_apply = 1'b0;
    logic        sts_set;
    logic        sts_idle;
    logic        rdi_valid = 1'b0;
    logic        rdi_ready;
    logic [31:0] rdi_data = '0;
    logic        rdi_last = 1'b0;
    logic        rdo_valid;
    logic        rdo_ready = 1'b0;
    logic [31:0] rdo_data;
    logic        rdo_last;
    logic [3:0]  scan_out;
    int          part = 1;
    int          stall = 0;
    int          pace = 0;
    int          samples_per_block = 64;
    int          blocks = BLOCKS;
    int          discard = 0;
    logic        gates_open = 1'b0;
    logic        idle_apply = 1'b0;
    int          frames = FRAMES;
    logic        cfg_enable = 1'b1;
    int          ready_low = 0;
    int          ready_low_max = 0;

    // Take the array size from the partition, or override it for one run
`ifdef XPART_ARRAY_COLUMNS
    xpart #(
        .ARRAY_COLUMNS (`XPART_ARRAY_COLUMNS)
    ) dut (
`else
    xpart dut (
`endif
        .clk        (clk),
        .rst_n      (rst_n),
        .part_id    (2'(part)),
        .smp_valid  (smp_valid),
        .smp_ready  (smp_ready),
        .smp_data   (smp_data),
        .smp_chan   (smp_chan),
        .smp_half   (smp_half),
        .smp_first  (smp_first),
        .ph_valid   (ph_valid),
        .ph_addr    (ph_addr),
        .ph_data    (ph_data),
        .ph_apply   (ph_apply),
        .cfg_enable (cfg_enable),
        .cfg_intlen (16'(INTLEN)),
        .sts_set    (sts_set),
        .sts_idle   (sts_idle),
        .rdi_valid  (rdi_valid),
        .rdi_ready  (rdi_ready),
        .rdi_data   (rdi_data),
        .rdi_last   (rdi_last),
        .rdo_valid  (rdo_valid),
        .rdo_ready  (rdo_ready),
        .rdo_data   (rdo_data),
        .rdo_last   (rdo_last),
        .test_mode  (gates_open),
        .scan_en    (1'b0),
        .scan_in    (4'd0),
        .scan_out   (scan_out)
    );

    always #4.3475 clk = !clk;

    int array_cells  = 4 * dut.ARRAY_COLUMNS;
    int block_cycles = 64 * 480 / array_cells;
    int max_cycles   = 21 * block_cycles;

    int cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    // Stimulus and reference
    logic [7:0]  samples [BLOCKS][64][3][16];
    logic [31:0] phase_set [3][16];
    int          block_set [BLOCKS];
    int          expected [FRAMES][OWN_BEATS];
    logic [31:0] upstream [FRAMES][UP_BEATS];
    int          first_accept [BLOCKS];
    int          errors = 0;
    int          frames_seen = 0;

    function automatic int quarter(int k);
        return int'($floor(128.0 * $sin(3.141592653589793 * k / 512.0) + 0.5));
    endfunction

    function automatic int sat7(int v);
        int q;
        q = (v + 64 - ((v < 0) ? 1 : 0)) >>> 7;
        if (q > 7) return 7;
        if (q < -7) return -7;
        return q;
    endfunction

    function automatic logic [7:0] rotate(logic [7:0] x, int phi);
        int p, q, r, s, c, x_re, x_im, v_re, v_im;
        p = ((phi + 32) >> 6) % 1024;
        q = p >> 8;
        r = p % 256;
        case (q)
            0: begin s =  quarter(r);       c =  quarter(256 - r); end
            1: begin s =  quarter(256 - r); c = -quarter(r);       end
            2: begin s = -quarter(r);       c = -quarter(256 - r); end
            default: begin s = -quarter(256 - r); c = quarter(r); end
        endcase
        x_re = int'($signed(x[3:0]));
        x_im = int'($signed(x[7:4]));
        v_re = x_re * c + x_im * s;
        v_im = x_im * c - x_re * s;
        return {4'(sat7(v_im)), 4'(sat7(v_re))};
    endfunction

    function automatic int tile_row(int t);
        int rows [10] = '{0, 0, 0, 0, 1, 1, 1, 2, 2, 3};
        return rows[t];
    endfunction

    function automatic int tile_col(int t);
        int cols [10] = '{0, 1, 2, 3, 1, 2, 3, 2, 3, 3};
        return cols[t];
    endfunction

    task automatic build_reference();
        logic [7:0] y [64][3][16];
        int g, phi, a, b, re, im, ar, ai, br, bi, frame, count;
        for (int k = 0; k < 16; k++) begin
            phase_set[0][k] = '0;
            phase_set[1][k] = $urandom;
            phase_set[2][k] = $urandom;
        end
        for (int n = 0; n < blocks; n++) begin
            block_set[n] = n / INTLEN;
            for (int s = 0; s < samples_per_block; s++)
                for (int l = 0; l < 3; l++)
                    for (int i = 0; i < 16; i++)
                        samples[n][s][l][i] = 8'($urandom);
        end
        for (int f = 0; f < FRAMES; f++) begin
            for (int k = 0; k < OWN_BEATS; k++) expected[f][k] = 0;
            for (int k = 0; k < UP_BEATS; k++) upstream[f][k] = $urandom;
        end
        frame = 0;
        count = 0;
        for (int n = 0; n < blocks; n++) begin
            if (discard > 0 && n == discard) begin
                count = 0;
                for (int k = 0; k < OWN_BEATS; k++) expected[frame][k] = 0;
            end
            for (int s = 0; s < samples_per_block; s++)
                for (int l = 0; l < 3; l++) begin
                    g = 3 * part + l;
                    for (int i = 0; i < 16; i++) begin
                        phi = (phase_set[block_set[n]][i][15:0]
                               + g * phase_set[block_set[n]][i][31:16]) % 65536;
                        y[s][l][i] = rotate(samples[n][s][l][i], phi);
                    end
                end
            for (int l = 0; l < 3; l++)
                for (int t = 0; t < 10; t++) begin
                    a = tile_row(t);
                    b = tile_col(t);
                    for (int r = 0; r < 4; r++)
                        for (int c = 0; c < 4; c++) begin
                            re = 0;
                            im = 0;
                            for (int s = 0; s < samples_per_block; s++) begin
                                ar = int'($signed(y[s][l][4*a+r][3:0]));
                                ai = int'($signed(y[s][l][4*a+r][7:4]));
                                br = int'($signed(y[s][l][4*b+c][3:0]));
                                bi = int'($signed(y[s][l][4*b+c][7:4]));
                                re += ar * br + ai * bi;
                                im += ai * br - ar * bi;
                            end
                            expected[frame][320*l + 2*(16*t + 4*r + c)]     += re;
                            expected[frame][320*l + 2*(16*t + 4*r + c) + 1] += im;
                        end
                end
            count++;
            if (count == INTLEN) begin
                count = 0;
                frame++;
            end
        end
        frames = frame;
    endtask

    // Sample words, offered back to back
    task automatic send_word(logic [63:0] data, int l, int h, logic first, int n);
        logic taken;
        smp_valid = 1'b1;
        smp_data  = data;
        smp_chan  = 2'(l);
        smp_half  = 1'(h);
        smp_first = first;
        taken     = 1'b0;
        while (!taken) begin
            taken = smp_ready;
            @(negedge clk);
        end
        if (first) first_accept[n] = cycle;
        smp_valid = 1'b0;
        if (pace > 0 && l == 2 && h == 1) repeat (pace) @(negedge clk);
    endtask

    task automatic load_set(int index);
        for (int k = 0; k < 16; k++) begin
            ph_valid = 1'b1;
            ph_addr  = 4'(k);
            ph_data  = phase_set[index][k];
            @(negedge clk);
        end
        ph_valid = 1'b0;
        ph_apply = 1'b1;
        @(negedge clk);
        ph_apply = 1'b0;
    endtask

    // Arm a set with no word ahead, then apply again, as the top does while stopped. The
    // second apply must change sets at once, and the block's marked word must not change
    // them again.
    logic idle_set;
    int   idle_switches = 0;

    task automatic switch_while_idle(int n);
        logic set_before;
        repeat (4) @(negedge clk);
        wait (sts_idle);
        @(negedge clk);
        set_before = sts_set;
        $display("[%0d] idle, loading phase set %0d and applying it twice before block %0d", cycle, block_set[n], n);
        load_set(block_set[n]);
        repeat (4) @(negedge clk);
        if (sts_set !== set_before) begin
            $display("[%0d] ERROR sts_set changed on an apply with no word ahead", cycle);
            errors++;
        end
        ph_apply = 1'b1;
        @(negedge clk);
        ph_apply = 1'b0;
        @(negedge clk);
        if (sts_set !== !set_before) begin
            $display("[%0d] ERROR sts_set %b two cycles after the second apply, want %b", cycle, sts_set, !set_before);
            errors++;
        end
        idle_set = !set_before;
        idle_switches++;
    endtask

    initial begin : drive_samples
        logic [63:0] word;
        void'($value$plusargs("part=%d", part));
        void'($value$plusargs("stall=%d", stall));
        void'($value$plusargs("pace=%d", pace));
        void'($value$plusargs("discard=%d", discard));
        gates_open = $test$plusargs("gates_open");
        idle_apply = $test$plusargs("idle_apply");
        up_beats = (part == 0) ? 0 : UP_BEATS;
        $display("array_cells %0d, %0d cycles a block", array_cells, block_cycles);
        $display("partition %0d, rdo stall %0d, input pause %0d, discard at block %0d, gates open %b, idle apply %b",
                 part, stall, pace, discard, gates_open, idle_apply);
        build_reference();
        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);
        for (int n = 0; n < blocks; n++) begin
            if (discard > 0 && n == discard) begin
                wait (sts_idle);
                $display("[%0d] idle, dropping cfg_enable before block %0d", cycle, n);
                @(negedge clk);
                cfg_enable = 1'b0;
                repeat (10) @(negedge clk);
                cfg_enable = 1'b1;
            end
            if (n > 0 && block_set[n] != block_set[n-1] && idle_apply) begin
                switch_while_idle(n);
            end else if (n > 0 && block_set[n] != block_set[n-1]) begin
                $display("[%0d] loading phase set %0d before block %0d", cycle, block_set[n], n);
                load_set(block_set[n]);
            end
            for (int s = 0; s < samples_per_block; s++)
                for (int l = 0; l < 3; l++)
                    for (int h = 0; h < 2; h++) begin
                        for (int j = 0; j < 8; j++) word[8*j +: 8] = samples[n][s][l][8*h + j];
                        send_word(word, l, h, (s == 0) && (l == 0) && (h == 0), n);
                    end
            $display("[%0d] block %0d sent, first word taken at %0d", cycle, n, first_accept[n]);
            if (idle_apply && n > 0 && block_set[n] != block_set[n-1] && sts_set !== idle_set) begin
                $display("[%0d] ERROR the marked word of block %0d changed sets again", cycle, n);
                errors++;
            end
        end
    end

    // Upstream frames, one ahead of each own frame
    int up_beats;

    initial begin : drive_upstream
        @(posedge rst_n);
        if (part == 0) disable drive_upstream;
        for (int f = 0; f < frames; f++) begin
            wait (frames_seen == f);
            for (int k = 0; k < UP_BEATS; k++) begin
                rdi_valid = 1'b1;
                rdi_data  = upstream[f][k];
                rdi_last  = (k == UP_BEATS - 1);
                while (!rdi_ready) @(negedge clk);
                @(negedge clk);
            end
            rdi_valid = 1'b0;
            rdi_last  = 1'b0;
        end
    end

    // Readout with random back-pressure
    int   beat_index = 0;
    int   stall_left = 0;
    logic stall_started = 1'b0;

    always @(negedge clk) begin
        if (rst_n) begin
            rdo_ready = (($urandom % 4) != 0) && !(stall_left > 0 && stall_started);
            if (stall_left > 0 && stall_started) stall_left--;
            if (rdo_valid && !stall_started && beat_index >= up_beats && frames_seen == 0) begin
                stall_started = 1'b1;
                stall_left    = stall;
                if (stall > 0) $display("[%0d] holding rdo_ready low for %0d cycles", cycle, stall);
            end
            if (rdo_valid && rdo_ready && frames_seen < frames) begin
                if (beat_index < up_beats) begin
                    if (rdo_data !== upstream[frames_seen][beat_index] || rdo_last !== 1'b0) begin
                        $display("[%0d] ERROR frame %0d forwarded beat %0d: got %h last %b, want %h",
                                 cycle, frames_seen, beat_index, rdo_data, rdo_last,
                                 upstream[frames_seen][beat_index]);
                        errors++;
                    end
                end else begin
                    if (rdo_data !== 32'(expected[frames_seen][beat_index - up_beats])
                        || rdo_last !== (beat_index == up_beats + OWN_BEATS - 1)) begin
                        if (errors < 20)
                            $display("[%0d] ERROR frame %0d beat %0d: got %0d last %b, want %0d",
                                     cycle, frames_seen, beat_index - up_beats, $signed(rdo_data),
                                     rdo_last, expected[frames_seen][beat_index - up_beats]);
                        errors++;
                    end
                end
                beat_index++;
                if (beat_index == up_beats + OWN_BEATS) begin
                    $display("[%0d] frame %0d checked, %0d errors so far", cycle, frames_seen, errors);
                    beat_index = 0;
                    frames_seen++;
                end
            end
        end
    end

    // Set in use follows the marked words
    int   set_changes = 0;
    logic set_seen = 1'b0;

    always @(posedge clk) begin
        if (rst_n && sts_set !== set_seen) set_changes++;
        set_seen <= sts_set;
    end

    always @(posedge clk) begin
        if (rst_n && !smp_ready && smp_valid) ready_low++;
        else ready_low = 0;
        if (ready_low > ready_low_max) ready_low_max = ready_low;
    end

    logic rdi_seen_ready = 1'b0;
    always @(posedge clk) if (rdi_ready) rdi_seen_ready <= 1'b1;

    // Block starts at the reader
    int block_start [BLOCKS];
    int starts = 0;

    always @(posedge clk) begin
        if (dut.u_reader.take && starts < BLOCKS) begin
            block_start[starts] = cycle;
            starts++;
        end
    end

    initial begin : finish
        int   interval;
        real  sample_cycles;
        wait (frames_seen == frames);
        for (int k = 0; k < 2 * block_cycles && !sts_idle; k++) @(negedge clk);
        for (int n = 1; n < blocks; n++) begin
            interval = block_start[n] - block_start[n-1];
            $display("block %0d started %0d cycles after block %0d", n, interval, n - 1);
            if (stall == 0 && discard == 0 && !idle_apply && n >= 2 && interval != block_cycles) begin
                $display("ERROR block %0d took %0d cycles, want %0d", n - 1, interval, block_cycles);
                errors++;
            end
        end
        sample_cycles = (first_accept[BLOCKS-1] - first_accept[2]) / (64.0 * (BLOCKS - 3));
        $display("sample_cycles %0.3f over blocks 2 to %0d at the input", sample_cycles, BLOCKS - 1);
        if (stall == 0 && discard == 0 && !idle_apply && sample_cycles > 480.0 / array_cells) begin
            $display("ERROR sample_cycles above %0d", 480 / array_cells);
            errors++;
        end
        if (part == 0 && rdi_seen_ready) begin
            $display("ERROR partition 0 raised rdi_ready");
            errors++;
        end
        if (!sts_idle) begin
            $display("ERROR sts_idle low after the last block");
            errors++;
        end
        if (set_changes != FRAMES - 1) begin
            $display("ERROR sts_set changed %0d times, want %0d", set_changes, FRAMES - 1);
            errors++;
        end
        if (idle_apply && idle_switches != FRAMES - 1) begin
            $display("ERROR %0d sets changed while idle, want %0d", idle_switches, FRAMES - 1);
            errors++;
        end
        $display("longest smp_ready low: %0d cycles", ready_low_max);
        if (stall > 0 && ready_low_max < stall / 2) begin
            $display("ERROR back-pressure did not reach smp_ready");
            errors++;
        end
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

    // Allow for the requested readout stall
    initial begin : watchdog
        @(posedge rst_n);
        repeat (max_cycles + stall) @(posedge clk);
        $display("BENCH FAIL watchdog at cycle %0d, %0d frames seen", cycle, frames_seen);
        $finish;
    end

endmodule
