`timescale 1ns/1ps
// Testbench of one stream ring: packing, reads against writes, lane reset, BIST hold and BIST port.
module ring_ctl_tb;

  logic clk = 1'b0;
  always #4.34 clk = ~clk;

  // DUT
  logic        rst_n = 1'b1;
  logic        lane_rst_n = 1'b1;
  logic        lane_hold = 1'b0;
  logic        bb_valid = 1'b0;
  logic        bb_valid_next = 1'b0;
  logic [15:0] bb_i = '0;
  logic [15:0] bb_q = '0;
  logic [8:0]  write_pointer;
  logic        write_half;
  logic        read_req = 1'b0;
  logic [8:0]  read_addr = '0;
  logic        read_ack;
  logic        read_ready;
  logic        read_ready_next;
  logic [63:0] read_data;
  logic        read_valid;
  logic        bist_hold = 1'b0;
  logic        bist_hold_next = 1'b0;
  logic        bist_mode = 1'b0;
  logic        bist_enable = 1'b0;
  logic        bist_write = 1'b0;
  logic [8:0]  bist_addr = '0;
  logic [63:0] bist_write_data = '0;
  logic [63:0] ring_read_data;

  // ROOT GATES
  // The write and read sides are clocked through gates enabled by the ring's own requests, as at
  // the chip level.
  logic write_clk;
  logic read_clk;
  logic write_request;
  logic read_request;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_request),
    .test_enable (1'b0),
    .gated_clk   (write_clk)
  );

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_request),
    .test_enable (1'b0),
    .gated_clk   (read_clk)
  );

  ring_ctl dut (
    .write_clk       (write_clk),
    .read_clk        (read_clk),
    .write_request   (write_request),
    .read_request    (read_request),
    .rst_n           (rst_n),
    .lane_rst_n      (lane_rst_n),
    .test_enable     (1'b0),
    .bb_valid        (bb_valid),
    .bb_valid_next   (bb_valid_next),
    .lane_hold       (lane_hold),
    .bb_i            (bb_i),
    .bb_q            (bb_q),
    .write_pointer   (write_pointer),
    .write_half      (write_half),
    .read_req        (read_req),
    .read_addr       (read_addr),
    .read_ack        (read_ack),
    .read_ready      (read_ready),
    .read_ready_next (read_ready_next),
    .read_data       (read_data),
    .read_valid      (read_valid),
    .bist_hold       (bist_hold),
    .bist_hold_next  (bist_hold_next),
    .bist_mode       (bist_mode),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_write_data (bist_write_data),
    .ring_read_data  (ring_read_data)
  );

  int unsigned errors = 0;

  // REFERENCE
  // Words written through the functional port, and the sample count of the stream.
  logic [63:0] model[512];
  bit          known[512];
  int unsigned samples = 0;
  logic [31:0] held;

  always @(posedge clk) begin
    if (bb_valid && lane_rst_n) begin
      if (samples % 2 == 1 && !bist_hold) begin
        model[(samples / 2) % 512] = {held, bb_i, bb_q};
        known[(samples / 2) % 512] = 1'b1;
      end
      held = {bb_i, bb_q};
      samples++;
    end
    if (!lane_rst_n) begin
      samples = 0;
    end
  end

  // Pointer against the sample count
  always @(negedge clk) begin
    if (lane_rst_n && {write_pointer, write_half} != 10'(samples)) begin
      $error("write position %0d.%0d against %0d samples", write_pointer, write_half, samples);
      errors++;
    end
  end

  // REGISTERED INPUTS
  // The ring plans its reads a cycle ahead, so bb_valid, the lane reset and the BIST hold come
  // from registers whose next values it sees, as at the chip level.
  always @(posedge clk) begin
    bb_valid <= bb_valid_next;
    bist_hold <= bist_hold_next;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_rst_n <= 1'b0;
    end else begin
      lane_rst_n <= ~lane_hold;
    end
  end

  // BASEBAND SOURCE
  // Stimulus changes at the falling edge, away from the rising edge that the DUT and the monitors sample.
  // A sample every gap cycles with a value made from a running number.
  int unsigned gap = 44;
  bit          source_on = 1'b0;
  int unsigned number = 0;

  initial begin
    forever begin
      @(negedge clk);
      if (source_on) begin
        bb_valid_next <= 1'b1;
        bb_i <= 16'(number * 3 + 1);
        bb_q <= 16'(~number);
        number++;
        @(negedge clk);
        bb_valid_next <= 1'b0;
        repeat (gap - 2) @(negedge clk);
      end
    end
  end

  // ENGINE MODEL
  // Requests are held until acknowledged; data must come back in order and match the reference.
  logic [8:0]  pending_addr[$];
  int unsigned reads_done = 0;
  int unsigned waits = 0;
  int unsigned collisions = 0;
  int unsigned latency_errors = 0;
  int unsigned accept_cycle[$];
  int unsigned cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (read_req && read_ack) begin
      pending_addr.push_back(read_addr);
      accept_cycle.push_back(cycle);
    end
    if (read_req && !read_ack) begin
      waits++;
      if (bb_valid && write_half) begin
        collisions++;
      end
    end
    if (read_valid) begin
      automatic logic [8:0] addr = pending_addr.pop_front();
      automatic int unsigned issued = accept_cycle.pop_front();
      if (cycle - issued != 2) begin
        latency_errors++;
      end
      if (known[addr] && read_data !== model[addr]) begin
        $error("word %0d read %h, expected %h", addr, read_data, model[addr]);
        errors++;
      end
      reads_done++;
    end
  end

  task automatic read_words(input int unsigned first, input int unsigned count);
    for (int unsigned n = 0; n < count; n++) begin
      read_req <= 1'b1;
      read_addr <= 9'(first + n);
      @(negedge clk);
      while (!read_ack) begin
        @(negedge clk);
      end
    end
    read_req <= 1'b0;
  endtask

  // BIST PORT
  task automatic bist_access(input bit write, input logic [8:0] addr, input logic [63:0] data);
    bist_enable <= 1'b1;
    bist_write <= write;
    bist_addr <= addr;
    bist_write_data <= data;
    @(negedge clk);
    bist_enable <= 1'b0;
    @(negedge clk);
  endtask

  initial begin
    #2ms;
    $error("watchdog");
    $finish;
  end

  initial begin
    #1;
    rst_n <= 1'b0;
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;

    // Read in the first cycle after reset: nothing is written yet, so no word is checked
    read_words(0, 1);

    // Fill part of the ring at a fast sample rate, reading back all the time
    gap = 5;
    source_on = 1'b1;
    fork
      begin
        repeat (3000) @(negedge clk);
      end
      begin
        for (int r = 0; r < 30; r++) begin
          read_words(r * 8, 40);
          repeat (7) @(negedge clk);
        end
      end
    join
    source_on = 1'b0;
    repeat (10) @(negedge clk);
    if (collisions == 0 || waits != collisions) begin
      $error("reads waited %0d times, %0d of them against a write", waits, collisions);
      errors++;
    end
    $display("collisions: %0d reads, %0d held off by a write", reads_done, collisions);

    // Read of every word written so far
    read_words(0, 512);
    repeat (5) @(negedge clk);

    // A lane reset restarts the write side; the read side goes on serving
    source_on = 1'b1;
    repeat (100) @(negedge clk);
    lane_hold <= 1'b1;
    fork
      read_words(100, 20);
      repeat (30) @(negedge clk);
    join
    lane_hold <= 1'b0;
    repeat (400) @(negedge clk);
    source_on = 1'b0;
    repeat (10) @(negedge clk);
    read_words(0, 64);
    repeat (5) @(negedge clk);

    // BIST hold: no acknowledge, no write
    bist_hold_next <= 1'b1;
    read_req <= 1'b1;
    read_addr <= 9'd3;
    source_on = 1'b1;
    repeat (30) @(negedge clk);
    if (read_ack !== 1'b0) begin
      $error("read acknowledged during BIST hold");
      errors++;
    end
    read_req <= 1'b0;
    source_on = 1'b0;
    repeat (10) @(negedge clk);
    bist_hold_next <= 1'b0;
    @(negedge clk);
    read_words(0, 64);
    repeat (5) @(negedge clk);

    // BIST port straight to the macro
    bist_hold_next <= 1'b1;
    @(negedge clk);
    bist_mode <= 1'b1;
    @(negedge clk);
    bist_access(1'b1, 9'd77, 64'h0123_4567_89AB_CDEF);
    bist_access(1'b0, 9'd77, 64'd0);
    if (ring_read_data !== 64'h0123_4567_89AB_CDEF) begin
      $error("BIST read %h", ring_read_data);
      errors++;
    end
    bist_mode <= 1'b0;
    @(negedge clk);
    bist_hold_next <= 1'b0;
    known[77] = 1'b1;
    model[77] = 64'h0123_4567_89AB_CDEF;
    read_words(77, 1);
    repeat (5) @(negedge clk);

    if (latency_errors != 0) begin
      $error("%0d reads came back with the wrong latency", latency_errors);
      errors++;
    end
    if (pending_addr.size() != 0) begin
      $error("%0d reads never came back", pending_addr.size());
      errors++;
    end
    $display("reads: %0d", reads_done);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
