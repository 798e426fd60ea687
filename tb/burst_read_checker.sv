module burst_read_checker;

  localparam int ESTIMATE_WORDS = 228;
  localparam int TRELLIS_WORDS = 256;
  localparam int ESTIMATE_SPACING = 2;       // the estimate pass asks for a word every other cycle
  localparam int TRELLIS_SPACING = 1;
  localparam int QUIET_CYCLES = 1000;        // a ring read after this long starts a new burst
  localparam int MAX_MESSAGES = 20;

  // Cycles from the one in which the message FIFO takes a record's last word
  // to the ring read that starts a waiting burst on the freed engine, as
  // release 1.1 has them: job_busy is low two cycles after the last word, the
  // scheduler dispatches in the next cycle, job_valid follows two cycles later,
  // and the engine's first request is acknowledged two cycles after that.
  localparam int DISPATCH_CYCLES = 7;

  // RING STATE, PER STREAM
  bit          active [0:7];
  bit          trellis [0:7];
  logic [8:0]  start [0:7];
  int          words [0:7];
  longint      last_read [0:7];
  longint      last_write [0:7];
  int          pass_collisions [0:7];
  bit          paused [0:7];                // the next read may come at any cycle

  // RECORDS IN THE FIFO
  int     record_words_left = 0;
  int     record_stream = -1;
  longint record_end [$];                 // cycles of last record words with a burst waiting
  int     record_end_stream [$];

  // RESULTS
  bit     armed = 1'b0;
  int     bursts_waiting = 0;
  int     bursts_started = 0;
  int     bursts_read = 0;
  int     released = 0;
  int     dispatches_checked = 0;
  int     words_checked = 0;
  int     words_unchecked = 0;
  int     estimate_collisions = 0;
  int     trellis_collisions = 0;
  int     fewest_trellis_collisions = -1;
  int     setup_gap_min = -1;
  int     setup_gap_max = -1;
  int     resumed = 0;
  int     error_count = 0;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= MAX_MESSAGES)
      $display("BENCH ERROR at %0.0f ns: %s", $realtime, message);
  endtask

  // Starts the log with the number of stored bursts that wait for an engine.
  task automatic arm(input int waiting, input real period_ns);
    sram_pin_rules::cycle_ns = period_ns;
    sram_pin_rules::ring_accesses.delete();
    sram_pin_rules::fifo_writes.delete();
    sram_pin_rules::access_log = 1'b1;
    for (int stream = 0; stream < 8; stream++) begin
      active[stream] = 1'b0;
      paused[stream] = 1'b0;
      last_read[stream] = -QUIET_CYCLES;
      last_write[stream] = -QUIET_CYCLES;
    end
    record_end.delete();
    record_end_stream.delete();
    record_words_left = 0;
    bursts_waiting = waiting;
    armed = 1'b1;
  endtask

  // A memory BIST stalls every pass for as long as it holds the rings, and
  // writes every ring word, so the reference no longer knows any of them.
  task automatic pause();
    step();
    for (int stream = 0; stream < 8; stream++) begin
      paused[stream] = active[stream];
      for (int address = 0; address < 512; address++)
        sram_pin_rules::reference_known[stream][address] = 1'b0;
    end
  endtask

  // RECORD ENDS
  task automatic fifo_word(input logic [31:0] data, input longint cycle);
    if (record_words_left == 0) begin
      record_words_left = 2 + (int'(data[7:0]) + 31) / 32;
      record_stream = int'(data[31:29]);
    end
    record_words_left--;
    if (record_words_left == 0 && bursts_waiting > 0) begin
      record_end.push_back(cycle);
      record_end_stream.push_back(record_stream);
    end
  endtask

  // NEW BURST
  // The read that starts a burst must come in the cycle set by the last record
  // before it, or one later where its ring is written in that cycle.
  task automatic burst_start(input int stream, input logic [8:0] address, input longint cycle);
    longint ended;
    longint wanted;
    active[stream] = 1'b1;
    trellis[stream] = 1'b0;
    start[stream] = address;
    words[stream] = 1;
    pass_collisions[stream] = 0;
    bursts_started++;
    if (bursts_waiting == 0)
      fail($sformatf("stream %0d burst read from word %0d with no burst waiting", stream, address));
    else
      bursts_waiting--;
    if (record_end.size() == 0) begin
      released++;
    end else begin
      ended = record_end.pop_front();
      wanted = ended + DISPATCH_CYCLES;
      if (last_write[stream] == wanted)
        wanted++;
      dispatches_checked++;
      if (cycle != wanted)
        fail($sformatf("stream %0d burst's first ring read %0d cycles after the last word of stream %0d's record, expected %0d",
                       stream, cycle - ended, record_end_stream[0], wanted - ended));
      void'(record_end_stream.pop_front());
    end
  endtask

  // READ IN A PASS
  // Requests of a pass follow each other at the pass's spacing, and a request
  // that meets a word write on its ring is taken in the next cycle.
  task automatic pass_read(input int stream, input logic [8:0] address, input longint cycle);
    int     spacing;
    longint wanted;
    spacing = trellis[stream] ? TRELLIS_SPACING : ESTIMATE_SPACING;
    wanted = last_read[stream] + spacing;
    if (last_write[stream] == wanted)
      wanted++;
    // A wrong address is reported once, and the count follows it from there.
    if (address !== 9'(start[stream] + words[stream])) begin
      fail($sformatf("stream %0d %s pass read word %0d as its word %0d, expected word %0d", stream,
                     trellis[stream] ? "trellis" : "estimate", address, words[stream],
                     9'(start[stream] + words[stream])));
      words[stream] = int'(9'(address - start[stream]));
    end else if (paused[stream]) begin
      resumed++;
    end else if (cycle != wanted) begin
      fail($sformatf("stream %0d %s pass read word %0d in cycle %0d, %0d after the word before, expected %0d",
                     stream, trellis[stream] ? "trellis" : "estimate", words[stream], cycle,
                     cycle - last_read[stream], wanted - last_read[stream]));
    end
    words[stream]++;
    paused[stream] = 1'b0;
  endtask

  task automatic ring_read(input int stream, input logic [8:0] address, input logic [63:0] data,
                           input longint cycle);
    if (sram_pin_rules::reference_known[stream][address]) begin
      words_checked++;
      if (data !== sram_pin_rules::reference_word[stream][address])
        fail($sformatf("stream %0d ring read of word %0d gave %016x, the reference holds %016x", stream,
                       address, data, sram_pin_rules::reference_word[stream][address]));
    end else begin
      words_unchecked++;
    end

    if (!active[stream]) begin
      if (cycle - last_read[stream] < QUIET_CYCLES)
        fail($sformatf("stream %0d ring read of word %0d after its burst had read all %0d trellis words",
                       stream, address, TRELLIS_WORDS));
      burst_start(stream, address, cycle);
    end else if (!trellis[stream] && words[stream] == ESTIMATE_WORDS) begin
      if (address !== start[stream])
        fail($sformatf("stream %0d trellis pass starts at word %0d, expected word %0d", stream, address,
                       start[stream]));
      if (paused[stream]) begin
        resumed++;
      end else begin
        if (setup_gap_min < 0 || cycle - last_read[stream] < setup_gap_min)
          setup_gap_min = int'(cycle - last_read[stream]);
        if (cycle - last_read[stream] > setup_gap_max)
          setup_gap_max = int'(cycle - last_read[stream]);
      end
      paused[stream] = 1'b0;
      trellis[stream] = 1'b1;
      words[stream] = 1;
      pass_collisions[stream] = 0;
    end else begin
      pass_read(stream, address, cycle);
    end
    last_read[stream] = cycle;

    if (trellis[stream] && words[stream] == TRELLIS_WORDS) begin
      active[stream] = 1'b0;
      bursts_read++;
      if (fewest_trellis_collisions < 0 || pass_collisions[stream] < fewest_trellis_collisions)
        fewest_trellis_collisions = pass_collisions[stream];
    end
  endtask

  // A word write that meets a waiting request of an active pass.
  task automatic ring_write(input int stream, input longint cycle);
    int spacing;
    last_write[stream] = cycle;
    if (!active[stream])
      return;
    spacing = trellis[stream] ? TRELLIS_SPACING : ESTIMATE_SPACING;
    if (cycle == last_read[stream] + spacing && (trellis[stream] || words[stream] < ESTIMATE_WORDS)) begin
      pass_collisions[stream]++;
      if (trellis[stream])
        trellis_collisions++;
      else
        estimate_collisions++;
    end
  endtask

  // Called once a cycle. FIFO words go first, so that a record's end is known
  // before the burst that follows it.
  task automatic step();
    sram_pin_rules::fifo_write_t  fifo;
    sram_pin_rules::ring_access_t access;
    if (!armed)
      return;
    while (sram_pin_rules::fifo_writes.size() > 0) begin
      fifo = sram_pin_rules::fifo_writes.pop_front();
      fifo_word(fifo.data, fifo.cycle);
    end
    while (sram_pin_rules::ring_accesses.size() > 0) begin
      access = sram_pin_rules::ring_accesses.pop_front();
      if (access.stream < 0 || access.stream > 7)
        fail("ring access in a ring whose stream is not known");
      else if (access.write)
        ring_write(access.stream, access.cycle);
      else
        ring_read(access.stream, access.address, access.data, access.cycle);
    end
    if (record_end.size() > 0 && sram_pin_rules::cycle_now() > record_end[0] + DISPATCH_CYCLES + 3) begin
      fail($sformatf("no burst started within %0d cycles of the last word of stream %0d's record, with %0d bursts waiting",
                     DISPATCH_CYCLES + 3, record_end_stream[0], bursts_waiting));
      void'(record_end.pop_front());
      void'(record_end_stream.pop_front());
    end
  endtask

  task automatic finish(input int bursts, input int fewest_collisions);
    step();
    sram_pin_rules::access_log = 1'b0;
    armed = 1'b0;
    $display("burst reads: %0d bursts started (%0d at the release), %0d read in full, %0d dispatches timed",
             bursts_started, released, bursts_read, dispatches_checked);
    $display("ring words read: %0d compared with the reference, %0d not known to it", words_checked,
             words_unchecked);
    $display("word writes against a waiting read: %0d in estimate passes, %0d in trellis passes, at least %0d in each trellis pass",
             estimate_collisions, trellis_collisions, fewest_trellis_collisions);
    $display("cycles from the last estimate read to the first trellis read: %0d to %0d", setup_gap_min,
             setup_gap_max);
    $display("passes resumed after a pause: %0d", resumed);
    for (int stream = 0; stream < 8; stream++)
      if (active[stream])
        fail($sformatf("stream %0d burst stopped in its %s pass after %0d words", stream,
                       trellis[stream] ? "trellis" : "estimate", words[stream]));
    if (bursts_read != bursts)
      fail($sformatf("%0d bursts read in full, expected %0d", bursts_read, bursts));
    if (dispatches_checked != bursts - released)
      fail($sformatf("%0d dispatches timed after a record, expected %0d", dispatches_checked, bursts - released));
    if (fewest_trellis_collisions >= 0 && fewest_trellis_collisions < fewest_collisions)
      fail($sformatf("a trellis pass met %0d word writes, the case needs %0d or more in each",
                     fewest_trellis_collisions, fewest_collisions));
    if (words_checked == 0)
      fail("no ring word read was compared with the reference");
  endtask

endmodule
