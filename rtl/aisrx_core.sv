// Chip core: receive path, burst engines, message FIFO, host interface and BIST.
module aisrx_core
  import aisrx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        lane0_clk,
  input  logic        lane0_frame,
  input  logic [11:0] lane0_d,
  input  logic        lane1_clk,
  input  logic        lane1_frame,
  input  logic [11:0] lane1_d,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,
  input  logic        pps
);

  localparam int N = N_ENGINES;

  // CLOCKS AND RESETS
  logic             core_rst_n;
  logic             pps_rise;
  logic [1:0]       lane_clk;
  logic [1:0]       lane_clk_rst_n;
  logic [1:0]       lane_core_rst_n;
  logic [N-1:0]     engine_clk;
  logic [N-1:0]     engine_rst_n;
  logic             mbist_clk;
  logic             fifo_clk;
  logic             regs_clk;
  logic             burst_clk;
  logic             receive_clk;
  logic             dispatch_clk;
  logic             spi_clk;
  logic             spi_hold_rst_n;
  logic             spi_shift_rst_n;

  logic [1:0]       lane_hold;
  logic [N-1:0]     engine_hold;
  logic             mbist_request;
  logic             fifo_request;
  logic             regs_request;
  logic             burst_request;
  logic             receive_request;
  logic             dispatch_request;

  // ENGINE PORTS
  logic [N-1:0]        job_valid;
  logic [N-1:0][2:0]   job_stream;
  logic [N-1:0][8:0]   job_start;
  logic [N-1:0][31:0]  job_timestamp;
  logic [N-1:0]        job_busy;
  logic [N-1:0]        job_crc_error;
  logic [N-1:0]        job_length_error;
  logic [N-1:0]        ring_req;
  logic [N-1:0][8:0]   ring_addr;
  logic [N-1:0]        ring_ack;
  logic [N-1:0][63:0]  ring_data;
  logic [N-1:0]        ring_valid;
  logic [N-1:0][31:0]  msg_data;
  logic [N-1:0]        msg_valid;
  logic [N-1:0]        msg_ready;
  logic [N-1:0]        msg_last;
  logic [N-1:0]        engine_bist_start;
  logic [N-1:0]        engine_bist_active;
  logic [N-1:0]        engine_bist_done;
  logic [N-1:0]        engine_bist_fail;

  clk_rst #(.N(N)) u_clk_rst (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .lane_clk_pad       ({lane1_clk, lane0_clk}),
    .spi_sclk           (spi_sclk),
    .spi_cs_n           (spi_cs_n),
    .pps                (pps),
    .lane_hold          (lane_hold),
    .engine_hold        (engine_hold),
    .engine_job_valid   (job_valid),
    .engine_job_busy    (job_busy),
    .engine_msg_valid   (msg_valid),
    .engine_error       (job_crc_error | job_length_error),
    .engine_bist_active (engine_bist_active),
    .mbist_request      (mbist_request),
    .fifo_request       (fifo_request),
    .regs_request       (regs_request),
    .burst_request      (burst_request),
    .receive_request    (receive_request),
    .dispatch_request   (dispatch_request),
    .core_rst_n         (core_rst_n),
    .pps_rise           (pps_rise),
    .lane_clk           (lane_clk),
    .lane_clk_rst_n     (lane_clk_rst_n),
    .lane_core_rst_n    (lane_core_rst_n),
    .engine_clk         (engine_clk),
    .engine_rst_n       (engine_rst_n),
    .mbist_clk          (mbist_clk),
    .fifo_clk           (fifo_clk),
    .regs_clk           (regs_clk),
    .burst_clk          (burst_clk),
    .receive_clk        (receive_clk),
    .dispatch_clk       (dispatch_clk),
    .spi_clk            (spi_clk),
    .spi_hold_rst_n     (spi_hold_rst_n),
    .spi_shift_rst_n    (spi_shift_rst_n)
  );

  // RECEIVE PATH
  logic [5:0]         sync_threshold;
  logic [7:0]         ev_hit;
  logic               ev_queue_drop;
  logic               ev_ring_overrun;
  logic [1:0]         ev_lane_overflow;
  logic [1:0]         ev_frame_error;
  logic [3:0][31:0]   pps_count;

  logic               bist_hold;
  logic               bist_hold_next;
  logic               ring_bist_mode;
  logic [7:0]         ring_bist_enable;
  logic               ring_bist_write;
  logic [8:0]         ring_bist_addr;
  logic [63:0]        ring_bist_write_data;
  logic [7:0][63:0]   ring_read_data;

  rx_front u_rx_front (
    .clk                (clk),
    .receive_clk        (receive_clk),
    .dispatch_clk       (dispatch_clk),
    .rst_n              (core_rst_n),
    .test_enable        (scan_en),
    .receive_request    (receive_request),
    .dispatch_request   (dispatch_request),
    .lane_clk           (lane_clk),
    .lane_clk_rst_n     (lane_clk_rst_n),
    .lane_core_rst_n    (lane_core_rst_n),
    .lane_hold          (lane_hold),
    .lane_frame         ({lane1_frame, lane0_frame}),
    .lane_d             ({lane1_d, lane0_d}),
    .pps_rise           (pps_rise),
    .sync_threshold     (sync_threshold),
    .cfg_estimate_words (8'(ESTIMATE_WORDS)),
    .cfg_trellis_words  (9'(TRELLIS_WORDS)),
    .engine_available   (~engine_hold),
    .job_valid          (job_valid),
    .job_stream         (job_stream),
    .job_start          (job_start),
    .job_timestamp      (job_timestamp),
    .job_busy           (job_busy),
    .ring_req           (ring_req),
    .ring_addr          (ring_addr),
    .ring_ack           (ring_ack),
    .ring_data          (ring_data),
    .ring_valid         (ring_valid),
    .ev_hit             (ev_hit),
    .ev_queue_drop      (ev_queue_drop),
    .ev_ring_overrun    (ev_ring_overrun),
    .ev_lane_overflow   (ev_lane_overflow),
    .ev_frame_error     (ev_frame_error),
    .pps_count          (pps_count),
    .bist_hold          (bist_hold),
    .bist_hold_next     (bist_hold_next),
    .bist_mode          (ring_bist_mode),
    .bist_enable        (ring_bist_enable),
    .bist_write         (ring_bist_write),
    .bist_addr          (ring_bist_addr),
    .bist_write_data    (ring_bist_write_data),
    .ring_read_data     (ring_read_data)
  );

  // BURST ENGINES
  // Each engine carries two segments of the scan chains. The chains are
  // stitched through the chip level in the layout; until then a chain without
  // an engine segment runs straight from its input to its output. A scan
  // output stays low outside test mode.
  logic [7:0] engine_scan_out;

  genvar engine;
  generate
    for (engine = 0; engine < N; engine++) begin : g_engine
      engine u_engine (
        .clk                (engine_clk[engine]),
        .rst_n              (engine_rst_n[engine]),
        .job_valid          (job_valid[engine]),
        .job_stream         (job_stream[engine]),
        .job_start          (job_start[engine]),
        .job_timestamp      (job_timestamp[engine]),
        .job_busy           (job_busy[engine]),
        .job_crc_error      (job_crc_error[engine]),
        .job_length_error   (job_length_error[engine]),
        .ring_req           (ring_req[engine]),
        .ring_addr          (ring_addr[engine]),
        .ring_ack           (ring_ack[engine]),
        .ring_data          (ring_data[engine]),
        .ring_valid         (ring_valid[engine]),
        .msg_data           (msg_data[engine]),
        .msg_valid          (msg_valid[engine]),
        .msg_ready          (msg_ready[engine]),
        .msg_last           (msg_last[engine]),
        .cfg_estimate_words (8'(ESTIMATE_WORDS)),
        .cfg_trellis_words  (9'(TRELLIS_WORDS)),
        .bist_start         (engine_bist_start[engine]),
        .bist_done          (engine_bist_done[engine]),
        .bist_fail          (engine_bist_fail[engine]),
        .scan_in            (scan_in[2 * engine +: 2]),
        .scan_out           (engine_scan_out[2 * engine +: 2]),
        .scan_en            (scan_en),
        .test_mode          (test_mode)
      );
    end
  endgenerate

  assign engine_scan_out[7:2 * N] = scan_in[7:2 * N];
  assign scan_out = engine_scan_out & {8{test_mode}};

  // MESSAGE FIFO
  logic [8:0]  fifo_level;
  logic        fifo_head_valid;
  logic [31:0] fifo_head_data;
  logic        fifo_pop;
  logic [N-1:0] record_commit;
  logic        fifo_full_event;
  logic        fifo_bist_mode;
  logic        fifo_bist_enable;
  logic        fifo_bist_write;
  logic [7:0]  fifo_bist_addr;
  logic [31:0] fifo_bist_write_data;
  logic [31:0] fifo_read_data;

  msg_fifo #(.N(N)) u_msg_fifo (
    .clk             (fifo_clk),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .msg_valid       (msg_valid),
    .msg_data        (msg_data),
    .msg_last        (msg_last),
    .msg_ready       (msg_ready),
    .engine_hold     (engine_hold),
    .level           (fifo_level),
    .head_valid      (fifo_head_valid),
    .head_data       (fifo_head_data),
    .pop             (fifo_pop),
    .record_commit   (record_commit),
    .full_event      (fifo_full_event),
    .clock_request   (fifo_request),
    .bist_hold       (bist_hold),
    .bist_mode       (fifo_bist_mode),
    .bist_enable     (fifo_bist_enable),
    .bist_write      (fifo_bist_write),
    .bist_addr       (fifo_bist_addr),
    .bist_write_data (fifo_bist_write_data),
    .read_data       (fifo_read_data)
  );

  // HOST INTERFACE
  logic        request_valid;
  logic        request_write;
  logic        request_pop;
  logic [6:0]  request_addr;
  logic [7:0]  request_data;
  logic [31:0] response_data;

  spi_slave u_spi_slave (
    .spi_clk         (spi_clk),
    .spi_hold_rst_n  (spi_hold_rst_n),
    .spi_shift_rst_n (spi_shift_rst_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_pop     (request_pop),
    .request_addr    (request_addr),
    .request_data    (request_data),
    .response_data   (response_data)
  );

  logic             bist_start;
  logic             bist_running;
  logic             bist_done;
  logic [8+N:0]     bist_fail;
  logic             bist_done_event;

  regs #(.N(N)) u_regs (
    .clk              (regs_clk),
    .burst_clk        (burst_clk),
    .rst_n            (core_rst_n),
    .test_enable      (scan_en),
    .clock_request    (regs_request),
    .burst_request    (burst_request),
    .request_valid    (request_valid),
    .request_write    (request_write),
    .request_pop      (request_pop),
    .request_addr     (request_addr),
    .request_data     (request_data),
    .response_data    (response_data),
    .fifo_level       (fifo_level),
    .fifo_head_valid  (fifo_head_valid),
    .fifo_head_data   (fifo_head_data),
    .fifo_pop         (fifo_pop),
    .record_commit    (record_commit),
    .fifo_full_event  (fifo_full_event),
    .ev_hit           (ev_hit),
    .ev_queue_drop    (ev_queue_drop),
    .ev_ring_overrun  (ev_ring_overrun),
    .ev_lane_overflow (ev_lane_overflow),
    .ev_frame_error   (ev_frame_error),
    .pps_count        (pps_count),
    .pps_rise         (pps_rise),
    .job_valid        (job_valid),
    .job_busy         (job_busy),
    .job_crc_error    (job_crc_error),
    .job_length_error (job_length_error),
    .bist_running     (bist_running),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_done_event  (bist_done_event),
    .bist_start       (bist_start),
    .lane_hold        (lane_hold),
    .engine_hold      (engine_hold),
    .sync_threshold   (sync_threshold),
    .irq              (irq)
  );

  // MEMORY BIST
  mbist #(.N(N)) u_mbist (
    .clk                  (mbist_clk),
    .rst_n                (core_rst_n),
    .start                (bist_start),
    .clock_request        (mbist_request),
    .running              (bist_running),
    .done                 (bist_done),
    .fail                 (bist_fail),
    .done_event           (bist_done_event),
    .hold                 (bist_hold),
    .hold_next            (bist_hold_next),
    .ring_bist_mode       (ring_bist_mode),
    .ring_bist_enable     (ring_bist_enable),
    .ring_bist_write      (ring_bist_write),
    .ring_bist_addr       (ring_bist_addr),
    .ring_bist_write_data (ring_bist_write_data),
    .ring_read_data       (ring_read_data),
    .fifo_bist_mode       (fifo_bist_mode),
    .fifo_bist_enable     (fifo_bist_enable),
    .fifo_bist_write      (fifo_bist_write),
    .fifo_bist_addr       (fifo_bist_addr),
    .fifo_bist_write_data (fifo_bist_write_data),
    .fifo_read_data       (fifo_read_data),
    .engine_bist_start    (engine_bist_start),
    .engine_bist_active   (engine_bist_active),
    .engine_bist_done     (engine_bist_done),
    .engine_bist_fail     (engine_bist_fail),
    .engine_hold          (engine_hold)
  );

endmodule
