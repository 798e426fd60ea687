// Unit testbench of the MESSAGE bit and irq of the register file, behind its root gate, with the message FIFO.
`timescale 1ns / 1ps
module regs_tb;

  localparam int N = 2;

  // REGISTER MAP
  localparam logic [6:0] CONTROL      = 7'h01;
  localparam logic [6:0] IRQ_STATUS   = 7'h02;
  localparam logic [6:0] IRQ_ENABLE   = 7'h03;
  localparam logic [6:0] FIFO_DATA    = 7'h06;
  localparam logic [6:0] BIST_CONTROL = 7'h20;

  localparam int MESSAGE = 0;
  localparam int RECORD_WORDS = 3;     // a payload of up to 32 bits
  localparam int READ_WAIT = 6;        // cycles from a FIFO_DATA request to its answer
  localparam int BIST_CYCLES = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #5 clk = ~clk;

  // REGISTER FILE AND FIFO
  logic               regs_request;
  logic               fifo_request;
  logic               burst_request;
  logic               regs_clk;
  logic               fifo_clk;
  logic               burst_clk;
  logic               request_valid = 1'b0;
  logic               request_write = 1'b0;
  logic               request_pop = 1'b0;
  logic [6:0]         request_addr = '0;
  logic [7:0]         request_data = '0;
  logic [31:0]        response_data;
  logic [8:0]         fifo_level;
  logic               fifo_head_valid;
  logic [31:0]        fifo_head_data;
  logic               fifo_pop;
  logic [N-1:0]       record_commit;
  logic               fifo_full_event;
  logic [N-1:0]       msg_valid = '0;
  logic [N-1:0][31:0] msg_data = '0;
  logic [N-1:0]       msg_last = '0;
  logic [N-1:0]       msg_ready;
  logic [N-1:0]       engine_hold;
  logic               bist_hold = 1'b0;
  logic               bist_done_event = 1'b0;
  logic               bist_start;
  logic [31:0]        fifo_read_data;
  logic [1:0]         lane_hold;
  logic [5:0]         sync_threshold;
  logic               irq;

  clock_gate u_regs_gate (
    .clk         (clk),
    .enable      (regs_request | ~rst_n),
    .test_enable (1'b0),
    .gated_clk   (regs_clk)
  );

  clock_gate u_fifo_gate (
    .clk         (clk),
    .enable      (fifo_request | ~rst_n),
    .test_enable (1'b0),
    .gated_clk   (fifo_clk)
  );

  clock_gate u_burst_gate (
    .clk         (clk),
    .enable      (burst_request | ~rst_n),
    .test_enable (1'b0),
    .gated_clk   (burst_clk)
  );

  msg_fifo #(.N(N)) u_fifo (
    .clk             (fifo_clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .msg_valid       (msg_valid),
    .msg_data        (msg_data),
    .msg_last        (msg_last),
    .msg_ready       (msg_ready),
    .engine_hold     (engine_hold),
    .level           (fifo_level),
    .head_valid      (fifo_head_valid),
    .head_data       (fifo_head_data),
    .pop             (fifo_pop),
    .record_commit   (record_commit),
    .full_event      (fifo_full_event),
    .clock_request   (fifo_request),
    .bist_hold       (bist_hold),
    .bist_mode       (1'b0),
    .bist_enable     (1'b0),
    .bist_write      (1'b0),
    .bist_addr       (8'd0),
    .bist_write_data (32'd0),
    .read_data       (fifo_read_data)
  );

  regs #(.N(N)) u_regs (
    .clk              (regs_clk),
    .burst_clk        (burst_clk),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
    .clock_request    (regs_request),
    .burst_request    (burst_request),
    .request_valid    (request_valid),
    .request_write    (request_write),
    .request_pop      (request_pop),
    .request_addr     (request_addr),
    .request_data     (request_data),
    .response_data    (response_data),
    .fifo_level       (fifo_level),
    .fifo_head_valid  (fifo_head_valid),
    .fifo_head_data   (fifo_head_data),
    .fifo_pop         (fifo_pop),
    .record_commit    (record_commit),
    .fifo_full_event  (fifo_full_event),
    .ev_hit           (8'd0),
    .ev_queue_drop    (1'b0),
    .ev_ring_overrun  (1'b0),
    .ev_lane_overflow (2'b00),
    .ev_frame_error   (2'b00),
    .pps_count        ('0),
    .pps_rise         (1'b0),
    .job_valid        ('0),
    .job_busy         ('0),
    .job_crc_error    ('0),
    .job_length_error ('0),
    .bist_running     (bist_hold),
    .bist_done        (1'b0),
    .bist_fail        ('0),
    .bist_done_event  (bist_done_event),
    .bist_start       (bist_start),
    .lane_hold        (lane_hold),
    .engine_hold      (engine_hold),
    .sync_threshold   (sync_threshold),
    .irq              (irq)
  );

  // CYCLES
  // Cycle c runs from rising edge c to edge c + 1. The bench drives every
  // input at the falling edge inside the cycle that it belongs to.
  int cycle = 0;

  // HOST REQUESTS
  // Requests are planned by cycle, one at most in each, as the SPI logic
  // hands them over.
  typedef struct packed {
    logic       write;
    logic       pop;
    logic [6:0] address;
    logic [7:0] data;
  } request_t;

  request_t plan [int];

  always @(negedge clk) begin
    if (plan.exists(cycle)) begin
      request_valid = 1'b1;
      request_write = plan[cycle].write;
      request_pop = plan[cycle].pop;
      request_addr = plan[cycle].address;
      request_data = plan[cycle].data;
      plan.delete(cycle);
    end else begin
      request_valid = 1'b0;
    end
  end

  int    errors = 0;
  string row = "start";
  int    row_errors [string];
  string rows [$];
  int    row_clear [string];          // cycle of the row's first clearing write
  string row_outcome [string];

  task automatic setup_error(input string message);
    errors++;
    row_errors[row]++;
    $display("BENCH ERROR cycle %0d: row %s: %s", cycle, row, message);
  endtask

  task automatic request_at(input int at, input bit write, input bit pop, input logic [6:0] address,
                            input logic [7:0] data);
    if (at <= cycle)
      setup_error($sformatf("request planned for cycle %0d", at));
    if (plan.exists(at))
      setup_error($sformatf("two requests planned for cycle %0d", at));
    plan[at] = '{write, pop, address, data};
  endtask

  task automatic clear_at(input int at);
    if (!row_clear.exists(row))
      row_clear[row] = at;
    request_at(at, 1'b1, 1'b0, IRQ_STATUS, 8'd1 << MESSAGE);
  endtask

  task automatic wait_cycle(input int at);
    wait (cycle >= at);
    #1;
  endtask

  // ENGINES
  // Each sends its queued words one a cycle while msg_ready is high. An
  // engine held in reset drops what it has not sent, and a stalled one
  // sends nothing until it is released.
  logic [32:0] engine_queue [N][$];    // {last, word}
  bit          stalled [N];

  always @(negedge clk) begin
    for (int engine = 0; engine < N; engine++) begin
      if (engine_hold[engine] === 1'b1)
        engine_queue[engine].delete();
      msg_valid[engine] = engine_queue[engine].size() > 0 && !stalled[engine];
      msg_data[engine] = msg_valid[engine] ? engine_queue[engine][0][31:0] : 32'd0;
      msg_last[engine] = msg_valid[engine] && engine_queue[engine][0][32];
    end
  end

  task automatic queue_record(input int engine, input int stream);
    engine_queue[engine].push_back({1'b0, 3'(stream), 21'd0, 8'd24});
    engine_queue[engine].push_back({1'b0, 32'h0001_0000 + 32'(cycle)});
    engine_queue[engine].push_back({1'b1, 32'hA5A5_0000});
  endtask

  // With the FIFO idle, an engine's first word is granted in the cycle after
  // it is shown, so the record queued now commits in the cycle returned.
  function automatic int commit_cycle();
    return cycle + 1 + RECORD_WORDS;
  endfunction

  // BIST
  // The BIST holds the FIFO from the cycle after bist_start for BIST_CYCLES
  // and then reports its end.
  int bist_from = -1;

  // EDGE BOOKING
  // The cycle count, the engines' accepted words and the BIST's start are
  // taken in one process, so that each sees the others' order.
  always @(posedge clk) begin
    cycle++;
    for (int engine = 0; engine < N; engine++)
      if (msg_valid[engine] && msg_ready[engine])
        void'(engine_queue[engine].pop_front());
    if (bist_start === 1'b1)
      bist_from = cycle;
  end

  always @(negedge clk) begin
    bist_hold = bist_from >= 0 && cycle >= bist_from && cycle < bist_from + BIST_CYCLES;
    bist_done_event = bist_from >= 0 && cycle == bist_from + BIST_CYCLES;
  end

  // REFERENCE
  // MESSAGE is set by a commit and in every cycle after one in which a
  // complete record waits, and a write of 1 clears it only where neither
  // holds. irq is registered, and high while MESSAGE and its enable are set.
  logic reference_message;
  logic reference_enable;
  logic reference_irq;
  logic next_message;
  logic next_enable;
  logic clearing;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_message <= 1'b0;
      reference_enable <= 1'b0;
      reference_irq <= 1'b0;
    end else begin
      clearing = request_valid && request_write && request_addr == IRQ_STATUS && request_data[MESSAGE];
      next_message = (|record_commit) || fifo_level != 9'd0 || (reference_message && !clearing);
      next_enable = (request_valid && request_write && request_addr == IRQ_ENABLE) ? request_data[MESSAGE]
                                                                                    : reference_enable;
      reference_message <= next_message;
      reference_enable <= next_enable;
      reference_irq <= next_message && next_enable;
    end
  end

  // COMPARISON, EVERY CYCLE
  task automatic start_row(input string name);
    row = name;
    rows.push_back(name);
    row_errors[name] = 0;
  endtask

  always @(negedge clk) begin
    if (row_clear.exists(row) && cycle == row_clear[row] + 1)
      row_outcome[row] = u_regs.irq_status[MESSAGE] === 1'b1 ? "MESSAGE kept" : "MESSAGE cleared";
    if (u_regs.irq_status[MESSAGE] !== reference_message || irq !== reference_irq) begin
      row_errors[row]++;
      errors++;
      if (row_errors[row] <= 3)
        $display("BENCH ERROR cycle %0d: row %s: MESSAGE %b, irq %b, expected %b and %b (FIFO_LEVEL %0d)", cycle,
                 row, u_regs.irq_status[MESSAGE], irq, reference_message, reference_irq, fifo_level);
    end
  end

  // HOST STEPS

  // One FIFO_DATA frame: the read during the dummy byte, then a popping read
  // at the first bit of each word, the last of which pops the last word.
  // Returns the cycle of the last popping request.
  task automatic read_words(input int first, input int words, output int last_pop);
    request_at(first, 1'b0, 1'b0, FIFO_DATA, 8'd0);
    for (int word = 1; word <= words; word++)
      request_at(first + word * READ_WAIT, 1'b0, 1'b1, FIFO_DATA, 8'd0);
    last_pop = first + words * READ_WAIT;
  endtask

  task automatic expect_level(input int wanted);
    if (fifo_level != 9'(wanted))
      setup_error($sformatf("FIFO_LEVEL %0d, expected %0d", fifo_level, wanted));
  endtask

  task automatic expect_commit(input int at);
    wait_cycle(at);
    if (record_commit === '0)
      setup_error($sformatf("no commit in cycle %0d", at));
  endtask

  // Empties the FIFO and clears MESSAGE, so the next row starts clean.
  task automatic settle();
    int last_pop;
    if (fifo_level != 0) begin
      read_words(cycle + 2, int'(fifo_level), last_pop);
      wait_cycle(last_pop + 4);
    end
    clear_at(cycle + 2);
    wait_cycle(cycle + 6);
    if (u_regs.irq_status[MESSAGE] !== 1'b0 || fifo_level != 0)
      setup_error("MESSAGE or FIFO_LEVEL left set between rows");
  endtask

  // ROWS

  // A record is read, which leaves MESSAGE set with the FIFO empty, and then
  // a clearing write comes one cycle before, in, or one cycle after the next
  // commit.
  task automatic row_commit(input string name, input int offset);
    int commit;
    int last_pop;
    start_row(name);
    queue_record(0, 4);
    wait_cycle(commit_cycle() + 2);
    read_words(cycle + 2, RECORD_WORDS, last_pop);
    wait_cycle(last_pop + 4);
    expect_level(0);
    commit = commit_cycle();
    queue_record(0, 1);
    clear_at(commit + offset);
    expect_commit(commit);
    wait_cycle(commit + 4);
    settle();
  endtask

  // A clearing write two cycles before, in, or one cycle after the pop that
  // empties the FIFO. The pop follows its request by one cycle.
  task automatic row_pop(input string name, input int offset);
    int last_pop;
    start_row(name);
    queue_record(0, 2);
    wait_cycle(commit_cycle() + 2);
    read_words(cycle + 2, RECORD_WORDS, last_pop);
    clear_at(last_pop + 1 + offset);
    wait_cycle(last_pop + 1);
    if (fifo_pop !== 1'b1)
      setup_error("no pop in the cycle after its request");
    wait_cycle(last_pop + 6);
    expect_level(0);
    settle();
  endtask

  // A BIST over a waiting record, with a clearing write in its first cycle or
  // once the FIFO is empty.
  task automatic row_bist(input string name, input int offset);
    int start;
    start_row(name);
    queue_record(1, 5);
    wait_cycle(commit_cycle() + 2);
    start = cycle + 2;
    request_at(start, 1'b1, 1'b0, BIST_CONTROL, 8'd1);
    clear_at(start + 2 + offset);
    wait_cycle(start + 3);
    if (bist_from != start + 2)
      setup_error("BIST not holding the FIFO from the second cycle after its start");
    wait_cycle(start + BIST_CYCLES + 6);
    expect_level(0);
    bist_from = -1;
    settle();
  endtask

  // Engine 1 is held in reset with part of its record in the FIFO, after a
  // clearing write in that state. With waiting set, a complete record from
  // engine 0 waits throughout.
  task automatic row_engine_reset(input string name, input bit waiting);
    int start;
    start_row(name);
    queue_record(0, 0);
    wait_cycle(commit_cycle() + 2);
    if (!waiting) begin
      read_words(cycle + 2, RECORD_WORDS, start);
      wait_cycle(start + 4);
    end
    queue_record(1, 7);
    wait_cycle(cycle + 2);
    stalled[1] = 1'b1;
    wait_cycle(cycle + 2);
    if (u_fifo.write_ptr == u_fifo.commit_ptr)
      setup_error("no part of engine 1's record in the FIFO");
    clear_at(cycle + 2);
    wait_cycle(cycle + 4);
    request_at(cycle + 2, 1'b1, 1'b0, CONTROL, 8'h20);
    wait_cycle(cycle + 4);
    stalled[1] = 1'b0;
    expect_level(waiting ? RECORD_WORDS : 0);
    if (u_fifo.write_ptr != u_fifo.commit_ptr)
      setup_error("part of engine 1's record left in the FIFO");
    request_at(cycle + 2, 1'b1, 1'b0, CONTROL, 8'h00);
    wait_cycle(cycle + 4);
    settle();
  endtask

  // rst_n between clock edges with a record waiting, and a read of
  // IRQ_STATUS in the first cycle after it.
  task automatic row_reset();
    int first;
    start_row("rst_n");
    queue_record(0, 3);
    wait_cycle(commit_cycle() + 2);
    #2;
    rst_n = 1'b0;
    #1;
    if (u_regs.irq_status[MESSAGE] !== 1'b0 || irq !== 1'b0)
      setup_error("MESSAGE or irq still set after rst_n fell");
    wait_cycle(cycle + 3);
    @(negedge clk);
    rst_n = 1'b1;
    first = cycle + 1;
    request_at(first, 1'b0, 1'b0, IRQ_STATUS, 8'd0);
    wait_cycle(first + 2);
    if (response_data !== 32'd0)
      setup_error($sformatf("IRQ_STATUS reads %08x in the first cycle after rst_n", response_data));
    expect_level(0);
    request_at(cycle + 2, 1'b1, 1'b0, IRQ_ENABLE, 8'd1 << MESSAGE);
    wait_cycle(cycle + 10);
  endtask

  // MAIN

  initial begin
    #1;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    start_row("enable");
    request_at(cycle + 2, 1'b1, 1'b0, IRQ_ENABLE, 8'd1 << MESSAGE);
    wait_cycle(cycle + 4);

    row_commit("clear_before_commit", -1);
    row_commit("clear_at_commit", 0);
    row_commit("clear_after_commit", 1);
    row_pop("clear_before_last_pop", -2);
    row_pop("clear_at_last_pop", 0);
    row_pop("clear_after_last_pop", 1);
    row_bist("clear_in_bist_first_cycle", 0);
    row_bist("clear_after_bist_emptied", 1);
    row_engine_reset("engine_reset_fifo_empty", 1'b0);
    row_engine_reset("engine_reset_record_waiting", 1'b1);
    row_reset();

    foreach (rows[index])
      $display("ROW %s %s%s", rows[index], row_errors[rows[index]] == 0 ? "PASS" : "FAIL",
               row_outcome.exists(rows[index]) ? {": ", row_outcome[rows[index]], " by the first clearing write"} : "");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
