`timescale 1ns/1ps
// Testbench of the receive path from the lane pins to the engines' job and ring ports.
module rx_front_tb;

  import aisrx_pkg::*;

  localparam logic [5:0] THRESHOLD = 6'h15;
  localparam logic [11:0] MARKER = {6'h2A, THRESHOLD};

  // CLOCKS
  logic       clk = 1'b0;
  logic [1:0] lane_clk = '0;

  always #4.34 clk = ~clk;
  always #26.04 lane_clk[0] = ~lane_clk[0];

  initial begin
    #7.3;
    forever #26.03 lane_clk[1] = ~lane_clk[1];
  end

  // DUT
  logic                          rst_n = 1'b1;
  logic [1:0]                    lane_clk_rst_n = 2'b11;
  logic [1:0]                    lane_core_rst_n = 2'b11;
  logic [1:0]                    lane_frame = '0;
  logic [1:0][11:0]              lane_d = '0;
  logic                          pps_sync = 1'b0;
  logic [N_ENGINES-1:0]          engine_available = '1;
  logic [N_ENGINES-1:0]          job_valid;
  logic [N_ENGINES-1:0][2:0]     job_stream;
  logic [N_ENGINES-1:0][8:0]     job_start;
  logic [N_ENGINES-1:0][31:0]    job_timestamp;
  logic [N_ENGINES-1:0]          job_busy = '0;
  logic [N_ENGINES-1:0]          ring_req = '0;
  logic [N_ENGINES-1:0][8:0]     ring_addr = '0;
  logic [N_ENGINES-1:0]          ring_ack;
  logic [N_ENGINES-1:0][63:0]    ring_data;
  logic [N_ENGINES-1:0]          ring_valid;
  logic [7:0]                    ev_hit;
  logic                          ev_queue_drop;
  logic                          ev_ring_overrun;
  logic [1:0]                    ev_lane_overflow;
  logic [1:0]                    ev_frame_error;
  logic [3:0][31:0]              pps_count;
  logic [7:0][63:0]              ring_read_data;

  // ROOT GATES
  // The receive and dispatch clocks are gated by the receive path's own requests, as at the chip level.
  logic receive_clk;
  logic dispatch_clk;
  logic receive_request;
  logic dispatch_request;

  clock_gate u_receive_gate (
    .clk         (clk),
    .enable      (receive_request),
    .test_enable (1'b0),
    .gated_clk   (receive_clk)
  );

  clock_gate u_dispatch_gate (
    .clk         (clk),
    .enable      (dispatch_request),
    .test_enable (1'b0),
    .gated_clk   (dispatch_clk)
  );

  // PPS EDGE
  logic pps_last = 1'b0;
  logic pps_rise;

  always_ff @(posedge clk) begin
    pps_last <= pps_sync;
  end

  assign pps_rise = pps_sync & ~pps_last;

  rx_front dut (
    .clk                (clk),
    .receive_clk        (receive_clk),
    .dispatch_clk       (dispatch_clk),
    .rst_n              (rst_n),
    .test_enable        (1'b0),
    .receive_request    (receive_request),
    .dispatch_request   (dispatch_request),
    .lane_clk           (lane_clk),
    .lane_clk_rst_n     (lane_clk_rst_n),
    .lane_core_rst_n    (lane_core_rst_n),
    .lane_hold          (2'b00),
    .lane_frame         (lane_frame),
    .lane_d             (lane_d),
    .pps_rise           (pps_rise),
    .sync_threshold     (THRESHOLD),
    .cfg_estimate_words (8'(ESTIMATE_WORDS)),
    .cfg_trellis_words  (9'(TRELLIS_WORDS)),
    .engine_available   (engine_available),
    .job_valid          (job_valid),
    .job_stream         (job_stream),
    .job_start          (job_start),
    .job_timestamp      (job_timestamp),
    .job_busy           (job_busy),
    .ring_req           (ring_req),
    .ring_addr          (ring_addr),
    .ring_ack           (ring_ack),
    .ring_data          (ring_data),
    .ring_valid         (ring_valid),
    .ev_hit             (ev_hit),
    .ev_queue_drop      (ev_queue_drop),
    .ev_ring_overrun    (ev_ring_overrun),
    .ev_lane_overflow   (ev_lane_overflow),
    .ev_frame_error     (ev_frame_error),
    .pps_count          (pps_count),
    .bist_hold          (1'b0),
    .bist_hold_next     (1'b0),
    .bist_mode          (1'b0),
    .bist_enable        (8'd0),
    .bist_write         (1'b0),
    .bist_addr          (9'd0),
    .bist_write_data    (64'd0),
    .ring_read_data     (ring_read_data)
  );

  int unsigned errors = 0;

  // TUNER MODELS
  // Antenna a's sample n has I = n (below the marker range) and Q = {a, n}; a marker sample
  // carries the hit age in Q. Markers are placed on the fourth sample of a group, which the
  // channelizer stand-in passes to both streams of the antenna.
  logic [11:0] sent_i[4][$];
  logic [11:0] sent_q[4][$];
  int          marker_at[4][$];
  int unsigned lane_period[2] = '{0, 0};
  bit          sending = 1'b0;

  function automatic logic [11:0] sample_i(input int a, input int n);
    for (int m = 0; m < marker_at[a].size(); m++) begin
      if (marker_at[a][m] == n) begin
        return MARKER;
      end
    end
    return {1'b0, 11'(n)};
  endfunction

  function automatic logic [11:0] sample_q(input int a, input int n);
    for (int m = 0; m < marker_at[a].size(); m++) begin
      if (marker_at[a][m] == n) begin
        return 12'(2 * m + a);
      end
    end
    return {2'(a), 10'(n)};
  endfunction

  for (genvar l = 0; l < 2; l++) begin : g_tuner
    logic [11:0] next_q;

    always @(posedge lane_clk[l]) begin
      if (sending) begin
        automatic int unsigned k = lane_period[l];
        automatic int          a = 2 * l + k % 2;
        automatic int          n = k / 2;
        sent_i[a].push_back(sample_i(a, n));
        sent_q[a].push_back(sample_q(a, n));
        lane_period[l]++;
        #3;
        lane_d[l] = sample_i(a, n);
        lane_frame[l] = k % 2 == 0;
        next_q = sample_q(a, n);
      end
    end

    always @(negedge lane_clk[l]) begin
      #3;
      lane_d[l] = next_q;
    end
  end

  // ENGINE MODELS
  // Each engine reads its burst's 256 words once, back to back, and checks them against the samples sent.
  int unsigned jobs = 0;
  int unsigned words_checked = 0;
  int unsigned worst_time_error = 0;
  int unsigned hits = 0;
  int          seen_job[8];

  function automatic logic [63:0] expected_word(input int s, input int w);
    automatic int a = s / 2;
    automatic int c = s % 2;
    automatic int first = 4 * (2 * w) + 3;
    automatic int second = 4 * (2 * w + 1) + 3;
    return {sent_i[a][first], 4'(c), sent_q[a][first], 4'(c), sent_i[a][second], 4'(c), sent_q[a][second], 4'(c)};
  endfunction

  for (genvar e = 0; e < N_ENGINES; e++) begin : g_engine
    int stream;
    int start;
    int issued;
    int received;
    int tail = 0;
    bit reading = 1'b0;

    always @(posedge clk) begin
      if (!reading && tail == 0 && job_valid[e] && !job_busy[e]) begin
        automatic int          marker;
        automatic int          peak;
        automatic int unsigned truth;
        automatic int unsigned difference;
        stream = job_stream[e];
        start = job_start[e];
        marker = seen_job[stream];
        seen_job[stream]++;
        jobs++;
        // Time stamp against the training start of the marker's burst; the stand-in has no filter delay
        peak = (marker_at[stream / 2][marker] - 3) / 4 - (2 * marker + stream / 2);
        truth = 32'(4 * peak - 255);
        difference = truth > job_timestamp[e] ? truth - job_timestamp[e] : job_timestamp[e] - truth;
        worst_time_error = difference > worst_time_error ? difference : worst_time_error;
        if (difference > 16 || start != ((peak - 67) / 2) % 512) begin
          $error("stream %0d job start %0d stamp %0d, expected %0d and %0d",
                 stream, start, job_timestamp[e], ((peak - 67) / 2) % 512, truth);
          errors++;
        end
        issued = 0;
        received = 0;
        reading = 1'b1;
        job_busy[e] <= 1'b1;
        ring_req[e] <= 1'b1;
        ring_addr[e] <= 9'(start);
      end else if (reading) begin
        if (ring_req[e] && ring_ack[e]) begin
          issued++;
        end
        if (ring_valid[e]) begin
          if (ring_data[e] !== expected_word(stream, start + received)) begin
            $error("stream %0d word %0d: %h, expected %h",
                   stream, start + received, ring_data[e], expected_word(stream, start + received));
            errors++;
          end
          received++;
          words_checked++;
        end
        ring_req[e] <= issued < TRELLIS_WORDS;
        ring_addr[e] <= 9'(start + issued);
        if (received == TRELLIS_WORDS) begin
          reading = 1'b0;
          tail = 50;
        end
      end else if (tail > 0) begin
        tail--;
        if (tail == 0) begin
          job_busy[e] <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    hits += $countones(ev_hit);
    if (ev_queue_drop || ev_ring_overrun || (|ev_lane_overflow) || (|ev_frame_error)) begin
      $error("unexpected event: queue drop %b overrun %b overflow %b frame %b",
             ev_queue_drop, ev_ring_overrun, ev_lane_overflow, ev_frame_error);
      errors++;
    end
  end

  initial begin
    #3ms;
    $error("watchdog");
    $finish;
  end

  // SEQUENCE
  initial begin
    for (int s = 0; s < 8; s++) begin
      seen_job[s] = 0;
    end
    // Bursts: antenna, sample number of the marker (a fourth sample of a group)
    marker_at[0] = '{1203, 1403};
    marker_at[1] = '{1603};
    marker_at[2] = '{1207};
    marker_at[3] = '{1811};
    #1;
    rst_n = 1'b0;
    lane_clk_rst_n = 2'b00;
    lane_core_rst_n = 2'b00;
    #100;
    rst_n = 1'b1;
    lane_core_rst_n = 2'b11;
    @(negedge lane_clk[0]);
    lane_clk_rst_n[0] = 1'b1;
    @(negedge lane_clk[1]);
    lane_clk_rst_n[1] = 1'b1;
    repeat (5) @(posedge lane_clk[0]);
    @(negedge lane_clk[0]);
    sending = 1'b1;

    // Markers reach baseband sample 450 at most; the last burst is stored 250 words later
    wait (sent_i[3].size() > 4 * 2 * 520);
    repeat (4000) @(posedge clk);
    if (jobs != 10 || hits != 10 || words_checked != 10 * TRELLIS_WORDS) begin
      $error("jobs %0d hits %0d words %0d", jobs, hits, words_checked);
      errors++;
    end
    $display("jobs %0d, hits %0d, words %0d, worst time stamp error %0d samples", jobs, hits, words_checked, worst_time_error);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
