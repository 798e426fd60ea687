// Bench model of the receive path: jobs and events from the bench, the eight rings for BIST.
module rx_front
  import aisrx_pkg::*;
(
  input  logic                          clk,
  input  logic                          receive_clk,
  input  logic                          dispatch_clk,
  input  logic                          rst_n,
  input  logic                          test_enable,
  output logic                          receive_request,
  output logic                          dispatch_request,
  input  logic [1:0]                    lane_clk,
  input  logic [1:0]                    lane_clk_rst_n,
  input  logic [1:0]                    lane_core_rst_n,
  input  logic [1:0]                    lane_hold,
  input  logic [1:0]                    lane_frame,
  input  logic [1:0][11:0]              lane_d,
  input  logic                          pps_rise,
  input  logic [5:0]                    sync_threshold,
  input  logic [7:0]                    cfg_estimate_words,
  input  logic [8:0]                    cfg_trellis_words,
  input  logic [N_ENGINES-1:0]          engine_available,
  output logic [N_ENGINES-1:0]          job_valid,
  output logic [N_ENGINES-1:0][2:0]     job_stream,
  output logic [N_ENGINES-1:0][8:0]     job_start,
  output logic [N_ENGINES-1:0][31:0]    job_timestamp,
  input  logic [N_ENGINES-1:0]          job_busy,
  input  logic [N_ENGINES-1:0]          ring_req,
  input  logic [N_ENGINES-1:0][8:0]     ring_addr,
  output logic [N_ENGINES-1:0]          ring_ack,
  output logic [N_ENGINES-1:0][63:0]    ring_data,
  output logic [N_ENGINES-1:0]          ring_valid,
  output logic [7:0]                    ev_hit,
  output logic                          ev_queue_drop,
  output logic                          ev_ring_overrun,
  output logic [1:0]                    ev_lane_overflow,
  output logic [1:0]                    ev_frame_error,
  output logic [3:0][31:0]              pps_count,
  input  logic                          bist_hold,
  input  logic                          bist_hold_next,
  input  logic                          bist_mode,
  input  logic [7:0]                    bist_enable,
  input  logic                          bist_write,
  input  logic [8:0]                    bist_addr,
  input  logic [63:0]                   bist_write_data,
  output logic [7:0][63:0]              ring_read_data
);

  // The stub's rings run on clk, so the root gates are never asked for.
  assign receive_request = 1'b0;
  assign dispatch_request = 1'b0;
  assign job_valid = chip_stub_pkg::job_valid;
  assign job_stream = chip_stub_pkg::job_stream;
  assign job_start = chip_stub_pkg::job_start;
  assign job_timestamp = chip_stub_pkg::job_timestamp;
  assign ring_ack = '0;
  assign ring_data = '0;
  assign ring_valid = '0;
  assign ev_hit = chip_stub_pkg::ev_hit;
  assign ev_queue_drop = chip_stub_pkg::ev_queue_drop;
  assign ev_ring_overrun = chip_stub_pkg::ev_ring_overrun;
  assign ev_lane_overflow = chip_stub_pkg::ev_lane_overflow;
  assign ev_frame_error = chip_stub_pkg::ev_frame_error;
  assign pps_count = chip_stub_pkg::pps_count;

  for (genvar ring = 0; ring < 8; ring++) begin : g_ring
    sram_1p #(.WORDS(512), .BITS(64)) u_ring (
      .clk             (clk),
      .test_enable     (test_enable),
      .enable          (1'b0),
      .write           (1'b0),
      .addr            (9'd0),
      .write_data      (64'd0),
      .bist_mode       (bist_mode),
      .bist_enable     (bist_enable[ring]),
      .bist_write      (bist_write),
      .bist_addr       (bist_addr),
      .bist_write_data (bist_write_data),
      .read_data       (ring_read_data[ring])
    );
  end

endmodule
