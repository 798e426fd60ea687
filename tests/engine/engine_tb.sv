// Unit testbench of the burst engine with a behavioural ring and message sink.
`timescale 1ns / 1ps
module engine_tb;

  localparam int MAX_JOBS = 128;
  localparam int IMAGE_WORDS = 256;
  localparam int ESTIMATE_WORDS = 228;
  localparam int TRELLIS_WORDS = 256;
  localparam int MAX_RECORD_WORDS = 1024;
  localparam int RING_LATENCY = 3;
  localparam int CYCLE_LIMIT = 2000;
  localparam int STAMP_TOLERANCE = 16;
  localparam int PASS_GAP_CYCLES = ESTIMATE_WORDS + 61;

  // CLOCK AND RESET
  real  period_ns = 8.68;
  logic clk = 1'b0;
  logic rst_n = 1'b1;                 // falls at 1 ns, so every simulator sees the edge

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // VECTORS
  string          test_name = "cases";
  string          case_name = "engine_impair";
  bit             full_load = 1'b0;
  logic [63:0]    images [0:MAX_JOBS*IMAGE_WORDS-1];
  logic [55:0]    jobs [0:MAX_JOBS];   // hold, outcome, stream, base, timestamp
  logic [31:0]    records [0:MAX_RECORD_WORDS-1];
  int             job_count;
  int             errors = 0;

  // DEVICE UNDER TEST
  logic        job_valid = 1'b0;
  logic [2:0]  job_stream = 3'd0;
  logic [8:0]  job_start = 9'd0;
  logic [31:0] job_timestamp = 32'd0;
  logic        job_busy;
  logic        job_crc_error;
  logic        job_length_error;
  logic        ring_req;
  logic [8:0]  ring_addr;
  logic        ring_ack;
  logic [63:0] ring_data;
  logic        ring_valid;
  logic [31:0] msg_data;
  logic        msg_valid;
  logic        msg_ready;
  logic        msg_last;
  logic        bist_start = 1'b0;
  logic        bist_done;
  logic        bist_fail;
  logic [1:0]  scan_out;

  engine dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .job_valid          (job_valid),
    .job_stream         (job_stream),
    .job_start          (job_start),
    .job_timestamp      (job_timestamp),
    .job_busy           (job_busy),
    .job_crc_error      (job_crc_error),
    .job_length_error   (job_length_error),
    .ring_req           (ring_req),
    .ring_addr          (ring_addr),
    .ring_ack           (ring_ack),
    .ring_data          (ring_data),
    .ring_valid         (ring_valid),
    .msg_data           (msg_data),
    .msg_valid          (msg_valid),
    .msg_ready          (msg_ready),
    .msg_last           (msg_last),
    .cfg_estimate_words (8'(ESTIMATE_WORDS)),
    .cfg_trellis_words  (9'(TRELLIS_WORDS)),
    .bist_start         (bist_start),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .scan_in            (2'b00),
    .scan_out           (scan_out),
    .scan_en            (1'b0),
    .test_mode          (1'b0)
  );

  // RING
  // The ring drops its acknowledge now and then, as when it is written, and
  // returns data a fixed number of cycles after each acknowledge. At full load
  // it is written in exactly one cycle of every bit period, as the chip's ring is
  // at the port limit.
  localparam int BIT_PERIOD_CYCLES = 96;
  int          write_phase = 0;
  logic        ring_free;
  logic [15:0] ring_random = 16'hACE1;
  logic [RING_LATENCY-1:0] ring_pipe_valid = '0;
  logic [8:0]  ring_pipe_addr [0:RING_LATENCY-1];
  int          current_job = 0;
  logic [8:0]  current_base = 9'd0;

  // A job can hold back the last word of its trellis pass for a given number
  // of cycles. Only the trellis pass reads that word, and the estimate pass
  // of the next job then shows whether its angles were left in the engine.
  logic [3:0]  hold_cycles = 4'd0;
  logic [3:0]  hold_count = 4'd0;
  logic        hold_word;

  assign hold_word = (hold_cycles != 4'd0) & (ring_addr - current_base == 9'(TRELLIS_WORDS - 1));
  assign ring_free = full_load ? (write_phase != BIT_PERIOD_CYCLES - 1) : (ring_random[2:0] != 3'd0);
  assign ring_ack = ring_req & (hold_word ? (hold_count == hold_cycles) : ring_free);

  always @(posedge clk) begin
    hold_count <= (ring_req & hold_word) ? hold_count + 4'd1 : 4'd0;
    write_phase <= (write_phase == BIT_PERIOD_CYCLES - 1) ? 0 : write_phase + 1;
  end

  function automatic logic [63:0] ring_word(input logic [8:0] address);
    logic [8:0] offset;
    offset = address - current_base;
    if (offset < 9'(IMAGE_WORDS)) begin
      return images[current_job * IMAGE_WORDS + int'(offset)];
    end
    return 64'd0;
  endfunction

  always @(posedge clk) begin
    ring_random <= {ring_random[14:0], ring_random[15] ^ ring_random[13] ^ ring_random[12] ^ ring_random[10]};
    ring_pipe_valid <= {ring_pipe_valid[RING_LATENCY-2:0], ring_ack};
    ring_pipe_addr[0] <= ring_addr;
    for (int i = 1; i < RING_LATENCY; i++) begin
      ring_pipe_addr[i] <= ring_pipe_addr[i-1];
    end
    ring_valid <= ring_pipe_valid[RING_LATENCY-2];
    ring_data <= ring_pipe_valid[RING_LATENCY-2] ? ring_word(ring_pipe_addr[RING_LATENCY-2]) : 64'hDEAD_BEEF_DEAD_BEEF;
  end

  // MESSAGE SINK
  // Ready follows a slow random pattern with long low stretches. At full load
  // the sink grants the record port one cycle after a word is offered and keeps
  // the grant to the record's last word, as the chip's message FIFO does.
  logic [7:0] ready_count = 8'd0;
  logic       ready_state = 1'b1;
  logic       granted = 1'b0;
  logic       sink_stopped = 1'b0;
  int         record_word = 0;
  int         record_start = 0;
  int         records_seen = 0;
  int         record_total;

  assign msg_ready = (full_load ? granted : ready_state) & ~sink_stopped;

  always @(posedge clk) begin
    granted <= granted ? ~(msg_valid & msg_last) : msg_valid;
    ready_count <= ready_count + 8'd1;
    if (ready_count == 8'd0) begin
      ready_state <= 1'b1;
    end else if ((ready_count[4:0] == 5'd0) & ring_random[7]) begin
      ready_state <= ~ready_state;
    end
  end

  // Word 1 is held to the true training start within the specification's
  // tolerance, every other word exactly.
  int stamp_error;

  always @(posedge clk) begin
    if (rst_n & msg_valid & msg_ready) begin
      if (record_word >= MAX_RECORD_WORDS - 1) begin
        $display("ERROR job %0d: more record words than expected", current_job);
        errors++;
      end else if (record_word - record_start == 1) begin
        stamp_error = int'(signed'(msg_data - records[record_word + 1]));
        $display("job %0d: timestamp %0d, %0d samples from the training start", current_job, msg_data,
                 stamp_error);
        if (stamp_error > STAMP_TOLERANCE || stamp_error < -STAMP_TOLERANCE) begin
          $display("ERROR job %0d timestamp: got %08h, training starts at %08h", current_job, msg_data,
                   records[record_word + 1]);
          errors++;
        end
      end else if (msg_data !== records[record_word + 1]) begin
        $display("ERROR job %0d record word %0d: got %08h, expected %08h", current_job,
                 record_word - record_start, msg_data, records[record_word + 1]);
        errors++;
      end
      record_word <= record_word + 1;
      if (msg_last) begin
        records_seen <= records_seen + 1;
        record_start <= record_word + 1;
      end
    end
  end

  // JOBS
  int  cycles;
  int  worst_cycles = 0;
  bit  saw_crc;
  bit  saw_length;
  bit  saw_last;
  int  words_taken;
  int  words_read;
  int  estimate_last_cycle;
  int  trellis_first_cycle;
  bit  saw_bist;
  real trellis_end_ns [0:MAX_JOBS-1];

  always @(posedge clk) begin
    cycles++;
    if (ring_valid) begin
      words_read++;
      if (words_read == ESTIMATE_WORDS) begin
        estimate_last_cycle = cycles;
      end
    end
    if (ring_req & (words_read >= ESTIMATE_WORDS) & (trellis_first_cycle < 0)) begin
      trellis_first_cycle = cycles;
    end
    if (bist_start) begin
      saw_bist = 1'b1;
    end
    if (ring_ack) begin
      words_taken++;
      if (words_taken == ESTIMATE_WORDS + TRELLIS_WORDS) begin
        trellis_end_ns[current_job] = $realtime;
      end
    end
    if (job_crc_error) begin
      saw_crc = 1'b1;
    end
    if (job_length_error) begin
      saw_length = 1'b1;
    end
    if (msg_valid & msg_ready & msg_last) begin
      saw_last = 1'b1;
    end
  end

  task automatic run_job(input int number);
    logic [3:0] expected;
    int job_cycles;
    expected = jobs[number + 1][51:48];
    current_job = number;
    current_base = jobs[number + 1][40:32];
    hold_cycles = jobs[number + 1][55:52];
    @(negedge clk);
    while (job_busy) begin
      @(negedge clk);
    end
    job_valid = 1'b1;
    job_stream = jobs[number + 1][46:44];
    job_start = current_base;
    job_timestamp = jobs[number + 1][31:0];
    saw_crc = 1'b0;
    saw_length = 1'b0;
    saw_last = 1'b0;
    words_taken = 0;
    words_read = 0;
    estimate_last_cycle = -1;
    trellis_first_cycle = -1;
    saw_bist = 1'b0;
    cycles = 0;
    @(negedge clk);
    job_valid = 1'b0;
    job_stream = 3'bx;
    job_start = 9'bx;
    job_timestamp = 32'bx;
    if (!job_busy) begin
      $display("ERROR job %0d not taken", number);
      errors++;
    end
    while (job_busy && cycles < 4 * CYCLE_LIMIT) begin
      @(negedge clk);
    end
    if (job_busy) begin
      $display("ERROR job %0d still busy after %0d cycles", number, cycles);
      errors++;
    end
    job_cycles = cycles;
    @(negedge clk);
    if ((expected == 4'd0) != saw_last || (expected == 4'd1) != saw_crc || (expected == 4'd2) != saw_length) begin
      $display("ERROR job %0d: expected outcome %0d, record %0b crc %0b length %0b", number, expected,
               saw_last, saw_crc, saw_length);
      errors++;
    end

    // A missing record is skipped, so that the next job's record is compared with its own.
    if (expected == 4'd0 && !saw_last && record_word == record_start) begin
      record_word = record_start + 2 + (int'(records[record_start + 1][7:0]) + 31) / 32;
      record_start = record_word;
    end
    // The passes between the ring reads run on fixed cycle counts, so a job
    // that no BIST met asks for its trellis pass's first word the interface's
    // count of cycles after the estimate pass's last word arrives.
    if (!saw_bist && trellis_first_cycle - estimate_last_cycle != PASS_GAP_CYCLES) begin
      $display("ERROR job %0d: trellis pass asks for its first word %0d cycles after the estimate pass's last, expected %0d",
               number, trellis_first_cycle - estimate_last_cycle, PASS_GAP_CYCLES);
      errors++;
    end
    $display("job %0d: outcome %0d in %0d cycles", number, expected, job_cycles);
    if (job_cycles > worst_cycles) begin
      worst_cycles = job_cycles;
    end
  endtask

  // BIST
  // A March C- reads or writes each of the 256 words ten times, one access a
  // cycle, so no run can end sooner. The test runs after reset and again
  // after the jobs.
  localparam int MARCH_CYCLES = 10 * 256;

  task automatic run_bist(input int delay);
    int bist_cycles;
    repeat (delay) @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    bist_cycles = 1;
    @(negedge clk);
    if (!job_busy || bist_done) begin
      $display("ERROR survivor memory BIST: busy %0b done %0b after its start", job_busy, bist_done);
      errors++;
    end
    while (!bist_done && bist_cycles < 20000) begin
      @(negedge clk);
      bist_cycles++;
    end
    if (!bist_done || bist_fail) begin
      $display("ERROR survivor memory BIST: done %0b fail %0b", bist_done, bist_fail);
      errors++;
    end
    if (bist_cycles < MARCH_CYCLES) begin
      $display("ERROR survivor memory BIST done after %0d cycles", bist_cycles);
      errors++;
    end
    @(negedge clk);
    if (job_busy) begin
      $display("ERROR engine still busy after its BIST");
      errors++;
    end
    $display("survivor memory BIST: %0d cycles", bist_cycles);
  endtask

  // BIST AT A WAITING RECORD
  // The record port is held off, as while the other engine holds the FIFO's
  // grant, and the survivor memory's BIST starts once the record is offered.
  // The port stays off until the BIST is done, as the FIFO's own march takes
  // longer. No word of the record may be taken after the BIST's start.
  task automatic cut_job(input int number);
    int first_word;
    int waited;
    current_job = number;
    current_base = jobs[number + 1][40:32];
    hold_cycles = 4'd0;
    sink_stopped = 1'b1;
    @(negedge clk);
    job_valid = 1'b1;
    job_stream = jobs[number + 1][46:44];
    job_start = current_base;
    job_timestamp = jobs[number + 1][31:0];
    @(negedge clk);
    job_valid = 1'b0;
    waited = 0;
    while (!msg_valid && waited < 4 * CYCLE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (!msg_valid) begin
      $display("ERROR job %0d offered no record", number);
      errors++;
    end
    first_word = record_word;
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    waited = 0;
    while (!bist_done && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    sink_stopped = 1'b0;
    repeat (2) @(negedge clk);
    while (job_busy && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (job_busy || !bist_done || bist_fail) begin
      $display("ERROR job %0d cut by the BIST: busy %0b done %0b fail %0b", number, job_busy, bist_done, bist_fail);
      errors++;
    end
    if (record_word != first_word) begin
      $display("ERROR job %0d: %0d record words taken after the BIST start, expected none", number,
               record_word - first_word);
      errors++;
    end
    $display("job %0d cut by the BIST, engine free %0d cycles after the start", number, waited);
  endtask

  // SEQUENCE
  // The full-load run decodes its jobs back to back with no BIST between them.
  // Its busiest 1,000 cycles end as the middle job takes its last ring word.
  // They then hold that job's whole trellis pass, whose logic toggles about
  // twice as often per cycle as the estimate pass's, and the rest of its
  // estimate pass.
  localparam int BUSIEST_CYCLES = 1000;
  int busiest_job;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "full") begin
      full_load = 1'b1;
      case_name = "engine_full";
    end
    if (test_name == "bist_cut") begin
      case_name = "engine_clean";
    end
    void'($value$plusargs("case=%s", case_name));
    $readmemh({"tests/cases/", case_name, "/ring.hex"}, images);
    $readmemh({"tests/cases/", case_name, "/jobs.hex"}, jobs);
    $readmemh({"tests/cases/", case_name, "/records.hex"}, records);
    job_count = int'(jobs[0]);
    record_total = int'(records[0]);
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    // scan_out is not judged, because in the routed netlist it carries the
    // last flop of each chain segment, which no reset sets.
    if (job_busy || msg_valid || ring_req) begin
      $display("ERROR outputs active after reset: busy %0b record %0b ring %0b", job_busy, msg_valid, ring_req);
      errors++;
    end
    cycles = 0;
    sram_pin_rules::judged = 1'b1;
    if (!full_load) begin
      run_bist(1);
    end
    if (test_name == "bist_cut") begin
      // The same burst again must decode whole.
      record_total = 1;
      cut_job(0);
      run_job(0);
    end else begin
      for (int number = 0; number < job_count; number++) begin
        run_job(number);
      end
    end
    repeat (4) @(negedge clk);
    if (!full_load) begin
      run_bist(1);
    end
    if (records_seen != record_total) begin
      $display("ERROR %0d records seen, %0d expected", records_seen, record_total);
      errors++;
    end
    $display("FIGURE burst_cycles %0d", worst_cycles);
    if (full_load) begin
      busiest_job = job_count / 2;
      if (trellis_end_ns[busiest_job] < BUSIEST_CYCLES * period_ns) begin
        $display("ERROR job %0d took no last trellis word", busiest_job);
        errors++;
      end
      $display("FIGURE busiest_start_ns %0d", longint'(trellis_end_ns[busiest_job] - BUSIEST_CYCLES * period_ns));
      $display("FIGURE busiest_end_ns %0d", longint'(trellis_end_ns[busiest_job]));
    end
    if (worst_cycles > CYCLE_LIMIT) begin
      $display("ERROR a burst took %0d cycles", worst_cycles);
      errors++;
    end
    if (sram_pin_rules::violations != 0) begin
      $display("ERROR %0d survivor memory clock edges without an access, the first in %s",
               sram_pin_rules::violations, sram_pin_rules::first_violation);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("%0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(5_000_000);
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
