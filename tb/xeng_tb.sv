// X-engine top-level testbench
module xeng_tb;
  import xeng_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real HclkPeriod = 16.0;
  localparam real HclkOffset = 3.3;
  localparam real HclkDrive = 2.0;
  localparam real HclkResetEdge = 5.0;

  localparam logic [1:0] TransIdle = 2'b00;
  localparam logic [1:0] TransBusy = 2'b01;
  localparam logic [1:0] TransNonseq = 2'b10;
  localparam logic [1:0] TransSeq = 2'b11;
  localparam logic [2:0] SizeByte = 3'b000;
  localparam logic [2:0] SizeHalf = 3'b001;
  localparam logic [2:0] SizeWord = 3'b010;

  // Ports
  logic clk;
  logic rst_n;
  logic in_valid;
  logic in_ready;
  logic [63:0] in_data;
  logic blk_strobe;
  logic vis_valid;
  logic vis_ready;
  logic [31:0] vis_data;
  logic vis_last;
  logic hclk;
  logic hresetn;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [2:0] hburst;
  logic [3:0] hprot;
  logic hmastlock;
  logic hready;
  logic [31:0] hwdata;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic test_mode;
  logic scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  logic other_slave_ready;
  assign hready = hreadyout & other_slave_ready;

  xeng dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .blk_strobe(blk_strobe),
    .vis_valid(vis_valid),
    .vis_ready(vis_ready),
    .vis_data(vis_data),
    .vis_last(vis_last),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hmastlock(hmastlock),
    .hready(hready),
    .hwdata(hwdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run control
  bit setup_done = 1'b0;
  bit resets_applied = 1'b0;
  string test_name;
  int unsigned seed;
  real clk_period;
  int error_count;
  int error_limit;
  bit trace;

  task automatic note(string message);
    $display("%0t ns %s: %s", $time, test_name, message);
  endtask

  task automatic fail(string message);
    error_count++;
    $display("%0t ns %s: ERROR %s", $time, test_name, message);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Bench random numbers (xorshift32)
  int unsigned random_state;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % int'(limit));
  endfunction

  function automatic logic [63:0] random_word64();
    return {random_next(), random_next()};
  endfunction

  // Clocks
  initial begin
    clk = 1'b0;
    wait (setup_done);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    wait (setup_done);
    #(HclkOffset);
    forever #(HclkPeriod / 2.0) hclk = ~hclk;
  end

  // ------------------------------------------------------------------
  // Reference model
  // ------------------------------------------------------------------

  logic [63:0] model_coef [64];
  logic [63:0] written_coef [64];
  bit model_running;
  int model_intlen;
  bit model_eval_on;
  logic [15:0] model_block_number;
  logic [15:0] model_skychan;
  bit model_paused;
  bit model_set_ready;
  bit model_set_pending;
  bit model_strobe_err;
  logic [31:0] model_set_in_use [Inputs];
  logic [31:0] evaluated_set [Inputs];

  // Register file as software last wrote it
  logic [2:0] reg_ctrl;
  logic [15:0] reg_intlen;
  logic [15:0] reg_epoch;
  logic [15:0] reg_skychan;

  logic [31:0] integration [FrameBeats];
  logic [31:0] block_sum [FrameBeats];
  int integration_blocks;
  int rotated_re [Inputs][SamplesPerBlock];
  int rotated_im [Inputs][SamplesPerBlock];

  logic [31:0] frame_ring [8][FrameBeats];
  int frame_head;
  int frame_tail;
  int frames_expected;
  int frames_checked;
  int beat_index;

  // Case files
  bit case_mode;
  localparam int CaseBlocks = 12;
  localparam int CaseFrames = 4;
  logic [63:0] case_input [CaseBlocks * WordsPerBlock];
  logic [31:0] case_vis [CaseFrames * FrameBeats];
  int case_frames;
  int case_frames_compared;

  logic [63:0] stream_words [WordsPerBlock];

  function automatic void evaluate_set(logic [15:0] block_number);
    for (int i = 0; i < Inputs; i++) begin
      evaluated_set[i] = evaluate_input(model_coef[3 * i], model_coef[3 * i + 1], model_coef[3 * i + 2],
                                        block_number, model_skychan);
    end
  endfunction

  // Model loop bounds are variables, because constant bounds are unrolled into a huge simulator build
  int model_channels;
  int model_inputs;
  int model_samples;
  int model_products;

  // Rotate and correlate one block into block_sum
  function automatic void compute_block();
    for (int g = 0; g < model_channels; g++) begin
      int p;
      int l;
      p = g / 3;
      l = g % 3;
      for (int i = 0; i < model_inputs; i++) begin
        logic [15:0] phi;
        int half;
        int lane;
        phi = model_set_in_use[i][15:0] + 16'(g) * model_set_in_use[i][31:16];
        half = i / 8;
        lane = i % 8;
        for (int s = 0; s < model_samples; s++) begin
          logic [63:0] word;
          word = stream_words[s * WordsPerSample + 2 * g + half];
          rotate_sample(word[8 * lane +: 8], phi, rotated_re[i][s], rotated_im[i][s]);
        end
      end
      for (int product = 0; product < model_products; product++) begin
        int row;
        int column;
        int sum_re;
        int sum_im;
        int beat;
        row = 4 * tile_row(product / 16) + (product / 4) % 4;
        column = 4 * tile_column(product / 16) + product % 4;
        sum_re = 0;
        sum_im = 0;
        for (int s = 0; s < model_samples; s++) begin
          sum_re += rotated_re[row][s] * rotated_re[column][s] + rotated_im[row][s] * rotated_im[column][s];
          sum_im += rotated_im[row][s] * rotated_re[column][s] - rotated_re[row][s] * rotated_im[column][s];
        end
        beat = BeatsPerPartition * p + BeatsPerChannel * l + 2 * product;
        block_sum[beat] = 32'(sum_re);
        block_sum[beat + 1] = 32'(sum_im);
      end
    end
  endfunction

  function automatic void model_clear_integration();
    for (int b = 0; b < FrameBeats; b++) integration[b] = '0;
    integration_blocks = 0;
  endfunction

  // Check the model against the case file's frame
  function automatic void model_compare_case(int slot);
    int mismatches;
    mismatches = 0;
    if (case_frames_compared >= case_frames) begin
      $display("%0t ns %s: ERROR model frame %0d beyond the case file", $time, test_name, case_frames_compared);
      error_count++;
      return;
    end
    for (int b = 0; b < FrameBeats; b++) begin
      if (frame_ring[slot][b] !== case_vis[case_frames_compared * FrameBeats + b]) begin
        if (mismatches < 3)
          $display("%0t ns %s: ERROR model beat %0d is %08h, case file %08h", $time, test_name, b,
                   frame_ring[slot][b], case_vis[case_frames_compared * FrameBeats + b]);
        mismatches++;
      end
    end
    if (mismatches != 0) error_count++;
    $display("%0t ns %s: model frame %0d against the case file, %0d mismatches", $time, test_name,
             case_frames_compared, mismatches);
    case_frames_compared++;
  endfunction

  // Take one fully accepted block into the integration
  function automatic void model_block_end();
    if (!model_running) return;
    compute_block();
    for (int b = 0; b < FrameBeats; b++) integration[b] += block_sum[b];
    integration_blocks++;
    if (integration_blocks == model_intlen) begin
      if (frame_tail - frame_head >= 8) begin
        $display("%0t ns %s: ERROR frame queue overflow", $time, test_name);
        error_count++;
      end
      for (int b = 0; b < FrameBeats; b++) frame_ring[frame_tail % 8][b] = integration[b];
      if (case_mode) model_compare_case(frame_tail % 8);
      frame_tail++;
      frames_expected++;
      model_clear_integration();
    end
  endfunction

  // Outcome of a strobe, and the evaluator's next state
  function automatic bit model_strobe();
    bit applied;
    applied = 0;
    if (!model_eval_on) return 0;
    if (model_paused || !model_set_ready) begin
      model_strobe_err = 1;
      model_set_pending = !model_paused;
    end else begin
      evaluate_set(model_block_number);
      for (int i = 0; i < Inputs; i++) model_set_in_use[i] = evaluated_set[i];
      applied = 1;
      model_set_pending = 1;
    end
    model_set_ready = 0;
    model_block_number = model_block_number + 16'd1;
    return applied;
  endfunction

  function automatic void model_start_running();
    model_running = 1;
    model_intlen = (reg_intlen < 3) ? 3 : int'(reg_intlen);
    model_strobe_err = 0;
    model_clear_integration();
  endfunction

  // rst_n clears the clk domain and loses frames in flight
  function automatic void model_clk_reset();
    model_running = 0;
    model_eval_on = 0;
    model_paused = 0;
    model_set_ready = 0;
    model_set_pending = 0;
    model_strobe_err = 0;
    model_block_number = '0;
    for (int i = 0; i < Inputs; i++) model_set_in_use[i] = '0;
    model_clear_integration();
    frame_head = frame_tail;
    frames_expected = frames_checked;
    beat_index = 0;
  endfunction

  // ------------------------------------------------------------------
  // Sample stream and visibility port engine (clk)
  // ------------------------------------------------------------------

  // Controls set by the tests
  bit stream_go;
  int stream_stop_at;
  bit strobe_hold;
  int pace_cycles;
  int gap_percent;
  int strobe_lead_max;
  int first_word_delay_max;
  int double_strobe_delay;
  bit strobe_after_reset;
  bit word_hold;
  int watch_word;
  int ready_percent;
  int stall_next_frame;
  bit stall_frame_armed;

  // Stream state
  longint clock_count;
  int stream_block;
  int stream_word;
  bit block_open;
  longint strobe_cycle;
  longint last_strobe_cycle;
  longint offer_cycle;
  longint pace_origin;
  longint gap_until;
  bit second_strobe_due;
  longint second_strobe_cycle;
  int blocks_accepted;
  int strobes_given;
  bit last_strobe_applied;
  longint block_first_accept [4096];
  bit in_transfer;
  bit clk_domain_up;
  int release_count;
  bit strobe_after_reset_due;
  bit watch_seen;
  longint frame_first_cycle;
  realtime edge_time;

  // Strobe to ph_apply at the partition ports
  localparam int ApplyLimit = 5;
  bit apply_due;
  longint apply_strobe_cycle;
  int apply_block;
  int apply_cycles [4];
  int apply_most;
  int applies_checked;

  // Armed set whose block has not started, for the one idle switch it may take
  bit set_armed;
  int idle_switches;

  // Visibility side
  longint ready_low_until;
  bit vis_stall;
  logic [31:0] stall_data;
  logic stall_last;
  int in_ready_low_run;
  int in_ready_low_longest;

  event strobe_event;
  event block_event;

  function automatic void load_block_words();
    for (int w = 0; w < WordsPerBlock; w++) begin
      if (case_mode) stream_words[w] = case_input[stream_block * WordsPerBlock + w];
      else stream_words[w] = sample_word(seed, stream_block, w);
    end
  endfunction

  // Open the next block: choose its strobe and first-word cycles
  function automatic void open_block(longint now);
    longint available;
    int lead;
    available = now;
    if (pace_cycles > 0) begin
      if (pace_origin + 64 * pace_cycles > now) available = pace_origin + 64 * pace_cycles;
      pace_origin = available;
    end
    offer_cycle = available;
    if (first_word_delay_max > 0) offer_cycle += random_below(first_word_delay_max + 1);
    lead = (strobe_lead_max > 0) ? random_below(strobe_lead_max + 1) : 0;
    strobe_cycle = offer_cycle - lead;
    if (strobe_cycle < now) strobe_cycle = now;
    if (strobes_given > 0 && strobe_cycle < last_strobe_cycle + 1024) strobe_cycle = last_strobe_cycle + 1024;
    if (offer_cycle < strobe_cycle) offer_cycle = strobe_cycle;
    if (double_strobe_delay > 0) begin
      second_strobe_due = 1;
      second_strobe_cycle = strobe_cycle + double_strobe_delay;
      if (offer_cycle <= second_strobe_cycle) offer_cycle = second_strobe_cycle + 8;
      double_strobe_delay = 0;
    end
    load_block_words();
    block_open = 1;
    stream_word = 0;
    gap_until = 0;
  endfunction

  function automatic longint word_available(int index);
    if (index == 0) return offer_cycle;
    if (pace_cycles > 0) return pace_origin + longint'(index / WordsPerSample) * pace_cycles;
    return 0;
  endfunction

  // Drive phase, a quarter period after the rising edge
  task automatic drive_phase();
    longint now;
    now = clock_count + 1;

    // Account for the word taken at the last edge
    if (in_transfer) begin
      if (stream_word == 0) begin
        if (clock_count <= strobe_cycle)
          fail($sformatf("first word of block %0d taken at cycle %0d, not after its strobe at %0d",
                         stream_block, clock_count, strobe_cycle));
        block_first_accept[stream_block % 4096] = clock_count;
        set_armed = 0;
        if (trace) note($sformatf("block %0d first word at cycle %0d", stream_block, clock_count));
      end
      if (stream_word == watch_word) watch_seen = 1;
      in_valid = 1'b0;
      stream_word++;
      if (gap_percent > 0 && random_below(100) < gap_percent) gap_until = now + 1 + random_below(4);
      if (stream_word == WordsPerBlock) begin
        if (trace) note($sformatf("block %0d last word at cycle %0d", stream_block, clock_count));
        model_block_end();
        if (model_set_pending && !model_paused) begin
          model_set_ready = 1;
          model_set_pending = 0;
        end
        block_open = 0;
        stream_block++;
        blocks_accepted++;
        ->block_event;
      end
    end
    in_transfer = 0;
    blk_strobe = 1'b0;

    // Clear the stream on rst_n
    if (rst_n !== 1'b1) begin
      design_up = 0;
      apply_due = 0;
      set_armed = 0;
      if (clk_domain_up) begin
        model_clk_reset();
        stream_go = 0;
        block_open = 0;
        stream_block = 0;
        stream_word = 0;
        second_strobe_due = 0;
        strobes_given = 0;
        vis_stall = 0;
        ready_low_until = 0;
        stall_frame_armed = 0;
      end
      clk_domain_up = 0;
      release_count = 0;
      in_valid = 1'b0;
      vis_ready = 1'b1;
      return;
    end

    // The synchronizer releases the clk domain two edges after rst_n
    if (!clk_domain_up) begin
      release_count++;
      if (release_count < 3) return;
      clk_domain_up = 1;
      design_up = 1;
      strobe_after_reset_due = strobe_after_reset;
      strobe_after_reset = 0;
    end

    // Strobe and first word in the first cycle out of reset
    if (strobe_after_reset_due && !block_open) begin
      strobe_after_reset_due = 0;
      open_block(now);
      strobe_cycle = now;
      offer_cycle = now;
    end

    if (!block_open && stream_go && !strobe_hold && (stream_stop_at < 0 || stream_block < stream_stop_at))
      open_block(now);

    // Strobes
    if (block_open && stream_word == 0 && now == strobe_cycle) begin
      blk_strobe = 1'b1;
      last_strobe_applied = model_strobe();
      if (last_strobe_applied && probes_bound) expect_apply(now);
      if (trace)
        note($sformatf("strobe for block %0d at cycle %0d: eval %b paused %b applied %b, next block number %04h",
                       stream_block, now, model_eval_on, model_paused, last_strobe_applied, model_block_number));
      last_strobe_cycle = now;
      strobes_given++;
      ->strobe_event;
    end
    if (second_strobe_due && now == second_strobe_cycle) begin
      second_strobe_due = 0;
      blk_strobe = 1'b1;
      model_strobe_err = 1;
      last_strobe_cycle = now;
      note($sformatf("second strobe for block %0d", stream_block));
    end

    // Words
    if (block_open && !in_valid && !word_hold && now >= word_available(stream_word) && now >= gap_until) begin
      in_valid = 1'b1;
      in_data = stream_words[stream_word];
    end

    // Visibility ready
    if (now < ready_low_until) vis_ready = 1'b0;
    else if (ready_percent >= 100) vis_ready = 1'b1;
    else vis_ready = (random_below(100) < ready_percent);
  endtask

  // An applied strobe must reach all four partitions on one edge, within the limit
  task automatic expect_apply(longint strobe_cycle_taken);
    if (apply_due) fail($sformatf("strobe in cycle %0d while the one in cycle %0d still waits for ph_apply",
                                  strobe_cycle_taken, apply_strobe_cycle));
    apply_due = 1;
    apply_strobe_cycle = strobe_cycle_taken;
    apply_block = stream_block;
    for (int p = 0; p < 4; p++) apply_cycles[p] = -1;
  endtask

  // A stopped design may switch to an armed set at once, with one more ph_apply that no
  // strobe caused. It must reach all four partitions on one edge, each of them stopped in the
  // cycle before.
  task automatic check_idle_switch(int count, bit stopped, longint cycles [4]);
    bit same;
    same = 1;
    for (int p = 1; p < 4; p++) begin
      if (cycles[p] != cycles[0]) same = 0;
    end
    if (count != 4 || !same)
      fail($sformatf("ph_apply with no applied strobe waiting for it, taken by %0d of 4 partitions in cycles %0d, %0d, %0d and %0d",
                     count, cycles[0], cycles[1], cycles[2], cycles[3]));
    else if (!set_armed)
      fail($sformatf("ph_apply in cycle %0d with no applied strobe waiting for it and no set armed", cycles[0]));
    else if (!stopped)
      fail($sformatf("ph_apply in cycle %0d with no applied strobe waiting for it while a partition runs", cycles[0]));
    else begin
      idle_switches++;
      if (trace) note($sformatf("idle switch to the armed set in cycle %0d", cycles[0]));
    end
    set_armed = 0;
  endtask

  // Count edges from the one that takes the strobe to the one that takes ph_apply
  task automatic check_apply();
    int seen;
    int most;
    bit same;
    int idle_count;
    bit idle_stopped;
    longint idle_cycles [4];
    idle_count = 0;
    idle_stopped = 1;
    for (int p = 0; p < 4; p++) begin
      idle_cycles[p] = -1;
      while (apply_times[p].size() > 0) begin
        realtime taken;
        longint cycle;
        bit stopped;
        taken = apply_times[p].pop_front();
        stopped = apply_stopped[p].pop_front();
        cycle = clock_count - longint'($rtoi((edge_time - taken) / clk_period + 0.5));
        if (apply_due && apply_cycles[p] < 0) begin
          apply_cycles[p] = int'(cycle - apply_strobe_cycle);
        end else if (!apply_due && idle_cycles[p] < 0) begin
          idle_cycles[p] = cycle;
          idle_count++;
          if (!stopped) idle_stopped = 0;
        end else begin
          fail($sformatf("ph_apply taken by partition %0d in cycle %0d with no applied strobe waiting for it", p, cycle));
        end
      end
    end
    if (idle_count > 0) check_idle_switch(idle_count, idle_stopped, idle_cycles);
    if (!apply_due) return;

    seen = 0;
    most = 0;
    same = 1;
    for (int p = 0; p < 4; p++) begin
      if (apply_cycles[p] >= 0) seen++;
      if (apply_cycles[p] > most) most = apply_cycles[p];
      if (apply_cycles[p] != apply_cycles[0]) same = 0;
    end
    if (seen == 4) begin
      if (!same || most > ApplyLimit)
        fail($sformatf("ph_apply taken %0d, %0d, %0d and %0d cycles after the strobe in cycle %0d, limit %0d on one edge",
                       apply_cycles[0], apply_cycles[1], apply_cycles[2], apply_cycles[3], apply_strobe_cycle,
                       ApplyLimit));
      if (most > apply_most) apply_most = most;
      if (trace) note($sformatf("ph_apply %0d cycles after the strobe in cycle %0d", most, apply_strobe_cycle));
      applies_checked++;
      apply_due = 0;
      set_armed = same && stream_block == apply_block && stream_word == 0;
    end else if (clock_count - apply_strobe_cycle >= ApplyLimit) begin
      fail($sformatf("ph_apply taken by %0d of 4 partitions within %0d cycles of the strobe in cycle %0d", seen,
                     ApplyLimit, apply_strobe_cycle));
      apply_due = 0;
    end
  endtask

  // Sample phase, at the falling edge ahead of the next rising edge
  task automatic sample_phase();
    while (probe_errors.size() > 0 && error_count < error_limit) fail(probe_errors.pop_front());

    if (!clk_domain_up) begin
      if (in_ready !== 1'b0) fail("in_ready not low in rst_n or in the two cycles after it");
      if (vis_valid !== 1'b0) fail("vis_valid not low in rst_n or in the two cycles after it");
      for (int p = 0; p < 4; p++) begin
        apply_times[p].delete();
        apply_stopped[p].delete();
      end
      vis_stall = 0;
      return;
    end

    check_apply();

    if ($isunknown(in_ready) || $isunknown(vis_valid)) fail("in_ready or vis_valid unknown");

    // Input handshake
    in_transfer = in_valid && in_ready;
    if (in_valid && !in_ready) begin
      in_ready_low_run++;
      if (in_ready_low_run > in_ready_low_longest) in_ready_low_longest = in_ready_low_run;
    end else begin
      in_ready_low_run = 0;
    end

    // A beat holds while vis_ready is low
    if (vis_stall) begin
      if (vis_valid !== 1'b1 || vis_data !== stall_data || vis_last !== stall_last)
        fail($sformatf("beat %0d changed while vis_ready was low", beat_index));
    end

    if (vis_valid && vis_ready) begin
      check_beat();
      if (beat_index == 1 && stall_frame_armed) begin
        ready_low_until = clock_count + 2 + stall_next_frame;
        stall_frame_armed = 0;
        note($sformatf("vis_ready low for %0d cycles from the first beat", stall_next_frame));
      end
    end
    vis_stall = vis_valid && !vis_ready;
    stall_data = vis_data;
    stall_last = vis_last;
  endtask

  task automatic check_beat();
    logic [31:0] expected;
    if ($isunknown(vis_data) || $isunknown(vis_last)) begin
      fail($sformatf("beat %0d unknown", beat_index));
      return;
    end
    if (frame_tail == frame_head) begin
      fail($sformatf("beat %08h with no frame expected", vis_data));
      return;
    end
    if (beat_index == 0) frame_first_cycle = clock_count;
    expected = frame_ring[frame_head % 8][beat_index];
    if (vis_data !== expected)
      fail($sformatf("frame %0d beat %0d is %08h, expected %08h", frames_checked, beat_index, vis_data, expected));
    if (vis_last !== (beat_index == FrameBeats - 1))
      fail($sformatf("frame %0d beat %0d has vis_last %b", frames_checked, beat_index, vis_last));
    beat_index++;
    if (beat_index == FrameBeats) begin
      beat_index = 0;
      frame_head++;
      frames_checked++;
      note($sformatf("frame %0d checked", frames_checked - 1));
    end
  endtask

  initial begin : clk_engine
    wait (setup_done);
    forever begin
      @(posedge clk);
      clock_count++;
      edge_time = $realtime;
      #(clk_period / 4.0);
      drive_phase();
      @(negedge clk);
      sample_phase();
    end
  end

  // ------------------------------------------------------------------
  // AHB-Lite master
  // ------------------------------------------------------------------

  logic [11:0] xfer_address [160];
  logic [31:0] xfer_data [160];
  bit xfer_write [160];
  logic [2:0] xfer_size [160];
  bit xfer_error [160];
  int xfer_waits [160];
  int xfer_resp_cycles [160];
  int xfer_count;
  bit xfer_burst;
  bit xfer_aborted;

  task automatic hclk_step();
    @(posedge hclk);
    #(HclkDrive);
  endtask

  task automatic ahb_idle();
    hsel = 1'b0;
    htrans = TransIdle;
    hburst = 3'b000;
  endtask

  // Tests queue transfers and hand them to the one master process
  bit ahb_busy = 1'b0;
  bit ahb_align;

  task automatic ahb_run(bit align = 1);
    ahb_align = align;
    ahb_busy = 1;
    wait (!ahb_busy);
  endtask

  initial begin : ahb_master
    forever begin
      wait (ahb_busy);
      ahb_execute();
      ahb_busy = 0;
    end
  end

  // Run the queued transfers, pipelined; the master drops them on hresetn
  task automatic ahb_execute();
    int issued;
    int completed;
    int data_index;
    bit data_active;
    bit ready;
    issued = 0;
    completed = 0;
    data_active = 0;
    data_index = 0;
    xfer_aborted = 0;
    for (int k = 0; k < xfer_count; k++) begin
      xfer_waits[k] = 0;
      xfer_resp_cycles[k] = 0;
      xfer_error[k] = 0;
    end
    if (ahb_align) hclk_step();
    while (completed < xfer_count) begin
      if (hresetn !== 1'b1) begin
        xfer_aborted = 1;
        ahb_idle();
        return;
      end
      if (issued < xfer_count) begin
        hsel = 1'b1;
        htrans = (issued > 0 && xfer_burst) ? TransSeq : TransNonseq;
        hburst = xfer_burst ? 3'b001 : 3'b000;
        haddr = xfer_address[issued];
        hwrite = xfer_write[issued];
        hsize = xfer_size[issued];
      end else begin
        ahb_idle();
      end
      if (data_active) hwdata = xfer_write[data_index] ? xfer_data[data_index] : random_next();
      @(negedge hclk);
      if (hresetn !== 1'b1) continue;
      ready = hready;
      if ($isunknown(hreadyout) || $isunknown(hresp)) fail("hreadyout or hresp unknown");
      if (data_active) begin
        if (hresp) xfer_resp_cycles[data_index]++;
        if (!ready) xfer_waits[data_index]++;
        if (ready) begin
          xfer_error[data_index] = hresp;
          if (!xfer_write[data_index]) xfer_data[data_index] = hrdata;
          completed++;
          data_active = 0;
        end else if (xfer_waits[data_index] > 400) begin
          fail($sformatf("AHB access to %03h waits over 400 cycles", xfer_address[data_index]));
          ahb_idle();
          return;
        end
      end else if (hresp !== 1'b0) begin
        fail("hresp high outside a data phase");
      end
      if (ready && issued < xfer_count) begin
        data_index = issued;
        issued++;
        data_active = 1;
      end
      hclk_step();
    end
    ahb_idle();
  endtask

  task automatic queue_clear();
    xfer_count = 0;
    xfer_burst = 0;
  endtask

  task automatic queue_access(bit write, logic [11:0] address, logic [31:0] data, logic [2:0] size = SizeWord);
    xfer_write[xfer_count] = write;
    xfer_address[xfer_count] = address;
    xfer_data[xfer_count] = data;
    xfer_size[xfer_count] = size;
    xfer_count++;
  endtask

  // OKAY, and no wait state on a register
  task automatic check_okay(int index);
    if (xfer_aborted) return;
    if (xfer_error[index] || xfer_resp_cycles[index] != 0)
      fail($sformatf("AHB access to %03h answered ERROR", xfer_address[index]));
    if (xfer_address[index] < AddrCoef && xfer_waits[index] != 0)
      fail($sformatf("register access to %03h took %0d wait states", xfer_address[index], xfer_waits[index]));
  endtask

  function automatic void track_register_write(logic [11:0] address, logic [31:0] data);
    case (address)
      AddrCtrl: reg_ctrl = data[2:0];
      AddrIntlen: reg_intlen = data[15:0];
      AddrEpoch: reg_epoch = data[15:0];
      AddrSkychan: reg_skychan = data[15:0];
      default: ;
    endcase
  endfunction

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    queue_clear();
    queue_access(1, address, data);
    ahb_run();
    check_okay(0);
    track_register_write(address, data);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    queue_clear();
    queue_access(0, address, '0);
    ahb_run();
    check_okay(0);
    data = xfer_data[0];
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected) fail($sformatf("%s: %03h reads %08h, expected %08h", what, address, data, expected));
  endtask

  // Coefficient words through the window, as one burst
  task automatic coef_write_words(int first, int count, bit burst = 1);
    queue_clear();
    xfer_burst = burst;
    for (int w = first; w < first + count; w++) begin
      queue_access(1, AddrCoef + 12'(8 * w), written_coef[w][31:0]);
      queue_access(1, AddrCoef + 12'(8 * w + 4), written_coef[w][63:32]);
    end
    ahb_run();
    for (int k = 0; k < xfer_count; k++) check_okay(k);
    for (int w = first; w < first + count; w++) model_coef[w] = written_coef[w];
  endtask

  task automatic coef_read_all(output logic [63:0] words [64]);
    for (int part = 0; part < 2; part++) begin
      queue_clear();
      xfer_burst = 1;
      for (int w = 32 * part; w < 32 * part + 32; w++) begin
        queue_access(0, AddrCoef + 12'(8 * w), '0);
        queue_access(0, AddrCoef + 12'(8 * w + 4), '0);
      end
      ahb_run();
      for (int k = 0; k < xfer_count; k++) check_okay(k);
      for (int w = 0; w < 32; w++) words[32 * part + w] = {xfer_data[2 * w + 1], xfer_data[2 * w]};
    end
  endtask

  task automatic wait_status(int bit_index, logic value, string what, int limit = 1500);
    logic [31:0] status;
    for (int k = 0; k < limit; k++) begin
      ahb_read(AddrStatus, status);
      if (status[bit_index] === value) return;
    end
    fail($sformatf("STATUS bit %0d never read %b (%s)", bit_index, value, what));
  endtask

  // STATUS bits [4:0]: STROBE_ERR, SET_READY, PAUSED_IDLE, EVAL_ON, RUNNING
  task automatic expect_status(logic [4:0] expected, string what, logic [4:0] mask = 5'b11111);
    logic [31:0] status;
    ahb_read(AddrStatus, status);
    if (status[31:5] !== '0 || (status[4:0] & mask) !== (expected & mask))
      fail($sformatf("%s: STATUS %05b, expected %05b", what, status[4:0], expected));
  endtask

  // ------------------------------------------------------------------
  // Software sequences
  // ------------------------------------------------------------------

  task automatic write_ctrl(logic [2:0] value);
    ahb_write(AddrCtrl, {29'd0, value});
  endtask

  task automatic configure(int intlen, logic [15:0] epoch, logic [15:0] skychan);
    queue_clear();
    xfer_burst = 1;
    queue_access(1, AddrIntlen, 32'(intlen));
    queue_access(1, AddrEpoch, {16'd0, epoch});
    queue_access(1, AddrSkychan, {16'd0, skychan});
    ahb_run();
    for (int k = 0; k < 3; k++) begin
      check_okay(k);
      track_register_write(xfer_address[k], xfer_data[k]);
    end
  endtask

  // SET_READY can still show the earlier set until the clk domain has seen CTRL
  // and STATUS has followed it, so software waits that long before it polls
  task automatic status_settle();
    repeat (8) @(posedge hclk);
  endtask

  // Rising EVAL_EN loads EPOCH and evaluates the first set
  task automatic enable_evaluation();
    write_ctrl(reg_ctrl | 3'b010);
    status_settle();
    model_eval_on = 1;
    model_block_number = reg_epoch;
    model_skychan = reg_skychan;
    model_paused = reg_ctrl[CtrlPause];
    model_set_ready = 0;
    model_set_pending = 0;
    wait_status(StatusSetReady, 1'b1, "first set after EVAL_EN");
    model_set_ready = 1;
  endtask

  // RUNNING follows ENABLE through the two synchronizers, well within 16 hclk cycles
  task automatic start_running();
    realtime written;
    write_ctrl(reg_ctrl | 3'b001);
    written = $realtime;
    model_start_running();
    wait_status(StatusRunning, 1'b1, "start");
    if ($realtime - written > 16 * HclkPeriod)
      fail($sformatf("RUNNING read high %0.0f ns after ENABLE was written", $realtime - written));
  endtask

  // Stop at a block boundary: hold the stream, then clear ENABLE
  task automatic stop_running();
    stream_go = 0;
    wait (!block_open);
    write_ctrl(reg_ctrl & 3'b110);
    wait_status(StatusRunning, 1'b0, "stop");
    model_running = 0;
  endtask

  task automatic pause_evaluation();
    write_ctrl(reg_ctrl | 3'b100);
    model_paused = 1;
    wait_status(StatusPausedIdle, 1'b1, "pause");
  endtask

  task automatic resume_evaluation(bit wait_ready = 1);
    write_ctrl(reg_ctrl & 3'b011);
    model_paused = 0;
    model_set_ready = 0;
    model_set_pending = 0;
    if (wait_ready) begin
      status_settle();
      wait_status(StatusSetReady, 1'b1, "set after resume");
      model_set_ready = 1;
    end
  endtask

  task automatic wait_blocks(int count);
    int target;
    target = blocks_accepted + count;
    while (blocks_accepted < target) @(block_event);
  endtask

  // Stream exactly this many more blocks, then hold the stream
  task automatic run_blocks(int count);
    stream_stop_at = stream_block + count;
    stream_go = 1;
    wait_blocks(count);
    stream_go = 0;
    stream_stop_at = -1;
  endtask

  // Stream until the integration in progress is complete
  task automatic finish_integration();
    int remaining;
    remaining = (integration_blocks == 0 && !block_open) ? 0 : model_intlen - integration_blocks;
    if (remaining > 0) run_blocks(remaining);
    stream_go = 0;
    wait (!block_open);
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_frames(int limit_cycles = 60000);
    longint start;
    start = clock_count;
    while (frames_checked < frames_expected || beat_index != 0) begin
      @(posedge clk);
      if (clock_count - start > limit_cycles) begin
        fail($sformatf("frames not drained: %0d of %0d checked", frames_checked, frames_expected));
        return;
      end
    end
  endtask

  // Random polynomials whose phases move between blocks
  function automatic void random_polynomials();
    for (int i = 0; i < Inputs; i++) begin
      written_coef[3 * i] = random_word64();
      written_coef[3 * i + 1] = {{34{random_next() % 2 == 1}}, 30'(random_next())};
      written_coef[3 * i + 2] = {{44{random_next() % 2 == 1}}, 20'(random_next())};
    end
    for (int w = 48; w < 64; w++) written_coef[w] = random_word64();
  endfunction

  // Usual start: polynomials, registers, first set, running
  task automatic bring_up(int intlen, logic [15:0] epoch, logic [15:0] skychan, bit evaluate = 1);
    coef_write_words(0, 48);
    configure(intlen, epoch, skychan);
    if (evaluate) enable_evaluation();
    start_running();
    if (evaluate) expect_status(5'b01011, "after start");
    else expect_status(5'b00001, "after start", 5'b10111);
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  task automatic pulse_rst_n(int cycles);
    @(posedge clk);
    #(clk_period / 8.0);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(clk_period / 8.0);
    rst_n = 1'b1;
  endtask

  function automatic void registers_reset();
    reg_ctrl = 0;
    reg_intlen = 3;
    reg_epoch = 0;
    reg_skychan = 0;
  endfunction

  // hresetn falls after the master has driven its cycle and rises just after an edge
  task automatic pulse_hresetn(int cycles);
    @(posedge hclk);
    #(HclkResetEdge);
    hresetn = 1'b0;
    ahb_idle();
    registers_reset();
    repeat (cycles) @(posedge hclk);
    #(HclkDrive / 2.0);
    hresetn = 1'b1;
  endtask

  // hreadyout is high during hresetn
  initial begin : hresetn_monitor
    wait (resets_applied);
    forever begin
      @(negedge hclk);
      if (hresetn === 1'b0 && hreadyout !== 1'b1) fail("hreadyout low during hresetn");
      if (hresetn === 1'b0 && hresp !== 1'b0) fail("hresp high during hresetn");
    end
  end

  task automatic power_on_reset();
    rst_n = 1'b0;
    hresetn = 1'b0;
    registers_reset();
    repeat (6) @(posedge hclk);
    #(HclkDrive / 2.0);
    hresetn = 1'b1;
    @(posedge clk);
    #(clk_period / 8.0);
    rst_n = 1'b1;
    resets_applied = 1;
    repeat (4) @(posedge clk);
  endtask

  // ------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------

  // Sustained traffic and throughput
  task automatic test_workload();
    real sample_cycles;
    random_polynomials();
    bring_up(3, 16'(random_next()), 16'(random_next()));
    run_blocks(8);
    sample_cycles = real'(block_first_accept[6] - block_first_accept[2]) / 256.0;
    $display("FIGURE sample_cycles %0.3f", sample_cycles);
    $display("FIGURE array_cells 8");
    if (sample_cycles > 60.0) fail($sformatf("%0.3f cycles a sample, more than 60", sample_cycles));
    wait_frames();
    if (frames_checked != 2) fail($sformatf("%0d frames, expected 2", frames_checked));
    expect_status(5'b01011, "after the workload");
    stop_running();
  endtask

  // Fringe steps a quarter turn a block on one input of each group
  task automatic test_phase_step();
    int paces [3];
    paces[0] = 24;
    paces[1] = 30;
    paces[2] = 31;
    random_polynomials();
    for (int group = 0; group < 4; group++) begin
      int i;
      i = 4 * group + (group + 1) % 4;
      written_coef[3 * i + 1] = 64'h0000_0000_4000_0000;
      written_coef[3 * i + 2] = '0;
    end
    bring_up(3, 16'h0010, 16'h0405);
    strobe_lead_max = 6;
    stream_go = 1;
    for (int k = 0; k < 3; k++) begin
      pace_cycles = paces[k];
      note($sformatf("input paced at %0d cycles a sample", paces[k]));
      stream_stop_at = 6 * (k + 1);
      wait_blocks(6);
    end
    stream_go = 0;
    stream_stop_at = -1;
    wait_frames();
    if (frames_checked != 6) fail($sformatf("%0d frames, expected 6", frames_checked));
    expect_status(5'b01011, "after the phase steps");
    stop_running();
  endtask

  // First frames after enable and resume, strobes that find no set
  task automatic test_first_frame();
    logic [31:0] status;
    random_polynomials();
    for (int i = 0; i < Inputs; i += 2) begin
      written_coef[3 * i] = 64'h0000_0000_8000_0000;
      written_coef[3 * i + 1] = '0;
      written_coef[3 * i + 2] = '0;
    end
    bring_up(3, 16'hFFFE, 16'h0001);

    note("first integration after enable");
    stream_go = 1;
    wait_blocks(3);
    wait_frames();

    note("pause and resume with new polynomials");
    strobe_hold = 1;
    pause_evaluation();
    random_polynomials();
    coef_write_words(0, 48);
    resume_evaluation();
    strobe_hold = 0;
    wait_blocks(3);
    wait_frames();
    expect_status(5'b00011, "after resume", 5'b10111);

    note("strobes while paused and before the set is ready");
    @(strobe_event);
    pause_evaluation();
    wait_blocks(2);
    strobe_hold = 1;
    wait (!block_open);
    wait_clk(10);
    expect_status(5'b10111, "strobes while paused", 5'b10111);
    random_polynomials();
    coef_write_words(36, 12);
    resume_evaluation(0);
    strobe_hold = 0;
    @(strobe_event);
    if (last_strobe_applied) fail("model applied a set before SET_READY");
    status_settle();
    wait_status(StatusSetReady, 1'b1, "set after the early strobe");
    model_set_ready = 1;
    wait_blocks(3);
    wait_frames();
    expect_status(5'b10011, "STROBE_ERR is sticky", 5'b10111);

    note("evaluation off while running");
    wait (block_open);
    write_ctrl(3'b001);
    model_eval_on = 0;
    wait_status(StatusEvalOn, 1'b0, "evaluation off");
    wait_blocks(4);
    stop_running();
    wait_frames();

    note("restart clears STROBE_ERR, INTLEN 1 acts as 3");
    ahb_write(AddrIntlen, 1);
    start_running();
    expect_status(5'b00001, "after restart", 5'b10111);
    stream_go = 1;
    wait_blocks(2);
    strobe_hold = 1;
    wait (!block_open);
    enable_evaluation();
    expect_status(5'b01011, "evaluation on while running");

    note("second strobe for one block");
    double_strobe_delay = 1030;
    strobe_hold = 0;
    wait_blocks(2);
    expect_status(5'b10011, "after the second strobe", 5'b10111);
    finish_integration();
    wait_frames();
    if (frames_checked < 6) fail($sformatf("%0d frames, expected 6 at least", frames_checked));
    stop_running();
  endtask

  // Pause and coefficient rewrite at offsets after a strobe
  int sweep_step;

  task automatic test_pause_sweep();
    logic [63:0] polynomials [2][6];
    int rewrites;
    random_polynomials();
    for (int set = 0; set < 2; set++) begin
      for (int k = 0; k < 6; k++) polynomials[set][k] = random_word64();
    end
    bring_up(3, 16'(random_next()), 16'(random_next()));
    stream_go = 1;
    rewrites = 0;
    for (int offset = 0; offset <= 150; offset += sweep_step) begin
      @(strobe_event);
      wait_clk(offset);
      strobe_hold = 1;
      pause_evaluation();
      for (int k = 0; k < 3; k++) begin
        written_coef[36 + k] = polynomials[rewrites % 2][k] >> (k * 20);
        written_coef[45 + k] = polynomials[rewrites % 2][3 + k] >> (k * 20);
      end
      coef_write_words(36, 3);
      coef_write_words(45, 3);
      resume_evaluation();
      strobe_hold = 0;
      rewrites++;
      if (offset % 50 == 0) note($sformatf("pause %0d cycles after a strobe", offset));
    end
    finish_integration();
    wait_frames();
    note($sformatf("%0d rewrites, step %0d cycles, %0d frames", rewrites, sweep_step, frames_checked));
    expect_status(5'b01011, "after the sweep");
    stop_running();
  endtask

  // vis_ready held low from the first beat
  task automatic test_stall();
    random_polynomials();
    bring_up(3, 16'(random_next()), 16'(random_next()));
    stream_go = 1;
    stall_next_frame = 2000;
    stall_frame_armed = 1;
    wait (frames_checked == 1);
    in_ready_low_longest = 0;
    stall_next_frame = 10000;
    stall_frame_armed = 1;
    wait (frames_checked == 2);
    note($sformatf("in_ready held a word for up to %0d cycles", in_ready_low_longest));
    if (in_ready_low_longest < 1000) fail("in_ready did not fall during the long stall");
    wait_blocks(2);
    finish_integration();
    wait_frames();
    expect_status(5'b01011, "after the stalls");
    stop_running();
  endtask

  // Random vis_ready, word gaps and strobe positions
  task automatic test_backpressure();
    random_polynomials();
    bring_up(4, 16'(random_next()), 16'(random_next()));
    gap_percent = 20;
    ready_percent = 55;
    strobe_lead_max = 40;
    first_word_delay_max = 40;
    run_blocks(12);
    wait_frames();
    if (frames_checked != 3) fail($sformatf("%0d frames, expected 3", frames_checked));
    expect_status(5'b01011, "after back-pressure");
    stop_running();
  endtask

  // Register file, decode and responses
  task automatic test_ahb();
    logic [63:0] words [64];

    note("reset values");
    expect_register(AddrCtrl, 0, "CTRL reset");
    expect_register(AddrStatus, 0, "STATUS reset");
    expect_register(AddrIntlen, 3, "INTLEN reset");
    expect_register(AddrEpoch, 0, "EPOCH reset");
    expect_register(AddrSkychan, 0, "SKYCHAN reset");

    note("write and read back");
    ahb_write(AddrIntlen, 32'hFFFF_A5C3);
    expect_register(AddrIntlen, 32'h0000_A5C3, "INTLEN");
    ahb_write(AddrEpoch, 32'h1234_5A3C);
    expect_register(AddrEpoch, 32'h0000_5A3C, "EPOCH");
    ahb_write(AddrSkychan, 32'hBEEF_C35A);
    expect_register(AddrSkychan, 32'h0000_C35A, "SKYCHAN");
    ahb_write(AddrCtrl, 32'hFFFF_FFFC);
    expect_register(AddrCtrl, 32'h0000_0004, "CTRL");
    expect_status(5'b00000, "PAUSE without evaluation", 5'b11011);
    ahb_write(AddrCtrl, 0);
    ahb_write(AddrStatus, 32'hFFFF_FFFF);
    expect_register(AddrStatus, 0, "STATUS is read-only");
    for (int k = 0; k < 16; k++) begin
      logic [15:0] value;
      value = 16'h0001 << k;
      ahb_write(AddrIntlen, {16'hFFFF, value});
      ahb_write(AddrEpoch, {16'h0, ~value});
      ahb_write(AddrSkychan, {16'h0, value});
      expect_register(AddrIntlen, {16'h0, value}, "INTLEN walking one");
      expect_register(AddrEpoch, {16'h0, ~value}, "EPOCH walking zero");
      expect_register(AddrSkychan, {16'h0, value}, "SKYCHAN walking one");
    end
    for (int k = 0; k < 3; k++) begin
      ahb_write(AddrCtrl, 32'(1 << k));
      expect_register(AddrCtrl, 32'(1 << k), "CTRL walking one");
      ahb_write(AddrCtrl, 0);
    end
    wait_status(StatusRunning, 1'b0, "after ENABLE pulse");

    note("pipelined register burst");
    queue_clear();
    xfer_burst = 1;
    queue_access(1, AddrIntlen, 32'h0000_0007);
    queue_access(1, AddrEpoch, 32'h0000_0102);
    queue_access(1, AddrSkychan, 32'h0000_0304);
    queue_access(0, AddrIntlen, 0);
    queue_access(0, AddrEpoch, 0);
    queue_access(0, AddrSkychan, 0);
    ahb_run();
    for (int k = 0; k < 6; k++) check_okay(k);
    if (xfer_data[3] !== 32'h7 || xfer_data[4] !== 32'h102 || xfer_data[5] !== 32'h304)
      fail($sformatf("burst read back %08h %08h %08h", xfer_data[3], xfer_data[4], xfer_data[5]));

    note("unmapped addresses");
    for (int k = 0; k < 12; k++) begin
      logic [11:0] address;
      case (k)
        0: address = 12'h014;
        1: address = 12'h018;
        2: address = 12'h020;
        3: address = 12'h040;
        4: address = 12'h080;
        5: address = 12'h100;
        6: address = 12'h200;
        7: address = 12'h3FC;
        8: address = 12'h600;
        9: address = 12'h800;
        10: address = 12'hC00;
        default: address = 12'hFFC;
      endcase
      ahb_write(address, 32'hFFFF_FFFF);
      expect_register(address, 0, "unmapped");
    end
    expect_register(AddrIntlen, 32'h7, "INTLEN after unmapped writes");
    expect_register(AddrEpoch, 32'h102, "EPOCH after unmapped writes");
    expect_register(AddrSkychan, 32'h304, "SKYCHAN after unmapped writes");
    expect_register(AddrCtrl, 0, "CTRL after unmapped writes");

    note("byte, halfword and doubleword accesses are refused");
    for (int k = 0; k < 8; k++) begin
      queue_clear();
      queue_access(k % 2 == 0, (k < 4) ? AddrIntlen : AddrCoef + 12'h010, 32'hFFFF_FFFF,
                   (k % 4 < 2) ? SizeByte : SizeHalf);
      if (k == 7) xfer_size[0] = 3'b011;
      ahb_run();
      if (!xfer_error[0] || xfer_waits[0] != 1 || xfer_resp_cycles[0] != 2)
        fail($sformatf("size %0d access: error %b, %0d waits, %0d ERROR cycles", xfer_size[0], xfer_error[0],
                       xfer_waits[0], xfer_resp_cycles[0]));
      expect_register(AddrIntlen, 32'h7, "INTLEN after an ERROR access");
    end

    note("unselected, IDLE, BUSY and stalled transfers");
    hclk_step();
    hsel = 1'b0;
    htrans = TransNonseq;
    hwrite = 1'b1;
    hsize = SizeWord;
    haddr = AddrIntlen;
    hclk_step();
    hwdata = 32'h55;
    hsel = 1'b1;
    htrans = TransIdle;
    hclk_step();
    hwdata = 32'h66;
    htrans = TransBusy;
    hclk_step();
    hwdata = 32'h77;
    htrans = TransNonseq;
    other_slave_ready = 1'b0;
    hclk_step();
    other_slave_ready = 1'b1;
    hwdata = 32'h88;
    ahb_idle();
    hclk_step();
    expect_register(AddrIntlen, 32'h7, "INTLEN after ignored transfers");

    note("coefficient window, both halves");
    for (int w = 0; w < 64; w++) written_coef[w] = random_word64();
    coef_write_words(0, 64, 0);
    coef_read_all(words);
    for (int w = 0; w < 64; w++) begin
      if (words[w] !== written_coef[w])
        fail($sformatf("coefficient %0d reads %016h, wrote %016h", w, words[w], written_coef[w]));
    end
    written_coef[17][31:0] = 32'h0BAD_F00D;
    queue_clear();
    queue_access(1, AddrCoef + 12'(8 * 17), 32'h0BAD_F00D);
    ahb_run();
    check_okay(0);
    written_coef[40][63:32] = 32'hCAFE_0123;
    queue_clear();
    queue_access(1, AddrCoef + 12'(8 * 40 + 4), 32'hCAFE_0123);
    ahb_run();
    check_okay(0);
    coef_read_all(words);
    for (int w = 0; w < 64; w++) begin
      if (words[w] !== written_coef[w]) fail($sformatf("coefficient %0d reads %016h after half writes", w, words[w]));
    end

    note("hresetn clears the registers and keeps the coefficients");
    ahb_write(AddrEpoch, 32'h99);
    ahb_write(AddrSkychan, 32'h98);
    write_ctrl(3'b100);
    pulse_hresetn(2);
    expect_register(AddrCtrl, 0, "CTRL after hresetn");
    expect_register(AddrIntlen, 3, "INTLEN after hresetn");
    expect_register(AddrEpoch, 0, "EPOCH after hresetn");
    expect_register(AddrSkychan, 0, "SKYCHAN after hresetn");
    coef_read_all(words);
    for (int w = 0; w < 64; w++) begin
      if (words[w] !== written_coef[w]) fail($sformatf("coefficient %0d changed by hresetn", w));
    end
  endtask

  // Accesses, strobes and words right after each reset ends
  task automatic test_reset_first();
    int frames_before;
    random_polynomials();
    coef_write_words(0, 64);

    note("hresetn of 2 cycles, CTRL written in the first address phase after it");
    ahb_write(AddrEpoch, 32'h77);
    pulse_hresetn(2);
    queue_clear();
    queue_access(1, AddrCtrl, 32'h4);
    ahb_run(0);
    check_okay(0);
    track_register_write(AddrCtrl, 32'h4);
    expect_register(AddrCtrl, 32'h4, "CTRL written right after hresetn");
    expect_register(AddrEpoch, 32'h0, "EPOCH after hresetn");
    write_ctrl(3'b000);

    note("coefficient read waits for the clk domain to leave rst_n");
    fork
      begin
        queue_clear();
        queue_access(0, AddrCoef + 12'(8 * 29 + 4), 0);
        ahb_run();
        check_okay(0);
        if (xfer_data[0] !== written_coef[29][63:32]) fail("coefficient read across rst_n returned wrong data");
        if (xfer_waits[0] < 40) fail($sformatf("coefficient read done in %0d wait states during rst_n", xfer_waits[0]));
      end
      begin
        @(posedge clk);
        #(clk_period / 8.0);
        rst_n = 1'b0;
        wait_clk(160);
        #(clk_period / 8.0);
        rst_n = 1'b1;
      end
    join

    note("rst_n of 3 cycles, strobe and word in the first cycle after it");
    strobe_after_reset = 1;
    pulse_rst_n(3);
    configure(3, 16'h8000, 16'h0101);
    enable_evaluation();
    start_running();
    stream_stop_at = 3;
    stream_go = 1;
    wait_blocks(3);
    stream_go = 0;
    stream_stop_at = -1;
    if (strobes_given != 3) fail($sformatf("%0d strobes for 3 blocks", strobes_given));
    wait_frames();
    if (frames_checked != 1) fail("no frame after the start right after rst_n");
    expect_status(5'b01011, "after the first frame");

    note("both resets at their minimum length");
    stream_go = 0;
    wait (!block_open);
    strobe_after_reset = 1;
    fork
      pulse_rst_n(3);
    join_none
    pulse_hresetn(2);
    queue_clear();
    queue_access(1, AddrIntlen, 32'h5);
    ahb_run(0);
    check_okay(0);
    track_register_write(AddrIntlen, 32'h5);
    expect_register(AddrIntlen, 32'h5, "INTLEN written right after both resets");
    wait_clk(10);
    expect_status(5'b00000, "after both resets");
    frames_before = frames_checked;
    coef_write_words(0, 48);
    configure(5, 16'h0042, 16'h0333);
    enable_evaluation();
    start_running();
    stream_stop_at = 10;
    stream_go = 1;
    wait_blocks(10);
    stream_go = 0;
    stream_stop_at = -1;
    wait_frames();
    if (frames_checked != frames_before + 2) fail($sformatf("%0d frames, expected 2", frames_checked - frames_before));
    expect_status(5'b01011, "after restart from both resets");
    stop_running();
  endtask

  // A stop with no block in flight has nothing to wait for, so RUNNING must
  // fall well within one block time (3,840 clk cycles, about 2,000 hclk cycles)
  localparam int StopIdleLimit = 40;

  task automatic stop_empty();
    realtime written;
    write_ctrl(reg_ctrl & 3'b110);
    written = $realtime;
    wait_status(StatusRunning, 1'b0, "stop with no block in flight");
    model_running = 0;
    if ($realtime - written > StopIdleLimit * HclkPeriod)
      fail($sformatf("RUNNING fell %0.0f ns after ENABLE was cleared, with no block in flight", $realtime - written));
    if (trace) note($sformatf("stop with no block in flight took %0.0f ns", $realtime - written));
  endtask

  // Restart after rst_n alone, without evaluation
  task automatic restart_plain(bit stop_first);
    write_ctrl(3'b000);
    if (stop_first) begin
      start_running();
      stop_empty();
    end
    start_running();
  endtask

  localparam int BlockCycles = 3840;
  localparam int BlockEndDelays = 12;
  localparam int AccumLeads = 7;
  localparam int AccumLeadFirst = 40;
  localparam int AccumLeadStep = 8;

  // Pulse rst_n at the end of each partition's block and in the last accumulation
  task automatic reset_sweep();
    int frames_before;
    longint target;

    note("rst_n just after each partition's last word of a block");
    write_ctrl(3'b000);
    model_eval_on = 0;
    start_running();
    stream_go = 1;
    for (int trial = 0; trial < 4 * BlockEndDelays; trial++) begin
      int part;
      int delay;
      part = trial % 4;
      delay = trial / 4;
      watch_word = WordsPerBlock - WordsPerSample + 6 * part + 5;
      watch_seen = 0;
      wait (watch_seen);
      watch_word = -1;
      wait_clk(delay);
      if (trace) note($sformatf("rst_n %0d cycles after the last word of partition %0d", delay + 1, part));
      word_hold = 1;
      strobe_after_reset = 1;
      pulse_rst_n(3);
      restart_plain(1);
      word_hold = 0;
      stream_go = 1;
    end
    note($sformatf("%0d resets at block ends, each followed by a stop with no block in flight", 4 * BlockEndDelays));

    // Frame 1 of a run follows frame 0 by exactly one integration while the input keeps up
    note("rst_n in the last accumulation of the second integration");
    for (int trial = 0; trial < AccumLeads; trial++) begin
      int lead;
      lead = AccumLeadFirst - AccumLeadStep * trial;
      frames_before = frames_checked;
      wait (frames_checked == frames_before + 1);
      target = frame_first_cycle + longint'(model_intlen * BlockCycles - lead);
      while (clock_count < target) @(posedge clk);
      note($sformatf("rst_n at %0d cycles from the expected first beat of frame 1", -lead));
      strobe_after_reset = 1;
      pulse_rst_n(3);
      restart_plain(0);
      stream_go = 1;
    end

    note("first frames after the last rst_n");
    frames_before = frames_checked;
    wait (frames_checked == frames_before + 2);
    stop_running();
    wait_frames();
  endtask

  // Each reset alone in mid-traffic
  task automatic test_reset_traffic();
    int blocks_before;
    random_polynomials();
    bring_up(3, 16'h0100, 16'h0777);
    stream_go = 1;

    note("rst_n alone while a frame drains");
    wait (frames_checked == 0 && beat_index >= 1000);
    pulse_rst_n(3);
    wait_clk(12);
    expect_register(AddrCtrl, 32'h3, "CTRL kept through rst_n");
    expect_status(5'b00000, "after rst_n");
    write_ctrl(3'b011);
    wait_clk(20);
    expect_status(5'b00000, "EVAL_EN and ENABLE written again without a low");
    coef_write_words(0, 48);
    write_ctrl(3'b000);
    enable_evaluation();
    start_running();
    stream_go = 1;
    wait_blocks(4);

    note("hresetn alone while a frame drains");
    wait (beat_index >= 200 && stream_word >= 1 && stream_word < 1500);
    blocks_before = blocks_accepted;
    stream_go = 0;
    pulse_hresetn(2);
    model_eval_on = 0;
    wait (!block_open);
    wait_status(StatusRunning, 1'b0, "stop after hresetn");
    model_running = 0;
    wait_frames();
    if (blocks_accepted != blocks_before + 1) fail("the stop after hresetn did not end the current block");
    expect_status(5'b00000, "after the stop", 5'b10111);

    note("hresetn near a block end with INTLEN 100");
    configure(100, 16'hABCD, 16'h0011);
    enable_evaluation();
    start_running();
    stream_go = 1;
    wait_blocks(2);
    wait (stream_word >= WordsPerBlock - 16);
    stream_go = 0;
    pulse_hresetn(2);
    model_eval_on = 0;
    wait (!block_open);
    wait_status(StatusRunning, 1'b0, "stop after hresetn");
    model_running = 0;
    wait_clk(3000);
    if (frames_checked != frames_expected || beat_index != 0) fail("a frame came out of a partial integration");

    note("restart after hresetn");
    configure(3, 16'h1000, 16'h0123);
    enable_evaluation();
    start_running();
    stream_go = 1;
    wait_blocks(3);

    note("both resets while a frame drains");
    wait (beat_index >= 100);
    fork
      pulse_rst_n(3);
      pulse_hresetn(2);
    join
    wait_clk(12);
    expect_status(5'b00000, "after both resets");
    coef_write_words(0, 48);
    configure(3, 16'h2000, 16'h0321);
    enable_evaluation();
    start_running();
    run_blocks(3);
    wait_frames();
    expect_status(5'b01011, "after restart");
    stop_running();

    reset_sweep();
  endtask

  // Resets in each cycle of a coefficient write
  task automatic test_coef_reset();
    logic [63:0] words [64];
    int cycles;
    int word;
    bit high;
    logic [31:0] value;
    logic [31:0] old_half;
    logic [31:0] got;
    int changed;

    for (int w = 0; w < 64; w++) written_coef[w] = random_word64();
    coef_write_words(0, 64);

    note("length of a write with the evaluator busy");
    write_ctrl(3'b010);
    write_ctrl(3'b000);
    write_ctrl(3'b010);
    queue_clear();
    queue_access(1, AddrCoef + 12'(8 * 45), written_coef[45][31:0]);
    ahb_run();
    check_okay(0);
    cycles = xfer_waits[0] + 1;
    note($sformatf("coefficient write takes %0d data cycles", cycles));
    write_ctrl(3'b000);

    note("hresetn in each cycle of the write");
    for (int j = 0; j <= cycles + 1; j++) begin
      word = (j * 7 + 3) % 64;
      high = j[0];
      value = random_next();
      old_half = high ? written_coef[word][63:32] : written_coef[word][31:0];
      write_ctrl(3'b010);
      fork
        begin
          queue_clear();
          queue_access(1, AddrCoef + 12'(8 * word + 4 * high), value);
          ahb_run();
        end
        begin
          @(posedge hclk);
          #(HclkDrive);
          repeat (j) @(posedge hclk);
          #(HclkResetEdge - HclkDrive);
          hresetn = 1'b0;
          registers_reset();
          repeat (2) @(posedge hclk);
          #(HclkDrive / 2.0);
          hresetn = 1'b1;
        end
      join
      queue_clear();
      queue_access(0, AddrStatus, 0);
      ahb_run(0);
      check_okay(0);
      coef_read_all(words);
      got = high ? words[word][63:32] : words[word][31:0];
      if (got === value) begin
        if (high) written_coef[word][63:32] = value;
        else written_coef[word][31:0] = value;
      end else if (got !== old_half) begin
        fail($sformatf("hresetn in cycle %0d: word %0d reads %08h, neither old nor new", j, word, got));
      end
      if (j == 0 && got !== old_half) fail("a write cut off in its address phase was done");
      for (int w = 0; w < 64; w++) begin
        if (words[w] !== written_coef[w]) fail($sformatf("hresetn in cycle %0d changed word %0d", j, w));
      end
    end

    note("rst_n in each cycle of the write, evaluation on");
    for (int j = 0; j < 2 * cycles + 6; j++) begin
      word = (j * 5 + 11) % 64;
      high = j[0];
      value = random_next();
      write_ctrl(3'b000);
      write_ctrl(3'b011);
      fork
        begin
          queue_clear();
          queue_access(1, AddrCoef + 12'(8 * word + 4 * high), value);
          ahb_run();
          check_okay(0);
        end
        begin
          @(posedge hclk);
          #(HclkDrive);
          wait_clk(j);
          #(clk_period / 8.0);
          rst_n = 1'b0;
          wait_clk(3);
          #(clk_period / 8.0);
          rst_n = 1'b1;
        end
      join
      if (high) written_coef[word][63:32] = value;
      else written_coef[word][31:0] = value;
      coef_read_all(words);
      changed = 0;
      for (int w = 0; w < 64; w++) begin
        if (w == word && (high ? words[w][63:32] : words[w][31:0]) !== value)
          fail($sformatf("rst_n in cycle %0d: the held write to word %0d was not done", j, w));
        if (words[w] !== written_coef[w]) changed++;
      end
      if (changed > 1) fail($sformatf("rst_n in cycle %0d changed %0d words", j, changed));
      if (changed != 0) begin
        note($sformatf("rst_n in cycle %0d left one word changed", j));
        coef_write_words(0, 64, 0);
      end
      expect_status(5'b00000, "evaluation and running off after rst_n");
    end

    note("EVAL_EN and ENABLE need a low after rst_n");
    write_ctrl(3'b011);
    wait_clk(20);
    expect_status(5'b00000, "CTRL rewritten high without a low");
    write_ctrl(3'b000);
    write_ctrl(3'b010);
    status_settle();
    wait_status(StatusSetReady, 1'b1, "set after EVAL_EN cleared and set");
    write_ctrl(3'b011);
    wait_status(StatusRunning, 1'b1, "running after ENABLE cleared and set");
    expect_status(5'b01011, "evaluation and running back");
    write_ctrl(3'b010);
    wait_status(StatusRunning, 1'b0, "stop with no block");
    write_ctrl(3'b000);
  endtask

  // SET_READY must follow the write that starts an evaluation within the evaluation's 200 clk
  // cycles, 16 clk cycles for the CTRL synchronizer, launch, idle switch and set_ready, and 17
  // hclk cycles for the settling wait, the STATUS synchronizer and two polls of 3 cycles
  localparam int EvalCycles = 200;
  localparam int ReadyClkCycles = EvalCycles + 16;
  localparam int ReadyHclkCycles = 8 + 3 + 2 * 3;
  localparam int HangHclkCycles = 2000;

  task automatic expect_set_ready(realtime written, string what, output bit ready);
    realtime bound;
    realtime elapsed;
    logic [31:0] status;
    bound = ReadyClkCycles * clk_period + ReadyHclkCycles * HclkPeriod;
    status_settle();
    ready = 0;
    status = '0;
    elapsed = 0;
    while (!ready && elapsed < HangHclkCycles * HclkPeriod) begin
      ahb_read(AddrStatus, status);
      elapsed = $realtime - written;
      ready = status[StatusSetReady];
    end
    if (!ready)
      fail($sformatf("%s: SET_READY still low %0.0f ns after the write, STATUS %02h", what, elapsed, status[4:0]));
    else if (elapsed > bound)
      fail($sformatf("%s: SET_READY high %0.0f ns after the write, later than %0.0f ns", what, elapsed, bound));
    else
      note($sformatf("%s: SET_READY high %0.0f ns after the write, within %0.0f ns", what, elapsed, bound));
  endtask

  // Set EVAL_EN and take EPOCH and SKYCHAN into the model
  task automatic evaluation_on(output realtime written);
    write_ctrl(reg_ctrl | 3'b010);
    written = $realtime;
    model_eval_on = 1;
    model_block_number = reg_epoch;
    model_skychan = reg_skychan;
    model_paused = reg_ctrl[CtrlPause];
    model_set_ready = 0;
    model_set_pending = 0;
  endtask

  // Bring up and run the first blocks
  task automatic armed_first_blocks(int count);
    note($sformatf("bring-up, then %0d blocks", count));
    random_polynomials();
    bring_up(3, 16'(random_next()), 16'(random_next()));
    stream_stop_at = stream_block + count;
    stream_go = 1;
    @(strobe_event);
    note($sformatf("strobe of block %0d applied the set of block number %04h", stream_block, model_block_number - 1));
    wait_blocks(count);
  endtask

  // Give the next block's strobe while the design stops or is stopped, with its first word held
  // back, start a new evaluation by PAUSE (route 0), by EVAL_EN with a new EPOCH (route 1) or by
  // EVAL_EN after hresetn alone (route 2), then run one integration
  task automatic armed_wait_route(int route, output bit ready);
    string what;
    logic [15:0] armed_number;
    logic [31:0] status;
    realtime written;
    int frames_before;
    int errors_before;
    int first_block;

    case (route)
      0: what = "PAUSE cleared";
      1: what = "EVAL_EN set with a new EPOCH";
      default: what = "EVAL_EN set after hresetn";
    endcase
    note($sformatf("route %0d, %s", route, what));

    if (route < 2) begin
      // Stop, then give the strobe of the next block
      stop_running();
      note($sformatf("stopped after block %0d", stream_block - 1));
      stream_stop_at = stream_block + 1;
      stream_go = 1;
      @(strobe_event);
    end else begin
      // Give the strobe while running and pulse hresetn before the clk domain sees EVAL_EN fall.
      // The blocks before it complete an integration, whose frame drains after the stop.
      word_hold = 1;
      stream_stop_at = stream_block + 1;
      @(strobe_event);
      pulse_hresetn(2);
      model_eval_on = 0;
      note($sformatf("hresetn just after the strobe of block %0d", stream_block));
      wait_status(StatusRunning, 1'b0, "stop after hresetn");
      model_running = 0;
      note($sformatf("stopped after block %0d", stream_block - 1));
      wait_frames();
    end
    first_block = stream_block;
    armed_number = model_block_number - 1;
    if (!last_strobe_applied) fail($sformatf("the strobe of block %0d found no set ready", first_block));
    note($sformatf("strobe of block %0d applied the set of block number %04h, its first word waits", first_block,
                   armed_number));

    // Start a new evaluation
    wait_clk(400);
    ahb_read(AddrStatus, status);
    note($sformatf("STATUS %02h before the new evaluation", status[4:0]));
    case (route)
      0: begin
        pause_evaluation();
        random_polynomials();
        coef_write_words(0, 48);
        write_ctrl(reg_ctrl & 3'b011);
        written = $realtime;
        model_paused = 0;
        model_set_ready = 0;
        model_set_pending = 0;
      end
      1: begin
        write_ctrl(reg_ctrl & 3'b101);
        model_eval_on = 0;
        ahb_write(AddrEpoch, {16'd0, 16'(random_next())});
        ahb_write(AddrSkychan, {16'd0, 16'(random_next())});
        evaluation_on(written);
      end
      default: begin
        configure(3, 16'(random_next()), 16'(random_next()));
        evaluation_on(written);
      end
    endcase
    expect_set_ready(written, what, ready);
    if (!ready) begin
      note($sformatf("route %0d given up", route));
      return;
    end
    model_set_ready = 1;

    // Run the waiting block and the next two as one integration
    if (!block_open || stream_word != 0)
      fail($sformatf("the first word of block %0d was taken before ENABLE", first_block));
    start_running();
    word_hold = 0;
    frames_before = frames_checked;
    errors_before = error_count;
    stream_stop_at = first_block + 3;
    @(strobe_event);
    note($sformatf("strobe of block %0d applied the set of block number %04h, the new evaluation's", stream_block,
                   model_block_number - 1));
    if (!last_strobe_applied) fail($sformatf("the strobe of block %0d found no set ready", stream_block));
    wait (stream_block == first_block + 3);
    wait_frames();
    if (frames_checked != frames_before + 1)
      fail($sformatf("%0d frames after route %0d, expected 1", frames_checked - frames_before, route));
    else if (error_count == errors_before)
      note($sformatf("frame of blocks %0d to %0d checked, block %0d with the set of block number %04h", first_block,
                     first_block + 2, first_block, armed_number));
    expect_status(5'b01011, $sformatf("after route %0d", route));
  endtask

  // Run routes 0 and 1 with no reset between them, so that a second idle switch follows the first
  task automatic test_armed_wait();
    bit ready;
    ready = 1;
    for (int route = 0; route < 3; route++) begin
      if (route == 2 || !ready) begin
        fork
          pulse_rst_n(3);
          pulse_hresetn(2);
        join
        wait_clk(12);
        word_hold = 0;
        stream_go = 0;
        stream_stop_at = -1;
      end
      if (route == 0 || route == 2 || !ready) armed_first_blocks(route == 2 ? 3 : 1);
      armed_wait_route(route, ready);
    end
    if (ready) stop_running();
  endtask

  // Case from the Python model
  task automatic run_case(string name);
    logic [31:0] config_words [6];
    int blocks;
    int frames_before;
    note($sformatf("case %s", name));
    $readmemh({"tests/cases/", name, "_cfg.hex"}, config_words);
    $readmemh({"tests/cases/", name, "_coef.hex"}, written_coef);
    blocks = int'(config_words[3]);
    case_frames = int'(config_words[4]);
    if (blocks > CaseBlocks || case_frames > CaseFrames || blocks < 1 || case_frames < 1) begin
      fail($sformatf("case %s has %0d blocks and %0d frames, outside the bench's buffers", name, blocks, case_frames));
      return;
    end
    $readmemh({"tests/cases/", name, "_in.hex"}, case_input, 0, blocks * WordsPerBlock - 1);
    $readmemh({"tests/cases/", name, "_vis.hex"}, case_vis, 0, case_frames * FrameBeats - 1);
    case_mode = 1;
    case_frames_compared = 0;
    frames_before = frames_checked;
    bring_up(int'(config_words[0]), config_words[1][15:0], config_words[2][15:0], config_words[5][0]);
    run_blocks(blocks);
    wait_frames();
    if (case_frames_compared != case_frames || frames_checked - frames_before != case_frames)
      fail($sformatf("case %s: %0d of %0d frames", name, frames_checked - frames_before, case_frames));
    stop_running();
    case_mode = 0;
  endtask

  task automatic test_model_case();
    run_case("poly");
    fork
      pulse_rst_n(3);
      pulse_hresetn(2);
    join
    run_case("smoke");
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------

  // Every bench variable gets a value, since netlist runs fill the rest at random
  function automatic void init_bench();
    error_count = 0;
    model_clk_reset();
    registers_reset();
    frame_head = 0;
    frame_tail = 0;
    frames_expected = 0;
    frames_checked = 0;
    beat_index = 0;
    model_intlen = 3;
    model_skychan = '0;
    case_mode = 0;
    case_frames = 0;
    case_frames_compared = 0;
    for (int w = 0; w < 64; w++) begin
      written_coef[w] = '0;
      model_coef[w] = '0;
    end
    stream_go = 0;
    stream_stop_at = -1;
    strobe_hold = 0;
    pace_cycles = 0;
    gap_percent = 0;
    strobe_lead_max = 0;
    first_word_delay_max = 0;
    double_strobe_delay = 0;
    strobe_after_reset = 0;
    word_hold = 0;
    watch_word = -1;
    ready_percent = 100;
    stall_next_frame = 0;
    stall_frame_armed = 0;
    clock_count = 0;
    stream_block = 0;
    stream_word = 0;
    block_open = 0;
    strobe_cycle = 0;
    last_strobe_cycle = 0;
    offer_cycle = 0;
    pace_origin = 0;
    gap_until = 0;
    second_strobe_due = 0;
    second_strobe_cycle = 0;
    blocks_accepted = 0;
    strobes_given = 0;
    last_strobe_applied = 0;
    for (int k = 0; k < 4096; k++) block_first_accept[k] = 0;
    in_transfer = 0;
    clk_domain_up = 0;
    release_count = 0;
    strobe_after_reset_due = 0;
    watch_seen = 0;
    frame_first_cycle = 0;
    edge_time = 0;
    apply_due = 0;
    apply_strobe_cycle = 0;
    apply_block = 0;
    for (int p = 0; p < 4; p++) begin
      apply_cycles[p] = -1;
      apply_probe_seen[p] = 0;
      apply_times[p].delete();
      apply_stopped[p].delete();
    end
    apply_most = 0;
    applies_checked = 0;
    set_armed = 0;
    idle_switches = 0;
    design_up = 0;
    bank_reads = 0;
    bank_writes = 0;
    drain_reads = 0;
    probe_errors.delete();
    ready_low_until = 0;
    vis_stall = 0;
    stall_data = '0;
    stall_last = 0;
    in_ready_low_run = 0;
    in_ready_low_longest = 0;
    xfer_count = 0;
    xfer_burst = 0;
    xfer_aborted = 0;
    sweep_step = 1;
    error_limit = 5;
    trace = 0;
    model_channels = 12;
    model_inputs = Inputs;
    model_samples = SamplesPerBlock;
    model_products = 160;
  endfunction

  initial begin : main
    real watchdog_us;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 8.695;
    random_state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) random_state = 1;
    build_sine_table();
    init_bench();
    if (!$value$plusargs("sweep_step=%d", sweep_step)) sweep_step = 1;
    if (!$value$plusargs("error_limit=%d", error_limit)) error_limit = 5;
    trace = $test$plusargs("trace");

    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    blk_strobe = 1'b0;
    vis_ready = 1'b1;
    hsel = 1'b0;
    haddr = '0;
    htrans = TransIdle;
    hwrite = 1'b0;
    hsize = SizeWord;
    hburst = 3'b000;
    hprot = 4'b0011;
    hmastlock = 1'b0;
    hwdata = '0;
    other_slave_ready = 1'b1;

    case (test_name)
      "workload": watchdog_us = 400;
      "pause_sweep": watchdog_us = 8000;
      "coef_reset": watchdog_us = 3000;
      "reset_traffic": watchdog_us = 6000;
      default: watchdog_us = 1500;
    endcase
    fork
      begin
        #(watchdog_us * 1000.0);
        $display("%0t ns %s: ERROR watchdog after %0.0f us", $time, test_name, watchdog_us);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    note($sformatf("seed %0d, clk period %0.3f ns", seed, clk_period));
    setup_done = 1;
    power_on_reset();
    case (test_name)
      "workload": test_workload();
      "phase_step": test_phase_step();
      "first_frame": test_first_frame();
      "pause_sweep": test_pause_sweep();
      "stall": test_stall();
      "backpressure": test_backpressure();
      "ahb": test_ahb();
      "reset_first": test_reset_first();
      "reset_traffic": test_reset_traffic();
      "coef_reset": test_coef_reset();
      "model_case": test_model_case();
      "armed_wait": test_armed_wait();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Nothing left over
    wait_clk(200);
    if (vis_valid !== 1'b0) fail("vis_valid high at the end");
    if (frames_checked != frames_expected || beat_index != 0)
      fail($sformatf("%0d frames expected, %0d checked", frames_expected, frames_checked));
    if (apply_due) fail($sformatf("the strobe in cycle %0d never reached all four partitions", apply_strobe_cycle));

    // Probes, where they are bound
    if (probes_bound) begin
      for (int p = 0; p < 4; p++) begin
        if (!apply_probe_seen[p]) fail($sformatf("no ph_apply probe ran in partition %0d", p));
      end
      if (bank_probes != 8) fail($sformatf("%0d accumulator bank probes, expected 8", bank_probes));
      note($sformatf("accumulator banks: %0d writes and %0d reads checked, %0d of them dump reads", bank_writes,
                     bank_reads, drain_reads));
      note($sformatf("%0d applied strobes checked at the partition ports", applies_checked));
      note($sformatf("%0d idle switches checked at the partition ports", idle_switches));
      if (applies_checked > 0) $display("FIGURE apply_cycles %0d", apply_most);
    end else begin
      note("no probes bound, so ph_apply and the accumulator bank enables went unchecked");
    end
    note($sformatf("%0d frames, %0d blocks, %0d strobes, %0d errors", frames_checked, blocks_accepted,
                   strobes_given, error_count));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
