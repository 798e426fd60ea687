// Burst engine: estimate, 16-state detector for GMSK BT 0.4, traceback and HDLC decoding.
module engine (
  input  logic        clk,
  input  logic        rst_n,

  // JOB
  input  logic        job_valid,
  input  logic [2:0]  job_stream,
  input  logic [8:0]  job_start,
  input  logic [31:0] job_timestamp,
  output logic        job_busy,
  output logic        job_crc_error,
  output logic        job_length_error,

  // RING READ PORT
  output logic        ring_req,
  output logic [8:0]  ring_addr,
  input  logic        ring_ack,
  input  logic [63:0] ring_data,
  input  logic        ring_valid,

  // MESSAGE RECORD
  output logic [31:0] msg_data,
  output logic        msg_valid,
  input  logic        msg_ready,
  output logic        msg_last,

  // SETTINGS
  input  logic [7:0]  cfg_estimate_words,
  input  logic [8:0]  cfg_trellis_words,

  // SURVIVOR MEMORY BIST
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail,

  // SCAN
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  typedef enum logic [2:0] {
    IDLE,
    ESTIMATE,
    SETUP,
    TRELLIS,
    SEARCH,
    TRACE,
    FRAME
  } state_t;

  state_t state;
  logic   state_start;                 // first cycle of a state

  // JOB REGISTERS
  logic [2:0]  stream;
  logic [8:0]  start_word;
  logic [31:0] timestamp;
  logic [7:0]  estimate_words;
  logic [8:0]  trellis_words;
  logic [7:0]  steps;
  logic        bist_hold;
  logic        accept;

  assign accept = (state == IDLE) & job_valid & ~bist_hold;
  assign steps = 8'(trellis_words - 9'd1);

  // The job registers change twice a burst, so they have a gate of their own.
  logic       job_clk;
  logic       flag_found;
  logic [5:0] flag_offset;

  clock_gate u_job_gate (
    .clk         (clk),
    .enable      (accept | flag_found),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    if (accept) begin
      stream <= job_stream;
      start_word <= job_start;
      estimate_words <= cfg_estimate_words;
      trellis_words <= (cfg_trellis_words > 9'd256) ? 9'd256 : cfg_trellis_words;
    end
  end

  // TIMESTAMP
  // A sync peak on the pattern shifted by whole bits moves the job's start
  // word and timestamp together, so the stamp follows the start flag's
  // position in bit steps of eight samples.
  always_ff @(posedge job_clk) begin
    if (accept) begin
      timestamp <= job_timestamp;
    end else if (flag_found) begin
      timestamp <= timestamp + 32'(signed'({flag_offset, 3'd0}));
    end
  end

  // CLOCK GATES
  // Each gate also opens while rst_n is low, so that the units behind it are
  // cleared at a clock edge. A simulator applies an asynchronous reset only at
  // its falling edge, and rst_n can be low from power-up.
  logic front_clk;
  logic estimate_clk;
  logic trellis_clk;
  logic back_clk;

  clock_gate u_front_gate (
    .clk         (clk),
    .enable      ((state == ESTIMATE) | (state == TRELLIS) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      ((state == ESTIMATE) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (estimate_clk)
  );

  clock_gate u_trellis_gate (
    .clk         (clk),
    .enable      ((state == SETUP) | (state == TRELLIS) | (state == SEARCH) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (trellis_clk)
  );

  clock_gate u_back_gate (
    .clk         (clk),
    .enable      ((state == TRACE) | (state == FRAME) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (back_clk)
  );

  // RING READS
  // The estimate pass takes a word every other cycle, so it asks for one
  // only when the last acknowledge is at least two cycles old.
  // ring_req leaves the engine straight from a register, so it is formed a
  // cycle ahead from the next values of the state, the count and the
  // cooldown. The acknowledge only selects between two precomputed compares.
  state_t     state_next;
  logic       state_start_next;
  logic [8:0] request_count;
  logic [8:0] request_total;
  logic       request_taken;
  logic       cooldown;
  logic       reading_next;
  logic       open_now;
  logic       open_after;
  logic       open_next;

  assign request_total = (state == ESTIMATE) ? {1'b0, estimate_words} : trellis_words;
  assign request_taken = ring_req & ring_ack;
  assign ring_addr = start_word + request_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_count <= 9'd0;
      cooldown <= 1'b0;
    end else begin
      cooldown <= request_taken;
      if (state_start) begin
        request_count <= 9'd0;
      end else if (request_taken) begin
        request_count <= request_count + 9'd1;
      end
    end
  end

  // A request can follow only where the state stays, so the count is held
  // against the present state's total. Words change only when a job is
  // taken, and state_start_next is set then.
  assign reading_next = ((state_next == ESTIMATE) | (state_next == TRELLIS)) & ~state_start_next;
  assign open_now = request_count != request_total;
  assign open_after = (request_count + 9'd1) != request_total;

  always_comb begin
    if (state_start) begin
      open_next = request_total != 9'd0;
    end else if (request_taken) begin
      open_next = open_after;
    end else begin
      open_next = open_now;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_req <= 1'b0;
    end else begin
      ring_req <= reading_next & open_next & ~((state_next == ESTIMATE) & request_taken);
    end
  end

  // SAMPLE ANGLES
  logic               odd_pending;
  logic signed [15:0] odd_i;
  logic signed [15:0] odd_q;
  logic               sum_valid;
  logic signed [15:0] sum_i;
  logic signed [15:0] sum_q;
  logic               first_valid;
  logic signed [15:0] first_i;
  logic signed [15:0] first_q;
  logic               sample_valid;

  assign sample_valid = ring_valid & ((state == ESTIMATE) | (state == TRELLIS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_pending <= 1'b0;
    end else begin
      odd_pending <= sample_valid & (state == ESTIMATE);
    end
  end

  logic odd_clk;

  clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  always_ff @(posedge odd_clk) begin
    odd_i <= ring_data[31:16];
    odd_q <= ring_data[15:0];
  end

  always_comb begin
    first_valid = sample_valid | odd_pending | sum_valid;
    if (sample_valid) begin
      first_i = ring_data[63:48];
      first_q = ring_data[47:32];
    end else if (odd_pending) begin
      first_i = odd_i;
      first_q = odd_q;
    end else begin
      first_i = sum_i;
      first_q = sum_q;
    end
  end

  logic        angle_valid;
  logic [11:0] angle;
  logic        angle_nonzero;
  logic [16:0] angle_magnitude;
  logic        odd_angle_valid;
  logic [11:0] odd_angle;

  // The front clock stops when the trellis pass has its steps, with the
  // last words possibly still in the CORDICs. Both are cleared as the next
  // estimate pass starts, so that no result of the last burst reaches it.
  logic front_clear;

  assign front_clear = (state == ESTIMATE) & state_start;

  engine_cordic #(
    .STEPS    (8),
    .FRACTION (1)
  ) u_cordic_first (
    .clk           (front_clk),
    .rst_n         (rst_n),
    .test_enable   (scan_en),
    .clear         (front_clear),
    .in_valid      (first_valid),
    .in_i          (first_i),
    .in_q          (first_q),
    .out_valid     (angle_valid),
    .out_angle     (angle),
    .out_nonzero   (angle_nonzero),
    .out_magnitude (angle_magnitude)
  );

  // The second CORDIC works in the trellis pass only; its valid flag marks
  // the pairs for the detector. The detector takes angles to 1/256 turn, so
  // this copy stops after seven steps and keeps no fraction bits.
  engine_cordic #(
    .STEPS    (7),
    .FRACTION (0)
  ) u_cordic_second (
    .clk           (front_clk),
    .rst_n         (rst_n),
    .test_enable   (scan_en),
    .clear         (front_clear),
    .in_valid      (sample_valid & (state == TRELLIS)),
    .in_i          (ring_data[31:16]),
    .in_q          (ring_data[15:0]),
    .out_valid     (odd_angle_valid),
    .out_angle     (odd_angle),
    .out_nonzero   (),
    .out_magnitude ()
  );

  // ESTIMATE
  logic               estimate_done;
  logic signed [15:0] frequency;
  logic [4:0]         fraction;
  logic [10:0]        phase;
  logic               estimate_mem_enable;
  logic               estimate_mem_write;
  logic [7:0]         estimate_mem_addr;
  logic [15:0]        estimate_mem_write_data;
  logic [15:0]        mem_data;

  engine_estimate u_estimate (
    .clk              (estimate_clk),
    .rst_n            (rst_n),
    .words            (estimate_words),
    .start            ((state == ESTIMATE) & state_start),
    .done             (estimate_done),
    .angle_valid      (angle_valid),
    .angle            (angle),
    .angle_nonzero    (angle_nonzero),
    .angle_magnitude  (angle_magnitude),
    .sum_valid        (sum_valid),
    .sum_i            (sum_i),
    .sum_q            (sum_q),
    .store_enable     (estimate_mem_enable),
    .store_write      (estimate_mem_write),
    .store_addr       (estimate_mem_addr),
    .store_write_data (estimate_mem_write_data),
    .store_data       (mem_data),
    .frequency        (frequency),
    .fraction         (fraction),
    .phase            (phase)
  );

  // DETECTOR
  logic              setup_done;
  logic              step_valid;
  logic signed [5:0] correlation [0:15];
  logic              decision_valid;
  logic [15:0]       decision;
  logic              search_done;
  logic [3:0]        best_state;
  logic [7:0]        decision_count;

  engine_branch u_branch (
    .clk         (trellis_clk),
    .rst_n       (rst_n),
    .frequency   (frequency),
    .fraction    (fraction),
    .phase       (phase),
    .steps       ({1'b0, steps}),
    .setup_start ((state == SETUP) & state_start),
    .setup_done  (setup_done),
    .pair_valid  (odd_angle_valid),
    .angle_even  (angle),
    .angle_odd   (odd_angle),
    .step_valid  (step_valid),
    .correlation (correlation)
  );

  engine_acs u_acs (
    .clk            (trellis_clk),
    .rst_n          (rst_n),
    .clear          ((state == SETUP) & state_start),
    .step_valid     (step_valid),
    .correlation    (correlation),
    .decision_valid (decision_valid),
    .decision       (decision),
    .search_start   ((state == SEARCH) & state_start),
    .search_done    (search_done),
    .best_state     (best_state)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_count <= 8'd0;
    end else if (state_start) begin
      decision_count <= 8'd0;
    end else if (decision_valid) begin
      decision_count <= decision_count + 8'd1;
    end
  end

  // TRACEBACK AND FRAME
  logic        trace_done;
  logic        trace_mem_enable;
  logic        trace_mem_write;
  logic [7:0]  trace_mem_addr;
  logic [15:0] trace_mem_write_data;
  logic        frame_mem_enable;
  logic        frame_mem_write;
  logic [7:0]  frame_mem_addr;
  logic [15:0] frame_mem_write_data;
  logic        crc_fail;
  logic        length_fail;
  logic        frame_finished;

  engine_traceback u_traceback (
    .clk            (back_clk),
    .rst_n          (rst_n),
    .start          ((state == TRACE) & state_start),
    .steps          (steps),
    .best_state     (best_state),
    .done           (trace_done),
    .mem_enable     (trace_mem_enable),
    .mem_write      (trace_mem_write),
    .mem_addr       (trace_mem_addr),
    .mem_write_data (trace_mem_write_data),
    .mem_data       (mem_data)
  );

  // The BIST overwrites the survivor memory, which holds the payload, so a
  // job held at its start, or taken in that cycle, is cut until it ends. The
  // record words of a cut job are taken here and never offered, and the frame
  // unit still runs to its end.
  logic record_cut;
  logic frame_msg_valid;
  logic frame_msg_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_cut <= 1'b0;
    end else begin
      record_cut <= (record_cut | bist_start) & (state_next != IDLE);
    end
  end

  assign msg_valid = frame_msg_valid & ~record_cut;
  assign msg_last = frame_msg_last & ~record_cut;

  engine_frame u_frame (
    .clk            (back_clk),
    .rst_n          (rst_n),
    .start          ((state == FRAME) & state_start),
    .steps          (steps),
    .stream         (stream),
    .timestamp      (timestamp),
    .flag_found     (flag_found),
    .flag_offset    (flag_offset),
    .mem_enable     (frame_mem_enable),
    .mem_write      (frame_mem_write),
    .mem_addr       (frame_mem_addr),
    .mem_write_data (frame_mem_write_data),
    .mem_data       (mem_data),
    .crc_error      (crc_fail),
    .length_error   (length_fail),
    .finished       (frame_finished),
    .msg_data       (msg_data),
    .msg_valid      (frame_msg_valid),
    .msg_ready      (msg_ready | record_cut),
    .msg_last       (frame_msg_last)
  );

  // SURVIVOR MEMORY
  logic        mem_enable;
  logic        mem_write;
  logic [7:0]  mem_addr;
  logic [15:0] mem_write_data;
  logic [15:0] mem_read_data;
  logic        mem_read_last;
  logic        bist_mode;
  logic        bist_enable;
  logic        bist_write;
  logic [7:0]  bist_addr;
  logic [15:0] bist_write_data;

  always_comb begin
    mem_enable = 1'b0;
    mem_write = 1'b0;
    mem_addr = estimate_mem_addr;
    mem_write_data = estimate_mem_write_data;
    case (state)
      ESTIMATE: begin
        mem_enable = estimate_mem_enable;
        mem_write = estimate_mem_write;
      end
      TRELLIS: begin
        mem_enable = decision_valid;
        mem_write = 1'b1;
        mem_addr = decision_count;
        mem_write_data = decision;
      end
      TRACE: begin
        mem_enable = trace_mem_enable;
        mem_write = trace_mem_write;
        mem_addr = trace_mem_addr;
        mem_write_data = trace_mem_write_data;
      end
      FRAME: begin
        mem_enable = frame_mem_enable;
        mem_write = frame_mem_write;
        mem_addr = frame_mem_addr;
        mem_write_data = frame_mem_write_data;
      end
      default: begin
      end
    endcase
  end

  sram_1p #(
    .WORDS (256),
    .BITS  (16)
  ) u_survivor (
    .clk             (clk),
    .test_enable     (scan_en),
    .enable          (mem_enable & ~bist_hold),
    .write           (mem_write),
    .addr            (mem_addr),
    .write_data      (mem_write_data),
    .bist_mode       (bist_mode),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_write_data (bist_write_data),
    .read_data       (mem_read_data)
  );

  // The macro's clock-to-output takes most of a cycle, so its data is
  // registered before any logic.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_read_last <= 1'b0;
    end else begin
      mem_read_last <= mem_enable & ~mem_write & ~bist_hold;
    end
  end

  logic mem_data_clk;

  clock_gate u_mem_data_gate (
    .clk         (clk),
    .enable      (mem_read_last),
    .test_enable (scan_en),
    .gated_clk   (mem_data_clk)
  );

  always_ff @(posedge mem_data_clk) begin
    mem_data <= mem_read_data;
  end

  // The BIST runs only between its start and the return of busy, and holds
  // its results meanwhile. Its gate also opens in reset, as the chip level's
  // root gates do.
  logic bist_clk;
  logic bist_busy;
  logic bist_hold_next;

  clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (bist_start | bist_busy | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  march_bist #(
    .ADDR_BITS (8),
    .DATA_BITS (16)
  ) u_bist (
    .clk             (bist_clk),
    .rst_n           (rst_n),
    .start           (bist_start),
    .busy            (bist_busy),
    .done            (bist_done),
    .fail            (bist_fail),
    .bist_mode       (bist_mode),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_write_data (bist_write_data),
    .read_data       (mem_read_data),
    .hold            (bist_hold),
    .hold_next       (bist_hold_next)
  );

  // SEQUENCE
  always_comb begin
    state_next = state;
    state_start_next = 1'b0;
    case (state)
      IDLE: begin
        if (accept) begin
          state_next = ESTIMATE;
          state_start_next = 1'b1;
        end
      end
      ESTIMATE: begin
        if (estimate_done & ~state_start) begin
          state_next = SETUP;
          state_start_next = 1'b1;
        end
      end
      SETUP: begin
        if (setup_done & ~state_start) begin
          state_next = TRELLIS;
          state_start_next = 1'b1;
        end
      end
      TRELLIS: begin
        if (decision_valid & (decision_count == steps - 8'd1)) begin
          state_next = SEARCH;
          state_start_next = 1'b1;
        end
      end
      SEARCH: begin
        if (search_done & ~state_start) begin
          state_next = TRACE;
          state_start_next = 1'b1;
        end
      end
      TRACE: begin
        if (trace_done & ~state_start) begin
          state_next = FRAME;
          state_start_next = 1'b1;
        end
      end
      FRAME: begin
        if (frame_finished) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      state_start <= 1'b0;
      job_crc_error <= 1'b0;
      job_length_error <= 1'b0;
    end else begin
      state <= state_next;
      state_start <= state_start_next;
      job_crc_error <= (state == FRAME) & frame_finished & crc_fail;
      job_length_error <= (state == FRAME) & frame_finished & length_fail;
    end
  end

  // BUSY
  // job_busy leaves the engine straight from a register, loaded with the
  // next state and the BIST's next hold.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_busy <= 1'b0;
    end else begin
      job_busy <= (state_next != IDLE) | bist_hold_next;
    end
  end

  // BOUNDARY CHECKS
  // Each registered port must carry, in every cycle, the expression that
  // drove it combinationally in release 1.1.
  assert property (@(posedge clk) disable iff (!rst_n)
    job_busy == ((state != IDLE) | bist_hold));

  assert property (@(posedge clk) disable iff (!rst_n)
    ring_req == (((state == ESTIMATE) | (state == TRELLIS)) & ~state_start
                 & (request_count != ((state == ESTIMATE) ? {1'b0, estimate_words} : trellis_words))
                 & ~((state == ESTIMATE) & cooldown)));

  // Scan chains are stitched in the layout.
  assign scan_out = 2'b00;

endmodule
