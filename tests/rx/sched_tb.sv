`timescale 1ns/1ps
// Testbench of the scheduler against stream, ring and engine models.
module sched_tb;

  localparam int ENGINES = 2;
  localparam int TRELLIS = 256;

  logic clk = 1'b0;
  always #4.34 clk = ~clk;

  // DUT
  logic                     rst_n = 1'b1;
  logic [1:0]               lane_rst_n = 2'b11;
  logic [3:0]               sample_taken = '0;
  logic                     pps_sync = 1'b0;
  logic [7:0]               hit = '0;
  logic [7:0][5:0]          hit_age = '0;
  logic [7:0][8:0]          write_pointer;
  logic [7:0]               write_half;
  logic [ENGINES-1:0]       engine_available = '1;
  logic [ENGINES-1:0]       job_valid;
  logic [ENGINES-1:0][2:0]  job_stream;
  logic [ENGINES-1:0][8:0]  job_start;
  logic [ENGINES-1:0][31:0] job_timestamp;
  logic [ENGINES-1:0]       job_busy = '0;
  logic [ENGINES-1:0]       engine_reading;
  logic                     ev_queue_drop;
  logic                     ev_ring_overrun;
  logic [3:0][31:0]         pps_count;

  // ROOT GATES
  // The receive and dispatch clocks are gated by the scheduler's own requests, as at the chip level.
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

  sched #(
    .ENGINES (ENGINES)
  ) dut (
    .clk               (clk),
    .receive_clk       (receive_clk),
    .dispatch_clk      (dispatch_clk),
    .rst_n             (rst_n),
    .test_enable       (1'b0),
    .lane_rst_n        (lane_rst_n),
    .receive_request   (receive_request),
    .dispatch_request  (dispatch_request),
    .sample_taken      (sample_taken),
    .pps_rise          (pps_rise),
    .hit               (hit),
    .hit_age           (hit_age),
    .write_pointer     (write_pointer),
    .write_half        (write_half),
    .cfg_trellis_words (9'(TRELLIS)),
    .engine_available  (engine_available),
    .job_valid         (job_valid),
    .job_stream        (job_stream),
    .job_start         (job_start),
    .job_timestamp     (job_timestamp),
    .job_busy          (job_busy),
    .engine_reading    (engine_reading),
    .ev_queue_drop     (ev_queue_drop),
    .ev_ring_overrun   (ev_ring_overrun),
    .pps_count         (pps_count)
  );

  int unsigned errors = 0;
  int unsigned cycle = 0;

  // STREAM MODEL
  // Each lane takes a sample on both its antennas every sample_gap cycles; every fourth sample
  // stores one baseband sample on both streams of the antenna, and a requested hit follows it.
  int unsigned sample_gap[2] = '{12, 12};
  bit          lane_running[2] = '{1'b1, 1'b1};
  int unsigned lane_samples[4] = '{0, 0, 0, 0};
  int unsigned stored[8];
  int          hit_request[8];

  // Expected jobs. The training sequence starts about 258.5 input samples before the
  // input that completes the peak sample, with the channelizer's delay of 3.5 samples.
  typedef struct {
    int unsigned stream;
    int unsigned start;
    int unsigned timestamp;
    int unsigned hit_cycle;
  } job_t;

  job_t        queued[$];

  for (genvar s = 0; s < 8; s++) begin : g_pointer
    assign write_pointer[s] = 9'(stored[s] / 2);
    assign write_half[s] = stored[s][0];
  end

  task automatic strobe(input int unsigned a);
    for (int c = 0; c < 2; c++) begin
      automatic int unsigned s = 2 * a + c;
      stored[s]++;
      if (hit_request[s] >= 0) begin
        automatic int          age = hit_request[s];
        automatic int          peak = int'(stored[s]) - 1 - age;
        automatic job_t        job;
        job.stream = s;
        job.start = ((peak - 67 + 4096) % 1024) / 2;
        job.timestamp = 32'(4 * peak - 258);
        job.hit_cycle = cycle;
        queued.push_back(job);
        hit[s] <= 1'b1;
        hit_age[s] <= 6'(age);
        hit_request[s] = -1;
      end
    end
  endtask

  for (genvar l = 0; l < 2; l++) begin : g_lane
    initial begin
      forever begin
        @(negedge clk);
        sample_taken[2 * l +: 2] <= '0;
        if (lane_running[l] && lane_rst_n[l] && cycle % sample_gap[l] == 0) begin
          for (int a = 2 * l; a < 2 * l + 2; a++) begin
            sample_taken[a] <= 1'b1;
            lane_samples[a]++;
            // The baseband sample is stored at the edge that counts its fourth input sample
            if (lane_samples[a] % 4 == 0) begin
              fork
                automatic int unsigned antenna = a;
                begin
                  @(negedge clk);
                  strobe(antenna);
                  @(negedge clk);
                  hit[2 * antenna +: 2] <= '0;
                end
              join_none
            end
          end
        end
        if (!lane_rst_n[l]) begin
          for (int a = 2 * l; a < 2 * l + 2; a++) begin
            lane_samples[a] = 0;
            stored[2 * a] = 0;
            stored[2 * a + 1] = 0;
          end
        end
      end
    end
  end

  // COUNTS AND PPS
  int unsigned count[4] = '{0, 0, 0, 0};
  int unsigned pps_expected[4];
  bit          pps_checked = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (pps_sync && !pps_checked) begin
      pps_expected = count;
      pps_checked = 1'b1;
    end
    for (int a = 0; a < 4; a++) begin
      if (!lane_rst_n[a / 2]) begin
        count[a] = 0;
      end else if (sample_taken[a]) begin
        count[a]++;
      end
    end
  end

  // ENGINE MODELS
  int unsigned engine_time = 300;
  int unsigned busy_left[ENGINES];
  int unsigned dispatched = 0;
  int unsigned queue_drops = 0;
  int unsigned overruns = 0;
  int unsigned worst_time_error = 0;
  int unsigned worst_delay = 0;
  int unsigned dispatch_order[$];

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    always @(posedge clk or negedge engine_available[e]) begin
      if (!engine_available[e]) begin
        job_busy[e] <= 1'b0;
        busy_left[e] = 0;
      end else if (job_valid[e] && !job_busy[e]) begin
        job_busy[e] <= 1'b1;
        busy_left[e] = engine_time;
      end else if (busy_left[e] > 0) begin
        busy_left[e]--;
        if (busy_left[e] == 0) begin
          job_busy[e] <= 1'b0;
        end
      end
    end
  end

  // DISPATCH CHECKS
  int unsigned most_hits = 0;
  int unsigned free_cycles[ENGINES];

  // An engine counts as passed over once it has been free for longer than the dispatch takes.
  for (genvar e = 0; e < ENGINES; e++) begin : g_free
    always @(posedge clk) begin
      if (!job_busy[e] && engine_available[e] && !engine_reading[e]) begin
        free_cycles[e] <= free_cycles[e] + 1;
      end else begin
        free_cycles[e] <= 0;
      end
    end
  end

  always @(posedge clk) begin
    if ($countones(hit) > most_hits) begin
      most_hits = $countones(hit);
    end
    if (ev_queue_drop) begin
      queue_drops++;
    end
    if (ev_ring_overrun) begin
      overruns++;
    end
    for (int e = 0; e < ENGINES; e++) begin
      for (int f = e + 1; f < ENGINES; f++) begin
        if (engine_reading[e] && engine_reading[f] && job_stream[e] == job_stream[f]) begin
          $error("engines %0d and %0d read stream %0d together", e, f, job_stream[e]);
          errors++;
        end
      end
      if (job_valid[e]) begin
        automatic bit          found = 1'b0;
        automatic int unsigned s = job_stream[e];
        automatic int unsigned distance = (write_pointer[s] - job_start[e] + 512) % 512;
        if (job_busy[e] || !engine_available[e]) begin
          $error("job to engine %0d while it is busy or held in reset", e);
          errors++;
        end
        for (int e2 = 0; e2 < e; e2++) begin
          if (free_cycles[e2] > 3) begin
            $error("job to engine %0d while engine %0d is free", e, e2);
            errors++;
          end
        end
        if (distance < TRELLIS || distance >= 480) begin
          $error("stream %0d dispatched at %0d words", s, distance);
          errors++;
        end
        if (distance - TRELLIS > 1) begin
          worst_delay = distance - TRELLIS > worst_delay ? distance - TRELLIS : worst_delay;
        end
        for (int q = 0; q < queued.size() && !found; q++) begin
          if (queued[q].stream == s && queued[q].start == job_start[e]) begin
            automatic int unsigned difference = queued[q].timestamp > job_timestamp[e] ?
                                                queued[q].timestamp - job_timestamp[e] :
                                                job_timestamp[e] - queued[q].timestamp;
            if (difference > worst_time_error) begin
              worst_time_error = difference;
            end
            if (difference > 16) begin
              $error("stream %0d timestamp %0d, expected %0d", s, job_timestamp[e], queued[q].timestamp);
              errors++;
            end
            queued.delete(q);
            found = 1'b1;
          end
        end
        if (!found) begin
          $error("unexpected job: stream %0d start %0d", s, job_start[e]);
          errors++;
        end
        dispatch_order.push_back(s);
        dispatched++;
      end
    end
  end

  // TASKS
  task automatic request_hit(input int unsigned s, input int age);
    hit_request[s] = age;
  endtask

  task automatic wait_cycles(input int unsigned n);
    repeat (n) @(negedge clk);
  endtask

  task automatic clear();
    dispatched = 0;
    queue_drops = 0;
    overruns = 0;
    dispatch_order.delete();
  endtask

  task automatic check(input string name, input bit condition);
    if (!condition) begin
      $error("%s failed: dispatched %0d queue drops %0d overruns %0d left %0d",
             name, dispatched, queue_drops, overruns, queued.size());
      errors++;
    end else begin
      $display("%s: dispatched %0d queue drops %0d overruns %0d left %0d",
               name, dispatched, queue_drops, overruns, queued.size());
    end
  endtask

  // Waits until every lane's four antennas are at a bit boundary, so that all streams strobe together.
  task automatic align();
    while (lane_samples[0] % 4 != 3 || cycle % sample_gap[0] != 0) begin
      @(negedge clk);
    end
  endtask

  initial begin
    #5ms;
    $error("watchdog");
    $finish;
  end

  // SEQUENCE
  initial begin
    for (int s = 0; s < 8; s++) begin
      stored[s] = 0;
      hit_request[s] = -1;
    end
    #1;
    rst_n = 1'b0;
    lane_rst_n = 2'b00;
    wait_cycles(3);
    rst_n <= 1'b1;
    lane_rst_n <= 2'b11;

    // Hit in the first cycle after reset, then a dispatch only after 256 words
    wait_cycles(1);
    lane_rst_n <= 2'b11;
    clear();
    request_hit(3, 5);
    sample_gap = '{2, 2};
    wait_cycles(600);
    if (dispatched != 0) begin
      $error("dispatched before the burst was stored");
      errors++;
    end
    wait_cycles(5000);
    check("single burst", dispatched == 1 && queued.size() == 0 && worst_delay <= 2);

    // Eight hits in one cycle, at every age
    clear();
    sample_gap = '{4, 4};
    align();
    for (int s = 0; s < 8; s++) begin
      request_hit(s, 7 * s);
    end
    wait_cycles(14000);
    check("eight hits", dispatched == 8 && queued.size() == 0 && queue_drops == 0 && most_hits == 8);

    // Queue full with the engines held in reset, then ring overrun of every entry
    clear();
    engine_available = '0;
    align();
    for (int s = 0; s < 8; s++) begin
      request_hit(s, 2);
    end
    wait_cycles(200);
    align();
    for (int s = 0; s < 8; s++) begin
      request_hit(s, 3);
    end
    wait_cycles(200);
    align();
    for (int s = 0; s < 8; s++) begin
      request_hit(s, 4);
    end
    wait_cycles(30);
    if (queue_drops != 8) begin
      $error("%0d hits dropped at a full queue, expected 8", queue_drops);
      errors++;
    end
    // Stream order while space lasts: the third round found no slot at all
    for (int q = 0; q < queued.size(); q++) begin
      if (cycle - queued[q].hit_cycle < 100) begin
        queued.delete(q);
        q--;
      end
    end
    wait_cycles(16000);
    check("queue full and overrun", dispatched == 0 && queue_drops == 8 && overruns == 16);
    queued.delete();
    engine_available = '1;

    // Queue full in one cycle: the lowest streams take the last free slots
    clear();
    engine_available = '0;
    align();
    for (int s = 0; s < 8; s++) begin
      request_hit(s, 1);
    end
    wait_cycles(200);
    align();
    for (int s = 0; s < 4; s++) begin
      request_hit(s, 1);
    end
    wait_cycles(200);
    align();
    for (int s = 0; s < 8; s++) begin
      request_hit(s, 2);
    end
    wait_cycles(30);
    for (int q = 0; q < queued.size(); q++) begin
      if (cycle - queued[q].hit_cycle < 100 && queued[q].stream >= 4) begin
        queued.delete(q);
        q--;
      end
    end
    engine_available = '1;
    wait_cycles(9000);
    check("partial space", dispatched == 16 && queue_drops == 4 && overruns == 0 && queued.size() == 0);

    // Two bursts of one stream: the second waits for the first engine
    clear();
    engine_time = 1500;
    request_hit(5, 0);
    wait_cycles(160);
    request_hit(5, 0);
    wait_cycles(9000);
    check("one engine per ring", dispatched == 2 && queued.size() == 0);
    engine_time = 300;

    // Lane 0 stops with bursts queued; lane 1 goes on and dispatches
    clear();
    align();
    for (int s = 0; s < 8; s++) begin
      request_hit(s, 0);
    end
    wait_cycles(200);
    lane_running[0] = 1'b0;
    wait_cycles(9000);
    check("lane stopped", dispatched == 4 && queued.size() == 4 && overruns == 0);
    for (int s = 4; s < 8; s++) begin
      request_hit(s, 0);
    end
    wait_cycles(9000);
    check("lane stopped, second round", dispatched == 8 && queued.size() == 4 && overruns == 0);

    // Lane 0 reset with its bursts queued; lane 1 still dispatches, and lane 0 starts afresh
    clear();
    for (int s = 4; s < 8; s++) begin
      request_hit(s, 0);
    end
    wait_cycles(100);
    lane_rst_n[0] <= 1'b0;
    wait_cycles(5);
    queued = queued.find(j) with (j.stream >= 4);
    lane_running[0] = 1'b1;
    lane_rst_n[0] <= 1'b1;
    request_hit(0, 0);
    request_hit(1, 9);
    wait_cycles(9000);
    check("lane reset", dispatched == 6 && queued.size() == 0 && overruns == 0);

    // Count latched at the pps edge
    wait_cycles(37);
    pps_sync <= 1'b1;
    wait_cycles(3);
    pps_sync <= 1'b0;
    wait_cycles(2);
    for (int a = 0; a < 4; a++) begin
      if (pps_count[a] != pps_expected[a]) begin
        $error("antenna %0d pps count %0d, expected %0d", a, pps_count[a], pps_expected[a]);
        errors++;
      end
    end
    $display("pps counts: %0d %0d %0d %0d", pps_count[0], pps_count[1], pps_count[2], pps_count[3]);

    $display("worst timestamp error %0d samples, worst dispatch delay %0d words", worst_time_error, worst_delay);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
