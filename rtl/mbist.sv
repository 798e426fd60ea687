// Memory BIST controller for the rings, the message FIFO and the engines.
module mbist #(
  parameter int N = aisrx_pkg::N_ENGINES
) (
  input  logic                clk,               // gated by clock_request
  input  logic                rst_n,
  input  logic                start,
  output logic                clock_request,
  output logic                running,
  output logic                done,
  output logic [8+N:0]        fail,              // rings 0 to 7, FIFO, engines
  output logic                done_event,
  output logic                hold,              // no functional macro access
  output logic                hold_next,         // hold after the next edge

  // RINGS
  output logic                ring_bist_mode,
  output logic [7:0]          ring_bist_enable,
  output logic                ring_bist_write,
  output logic [8:0]          ring_bist_addr,
  output logic [63:0]         ring_bist_write_data,
  input  logic [7:0][63:0]    ring_read_data,

  // MESSAGE FIFO
  output logic                fifo_bist_mode,
  output logic                fifo_bist_enable,
  output logic                fifo_bist_write,
  output logic [7:0]          fifo_bist_addr,
  output logic [31:0]         fifo_bist_write_data,
  input  logic [31:0]         fifo_read_data,

  // ENGINES
  output logic [N-1:0]        engine_bist_start,
  output logic [N-1:0]        engine_bist_active,
  input  logic [N-1:0]        engine_bist_done,
  input  logic [N-1:0]        engine_bist_fail,
  input  logic [N-1:0]        engine_hold
);

  logic begin_run;

  assign begin_run = start & ~running;

  // RING MARCH
  // One sequencer tests the rings in turn. Each ring's read data is registered
  // next to its macro, so it arrives two cycles after the read.
  logic       ring_start;
  logic       ring_done;
  logic       ring_fail;
  logic       ring_enable;
  logic       ring_hold;
  logic       ring_hold_next;
  logic [2:0] ring_index;
  logic       rings_finished;

  march_bist #(
    .ADDR_BITS    (9),
    .DATA_BITS    (64),
    .READ_LATENCY (2)
  ) u_ring_march (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (ring_start),
    .busy            (),
    .done            (ring_done),
    .fail            (ring_fail),
    .bist_mode       (ring_bist_mode),
    .bist_enable     (ring_enable),
    .bist_write      (ring_bist_write),
    .bist_addr       (ring_bist_addr),
    .bist_write_data (ring_bist_write_data),
    .read_data       (ring_read_data[ring_index]),
    .hold            (ring_hold),
    .hold_next       (ring_hold_next)
  );

  always_comb begin
    for (int ring = 0; ring < 8; ring++) begin
      ring_bist_enable[ring] = ring_enable & (ring_index == 3'(ring));
    end
  end

  // FIFO MARCH
  logic fifo_start;
  logic fifo_busy;
  logic fifo_done;
  logic fifo_fail;
  logic fifo_hold;
  logic fifo_hold_next;

  march_bist #(
    .ADDR_BITS (8),
    .DATA_BITS (32)
  ) u_fifo_march (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (fifo_start),
    .busy            (fifo_busy),
    .done            (fifo_done),
    .fail            (fifo_fail),
    .bist_mode       (fifo_bist_mode),
    .bist_enable     (fifo_bist_enable),
    .bist_write      (fifo_bist_write),
    .bist_addr       (fifo_bist_addr),
    .bist_write_data (fifo_bist_write_data),
    .read_data       (fifo_read_data),
    .hold            (fifo_hold),
    .hold_next       (fifo_hold_next)
  );

  // ENGINES
  // An engine's done may still show the last run in the cycle after its start,
  // so it counts only once it has been seen low. An engine held in reset
  // cannot run its BIST and reports a fail.
  logic [N-1:0] engine_waiting;
  logic [N-1:0] engine_cleared;
  logic [N-1:0] engine_finish;

  assign engine_finish = engine_waiting & ((engine_cleared & engine_bist_done) | engine_hold);
  assign engine_bist_active = engine_bist_start | engine_waiting;

  // SEQUENCE
  logic all_finished;

  assign all_finished = rings_finished & ~fifo_busy & ~fifo_start & ~|engine_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
      done_event <= 1'b0;
      fail <= '0;
      ring_start <= 1'b0;
      ring_index <= 3'd0;
      rings_finished <= 1'b0;
      fifo_start <= 1'b0;
      engine_bist_start <= '0;
      engine_waiting <= '0;
      engine_cleared <= '0;
    end else begin
      ring_start <= 1'b0;
      fifo_start <= 1'b0;
      engine_bist_start <= '0;
      done_event <= 1'b0;
      engine_cleared <= engine_cleared | ~engine_bist_done;

      if (begin_run) begin
        running <= 1'b1;
        done <= 1'b0;
        fail <= '0;
        ring_start <= 1'b1;
        ring_index <= 3'd0;
        rings_finished <= 1'b0;
        fifo_start <= 1'b1;
        engine_bist_start <= ~engine_hold;
        engine_waiting <= '1;
        engine_cleared <= '0;
      end else if (running) begin
        if (ring_done && !ring_start && !rings_finished) begin
          fail[4'(ring_index)] <= ring_fail;
          if (ring_index == 3'd7) begin
            rings_finished <= 1'b1;
          end else begin
            ring_index <= ring_index + 3'd1;
            ring_start <= 1'b1;
          end
        end

        if (fifo_done && !fifo_start) begin
          fail[8] <= fifo_fail;
        end

        for (int engine = 0; engine < N; engine++) begin
          if (engine_finish[engine] && !engine_bist_start[engine]) begin
            engine_waiting[engine] <= 1'b0;
            fail[9 + engine] <= engine_bist_fail[engine] | engine_hold[engine];
          end
        end

        if (all_finished) begin
          running <= 1'b0;
          done <= 1'b1;
          done_event <= 1'b1;
        end
      end
    end
  end

  assign hold = running | ring_hold | fifo_hold;

  // The rings decide their reads a cycle ahead, so they take the hold that
  // the next edge gives.
  logic running_next;

  assign running_next = begin_run | (running & ~all_finished);
  assign hold_next = running_next | ring_hold_next | fifo_hold_next;

  assign clock_request = start | running | done_event;

endmodule
