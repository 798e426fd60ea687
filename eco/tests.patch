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
--- /dev/null
+++ b/tests/chip/regs_tb.sv
@@ -0,0 +1,488 @@
+// Unit testbench of the MESSAGE bit and irq of the register file, behind its root gate, with the message FIFO.
+`timescale 1ns / 1ps
+module regs_tb;
+
+  localparam int N = 2;
+
+  // REGISTER MAP
+  localparam logic [6:0] CONTROL      = 7'h01;
+  localparam logic [6:0] IRQ_STATUS   = 7'h02;
+  localparam logic [6:0] IRQ_ENABLE   = 7'h03;
+  localparam logic [6:0] FIFO_DATA    = 7'h06;
+  localparam logic [6:0] BIST_CONTROL = 7'h20;
+
+  localparam int MESSAGE = 0;
+  localparam int RECORD_WORDS = 3;     // a payload of up to 32 bits
+  localparam int READ_WAIT = 6;        // cycles from a FIFO_DATA request to its answer
+  localparam int BIST_CYCLES = 16;
+
+  logic clk = 1'b0;
+  logic rst_n = 1'b1;
+
+  always #5 clk = ~clk;
+
+  // REGISTER FILE AND FIFO
+  logic               regs_request;
+  logic               fifo_request;
+  logic               burst_request;
+  logic               regs_clk;
+  logic               fifo_clk;
+  logic               burst_clk;
+  logic               request_valid = 1'b0;
+  logic               request_write = 1'b0;
+  logic               request_pop = 1'b0;
+  logic [6:0]         request_addr = '0;
+  logic [7:0]         request_data = '0;
+  logic [31:0]        response_data;
+  logic [8:0]         fifo_level;
+  logic               fifo_head_valid;
+  logic [31:0]        fifo_head_data;
+  logic               fifo_pop;
+  logic [N-1:0]       record_commit;
+  logic               fifo_full_event;
+  logic [N-1:0]       msg_valid = '0;
+  logic [N-1:0][31:0] msg_data = '0;
+  logic [N-1:0]       msg_last = '0;
+  logic [N-1:0]       msg_ready;
+  logic [N-1:0]       engine_hold;
+  logic               bist_hold = 1'b0;
+  logic               bist_done_event = 1'b0;
+  logic               bist_start;
+  logic [31:0]        fifo_read_data;
+  logic [1:0]         lane_hold;
+  logic [5:0]         sync_threshold;
+  logic               irq;
+
+  clock_gate u_regs_gate (
+    .clk         (clk),
+    .enable      (regs_request | ~rst_n),
+    .test_enable (1'b0),
+    .gated_clk   (regs_clk)
+  );
+
+  clock_gate u_fifo_gate (
+    .clk         (clk),
+    .enable      (fifo_request | ~rst_n),
+    .test_enable (1'b0),
+    .gated_clk   (fifo_clk)
+  );
+
+  clock_gate u_burst_gate (
+    .clk         (clk),
+    .enable      (burst_request | ~rst_n),
+    .test_enable (1'b0),
+    .gated_clk   (burst_clk)
+  );
+
+  msg_fifo #(.N(N)) u_fifo (
+    .clk             (fifo_clk),
+    .rst_n           (rst_n),
+    .test_enable     (1'b0),
+    .msg_valid       (msg_valid),
+    .msg_data        (msg_data),
+    .msg_last        (msg_last),
+    .msg_ready       (msg_ready),
+    .engine_hold     (engine_hold),
+    .level           (fifo_level),
+    .head_valid      (fifo_head_valid),
+    .head_data       (fifo_head_data),
+    .pop             (fifo_pop),
+    .record_commit   (record_commit),
+    .full_event      (fifo_full_event),
+    .clock_request   (fifo_request),
+    .bist_hold       (bist_hold),
+    .bist_mode       (1'b0),
+    .bist_enable     (1'b0),
+    .bist_write      (1'b0),
+    .bist_addr       (8'd0),
+    .bist_write_data (32'd0),
+    .read_data       (fifo_read_data)
+  );
+
+  regs #(.N(N)) u_regs (
+    .clk              (regs_clk),
+    .burst_clk        (burst_clk),
+    .rst_n            (rst_n),
+    .test_enable      (1'b0),
+    .clock_request    (regs_request),
+    .burst_request    (burst_request),
+    .request_valid    (request_valid),
+    .request_write    (request_write),
+    .request_pop      (request_pop),
+    .request_addr     (request_addr),
+    .request_data     (request_data),
+    .response_data    (response_data),
+    .fifo_level       (fifo_level),
+    .fifo_head_valid  (fifo_head_valid),
+    .fifo_head_data   (fifo_head_data),
+    .fifo_pop         (fifo_pop),
+    .record_commit    (record_commit),
+    .fifo_full_event  (fifo_full_event),
+    .ev_hit           (8'd0),
+    .ev_queue_drop    (1'b0),
+    .ev_ring_overrun  (1'b0),
+    .ev_lane_overflow (2'b00),
+    .ev_frame_error   (2'b00),
+    .pps_count        ('0),
+    .pps_rise         (1'b0),
+    .job_valid        ('0),
+    .job_busy         ('0),
+    .job_crc_error    ('0),
+    .job_length_error ('0),
+    .bist_running     (bist_hold),
+    .bist_done        (1'b0),
+    .bist_fail        ('0),
+    .bist_done_event  (bist_done_event),
+    .bist_start       (bist_start),
+    .lane_hold        (lane_hold),
+    .engine_hold      (engine_hold),
+    .sync_threshold   (sync_threshold),
+    .irq              (irq)
+  );
+
+  // CYCLES
+  // Cycle c runs from rising edge c to edge c + 1. The bench drives every
+  // input at the falling edge inside the cycle that it belongs to.
+  int cycle = 0;
+
+  // HOST REQUESTS
+  // Requests are planned by cycle, one at most in each, as the SPI logic
+  // hands them over.
+  typedef struct packed {
+    logic       write;
+    logic       pop;
+    logic [6:0] address;
+    logic [7:0] data;
+  } request_t;
+
+  request_t plan [int];
+
+  always @(negedge clk) begin
+    if (plan.exists(cycle)) begin
+      request_valid = 1'b1;
+      request_write = plan[cycle].write;
+      request_pop = plan[cycle].pop;
+      request_addr = plan[cycle].address;
+      request_data = plan[cycle].data;
+      plan.delete(cycle);
+    end else begin
+      request_valid = 1'b0;
+    end
+  end
+
+  int    errors = 0;
+  string row = "start";
+  int    row_errors [string];
+  string rows [$];
+  int    row_clear [string];          // cycle of the row's first clearing write
+  string row_outcome [string];
+
+  task automatic setup_error(input string message);
+    errors++;
+    row_errors[row]++;
+    $display("BENCH ERROR cycle %0d: row %s: %s", cycle, row, message);
+  endtask
+
+  task automatic request_at(input int at, input bit write, input bit pop, input logic [6:0] address,
+                            input logic [7:0] data);
+    if (at <= cycle)
+      setup_error($sformatf("request planned for cycle %0d", at));
+    if (plan.exists(at))
+      setup_error($sformatf("two requests planned for cycle %0d", at));
+    plan[at] = '{write, pop, address, data};
+  endtask
+
+  task automatic clear_at(input int at);
+    if (!row_clear.exists(row))
+      row_clear[row] = at;
+    request_at(at, 1'b1, 1'b0, IRQ_STATUS, 8'd1 << MESSAGE);
+  endtask
+
+  task automatic wait_cycle(input int at);
+    wait (cycle >= at);
+    #1;
+  endtask
+
+  // ENGINES
+  // Each sends its queued words one a cycle while msg_ready is high. An
+  // engine held in reset drops what it has not sent, and a stalled one
+  // sends nothing until it is released.
+  logic [32:0] engine_queue [N][$];    // {last, word}
+  bit          stalled [N];
+
+  always @(negedge clk) begin
+    for (int engine = 0; engine < N; engine++) begin
+      if (engine_hold[engine] === 1'b1)
+        engine_queue[engine].delete();
+      msg_valid[engine] = engine_queue[engine].size() > 0 && !stalled[engine];
+      msg_data[engine] = msg_valid[engine] ? engine_queue[engine][0][31:0] : 32'd0;
+      msg_last[engine] = msg_valid[engine] && engine_queue[engine][0][32];
+    end
+  end
+
+  task automatic queue_record(input int engine, input int stream);
+    engine_queue[engine].push_back({1'b0, 3'(stream), 21'd0, 8'd24});
+    engine_queue[engine].push_back({1'b0, 32'h0001_0000 + 32'(cycle)});
+    engine_queue[engine].push_back({1'b1, 32'hA5A5_0000});
+  endtask
+
+  // With the FIFO idle, an engine's first word is granted in the cycle after
+  // it is shown, so the record queued now commits in the cycle returned.
+  function automatic int commit_cycle();
+    return cycle + 1 + RECORD_WORDS;
+  endfunction
+
+  // BIST
+  // The BIST holds the FIFO from the cycle after bist_start for BIST_CYCLES
+  // and then reports its end.
+  int bist_from = -1;
+
+  // EDGE BOOKING
+  // The cycle count, the engines' accepted words and the BIST's start are
+  // taken in one process, so that each sees the others' order.
+  always @(posedge clk) begin
+    cycle++;
+    for (int engine = 0; engine < N; engine++)
+      if (msg_valid[engine] && msg_ready[engine])
+        void'(engine_queue[engine].pop_front());
+    if (bist_start === 1'b1)
+      bist_from = cycle;
+  end
+
+  always @(negedge clk) begin
+    bist_hold = bist_from >= 0 && cycle >= bist_from && cycle < bist_from + BIST_CYCLES;
+    bist_done_event = bist_from >= 0 && cycle == bist_from + BIST_CYCLES;
+  end
+
+  // REFERENCE
+  // MESSAGE is set by a commit and in every cycle after one in which a
+  // complete record waits, and a write of 1 clears it only where neither
+  // holds. irq is registered, and high while MESSAGE and its enable are set.
+  logic reference_message;
+  logic reference_enable;
+  logic reference_irq;
+  logic next_message;
+  logic next_enable;
+  logic clearing;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      reference_message <= 1'b0;
+      reference_enable <= 1'b0;
+      reference_irq <= 1'b0;
+    end else begin
+      clearing = request_valid && request_write && request_addr == IRQ_STATUS && request_data[MESSAGE];
+      next_message = (|record_commit) || fifo_level != 9'd0 || (reference_message && !clearing);
+      next_enable = (request_valid && request_write && request_addr == IRQ_ENABLE) ? request_data[MESSAGE]
+                                                                                    : reference_enable;
+      reference_message <= next_message;
+      reference_enable <= next_enable;
+      reference_irq <= next_message && next_enable;
+    end
+  end
+
+  // COMPARISON, EVERY CYCLE
+  task automatic start_row(input string name);
+    row = name;
+    rows.push_back(name);
+    row_errors[name] = 0;
+  endtask
+
+  always @(negedge clk) begin
+    if (row_clear.exists(row) && cycle == row_clear[row] + 1)
+      row_outcome[row] = u_regs.irq_status[MESSAGE] === 1'b1 ? "MESSAGE kept" : "MESSAGE cleared";
+    if (u_regs.irq_status[MESSAGE] !== reference_message || irq !== reference_irq) begin
+      row_errors[row]++;
+      errors++;
+      if (row_errors[row] <= 3)
+        $display("BENCH ERROR cycle %0d: row %s: MESSAGE %b, irq %b, expected %b and %b (FIFO_LEVEL %0d)", cycle,
+                 row, u_regs.irq_status[MESSAGE], irq, reference_message, reference_irq, fifo_level);
+    end
+  end
+
+  // HOST STEPS
+
+  // One FIFO_DATA frame: the read during the dummy byte, then a popping read
+  // at the first bit of each word, the last of which pops the last word.
+  // Returns the cycle of the last popping request.
+  task automatic read_words(input int first, input int words, output int last_pop);
+    request_at(first, 1'b0, 1'b0, FIFO_DATA, 8'd0);
+    for (int word = 1; word <= words; word++)
+      request_at(first + word * READ_WAIT, 1'b0, 1'b1, FIFO_DATA, 8'd0);
+    last_pop = first + words * READ_WAIT;
+  endtask
+
+  task automatic expect_level(input int wanted);
+    if (fifo_level != 9'(wanted))
+      setup_error($sformatf("FIFO_LEVEL %0d, expected %0d", fifo_level, wanted));
+  endtask
+
+  task automatic expect_commit(input int at);
+    wait_cycle(at);
+    if (record_commit === '0)
+      setup_error($sformatf("no commit in cycle %0d", at));
+  endtask
+
+  // Empties the FIFO and clears MESSAGE, so the next row starts clean.
+  task automatic settle();
+    int last_pop;
+    if (fifo_level != 0) begin
+      read_words(cycle + 2, int'(fifo_level), last_pop);
+      wait_cycle(last_pop + 4);
+    end
+    clear_at(cycle + 2);
+    wait_cycle(cycle + 6);
+    if (u_regs.irq_status[MESSAGE] !== 1'b0 || fifo_level != 0)
+      setup_error("MESSAGE or FIFO_LEVEL left set between rows");
+  endtask
+
+  // ROWS
+
+  // A record is read, which leaves MESSAGE set with the FIFO empty, and then
+  // a clearing write comes one cycle before, in, or one cycle after the next
+  // commit.
+  task automatic row_commit(input string name, input int offset);
+    int commit;
+    int last_pop;
+    start_row(name);
+    queue_record(0, 4);
+    wait_cycle(commit_cycle() + 2);
+    read_words(cycle + 2, RECORD_WORDS, last_pop);
+    wait_cycle(last_pop + 4);
+    expect_level(0);
+    commit = commit_cycle();
+    queue_record(0, 1);
+    clear_at(commit + offset);
+    expect_commit(commit);
+    wait_cycle(commit + 4);
+    settle();
+  endtask
+
+  // A clearing write two cycles before, in, or one cycle after the pop that
+  // empties the FIFO. The pop follows its request by one cycle.
+  task automatic row_pop(input string name, input int offset);
+    int last_pop;
+    start_row(name);
+    queue_record(0, 2);
+    wait_cycle(commit_cycle() + 2);
+    read_words(cycle + 2, RECORD_WORDS, last_pop);
+    clear_at(last_pop + 1 + offset);
+    wait_cycle(last_pop + 1);
+    if (fifo_pop !== 1'b1)
+      setup_error("no pop in the cycle after its request");
+    wait_cycle(last_pop + 6);
+    expect_level(0);
+    settle();
+  endtask
+
+  // A BIST over a waiting record, with a clearing write in its first cycle or
+  // once the FIFO is empty.
+  task automatic row_bist(input string name, input int offset);
+    int start;
+    start_row(name);
+    queue_record(1, 5);
+    wait_cycle(commit_cycle() + 2);
+    start = cycle + 2;
+    request_at(start, 1'b1, 1'b0, BIST_CONTROL, 8'd1);
+    clear_at(start + 2 + offset);
+    wait_cycle(start + 3);
+    if (bist_from != start + 2)
+      setup_error("BIST not holding the FIFO from the second cycle after its start");
+    wait_cycle(start + BIST_CYCLES + 6);
+    expect_level(0);
+    bist_from = -1;
+    settle();
+  endtask
+
+  // Engine 1 is held in reset with part of its record in the FIFO, after a
+  // clearing write in that state. With waiting set, a complete record from
+  // engine 0 waits throughout.
+  task automatic row_engine_reset(input string name, input bit waiting);
+    int start;
+    start_row(name);
+    queue_record(0, 0);
+    wait_cycle(commit_cycle() + 2);
+    if (!waiting) begin
+      read_words(cycle + 2, RECORD_WORDS, start);
+      wait_cycle(start + 4);
+    end
+    queue_record(1, 7);
+    wait_cycle(cycle + 2);
+    stalled[1] = 1'b1;
+    wait_cycle(cycle + 2);
+    if (u_fifo.write_ptr == u_fifo.commit_ptr)
+      setup_error("no part of engine 1's record in the FIFO");
+    clear_at(cycle + 2);
+    wait_cycle(cycle + 4);
+    request_at(cycle + 2, 1'b1, 1'b0, CONTROL, 8'h20);
+    wait_cycle(cycle + 4);
+    stalled[1] = 1'b0;
+    expect_level(waiting ? RECORD_WORDS : 0);
+    if (u_fifo.write_ptr != u_fifo.commit_ptr)
+      setup_error("part of engine 1's record left in the FIFO");
+    request_at(cycle + 2, 1'b1, 1'b0, CONTROL, 8'h00);
+    wait_cycle(cycle + 4);
+    settle();
+  endtask
+
+  // rst_n between clock edges with a record waiting, and a read of
+  // IRQ_STATUS in the first cycle after it.
+  task automatic row_reset();
+    int first;
+    start_row("rst_n");
+    queue_record(0, 3);
+    wait_cycle(commit_cycle() + 2);
+    #2;
+    rst_n = 1'b0;
+    #1;
+    if (u_regs.irq_status[MESSAGE] !== 1'b0 || irq !== 1'b0)
+      setup_error("MESSAGE or irq still set after rst_n fell");
+    wait_cycle(cycle + 3);
+    @(negedge clk);
+    rst_n = 1'b1;
+    first = cycle + 1;
+    request_at(first, 1'b0, 1'b0, IRQ_STATUS, 8'd0);
+    wait_cycle(first + 2);
+    if (response_data !== 32'd0)
+      setup_error($sformatf("IRQ_STATUS reads %08x in the first cycle after rst_n", response_data));
+    expect_level(0);
+    request_at(cycle + 2, 1'b1, 1'b0, IRQ_ENABLE, 8'd1 << MESSAGE);
+    wait_cycle(cycle + 10);
+  endtask
+
+  // MAIN
+
+  initial begin
+    #1;
+    rst_n = 1'b0;
+    repeat (3) @(negedge clk);
+    rst_n = 1'b1;
+    start_row("enable");
+    request_at(cycle + 2, 1'b1, 1'b0, IRQ_ENABLE, 8'd1 << MESSAGE);
+    wait_cycle(cycle + 4);
+
+    row_commit("clear_before_commit", -1);
+    row_commit("clear_at_commit", 0);
+    row_commit("clear_after_commit", 1);
+    row_pop("clear_before_last_pop", -2);
+    row_pop("clear_at_last_pop", 0);
+    row_pop("clear_after_last_pop", 1);
+    row_bist("clear_in_bist_first_cycle", 0);
+    row_bist("clear_after_bist_emptied", 1);
+    row_engine_reset("engine_reset_fifo_empty", 1'b0);
+    row_engine_reset("engine_reset_record_waiting", 1'b1);
+    row_reset();
+
+    foreach (rows[index])
+      $display("ROW %s %s%s", rows[index], row_errors[rows[index]] == 0 ? "PASS" : "FAIL",
+               row_outcome.exists(rows[index]) ? {": ", row_outcome[rows[index]], " by the first clearing write"} : "");
+    if (errors == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("BENCH FAIL");
+      $error("%0d errors", errors);
+    end
+    $finish;
+  end
+
+endmodule
