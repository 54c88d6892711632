// X-engine reference model
package xeng_tb_pkg;

  localparam int WordsPerSample = 24;
  localparam int SamplesPerBlock = 64;
  localparam int WordsPerBlock = 1536;
  localparam int BeatsPerChannel = 320;
  localparam int BeatsPerPartition = 960;
  localparam int FrameBeats = 3840;
  localparam int Inputs = 16;

  // AHB register map
  localparam logic [11:0] AddrCtrl = 12'h000;
  localparam logic [11:0] AddrStatus = 12'h004;
  localparam logic [11:0] AddrIntlen = 12'h008;
  localparam logic [11:0] AddrEpoch = 12'h00C;
  localparam logic [11:0] AddrSkychan = 12'h010;
  localparam logic [11:0] AddrCoef = 12'h400;

  localparam int CtrlEnable = 0;
  localparam int CtrlEvalEn = 1;
  localparam int CtrlPause = 2;

  localparam int StatusRunning = 0;
  localparam int StatusEvalOn = 1;
  localparam int StatusPausedIdle = 2;
  localparam int StatusSetReady = 3;
  localparam int StatusStrobeErr = 4;

  int sine_table [257];

  // Build the quarter-wave sine table
  function automatic void build_sine_table();
    real pi;
    pi = $acos(-1.0);
    for (int k = 0; k <= 256; k++) begin
      sine_table[k] = int'(128.0 * $sin(pi * real'(k) / 512.0));
    end
  endfunction

  function automatic int sign4(logic [3:0] value);
    return int'(signed'(value));
  endfunction

  function automatic int saturate7(int value);
    if (value > 7) return 7;
    if (value < -7) return -7;
    return value;
  endfunction

  // Round v / 128 half away from zero
  function automatic int round128(int value);
    int biased;
    biased = value + 64 - ((value < 0) ? 1 : 0);
    return biased >>> 7;
  endfunction

  // Rotate one 4+4-bit sample by phi (turns of 2^-16)
  function automatic void rotate_sample(input logic [7:0] sample, input logic [15:0] phi,
                                        output int y_re, output int y_im);
    int phase;
    int quadrant;
    int remainder;
    int sine;
    int cosine;
    int x_re;
    int x_im;
    int v_re;
    int v_im;

    phase = ((int'(phi) + 32) >> 6) % 1024;
    quadrant = phase >> 8;
    remainder = phase % 256;
    case (quadrant)
      0: begin sine = sine_table[remainder]; cosine = sine_table[256 - remainder]; end
      1: begin sine = sine_table[256 - remainder]; cosine = -sine_table[remainder]; end
      2: begin sine = -sine_table[remainder]; cosine = -sine_table[256 - remainder]; end
      default: begin sine = -sine_table[256 - remainder]; cosine = sine_table[remainder]; end
    endcase

    x_re = sign4(sample[3:0]);
    x_im = sign4(sample[7:4]);
    v_re = x_re * cosine + x_im * sine;
    v_im = x_im * cosine - x_re * sine;
    y_re = saturate7(round128(v_re));
    y_im = saturate7(round128(v_im));
  endfunction

  // Evaluate one input's offset and slope for block number m
  function automatic logic [31:0] evaluate_input(logic [63:0] c0, logic [63:0] c1, logic [63:0] c2,
                                                 logic [15:0] block_number, logic [15:0] skychan);
    logic [63:0] m;
    logic [63:0] inner;
    logic [63:0] tau;
    logic [31:0] delay;
    logic [63:0] fringe_product;
    logic [31:0] fringe;

    m = {48'd0, block_number};
    inner = c1 + m * c2;
    tau = c0 + m * inner;
    delay = tau[31:0];
    fringe_product = {48'd0, skychan} * {32'd0, delay};
    fringe = fringe_product[31:0];
    return {delay[31:16], fringe[31:16]};
  endfunction

  // Tile pairs (a, b) in product order
  function automatic int tile_row(int tile);
    case (tile)
      0, 1, 2, 3: return 0;
      4, 5, 6: return 1;
      7, 8: return 2;
      default: return 3;
    endcase
  endfunction

  function automatic int tile_column(int tile);
    case (tile)
      0: return 0;
      1, 4: return 1;
      2, 5, 7: return 2;
      default: return 3;
    endcase
  endfunction

  // Sample generator (splitmix64 of seed, block and word)
  function automatic logic [63:0] sample_word(int unsigned seed, int unsigned block, int unsigned index);
    logic [63:0] z;
    z = {32'(seed), 32'(block)} * 64'h9E3779B97F4A7C15 + {32'd0, 32'(index)} * 64'hBF58476D1CE4E5B9;
    z = z + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  // Shared with the probes bound into the partitions and their SRAMs
  bit probes_bound = 0;
  bit design_up;
  bit apply_probe_seen [4];
  realtime apply_times [4][$];
  bit apply_stopped [4][$];
  int bank_probes = 0;
  longint bank_reads;
  longint bank_writes;
  longint drain_reads;
  string probe_errors [$];

endpackage
