// Unit testbench of the message FIFO and its record arbiter.
`timescale 1ns / 1ps
module msg_fifo_tb;

  localparam int N = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b1;                 // falls at 1 ns, so every simulator sees the edge
  int   errors = 0;

  always #5 clk = ~clk;

  logic [N-1:0]       msg_valid = '0;
  logic [N-1:0][31:0] msg_data = '0;
  logic [N-1:0]       msg_last = '0;
  logic [N-1:0]       msg_ready;
  logic [N-1:0]       engine_hold = '0;
  logic [N-1:0]       cut = '0;          // the engine drops its record, as at a BIST start
  logic [8:0]         level;
  logic               head_valid;
  logic [31:0]        head_data;
  logic               pop = 1'b0;
  logic [N-1:0]       record_commit;
  logic               full_event;
  logic               clock_request;
  logic               bist_hold = 1'b0;
  logic [31:0]        read_data;

  msg_fifo #(.N(N)) u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .msg_valid       (msg_valid),
    .msg_data        (msg_data),
    .msg_last        (msg_last),
    .msg_ready       (msg_ready),
    .engine_hold     (engine_hold),
    .level           (level),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .pop             (pop),
    .record_commit   (record_commit),
    .full_event      (full_event),
    .clock_request   (clock_request),
    .bist_hold       (bist_hold),
    .bist_mode       (1'b0),
    .bist_enable     (1'b0),
    .bist_write      (1'b0),
    .bist_addr       (8'd0),
    .bist_write_data (32'd0),
    .read_data       (read_data)
  );

  // SCOREBOARD
  logic [31:0] expected[$];
  int          full_events = 0;
  int          push_pop_cycles = 0;
  int          commits = 0;

  always @(posedge clk) begin
    if (full_event) full_events <= full_events + 1;
    if (|record_commit) commits <= commits + 1;
    if (u_dut.write_word && pop && head_valid) push_pop_cycles <= push_pop_cycles + 1;
    if (rst_n && u_dut.full && (msg_ready & u_dut.owner) != '0) begin
      $error("ready while full");
      errors++;
    end
    if (rst_n && bist_hold && msg_ready != '0) begin
      $error("ready during the BIST");
      errors++;
    end
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  // ENGINE MODEL
  // Words are driven at the falling edge and ready is sampled just before the
  // rising edge. A record stops early when its engine is held in reset or
  // drops it.
  task automatic send_record(input int engine, input int words, input logic [31:0] base);
    bit taken;
    for (int k = 0; k < words; k++) begin
      msg_valid[engine] = 1'b1;
      msg_data[engine] = base + 32'(k);
      msg_last[engine] = (k == words - 1);
      taken = 1'b0;
      while (!taken && !engine_hold[engine] && !cut[engine]) begin
        #4;
        taken = msg_ready[engine];
        @(negedge clk);
      end
      if (engine_hold[engine] || cut[engine]) break;
    end
    msg_valid[engine] = 1'b0;
    msg_last[engine] = 1'b0;
  endtask

  function automatic void expect_record(input int words, input logic [31:0] base);
    for (int k = 0; k < words; k++) expected.push_back(base + 32'(k));
  endfunction

  // HOST MODEL
  task automatic drain(input int words);
    for (int k = 0; k < words; k++) begin
      #4;
      while (!head_valid) begin
        @(negedge clk);
        #4;
      end
      if (expected.size() == 0) begin
        $error("word %h beyond the expected records", head_data);
        errors++;
      end else begin
        check(head_data == expected[0], $sformatf("read %h, expected %h", head_data, expected[0]));
        void'(expected.pop_front());
      end
      @(negedge clk);
      pop = 1'b1;
      @(negedge clk);
      pop = 1'b0;
    end
  endtask

  initial begin
    #1;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // two engines ready in one cycle: engine 0 first, whole records
    expect_record(5, 32'h0a00_0000);
    expect_record(4, 32'h0b00_0000);
    fork
      send_record(0, 5, 32'h0a00_0000);
      send_record(1, 4, 32'h0b00_0000);
      begin
        // nothing visible before the first last word
        repeat (4) begin
          @(negedge clk);
          check(level == 0 || level == 5, $sformatf("level %0d inside a record", level));
        end
      end
    join
    repeat (3) @(negedge clk);
    check(level == 9, $sformatf("level %0d after two records", level));
    drain(9);
    repeat (3) @(negedge clk);
    check(level == 0 && !head_valid, "FIFO not empty after the drain");

    // push and pop in one cycle
    for (int r = 0; r < 6; r++) expect_record(8, 32'h1000_0000 + 32'(r << 8));
    fork
      for (int r = 0; r < 6; r++) send_record(r % 2, 8, 32'h1000_0000 + 32'(r << 8));
      begin
        @(negedge clk);
        while (level == 0) @(negedge clk);
        drain(48);
      end
    join
    check(push_pop_cycles > 0, "no cycle with a push and a pop");
    check(expected.size() == 0, "records left over");

    // fill to full: ready falls and the event is reported
    for (int r = 0; r < 32; r++) begin
      expect_record(8, 32'h2000_0000 + 32'(r << 8));
      send_record(0, 8, 32'h2000_0000 + 32'(r << 8));
    end
    repeat (3) @(negedge clk);
    check(level == 256, $sformatf("level %0d when full", level));

    // engine 0 stuck mid-record on the full FIFO, engine 1 waiting behind it
    fork
      send_record(0, 8, 32'h3000_0000);
      send_record(1, 4, 32'h3100_0000);
      begin
        repeat (20) @(negedge clk);
        check(full_events > 0, "no FIFO_FULL event");
        check(!msg_ready[1], "engine 1 ready while engine 0 holds the grant");
        drain(4);
        repeat (10) @(negedge clk);
        check(msg_valid[0] && !msg_ready[0], "engine 0 not waiting on the full FIFO");
        engine_hold[0] = 1'b1;
        repeat (3) @(negedge clk);
        engine_hold[0] = 1'b0;
      end
    join
    expect_record(4, 32'h3100_0000);
    repeat (5) @(negedge clk);
    check(level == 256, $sformatf("level %0d after the reset and engine 1's record", level));
    drain(256);
    repeat (3) @(negedge clk);
    check(level == 0 && expected.size() == 0, "orphan or lost words after the engine reset");

    // the BIST empties the FIFO and releases the grant of a cut record
    expect_record(3, 32'h4000_0000);
    send_record(0, 3, 32'h4000_0000);
    fork
      send_record(1, 6, 32'h4100_0000);
      begin
        @(negedge clk);
        @(negedge clk);
        bist_hold = 1'b1;
        @(negedge clk);
        cut[1] = 1'b1;
        repeat (19) @(negedge clk);
        bist_hold = 1'b0;
        cut[1] = 1'b0;
      end
    join
    repeat (3) @(negedge clk);
    check(level == 0 && !head_valid, "FIFO not empty after the BIST");
    expected.delete();
    expect_record(3, 32'h4200_0000);
    send_record(1, 3, 32'h4200_0000);
    repeat (3) @(negedge clk);
    check(level == 3, $sformatf("level %0d after the BIST", level));
    drain(3);
    check(commits == 2 + 6 + 32 + 1 + 1 + 1, $sformatf("%0d commits", commits));

    if (errors == 0) $display("BENCH PASS msg_fifo_tb");
    else $display("BENCH FAIL msg_fifo_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $error("watchdog");
    $display("BENCH FAIL msg_fifo_tb: watchdog");
    $finish;
  end

endmodule
