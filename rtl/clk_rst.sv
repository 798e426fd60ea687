// Clock muxes, root clock gates and reset synchronizers of the chip level.
module clk_rst #(
  parameter int N = aisrx_pkg::N_ENGINES
) (
  input  logic         clk,
  input  logic         rst_n,                  // pad, asynchronous
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   lane_clk_pad,
  input  logic         spi_sclk,
  input  logic         spi_cs_n,
  input  logic         pps,

  // RESET BITS FROM CONTROL
  input  logic [1:0]   lane_hold,
  input  logic [N-1:0] engine_hold,

  // CLOCK REQUESTS
  input  logic [N-1:0] engine_job_valid,
  input  logic [N-1:0] engine_job_busy,
  input  logic [N-1:0] engine_msg_valid,
  input  logic [N-1:0] engine_error,           // CRC or length pulse
  input  logic [N-1:0] engine_bist_active,
  input  logic         mbist_request,
  input  logic         fifo_request,
  input  logic         regs_request,
  input  logic         burst_request,
  input  logic         receive_request,
  input  logic         dispatch_request,

  // CORE
  output logic         core_rst_n,
  output logic         pps_rise,

  // LANES
  output logic [1:0]   lane_clk,
  output logic [1:0]   lane_clk_rst_n,
  output logic [1:0]   lane_core_rst_n,

  // ENGINES
  output logic [N-1:0] engine_clk,
  output logic [N-1:0] engine_rst_n,

  // UNIT ROOT CLOCKS
  output logic         mbist_clk,
  output logic         fifo_clk,
  output logic         regs_clk,
  output logic         burst_clk,
  output logic         receive_clk,
  output logic         dispatch_clk,

  // SPI
  output logic         spi_clk,
  output logic         spi_hold_rst_n,         // holding register and request toggle
  output logic         spi_shift_rst_n
);

  // CORE RESET
  reset_sync u_core_reset (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_out_n  (core_rst_n)
  );

  // PPS
  logic pps_sync;
  logic pps_last;

  sync_cell u_pps_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .async_in (pps),
    .sync_out (pps_sync)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pps_last <= 1'b0;
    end else begin
      pps_last <= pps_sync;
    end
  end

  assign pps_rise = pps_sync & ~pps_last;

  // LANE CLOCKS AND RESETS
  // The CONTROL bit is registered before it reaches a reset pin, so the reset
  // never glitches, and test mode replaces every lane reset with the pad.
  // The core reset also asserts the lane and engine resets directly. A
  // simulator clears lane_reset_q and engine_reset_q only at an edge of the
  // core reset, which can be low from power-up.
  logic [1:0] lane_reset_q;

  genvar lane;
  generate
    for (lane = 0; lane < 2; lane++) begin : g_lane
      clock_mux u_clock_mux (
        .functional_clk (lane_clk_pad[lane]),
        .test_clk       (clk),
        .test_mode      (test_mode),
        .muxed_clk      (lane_clk[lane])
      );

      always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          lane_reset_q[lane] <= 1'b0;
        end else begin
          lane_reset_q[lane] <= ~lane_hold[lane];
        end
      end

      reset_mux u_lane_mux (
        .functional_rst_n (lane_reset_q[lane] & core_rst_n),
        .test_rst_n       (rst_n),
        .test_mode        (test_mode),
        .muxed_rst_n      (lane_core_rst_n[lane])
      );

      reset_sync u_lane_reset (
        .clk        (lane_clk[lane]),
        .rst_in_n   (lane_core_rst_n[lane]),
        .test_mode  (test_mode),
        .test_rst_n (rst_n),
        .rst_out_n  (lane_clk_rst_n[lane])
      );
    end
  endgenerate

  // ENGINE CLOCKS AND RESETS
  logic [N-1:0] engine_reset_q;
  logic [N-1:0] engine_enable;

  // Every root gate also opens while the core reset is asserted, so that each
  // register behind it sees clock edges in reset. A simulator that applies an
  // asynchronous reset only at an edge then still starts from reset values.
  logic in_reset;

  assign in_reset = ~core_rst_n;
  assign engine_enable = engine_job_valid | engine_job_busy | engine_msg_valid | engine_error | engine_bist_active | {N{in_reset}};

  genvar engine;
  generate
    for (engine = 0; engine < N; engine++) begin : g_engine
      clock_gate u_gate (
        .clk         (clk),
        .enable      (engine_enable[engine]),
        .test_enable (scan_en),
        .gated_clk   (engine_clk[engine])
      );

      always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          engine_reset_q[engine] <= 1'b0;
        end else begin
          engine_reset_q[engine] <= ~engine_hold[engine];
        end
      end

      reset_mux u_engine_mux (
        .functional_rst_n (engine_reset_q[engine] & core_rst_n),
        .test_rst_n       (rst_n),
        .test_mode        (test_mode),
        .muxed_rst_n      (engine_rst_n[engine])
      );
    end
  endgenerate

  // UNIT ROOT GATES
  clock_gate u_mbist_gate (
    .clk         (clk),
    .enable      (mbist_request | in_reset),
    .test_enable (scan_en),
    .gated_clk   (mbist_clk)
  );

  clock_gate u_fifo_gate (
    .clk         (clk),
    .enable      (fifo_request | in_reset),
    .test_enable (scan_en),
    .gated_clk   (fifo_clk)
  );

  clock_gate u_regs_gate (
    .clk         (clk),
    .enable      (regs_request | in_reset),
    .test_enable (scan_en),
    .gated_clk   (regs_clk)
  );

  // The burst-cycle counters run while an engine decodes, so they have a gate
  // of their own and the register file stays stopped meanwhile.
  clock_gate u_burst_gate (
    .clk         (clk),
    .enable      (burst_request | in_reset),
    .test_enable (scan_en),
    .gated_clk   (burst_clk)
  );

  // RECEIVE AND DISPATCH ROOT GATES
  // Each stops the tree from the core tree to the unit gates of its group. The
  // enable is the OR of every request behind it, so no unit gate sees fewer
  // edges than on clk itself.
  clock_gate u_receive_gate (
    .clk         (clk),
    .enable      (receive_request | in_reset),
    .test_enable (scan_en),
    .gated_clk   (receive_clk)
  );

  clock_gate u_dispatch_gate (
    .clk         (clk),
    .enable      (dispatch_request | in_reset),
    .test_enable (scan_en),
    .gated_clk   (dispatch_clk)
  );

  // SPI CLOCK AND RESETS
  // The shift logic leaves reset only at a falling edge of spi_cs_n seen while
  // rst_n is high, so a frame that began during reset is ignored to its end.
  logic frame_clk;
  logic cs_active;
  logic frame_armed;

  clock_mux u_spi_clock_mux (
    .functional_clk (spi_sclk),
    .test_clk       (clk),
    .test_mode      (test_mode),
    .muxed_clk      (spi_clk)
  );

  assign cs_active = ~spi_cs_n;

  clock_mux u_frame_clock_mux (
    .functional_clk (cs_active),
    .test_clk       (clk),
    .test_mode      (test_mode),
    .muxed_clk      (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_armed <= 1'b0;
    end else begin
      frame_armed <= 1'b1;
    end
  end

  assign spi_hold_rst_n = rst_n;
  reset_mux u_spi_shift_mux (
    .functional_rst_n (frame_armed & cs_active),
    .test_rst_n       (rst_n),
    .test_mode        (test_mode),
    .muxed_rst_n      (spi_shift_rst_n)
  );

endmodule
