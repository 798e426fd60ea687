// Stream ring: packs baseband samples into words and serves one engine read port.
module ring_ctl (
  input  logic        write_clk,         // clk behind the receive path's root gate
  input  logic        read_clk,          // clk behind the dispatch root gate
  input  logic        rst_n,             // core reset, read side
  input  logic        lane_rst_n,        // the lane's core reset, write side
  input  logic        test_enable,
  output logic        write_request,     // root clock gate requests
  output logic        read_request,

  // BASEBAND IN
  input  logic        bb_valid,
  input  logic        bb_valid_next,     // bb_valid after the next edge
  input  logic        lane_hold,         // the lane's reset bit, registered into lane_rst_n
  input  logic [15:0] bb_i,
  input  logic [15:0] bb_q,
  output logic [8:0]  write_pointer,     // next word to write
  output logic        write_half,        // first sample of that word is held

  // ENGINE READ PORT
  input  logic        read_req,
  input  logic [8:0]  read_addr,
  output logic        read_ack,
  output logic        read_ready,        // no word write or BIST hold in this cycle
  output logic        read_ready_next,
  output logic [63:0] read_data,
  output logic        read_valid,

  // BIST
  input  logic        bist_hold,
  input  logic        bist_hold_next,
  input  logic        bist_mode,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_write_data,
  output logic [63:0] ring_read_data     // registered macro output, after every read
);

  // PACKING
  logic        sample_clk;
  logic        first_clk;
  logic [31:0] first_sample;
  logic        write_now;

  clock_gate u_sample_gate (
    .clk         (write_clk),
    .enable      (bb_valid | ~lane_rst_n),
    .test_enable (test_enable),
    .gated_clk   (sample_clk)
  );

  clock_gate u_first_gate (
    .clk         (write_clk),
    .enable      (bb_valid & ~write_half),
    .test_enable (test_enable),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge sample_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      write_half <= 1'b0;
      write_pointer <= 9'd0;
    end else begin
      write_half <= ~write_half;
      write_pointer <= write_pointer + {8'd0, write_half};
    end
  end

  always_ff @(posedge first_clk) begin
    first_sample <= {bb_i, bb_q};
  end

  assign write_now = bb_valid & write_half;

  // READ SIDE GATE
  // The read side of a ring is clocked only around its own accesses, so that a
  // read of one ring does not clock the other seven.
  logic port_clk;

  clock_gate u_port_gate (
    .clk         (read_clk),
    .enable      (read_request),
    .test_enable (test_enable),
    .gated_clk   (port_clk)
  );

  // READ READY
  // A word write wins over an engine read. The engines' acknowledge is a
  // register, so the ring decides a cycle ahead whether it can read, from
  // the channelizer's next bb_valid, the lane's reset bit (lane_rst_n
  // follows it one edge later) and the BIST's next hold. bb_valid is never
  // high in two cycles in a row, so write_half holds into the next cycle.
  logic write_next;

  assign write_next = bb_valid_next & ~lane_hold & write_half;
  assign read_ready_next = ~write_next & ~bist_hold_next;

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ready <= 1'b1;
    end else begin
      read_ready <= read_ready_next;
    end
  end

  // ACCESS
  logic        read_now;
  logic        access;
  logic [63:0] macro_data;

  assign read_now = read_req & read_ready;
  assign read_ack = read_now;
  assign access = (write_now | read_now) & ~bist_hold;

  sram_1p #(
    .WORDS (512),
    .BITS  (64)
  ) u_ring (
    .clk             (port_clk),
    .test_enable     (test_enable),
    .enable          (access),
    .write           (write_now),
    .addr            (write_now ? write_pointer : read_addr),
    .write_data      ({first_sample, bb_i, bb_q}),
    .bist_mode       (bist_mode),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_write_data (bist_write_data),
    .read_data       (macro_data)
  );

  // READ DATA
  // The macro's output is registered before any logic, because its clock-to-output takes most of
  // the cycle. BIST reads load the same register, which the BIST compares two cycles after the read.
  logic read_pending;
  logic bist_read_pending;
  logic data_clk;

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      bist_read_pending <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_pending <= read_now;
      bist_read_pending <= bist_enable & ~bist_write;
      read_valid <= read_pending;
    end
  end

  clock_gate u_data_gate (
    .clk         (port_clk),
    .enable      (read_pending | bist_read_pending),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data <= macro_data;
  end

  assign ring_read_data = read_data;

  // ROOT CLOCK GATE REQUESTS
  // The macro is written through the read side's clock, so a word write also
  // opens the dispatch gate.
  assign write_request = bb_valid | ~lane_rst_n;
  // The ready flag is reloaded around every word write and BIST hold.
  assign read_request = write_now | write_next | read_req | read_pending | read_valid | bist_hold | bist_hold_next
                      | bist_enable | bist_read_pending | ~rst_n;

endmodule
