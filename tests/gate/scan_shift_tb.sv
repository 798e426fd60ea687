// Gate-level shift of all eight scan chains from the pads.
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 64;                // extra cycles of every pattern beyond the longest chain
  localparam real SHIFT_PERIOD_NS = 40.0;    // 25 MHz
  localparam real DRIVE_NS = 10.0;           // scan_in set after the rising edge, inside the 16 ns input budget
  localparam real SAMPLE_NS = 35.0;          // scan_out read after the rising edge, past the 16 ns output budget

  // PATTERNS
  localparam int ZEROS = 0;
  localparam int ONES = 1;
  localparam int PAIRS = 2;                  // 0011 repeated
  localparam int RANDOM = 3;
  localparam int PATTERNS = 4;
  localparam string PATTERN_NAMES [PATTERNS] = '{"zeros", "ones", "0011", "random"};

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = 8'd0;
  logic        lane0_clk = 1'b0;
  logic        lane0_frame = 1'b0;
  logic [11:0] lane0_d = 12'd0;
  logic        lane1_clk = 1'b0;
  logic        lane1_frame = 1'b0;
  logic [11:0] lane1_d = 12'd0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        pps = 1'b0;
  wire  [7:0]  scan_out;
  wire         spi_miso;
  wire         irq;

  aisrx u_chip (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .lane0_clk   (lane0_clk),
    .lane0_frame (lane0_frame),
    .lane0_d     (lane0_d),
    .lane1_clk   (lane1_clk),
    .lane1_frame (lane1_frame),
    .lane1_d     (lane1_d),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .irq         (irq),
    .pps         (pps)
  );

  always #(SHIFT_PERIOD_NS / 2.0) clk = ~clk;

  // CHAIN LENGTHS
  // A run of falling-edge flops takes its bit half a cycle after the flop
  // ahead of it. With scan_in set before the falling edge and scan_out read
  // after it, each run therefore shortens the shift by one cycle.
  int length [CHAINS];
  int falling [CHAINS];                     // runs of falling-edge flops
  int delay [CHAINS];                       // shift cycles from scan_in to scan_out
  int longest = 0;
  int phase_cycles;
  int total_cycles;

  function automatic bit read_lengths();
    bit complete = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("chain%0d_falling=%%d", chain), falling[chain])) begin
        $display("no +chain%0d_length or +chain%0d_falling given", chain, chain);
        complete = 1'b0;
      end else if (length[chain] - falling[chain] < 1 || falling[chain] < 0) begin
        $display("chain %0d has length %0d with %0d falling-edge runs", chain, length[chain], falling[chain]);
        complete = 1'b0;
      end else begin
        delay[chain] = length[chain] - falling[chain];
        if (delay[chain] > longest)
          longest = delay[chain];
      end
    end
    return complete;
  endfunction

  // STIMULUS
  // Each chain gets its own random sequence, so that a chain shorted to
  // another or read out of the wrong pad shows up as well.
  logic [31:0] random_state [CHAINS];

  function automatic logic next_random(input int chain);
    logic [31:0] state;
    state = random_state[chain];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    random_state[chain] = state;
    return state[0];
  endfunction

  function automatic logic pattern_bit(input int chain, input int cycle);
    int pattern;
    int offset;
    pattern = cycle / phase_cycles;
    offset = cycle % phase_cycles;
    case (pattern)
      ZEROS:   return 1'b0;
      ONES:    return 1'b1;
      PAIRS:   return offset[1];
      default: return next_random(chain);
    endcase
  endfunction

  // HISTORY AND CHECK
  logic applied [CHAINS][];
  logic observed [CHAINS][];
  int   mismatches [CHAINS];
  int   compared [CHAINS];
  int   first_mismatch [CHAINS];

  // Finds the delay at which the output follows the input over the random
  // pattern, to tell a chain of the wrong length from a broken one. Delays
  // longer than a pattern would compare against the constant flushes.
  function automatic int delay_seen(input int chain);
    int start;
    bit follows;
    start = RANDOM * phase_cycles;
    for (int shift = 0; shift <= phase_cycles; shift++) begin
      follows = 1'b1;
      for (int cycle = start; cycle < total_cycles && follows; cycle++)
        follows = observed[chain][cycle] === applied[chain][cycle - shift];
      if (follows)
        return shift;
    end
    return -1;
  endfunction

  // SHIFT
  // Cycle c drives scan_in after rising edge c, which the first flop of a
  // chain takes at edge c + 1, and reads scan_out after rising edge c. A chain
  // of L rising-edge flops therefore shows in cycle c what was applied in
  // cycle c - L.
  initial begin
    int failed;
    int seen;

    if (!read_lengths()) begin
      $display("SCAN FAIL: chain lengths missing");
      $fatal(1, "scan chain lengths missing");
    end
    phase_cycles = longest + MARGIN;
    total_cycles = PATTERNS * phase_cycles;

    for (int chain = 0; chain < CHAINS; chain++) begin
      applied[chain] = new[total_cycles];
      observed[chain] = new[total_cycles];
      random_state[chain] = 32'h9E37_79B9 + 32'h0101_0101 * chain;
      mismatches[chain] = 0;
      compared[chain] = 0;
      first_mismatch[chain] = -1;
    end

    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      @(posedge clk);
      #(DRIVE_NS);
      for (int chain = 0; chain < CHAINS; chain++) begin
        applied[chain][cycle] = pattern_bit(chain, cycle);
        scan_in[chain] = applied[chain][cycle];
      end

      #(SAMPLE_NS - DRIVE_NS);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        if (cycle >= delay[chain]) begin
          compared[chain]++;
          if (observed[chain][cycle] !== applied[chain][cycle - delay[chain]]) begin
            if (mismatches[chain] == 0)
              first_mismatch[chain] = cycle;
            mismatches[chain]++;
          end
        end
      end
    end

    // SUMMARY
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("chain %0d: length %0d, %0d shift cycles, %0d cycles compared, no mismatch",
                 chain, length[chain], delay[chain], compared[chain]);
      end else begin
        failed++;
        seen = delay_seen(chain);
        $display("chain %0d: length %0d, %0d shift cycles, %0d of %0d cycles wrong, first in cycle %0d (%s), %s",
                 chain, length[chain], delay[chain], mismatches[chain], compared[chain],
                 first_mismatch[chain], PATTERN_NAMES[first_mismatch[chain] / phase_cycles],
                 seen < 0 ? $sformatf("output follows the input at no delay up to %0d cycles", phase_cycles)
                          : $sformatf("output follows the input %0d cycles later", seen));
      end
    end

    if (failed == 0) begin
      $display("SCAN PASS: %0d chains shifted %0d cycles at %0.0f ns", CHAINS, total_cycles, SHIFT_PERIOD_NS);
      $finish;
    end
    $display("SCAN FAIL: %0d of %0d chains wrong", failed, CHAINS);
    $fatal(1, "scan shift failed");
  end

endmodule
