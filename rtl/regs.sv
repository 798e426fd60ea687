// Register file, event counters and interrupt of the chip.
module regs #(
  parameter int N = aisrx_pkg::N_ENGINES
) (
  input  logic                clk,               // gated by clock_request
  input  logic                burst_clk,         // gated by burst_request
  input  logic                rst_n,
  input  logic                test_enable,       // clock gate test enable
  output logic                clock_request,
  output logic                burst_request,

  // HOST REQUESTS
  input  logic                request_valid,
  input  logic                request_write,
  input  logic                request_pop,
  input  logic [6:0]          request_addr,
  input  logic [7:0]          request_data,
  output logic [31:0]         response_data,

  // MESSAGE FIFO
  input  logic [8:0]          fifo_level,
  input  logic                fifo_head_valid,
  input  logic [31:0]         fifo_head_data,
  output logic                fifo_pop,
  input  logic [N-1:0]        record_commit,
  input  logic                fifo_full_event,

  // FRONT END
  input  logic [7:0]          ev_hit,
  input  logic                ev_queue_drop,
  input  logic                ev_ring_overrun,
  input  logic [1:0]          ev_lane_overflow,
  input  logic [1:0]          ev_frame_error,
  input  logic [3:0][31:0]    pps_count,
  input  logic                pps_rise,

  // ENGINES
  input  logic [N-1:0]        job_valid,
  input  logic [N-1:0]        job_busy,
  input  logic [N-1:0]        job_crc_error,
  input  logic [N-1:0]        job_length_error,

  // BIST
  input  logic                bist_running,
  input  logic                bist_done,
  input  logic [8+N:0]        bist_fail,
  input  logic                bist_done_event,
  output logic                bist_start,

  // CONTROL OUTPUTS
  output logic [1:0]          lane_hold,
  output logic [N-1:0]        engine_hold,
  output logic [5:0]          sync_threshold,
  output logic                irq
);

  import aisrx_pkg::*;

  localparam int ENGINE_STEP_BITS = $clog2(N + 1);

  // HOST WRITES
  logic host_write;
  logic host_read;

  assign host_write = request_valid & request_write;
  assign host_read = request_valid & ~request_write;

  logic [IRQ_BITS-1:0] irq_status;
  logic [IRQ_BITS-1:0] irq_enable;
  logic [IRQ_BITS-1:0] irq_events;
  logic [IRQ_BITS-1:0] irq_clear;
  logic [IRQ_BITS-1:0] irq_status_next;
  logic [IRQ_BITS-1:0] irq_enable_next;

  assign irq_events[IRQ_MESSAGE] = |record_commit;
  assign irq_events[IRQ_LANE0_OVERFLOW] = ev_lane_overflow[0];
  assign irq_events[IRQ_LANE1_OVERFLOW] = ev_lane_overflow[1];
  assign irq_events[IRQ_QUEUE_OVERFLOW] = ev_queue_drop;
  assign irq_events[IRQ_RING_OVERRUN] = ev_ring_overrun;
  assign irq_events[IRQ_FIFO_FULL] = fifo_full_event;
  assign irq_events[IRQ_BIST_DONE] = bist_done_event;
  assign irq_events[IRQ_PPS] = pps_rise;

  // A new event wins over a clearing write in the same cycle. MESSAGE is held
  // while a complete record waits, so that a clearing write that meets a late
  // commit cannot drop irq with a record in the FIFO (from release 1.3).
  logic [IRQ_BITS-1:0] irq_held;

  assign irq_held = IRQ_BITS'(fifo_level != 9'd0) << IRQ_MESSAGE;
  assign irq_clear = (host_write && request_addr == REG_IRQ_STATUS) ? request_data[IRQ_BITS-1:0] : '0;
  assign irq_status_next = (irq_status & ~irq_clear) | irq_events | irq_held;
  assign irq_enable_next = (host_write && request_addr == REG_IRQ_ENABLE) ? request_data[IRQ_BITS-1:0] : irq_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
      lane_hold <= 2'b00;
      engine_hold <= '0;
      sync_threshold <= 6'd28;
      bist_start <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq <= |(irq_status_next & irq_enable_next);
      bist_start <= host_write && request_addr == REG_BIST_CONTROL && request_data[0];
      if (host_write && request_addr == REG_CONTROL) begin
        lane_hold <= request_data[1:0];
        engine_hold <= request_data[4 +: N];
      end
      if (host_write && request_addr == REG_SYNC_THRESHOLD) begin
        sync_threshold <= request_data[5:0];
      end
    end
  end

  // EVENT COUNTERS
  logic [3:0]                  hit_step;
  logic [ENGINE_STEP_BITS-1:0] crc_step;
  logic [ENGINE_STEP_BITS-1:0] length_step;

  always_comb begin
    hit_step = '0;
    for (int stream = 0; stream < 8; stream++) begin
      hit_step = hit_step + 4'(ev_hit[stream]);
    end
    crc_step = '0;
    length_step = '0;
    for (int engine = 0; engine < N; engine++) begin
      crc_step = crc_step + ENGINE_STEP_BITS'(job_crc_error[engine]);
      length_step = length_step + ENGINE_STEP_BITS'(job_length_error[engine]);
    end
  end

  logic [31:0] msg_count;
  logic [31:0] crc_errors;
  logic [31:0] length_errors;
  logic [31:0] hit_count;
  logic [31:0] queue_drops;
  logic [31:0] ring_overruns;
  logic [31:0] lane0_overflows;
  logic [31:0] lane1_overflows;
  logic [15:0] lane0_frame_errors;
  logic [15:0] lane1_frame_errors;

  regs_counter #(.WIDTH(32), .STEP_BITS(1)) u_msg_count (
    .clk (clk), .rst_n (rst_n), .step (irq_events[IRQ_MESSAGE]), .count (msg_count)
  );

  regs_counter #(.WIDTH(32), .STEP_BITS(ENGINE_STEP_BITS)) u_crc_errors (
    .clk (clk), .rst_n (rst_n), .step (crc_step), .count (crc_errors)
  );

  regs_counter #(.WIDTH(32), .STEP_BITS(ENGINE_STEP_BITS)) u_length_errors (
    .clk (clk), .rst_n (rst_n), .step (length_step), .count (length_errors)
  );

  regs_counter #(.WIDTH(32), .STEP_BITS(4)) u_hit_count (
    .clk (clk), .rst_n (rst_n), .step (hit_step), .count (hit_count)
  );

  regs_counter #(.WIDTH(32), .STEP_BITS(1)) u_queue_drops (
    .clk (clk), .rst_n (rst_n), .step (ev_queue_drop), .count (queue_drops)
  );

  regs_counter #(.WIDTH(32), .STEP_BITS(1)) u_ring_overruns (
    .clk (clk), .rst_n (rst_n), .step (ev_ring_overrun), .count (ring_overruns)
  );

  regs_counter #(.WIDTH(32), .STEP_BITS(1)) u_lane0_overflows (
    .clk (clk), .rst_n (rst_n), .step (ev_lane_overflow[0]), .count (lane0_overflows)
  );

  regs_counter #(.WIDTH(32), .STEP_BITS(1)) u_lane1_overflows (
    .clk (clk), .rst_n (rst_n), .step (ev_lane_overflow[1]), .count (lane1_overflows)
  );

  regs_counter #(.WIDTH(16), .STEP_BITS(1)) u_lane0_frame_errors (
    .clk (clk), .rst_n (rst_n), .step (ev_frame_error[0]), .count (lane0_frame_errors)
  );

  regs_counter #(.WIDTH(16), .STEP_BITS(1)) u_lane1_frame_errors (
    .clk (clk), .rst_n (rst_n), .step (ev_frame_error[1]), .count (lane1_frame_errors)
  );

  // BURST CYCLES
  // Each engine counts from the cycle its job is taken to the cycle its last
  // record word is taken, saturating at 16 bits.
  logic [N-1:0]       counting;
  logic [N-1:0][15:0] burst_cycles;
  logic [15:0]        burst_cycles_max;
  logic [N-1:0]       job_taken;
  logic [N-1:0]       new_max;

  assign job_taken = job_valid & ~job_busy;

  always_comb begin
    for (int engine = 0; engine < N; engine++) begin
      new_max[engine] = counting[engine] & record_commit[engine] & (burst_cycles[engine] > burst_cycles_max);
    end
  end

  // Each engine's counter is clocked only while that engine counts, and the
  // maximum only as it is replaced, so that one engine's burst does not clock
  // the other's counter. The upper twelve bits of a counter are clocked only
  // when its low four bits carry or the counter is loaded.
  logic [N-1:0] count_clk;
  logic [N-1:0] upper_clk;
  logic         max_clk;

  for (genvar engine = 0; engine < N; engine++) begin : g_burst
    clock_gate u_gate (
      .clk         (burst_clk),
      .enable      (job_taken[engine] | counting[engine] | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (count_clk[engine])
    );

    always_ff @(posedge count_clk[engine] or negedge rst_n) begin
      if (!rst_n) begin
        counting[engine] <= 1'b0;
        burst_cycles[engine][3:0] <= 4'd0;
      end else if (job_taken[engine]) begin
        counting[engine] <= 1'b1;
        burst_cycles[engine][3:0] <= 4'd1;
      end else if (record_commit[engine] || !job_busy[engine]) begin
        counting[engine] <= 1'b0;
      end else if (counting[engine] && burst_cycles[engine] != 16'hffff) begin
        burst_cycles[engine][3:0] <= burst_cycles[engine][3:0] + 4'd1;
      end
    end

    clock_gate u_upper_gate (
      .clk         (burst_clk),
      .enable      (job_taken[engine] | (counting[engine] & (&burst_cycles[engine][3:0])) | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (upper_clk[engine])
    );

    always_ff @(posedge upper_clk[engine] or negedge rst_n) begin
      if (!rst_n) begin
        burst_cycles[engine][15:4] <= 12'd0;
      end else if (job_taken[engine]) begin
        burst_cycles[engine][15:4] <= 12'd0;
      end else if (counting[engine] && !record_commit[engine] && job_busy[engine] && burst_cycles[engine] != 16'hffff) begin
        burst_cycles[engine][15:4] <= burst_cycles[engine][15:4] + 12'd1;
      end
    end
  end

  clock_gate u_max_gate (
    .clk         (burst_clk),
    .enable      ((|new_max) | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (max_clk)
  );

  always_ff @(posedge max_clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_cycles_max <= 16'd0;
    end else begin
      for (int engine = 0; engine < N; engine++) begin
        if (new_max[engine]) begin
          burst_cycles_max <= burst_cycles[engine];
        end
      end
    end
  end

  // READ RESPONSE
  typedef enum logic [1:0] {
    IDLE,
    POP,
    FIFO_WAIT
  } read_state_t;

  read_state_t read_state;
  logic        shown_valid;                // the last FIFO_DATA answer was a real word
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (request_addr)
      REG_ID:               read_value = CHIP_ID;
      REG_CONTROL:          read_value = {25'd0, 3'(engine_hold), 2'b00, lane_hold};
      REG_IRQ_STATUS:       read_value = {24'd0, irq_status};
      REG_IRQ_ENABLE:       read_value = {24'd0, irq_enable};
      REG_SYNC_THRESHOLD:   read_value = {26'd0, sync_threshold};
      REG_FIFO_LEVEL:       read_value = {23'd0, fifo_level};
      REG_STATUS:           read_value = {22'd0, lane_hold, 1'b0, 3'(job_busy), 3'b000, bist_running};
      REG_PPS_COUNT0:       read_value = pps_count[0];
      REG_PPS_COUNT0 + 7'd1: read_value = pps_count[1];
      REG_PPS_COUNT0 + 7'd2: read_value = pps_count[2];
      REG_PPS_COUNT0 + 7'd3: read_value = pps_count[3];
      REG_MSG_COUNT:        read_value = msg_count;
      REG_CRC_ERRORS:       read_value = crc_errors;
      REG_LENGTH_ERRORS:    read_value = length_errors;
      REG_HIT_COUNT:        read_value = hit_count;
      REG_QUEUE_DROPS:      read_value = queue_drops;
      REG_RING_OVERRUNS:    read_value = ring_overruns;
      REG_LANE0_OVERFLOWS:  read_value = lane0_overflows;
      REG_LANE1_OVERFLOWS:  read_value = lane1_overflows;
      REG_FRAME_ERRORS:     read_value = {lane1_frame_errors, lane0_frame_errors};
      REG_BURST_CYCLES_MAX: read_value = {16'd0, burst_cycles_max};
      REG_BIST_STATUS:      read_value = {14'd0, bist_running, bist_done, 16'(bist_fail)};
      default:              read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state <= IDLE;
      shown_valid <= 1'b0;
      response_data <= 32'd0;
    end else begin
      unique case (read_state)
        IDLE: begin
          if (host_read && request_addr == REG_FIFO_DATA) begin
            read_state <= (request_pop && shown_valid) ? POP : FIFO_WAIT;
          end else if (host_read) begin
            response_data <= read_value;
          end
        end

        POP: begin
          read_state <= FIFO_WAIT;
        end

        default: begin
          if (fifo_level == 9'd0) begin
            read_state <= IDLE;
            shown_valid <= 1'b0;
            response_data <= 32'd0;
          end else if (fifo_head_valid) begin
            read_state <= IDLE;
            shown_valid <= 1'b1;
            response_data <= fifo_head_data;
          end
        end
      endcase
    end
  end

  assign fifo_pop = (read_state == POP);

  // ROOT CLOCK GATE REQUESTS
  assign clock_request = request_valid | (read_state != IDLE) | bist_start | (|irq_events) | (|ev_hit)
                       | (|ev_frame_error) | (|job_crc_error) | (|job_length_error);
  assign burst_request = (|job_valid) | (|job_busy) | (|counting);

endmodule
