`timescale 1ns / 1ps

module frontend_tb;

  localparam int MAX_SAMPLES = 20000;
  localparam int MAX_OUTPUTS = MAX_SAMPLES / 4;
  localparam int SKIP_OUTPUTS = 16;
  localparam int KIND_TONE = 0;
  localparam int KIND_BURST = 1;
  localparam int KIND_NOISE = 2;
  localparam int RESTART_AFTER = 1000;

  // CLOCK AND RESET
  real  half_period = 4.34;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(half_period) clk = ~clk;

  // DEVICES
  logic             sample_valid = 1'b0;
  logic             sample_ready;
  logic [11:0]      sample_i = '0;
  logic [11:0]      sample_q = '0;
  logic             bb_valid;
  logic [1:0][15:0] bb_i;
  logic [1:0][15:0] bb_q;
  logic [5:0]       threshold;
  logic [1:0]       hit;
  logic [1:0][5:0]  hit_age;
  logic             test_enable = 1'b0;

  chan dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .sample_valid (sample_valid),
    .sample_ready (sample_ready),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .bb_valid     (bb_valid),
    .bb_i         (bb_i),
    .bb_q         (bb_q)
  );

  sync_det u_sync0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .bb_valid    (bb_valid),
    .bb_i        (bb_i[0]),
    .bb_q        (bb_q[0]),
    .threshold   (threshold),
    .hit         (hit[0]),
    .hit_age     (hit_age[0])
  );

  sync_det u_sync1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .bb_valid    (bb_valid),
    .bb_i        (bb_i[1]),
    .bb_q        (bb_q[1]),
    .threshold   (threshold),
    .hit         (hit[1]),
    .hit_age     (hit_age[1])
  );

  // CASE
  string       case_dir;
  int          gap;
  bit          random_gap;
  bit          restart;
  logic [23:0] stimulus [MAX_SAMPLES];
  logic [63:0] expected [MAX_OUTPUTS];
  logic [31:0] params [18];
  int          sample_count;
  int          output_count;
  int          kind;
  int          channel;

  // Words 10 to 17 hold the model's hits, {strobe index, age}, four per stream.
  function automatic int model_hit(int stream, int k);
    return int'(params[10 + 4 * stream + k]);
  endfunction

  // CHECKS
  int  errors = 0;
  bit  checking = 1'b0;
  int  accepted = 0;
  int  strobes = 0;
  int  hits [2][$];
  int  ages [2][$];
  int  since_accept = 0;
  int  longest_wait = 0;
  real power [2];

  task automatic fail(string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  always @(posedge clk) begin
    if (checking) begin
      if (sample_valid && sample_ready) begin
        accepted++;
        since_accept = 0;
      end else if (sample_valid) begin
        since_accept++;
        if (since_accept > longest_wait)
          longest_wait = since_accept;
      end

      if (bb_valid) begin
        if (accepted != 4 * strobes + 4 && accepted != 4 * strobes + 5)
          fail($sformatf("output %0d after %0d samples", strobes, accepted));
        if (strobes >= output_count)
          fail("more outputs than the model gives");
        else if ({bb_i[0], bb_q[0], bb_i[1], bb_q[1]} != expected[strobes])
          fail($sformatf("output %0d is %h, model %h", strobes,
                         {bb_i[0], bb_q[0], bb_i[1], bb_q[1]}, expected[strobes]));
        if (strobes >= SKIP_OUTPUTS) begin
          for (int c = 0; c < 2; c++) begin
            power[c] += real'($signed(bb_i[c])) ** 2 + real'($signed(bb_q[c])) ** 2;
          end
        end
        strobes++;
      end

      for (int s = 0; s < 2; s++) begin
        if (hit[s]) begin
          hits[s].push_back(strobes - 1);
          ages[s].push_back(int'(hit_age[s]));
        end
      end
    end
  end

  // STIMULUS
  // Valid and data change at the falling edge; a sample moves at the rising edge after a
  // falling edge that saw ready.
  task automatic drive(int count);
    for (int n = 0; n < count; n++) begin
      @(negedge clk);
      sample_valid = 1'b1;
      sample_i = stimulus[n][23:12];
      sample_q = stimulus[n][11:0];
      while (!sample_ready)
        @(negedge clk);
      @(posedge clk);
      #1;
      sample_valid = 1'b0;
      if (random_gap)
        repeat ($urandom_range(0, 40)) @(posedge clk);
      else
        repeat (gap) @(posedge clk);
    end
  endtask

  always @(negedge clk) begin
    if (!rst_n && sample_ready)
      fail("ready in reset");
  end

  initial begin
    if (!$value$plusargs("case=%s", case_dir))
      case_dir = "tests/cases/frontend_burst_clean";
    if (!$value$plusargs("gap=%d", gap))
      gap = 0;
    random_gap = $test$plusargs("random_gap");
    restart = $test$plusargs("restart");
    $readmemh({case_dir, "/params.hex"}, params);
    sample_count = int'(params[0]);
    output_count = int'(params[1]);
    kind = int'(params[2]);
    channel = int'(params[3]);
    threshold = params[4][5:0];
    $readmemh({case_dir, "/stimulus.hex"}, stimulus, 0, sample_count - 1);
    $readmemh({case_dir, "/expected.hex"}, expected, 0, output_count - 1);
    $display("case %s: %0d samples, gap %0d, random gaps %0d, reset in mid-traffic %0d", case_dir,
             sample_count, gap, random_gap, restart);
    repeat (3) @(posedge clk);

    // A reset in mid-traffic must leave no trace in the run that follows.
    if (restart) begin
      #1 rst_n = 1'b1;
      drive(RESTART_AFTER);
      repeat (5) @(posedge clk);
      #3 rst_n = 1'b0;
      repeat (2) @(posedge clk);
    end

    // The first sample waits at the port while the reset ends.
    checking = 1'b1;
    fork
      drive(sample_count);
      begin
        repeat (2) @(negedge clk);
        #2 rst_n = 1'b1;
      end
    join
    repeat (200) @(posedge clk);
    check_results();
  end

  task automatic check_results();
    real tone_power;
    real other_power;
    real gain;
    real rejection;
    int  peak;

    if (strobes != output_count)
      fail($sformatf("%0d outputs, expected %0d", strobes, output_count));
    if (gap == 0 && !random_gap && longest_wait > 9)
      fail($sformatf("a waiting sample was held %0d cycles", longest_wait));
    $display("outputs %0d, longest wait of a sample %0d cycles", strobes, longest_wait);

    if (kind == KIND_TONE) begin
      tone_power = power[channel] / (strobes - SKIP_OUTPUTS);
      other_power = power[1 - channel] / (strobes - SKIP_OUTPUTS);
      gain = $sqrt(tone_power) / real'(params[6]);
      rejection = 10.0 * $log10(other_power / tone_power);
      $display("gain %.3f (expected %.3f), other channel %.1f dB", gain, real'(params[5]) / 1000.0, rejection);
      if (gain < 0.99 * real'(params[5]) / 1000.0 || gain > 1.01 * real'(params[5]) / 1000.0)
        fail("gain");
      if (rejection > -40.0)
        fail("other channel rejected by less than 40 dB");
    end

    for (int s = 0; s < 2; s++) begin
      if (hits[s].size() != int'(params[8 + s]))
        fail($sformatf("stream %0d: %0d hits, model %0d", s, hits[s].size(), params[8 + s]));
      for (int k = 0; k < hits[s].size() && k < 4; k++) begin
        if (((hits[s][k] << 8) | ages[s][k]) != model_hit(s, k))
          fail($sformatf("stream %0d hit %0d after sample %0d age %0d, model %h", s, k,
                         hits[s][k], ages[s][k], model_hit(s, k)));
        $display("stream %0d: hit after sample %0d, age %0d, peak %0d", s, hits[s][k], ages[s][k],
                 hits[s][k] - ages[s][k]);
      end
    end

    if (kind == KIND_BURST) begin
      peak = int'(params[7]);
      if (hits[channel].size() != 1)
        fail("not exactly one hit on the burst's stream");
      else if (hits[channel][0] - ages[channel][0] < peak - 2 || hits[channel][0] - ages[channel][0] > peak + 2)
        fail($sformatf("peak %0d more than a bit from the last flag bit at %0d",
                       hits[channel][0] - ages[channel][0], peak));
      if (hits[1 - channel].size() != 0)
        fail("hit on the other stream");
    end
    // Several bursts (kind 3) are held to the model's hits alone.
    if ((kind == KIND_TONE || kind == KIND_NOISE) && (hits[0].size() != 0 || hits[1].size() != 0))
      fail("hit without a burst");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  // WATCHDOG
  initial begin
    #(50_000_000);
    $display("BENCH FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
