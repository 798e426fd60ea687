module ring_reference;

  localparam int TAPS [0:7] = '{7, 24, 48, 66, 66, 48, 24, 7};
  localparam int RING_WORDS = 512;
  localparam int MAX_MESSAGES = 10;

  // OSCILLATOR TABLE
  // 1023 sin(2 pi r / 384) rounded, for r = 0 to 96.
  int sine_table [0:96];

  initial begin
    for (int residue = 0; residue <= 96; residue++)
      sine_table[residue] = int'($floor(1023.0 * $sin(2.0 * 3.14159265358979 * residue / 384.0) + 0.5));
  end

  function automatic int oscillator(input int quadrant, input int residue);
    int value;
    value = (quadrant % 2 == 0) ? sine_table[residue] : sine_table[96 - residue];
    return (quadrant >= 2) ? -value : value;
  endfunction

  // LANE STATE
  // A lane is followed from a restart, at which its logic is known to be freshly
  // reset with no sample in flight, until anything that the reference does not
  // model (a reset in mid-traffic, a lane overflow, scan) drops it.
  bit following_lane [0:1] = '{1'b0, 1'b0};
  bit second_expected [0:1];

  // CHANNELIZER STATE, PER ANTENNA
  int quadrant [0:3];
  int residue [0:3];
  int phase [0:3];                   // input sample number mod 4
  int current [0:3][0:3];            // I0, I1, Q0, Q1
  int next_sum [0:3][0:3];
  int outputs [0:3];                 // filter outputs since the restart
  logic [31:0] first_half [0:7];     // first sample of the word in progress, per stream

  // RING WORDS, PER STREAM
  typedef struct {
    logic [8:0]  address;
    logic [63:0] data;
  } word_t;

  word_t expected [0:7][$];
  int    compared = 0;
  int    unchecked = 0;
  int    error_count = 0;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= MAX_MESSAGES)
      $display("BENCH ERROR at %0.0f ns: %s", $realtime, message);
  endtask

  task automatic restart(input int lane);
    following_lane[lane] = 1'b1;
    second_expected[lane] = 1'b0;
    for (int antenna = 2 * lane; antenna < 2 * lane + 2; antenna++) begin
      quadrant[antenna] = 0;
      residue[antenna] = 0;
      phase[antenna] = 0;
      outputs[antenna] = 0;
      for (int stream = 0; stream < 4; stream++) begin
        current[antenna][stream] = 0;
        next_sum[antenna][stream] = 0;
      end
    end
    for (int stream = 4 * lane; stream < 4 * lane + 4; stream++)
      expected[stream].delete();
  endtask

  task automatic drop(input int lane);
    following_lane[lane] = 1'b0;
    for (int stream = 4 * lane; stream < 4 * lane + 4; stream++)
      expected[stream].delete();
  endtask

  // CHANNELIZER
  // Products of a 12-bit sample and a signed table value, floored after 8 bits.
  // AIS 1 is x.exp(+j phase) and AIS 2 x.exp(-j phase). The filter output is
  // its 23-bit sum floored after 8 bits, with input sample 4m+3 the last to add
  // to output m. The oscillator steps by 125/384 of a turn after each sample.
  task automatic take_sample(input int antenna, input logic [11:0] sample_i, input logic [11:0] sample_q);
    int in_i;
    int in_q;
    int sine;
    int cosine;
    int mixed [0:3];
    logic [15:0] result [0:3];
    logic [31:0] sample;
    int stream;

    in_i = int'($signed(sample_i));
    in_q = int'($signed(sample_q));
    sine = oscillator(quadrant[antenna], residue[antenna]);
    cosine = oscillator((quadrant[antenna] + 1) % 4, residue[antenna]);
    mixed[0] = ((in_i * cosine) >>> 8) - ((in_q * sine) >>> 8);
    mixed[1] = ((in_i * cosine) >>> 8) + ((in_q * sine) >>> 8);
    mixed[2] = ((in_q * cosine) >>> 8) + ((in_i * sine) >>> 8);
    mixed[3] = ((in_q * cosine) >>> 8) - ((in_i * sine) >>> 8);

    for (int index = 0; index < 4; index++) begin
      current[antenna][index] += TAPS[3 - phase[antenna]] * mixed[index];
      next_sum[antenna][index] += TAPS[7 - phase[antenna]] * mixed[index];
    end

    if (phase[antenna] == 3) begin
      for (int index = 0; index < 4; index++) begin
        result[index] = 16'(current[antenna][index] >>> 8);
        current[antenna][index] = next_sum[antenna][index];
        next_sum[antenna][index] = 0;
      end
      for (int channel = 0; channel < 2; channel++) begin
        stream = 2 * antenna + channel;
        sample = {result[channel], result[2 + channel]};
        if (outputs[antenna] % 2 == 0)
          first_half[stream] = sample;
        else
          expected[stream].push_back('{9'((outputs[antenna] / 2) % RING_WORDS), {first_half[stream], sample}});
      end
      outputs[antenna]++;
    end

    phase[antenna] = (phase[antenna] + 1) % 4;
    residue[antenna] += 29;
    if (residue[antenna] >= 96) begin
      residue[antenna] -= 96;
      quadrant[antenna] = (quadrant[antenna] + 2) % 4;
    end else begin
      quadrant[antenna] = (quadrant[antenna] + 1) % 4;
    end
  endtask

  // LANE PERIOD
  // Called at the rising edge that ends a period, with the frame and I seen at
  // the falling edge and the frame and Q at the rising one. A period is taken
  // when both frame captures agree and the frame is high, or it follows such a
  // period, and the frame's level tells the lane's two antennas apart.
  task automatic lane_period(input int lane, input logic frame_fall, input logic [11:0] sample_i,
                             input logic frame_rise, input logic [11:0] sample_q);
    bit agree;
    if (!following_lane[lane])
      return;
    agree = frame_fall === frame_rise;
    if (agree && (frame_rise === 1'b1 || second_expected[lane]))
      take_sample(2 * lane + (frame_rise === 1'b1 ? 0 : 1), sample_i, sample_q);
    second_expected[lane] = agree && frame_rise === 1'b1;
  endtask

  // WRITE CHECK
  task automatic check_writes();
    sram_pin_rules::ring_write_t write;
    word_t wanted;
    while (sram_pin_rules::ring_writes.size() > 0) begin
      write = sram_pin_rules::ring_writes.pop_front();
      if (write.stream < 0 || write.stream > 7) begin
        fail($sformatf("ring write in %s, whose stream is not known", write.where));
      end else if (!following_lane[write.stream / 4]) begin
        unchecked++;
        sram_pin_rules::reference_known[write.stream][write.address] = 1'b0;
      end else if (expected[write.stream].size() == 0) begin
        fail($sformatf("stream %0d ring write of %016x at %0d with no sample pair behind it", write.stream,
                       write.data, write.address));
        sram_pin_rules::reference_known[write.stream][write.address] = 1'b0;
      end else begin
        wanted = expected[write.stream].pop_front();
        compared++;
        sram_pin_rules::reference_word[write.stream][wanted.address] = wanted.data;
        sram_pin_rules::reference_known[write.stream][wanted.address] = 1'b1;
        if (write.address !== wanted.address || write.data !== wanted.data)
          fail($sformatf("stream %0d ring word %016x at %0d, expected %016x at %0d", write.stream, write.data,
                         write.address, wanted.data, wanted.address));
      end
    end
  endtask

  // A followed lane holds at most one word back at the end, because its last
  // period is written only at the lane clock's next edge.
  task automatic finish();
    check_writes();
    for (int stream = 0; stream < 8; stream++)
      if (following_lane[stream / 4] && expected[stream].size() > 1)
        fail($sformatf("stream %0d has %0d ring words never written", stream, expected[stream].size()));
    if (compared == 0)
      fail("no ring word compared");
    $display("ring words: %0d compared, %0d written while the reference did not follow the lane", compared,
             unchecked);
  endtask

endmodule
