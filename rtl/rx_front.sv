// Receive path from the sample lanes to the engines' job and ring ports.
module rx_front
  import aisrx_pkg::*;
(
  input  logic                          clk,
  input  logic                          receive_clk,     // root gated clocks
  input  logic                          dispatch_clk,
  input  logic                          rst_n,
  input  logic                          test_enable,
  output logic                          receive_request,
  output logic                          dispatch_request,

  // SAMPLE LANES
  input  logic [1:0]                    lane_clk,
  input  logic [1:0]                    lane_clk_rst_n,
  input  logic [1:0]                    lane_core_rst_n,
  input  logic [1:0]                    lane_hold,        // CONTROL lane bits, registered into lane_core_rst_n
  input  logic [1:0]                    lane_frame,
  input  logic [1:0][11:0]              lane_d,

  // SETTINGS
  input  logic                          pps_rise,
  input  logic [5:0]                    sync_threshold,
  input  logic [7:0]                    cfg_estimate_words,
  input  logic [8:0]                    cfg_trellis_words,
  input  logic [N_ENGINES-1:0]          engine_available,

  // JOBS
  output logic [N_ENGINES-1:0]          job_valid,
  output logic [N_ENGINES-1:0][2:0]     job_stream,
  output logic [N_ENGINES-1:0][8:0]     job_start,
  output logic [N_ENGINES-1:0][31:0]    job_timestamp,
  input  logic [N_ENGINES-1:0]          job_busy,

  // RING READS
  input  logic [N_ENGINES-1:0]          ring_req,
  input  logic [N_ENGINES-1:0][8:0]     ring_addr,
  output logic [N_ENGINES-1:0]          ring_ack,
  output logic [N_ENGINES-1:0][63:0]    ring_data,
  output logic [N_ENGINES-1:0]          ring_valid,

  // STATUS
  output logic [7:0]                    ev_hit,
  output logic                          ev_queue_drop,
  output logic                          ev_ring_overrun,
  output logic [1:0]                    ev_lane_overflow,
  output logic [1:0]                    ev_frame_error,
  output logic [3:0][31:0]              pps_count,

  // RING BIST
  input  logic                          bist_hold,
  input  logic                          bist_hold_next,
  input  logic                          bist_mode,
  input  logic [7:0]                    bist_enable,
  input  logic                          bist_write,
  input  logic [8:0]                    bist_addr,
  input  logic [63:0]                   bist_write_data,
  output logic [7:0][63:0]              ring_read_data
);

  // LANES
  logic [3:0]       sample_valid;
  logic [3:0]       sample_ready;
  logic [1:0][11:0] lane_i;
  logic [1:0][11:0] lane_q;
  logic [1:0]       lane_request;

  for (genvar l = 0; l < 2; l++) begin : g_lane
    lane_rx u_lane (
      .lane_clk       (lane_clk[l]),
      .lane_rst_n     (lane_clk_rst_n[l]),
      .clk            (clk),
      .receive_clk    (receive_clk),
      .rst_n          (lane_core_rst_n[l]),
      .test_enable    (test_enable),
      .clock_request  (lane_request[l]),
      .lane_frame     (lane_frame[l]),
      .lane_d         (lane_d[l]),
      .sample_valid   (sample_valid[2 * l +: 2]),
      .sample_ready   (sample_ready[2 * l +: 2]),
      .sample_i       (lane_i[l]),
      .sample_q       (lane_q[l]),
      .ev_overflow    (ev_lane_overflow[l]),
      .ev_frame_error (ev_frame_error[l])
    );
  end

  // CHANNELIZERS
  logic [3:0]            bb_valid;
  logic [3:0]            bb_valid_next;
  logic [3:0][1:0][15:0] bb_i;
  logic [3:0][1:0][15:0] bb_q;
  logic [3:0]            chan_request;

  for (genvar a = 0; a < 4; a++) begin : g_chan
    chan u_chan (
      .clk           (receive_clk),
      .rst_n         (lane_core_rst_n[a / 2]),
      .test_enable   (test_enable),
      .sample_valid  (sample_valid[a]),
      .sample_ready  (sample_ready[a]),
      .sample_i      (lane_i[a / 2]),
      .sample_q      (lane_q[a / 2]),
      .bb_valid      (bb_valid[a]),
      .bb_valid_next (bb_valid_next[a]),
      .bb_i          (bb_i[a]),
      .bb_q          (bb_q[a]),
      .clock_request (chan_request[a])
    );
  end

  // SYNC DETECTORS AND RINGS
  logic [7:0][5:0]  hit_age;
  logic [7:0][8:0]  write_pointer;
  logic [7:0]       write_half;
  logic [7:0]       stream_req;
  logic [7:0][8:0]  stream_addr;
  logic [7:0]       stream_ack;
  logic [7:0]       stream_ready;
  logic [7:0]       stream_ready_next;
  logic [7:0][63:0] stream_data;
  logic [7:0]       stream_valid;
  logic [7:0]       sync_request;
  logic [7:0]       write_request;
  logic [7:0]       read_request;

  for (genvar s = 0; s < 8; s++) begin : g_stream
    sync_det u_sync (
      .clk           (receive_clk),
      .rst_n         (lane_core_rst_n[s / 4]),
      .test_enable   (test_enable),
      .bb_valid      (bb_valid[s / 2]),
      .bb_i          (bb_i[s / 2][s % 2]),
      .bb_q          (bb_q[s / 2][s % 2]),
      .threshold     (sync_threshold),
      .hit           (ev_hit[s]),
      .hit_age       (hit_age[s]),
      .clock_request (sync_request[s])
    );

    ring_ctl u_ring (
      .write_clk       (receive_clk),
      .read_clk        (dispatch_clk),
      .rst_n           (rst_n),
      .lane_rst_n      (lane_core_rst_n[s / 4]),
      .test_enable     (test_enable),
      .write_request   (write_request[s]),
      .read_request    (read_request[s]),
      .bb_valid        (bb_valid[s / 2]),
      .bb_valid_next   (bb_valid_next[s / 2]),
      .lane_hold       (lane_hold[s / 4]),
      .bb_i            (bb_i[s / 2][s % 2]),
      .bb_q            (bb_q[s / 2][s % 2]),
      .write_pointer   (write_pointer[s]),
      .write_half      (write_half[s]),
      .read_req        (stream_req[s]),
      .read_addr       (stream_addr[s]),
      .read_ack        (stream_ack[s]),
      .read_ready      (stream_ready[s]),
      .read_ready_next (stream_ready_next[s]),
      .read_data       (stream_data[s]),
      .read_valid      (stream_valid[s]),
      .bist_hold       (bist_hold),
      .bist_hold_next  (bist_hold_next),
      .bist_mode       (bist_mode),
      .bist_enable     (bist_enable[s]),
      .bist_write      (bist_write),
      .bist_addr       (bist_addr),
      .bist_write_data (bist_write_data),
      .ring_read_data  (ring_read_data[s])
    );
  end

  // BANK READ MULTIPLEXERS
  logic [N_ENGINES-1:0] engine_reading;
  logic                 mux_request;

  ring_read_mux #(
    .ENGINES (N_ENGINES)
  ) u_read_mux (
    .clk               (dispatch_clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .clock_request     (mux_request),
    .engine_reading    (engine_reading),
    .engine_stream     (job_stream),
    .ring_req          (ring_req),
    .ring_addr         (ring_addr),
    .ring_ack          (ring_ack),
    .ring_data         (ring_data),
    .ring_valid        (ring_valid),
    .stream_req        (stream_req),
    .stream_addr       (stream_addr),
    .stream_ready      (stream_ready),
    .stream_ready_next (stream_ready_next),
    .stream_data       (stream_data),
    .stream_valid      (stream_valid)
  );

  // SCHEDULER
  logic sched_receive_request;
  logic sched_dispatch_request;

  sched #(
    .ENGINES (N_ENGINES)
  ) u_sched (
    .clk               (clk),
    .receive_clk       (receive_clk),
    .dispatch_clk      (dispatch_clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .lane_rst_n        (lane_core_rst_n),
    .receive_request   (sched_receive_request),
    .dispatch_request  (sched_dispatch_request),
    .sample_taken      (sample_valid & sample_ready),
    .pps_rise          (pps_rise),
    .hit               (ev_hit),
    .hit_age           (hit_age),
    .write_pointer     (write_pointer),
    .write_half        (write_half),
    .cfg_trellis_words (cfg_trellis_words),
    .engine_available  (engine_available),
    .job_valid         (job_valid),
    .job_stream        (job_stream),
    .job_start         (job_start),
    .job_timestamp     (job_timestamp),
    .job_busy          (job_busy),
    .engine_reading    (engine_reading),
    .ev_queue_drop     (ev_queue_drop),
    .ev_ring_overrun   (ev_ring_overrun),
    .pps_count         (pps_count)
  );

  // BOUNDARY CHECKS
  // Sampled on the ungated clock, ahead of every gated register they compare,
  // and left out in scan shift, where every clock gate is open.
  // Each ring's ready flag must equal the release 1.1 condition of a read,
  // the acknowledge must follow the registered route and ready flags, a
  // request must never meet the route's one-cycle lag, and an engine's
  // request must be taken exactly when its ring reads.
  for (genvar s = 0; s < 8; s++) begin : g_ready_check
    assert property (@(posedge clk) disable iff (!rst_n || test_enable)
      stream_ready[s] == (~g_stream[s].u_ring.write_now & ~bist_hold));
  end

  for (genvar e = 0; e < N_ENGINES; e++) begin : g_ack_check
    assert property (@(posedge clk) disable iff (!rst_n || test_enable)
      ring_ack[e] == |(u_read_mux.route_last[e] & stream_ready));

    assert property (@(posedge clk) disable iff (!rst_n || test_enable)
      ring_req[e] |-> (u_read_mux.route_last[e] == u_read_mux.route[e]));

    assert property (@(posedge clk) disable iff (!rst_n || test_enable)
      (ring_req[e] & ring_ack[e]) == |(u_read_mux.route[e] & stream_ack));
  end

  // ROOT CLOCK GATE REQUESTS
  assign receive_request = (|lane_request) | (|chan_request) | (|sync_request) | (|write_request) | sched_receive_request;
  assign dispatch_request = (|read_request) | mux_request | sched_dispatch_request;

endmodule
