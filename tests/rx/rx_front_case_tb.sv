`timescale 1ns/1ps
// Testbench of the receive path on a vector case: every record's burst must reach an engine as a
// job of its stream, with its time stamp within 16 samples.
module rx_front_case_tb;

  import aisrx_pkg::*;

  // CLOCKS
  logic       clk = 1'b0;
  logic [1:0] lane_clk = '0;

  always #4.34 clk = ~clk;
  always #26.04 lane_clk[0] = ~lane_clk[0];

  initial begin
    #11.9;
    forever #26.04 lane_clk[1] = ~lane_clk[1];
  end

  // DUT
  logic                          rst_n = 1'b1;
  logic [1:0]                    lane_clk_rst_n = 2'b11;
  logic [1:0]                    lane_core_rst_n = 2'b11;
  logic [1:0]                    lane_frame = '0;
  logic [1:0][11:0]              lane_d = '0;
  logic [N_ENGINES-1:0]          job_valid;
  logic [N_ENGINES-1:0][2:0]     job_stream;
  logic [N_ENGINES-1:0][8:0]     job_start;
  logic [N_ENGINES-1:0][31:0]    job_timestamp;
  logic [N_ENGINES-1:0]          job_busy = '0;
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
    .pps_rise           (1'b0),
    .sync_threshold     (6'd28),
    .cfg_estimate_words (8'(ESTIMATE_WORDS)),
    .cfg_trellis_words  (9'(TRELLIS_WORDS)),
    .engine_available   ('1),
    .job_valid          (job_valid),
    .job_stream         (job_stream),
    .job_start          (job_start),
    .job_timestamp      (job_timestamp),
    .job_busy           (job_busy),
    .ring_req           ('0),
    .ring_addr          ('0),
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
  string       case_dir = "tests/cases/partial";

  // CASE FILES
  logic [27:0] lane_word[2][$];
  int unsigned record_stream[$];
  int unsigned record_stamp[$];

  task automatic read_lane(input int l);
    automatic int          file = $fopen($sformatf("%s/lane%0d.hex", case_dir, l), "r");
    automatic int unsigned count;
    automatic logic [27:0] word;
    if (file == 0) begin
      $fatal(1, "cannot open %s/lane%0d.hex", case_dir, l);
    end
    void'($fscanf(file, "%h", count));
    for (int unsigned n = 0; n < count; n++) begin
      void'($fscanf(file, "%h", word));
      lane_word[l].push_back(word);
    end
    $fclose(file);
  endtask

  task automatic read_records();
    automatic int          file = $fopen($sformatf("%s/records.hex", case_dir), "r");
    automatic int unsigned count;
    automatic logic [31:0] word;
    if (file == 0) begin
      $fatal(1, "cannot open %s/records.hex", case_dir);
    end
    void'($fscanf(file, "%h", count));
    for (int unsigned r = 0; r < count; r++) begin
      void'($fscanf(file, "%h", word));
      record_stream.push_back(word[31:29]);
      for (int unsigned n = 1; n < 2 + (word[7:0] + 31) / 32; n++) begin
        automatic logic [31:0] payload;
        void'($fscanf(file, "%h", payload));
        if (n == 1) begin
          record_stamp.push_back(payload);
        end
      end
    end
    $fclose(file);
  endtask

  // A burst whose payload is over 168 bits gives a hit and a length error but
  // no record, so the hits are counted against the index's bursts.
  int unsigned bursts;

  task automatic read_bursts();
    automatic int    file = $fopen({case_dir, "/../index.txt"}, "r");
    automatic int    slash = -1;
    automatic string name;
    automatic string line;
    automatic string word;
    automatic int    samples;
    automatic int    count;
    automatic bit    found = 1'b0;
    if (file == 0) begin
      $fatal(1, "cannot open the index beside %s", case_dir);
    end
    for (int c = 0; c < case_dir.len(); c++) begin
      if (case_dir[c] == "/") begin
        slash = c;
      end
    end
    name = case_dir.substr(slash + 1, case_dir.len() - 1);
    while (!found && $fgets(line, file)) begin
      if ($sscanf(line, "%s %d %d", word, samples, count) == 3 && word == name) begin
        bursts = count;
        found = 1'b1;
      end
    end
    $fclose(file);
    if (!found) begin
      $fatal(1, "case %s is not in the index", name);
    end
  endtask

  // TUNER MODELS
  // A burst is dispatched only once its ring holds words past the end of its
  // slot, so the lanes go on with the file's start after the vectors, as in
  // the chip testbench. Otherwise the last slot's bursts get no job.
  localparam int TAIL_PERIODS = 512;

  bit          sending = 1'b0;
  int unsigned sent[2] = '{0, 0};

  for (genvar l = 0; l < 2; l++) begin : g_tuner
    logic [11:0] next_q;

    always @(posedge lane_clk[l]) begin
      if (sending && sent[l] < lane_word[l].size() + TAIL_PERIODS) begin
        automatic logic [27:0] word = lane_word[l][sent[l] % lane_word[l].size()];
        sent[l]++;
        #3;
        lane_frame[l] = word[24];
        lane_d[l] = word[23:12];
        next_q = word[11:0];
      end else begin
        #3;
        lane_frame[l] = 1'b0;
        next_q = 12'd0;
      end
    end

    always @(negedge lane_clk[l]) begin
      #3;
      lane_d[l] = next_q;
    end
  end

  // ENGINE MODELS
  int unsigned job_stream_seen[$];
  int unsigned job_stamp_seen[$];
  int unsigned hits = 0;

  for (genvar e = 0; e < N_ENGINES; e++) begin : g_engine
    int busy_left = 0;

    always @(posedge clk) begin
      if (job_valid[e] && !job_busy[e]) begin
        job_stream_seen.push_back(job_stream[e]);
        job_stamp_seen.push_back(job_timestamp[e]);
        job_busy[e] <= 1'b1;
        busy_left = 1000;
      end else if (busy_left > 0) begin
        busy_left--;
        if (busy_left == 0) begin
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
    #20ms;
    $error("watchdog");
    $finish;
  end

  // SEQUENCE
  initial begin
    void'($value$plusargs("case=%s", case_dir));
    read_lane(0);
    read_lane(1);
    read_records();
    read_bursts();
    #1;
    rst_n = 1'b0;
    lane_clk_rst_n = 2'b00;
    lane_core_rst_n = 2'b00;
    #100;
    rst_n = 1'b1;
    lane_core_rst_n = 2'b11;
    repeat (2) @(negedge lane_clk[0]);
    lane_clk_rst_n = 2'b11;
    repeat (5) @(negedge lane_clk[0]);
    sending = 1'b1;

    wait (sent[0] == lane_word[0].size() + TAIL_PERIODS && sent[1] == lane_word[1].size() + TAIL_PERIODS);
    repeat (5000) @(posedge clk);

    // Each record needs a job of its stream with a close time stamp
    for (int r = 0; r < record_stream.size(); r++) begin
      automatic int best = -1;
      automatic int unsigned best_difference = 32'hFFFF_FFFF;
      for (int j = 0; j < job_stream_seen.size(); j++) begin
        automatic int unsigned difference = job_stamp_seen[j] > record_stamp[r] ?
                                            job_stamp_seen[j] - record_stamp[r] :
                                            record_stamp[r] - job_stamp_seen[j];
        if (job_stream_seen[j] == record_stream[r] && difference < best_difference) begin
          best = j;
          best_difference = difference;
        end
      end
      if (best < 0 || best_difference > 16) begin
        $error("record %0d (stream %0d, stamp %0d) has no job", r, record_stream[r], record_stamp[r]);
        errors++;
      end else begin
        $display("stream %0d stamp %0d: job stamp %0d, off by %0d", record_stream[r], record_stamp[r],
                 job_stamp_seen[best], int'(job_stamp_seen[best] - record_stamp[r]));
      end
    end
    $display("bursts %0d, records %0d, hits %0d, jobs %0d", bursts, record_stream.size(), hits, job_stream_seen.size());

    // Every burst must give exactly one hit
    if (hits != bursts) begin
      $error("%0d hits for %0d bursts", hits, bursts);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
