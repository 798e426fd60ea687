--- a/design.json
+++ b/design.json
@@ -88,7 +88,9 @@
       "+test=resets",
       "+test=limits",
       "+test=review",
-      "+test=boundary"
+      "+test=boundary",
+      "+test=message_race",
+      "+test=message_guard"
     ]
   },
   "spec": "doc/aisrx.rst",
--- a/tb/aisrx_tb.sv
+++ b/tb/aisrx_tb.sv
@@ -1895,6 +1895,560 @@
       fail("no record decoded while lane 0 was stopped");
   endtask
 
+  // RUN: MESSAGE HELD WHILE A RECORD WAITS
+  // Slot 0 of case full is stored with both engines held and the lanes
+  // stopped. Each pass starts from a chip reset at the same clk phase and
+  // makes the same host steps at a fixed phase after a counted clk edge, so
+  // that a record commits at the same edge on every pass. A calibration pass
+  // measures where engine 1's record commits after its release and where the
+  // host's last read and clearing write end. The record ends are read from
+  // the message FIFO macro's writes, and the edge at which a write acts from
+  // irq. +case=NAME runs one case of the run.
+
+  string  message_case = "";
+  longint clk_edges = 0;
+  bit     message_log = 1'b0;
+  longint record_first_edge [$];       // clk edge that wrote a record's first word
+  longint record_last_edge [$];        // and its last word
+  int     record_length [$];           // words
+  int     record_words_left = 0;
+  longint irq_high_after = -1;         // irq must be high after this edge
+  longint irq_low_after = -1;          // irq must be low after this edge
+  int     irq_wrong = 0;
+  longint irq_wrong_edge = -1;
+  longint irq_fall_edge = -1;
+  longint irq_rise_edge = -1;
+
+  int     bursts_left = 0;             // stored bursts that no engine has taken
+  bit     message_calibrated = 1'b0;
+  longint first_word_edges;            // engine 1's release to its record's first word
+  longint commit_edges;                // engine 1's release to its record's last word
+  longint read_end_edges;              // host step start to the first edge after the read frame
+  longint clear_edges;                 // host step start to the edge at which the write acts
+
+  always @(posedge clk) begin
+    sram_pin_rules::fifo_write_t word;
+    clk_edges++;
+    if (message_log) begin
+      while (sram_pin_rules::fifo_writes.size() > 0) begin
+        word = sram_pin_rules::fifo_writes.pop_front();
+        if (record_words_left == 0) begin
+          record_words_left = 2 + (int'(word.data[7:0]) + 31) / 32;
+          record_first_edge.push_back(word.cycle + 1);
+          record_length.push_back(record_words_left);
+        end
+        record_words_left--;
+        if (record_words_left == 0)
+          record_last_edge.push_back(word.cycle + 1);
+      end
+      sram_pin_rules::ring_accesses.delete();
+    end
+    if ((irq_high_after >= 0 && clk_edges > irq_high_after && irq !== 1'b1)
+        || (irq_low_after >= 0 && clk_edges > irq_low_after && irq !== 1'b0)) begin
+      if (irq_wrong == 0)
+        irq_wrong_edge = clk_edges;
+      irq_wrong++;
+    end
+  end
+
+  always @(negedge irq)
+    irq_fall_edge = clk_edges;
+
+  always @(posedge irq)
+    irq_rise_edge = clk_edges;
+
+  // HOST STEPS
+  // A step starts a quarter period after the clk edge given, so that no SPI
+  // edge of a step falls on a clk edge.
+
+  task automatic message_align(input longint planned_edge);
+    if (clk_edges > planned_edge)
+      fail($sformatf("host step planned at clk edge %0d, reached at %0d", planned_edge, clk_edges));
+    wait (clk_edges >= planned_edge);
+    #(clk_period_ns / 4.0);
+  endtask
+
+  task automatic message_wait_records(input string name, input int count);
+    int waited;
+    waited = 0;
+    while (record_last_edge.size() < count && waited < 4000) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (record_last_edge.size() < count)
+      fail($sformatf("%s: %0d records in the FIFO, expected %0d", name, record_last_edge.size(), count));
+  endtask
+
+  // The host's last FIFO_DATA read, of one word, and a write right after it.
+  task automatic message_read_then_write(input longint start, input logic [6:0] address,
+                                         input logic [31:0] value, output longint read_end);
+    message_align(start);
+    fork
+      u_spi.read_regs(FIFO_DATA, 1);
+      begin
+        @(posedge spi_cs_n);
+        read_end = clk_edges + 1;
+      end
+    join
+    write_reg(address, value);
+  endtask
+
+  task automatic message_watch_irq(input bit high, input longint after);
+    irq_wrong = 0;
+    irq_high_after = high ? after : -1;
+    irq_low_after = high ? -1 : after;
+  endtask
+
+  // Ends an irq watch, which must have seen no wrong cycle.
+  task automatic message_end_watch(input string what);
+    if (irq_wrong != 0)
+      fail($sformatf("%s: irq %s for %0d cycles from clk edge %0d", what, irq_high_after >= 0 ? "low" : "high",
+                     irq_wrong, irq_wrong_edge));
+    irq_high_after = -1;
+    irq_low_after = -1;
+  endtask
+
+  task automatic expect_message(input string what, input bit wanted);
+    logic [31:0] value;
+    read_reg(IRQ_STATUS, value);
+    if (value[MESSAGE] !== wanted)
+      fail($sformatf("%s: MESSAGE reads %b, expected %b", what, value[MESSAGE], wanted));
+  endtask
+
+  // PASS STEPS
+
+  task automatic message_store(input logic [31:0] enable);
+    int last_training;
+    int stop_at;
+    message_log = 1'b0;
+    irq_high_after = -1;
+    irq_low_after = -1;
+    @(posedge clk);
+    chip_reset();
+    write_reg(CONTROL, ENGINE0_RESET | ENGINE1_RESET);
+    write_reg(IRQ_ENABLE, enable);
+    load_case("full");
+    set_lane_period(lane_period_ns);
+    last_training = 0;
+    bursts_left = 0;
+    for (int record = 0; record < u_check.expected_count; record++) begin
+      if (u_check.training_period(record) < SLOT_PERIODS) begin
+        bursts_left++;
+        if (u_check.training_period(record) > last_training)
+          last_training = u_check.training_period(record);
+      end
+    end
+    stop_at = last_training + 2 * u_check.due_max_samples + 64;
+    stop_at += stop_at % 2;
+    play_both(0, stop_at);
+
+    sram_pin_rules::cycle_ns = clk_period_ns;
+    sram_pin_rules::fifo_writes.delete();
+    sram_pin_rules::ring_accesses.delete();
+    sram_pin_rules::access_log = 1'b1;
+    record_first_edge.delete();
+    record_last_edge.delete();
+    record_length.delete();
+    record_words_left = 0;
+    message_log = 1'b1;
+  endtask
+
+  // Engine 0 alone takes the next stored burst. It is held again once its
+  // record is in, which drops the burst that it took next, so the FIFO
+  // holds that record alone.
+  task automatic message_next_record(input string name, output int words);
+    logic [31:0] level;
+    int          count;
+    count = record_last_edge.size() + 1;
+    bursts_left -= 2;
+    message_align(clk_edges + 1);
+    write_reg(CONTROL, ENGINE1_RESET);
+    message_wait_records(name, count);
+    message_align(clk_edges + 1);
+    write_reg(CONTROL, ENGINE0_RESET | ENGINE1_RESET);
+    words = record_length[record_length.size() - 1];
+    read_reg(FIFO_LEVEL, level);
+    expect_value({name, ": FIFO_LEVEL with one record"}, level, words);
+  endtask
+
+  // Stores slot 0 again where fewer bursts are left than a case takes.
+  task automatic message_stock(input int bursts);
+    if (bursts_left < bursts)
+      message_store(32'd0);
+  endtask
+
+  // Engine 1 takes the next burst. The host holds it again once that record
+  // is in, as for engine 0.
+  task automatic message_release_second(input string name, output longint release_edge);
+    if (record_words_left != 0 || record_first_edge.size() != 1)
+      fail($sformatf("%s: the FIFO took words after the first record", name));
+    bursts_left--;
+    message_align(clk_edges + 1);
+    release_edge = clk_edges;
+    write_reg(CONTROL, ENGINE0_RESET);
+  endtask
+
+  // Drains what waits, then clears MESSAGE with the FIFO empty. irq, if
+  // high, must fall at the edge that the calibration found.
+  task automatic message_drain_and_clear(input string name);
+    logic [31:0] level;
+    longint      start;
+    longint      read_end;
+    bit          irq_was_high;
+    read_reg(FIFO_LEVEL, level);
+    if (level > 0 && level <= 64)
+      u_spi.read_regs(FIFO_DATA, int'(level));
+    irq_was_high = irq === 1'b1;
+    start = clk_edges + 1;
+    irq_fall_edge = -1;
+    message_read_then_write(start, IRQ_STATUS, 32'd1 << MESSAGE, read_end);
+    if (irq_was_high && irq_fall_edge < 0)
+      fail($sformatf("%s: irq did not fall at the clearing write with the FIFO empty", name));
+    else if (irq_was_high && message_calibrated && irq_fall_edge != start + clear_edges)
+      fail($sformatf("%s: the clearing write acted %0d edges after the host step, %0d on the calibration pass",
+                     name, irq_fall_edge - start, clear_edges));
+    message_watch_irq(1'b0, clk_edges);
+    expect_message({name, ": after the clearing write with the FIFO empty"}, 1'b0);
+    repeat (100) @(posedge clk);
+    message_end_watch({name, ": after the clearing write with the FIFO empty"});
+  endtask
+
+  // CALIBRATION
+  // The host reads the first record but for its last word, releases engine
+  // 1, and then reads the last word and enables MESSAGE at once, long before
+  // engine 1's record. irq rises at the edge at which that write acts, as it
+  // falls at a clear in the same place, also where MESSAGE is held wrongly.
+
+  task automatic message_calibrate();
+    int     words;
+    longint release_edge;
+    longint start;
+    longint read_end;
+    message_store(32'd0);
+    message_next_record("calibration", words);
+    u_spi.read_regs(FIFO_DATA, words - 1);
+    message_release_second("calibration", release_edge);
+    start = clk_edges + 1;
+    irq_rise_edge = -1;
+    message_read_then_write(start, IRQ_ENABLE, 32'd1 << MESSAGE, read_end);
+    message_wait_records("calibration", 2);
+    write_reg(CONTROL, ENGINE0_RESET | ENGINE1_RESET);
+    if (irq_rise_edge < 0 || record_first_edge.size() < 2) begin
+      fail("calibration: irq did not rise when MESSAGE was enabled");
+    end else begin
+      read_end_edges = read_end - start;
+      clear_edges = irq_rise_edge - start;
+      first_word_edges = record_first_edge[1] - release_edge;
+      commit_edges = record_last_edge[1] - release_edge;
+      if (record_first_edge[1] <= irq_rise_edge)
+        fail("calibration: engine 1's record began before the write acted");
+      message_calibrated = 1'b1;
+    end
+    $display("calibration: engine 1's record written %0d to %0d edges after its release; read frame ends before edge %0d, write acts at edge %0d of the host step",
+             first_word_edges, commit_edges, read_end_edges, clear_edges);
+    message_drain_and_clear("calibration");
+  endtask
+
+  // RACE CASES
+  // Engine 1's record commits between the host's last FIFO_DATA read and its
+  // clearing write, lead edges after the host step starts. MESSAGE must stay
+  // set and irq high until the FIFO is drained and cleared again.
+
+  task automatic message_race(input string name, input longint lead);
+    int          words;
+    longint      release_edge;
+    longint      planned;
+    longint      start;
+    longint      read_end;
+    logic [31:0] value;
+    message_store(32'd1 << MESSAGE);
+    message_next_record(name, words);
+    u_spi.read_regs(FIFO_DATA, words - 1);
+    message_release_second(name, release_edge);
+    planned = release_edge + commit_edges;
+    start = planned - lead;
+    message_watch_irq(1'b1, start + clear_edges);
+    message_read_then_write(start, IRQ_STATUS, 32'd1 << MESSAGE, read_end);
+    message_wait_records(name, 2);
+    write_reg(CONTROL, ENGINE0_RESET | ENGINE1_RESET);
+    if (record_last_edge[1] != planned || read_end != start + read_end_edges)
+      fail($sformatf("%s: commit at edge %0d and read end at %0d, planned %0d and %0d", name,
+                     record_last_edge[1] - start, read_end - start, lead, read_end_edges));
+    $display("race %s: commit at edge %0d of the host step, read frame ends before edge %0d, clear acts at edge %0d",
+             name, record_last_edge[1] - start, read_end - start, clear_edges);
+
+    read_reg(IRQ_STATUS, value);
+    if (value[MESSAGE] !== 1'b1)
+      fail($sformatf("race %s: MESSAGE reads %b after the clearing write, with a record waiting", name,
+                     value[MESSAGE]));
+    read_reg(FIFO_LEVEL, value);
+    expect_value({"race ", name, ": FIFO_LEVEL after the clearing write"}, value, record_length[1]);
+    if (value > 0 && value <= 64)
+      u_spi.read_regs(FIFO_DATA, int'(value));
+    message_end_watch({"race ", name, ": until the FIFO was drained"});
+    message_drain_and_clear({"race ", name});
+  endtask
+
+  // GUARD CASES
+  // Each must also pass on release 1.2, and each has a clearing write with
+  // the FIFO empty after MESSAGE was set, which must clear it. The first four
+  // share one store of slot 0, two bursts each.
+
+  // A clearing write with the FIFO empty.
+  task automatic guard_empty();
+    int words;
+    message_stock(2);
+    write_reg(IRQ_ENABLE, 32'd1 << MESSAGE);
+    message_next_record("empty", words);
+    expect_message("guard empty: with a record waiting", 1'b1);
+    if (irq !== 1'b1)
+      fail("guard empty: irq low with a record waiting");
+    u_spi.read_regs(FIFO_DATA, words);
+    write_reg(IRQ_STATUS, 32'd1 << MESSAGE);
+    message_watch_irq(1'b0, clk_edges);
+    expect_message("guard empty: after the clearing write with the FIFO empty", 1'b0);
+    repeat (100) @(posedge clk);
+    message_end_watch("guard empty: after the clearing write with the FIFO empty");
+  endtask
+
+  // The last word's frame ends right after the edge that pops it, and the
+  // clearing write follows with the shortest gap and lead of the bench.
+  task automatic guard_earliest();
+    int          words;
+    logic [31:0] value;
+    logic [31:0] unused;
+    message_stock(2);
+    write_reg(IRQ_ENABLE, 32'd1 << MESSAGE);
+    message_next_record("earliest", words);
+    u_spi.read_regs(FIFO_DATA, words - 1);
+    u_spi.begin_frame();
+    u_spi.shift_bits({24'd0, 1'b1, FIFO_DATA}, 8, 1'b1, unused);
+    u_spi.shift_bits(32'd0, 8, 1'b1, unused);
+    u_spi.shift_bits(32'd0, 1, 1'b0, unused);
+    u_spi.gap_ns = 2.0;
+    u_spi.lead_ns = 2.0;
+    u_spi.end_frame();
+    write_reg(IRQ_STATUS, 32'd1 << MESSAGE);
+    u_spi.gap_ns = 50.0;
+    u_spi.lead_ns = 25.0;
+    message_watch_irq(1'b0, clk_edges);
+    expect_message("guard earliest: after the earliest clearing write after the last pop", 1'b0);
+    read_reg(FIFO_LEVEL, value);
+    expect_value("guard earliest: FIFO_LEVEL after the last pop", value, 0);
+    repeat (100) @(posedge clk);
+    message_end_watch("guard earliest: after the earliest clearing write after the last pop");
+  endtask
+
+  // Every interrupt but MESSAGE is enabled, and irq stays low until MESSAGE
+  // is enabled with the bit cleared.
+  task automatic guard_disabled();
+    int words;
+    message_stock(2);
+    write_reg(IRQ_ENABLE, 32'hFF & ~(32'd1 << MESSAGE));
+    message_watch_irq(1'b0, clk_edges);
+    message_next_record("disabled", words);
+    expect_message("guard disabled: with a record waiting", 1'b1);
+    u_spi.read_regs(FIFO_DATA, words);
+    write_reg(IRQ_STATUS, 32'd1 << MESSAGE);
+    expect_message("guard disabled: after the clearing write with the FIFO empty", 1'b0);
+    write_reg(IRQ_ENABLE, 32'hFF);
+    repeat (100) @(posedge clk);
+    message_end_watch("guard disabled: with MESSAGE disabled, then enabled after the clear");
+    write_reg(IRQ_ENABLE, 0);
+  endtask
+
+  // A BIST over a waiting record empties the FIFO and leaves MESSAGE set. Its
+  // march leaves no burst in the rings.
+  task automatic guard_bist();
+    int          words;
+    int          waited;
+    logic [31:0] value;
+    message_stock(2);
+    write_reg(IRQ_ENABLE, 32'd1 << MESSAGE);
+    message_next_record("bist", words);
+    write_reg(BIST_CONTROL, 32'd1);
+    bursts_left = 0;
+    value = 32'd0;
+    waited = 0;
+    while (!value[16] && waited < 400000) begin
+      repeat (2000) @(posedge clk);
+      waited += 2000;
+      read_reg(BIST_STATUS, value);
+    end
+    if (!value[16])
+      fail("guard bist: BIST not done");
+    read_reg(FIFO_LEVEL, value);
+    expect_value("guard bist: FIFO_LEVEL after the BIST", value, 0);
+    expect_message("guard bist: after the BIST, before a clear", 1'b1);
+    if (irq !== 1'b1)
+      fail("guard bist: irq low after the BIST, before a clear");
+    write_reg(IRQ_STATUS, 32'd1 << MESSAGE);
+    message_watch_irq(1'b0, clk_edges);
+    expect_message("guard bist: after the clearing write with the FIFO emptied by the BIST", 1'b0);
+    repeat (100) @(posedge clk);
+    message_end_watch("guard bist: after the clearing write with the FIFO emptied by the BIST");
+    write_reg(IRQ_STATUS, 32'hFF);
+  endtask
+
+  // Engine 1 is reset while it writes its record, with the FIFO otherwise
+  // empty and MESSAGE cleared. The write that resets it follows a read, as
+  // the calibration's clear does, so that it acts at the edge planned.
+  task automatic guard_engine_reset();
+    int          words;
+    longint      release_edge;
+    longint      start;
+    longint      read_end;
+    longint      cut;
+    logic [31:0] value;
+    message_store(32'd1 << MESSAGE);
+    message_next_record("engine_reset", words);
+    u_spi.read_regs(FIFO_DATA, words - 1);
+    message_release_second("engine_reset", release_edge);
+    start = clk_edges + 1;
+    irq_fall_edge = -1;
+    message_read_then_write(start, IRQ_STATUS, 32'd1 << MESSAGE, read_end);
+    message_watch_irq(1'b0, start + clear_edges);
+    expect_message("guard engine_reset: after the clearing write with the FIFO empty", 1'b0);
+
+    cut = release_edge + (first_word_edges + commit_edges) / 2;
+    message_read_then_write(cut - clear_edges, CONTROL, ENGINE0_RESET | ENGINE1_RESET, read_end);
+    repeat (200) @(posedge clk);
+    if (record_first_edge.size() != 2 || record_last_edge.size() != 1)
+      fail($sformatf("guard engine_reset: the reset at edge %0d did not meet engine 1's record", cut - release_edge));
+    $display("guard engine_reset: engine 1 reset at edge %0d after its release, its record written from edge %0d",
+             cut - release_edge, first_word_edges);
+    record_words_left = 0;
+    read_reg(FIFO_LEVEL, value);
+    expect_value("guard engine_reset: FIFO_LEVEL after the engine reset", value, 0);
+    expect_message("guard engine_reset: after the engine reset removed the record", 1'b0);
+    message_end_watch("guard engine_reset: from the clear through the engine reset");
+  endtask
+
+  // rst_n falls with a record waiting and both engines decoding, and the
+  // first access after it reads IRQ_STATUS.
+  task automatic guard_reset();
+    int          words;
+    int          count;
+    logic [31:0] value;
+    message_stock(4);
+    write_reg(IRQ_ENABLE, 32'd1 << MESSAGE);
+    message_next_record("reset", words);
+    u_spi.read_regs(FIFO_DATA, words);
+    write_reg(IRQ_STATUS, 32'd1 << MESSAGE);
+    expect_message("guard reset: after the clearing write with the FIFO empty", 1'b0);
+    count = record_last_edge.size() + 1;
+    write_reg(CONTROL, 0);
+    message_wait_records("guard reset", count);
+    repeat (200) @(posedge clk);
+    if (irq !== 1'b1)
+      fail("guard reset: irq low with a record waiting");
+
+    @(posedge clk);
+    #(clk_period_ns * 0.25);
+    rst_n = 1'b0;
+    #(clk_period_ns * 0.25);
+    if (irq !== 1'b0)
+      fail("guard reset: irq still high after rst_n fell");
+    #(clk_period_ns * 10.3);
+    rst_n = 1'b1;
+    bursts_left = 0;
+    #(1.0);
+    u_spi.lead_ns = 2.0;
+    read_reg(IRQ_STATUS, value);
+    u_spi.lead_ns = 25.0;
+    expect_value("guard reset: IRQ_STATUS in the first frame after rst_n", value, 0);
+    expect_reg("guard reset: FIFO_LEVEL after rst_n", FIFO_LEVEL, 0);
+    write_reg(IRQ_ENABLE, 32'd1 << MESSAGE);
+    message_watch_irq(1'b0, clk_edges);
+    expect_message("guard reset: after rst_n with MESSAGE enabled", 1'b0);
+    repeat (100) @(posedge clk);
+    message_end_watch("guard reset: after rst_n with MESSAGE enabled");
+  endtask
+
+  // Runs a case if +case picks it or picks none, and reports its errors.
+  int message_cases_run = 0;
+
+  function automatic bit message_pick(input string name);
+    return message_case == "" || message_case == name;
+  endfunction
+
+  task automatic message_report(input string name, input int errors_before);
+    message_cases_run++;
+    $display("message case %s: %s with %0d errors", name, errors == errors_before ? "passed" : "failed",
+             errors - errors_before);
+  endtask
+
+  task automatic run_message_race();
+    int errors_before;
+    void'($value$plusargs("case=%s", message_case));
+    message_calibrate();
+    if (!message_calibrated)
+      return;
+    errors_before = errors;
+    if (message_pick("after_read")) begin
+      message_race("after_read", read_end_edges);
+      message_report("after_read", errors_before);
+      errors_before = errors;
+    end
+    if (message_pick("middle")) begin
+      message_race("middle", (read_end_edges + clear_edges - 2) / 2);
+      message_report("middle", errors_before);
+      errors_before = errors;
+    end
+    for (int late = 3; late >= 1; late--) begin
+      if (message_pick($sformatf("late%0d", late))) begin
+        message_race($sformatf("late%0d", late), clear_edges - 1 - late);
+        message_report($sformatf("late%0d", late), errors_before);
+        errors_before = errors;
+      end
+    end
+    if (message_cases_run == 0)
+      fail({"no race case named ", message_case});
+    sram_pin_rules::access_log = 1'b0;
+  endtask
+
+  task automatic run_message_guard();
+    int errors_before;
+    void'($value$plusargs("case=%s", message_case));
+    errors_before = errors;
+    if (message_pick("empty")) begin
+      guard_empty();
+      message_report("empty", errors_before);
+      errors_before = errors;
+    end
+    if (message_pick("earliest")) begin
+      guard_earliest();
+      message_report("earliest", errors_before);
+      errors_before = errors;
+    end
+    if (message_pick("disabled")) begin
+      guard_disabled();
+      message_report("disabled", errors_before);
+      errors_before = errors;
+    end
+    if (message_pick("bist")) begin
+      guard_bist();
+      message_report("bist", errors_before);
+      errors_before = errors;
+    end
+    if (message_pick("engine_reset")) begin
+      message_calibrate();
+      errors_before = errors;
+      if (message_calibrated)
+        guard_engine_reset();
+      message_report("engine_reset", errors_before);
+      errors_before = errors;
+    end
+    if (message_pick("reset")) begin
+      guard_reset();
+      message_report("reset", errors_before);
+      errors_before = errors;
+    end
+    if (message_cases_run == 0)
+      fail({"no guard case named ", message_case});
+    sram_pin_rules::access_log = 1'b0;
+  endtask
+
   // MAIN
 
   initial begin
@@ -1945,6 +2499,8 @@
       "limits":  run_limits();
       "review":  run_review();
       "boundary": run_boundary();
+      "message_race": run_message_race();
+      "message_guard": run_message_guard();
       default:   fail({"unknown run ", test_name});
     endcase
 
--- /dev/null
+++ b/tests/chip/message_watch.sv
@@ -0,0 +1,62 @@
+// Free-clock check that MESSAGE is set in every cycle after one with a record waiting.
+module message_watch (
+  input logic       clk,                 // free-running, ahead of the root gates
+  input logic       rst_n,               // core reset, after its synchronizer
+  input logic       test_mode,
+  input logic [8:0] fifo_level,
+  input logic       message,             // IRQ_STATUS bit 0
+  input logic       regs_enable          // register file's root gate enable
+);
+
+  // The check holds from the second cycle after a functional reset, and
+  // stops from test mode until the next reset, since scan shift leaves any
+  // state behind.
+  bit         reset_seen = 1'b0;
+  bit         ready = 1'b0;
+  bit         ready_last = 1'b0;
+  logic [8:0] level_last;
+  logic       enable_last;
+  longint     checked = 0;
+  longint     stopped = 0;
+  int         misses = 0;
+  int         stopped_misses = 0;
+
+  always @(posedge clk) begin
+    if (test_mode !== 1'b0)
+      reset_seen = 1'b0;
+    else if (rst_n === 1'b0)
+      reset_seen = 1'b1;
+    ready = reset_seen && rst_n === 1'b1 && test_mode === 1'b0;
+
+    if (ready_last && ready && level_last != 9'd0) begin
+      checked++;
+      if (enable_last !== 1'b1)
+        stopped++;
+      if (message !== 1'b1) begin
+        misses++;
+        stopped_misses += enable_last !== 1'b1;
+        if (misses <= 5)
+          $error("MESSAGE WATCH: MESSAGE clear at %0.0f ns, with FIFO_LEVEL %0d in the cycle before (register file clock %s)",
+                 $realtime, level_last, enable_last === 1'b1 ? "running" : "stopped");
+      end
+    end
+
+    ready_last = ready;
+    level_last = fifo_level;
+    enable_last = regs_enable;
+  end
+
+  final
+    $display("MESSAGE WATCH: %0d cycles after one with a record waiting, %0d of them with the register file's clock stopped, %0d with MESSAGE clear (%0d stopped)",
+             checked, stopped, misses, stopped_misses);
+
+endmodule
+
+bind aisrx_core message_watch u_message_watch (
+  .clk         (clk),
+  .rst_n       (core_rst_n),
+  .test_mode   (test_mode),
+  .fifo_level  (fifo_level),
+  .message     (u_regs.irq_status[0]),
+  .regs_enable (u_clk_rst.u_regs_gate.enable)
+);
