`timescale 1ns/1ps
// Testbench of the sample lane receiver against a tuner model and two channelizer models.
module lane_rx_tb;

  // CLOCKS
  logic clk = 1'b0;
  logic lane_clk = 1'b0;
  real  lane_half = 26.04;        // 19.2 MHz
  bit   lane_running = 1'b1;

  always #4.34 clk = ~clk;

  initial begin
    forever begin
      #(lane_half);
      if (lane_running) begin
        lane_clk = ~lane_clk;
      end
    end
  end

  // DUT
  logic        lane_rst_n = 1'b1;
  logic        rst_n = 1'b1;
  logic        lane_frame = 1'b0;
  logic [11:0] lane_d = 12'd0;
  logic [1:0]  sample_valid;
  logic [1:0]  sample_ready;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic        ev_overflow;
  logic        ev_frame_error;

  // ROOT GATE
  // The core side is clocked through a gate enabled by the lane's own request, as at the chip level.
  logic receive_clk;
  logic clock_request;

  clock_gate u_receive_gate (
    .clk         (clk),
    .enable      (clock_request),
    .test_enable (1'b0),
    .gated_clk   (receive_clk)
  );

  lane_rx dut (
    .lane_clk       (lane_clk),
    .lane_rst_n     (lane_rst_n),
    .clk            (clk),
    .receive_clk    (receive_clk),
    .clock_request  (clock_request),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .lane_frame     (lane_frame),
    .lane_d         (lane_d),
    .sample_valid   (sample_valid),
    .sample_ready   (sample_ready),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .ev_overflow    (ev_overflow),
    .ev_frame_error (ev_frame_error)
  );

  // TUNER MODEL
  // Period k carries antenna k mod 2; its sample number is spread over I and Q.
  int unsigned period = 0;
  real         launch_delay = 4.0;
  bit          corrupt_next = 1'b0;       // the next period's frame flips at the falling edge
  bit          corrupt_now = 1'b0;
  bit          second_allowed = 1'b0;
  int unsigned errors = 0;
  int unsigned expected_frame_errors = 0;
  bit [23:0]   expected[2][$];
  bit          forbidden[int unsigned];

  always @(posedge lane_clk) begin
    automatic int unsigned k = period;
    automatic bit antenna = k[0];
    automatic bit good;

    corrupt_now = corrupt_next;
    corrupt_next = 1'b0;
    good = !corrupt_now && (antenna == 1'b0 || second_allowed);
    second_allowed = !corrupt_now && antenna == 1'b0;
    if (corrupt_now) begin
      expected_frame_errors++;
    end
    if (good && rst_n && lane_rst_n) begin
      expected[antenna].push_back(24'(k));
    end
    if (!rst_n) begin
      forbidden[k] = 1'b1;
    end
    period++;
    #(launch_delay);
    lane_d = k[11:0];
    lane_frame = !antenna;
  end

  always @(negedge lane_clk) begin
    automatic int unsigned k = period - 1;
    #(launch_delay);
    lane_d = k[23:12];
    if (corrupt_now) begin
      lane_frame = !lane_frame;
    end
  end

  // CHANNELIZER MODELS
  int unsigned chan_cycles = 11;
  int          busy[2] = '{0, 0};

  for (genvar a = 0; a < 2; a++) begin : g_chan
    assign sample_ready[a] = busy[a] == 0;

    always @(posedge clk) begin
      if (sample_valid[a] && sample_ready[a]) begin
        busy[a] <= chan_cycles - 1;
      end else if (busy[a] > 0) begin
        busy[a] <= busy[a] - 1;
      end
    end
  end

  // CHECKER
  // A sample must be the next expected one of its antenna; after a drop or a reset, skipping is allowed.
  int unsigned received = 0;
  int unsigned skipped = 0;
  int unsigned overflows = 0;
  int unsigned frame_errors = 0;
  bit          allow_skip[2] = '{1'b0, 1'b0};

  always @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      if (sample_valid[a] && sample_ready[a]) begin
        automatic bit [23:0] got = {sample_q, sample_i};
        automatic bit        found = 1'b0;
        received++;
        if (forbidden.exists(int'(got))) begin
          $error("antenna %0d: sample %0d was sent while the core side was in reset", a, got);
          errors++;
        end
        if (got[0] != a[0]) begin
          $error("antenna %0d: sample %0d belongs to the other antenna", a, got);
          errors++;
        end
        while (expected[a].size() > 0 && !found) begin
          automatic bit [23:0] want = expected[a].pop_front();
          if (want == got) begin
            found = 1'b1;
          end else begin
            skipped++;
            if (!allow_skip[a]) begin
              $error("antenna %0d: sample %0d missing, got %0d", a, want, got);
              errors++;
            end
          end
        end
        if (!found) begin
          $error("antenna %0d: unexpected sample %0d", a, got);
          errors++;
        end
      end
    end
    if ((|sample_valid) && !rst_n) begin
      $error("sample offered while in reset");
      errors++;
    end
    if (ev_overflow) begin
      overflows++;
    end
    if (ev_frame_error) begin
      frame_errors++;
    end
  end

  task automatic settle(input int unsigned cycles = 200);
    repeat (cycles) @(posedge clk);
    for (int a = 0; a < 2; a++) begin
      if (expected[a].size() > 2) begin
        $error("antenna %0d: %0d samples never arrived", a, expected[a].size());
        errors++;
      end
    end
  endtask

  task automatic clear_counts();
    skipped = 0;
    overflows = 0;
    frame_errors = 0;
    expected_frame_errors = 0;
    received = 0;
  endtask

  task automatic check(input string name, input bit condition);
    if (!condition) begin
      $error("%s failed: received %0d skipped %0d overflows %0d frame errors %0d (expected %0d)",
             name, received, skipped, overflows, frame_errors, expected_frame_errors);
      errors++;
    end else begin
      $display("%s: received %0d skipped %0d overflows %0d frame errors %0d",
               name, received, skipped, overflows, frame_errors);
    end
  endtask

  // WATCHDOG
  initial begin
    #2ms;
    $error("watchdog");
    $finish;
  end

  // SEQUENCE
  initial begin
    allow_skip = '{1'b1, 1'b1};
    #1;
    rst_n = 1'b0;
    lane_rst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    @(negedge lane_clk);
    lane_rst_n = 1'b1;

    // Steady traffic at the port limit
    repeat (40) @(posedge lane_clk);
    settle();
    allow_skip = '{1'b0, 1'b0};
    clear_counts();
    repeat (400) @(posedge lane_clk);
    settle();
    check("port limit", received > 380 && skipped == 0 && overflows == 0 && frame_errors == 0);

    // Frame captures that disagree, on each antenna
    clear_counts();
    repeat (20) @(posedge lane_clk);
    @(negedge lane_clk);
    corrupt_next = 1'b1;
    repeat (21) @(posedge lane_clk);
    @(negedge lane_clk);
    corrupt_next = 1'b1;
    repeat (40) @(posedge lane_clk);
    settle();
    check("frame error", skipped == 0 && frame_errors == 2 && expected_frame_errors == 2);

    // Lane far too fast for the channelizers
    clear_counts();
    allow_skip = '{1'b1, 1'b1};
    lane_half = 13.0;
    repeat (600) @(posedge lane_clk);
    lane_half = 26.04;
    settle(3000);
    check("overflow", overflows > 100 && skipped == overflows && frame_errors == 0);
    allow_skip = '{1'b0, 1'b0};

    // Lane clock stopped in mid-traffic and restarted
    clear_counts();
    repeat (50) @(posedge lane_clk);
    lane_running = 1'b0;
    repeat (300) @(posedge clk);
    lane_running = 1'b1;
    repeat (50) @(posedge lane_clk);
    settle();
    check("lane stop", skipped == 0 && overflows == 0 && frame_errors == 0 && received > 90);

    // Reset in mid-traffic, the core side released first
    clear_counts();
    repeat (30) @(posedge lane_clk);
    #3;
    rst_n = 1'b0;
    lane_rst_n = 1'b0;
    allow_skip = '{1'b1, 1'b1};
    repeat (20) @(posedge clk);
    @(posedge clk);
    // Each core-side release comes after the edge, as from the chip's reset
    // synchronizer, because the read pointer's gate is open during reset.
    rst_n <= 1'b1;
    repeat (7) @(posedge lane_clk);
    @(negedge lane_clk);
    lane_rst_n = 1'b1;
    repeat (100) @(posedge lane_clk);
    settle();
    check("reset, core side first", overflows == 0 && frame_errors == 0 && received > 150 && skipped < 8);

    // Reset in mid-traffic, the lane side released first
    clear_counts();
    repeat (30) @(posedge lane_clk);
    #3;
    rst_n = 1'b0;
    lane_rst_n = 1'b0;
    repeat (3) @(posedge lane_clk);
    @(negedge lane_clk);
    lane_rst_n = 1'b1;
    repeat (40) @(posedge clk);
    @(posedge clk);
    rst_n <= 1'b1;
    repeat (100) @(posedge lane_clk);
    settle();
    check("reset, lane side first", overflows == 0 && frame_errors == 0 && received > 150 && skipped < 8);

    // Reset while the lane clock is stopped
    clear_counts();
    lane_running = 1'b0;
    repeat (20) @(posedge clk);
    rst_n = 1'b0;
    lane_rst_n = 1'b0;
    repeat (20) @(posedge clk);
    @(posedge clk);
    rst_n <= 1'b1;
    repeat (50) @(posedge clk);
    lane_running = 1'b1;
    repeat (2) @(posedge lane_clk);
    @(negedge lane_clk);
    lane_rst_n = 1'b1;
    repeat (100) @(posedge lane_clk);
    settle();
    check("reset with the lane stopped", overflows == 0 && frame_errors == 0 && received > 90 && skipped < 8);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
