module record_checker;

  localparam int MAX_EXPECTED  = 512;
  localparam int MAX_RECEIVED  = 1024;
  localparam int MAX_SEGMENTS  = 64;
  localparam int MAX_INSTANCES = 2048;
  localparam int FILE_WORDS    = 8192;
  localparam int RECORD_WORDS  = 10;    // word 0, timestamp and up to 8 payload words

  localparam int TIMESTAMP_TOLERANCE = 16;
  localparam int SETTLE_SAMPLES = 48;   // a burst this close after a lane restart may be missed

  // A burst is dispatched about 2,000 samples after its training sequence starts: 246
  // ring words of 8 samples, plus the channel filter's delay.
  int due_min_samples = 1850;
  int due_max_samples = 2150;

  localparam int REQUIRED = 0;
  localparam int OPTIONAL = 1;

  // EXPECTED RECORDS
  logic [32:0] file_words [0:FILE_WORDS-1];
  logic [31:0] expected_words [0:MAX_EXPECTED-1][0:RECORD_WORDS-1];
  int          expected_length [0:MAX_EXPECTED-1];   // words
  int          expected_count = 0;

  // PLAYED SEGMENTS
  int segment_lane    [0:MAX_SEGMENTS-1];
  int segment_first   [0:MAX_SEGMENTS-1];   // file period, even
  int segment_periods [0:MAX_SEGMENTS-1];
  int segment_base    [0:MAX_SEGMENTS-1];   // sample count of the antennas at the segment's first period
  bit segment_restart [0:MAX_SEGMENTS-1];   // the lane's logic was reset just before it
  int segment_count = 0;

  // RECEIVED RECORDS
  logic [31:0] received_words [0:MAX_RECEIVED-1][0:RECORD_WORDS-1];
  int          received_count = 0;
  logic [31:0] partial_words [0:RECORD_WORDS-1];
  int          partial_length = 0;
  int          partial_needed = 0;

  // INSTANCES OF EXPECTED RECORDS
  int instance_record    [0:MAX_INSTANCES-1];
  int instance_timestamp [0:MAX_INSTANCES-1];
  int instance_class     [0:MAX_INSTANCES-1];
  bit instance_matched   [0:MAX_INSTANCES-1];
  int instance_count = 0;

  bit verbose = 1'b0;          // +verbose lists every record as the host reads it
  int required_count = 0;
  int unfinished_count = 0;   // bursts played but cut before their dispatch
  int missing_count = 0;
  int error_count = 0;

  function automatic int record_words(input logic [31:0] word0);
    return 2 + (int'(word0[7:0]) + 31) / 32;
  endfunction

  function automatic int stream_of(input int record);
    return int'(expected_words[record][0][31:29]);
  endfunction

  function automatic int lane_of(input int record);
    return stream_of(record) / 4;
  endfunction

  // File period of the training sequence's first sample.
  function automatic int training_period(input int record);
    return 2 * int'(expected_words[record][1]) + (stream_of(record) / 2) % 2;
  endfunction

  // Bits from the training sequence's first bit to the end flag's last, stuffing left out.
  function automatic int burst_bits(input int record);
    return 56 + int'(expected_words[record][0][7:0]);
  endfunction

  task automatic report(input string message);
    error_count++;
    if (error_count <= 20)
      $display("BENCH ERROR at %0.0f ns: %s", $realtime, message);
  endtask

  // LOADING

  task automatic load(input string path);
    int position;
    int length;
    for (int index = 0; index < FILE_WORDS; index++)
      file_words[index] = 33'h1_0000_0000;
    $readmemh(path, file_words);
    expected_count = 0;
    position = 1;
    while (position < FILE_WORDS && !file_words[position][32] && expected_count < MAX_EXPECTED) begin
      length = record_words(file_words[position][31:0]);
      for (int word = 0; word < RECORD_WORDS; word++)
        expected_words[expected_count][word] = (word < length) ? file_words[position + word][31:0] : 32'd0;
      expected_length[expected_count] = length;
      expected_count++;
      position += length;
    end
  endtask

  task automatic clear();
    segment_count = 0;
    received_count = 0;
    partial_length = 0;
    instance_count = 0;
    required_count = 0;
    missing_count = 0;
  endtask

  task automatic add_segment(input int lane, input int first, input int periods, input int base,
                             input bit restart);
    segment_lane[segment_count] = lane;
    segment_first[segment_count] = first;
    segment_periods[segment_count] = periods;
    segment_base[segment_count] = base;
    segment_restart[segment_count] = restart;
    segment_count++;
  endtask

  // HOST WORDS

  task automatic push_word(input logic [31:0] word);
    if (partial_length == 0)
      partial_needed = record_words(word);
    partial_words[partial_length] = word;
    partial_length++;
    if (partial_length == partial_needed) begin
      if (verbose)
        $display("record at %0.0f ns: stream %0d length %0d timestamp %0d", $realtime,
                 partial_words[0][31:29], partial_words[0][7:0], partial_words[1]);
      if (received_count < MAX_RECEIVED) begin
        for (int index = 0; index < RECORD_WORDS; index++)
          received_words[received_count][index] = (index < partial_length) ? partial_words[index] : 32'd0;
        received_count++;
      end else begin
        report("too many records");
      end
      partial_length = 0;
    end
  endtask

  function automatic bit at_boundary();
    return partial_length == 0;
  endfunction

  // MATCHING

  // Periods the lane keeps playing after a file period of a segment, up to its next restart.
  function automatic int periods_after(input int segment, input int period);
    int total;
    total = segment_first[segment] + segment_periods[segment] - period;
    for (int later = segment + 1; later < segment_count; later++) begin
      if (segment_lane[later] == segment_lane[segment]) begin
        if (segment_restart[later])
          return total;
        total += segment_periods[later];
      end
    end
    return total;
  endfunction

  task automatic build_instances();
    int period;
    int samples_after;
    int record_class;
    instance_count = 0;
    required_count = 0;
    unfinished_count = 0;
    for (int record = 0; record < expected_count; record++) begin
      period = training_period(record);
      for (int segment = 0; segment < segment_count; segment++) begin
        if (segment_lane[segment] != lane_of(record))
          continue;
        if (period < segment_first[segment] || period >= segment_first[segment] + segment_periods[segment])
          continue;
        samples_after = periods_after(segment, period) / 2;
        if (samples_after < due_min_samples) begin
          unfinished_count++;
          continue;
        end
        record_class = REQUIRED;
        if (samples_after < due_max_samples)
          record_class = OPTIONAL;
        if (segment_restart[segment] && period < segment_first[segment] + 2 * SETTLE_SAMPLES)
          record_class = OPTIONAL;
        if (instance_count < MAX_INSTANCES) begin
          instance_record[instance_count] = record;
          instance_timestamp[instance_count] = segment_base[segment] + (period - segment_first[segment]) / 2;
          instance_class[instance_count] = record_class;
          instance_matched[instance_count] = 1'b0;
          if (record_class == REQUIRED)
            required_count++;
          instance_count++;
        end
      end
    end
  endtask

  function automatic bit same_record(input int candidate, input int received);
    int record;
    int difference;
    record = instance_record[candidate];
    if (received_words[received][0] != expected_words[record][0])
      return 1'b0;
    for (int index = 2; index < RECORD_WORDS; index++)
      if (received_words[received][index] != expected_words[record][index])
        return 1'b0;
    difference = int'(received_words[received][1]) - instance_timestamp[candidate];
    return difference <= TIMESTAMP_TOLERANCE && difference >= -TIMESTAMP_TOLERANCE;
  endfunction

  // Every received record must match an instance, and required instances left over are missing.
  task automatic finish(input int allowed_missing);
    int found;
    int duplicate;
    string text;
    build_instances();
    if (partial_length != 0)
      report($sformatf("record cut after %0d words", partial_length));
    for (int received = 0; received < received_count; received++) begin
      found = -1;
      duplicate = -1;
      for (int candidate = 0; candidate < instance_count && found < 0; candidate++) begin
        if (same_record(candidate, received)) begin
          if (!instance_matched[candidate])
            found = candidate;
          else
            duplicate = candidate;
        end
      end
      if (found >= 0) begin
        instance_matched[found] = 1'b1;
      end else begin
        text = duplicate >= 0 ? "duplicate" : "unexpected";
        report($sformatf("%s record: stream %0d length %0d timestamp %0d payload %08x",
                         text, received_words[received][0][31:29], received_words[received][0][7:0],
                         received_words[received][1], received_words[received][2]));
      end
    end
    missing_count = 0;
    for (int candidate = 0; candidate < instance_count; candidate++)
      if (instance_class[candidate] == REQUIRED && !instance_matched[candidate])
        missing_count++;
    if (missing_count > allowed_missing) begin
      report($sformatf("%0d records missing, %0d allowed", missing_count, allowed_missing));
      for (int candidate = 0; candidate < instance_count; candidate++)
        if (instance_class[candidate] == REQUIRED && !instance_matched[candidate])
          $display("  missing record: stream %0d timestamp %0d", stream_of(instance_record[candidate]),
                   instance_timestamp[candidate]);
    end
    $display("records: %0d received, %0d required, %0d missing (%0d allowed)",
             received_count, required_count, missing_count, allowed_missing);
  endtask

endmodule
