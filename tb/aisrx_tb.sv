module aisrx_tb;

  // REGISTER MAP
  localparam logic [6:0] ID               = 7'h00;
  localparam logic [6:0] CONTROL          = 7'h01;
  localparam logic [6:0] IRQ_STATUS       = 7'h02;
  localparam logic [6:0] IRQ_ENABLE       = 7'h03;
  localparam logic [6:0] SYNC_THRESHOLD   = 7'h04;
  localparam logic [6:0] FIFO_LEVEL       = 7'h05;
  localparam logic [6:0] FIFO_DATA        = 7'h06;
  localparam logic [6:0] STATUS           = 7'h07;
  localparam logic [6:0] PPS_COUNT0       = 7'h08;
  localparam logic [6:0] MSG_COUNT        = 7'h10;
  localparam logic [6:0] CRC_ERRORS       = 7'h11;
  localparam logic [6:0] LENGTH_ERRORS    = 7'h12;
  localparam logic [6:0] HIT_COUNT        = 7'h13;
  localparam logic [6:0] QUEUE_DROPS      = 7'h14;
  localparam logic [6:0] RING_OVERRUNS    = 7'h15;
  localparam logic [6:0] LANE0_OVERFLOWS  = 7'h16;
  localparam logic [6:0] LANE1_OVERFLOWS  = 7'h17;
  localparam logic [6:0] FRAME_ERRORS     = 7'h18;
  localparam logic [6:0] BURST_CYCLES_MAX = 7'h19;
  localparam logic [6:0] BIST_CONTROL     = 7'h20;
  localparam logic [6:0] BIST_STATUS      = 7'h21;

  localparam logic [31:0] CHIP_ID = 32'h4149_5352;
  localparam int THRESHOLD_RESET = 28;

  // INTERRUPT BITS
  localparam int MESSAGE        = 0;
  localparam int LANE0_OVERFLOW = 1;
  localparam int LANE1_OVERFLOW = 2;
  localparam int QUEUE_OVERFLOW = 3;
  localparam int RING_OVERRUN   = 4;
  localparam int FIFO_FULL      = 5;
  localparam int BIST_DONE      = 6;
  localparam int PPS            = 7;

  // CONTROL BITS
  localparam logic [31:0] LANE0_RESET   = 32'h01;
  localparam logic [31:0] LANE1_RESET   = 32'h02;
  localparam logic [31:0] ENGINE0_RESET = 32'h10;
  localparam logic [31:0] ENGINE1_RESET = 32'h20;

  localparam int ENGINES = 2;
  localparam int SLOT_PERIODS = 4096;        // 256 bits of 8 samples on two antennas
  localparam int TAIL_PERIODS = 512;         // replayed from the file's start after the vectors
  localparam int BURST_CUT_SAMPLES = 800;    // 100 bits into a burst

  // CLOCKS, PINS AND UNITS
  real clk_period_ns = 8.68;
  real lane_period_ns;                       // port limit: a sample per antenna every 12 cycles
  real air_period_ns;                        // air rate: a sample per antenna every 1,500 cycles

  logic       clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic       pps = 1'b0;
  wire  [7:0] scan_out;
  wire        lane0_clk;
  wire        lane0_frame;
  wire [11:0] lane0_d;
  wire        lane1_clk;
  wire        lane1_frame;
  wire [11:0] lane1_d;
  wire        spi_sclk;
  wire        spi_cs_n;
  wire        spi_mosi;
  wire        spi_miso;
  wire        irq;

  always #(clk_period_ns / 2.0) clk = ~clk;

  lane_driver u_lane0 (
    .lane_clk (lane0_clk),
    .frame    (lane0_frame),
    .data     (lane0_d)
  );

  lane_driver u_lane1 (
    .lane_clk (lane1_clk),
    .frame    (lane1_frame),
    .data     (lane1_d)
  );

  spi_host u_spi (
    .sclk (spi_sclk),
    .cs_n (spi_cs_n),
    .mosi (spi_mosi),
    .miso (spi_miso)
  );

  record_checker u_check ();

  ring_reference u_ring_ref ();

  burst_read_checker u_burst_check ();

  aisrx dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .lane0_clk   (lane0_clk),
    .lane0_frame (lane0_frame),
    .lane0_d     (lane0_d),
    .lane1_clk   (lane1_clk),
    .lane1_frame (lane1_frame),
    .lane1_d     (lane1_d),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .irq         (irq),
    .pps         (pps)
  );

  // ERRORS

  int    errors = 0;
  string test_name = "full";
  string cases_dir = "tests/cases";
  int    lane_base [0:1];          // sample count of the lane's antennas at its next period
  int    allowed_missing = 0;      // records an engine reset may have cut

  task automatic fail(input string message);
    errors++;
    if (errors <= 30)
      $display("BENCH ERROR at %0.0f ns: %s", $realtime, message);
  endtask

  task automatic expect_value(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    if (seen !== wanted)
      fail($sformatf("%s is %08x, expected %08x", what, seen, wanted));
  endtask

  // OUTPUT WATCH
  // Outputs are judged only once the first reset has acted. spi_miso gets two
  // cycles after spi_cs_n rises before it must be low.

  bit watching = 1'b0;
  int cs_high_cycles = 0;
  int output_errors = 0;

  always @(posedge clk) begin
    cs_high_cycles <= spi_cs_n ? cs_high_cycles + 1 : 0;
    if (watching && output_errors < 5) begin
      if (scan_out !== 8'd0) begin
        output_errors++;
        fail($sformatf("scan_out is %b in functional mode", scan_out));
      end
      if (irq !== 1'b0 && irq !== 1'b1) begin
        output_errors++;
        fail("irq is unknown");
      end
      if (cs_high_cycles > 2 && spi_miso !== 1'b0) begin
        output_errors++;
        fail("spi_miso is not low outside a frame");
      end
    end
  end

  // MACRO ACCESS RULE
  // The SRAM models count every clock edge at a macro without an access, over
  // the span in which the outputs are judged, which leaves out scan shift.
  always @(watching)
    sram_pin_rules::judged = watching;

  // DECODING END
  // The last word that the message FIFO macro takes marks the end of the
  // decoding. The log is read at the falling edge, once the macro model has
  // booked the write of the rising edge before it.
  bit  decoding_log = 1'b0;
  real last_fifo_write_ns = 0.0;

  always @(negedge clk)
    if (decoding_log) begin
      if (sram_pin_rules::fifo_writes.size() > 0)
        last_fifo_write_ns = $realtime - clk_period_ns / 2.0;
      sram_pin_rules::fifo_writes.delete();
      sram_pin_rules::ring_accesses.delete();
    end

  // RING WORDS
  // Every ring word that the chip writes is compared with a reference of the
  // lanes and channelizers, fed from the lane pins as the chip captures them.
  // A reset that the reference cannot place in the sample stream, and scan,
  // stop the comparison until the bench restarts it on a quiet lane.
  logic        lane_frame_fall [0:1];
  logic [11:0] lane_i_fall [0:1];

  always @(negedge lane0_clk) begin
    lane_frame_fall[0] = lane0_frame;
    lane_i_fall[0] = lane0_d;
  end

  always @(negedge lane1_clk) begin
    lane_frame_fall[1] = lane1_frame;
    lane_i_fall[1] = lane1_d;
  end

  always @(posedge lane0_clk)
    u_ring_ref.lane_period(0, lane_frame_fall[0], lane_i_fall[0], lane0_frame, lane0_d);

  always @(posedge lane1_clk)
    u_ring_ref.lane_period(1, lane_frame_fall[1], lane_i_fall[1], lane1_frame, lane1_d);

  always @(posedge clk)
    u_ring_ref.check_writes();

  always @(posedge clk)
    u_burst_check.step();

  always @(negedge rst_n or posedge test_mode) begin
    u_ring_ref.drop(0);
    u_ring_ref.drop(1);
  end

  // REGISTER ACCESS

  task automatic read_reg(input logic [6:0] address, output logic [31:0] value);
    u_spi.read_reg(address, value);
  endtask

  task automatic write_reg(input logic [6:0] address, input logic [31:0] value);
    for (int lane = 0; lane < 2; lane++)
      if (address == CONTROL && value[lane])
        u_ring_ref.drop(lane);
    u_spi.write_reg(address, value);
  endtask

  task automatic expect_reg(input string name, input logic [6:0] address, input logic [31:0] wanted);
    logic [31:0] value;
    read_reg(address, value);
    expect_value(name, value, wanted);
  endtask

  // DRAIN
  // The MESSAGE bit is cleared before FIFO_LEVEL is read, so that a record committed
  // after the read raises it again. Every drain reads exactly FIFO_LEVEL words, which
  // must end on a record boundary.

  task automatic drain();
    logic [31:0] level;
    int count;
    write_reg(IRQ_STATUS, 32'd1 << MESSAGE);
    read_reg(FIFO_LEVEL, level);
    if (level > 32'd256)
      fail($sformatf("FIFO_LEVEL is %0d", level));
    while (level != 0 && level <= 32'd256) begin
      count = (level > 32'd64) ? 64 : int'(level);
      u_spi.read_regs(FIFO_DATA, count);
      for (int index = 0; index < count; index++)
        u_check.push_word(u_spi.words[index]);
      level -= count;
    end
    if (!u_check.at_boundary())
      fail("FIFO_LEVEL words end inside a record");
  endtask

  // HOST LOOP
  // While lanes play, every register access goes through this loop, so that frames
  // never overlap. Other processes post one request at a time.

  localparam int REQUEST_READ    = 1;
  localparam int REQUEST_WRITE   = 2;
  localparam int REQUEST_CUT_SPI = 3;
  localparam int REQUEST_DRAIN   = 4;

  bit          serving = 1'b0;
  bit          serve_stop = 1'b0;
  bit          drain_enabled = 1'b1;
  bit          poll_enabled = 1'b0;
  bit          request_pending = 1'b0;
  int          request_kind = 0;
  logic [6:0]  request_address = '0;
  logic [31:0] request_value = '0;

  localparam int MAX_POLLS = 8192;
  real        poll_time [0:MAX_POLLS-1];
  logic [2:0] poll_busy [0:MAX_POLLS-1];
  int         poll_position [0:MAX_POLLS-1][0:1];   // lane periods being played
  int         poll_count = 0;
  logic [2:0] busy_seen = '0;

  task automatic poll_status();
    logic [31:0] value;
    read_reg(STATUS, value);
    busy_seen |= value[6:4];
    if (poll_count < MAX_POLLS) begin
      poll_time[poll_count] = $realtime;
      poll_busy[poll_count] = value[6:4];
      poll_position[poll_count][0] = u_lane0.position;
      poll_position[poll_count][1] = u_lane1.position;
      poll_count++;
    end
  endtask

  task automatic serve();
    logic [31:0] value;
    serving = 1'b1;
    serve_stop = 1'b0;
    while (!serve_stop || request_pending) begin
      @(posedge clk);
      if (drain_enabled && irq) begin
        drain();
        if (poll_enabled)
          poll_status();
      end else if (request_pending) begin
        if (request_kind == REQUEST_READ) begin
          read_reg(request_address, value);
          request_value = value;
        end else if (request_kind == REQUEST_WRITE) begin
          write_reg(request_address, request_value);
        end else if (request_kind == REQUEST_DRAIN) begin
          drain();
        end else begin
          cs_cut_frame();
        end
        request_pending = 1'b0;
      end else if (poll_enabled) begin
        poll_status();
      end
    end
    serving = 1'b0;
  endtask

  task automatic host_read(input logic [6:0] address, output logic [31:0] value);
    if (serving) begin
      request_kind = REQUEST_READ;
      request_address = address;
      request_pending = 1'b1;
      wait (!request_pending);
      value = request_value;
    end else begin
      read_reg(address, value);
    end
  endtask

  task automatic host_write(input logic [6:0] address, input logic [31:0] value);
    if (serving) begin
      request_kind = REQUEST_WRITE;
      request_address = address;
      request_value = value;
      request_pending = 1'b1;
      wait (!request_pending);
    end else begin
      write_reg(address, value);
    end
  endtask

  task automatic host_cut_spi();
    if (serving) begin
      request_kind = REQUEST_CUT_SPI;
      request_pending = 1'b1;
      wait (!request_pending);
    end else begin
      cs_cut_frame();
    end
  endtask

  task automatic host_drain();
    if (serving) begin
      request_kind = REQUEST_DRAIN;
      request_pending = 1'b1;
      wait (!request_pending);
    end else begin
      drain();
    end
  endtask

  task automatic wait_position(input int lane, input int period);
    wait (lane_position(lane) >= period || (serve_stop && !request_pending));
  endtask

  // Drains and waits until the engines are idle and the FIFO is empty twice in a row.
  task automatic settle(input int max_cycles);
    logic [31:0] status;
    logic [31:0] level;
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 2 && waited < max_cycles) begin
      repeat (500) @(posedge clk);
      waited += 500;
      if (irq && drain_enabled)
        drain();
      read_reg(STATUS, status);
      read_reg(FIFO_LEVEL, level);
      quiet = (status[6:4] == 3'd0 && level == 0) ? quiet + 1 : 0;
      if (level != 0 && drain_enabled)
        drain();
    end
    if (quiet < 2)
      fail("engines still busy or FIFO not empty at the end");
  endtask

  // RESET
  // rst_n is released away from the clock edge, and the lane clocks run during
  // and after it, so that their synchronizers release.

  task automatic chip_reset();
    u_lane0.period_ns = lane_period_ns;
    u_lane1.period_ns = lane_period_ns;
    rst_n = 1'b0;
    fork
      u_lane0.idle_periods(2);
      u_lane1.idle_periods(2);
    join
    repeat (3) @(posedge clk);
    #(clk_period_ns * 0.37);
    rst_n = 1'b1;
    fork
      u_lane0.idle_periods(4);
      u_lane1.idle_periods(4);
    join
    repeat (4) @(posedge clk);
    watching = 1'b1;
    u_check.clear();
    lane_base[0] = 0;
    lane_base[1] = 0;
    u_ring_ref.restart(0);
    u_ring_ref.restart(1);
  endtask

  // CASES AND LANES

  task automatic load_case(input string name);
    u_lane0.load({cases_dir, "/", name, "/lane0.hex"});
    u_lane1.load({cases_dir, "/", name, "/lane1.hex"});
    u_check.load({cases_dir, "/", name, "/records.hex"});
    if (u_lane0.period_count == 0 || u_lane1.period_count == 0) begin
      fail($sformatf("case %s has no lane periods", name));
      end_run();
    end
    $display("case %s: %0d and %0d lane periods, %0d records", name, u_lane0.period_count,
             u_lane1.period_count, u_check.expected_count);
  endtask

  function automatic int lane_periods(input int lane);
    return (lane == 0) ? u_lane0.period_count : u_lane1.period_count;
  endfunction

  function automatic int lane_position(input int lane);
    return (lane == 0) ? u_lane0.position : u_lane1.position;
  endfunction

  // Books played periods as checker segments, split where the file wraps.
  task automatic note_play(input int lane, input int first, input int count, input bit restart);
    int position;
    int left;
    int chunk;
    bit fresh;
    position = first;
    left = count;
    fresh = restart;
    if (restart)
      lane_base[lane] = 0;
    while (left > 0) begin
      chunk = lane_periods(lane) - position % lane_periods(lane);
      if (chunk > left)
        chunk = left;
      u_check.add_segment(lane, position % lane_periods(lane), chunk, lane_base[lane], fresh);
      fresh = 1'b0;
      lane_base[lane] += chunk / 2;
      position += chunk;
      left -= chunk;
    end
  endtask

  task automatic set_lane_period(input real period_ns);
    u_lane0.period_ns = period_ns;
    u_lane1.period_ns = period_ns;
  endtask

  // Lane 1 starts a fraction of a period later, because the lanes are asynchronous.
  task automatic play_both(input int first, input int count);
    fork
      u_lane0.play(first, count);
      begin
        #(u_lane1.period_ns * 0.37);
        u_lane1.play(first, count);
      end
    join
  endtask

  // Both lanes play from the file's start while the host serves, and the segments are booked.
  task automatic run_case(input int count);
    note_play(0, 0, count, 1'b1);
    note_play(1, 0, count, 1'b1);
    fork
      serve();
      begin
        play_both(0, count);
        serve_stop = 1'b1;
      end
    join
  endtask

  // First training period of the lane's records at or after a file period.
  function automatic int first_training(input int lane, input int after);
    int best;
    int period;
    best = -1;
    for (int record = 0; record < u_check.expected_count; record++) begin
      period = u_check.training_period(record);
      if (u_check.lane_of(record) == lane && period >= after && (best < 0 || period < best))
        best = period;
    end
    return best;
  endfunction

  // COUNTERS

  task automatic read_counters(output logic [31:0] counters [0:9]);
    u_spi.read_regs(MSG_COUNT, 10);
    for (int index = 0; index < 10; index++)
      counters[index] = u_spi.words[index];
    $display("counters: %0d records, %0d CRC errors, %0d length errors, %0d hits, %0d queue drops, %0d overruns",
             counters[0], counters[1], counters[2], counters[3], counters[4], counters[5]);
  endtask

  // Counters after a run in which the lanes ran clean.
  task automatic expect_clean_counters();
    logic [31:0] counters [0:9];
    read_counters(counters);
    expect_value("MSG_COUNT", counters[0], u_check.received_count);
    expect_value("CRC_ERRORS", counters[1], 0);
    expect_value("LENGTH_ERRORS", counters[2], 0);
    if (counters[3] < counters[0] + counters[1] + counters[2])
      fail($sformatf("HIT_COUNT %0d below the decoded bursts", counters[3]));
    expect_value("QUEUE_DROPS", counters[4], 0);
    expect_value("RING_OVERRUNS", counters[5], 0);
    expect_value("LANE0_OVERFLOWS", counters[6], 0);
    expect_value("LANE1_OVERFLOWS", counters[7], 0);
    expect_value("FRAME_ERRORS", counters[8], 0);
  endtask

  task automatic finish_records(input int allowed_missing);
    u_check.finish(allowed_missing);
    errors += u_check.error_count;
    u_check.error_count = 0;
  endtask

  // Every burst of the case gives exactly one hit and one record.
  task automatic decode_case(input string name, input real period_ns, input int threshold);
    logic [31:0] hits;
    chip_reset();
    write_reg(IRQ_ENABLE, 32'd1 << MESSAGE);
    if (threshold != THRESHOLD_RESET)
      write_reg(SYNC_THRESHOLD, threshold);
    load_case(name);
    set_lane_period(period_ns);
    run_case(lane_periods(0) + TAIL_PERIODS);
    settle(60000);
    finish_records(0);
    expect_clean_counters();
    read_reg(HIT_COUNT, hits);
    expect_value({name, " HIT_COUNT"}, hits, u_check.expected_count);
    expect_value({name, " records"}, u_check.received_count, u_check.expected_count);
  endtask

  // RUN: FULL LOAD
  // Full load is the port at its limit, a burst on every stream and every engine
  // busy. Its window is the longest stretch of STATUS polls that saw all engines busy
  // while both lanes played the case itself, with every stream between the training
  // sequence and the end flag of one of its bursts. The replayed tail is left out,
  // because it carries only the starts of slot 0's bursts. The host polls STATUS
  // back to back while the lanes play and drains the FIFO afterwards, which holds
  // the case's 24 records, so that no poll waits behind a drain. The busiest 1,000
  // cycles are the first 1,000 of the stretch.

  // Streams whose burst is on the air at these file periods of the two lanes.
  function automatic int streams_in_burst(input int position0, input int position1);
    int count;
    int position;
    int period;
    bit on_air;
    count = 0;
    for (int stream = 0; stream < 8; stream++) begin
      position = (stream < 4) ? position0 : position1;
      on_air = 1'b0;
      for (int record = 0; record < u_check.expected_count; record++) begin
        period = u_check.training_period(record);
        if (u_check.stream_of(record) == stream && position >= period
            && position < period + 16 * u_check.burst_bits(record))
          on_air = 1'b1;
      end
      if (position >= lane_periods(stream / 4))
        on_air = 1'b0;
      count += on_air;
    end
    return count;
  endfunction

  task automatic run_full();
    localparam int BUSIEST_CYCLES = 1000;
    logic [31:0] cycles;
    int best_first;
    int best_last;
    int first;
    real gap_ns;
    chip_reset();
    write_reg(IRQ_ENABLE, 32'd1 << MESSAGE);
    load_case("full");
    set_lane_period(lane_period_ns);
    poll_enabled = 1'b1;
    drain_enabled = 1'b0;
    run_case(lane_periods(0) + TAIL_PERIODS);
    poll_enabled = 1'b0;
    drain_enabled = 1'b1;
    settle(60000);
    finish_records(0);
    expect_clean_counters();
    read_reg(HIT_COUNT, cycles);
    if (cycles < u_check.received_count || cycles > u_check.received_count + u_check.unfinished_count)
      fail($sformatf("HIT_COUNT %0d for %0d records and %0d bursts cut at the end", cycles,
                     u_check.received_count, u_check.unfinished_count));

    read_reg(BURST_CYCLES_MAX, cycles);
    if (cycles == 0)
      fail("BURST_CYCLES_MAX is zero after decoding");
    $display("FIGURE burst_cycles %0d", cycles);

    best_first = -1;
    best_last = -1;
    first = -1;
    for (int index = 0; index < poll_count; index++) begin
      if (poll_busy[index] == busy_seen && busy_seen == 3'(2 ** ENGINES - 1)
          && streams_in_burst(poll_position[index][0], poll_position[index][1]) == 8) begin
        if (first < 0)
          first = index;
        if (best_first < 0 || poll_time[index] - poll_time[first] > poll_time[best_last] - poll_time[best_first]) begin
          best_first = first;
          best_last = index;
        end
      end else begin
        first = -1;
      end
    end
    if (best_first < 0 || poll_time[best_last] - poll_time[best_first] < BUSIEST_CYCLES * clk_period_ns) begin
      fail("no stretch of 1,000 cycles at full load");
    end else begin
      gap_ns = 0.0;
      for (int index = best_first + 1; index <= best_last; index++)
        if (poll_time[index] - poll_time[index - 1] > gap_ns)
          gap_ns = poll_time[index] - poll_time[index - 1];
      $display("full load: %0d polls with engines busy %b, at most %0.0f ns apart, lane 0 periods %0d to %0d",
               best_last - best_first + 1, busy_seen, gap_ns, poll_position[best_first][0],
               poll_position[best_last][0]);
      $display("FIGURE full_start_ns %0d", longint'(poll_time[best_first]));
      $display("FIGURE full_end_ns %0d", longint'(poll_time[best_last]));
      $display("FIGURE busiest_start_ns %0d", longint'(poll_time[best_first]));
      $display("FIGURE busiest_end_ns %0d", longint'(poll_time[best_first] + BUSIEST_CYCLES * clk_period_ns));
    end
  endtask

  // RUN: IDLE
  // The first 128 periods run at the port limit to fill the channel filters. The
  // window starts two air-rate periods later.

  task automatic run_idle();
    localparam int FILL_PERIODS = 128;
    localparam int WINDOW_CYCLES = 30000;
    int air_periods;
    real start_ns;
    real end_ns;
    logic [31:0] value;
    chip_reset();
    write_reg(IRQ_ENABLE, 32'hFF);
    load_case("idle");
    air_periods = int'($ceil(WINDOW_CYCLES * clk_period_ns / air_period_ns)) + 4;
    air_periods += air_periods % 2;
    set_lane_period(lane_period_ns);
    play_both(0, FILL_PERIODS);
    set_lane_period(air_period_ns);
    fork
      play_both(FILL_PERIODS, air_periods);
      begin
        start_ns = $realtime + 2.0 * air_period_ns;
        end_ns = start_ns + WINDOW_CYCLES * clk_period_ns;
        #(2.0 * air_period_ns);
        $display("FIGURE idle_start_ns %0d", longint'(start_ns));
        while ($realtime < end_ns) begin
          @(posedge clk);
          if (irq)
            fail("irq during the idle window");
        end
        $display("FIGURE idle_end_ns %0d", longint'(end_ns));
      end
    join

    #(1000.0);
    pps = 1'b1;
    #(500.0);
    pps = 1'b0;
    #(500.0);
    value = (FILL_PERIODS + air_periods) / 2;
    expect_counts(value, value, value, value);
    expect_reg("IRQ_STATUS", IRQ_STATUS, 32'd1 << PPS);
    expect_reg("FIFO_LEVEL", FIFO_LEVEL, 0);
    expect_clean_counters();
    expect_reg("HIT_COUNT", HIT_COUNT, 0);
  endtask

  // RUN: PARTIAL LOAD
  // Engine 1 is held in reset. The lanes drop to air rate once every burst is
  // stored, and the window runs from there to one cycle after the FIFO macro
  // takes the decoding's last record word, which holds the record's commit.

  task automatic run_partial();
    localparam int AIR_PERIODS = 40;
    int stored;
    real start_ns;
    logic [31:0] status;
    chip_reset();
    write_reg(CONTROL, ENGINE1_RESET);
    write_reg(IRQ_ENABLE, 32'd1 << MESSAGE);
    load_case("partial");
    stored = 0;
    for (int record = 0; record < u_check.expected_count; record++)
      if (u_check.training_period(record) + 2 * u_check.due_max_samples + 64 > stored)
        stored = u_check.training_period(record) + 2 * u_check.due_max_samples + 64;
    stored += stored % 2;
    note_play(0, 0, stored + AIR_PERIODS, 1'b1);
    note_play(1, 0, stored + AIR_PERIODS, 1'b1);
    u_check.build_instances();

    set_lane_period(lane_period_ns);
    fork
      serve();
      begin
        play_both(0, stored);
        set_lane_period(air_period_ns);
        start_ns = $realtime;
        sram_pin_rules::fifo_writes.delete();
        sram_pin_rules::ring_accesses.delete();
        sram_pin_rules::access_log = 1'b1;
        decoding_log = 1'b1;
        fork
          play_both(stored, AIR_PERIODS);
          begin
            while (u_check.received_count < u_check.required_count && $realtime < start_ns + 1.0e6) begin
              repeat (200) @(posedge clk);
              host_read(STATUS, status);
              if (status[5])
                fail("engine 1 busy while held in reset");
            end
            decoding_log = 1'b0;
            sram_pin_rules::access_log = 1'b0;
            $display("FIGURE partial_start_ns %0d", longint'(start_ns));
            if (last_fifo_write_ns > start_ns)
              $display("FIGURE partial_end_ns %0d", longint'(last_fifo_write_ns + clk_period_ns));
            else
              fail("no record word written in the partial-load window");
          end
        join
        serve_stop = 1'b1;
      end
    join
    settle(20000);
    finish_records(0);
    expect_clean_counters();
  endtask

  // RUN: ENGINE BOUNDARY
  // Both engines are held while slot 0's bursts are stored and released by one
  // write once the last of them is due, so that six bursts wait while both
  // engines decode. The lanes stay at the port limit through the decoding, so
  // every ring is written once in 96 cycles while its engine reads it. The
  // ring macros and the message FIFO show each burst's reads and each record's
  // last word by cycle, which fix the dispatch to a freed engine and the turn
  // of every read that meets a word write.

  task automatic run_boundary();
    localparam int DECODE_PERIODS = 1200;
    localparam int BURST_CYCLES_LIMIT = 2000;
    logic [31:0] cycles;
    int bursts;
    int last_training;
    int release_at;
    int stop_at;
    chip_reset();
    write_reg(IRQ_ENABLE, 32'd1 << MESSAGE);
    write_reg(CONTROL, ENGINE0_RESET | ENGINE1_RESET);
    load_case("full");
    set_lane_period(lane_period_ns);

    bursts = 0;
    last_training = 0;
    for (int record = 0; record < u_check.expected_count; record++) begin
      if (u_check.training_period(record) < SLOT_PERIODS) begin
        bursts++;
        if (u_check.training_period(record) > last_training)
          last_training = u_check.training_period(record);
      end
    end
    if (bursts <= ENGINES)
      fail($sformatf("case full has %0d bursts in slot 0, the run needs more than %0d", bursts, ENGINES));
    release_at = last_training + 2 * u_check.due_max_samples + 64;
    release_at += release_at % 2;
    stop_at = release_at + DECODE_PERIODS;
    note_play(0, 0, stop_at, 1'b1);
    note_play(1, 0, stop_at, 1'b1);

    fork
      serve();
      begin
        play_both(0, stop_at);
        serve_stop = 1'b1;
      end
      begin
        wait_position(0, release_at);
        u_burst_check.arm(bursts, clk_period_ns);
        host_write(CONTROL, 0);
      end
    join
    settle(60000);
    u_burst_check.finish(bursts, 2);
    errors += u_burst_check.error_count;
    finish_records(0);
    expect_clean_counters();
    expect_value("records of slot 0", u_check.received_count, bursts);

    read_reg(BURST_CYCLES_MAX, cycles);
    $display("burst cycles: %0d at most", cycles);
    if (cycles == 0 || cycles > BURST_CYCLES_LIMIT)
      fail($sformatf("BURST_CYCLES_MAX is %0d, the limit is %0d", cycles, BURST_CYCLES_LIMIT));
  endtask

  // RUN: IMPAIRMENTS

  task automatic run_impair();
    decode_case("impair", lane_period_ns, THRESHOLD_RESET);
    decode_case("neighbour", lane_period_ns, THRESHOLD_RESET);
  endtask

  // RUN: PAYLOADS
  // Every burst must give its record whatever its data, clean at 0 Hz and at
  // the 16 dB, 900 Hz corner.

  task automatic run_payloads();
    decode_case("payloads", lane_period_ns, THRESHOLD_RESET);
  endtask

  task automatic run_payloads_noisy();
    decode_case("payloads_noisy", lane_period_ns, THRESHOLD_RESET);
  endtask

  // RUN: PATTERNS
  // Bursts of repeated patterns and of few ones must give their records at any
  // offset up to 900 Hz, clean, and at the 16 dB, 900 Hz and 12 dB, 500 Hz
  // corners.

  task automatic run_patterns();
    decode_case("patterns", lane_period_ns, THRESHOLD_RESET);
    decode_case("patterns_noisy", lane_period_ns, THRESHOLD_RESET);
  endtask

  // RUN: TRELLIS WINDOW
  // Frames that end on the window's last bit or before give their records,
  // and the eight that end 1 to 8 bits past it give length errors, at the
  // port limit and at a third of its rate.
  localparam int WINDOW_PAST = 8;

  task automatic run_window();
    decode_case_rejects("window", lane_period_ns, WINDOW_PAST);
    decode_case_rejects("window", 3.0 * lane_period_ns, WINDOW_PAST);
  endtask

  // Every burst of the case gives one hit, and all but `rejects` of them a
  // record. The others end as length errors.
  task automatic decode_case_rejects(input string name, input real period_ns, input int rejects);
    logic [31:0] counters [0:9];
    string run;
    run = $sformatf("%s at %0.2f ns", name, period_ns);
    chip_reset();
    write_reg(IRQ_ENABLE, 32'd1 << MESSAGE);
    load_case(name);
    set_lane_period(period_ns);
    run_case(lane_periods(0) + TAIL_PERIODS);
    settle(60000);
    finish_records(0);
    read_counters(counters);
    expect_value({run, " MSG_COUNT"}, counters[0], u_check.received_count);
    expect_value({run, " CRC_ERRORS"}, counters[1], 0);
    expect_value({run, " LENGTH_ERRORS"}, counters[2], rejects);
    expect_value({run, " HIT_COUNT"}, counters[3], u_check.expected_count + rejects);
    expect_value({run, " QUEUE_DROPS"}, counters[4], 0);
    expect_value({run, " RING_OVERRUNS"}, counters[5], 0);
    expect_value({run, " LANE0_OVERFLOWS"}, counters[6], 0);
    expect_value({run, " LANE1_OVERFLOWS"}, counters[7], 0);
    expect_value({run, " FRAME_ERRORS"}, counters[8], 0);
    expect_value({run, " records"}, u_check.received_count, u_check.expected_count);
  endtask

  // RUN: SPI, REGISTERS AND INTERRUPT

  task automatic spi_first_frames();
    logic [31:0] value;
    logic [31:0] unused;

    // The first frame after rst_n is a read that must not turn into a write.
    rst_n = 1'b0;
    #(clk_period_ns * 5.0);
    rst_n = 1'b1;
    #(1.0);
    u_spi.lead_ns = 2.0;
    read_reg(CONTROL, value);
    u_spi.lead_ns = 25.0;
    expect_value("CONTROL in the first frame after rst_n", value, 0);
    expect_reg("SYNC_THRESHOLD after the first frame", SYNC_THRESHOLD, THRESHOLD_RESET);
    watching = 1'b1;

    // A frame begun while rst_n is low is ignored whole.
    rst_n = 1'b0;
    u_spi.begin_frame();
    u_spi.shift_bits({28'd0, 1'b0, IRQ_ENABLE[6:4]}, 4, 1'b1, unused);
    rst_n = 1'b1;
    u_spi.shift_bits({28'd0, IRQ_ENABLE[3:0]}, 4, 1'b1, unused);
    u_spi.shift_bits(32'hFF, 32, 1'b1, unused);
    u_spi.end_frame();
    expect_reg("IRQ_ENABLE after a frame begun in reset", IRQ_ENABLE, 0);

    rst_n = 1'b0;
    u_spi.begin_frame();
    #(clk_period_ns * 3.0);
    rst_n = 1'b1;
    u_spi.shift_bits({24'd0, 1'b1, ID}, 8, 1'b1, unused);
    u_spi.shift_bits(32'd0, 8, 1'b1, unused);
    u_spi.shift_bits(32'd0, 32, 1'b0, value);
    u_spi.end_frame();
    expect_value("ID read in a frame begun in reset", value, 0);

    // rst_n in mid-frame.
    write_reg(IRQ_ENABLE, 32'h01);
    u_spi.begin_frame();
    u_spi.shift_bits({24'd0, 1'b0, IRQ_ENABLE}, 8, 1'b1, unused);
    u_spi.shift_bits(32'h0000_0080, 32, 1'b1, unused);
    u_spi.shift_bits({24'd0, 8'h2A}, 16, 1'b1, unused);
    rst_n = 1'b0;
    #(clk_period_ns * 6.0);
    rst_n = 1'b1;
    u_spi.shift_bits(32'h0000_002A, 16, 1'b1, unused);
    u_spi.shift_bits(32'h0000_002A, 32, 1'b1, unused);
    u_spi.end_frame();
    expect_reg("IRQ_ENABLE after rst_n in mid-frame", IRQ_ENABLE, 0);
    expect_reg("SYNC_THRESHOLD after rst_n in mid-frame", SYNC_THRESHOLD, THRESHOLD_RESET);
  endtask

  task automatic spi_registers();
    logic [31:0] value;
    logic [31:0] unused;
    logic [31:0] counters [0:9];

    expect_reg("ID", ID, CHIP_ID);
    expect_reg("CONTROL reset value", CONTROL, 0);
    expect_reg("IRQ_STATUS reset value", IRQ_STATUS, 0);
    expect_reg("IRQ_ENABLE reset value", IRQ_ENABLE, 0);
    expect_reg("SYNC_THRESHOLD reset value", SYNC_THRESHOLD, THRESHOLD_RESET);
    expect_reg("FIFO_LEVEL reset value", FIFO_LEVEL, 0);
    expect_reg("FIFO_DATA when empty", FIFO_DATA, 0);
    read_counters(counters);
    for (int index = 0; index < 10; index++)
      expect_value($sformatf("counter %02x after rst_n", MSG_COUNT + index), counters[index], 0);

    // Read and write widths.
    write_reg(IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_reg("IRQ_ENABLE all ones", IRQ_ENABLE, 32'hFF);
    write_reg(IRQ_ENABLE, 32'h0000_00A5);
    expect_reg("IRQ_ENABLE", IRQ_ENABLE, 32'hA5);
    write_reg(SYNC_THRESHOLD, 32'hFFFF_FFFF);
    expect_reg("SYNC_THRESHOLD all ones", SYNC_THRESHOLD, 32'h3F);
    write_reg(SYNC_THRESHOLD, 32'h0000_0015);
    expect_reg("SYNC_THRESHOLD", SYNC_THRESHOLD, 32'h15);
    write_reg(CONTROL, 32'hFFFF_FF8C);
    expect_reg("CONTROL unused bits", CONTROL, 0);
    write_reg(CONTROL, LANE0_RESET | ENGINE1_RESET);
    read_reg(CONTROL, value);
    expect_value("CONTROL", value & 32'hFFFF_FFBF, LANE0_RESET | ENGINE1_RESET);
    write_reg(CONTROL, 0);

    // Read-only registers ignore writes.
    write_reg(ID, 32'h0);
    expect_reg("ID after a write", ID, CHIP_ID);
    write_reg(MSG_COUNT, 32'h1234);
    expect_reg("MSG_COUNT after a write", MSG_COUNT, 0);
    write_reg(FIFO_LEVEL, 32'h55);
    expect_reg("FIFO_LEVEL after a write", FIFO_LEVEL, 0);

    // Address increments per word.
    u_spi.read_regs(ID, 2);
    expect_value("ID in a two-word read", u_spi.words[0], CHIP_ID);
    expect_value("CONTROL in a two-word read", u_spi.words[1], 0);
    u_spi.words[0] = 32'h0000_0081;
    u_spi.words[1] = 32'h0000_001C;
    u_spi.write_regs(IRQ_ENABLE, 2);
    expect_reg("IRQ_ENABLE from a two-word write", IRQ_ENABLE, 32'h81);
    expect_reg("SYNC_THRESHOLD from a two-word write", SYNC_THRESHOLD, 32'h1C);

    // A partial word is discarded.
    u_spi.begin_frame();
    u_spi.shift_bits({24'd0, 1'b0, SYNC_THRESHOLD}, 8, 1'b1, unused);
    u_spi.shift_bits(32'h0000_0007, 31, 1'b1, unused);
    u_spi.end_frame();
    expect_reg("SYNC_THRESHOLD after a partial word", SYNC_THRESHOLD, 32'h1C);

    // spi_cs_n rises right after the last rising edge of a write. The frame's phase
    // against clk moves by 0.73 ns per try to cover the whole cycle.
    for (int attempt = 0; attempt < 12; attempt++) begin
      #(0.73 * attempt);
      u_spi.begin_frame();
      u_spi.shift_bits({24'd0, 1'b0, SYNC_THRESHOLD}, 8, 1'b1, unused);
      u_spi.shift_last_word(32'h20 + attempt, (attempt % 4 == 3) ? 25.0 : 1.0 + 4.0 * (attempt % 4));
      expect_reg("SYNC_THRESHOLD after a short frame end", SYNC_THRESHOLD, 32'h20 + attempt);
    end

    // A frame that starts right after spi_cs_n falls.
    u_spi.lead_ns = 2.0;
    write_reg(SYNC_THRESHOLD, THRESHOLD_RESET);
    expect_reg("SYNC_THRESHOLD after a short lead", SYNC_THRESHOLD, THRESHOLD_RESET);
    u_spi.lead_ns = 25.0;
    write_reg(IRQ_ENABLE, 0);
  endtask

  // PPS_COUNT0 to 3 after the lanes stopped. A lane whose clock stops may hold the
  // last period's sample until its next edge, so its odd antenna may show one less.
  task automatic expect_counts(input int count0, input int count1, input int count2, input int count3);
    logic [31:0] value;
    int wanted [0:3];
    wanted[0] = count0;
    wanted[1] = count1;
    wanted[2] = count2;
    wanted[3] = count3;
    for (int antenna = 0; antenna < 4; antenna++) begin
      read_reg(PPS_COUNT0 + 7'(antenna), value);
      if (value != wanted[antenna] && !(antenna % 2 == 1 && value == wanted[antenna] - 1))
        fail($sformatf("PPS_COUNT%0d is %0d, expected %0d", antenna, value, wanted[antenna]));
    end
  endtask

  task automatic pulse_pps();
    pps = 1'b1;
    #(200.0);
    pps = 1'b0;
    #(200.0);
  endtask

  // W1C against a PPS event, swept across the end of the clearing write.
  task automatic spi_interrupts();
    logic [31:0] value;
    logic [31:0] unused;
    bit seen_set;
    bit out_of_order;

    pulse_pps();
    expect_reg("IRQ_STATUS after pps", IRQ_STATUS, 32'd1 << PPS);
    if (irq !== 1'b0)
      fail("irq high with IRQ_ENABLE clear");
    write_reg(IRQ_ENABLE, 32'd1 << PPS);
    #(100.0);
    if (irq !== 1'b1)
      fail("irq low with PPS set and enabled");
    write_reg(IRQ_STATUS, 32'h7F);
    expect_reg("IRQ_STATUS after writing 1 to other bits", IRQ_STATUS, 32'd1 << PPS);
    write_reg(IRQ_ENABLE, 0);
    #(100.0);
    if (irq !== 1'b0)
      fail("irq high after its enable cleared");
    write_reg(IRQ_ENABLE, 32'd1 << PPS);
    #(100.0);
    if (irq !== 1'b1)
      fail("irq did not return with its enable");
    write_reg(IRQ_STATUS, 32'd1 << PPS);
    expect_reg("IRQ_STATUS after W1C", IRQ_STATUS, 0);
    #(100.0);
    if (irq !== 1'b0)
      fail("irq high after W1C");

    seen_set = 1'b0;
    out_of_order = 1'b0;
    for (int step = -12; step <= 12; step++) begin
      u_spi.begin_frame();
      u_spi.shift_bits({24'd0, 1'b0, IRQ_STATUS}, 8, 1'b1, unused);
      fork
        u_spi.shift_last_word(32'd1 << PPS, 25.0);
        begin
          #(31.0 * 50.0 + 25.0 + 25.0 + 4.0 * step);
          pps = 1'b1;
        end
      join
      #(200.0);
      pps = 1'b0;
      read_reg(IRQ_STATUS, value);
      if (value[PPS])
        seen_set = 1'b1;
      else if (seen_set)
        out_of_order = 1'b1;
      write_reg(IRQ_STATUS, 32'd1 << PPS);
    end
    if (!seen_set)
      fail("PPS never stayed set after a clear before its event");
    if (out_of_order)
      fail("PPS event after a clear was lost");
    write_reg(IRQ_ENABLE, 0);
  endtask

  // Sample counting and framing. One period of lane 1 has a frame that flips
  // between its captures.
  task automatic spi_lanes();
    localparam int PERIODS = 200;
    logic [31:0] value;
    chip_reset();
    load_case("full");
    set_lane_period(lane_period_ns);
    u_lane1.glitch_period = 100;
    play_both(0, PERIODS);
    u_lane1.glitch_period = -1;
    #(1000.0);
    pulse_pps();
    expect_counts(PERIODS / 2, PERIODS / 2, PERIODS / 2 - 1, PERIODS / 2 - 1);
    expect_reg("FRAME_ERRORS", FRAME_ERRORS, 32'h0001_0000);
    read_reg(IRQ_STATUS, value);
    write_reg(IRQ_STATUS, value);
  endtask

  // FIFO drain in short frames. The bursts of the first slot are decoded while the
  // host does not read.
  task automatic spi_fifo();
    logic [31:0] level;
    logic [31:0] again;
    logic [31:0] unused;
    int count;
    int words;

    chip_reset();
    load_case("full");
    set_lane_period(lane_period_ns);
    count = first_training(0, 0);
    if (count < 0)
      count = 0;
    count = count + 2 * u_check.due_max_samples + 64;
    count += count % 2;
    note_play(0, 0, count, 1'b1);
    note_play(1, 0, count, 1'b1);
    play_both(0, count);
    repeat (20000) @(posedge clk);
    read_reg(FIFO_LEVEL, level);
    if (level == 0)
      fail("no record in the FIFO after the first slot");
    if (irq !== 1'b0)
      fail("irq high with IRQ_ENABLE clear");
    write_reg(IRQ_ENABLE, 32'd1 << MESSAGE);
    #(100.0);
    if (level != 0 && irq !== 1'b1)
      fail("irq low with records waiting");

    // A frame that ends after the dummy byte pops nothing.
    u_spi.begin_frame();
    u_spi.shift_bits({24'd0, 1'b1, FIFO_DATA}, 8, 1'b1, unused);
    u_spi.shift_bits(32'd0, 8, 1'b1, unused);
    u_spi.end_frame();
    expect_reg("FIFO_LEVEL after a frame without data", FIFO_LEVEL, level);

    // Consecutive frames, each ending on a word boundary while more words wait.
    words = 0;
    while (words < int'(level)) begin
      count = (words % 3 == 2) ? 3 : 1;
      if (count > int'(level) - words)
        count = int'(level) - words;
      u_spi.read_regs(FIFO_DATA, count);
      for (int index = 0; index < count; index++)
        u_check.push_word(u_spi.words[index]);
      words += count;
    end
    if (!u_check.at_boundary())
      fail("FIFO_LEVEL words end inside a record");
    read_reg(FIFO_LEVEL, again);
    expect_value("FIFO_LEVEL after the drain", again, 0);
    u_spi.read_regs(FIFO_DATA, 2);
    expect_value("FIFO_DATA when empty", u_spi.words[0], 0);
    expect_value("FIFO_DATA when empty", u_spi.words[1], 0);
    write_reg(IRQ_STATUS, 32'd1 << MESSAGE);
    #(100.0);
    if (irq !== 1'b0)
      fail("irq high after the drain");
    finish_records(0);
    expect_clean_counters();
  endtask

  task automatic run_spi();
    spi_first_frames();
    spi_registers();
    spi_interrupts();
    spi_lanes();
    spi_fifo();
  endtask

  // RUN: BIST

  task automatic bist_pass(input string when, input bit pause_reads = 1'b0);
    logic [31:0] value;
    int waited;
    write_reg(IRQ_STATUS, 32'hFF);
    write_reg(IRQ_ENABLE, 32'd1 << BIST_DONE);
    write_reg(BIST_CONTROL, 32'd1);
    read_reg(STATUS, value);
    if (!value[0])
      fail({"STATUS shows no BIST running ", when});
    if (pause_reads)
      u_burst_check.pause();
    read_reg(BIST_STATUS, value);
    if (!value[17] || value[16])
      fail($sformatf("BIST_STATUS %08x while running %s", value, when));
    waited = 0;
    while (!irq && waited < 400000) begin
      @(posedge clk);
      waited++;
    end
    if (!irq)
      fail({"no BIST_DONE interrupt ", when});
    read_reg(BIST_STATUS, value);
    expect_value({"BIST_STATUS ", when}, value, 32'h0001_0000);
    read_reg(STATUS, value);
    if (value[0])
      fail({"STATUS shows BIST running after it ended ", when});
    read_reg(IRQ_STATUS, value);
    if (!value[BIST_DONE])
      fail({"BIST_DONE not set ", when});
    write_reg(IRQ_STATUS, 32'hFF);
    write_reg(IRQ_ENABLE, 0);
  endtask

  task automatic run_bist();
    logic [31:0] level;
    int count;

    // The host resets lanes and engines before the BIST. The engines are released
    // again, because each runs its own survivor memory's BIST, while the lanes stay held.
    chip_reset();
    write_reg(CONTROL, LANE0_RESET | LANE1_RESET | ENGINE0_RESET | ENGINE1_RESET);
    write_reg(CONTROL, LANE0_RESET | LANE1_RESET);
    bist_pass("after rst_n");
    write_reg(CONTROL, 0);

    // Traffic afterwards.
    write_reg(IRQ_ENABLE, 32'd1 << MESSAGE);
    load_case("full");
    set_lane_period(lane_period_ns);
    fork
      u_lane0.idle_periods(4);
      u_lane1.idle_periods(4);
    join
    u_ring_ref.restart(0);
    u_ring_ref.restart(1);
    count = first_training(0, 0) + 2 * u_check.due_max_samples + 64;
    count += count % 2;
    run_case(count);
    settle(40000);
    finish_records(0);
    if (u_check.received_count == 0)
      fail("no record after the BIST");

    // A BIST over records left in the FIFO leaves it empty.
    write_reg(IRQ_ENABLE, 0);
    play_both(count, SLOT_PERIODS);
    settle_without_drain(30000);
    read_reg(FIFO_LEVEL, level);
    if (level == 0)
      fail("no record waiting before the second BIST");
    bist_pass("with records waiting");
    expect_reg("FIFO_LEVEL after the BIST", FIFO_LEVEL, 0);

    // The host resets lanes and engines, and traffic resumes.
    write_reg(CONTROL, LANE0_RESET | LANE1_RESET | ENGINE0_RESET | ENGINE1_RESET);
    write_reg(CONTROL, 0);
    fork
      u_lane0.idle_periods(4);
      u_lane1.idle_periods(4);
    join
    u_ring_ref.restart(0);
    u_ring_ref.restart(1);
    u_check.clear();
    write_reg(IRQ_ENABLE, 32'd1 << MESSAGE);
    count = first_training(0, 0) + 2 * u_check.due_max_samples + 64;
    count += count % 2;
    run_case(count);
    settle(40000);
    finish_records(0);
    if (u_check.received_count == 0)
      fail("no record after the second BIST");

    bist_mid_burst();
  endtask

  // BIST over bursts in mid-pass. Slot 0 of case full is stored with both
  // engines held and the lanes stopped, the engines are released, and the
  // BIST starts while they read. Every ring stays held from the BIST's start
  // to its end, so each pass must go on after the BIST at the word after its
  // last read, as the ring macros show. The march leaves no burst data in the
  // rings, so every burst ends in a CRC or length error.
  task automatic bist_mid_burst();
    logic [31:0] counters [0:9];
    int bursts;
    int last_training;
    int stop_at;
    chip_reset();
    write_reg(CONTROL, ENGINE0_RESET | ENGINE1_RESET);
    load_case("full");
    set_lane_period(lane_period_ns);

    bursts = 0;
    last_training = 0;
    for (int record = 0; record < u_check.expected_count; record++) begin
      if (u_check.training_period(record) < SLOT_PERIODS) begin
        bursts++;
        if (u_check.training_period(record) > last_training)
          last_training = u_check.training_period(record);
      end
    end
    stop_at = last_training + 2 * u_check.due_max_samples + 64;
    stop_at += stop_at % 2;
    play_both(0, stop_at);

    u_burst_check.arm(bursts, clk_period_ns);
    write_reg(CONTROL, 0);
    wait (u_burst_check.bursts_started == ENGINES);
    bist_pass("with the engines in mid-pass", 1'b1);
    settle_without_drain(60000);
    u_burst_check.finish(bursts, 0);
    errors += u_burst_check.error_count;
    if (u_burst_check.resumed < ENGINES)
      fail($sformatf("%0d passes resumed after the BIST, expected %0d", u_burst_check.resumed, ENGINES));

    read_counters(counters);
    expect_value("MSG_COUNT after a BIST in mid-pass", counters[0], 0);
    expect_value("CRC_ERRORS and LENGTH_ERRORS after a BIST in mid-pass", counters[1] + counters[2], bursts);
    expect_reg("FIFO_LEVEL after a BIST in mid-pass", FIFO_LEVEL, 0);
  endtask

  task automatic settle_without_drain(input int max_cycles);
    logic [31:0] status;
    int waited;
    waited = 0;
    status = 32'hFFFF_FFFF;
    while (status[6:4] != 0 && waited < max_cycles) begin
      repeat (500) @(posedge clk);
      waited += 500;
      read_reg(STATUS, status);
    end
    if (status[6:4] != 0)
      fail("engines still busy");
  endtask

  // RUN: RESETS OF EACH DOMAIN

  // Resets a lane through CONTROL while it plays, and returns the periods at the
  // reset and at the first period the lane can take again.
  task automatic lane_control_reset(input int lane, output int cut, output int restart);
    logic [31:0] value;
    host_write(CONTROL, lane == 0 ? LANE0_RESET : LANE1_RESET);
    cut = lane_position(lane);
    host_read(STATUS, value);
    if (value[9:8] != (lane == 0 ? 2'b01 : 2'b10))
      fail($sformatf("STATUS lane reset bits %b with lane %0d held", value[9:8], lane));
    host_write(CONTROL, 0);
    restart = lane_position(lane) + 3;
    restart += restart % 2;
    host_read(STATUS, value);
    if (value[9:8] != 2'b00)
      fail($sformatf("STATUS lane reset bits %b after release", value[9:8]));
  endtask

  // LANE RELEASE
  // The lane clocks stand still while a lane's reset ends and start 16 clk cycles after
  // rst_n rises or the CONTROL write ends, so that their edges count from the release.
  // Period n of a driver ends at the n-th rising edge, as the specification numbers
  // them. Frames are high on the periods of high_period's parity, and two frame-low
  // periods close the stream so that the last sample is written. The two parities
  // tell the first taken period from both of its neighbours. +first_taken_period=N
  // sets a wrong expectation, with which the run must fail.
  localparam int RELEASE_WAIT_CYCLES = 16;
  localparam int RELEASE_PERIODS = 12;
  int first_taken_period = 4;

  task automatic play_release(input int lane, input int high_period);
    logic frame_bit;
    for (int period = 1; period <= RELEASE_PERIODS + 2; period++) begin
      frame_bit = period <= RELEASE_PERIODS && (period - high_period) % 2 == 0;
      if (lane == 0)
        u_lane0.drive_period(frame_bit, 12'(period), 12'(-period), 1'b0);
      else
        u_lane1.drive_period(frame_bit, 12'(period), 12'(-period), 1'b0);
    end
  endtask

  // Samples per antenna from the first frame-high period at or after the first taken one.
  function automatic int release_samples(input int high_period);
    int first;
    first = first_taken_period;
    if ((first - high_period) % 2 != 0)
      first++;
    return (RELEASE_PERIODS - first) / 2 + 1;
  endfunction

  task automatic release_lanes(input bit by_control, input int high_period0, input int high_period1);
    logic [31:0] value;
    string how;
    how = by_control ? "CONTROL" : "rst_n";
    if (by_control) begin
      write_reg(CONTROL, LANE0_RESET | LANE1_RESET);
      write_reg(CONTROL, 0);
    end else begin
      rst_n = 1'b0;
      #(clk_period_ns * 4.3);
      rst_n = 1'b1;
    end
    repeat (RELEASE_WAIT_CYCLES) @(posedge clk);
    fork
      play_release(0, high_period0);
      play_release(1, high_period1);
    join
    #(1000.0);
    pulse_pps();
    for (int antenna = 0; antenna < 4; antenna++) begin
      read_reg(PPS_COUNT0 + 7'(antenna), value);
      expect_value($sformatf("PPS_COUNT%0d after a %s release, frames high on period %0d", antenna, how,
                             antenna < 2 ? high_period0 : high_period1),
                   value, release_samples(antenna < 2 ? high_period0 : high_period1));
    end
  endtask

  task automatic resets_lane_release();
    chip_reset();
    release_lanes(1'b0, 1, 2);
    release_lanes(1'b0, 2, 1);
    release_lanes(1'b1, 1, 2);
    release_lanes(1'b1, 2, 1);
    write_reg(IRQ_STATUS, 32'hFF);
  endtask

  task automatic run_resets();
    localparam int RESET_AT = 1200;
    int count;
    int cut [0:1];
    int restart [0:1];
    int lane_reset_at [0:1];
    int engine_hold_at;
    int engine_release_at;
    logic [31:0] value;

    resets_lane_release();

    // rst_n in mid-traffic, then an access in the first cycle after it. rst_n
    // falls between clock edges and must clear irq at once.
    chip_reset();
    write_reg(IRQ_ENABLE, (32'd1 << MESSAGE) | (32'd1 << PPS));
    pulse_pps();
    load_case("full");
    set_lane_period(lane_period_ns);
    fork
      play_both(0, RESET_AT + 200);
      begin
        wait (u_lane0.position >= RESET_AT);
        @(posedge clk);
        #(clk_period_ns * 0.25);
        if (irq !== 1'b1)
          fail("irq low with PPS set and enabled");
        rst_n = 1'b0;
        #(clk_period_ns * 0.25);
        if (irq !== 1'b0)
          fail("irq still high after rst_n fell");
        #(clk_period_ns * 10.3);
        rst_n = 1'b1;
        #(1.0);
        u_spi.lead_ns = 2.0;
        read_reg(ID, value);
        u_spi.lead_ns = 25.0;
        expect_value("ID in the first frame after rst_n", value, CHIP_ID);
        expect_reg("MSG_COUNT after rst_n", MSG_COUNT, 0);
        expect_reg("FIFO_LEVEL after rst_n", FIFO_LEVEL, 0);
        expect_reg("IRQ_ENABLE after rst_n", IRQ_ENABLE, 0);
      end
    join

    // Lane, engine and SPI resets on the full case from its start.
    chip_reset();
    write_reg(IRQ_ENABLE, 32'd1 << MESSAGE);
    count = lane_periods(0) + TAIL_PERIODS;
    lane_reset_at[0] = first_training(0, SLOT_PERIODS) + 2 * BURST_CUT_SAMPLES;
    lane_reset_at[1] = first_training(1, 2 * SLOT_PERIODS) + 2 * BURST_CUT_SAMPLES;
    engine_hold_at = first_training(0, 2 * SLOT_PERIODS) + 2 * u_check.due_min_samples - 200;
    engine_release_at = first_training(0, 2 * SLOT_PERIODS) + 2 * u_check.due_max_samples + 50;
    if (lane_reset_at[0] < 2 * BURST_CUT_SAMPLES || lane_reset_at[1] < 2 * BURST_CUT_SAMPLES
        || engine_release_at >= count)
      fail("case full has fewer than three slots of bursts");
    allowed_missing = 0;
    fork
      serve();
      begin
        play_both(0, count);
        serve_stop = 1'b1;
      end
      begin
        // An SPI frame cut in its second word keeps the first word.
        wait_position(0, SLOT_PERIODS / 2);
        host_cut_spi();

        wait_position(0, lane_reset_at[0]);
        lane_control_reset(0, cut[0], restart[0]);
        wait_position(1, lane_reset_at[1]);
        lane_control_reset(1, cut[1], restart[1]);

        // Engines held while a slot's bursts are stored, released one by one into
        // waiting jobs, then each reset alone in mid-burst.
        wait_position(0, engine_hold_at);
        host_write(CONTROL, ENGINE0_RESET | ENGINE1_RESET);
        wait_position(0, engine_release_at);
        host_write(CONTROL, ENGINE1_RESET);
        host_read(STATUS, value);
        if (value[5:4] != 2'b01)
          fail($sformatf("STATUS busy %b after engine 0's release", value[5:4]));
        host_write(CONTROL, 0);
        host_read(STATUS, value);
        if (value[5:4] != 2'b11)
          fail($sformatf("STATUS busy %b after engine 1's release", value[5:4]));
        for (int engine = 0; engine < ENGINES; engine++) begin
          host_read(STATUS, value);
          host_write(CONTROL, engine == 0 ? ENGINE0_RESET : ENGINE1_RESET);
          if (value[4 + engine])
            allowed_missing++;
          host_write(CONTROL, 0);
        end
      end
    join

    for (int lane = 0; lane < 2; lane++) begin
      note_play(lane, 0, cut[lane], 1'b1);
      note_play(lane, restart[lane], count - restart[lane], 1'b1);
    end
    settle(60000);
    finish_records(allowed_missing);
    read_reg(LANE0_OVERFLOWS, value);
    expect_value("LANE0_OVERFLOWS", value, 0);
    read_reg(FRAME_ERRORS, value);
    expect_value("FRAME_ERRORS", value, 0);

    scan_flush();
  endtask

  // Zeros shifted for more cycles than the chip has flops leave every scan
  // output low, because a chain does not invert. The chip is reset afterwards.
  task automatic scan_flush();
    localparam int FLUSH_CYCLES = 12000;
    localparam int CHECK_CYCLES = 64;
    bit seen_high;
    watching = 1'b0;
    @(negedge clk);
    scan_in = 8'd0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (FLUSH_CYCLES) @(negedge clk);
    seen_high = 1'b0;
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      if (scan_out !== 8'd0 && !seen_high) begin
        seen_high = 1'b1;
        fail($sformatf("scan_out is %b after a flush of zeros", scan_out));
      end
    end
    scan_en = 1'b0;
    test_mode = 1'b0;
    chip_reset();
    expect_reg("ID after test mode", ID, CHIP_ID);
  endtask

  // A two-word write cut by spi_cs_n in its second word, then a frame in the first
  // cycle after spi_cs_n falls again.
  task automatic cs_cut_frame();
    logic [31:0] unused;
    u_spi.begin_frame();
    u_spi.shift_bits({24'd0, 1'b0, IRQ_ENABLE}, 8, 1'b1, unused);
    u_spi.shift_bits(32'h0000_0081, 32, 1'b1, unused);
    u_spi.shift_bits(32'h0000_0011, 20, 1'b1, unused);
    u_spi.end_frame();
    u_spi.gap_ns = 2.0;
    u_spi.lead_ns = 2.0;
    read_reg(SYNC_THRESHOLD, unused);
    u_spi.gap_ns = 50.0;
    u_spi.lead_ns = 25.0;
    expect_value("SYNC_THRESHOLD after a cut frame", unused, THRESHOLD_RESET);
    expect_reg("IRQ_ENABLE after a cut frame", IRQ_ENABLE, 32'h81);
    write_reg(IRQ_ENABLE, 32'd1 << MESSAGE);
  endtask

  // RUN: LIMITS

  task automatic run_limits();
    limits_fifo_full();
    limits_queue();
    limits_noise();
    limits_fast_lane();
    limits_lengths();
  endtask

  // Engines are held while a round's two bursts are stored and released by one write
  // after the lanes stop, so they take the bursts a cycle apart with no ring write in
  // their way. Every payload is over 168 bits, and the rounds move the second burst's
  // length error against the first one's, so that in some round both engines report
  // theirs in the same cycle and both must be counted.
  task automatic limits_lengths();
    localparam int ROUND_PERIODS = 4864;     // 304 bits on both antennas of a lane
    localparam int DECODE_CYCLES = 4000;
    logic [31:0] counters [0:9];
    int rounds;
    chip_reset();
    load_case("lengths");
    set_lane_period(lane_period_ns);
    rounds = lane_periods(0) / ROUND_PERIODS;
    if (rounds == 0)
      fail("case lengths holds no whole round");
    for (int round = 0; round < rounds; round++) begin
      write_reg(CONTROL, ENGINE0_RESET | ENGINE1_RESET);
      play_both(round * ROUND_PERIODS, ROUND_PERIODS);
      write_reg(CONTROL, 0);
      repeat (DECODE_CYCLES) @(posedge clk);
    end
    read_counters(counters);
    expect_value("MSG_COUNT after the length rounds", counters[0], 0);
    expect_value("CRC_ERRORS after the length rounds", counters[1], 0);
    expect_value("LENGTH_ERRORS after the length rounds", counters[2], 2 * rounds);
    expect_value("HIT_COUNT after the length rounds", counters[3], 2 * rounds);
  endtask

  // A threshold of 16 of 32 bits makes noise give false hits on every stream. Each
  // ends as a CRC or length error, a queue drop or an overrun, and none as a record.
  task automatic limits_noise();
    localparam int FLOOD_PERIODS = 768;
    localparam int AFTER_PERIODS = 4096;
    logic [31:0] counters [0:9];
    chip_reset();
    write_reg(IRQ_ENABLE, 32'd1 << MESSAGE);
    load_case("idle");
    set_lane_period(lane_period_ns);
    write_reg(SYNC_THRESHOLD, 16);
    play_both(0, FLOOD_PERIODS);
    write_reg(SYNC_THRESHOLD, THRESHOLD_RESET);
    fork
      serve();
      begin
        play_both(FLOOD_PERIODS, AFTER_PERIODS);
        serve_stop = 1'b1;
      end
    join
    settle(60000);
    finish_records(0);
    read_counters(counters);
    expect_value("MSG_COUNT after noise", counters[0], 0);
    if (counters[3] == 0 || counters[1] + counters[2] == 0)
      fail("no false hit decoded at threshold 16");
    expect_value("HIT_COUNT after noise", counters[3], counters[1] + counters[2] + counters[4] + counters[5]);
  endtask

  // Lanes 0.1% fast. Engines held through two slots so that the first slot's bursts
  // overrun, then the host stops reading until the FIFO is full and an engine waits.
  task automatic limits_fifo_full();
    localparam int HOLD_CYCLES = 66000;     // past the 16-bit BURST_CYCLES_MAX
    real held_from_ns;
    real held_to_ns;
    int held_cycles;
    int slots;
    int release_at;
    int overrun_min;
    int overrun_max;
    int first_slot;
    logic [31:0] value;
    logic [31:0] level;
    logic [31:0] status;
    logic [31:0] counters [0:9];
    bit full_seen;

    chip_reset();
    load_case("full");
    set_lane_period(lane_period_ns / 1.001);
    write_reg(CONTROL, ENGINE0_RESET | ENGINE1_RESET);
    write_reg(IRQ_ENABLE, (32'd1 << RING_OVERRUN) | (32'd1 << FIFO_FULL));
    drain_enabled = 1'b0;
    allowed_missing = 0;
    first_slot = first_training(0, 0);
    release_at = first_slot + SLOT_PERIODS + 2 * u_check.due_max_samples + 200;
    release_at += release_at % 2;
    overrun_min = 0;
    overrun_max = 0;
    for (int record = 0; record < u_check.expected_count; record++) begin
      if (u_check.training_period(record) + 2 * 3950 <= release_at)
        overrun_min++;
      if (u_check.training_period(record) + 2 * 3700 < release_at)
        overrun_max++;
    end
    slots = 0;
    full_seen = 1'b0;
    fork
      serve();
      begin
        while (!full_seen && slots < 9) begin
          note_play(0, slots * SLOT_PERIODS, SLOT_PERIODS, slots == 0);
          note_play(1, slots * SLOT_PERIODS, SLOT_PERIODS, slots == 0);
          play_both(slots * SLOT_PERIODS, SLOT_PERIODS);
          slots++;
        end
        note_play(0, slots * SLOT_PERIODS, TAIL_PERIODS, 1'b0);
        note_play(1, slots * SLOT_PERIODS, TAIL_PERIODS, 1'b0);
        play_both(slots * SLOT_PERIODS, TAIL_PERIODS);
        serve_stop = 1'b1;
      end
      begin
        wait_position(0, release_at);
        host_read(RING_OVERRUNS, value);
        if (value < overrun_min || value > overrun_max)
          fail($sformatf("RING_OVERRUNS %0d, expected %0d to %0d", value, overrun_min, overrun_max));
        host_read(IRQ_STATUS, value);
        if (!value[RING_OVERRUN] && overrun_min > 0)
          fail("RING_OVERRUN not set");
        host_write(IRQ_ENABLE, 32'd1 << FIFO_FULL);
        host_write(IRQ_STATUS, 32'd1 << RING_OVERRUN);
        host_write(CONTROL, 0);
        host_read(STATUS, status);
        if (status[5:4] != 2'b11)
          fail($sformatf("STATUS busy %b right after the engines' release", status[5:4]));

        while (!irq && !serve_stop) begin
          @(posedge clk);
        end
        host_read(IRQ_STATUS, value);
        if (!value[FIFO_FULL])
          fail("FIFO never full");
        full_seen = 1'b1;
        host_read(FIFO_LEVEL, level);
        if (level < 32'd246 || level > 32'd256)
          fail($sformatf("FIFO_LEVEL %0d when full", level));

        // An engine waiting on the full FIFO is reset in mid-record.
        host_read(STATUS, status);
        if (status[4] || status[5]) begin
          host_write(CONTROL, status[4] ? ENGINE0_RESET : ENGINE1_RESET);
          allowed_missing++;
          host_read(FIFO_LEVEL, value);
          expect_value("FIFO_LEVEL after an engine reset", value, level);
        end else begin
          fail("no engine waits on the full FIFO");
        end

        // The reset engine stays held. With no room left for an 8-word record,
        // the other engine, if busy, cannot finish before the host reads, so
        // its burst outlasts this hold.
        host_read(STATUS, status);
        held_from_ns = $realtime;
        held_to_ns = held_from_ns;
        if (level > 32'd248 && status[5:4] != 2'b00) begin
          repeat (HOLD_CYCLES) @(posedge clk);
          held_to_ns = $realtime;
        end
        host_write(CONTROL, 0);
        host_write(IRQ_ENABLE, 32'd1 << MESSAGE);
        host_write(IRQ_STATUS, 32'hFF);
        drain_enabled = 1'b1;
        host_drain();
      end
    join
    drain_enabled = 1'b1;
    settle(60000);
    held_cycles = int'((held_to_ns - held_from_ns) / clk_period_ns);
    if (held_cycles > 65535)
      held_cycles = 65535;
    read_reg(BURST_CYCLES_MAX, value);
    if (value < held_cycles)
      fail($sformatf("BURST_CYCLES_MAX %0d after an engine waited %0d cycles on the full FIFO", value,
                     held_cycles));
    $display("full FIFO held %0d cycles with STATUS busy %b, BURST_CYCLES_MAX %0d", held_cycles,
             status[5:4], value);
    read_counters(counters);
    finish_records(allowed_missing + counters[4] + counters[5]);
    expect_value("MSG_COUNT", counters[0], u_check.received_count);
    expect_value("LANE0_OVERFLOWS at 0.1% fast", counters[6], 0);
    expect_value("LANE1_OVERFLOWS at 0.1% fast", counters[7], 0);
    expect_value("FRAME_ERRORS", counters[8], 0);
  endtask

  // Engines held while three rounds of bursts arrive on every stream: the first two
  // rounds fill the hit queue, and every hit of the third is dropped. The engines are
  // released before the first round's bursts would overrun. The rounds are closer than
  // a slot, so a burst's estimate window takes in the start of the next one, and a
  // queued burst may fail its CRC.
  task automatic limits_queue();
    logic [31:0] counters [0:9];
    int count;
    int release_at;
    int last_kept;
    int earlier;
    int kept;
    chip_reset();
    load_case("queue");
    set_lane_period(lane_period_ns);
    write_reg(CONTROL, ENGINE0_RESET | ENGINE1_RESET);
    write_reg(IRQ_ENABLE, 32'd1 << QUEUE_OVERFLOW);
    count = lane_periods(0) + TAIL_PERIODS;
    release_at = 0;
    for (int record = 0; record < u_check.expected_count; record++)
      if (u_check.training_period(record) > release_at)
        release_at = u_check.training_period(record);
    release_at += 1024;
    release_at += release_at % 2;
    note_play(0, 0, count, 1'b1);
    note_play(1, 0, count, 1'b1);
    play_both(0, release_at);
    if (!irq)
      fail("no QUEUE_OVERFLOW interrupt");
    read_counters(counters);
    expect_value("QUEUE_DROPS", counters[4], u_check.expected_count - 16);
    expect_value("HIT_COUNT", counters[3], u_check.expected_count);
    expect_value("RING_OVERRUNS", counters[5], 0);

    write_reg(IRQ_STATUS, 32'hFF);
    write_reg(IRQ_ENABLE, 32'd1 << MESSAGE);
    write_reg(CONTROL, 0);
    fork
      serve();
      begin
        play_both(release_at, count - release_at);
        serve_stop = 1'b1;
      end
    join
    settle(60000);
    read_counters(counters);
    finish_records(counters[1] + counters[2] + counters[4]);
    expect_value("MSG_COUNT", counters[0], u_check.received_count);
    expect_value("bursts decoded or failed", counters[0] + counters[1] + counters[2], 16);

    // The kept hits are the first 16 in time.
    last_kept = 0;
    for (int record = 0; record < u_check.expected_count; record++) begin
      earlier = 0;
      kept = 0;
      for (int other = 0; other < u_check.expected_count; other++) begin
        if (u_check.training_period(other) < u_check.training_period(record))
          earlier++;
        if (u_check.training_period(other) <= u_check.training_period(record))
          kept++;
      end
      if (earlier < 16 && kept >= 16)
        last_kept = int'(u_check.expected_words[record][1]);
    end
    for (int received = 0; received < u_check.received_count; received++)
      if (int'(u_check.received_words[received][1]) > last_kept + 16)
        fail($sformatf("record of a dropped hit: stream %0d timestamp %0d",
                       u_check.received_words[received][0][31:29], u_check.received_words[received][1]));
  endtask

  // Lane 0 runs three times too fast and shows the stated overflow outcome, while
  // lane 1 decodes.
  task automatic limits_fast_lane();
    localparam int FAST_PERIODS = 600;
    logic [31:0] value;
    logic [31:0] overflows;
    chip_reset();
    load_case("full");
    write_reg(IRQ_ENABLE, 32'd1 << LANE0_OVERFLOW);

    // The ring reference does not model the samples that an overflow drops.
    u_ring_ref.drop(0);

    u_lane0.period_ns = lane_period_ns / 3.0;
    u_lane1.period_ns = lane_period_ns;
    fork
      u_lane0.play(0, FAST_PERIODS);
      u_lane1.play(0, FAST_PERIODS / 3);
    join
    #(2000.0);
    read_reg(LANE0_OVERFLOWS, overflows);
    if (overflows == 0 || overflows > FAST_PERIODS)
      fail($sformatf("LANE0_OVERFLOWS %0d after %0d fast periods", overflows, FAST_PERIODS));
    expect_reg("LANE1_OVERFLOWS", LANE1_OVERFLOWS, 0);
    expect_reg("IRQ_STATUS", IRQ_STATUS, 32'd1 << LANE0_OVERFLOW);
    if (irq !== 1'b1)
      fail("irq low with LANE0_OVERFLOW set");

    // Back at the nominal rate, the flag stays until cleared and the count holds.
    u_lane0.period_ns = lane_period_ns;
    fork
      u_lane0.play(FAST_PERIODS, 200);
      u_lane1.play(FAST_PERIODS / 3, 200);
    join
    #(2000.0);
    expect_reg("IRQ_STATUS after the fast stretch", IRQ_STATUS, 32'd1 << LANE0_OVERFLOW);
    expect_reg("LANE0_OVERFLOWS at the nominal rate", LANE0_OVERFLOWS, overflows);
    write_reg(IRQ_STATUS, 32'd1 << LANE0_OVERFLOW);
    expect_reg("IRQ_STATUS after W1C", IRQ_STATUS, 0);
    #(100.0);
    if (irq !== 1'b0)
      fail("irq high after LANE0_OVERFLOW cleared");
    write_reg(IRQ_ENABLE, 0);
  endtask

  // RUN: DESIGN REVIEW CASES

  task automatic run_review();
    decode_case("threshold", lane_period_ns, THRESHOLD_RESET);
    decode_case("nearfar", lane_period_ns, THRESHOLD_RESET);
    decode_case("stuff8", 2.0 * lane_period_ns, THRESHOLD_RESET);
    decode_case("fullmatch", lane_period_ns, 32);
    review_lanestop();
  endtask

  // Lane 0 stops in mid-burst of its first slot while lane 1 decodes, and resumes.
  // In its second slot it stops in mid-burst again and is reset, so that those bursts
  // give no record, while lane 1 keeps decoding.
  task automatic review_lanestop();
    localparam int STOP_CYCLES = 30000;
    int count;
    int pause_at;
    int cut_at;
    int received_at_pause;
    int during;
    logic [31:0] counters [0:9];
    chip_reset();
    write_reg(IRQ_ENABLE, 32'd1 << MESSAGE);
    load_case("lanestop");
    set_lane_period(lane_period_ns);
    count = lane_periods(0) + TAIL_PERIODS;
    pause_at = first_training(0, 0) + 2 * BURST_CUT_SAMPLES;
    cut_at = first_training(0, pause_at + SLOT_PERIODS / 2) + 2 * BURST_CUT_SAMPLES;
    cut_at += cut_at % 2;
    pause_at += pause_at % 2;
    if (pause_at < 2 * BURST_CUT_SAMPLES || cut_at < pause_at + SLOT_PERIODS / 2)
      fail("case lanestop needs bursts on lane 0 in two slots");
    note_play(0, 0, cut_at, 1'b1);
    note_play(0, cut_at, count - cut_at, 1'b1);
    note_play(1, 0, count, 1'b1);
    fork
      serve();
      begin
        fork
          begin
            u_lane0.play(0, pause_at);
            $display("lane 0 paused at period %0d, %0.0f ns", pause_at, $realtime);
            received_at_pause = u_check.received_count;
            repeat (STOP_CYCLES) @(posedge clk);
            during = u_check.received_count - received_at_pause;
            u_lane0.play(pause_at, cut_at - pause_at);
            repeat (STOP_CYCLES / 3) @(posedge clk);
            host_write(CONTROL, LANE0_RESET);
            host_write(CONTROL, 0);
            $display("lane 0 reset at period %0d, %0.0f ns", cut_at, $realtime);
            u_lane0.idle_periods(4);
            u_ring_ref.restart(0);
            u_lane0.play(cut_at, count - cut_at);
          end
          begin
            #(lane_period_ns * 0.37);
            u_lane1.play(0, count);
          end
        join
        serve_stop = 1'b1;
      end
    join
    settle(60000);
    finish_records(0);
    read_counters(counters);
    if (during == 0)
      fail("no record decoded while lane 0 was stopped");
  endtask

  // RUN: MESSAGE HELD WHILE A RECORD WAITS
  // Slot 0 of case full is stored with both engines held and the lanes
  // stopped. Each pass starts from a chip reset at the same clk phase and
  // makes the same host steps at a fixed phase after a counted clk edge, so
  // that a record commits at the same edge on every pass. A calibration pass
  // measures where engine 1's record commits after its release and where the
  // host's last read and clearing write end. The record ends are read from
  // the message FIFO macro's writes, and the edge at which a write acts from
  // irq. +case=NAME runs one case of the run.

  string  message_case = "";
  longint clk_edges = 0;
  bit     message_log = 1'b0;
  longint record_first_edge [$];       // clk edge that wrote a record's first word
  longint record_last_edge [$];        // and its last word
  int     record_length [$];           // words
  int     record_words_left = 0;
  longint irq_high_after = -1;         // irq must be high after this edge
  longint irq_low_after = -1;          // irq must be low after this edge
  int     irq_wrong = 0;
  longint irq_wrong_edge = -1;
  longint irq_fall_edge = -1;
  longint irq_rise_edge = -1;

  int     bursts_left = 0;             // stored bursts that no engine has taken
  bit     message_calibrated = 1'b0;
  longint first_word_edges;            // engine 1's release to its record's first word
  longint commit_edges;                // engine 1's release to its record's last word
  longint read_end_edges;              // host step start to the first edge after the read frame
  longint clear_edges;                 // host step start to the edge at which the write acts

  longint cut_watch_from = -1;        // a FIFO word written at or after this edge is late
  int     cut_late_words = 0;
  longint cut_late_first_edge = -1;

  always @(posedge clk) begin
    sram_pin_rules::fifo_write_t word;
    clk_edges++;
    if (message_log) begin
      while (sram_pin_rules::fifo_writes.size() > 0) begin
        word = sram_pin_rules::fifo_writes.pop_front();
        if (record_words_left == 0) begin
          record_words_left = 2 + (int'(word.data[7:0]) + 31) / 32;
          record_first_edge.push_back(word.cycle + 1);
          record_length.push_back(record_words_left);
        end
        record_words_left--;
        if (record_words_left == 0)
          record_last_edge.push_back(word.cycle + 1);
        if (cut_watch_from >= 0 && word.cycle + 1 >= cut_watch_from) begin
          if (cut_late_words == 0)
            cut_late_first_edge = word.cycle + 1;
          cut_late_words++;
        end
      end
      sram_pin_rules::ring_accesses.delete();
    end
    if ((irq_high_after >= 0 && clk_edges > irq_high_after && irq !== 1'b1)
        || (irq_low_after >= 0 && clk_edges > irq_low_after && irq !== 1'b0)) begin
      if (irq_wrong == 0)
        irq_wrong_edge = clk_edges;
      irq_wrong++;
    end
  end

  always @(negedge irq)
    irq_fall_edge = clk_edges;

  always @(posedge irq)
    irq_rise_edge = clk_edges;

  // HOST STEPS
  // A step starts a quarter period after the clk edge given, so that no SPI
  // edge of a step falls on a clk edge.

  task automatic message_align(input longint planned_edge);
    if (clk_edges > planned_edge)
      fail($sformatf("host step planned at clk edge %0d, reached at %0d", planned_edge, clk_edges));
    wait (clk_edges >= planned_edge);
    #(clk_period_ns / 4.0);
  endtask

  task automatic message_wait_records(input string name, input int count);
    int waited;
    waited = 0;
    while (record_last_edge.size() < count && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (record_last_edge.size() < count)
      fail($sformatf("%s: %0d records in the FIFO, expected %0d", name, record_last_edge.size(), count));
  endtask

  // The host's last FIFO_DATA read, of one word, and a write right after it.
  task automatic message_read_then_write(input longint start, input logic [6:0] address,
                                         input logic [31:0] value, output longint read_end);
    message_align(start);
    fork
      u_spi.read_regs(FIFO_DATA, 1);
      begin
        @(posedge spi_cs_n);
        read_end = clk_edges + 1;
      end
    join
    write_reg(address, value);
  endtask

  task automatic message_watch_irq(input bit high, input longint after);
    irq_wrong = 0;
    irq_high_after = high ? after : -1;
    irq_low_after = high ? -1 : after;
  endtask

  // Ends an irq watch, which must have seen no wrong cycle.
  task automatic message_end_watch(input string what);
    if (irq_wrong != 0)
      fail($sformatf("%s: irq %s for %0d cycles from clk edge %0d", what, irq_high_after >= 0 ? "low" : "high",
                     irq_wrong, irq_wrong_edge));
    irq_high_after = -1;
    irq_low_after = -1;
  endtask

  task automatic expect_message(input string what, input bit wanted);
    logic [31:0] value;
    read_reg(IRQ_STATUS, value);
    if (value[MESSAGE] !== wanted)
      fail($sformatf("%s: MESSAGE reads %b, expected %b", what, value[MESSAGE], wanted));
  endtask

  // PASS STEPS

  task automatic message_store(input logic [31:0] enable);
    int last_training;
    int stop_at;
    message_log = 1'b0;
    irq_high_after = -1;
    irq_low_after = -1;
    @(posedge clk);
    chip_reset();
    write_reg(CONTROL, ENGINE0_RESET | ENGINE1_RESET);
    write_reg(IRQ_ENABLE, enable);
    load_case("full");
    set_lane_period(lane_period_ns);
    last_training = 0;
    bursts_left = 0;
    for (int record = 0; record < u_check.expected_count; record++) begin
      if (u_check.training_period(record) < SLOT_PERIODS) begin
        bursts_left++;
        if (u_check.training_period(record) > last_training)
          last_training = u_check.training_period(record);
      end
    end
    stop_at = last_training + 2 * u_check.due_max_samples + 64;
    stop_at += stop_at % 2;
    play_both(0, stop_at);

    sram_pin_rules::cycle_ns = clk_period_ns;
    sram_pin_rules::fifo_writes.delete();
    sram_pin_rules::ring_accesses.delete();
    sram_pin_rules::access_log = 1'b1;
    record_first_edge.delete();
    record_last_edge.delete();
    record_length.delete();
    record_words_left = 0;
    message_log = 1'b1;
  endtask

  // Engine 0 alone takes the next stored burst. It is held again once its
  // record is in, which drops the burst that it took next, so the FIFO
  // holds that record alone.
  task automatic message_next_record(input string name, output int words);
    logic [31:0] level;
    int          count;
    count = record_last_edge.size() + 1;
    bursts_left -= 2;
    message_align(clk_edges + 1);
    write_reg(CONTROL, ENGINE1_RESET);
    message_wait_records(name, count);
    message_align(clk_edges + 1);
    write_reg(CONTROL, ENGINE0_RESET | ENGINE1_RESET);
    words = record_length[record_length.size() - 1];
    read_reg(FIFO_LEVEL, level);
    expect_value({name, ": FIFO_LEVEL with one record"}, level, words);
  endtask

  // Stores slot 0 again where fewer bursts are left than a case takes.
  task automatic message_stock(input int bursts);
    if (bursts_left < bursts)
      message_store(32'd0);
  endtask

  // Engine 1 takes the next burst. The host holds it again once that record
  // is in, as for engine 0.
  task automatic message_release_second(input string name, output longint release_edge);
    if (record_words_left != 0 || record_first_edge.size() != 1)
      fail($sformatf("%s: the FIFO took words after the first record", name));
    bursts_left--;
    message_align(clk_edges + 1);
    release_edge = clk_edges;
    write_reg(CONTROL, ENGINE0_RESET);
  endtask

  // Drains what waits, then clears MESSAGE with the FIFO empty. irq, if
  // high, must fall at the edge that the calibration found.
  task automatic message_drain_and_clear(input string name);
    logic [31:0] level;
    longint      start;
    longint      read_end;
    bit          irq_was_high;
    read_reg(FIFO_LEVEL, level);
    if (level > 0 && level <= 64)
      u_spi.read_regs(FIFO_DATA, int'(level));
    irq_was_high = irq === 1'b1;
    start = clk_edges + 1;
    irq_fall_edge = -1;
    message_read_then_write(start, IRQ_STATUS, 32'd1 << MESSAGE, read_end);
    if (irq_was_high && irq_fall_edge < 0)
      fail($sformatf("%s: irq did not fall at the clearing write with the FIFO empty", name));
    else if (irq_was_high && message_calibrated && irq_fall_edge != start + clear_edges)
      fail($sformatf("%s: the clearing write acted %0d edges after the host step, %0d on the calibration pass",
                     name, irq_fall_edge - start, clear_edges));
    message_watch_irq(1'b0, clk_edges);
    expect_message({name, ": after the clearing write with the FIFO empty"}, 1'b0);
    repeat (100) @(posedge clk);
    message_end_watch({name, ": after the clearing write with the FIFO empty"});
  endtask

  // CALIBRATION
  // The host reads the first record but for its last word, releases engine
  // 1, and then reads the last word and enables MESSAGE at once, long before
  // engine 1's record. irq rises at the edge at which that write acts, as it
  // falls at a clear in the same place, also where MESSAGE is held wrongly.

  task automatic message_calibrate();
    int     words;
    longint release_edge;
    longint start;
    longint read_end;
    message_store(32'd0);
    message_next_record("calibration", words);
    u_spi.read_regs(FIFO_DATA, words - 1);
    message_release_second("calibration", release_edge);
    start = clk_edges + 1;
    irq_rise_edge = -1;
    message_read_then_write(start, IRQ_ENABLE, 32'd1 << MESSAGE, read_end);
    message_wait_records("calibration", 2);
    write_reg(CONTROL, ENGINE0_RESET | ENGINE1_RESET);
    if (irq_rise_edge < 0 || record_first_edge.size() < 2) begin
      fail("calibration: irq did not rise when MESSAGE was enabled");
    end else begin
      read_end_edges = read_end - start;
      clear_edges = irq_rise_edge - start;
      first_word_edges = record_first_edge[1] - release_edge;
      commit_edges = record_last_edge[1] - release_edge;
      if (record_first_edge[1] <= irq_rise_edge)
        fail("calibration: engine 1's record began before the write acted");
      message_calibrated = 1'b1;
    end
    $display("calibration: engine 1's record written %0d to %0d edges after its release; read frame ends before edge %0d, write acts at edge %0d of the host step",
             first_word_edges, commit_edges, read_end_edges, clear_edges);
    message_drain_and_clear("calibration");
  endtask

  // RACE CASES
  // Engine 1's record commits between the host's last FIFO_DATA read and its
  // clearing write, lead edges after the host step starts. MESSAGE must stay
  // set and irq high until the FIFO is drained and cleared again.

  task automatic message_race(input string name, input longint lead);
    int          words;
    longint      release_edge;
    longint      planned;
    longint      start;
    longint      read_end;
    logic [31:0] value;
    message_store(32'd1 << MESSAGE);
    message_next_record(name, words);
    u_spi.read_regs(FIFO_DATA, words - 1);
    message_release_second(name, release_edge);
    planned = release_edge + commit_edges;
    start = planned - lead;
    message_watch_irq(1'b1, start + clear_edges);
    message_read_then_write(start, IRQ_STATUS, 32'd1 << MESSAGE, read_end);
    message_wait_records(name, 2);
    write_reg(CONTROL, ENGINE0_RESET | ENGINE1_RESET);
    if (record_last_edge[1] != planned || read_end != start + read_end_edges)
      fail($sformatf("%s: commit at edge %0d and read end at %0d, planned %0d and %0d", name,
                     record_last_edge[1] - start, read_end - start, lead, read_end_edges));
    $display("race %s: commit at edge %0d of the host step, read frame ends before edge %0d, clear acts at edge %0d",
             name, record_last_edge[1] - start, read_end - start, clear_edges);

    read_reg(IRQ_STATUS, value);
    if (value[MESSAGE] !== 1'b1)
      fail($sformatf("race %s: MESSAGE reads %b after the clearing write, with a record waiting", name,
                     value[MESSAGE]));
    read_reg(FIFO_LEVEL, value);
    expect_value({"race ", name, ": FIFO_LEVEL after the clearing write"}, value, record_length[1]);
    if (value > 0 && value <= 64)
      u_spi.read_regs(FIFO_DATA, int'(value));
    message_end_watch({"race ", name, ": until the FIFO was drained"});
    message_drain_and_clear({"race ", name});
  endtask

  // GUARD CASES
  // Each must also pass on release 1.2, and each has a clearing write with
  // the FIFO empty after MESSAGE was set, which must clear it. The first four
  // share one store of slot 0, two bursts each.

  // A clearing write with the FIFO empty.
  task automatic guard_empty();
    int words;
    message_stock(2);
    write_reg(IRQ_ENABLE, 32'd1 << MESSAGE);
    message_next_record("empty", words);
    expect_message("guard empty: with a record waiting", 1'b1);
    if (irq !== 1'b1)
      fail("guard empty: irq low with a record waiting");
    u_spi.read_regs(FIFO_DATA, words);
    write_reg(IRQ_STATUS, 32'd1 << MESSAGE);
    message_watch_irq(1'b0, clk_edges);
    expect_message("guard empty: after the clearing write with the FIFO empty", 1'b0);
    repeat (100) @(posedge clk);
    message_end_watch("guard empty: after the clearing write with the FIFO empty");
  endtask

  // The last word's frame ends right after the edge that pops it, and the
  // clearing write follows with the shortest gap and lead of the bench.
  task automatic guard_earliest();
    int          words;
    logic [31:0] value;
    logic [31:0] unused;
    message_stock(2);
    write_reg(IRQ_ENABLE, 32'd1 << MESSAGE);
    message_next_record("earliest", words);
    u_spi.read_regs(FIFO_DATA, words - 1);
    u_spi.begin_frame();
    u_spi.shift_bits({24'd0, 1'b1, FIFO_DATA}, 8, 1'b1, unused);
    u_spi.shift_bits(32'd0, 8, 1'b1, unused);
    u_spi.shift_bits(32'd0, 1, 1'b0, unused);
    u_spi.gap_ns = 2.0;
    u_spi.lead_ns = 2.0;
    u_spi.end_frame();
    write_reg(IRQ_STATUS, 32'd1 << MESSAGE);
    u_spi.gap_ns = 50.0;
    u_spi.lead_ns = 25.0;
    message_watch_irq(1'b0, clk_edges);
    expect_message("guard earliest: after the earliest clearing write after the last pop", 1'b0);
    read_reg(FIFO_LEVEL, value);
    expect_value("guard earliest: FIFO_LEVEL after the last pop", value, 0);
    repeat (100) @(posedge clk);
    message_end_watch("guard earliest: after the earliest clearing write after the last pop");
  endtask

  // Every interrupt but MESSAGE is enabled, and irq stays low until MESSAGE
  // is enabled with the bit cleared.
  task automatic guard_disabled();
    int words;
    message_stock(2);
    write_reg(IRQ_ENABLE, 32'hFF & ~(32'd1 << MESSAGE));
    message_watch_irq(1'b0, clk_edges);
    message_next_record("disabled", words);
    expect_message("guard disabled: with a record waiting", 1'b1);
    u_spi.read_regs(FIFO_DATA, words);
    write_reg(IRQ_STATUS, 32'd1 << MESSAGE);
    expect_message("guard disabled: after the clearing write with the FIFO empty", 1'b0);
    write_reg(IRQ_ENABLE, 32'hFF);
    repeat (100) @(posedge clk);
    message_end_watch("guard disabled: with MESSAGE disabled, then enabled after the clear");
    write_reg(IRQ_ENABLE, 0);
  endtask

  // A BIST over a waiting record empties the FIFO and leaves MESSAGE set. Its
  // march leaves no burst in the rings.
  task automatic guard_bist();
    int          words;
    int          waited;
    logic [31:0] value;
    message_stock(2);
    write_reg(IRQ_ENABLE, 32'd1 << MESSAGE);
    message_next_record("bist", words);
    write_reg(BIST_CONTROL, 32'd1);
    bursts_left = 0;
    value = 32'd0;
    waited = 0;
    while (!value[16] && waited < 400000) begin
      repeat (2000) @(posedge clk);
      waited += 2000;
      read_reg(BIST_STATUS, value);
    end
    if (!value[16])
      fail("guard bist: BIST not done");
    read_reg(FIFO_LEVEL, value);
    expect_value("guard bist: FIFO_LEVEL after the BIST", value, 0);
    expect_message("guard bist: after the BIST, before a clear", 1'b1);
    if (irq !== 1'b1)
      fail("guard bist: irq low after the BIST, before a clear");
    write_reg(IRQ_STATUS, 32'd1 << MESSAGE);
    message_watch_irq(1'b0, clk_edges);
    expect_message("guard bist: after the clearing write with the FIFO emptied by the BIST", 1'b0);
    repeat (100) @(posedge clk);
    message_end_watch("guard bist: after the clearing write with the FIFO emptied by the BIST");
    write_reg(IRQ_STATUS, 32'hFF);
  endtask

  // Engine 1 is reset while it writes its record, with the FIFO otherwise
  // empty and MESSAGE cleared. The write that resets it follows a read, as
  // the calibration's clear does, so that it acts at the edge planned.
  task automatic guard_engine_reset();
    int          words;
    longint      release_edge;
    longint      start;
    longint      read_end;
    longint      cut;
    logic [31:0] value;
    message_store(32'd1 << MESSAGE);
    message_next_record("engine_reset", words);
    u_spi.read_regs(FIFO_DATA, words - 1);
    message_release_second("engine_reset", release_edge);
    start = clk_edges + 1;
    irq_fall_edge = -1;
    message_read_then_write(start, IRQ_STATUS, 32'd1 << MESSAGE, read_end);
    message_watch_irq(1'b0, start + clear_edges);
    expect_message("guard engine_reset: after the clearing write with the FIFO empty", 1'b0);

    cut = release_edge + (first_word_edges + commit_edges) / 2;
    message_read_then_write(cut - clear_edges, CONTROL, ENGINE0_RESET | ENGINE1_RESET, read_end);
    repeat (200) @(posedge clk);
    if (record_first_edge.size() != 2 || record_last_edge.size() != 1)
      fail($sformatf("guard engine_reset: the reset at edge %0d did not meet engine 1's record", cut - release_edge));
    $display("guard engine_reset: engine 1 reset at edge %0d after its release, its record written from edge %0d",
             cut - release_edge, first_word_edges);
    record_words_left = 0;
    read_reg(FIFO_LEVEL, value);
    expect_value("guard engine_reset: FIFO_LEVEL after the engine reset", value, 0);
    expect_message("guard engine_reset: after the engine reset removed the record", 1'b0);
    message_end_watch("guard engine_reset: from the clear through the engine reset");
  endtask

  // rst_n falls with a record waiting and both engines decoding, and the
  // first access after it reads IRQ_STATUS.
  task automatic guard_reset();
    int          words;
    int          count;
    logic [31:0] value;
    message_stock(4);
    write_reg(IRQ_ENABLE, 32'd1 << MESSAGE);
    message_next_record("reset", words);
    u_spi.read_regs(FIFO_DATA, words);
    write_reg(IRQ_STATUS, 32'd1 << MESSAGE);
    expect_message("guard reset: after the clearing write with the FIFO empty", 1'b0);
    count = record_last_edge.size() + 1;
    write_reg(CONTROL, 0);
    message_wait_records("guard reset", count);
    repeat (200) @(posedge clk);
    if (irq !== 1'b1)
      fail("guard reset: irq low with a record waiting");

    @(posedge clk);
    #(clk_period_ns * 0.25);
    rst_n = 1'b0;
    #(clk_period_ns * 0.25);
    if (irq !== 1'b0)
      fail("guard reset: irq still high after rst_n fell");
    #(clk_period_ns * 10.3);
    rst_n = 1'b1;
    bursts_left = 0;
    #(1.0);
    u_spi.lead_ns = 2.0;
    read_reg(IRQ_STATUS, value);
    u_spi.lead_ns = 25.0;
    expect_value("guard reset: IRQ_STATUS in the first frame after rst_n", value, 0);
    expect_reg("guard reset: FIFO_LEVEL after rst_n", FIFO_LEVEL, 0);
    write_reg(IRQ_ENABLE, 32'd1 << MESSAGE);
    message_watch_irq(1'b0, clk_edges);
    expect_message("guard reset: after rst_n with MESSAGE enabled", 1'b0);
    repeat (100) @(posedge clk);
    message_end_watch("guard reset: after rst_n with MESSAGE enabled");
  endtask

  // Runs a case if +case picks it or picks none, and reports its errors.
  int message_cases_run = 0;

  function automatic bit message_pick(input string name);
    return message_case == "" || message_case == name;
  endfunction

  task automatic message_report(input string name, input int errors_before);
    message_cases_run++;
    $display("message case %s: %s with %0d errors", name, errors == errors_before ? "passed" : "failed",
             errors - errors_before);
  endtask

  task automatic run_message_race();
    int errors_before;
    void'($value$plusargs("case=%s", message_case));
    message_calibrate();
    if (!message_calibrated)
      return;
    errors_before = errors;
    if (message_pick("after_read")) begin
      message_race("after_read", read_end_edges);
      message_report("after_read", errors_before);
      errors_before = errors;
    end
    if (message_pick("middle")) begin
      message_race("middle", (read_end_edges + clear_edges - 2) / 2);
      message_report("middle", errors_before);
      errors_before = errors;
    end
    for (int late = 3; late >= 1; late--) begin
      if (message_pick($sformatf("late%0d", late))) begin
        message_race($sformatf("late%0d", late), clear_edges - 1 - late);
        message_report($sformatf("late%0d", late), errors_before);
        errors_before = errors;
      end
    end
    if (message_cases_run == 0)
      fail({"no race case named ", message_case});
    sram_pin_rules::access_log = 1'b0;
  endtask

  task automatic run_message_guard();
    int errors_before;
    void'($value$plusargs("case=%s", message_case));
    errors_before = errors;
    if (message_pick("empty")) begin
      guard_empty();
      message_report("empty", errors_before);
      errors_before = errors;
    end
    if (message_pick("earliest")) begin
      guard_earliest();
      message_report("earliest", errors_before);
      errors_before = errors;
    end
    if (message_pick("disabled")) begin
      guard_disabled();
      message_report("disabled", errors_before);
      errors_before = errors;
    end
    if (message_pick("bist")) begin
      guard_bist();
      message_report("bist", errors_before);
      errors_before = errors;
    end
    if (message_pick("engine_reset")) begin
      message_calibrate();
      errors_before = errors;
      if (message_calibrated)
        guard_engine_reset();
      message_report("engine_reset", errors_before);
      errors_before = errors;
    end
    if (message_pick("reset")) begin
      guard_reset();
      message_report("reset", errors_before);
      errors_before = errors;
    end
    if (message_cases_run == 0)
      fail({"no guard case named ", message_case});
    sram_pin_rules::access_log = 1'b0;
  endtask

  // RUN: BIST AGAINST A RECORD
  // A BIST starts at a planned clk edge in the life of a record. Each point
  // stores slot 0 of case full from a chip reset with both engines held,
  // releases engine 0, or both engines by one write, at a fixed clk phase,
  // and times the BIST write to act at its edge. A calibration pass without
  // a BIST finds the edges at which the records are written. After each BIST
  // the FIFO must be empty, the FIFO macro must have taken no word from the
  // cycle after the BIST's start, and the lanes then play slot 0 again, whose
  // records must all be whole and right. The last point of set two fills
  // the FIFO until both engines wait on it. +set=one or +set=two picks the points of
  // one engine or of both, and +offset=N the single point at offset N.

  int     cut_stop_at;                 // lane periods stored for slot 0
  longint cut_write_edges = -1;        // host step start to the edge at which its write acts
  longint cut_first_edges [1:2][0:1]; // by engines released: release step to each record's first word
  longint cut_last_edges [1:2][0:1];  // and to its last word
  longint cut_bist_edges = -1;         // the BIST write's edge to BIST_DONE's
  int     cut_points_run = 0;
  int     cut_points_failed = 0;
  string  cut_failed_names = "";

  task automatic cut_store();
    int last_training;
    message_log = 1'b0;
    cut_watch_from = -1;
    @(posedge clk);
    chip_reset();
    write_reg(CONTROL, ENGINE0_RESET | ENGINE1_RESET);
    set_lane_period(lane_period_ns);
    last_training = 0;
    for (int record = 0; record < u_check.expected_count; record++)
      if (u_check.training_period(record) < SLOT_PERIODS && u_check.training_period(record) > last_training)
        last_training = u_check.training_period(record);
    cut_stop_at = last_training + 2 * u_check.due_max_samples + 64;
    cut_stop_at += cut_stop_at % 2;
    play_both(0, cut_stop_at);

    sram_pin_rules::cycle_ns = clk_period_ns;
    sram_pin_rules::fifo_writes.delete();
    sram_pin_rules::ring_accesses.delete();
    sram_pin_rules::access_log = 1'b1;
    record_first_edge.delete();
    record_last_edge.delete();
    record_length.delete();
    record_words_left = 0;
    cut_late_words = 0;
    message_log = 1'b1;
  endtask

  // Releases engine 0 alone, or both engines, at the edge that it returns.
  task automatic cut_release(input int engines, output longint release_edge);
    message_align(clk_edges + 1);
    release_edge = clk_edges;
    write_reg(CONTROL, engines == 1 ? ENGINE1_RESET : 32'd0);
  endtask

  // A host write that sets an interrupt enable with its event waiting
  // raises irq at the edge at which the write acts.
  task automatic cut_calibrate_write();
    longint start;
    pulse_pps();
    start = clk_edges + 1;
    irq_rise_edge = -1;
    message_align(start);
    write_reg(IRQ_ENABLE, 32'd1 << PPS);
    if (irq_rise_edge < 0)
      fail("bist_cut calibration: irq did not rise at the enabling write");
    cut_write_edges = irq_rise_edge - start;
    write_reg(IRQ_ENABLE, 0);
    write_reg(IRQ_STATUS, 32'hFF);
  endtask

  // Engine 0 alone, then both engines, decode without a BIST. The records
  // must be right, and the second engine's record must follow the first one's
  // within four edges, which shows that it waited for the grant.
  task automatic cut_calibrate();
    longint release_edge;
    logic [31:0] level;
    for (int engines = 1; engines <= 2; engines++) begin
      cut_store();
      if (cut_write_edges < 0)
        cut_calibrate_write();
      cut_release(engines, release_edge);
      message_wait_records("bist_cut calibration", engines);
      write_reg(CONTROL, ENGINE0_RESET | ENGINE1_RESET);
      if (record_last_edge.size() < engines)
        return;
      for (int record = 0; record < engines; record++) begin
        cut_first_edges[engines][record] = record_first_edge[record] - release_edge;
        cut_last_edges[engines][record] = record_last_edge[record] - release_edge;
      end
      note_play(0, 0, cut_stop_at, 1'b1);
      note_play(1, 0, cut_stop_at, 1'b1);
      read_reg(FIFO_LEVEL, level);
      if (level > 0 && level <= 64) begin
        u_spi.read_regs(FIFO_DATA, int'(level));
        for (int index = 0; index < int'(level); index++)
          u_check.push_word(u_spi.words[index]);
      end
      finish_records(u_check.expected_count);
      expect_value("bist_cut calibration: records", u_check.received_count, engines);
      $display("bist_cut calibration, %0d %s: records written from edge %0d to %0d%s of the release; writes act at edge %0d of a host step",
               engines, engines == 1 ? "engine" : "engines", cut_first_edges[engines][0], cut_last_edges[engines][engines - 1],
               engines == 1 ? "" : $sformatf(", the second from edge %0d", cut_first_edges[2][1]), cut_write_edges);
    end
    if (cut_first_edges[2][1] > cut_last_edges[2][0] + 4)
      fail($sformatf("bist_cut calibration: the second record starts at edge %0d, the first ends at %0d",
                     cut_first_edges[2][1], cut_last_edges[2][0]));
  endtask

  // Waits for BIST_DONE and checks the BIST's result and the empty FIFO.
  // Words that the FIFO still shows are read, so that the next slot starts
  // from an empty FIFO, and each is an error.
  task automatic cut_check_bist(input string name, input logic [31:0] status);
    logic [31:0] value;
    logic [31:0] level;
    int waited;
    waited = 0;
    while (!irq && waited < 400000) begin
      @(posedge clk);
      waited++;
    end
    if (!irq)
      fail({name, ": no BIST_DONE interrupt"});
    else if (cut_bist_edges < 0)
      cut_bist_edges = clk_edges - (cut_watch_from - 2);
    read_reg(BIST_STATUS, value);
    expect_value({name, ": BIST_STATUS"}, value, status);
    read_reg(FIFO_LEVEL, level);
    expect_value({name, ": FIFO_LEVEL after the BIST"}, level, 0);
    if (level > 0 && level <= 64) begin
      u_spi.read_regs(FIFO_DATA, int'(level));
      for (int index = 0; index < int'(level); index++)
        fail($sformatf("%s: FIFO word %0d read after the BIST: %08x", name, index, u_spi.words[index]));
    end
    read_reg(FIFO_DATA, value);
    expect_value({name, ": FIFO_DATA after the BIST"}, value, 0);
    write_reg(IRQ_STATUS, 32'hFF);
  endtask

  // Lanes are reset, which clears the hit queue of bursts that the BIST
  // wiped, and slot 0 is played again with both engines free. No FIFO word
  // may come before the slot's records.
  task automatic cut_next_slot(input string name);
    repeat (2000) @(posedge clk);
    if (cut_late_words != 0)
      fail($sformatf("%s: %0d FIFO words written after the BIST started, the first %0d edges after its write acted",
                     name, cut_late_words, cut_late_first_edge - (cut_watch_from - 2)));
    cut_watch_from = -1;
    write_reg(CONTROL, LANE0_RESET | LANE1_RESET);
    write_reg(CONTROL, 0);
    fork
      u_lane0.idle_periods(4);
      u_lane1.idle_periods(4);
    join
    u_ring_ref.restart(0);
    u_ring_ref.restart(1);
    u_check.clear();
    write_reg(IRQ_ENABLE, 32'd1 << MESSAGE);
    run_case(cut_stop_at);
    settle(40000);
    finish_records(0);
    if (u_check.received_count != u_check.required_count)
      fail($sformatf("%s: %0d records of the next slot, expected %0d", name, u_check.received_count,
                     u_check.required_count));
    write_reg(IRQ_ENABLE, 0);
  endtask

  task automatic cut_report(input string name, input int errors_before);
    cut_points_run++;
    if (errors != errors_before) begin
      cut_points_failed++;
      cut_failed_names = {cut_failed_names, " ", name};
    end
    $display("bist_cut point %s: %s with %0d errors", name, errors == errors_before ? "passed" : "failed",
             errors - errors_before);
  endtask

  // One point: the BIST write acts at edge offset of the release step.
  task automatic cut_point(input int engines, input longint offset, input string name);
    longint release_edge;
    longint start;
    int     errors_before;
    errors_before = errors;
    cut_store();
    write_reg(IRQ_ENABLE, 32'd1 << BIST_DONE);
    cut_release(engines, release_edge);
    start = release_edge + offset - cut_write_edges;
    message_align(start);
    write_reg(BIST_CONTROL, 32'd1);

    // The BIST starts in the cycle after the write acts and takes the FIFO
    // from the cycle after that, so a word written at the second edge after
    // the write is late.
    cut_watch_from = start + cut_write_edges + 2;

    // Engine 1, held in reset, reports its memory untested.
    cut_check_bist(name, engines == 1 ? 32'h0001_0400 : 32'h0001_0000);

    // A record begun before the BIST must have started at the calibrated
    // edge, which shows that the point ran as planned.
    if (record_first_edge.size() > 0 && record_first_edge[0] < cut_watch_from
        && record_first_edge[0] - release_edge != cut_first_edges[engines][0])
      fail($sformatf("%s: the first record began at edge %0d of the release, at %0d on the calibration pass",
                     name, record_first_edge[0] - release_edge, cut_first_edges[engines][0]));
    cut_next_slot(name);
    cut_report(name, errors_before);
  endtask

  // The engines decode until the FIFO is full and both wait on it.
  task automatic cut_full_fifo();
    localparam int MAX_SLOTS = 8;
    logic [31:0] value;
    int slots;
    int waited;
    int errors_before;
    longint start;
    errors_before = errors;
    message_log = 1'b0;
    @(posedge clk);
    chip_reset();
    set_lane_period(lane_period_ns);
    write_reg(IRQ_ENABLE, 32'd1 << FIFO_FULL);
    slots = 0;
    while (!irq && slots < MAX_SLOTS) begin
      play_both(slots * SLOT_PERIODS, SLOT_PERIODS);
      slots++;
    end
    value = 32'd0;
    waited = 0;
    while (value[5:4] != 2'b11 && waited < 20000) begin
      repeat (500) @(posedge clk);
      waited += 500;
      read_reg(STATUS, value);
    end
    if (!irq || value[5:4] != 2'b11)
      fail($sformatf("bist_cut full: FIFO_FULL %b and engines busy %b after %0d slots", irq, value[5:4], slots));
    read_reg(FIFO_LEVEL, value);
    $display("bist_cut full: FIFO_LEVEL %0d after %0d slots, both engines waiting", value, slots);
    write_reg(IRQ_STATUS, 32'hFF);
    write_reg(IRQ_ENABLE, 32'd1 << BIST_DONE);

    sram_pin_rules::fifo_writes.delete();
    record_words_left = 0;
    cut_late_words = 0;
    message_log = 1'b1;
    start = clk_edges + 1;
    message_align(start);
    write_reg(BIST_CONTROL, 32'd1);
    cut_watch_from = start + cut_write_edges + 2;
    cut_check_bist("two full", 32'h0001_0000);
    cut_next_slot("two full");
    cut_report("two full", errors_before);
  endtask

  // Adds the points from first to last, both included, relative to the
  // record's first word, in steps of step edges.
  longint cut_offsets [$];

  task automatic cut_span(input longint first, input longint last, input longint step);
    for (longint offset = first; offset <= last; offset += step)
      cut_offsets.push_back(offset);
  endtask

  function automatic string cut_name(input string set, input longint offset);
    return $sformatf("%s %s%0d", set, offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  task automatic run_bist_cut();
    string  set;
    longint only;
    longint first;
    longint length;
    int     engines;
    bit     pick_one;
    set = "one";
    void'($value$plusargs("set=%s", set));
    pick_one = $value$plusargs("offset=%d", only);
    load_case("full");
    cut_calibrate();
    if (errors != 0)
      return;

    // Offsets count from the first record's first word. One engine: its
    // decoding and frame pass in coarse steps, every edge around the end of
    // the frame pass and around the first word, and the record's words.
    // Both engines: every edge while the first record starts, while the
    // second engine waits behind it, and around the grant's change.
    if (set == "one") begin
      engines = 1;
      first = cut_first_edges[1][0];
      length = cut_last_edges[1][0] - first;
      cut_span(-1024, -512, 512);
      cut_span(-256, -64, 48);
      cut_span(-40, -24, 1);
      cut_span(-20, -8, 4);
      cut_span(-6, 1, 1);
      cut_span(3, length + 1, 5);
    end else if (set == "two") begin
      engines = 2;
      first = cut_first_edges[2][0];
      length = cut_first_edges[2][1] - first;
      cut_span(-6, 1, 1);
      cut_span(3, length - 4, 3);
      cut_span(length - 3, length + 1, 1);
      cut_span(length + 3, cut_last_edges[2][1] - first + 1, 4);
    end else begin
      fail({"no bist_cut set named ", set});
      return;
    end

    $display("bist_cut set %s: %0d points", set, cut_offsets.size() + (set == "two" && !pick_one));
    for (int point = 0; point < cut_offsets.size(); point++)
      if (!pick_one || cut_offsets[point] == only)
        cut_point(engines, first + cut_offsets[point], cut_name(set, cut_offsets[point]));
    if (set == "two" && !pick_one)
      cut_full_fifo();
    if (cut_points_run == 0)
      fail($sformatf("no bist_cut point of set %s at offset %0d", set, only));
    $display("bist_cut set %s: %0d points run, %0d failed:%s", set, cut_points_run, cut_points_failed,
             cut_failed_names);
    $display("bist_cut: the BIST took %0d cycles", cut_bist_edges);
  endtask

  // MAIN

  initial begin
    real watchdog_ns;
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      clk_period_ns = period_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("first_taken_period=%d", first_taken_period));
    u_check.verbose = $test$plusargs("verbose");
    lane_period_ns = 6.0 * clk_period_ns;
    air_period_ns = 750.0 * clk_period_ns;
    u_lane0.period_ns = lane_period_ns;
    u_lane1.period_ns = lane_period_ns;
    sram_pin_rules::ring_log = 1'b1;

    // The first reset falls just after the start, ahead of the first clock edge,
    // and every clock runs during it, because from a random start a flop is
    // cleared only at an edge of its clock or reset, and no assertion may see
    // the state before the reset.
    #(clk_period_ns * 0.1);
    rst_n = 1'b0;
    fork
      u_lane0.idle_periods(2);
      u_lane1.idle_periods(2);
      u_spi.reset_clocks();
    join

    watchdog_ns = (test_name == "bist_cut") ? 100.0e6 : 10.0e6;
    fork
      begin
        #(watchdog_ns);
        $display("BENCH ERROR: watchdog expired in run %s", test_name);
        $display("BENCH FAIL");
        $fatal(1, "watchdog expired in run %s", test_name);
      end
    join_none

    case (test_name)
      "full":    run_full();
      "idle":    run_idle();
      "partial": run_partial();
      "impair":  run_impair();
      "payloads": run_payloads();
      "payloads_noisy": run_payloads_noisy();
      "patterns": run_patterns();
      "window":  run_window();
      "spi":     run_spi();
      "bist":    run_bist();
      "resets":  run_resets();
      "limits":  run_limits();
      "review":  run_review();
      "boundary": run_boundary();
      "message_race": run_message_race();
      "message_guard": run_message_guard();
      "bist_cut": run_bist_cut();
      default:   fail({"unknown run ", test_name});
    endcase

    end_run();
  end

  task automatic end_run();
    u_ring_ref.finish();
    errors += u_ring_ref.error_count;
    if (u_spi.miso_errors != 0)
      fail($sformatf("spi_miso high %0d times outside read data", u_spi.miso_errors));
    if (sram_pin_rules::violations != 0)
      fail($sformatf("%0d SRAM clock edges without an access, the first in %s",
                     sram_pin_rules::violations, sram_pin_rules::first_violation));
    $display("SRAM clock edges judged: %0d with an access, %0d without", sram_pin_rules::edges,
             sram_pin_rules::violations);
    $display("run %s ended at %0.0f ns with %0d errors", test_name, $realtime, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("run %s failed", test_name);
    end
    $finish;
  endtask

endmodule
