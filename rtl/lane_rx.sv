// Sample lane receiver: DDR capture, clock-crossing FIFO and antenna split.
module lane_rx (
  input  logic        lane_clk,
  input  logic        lane_rst_n,        // lane clock domain
  input  logic        clk,               // synchronizers
  input  logic        receive_clk,       // clk behind the receive path's root gate
  input  logic        rst_n,             // clk domain, the lane's core reset
  input  logic        test_enable,
  output logic        clock_request,

  input  logic        lane_frame,
  input  logic [11:0] lane_d,

  output logic [1:0]  sample_valid,      // one per antenna of the lane
  input  logic [1:0]  sample_ready,
  output logic [11:0] sample_i,
  output logic [11:0] sample_q,

  output logic        ev_overflow,
  output logic        ev_frame_error
);

  localparam int ENTRIES = 8;
  localparam int ENTRY_BITS = 25;        // {antenna, I, Q}

  // DDR CAPTURE
  // These are the first flops behind the pads, with no logic in front of them.
  logic        frame_fall;
  logic [11:0] i_fall;
  logic        frame_rise;
  logic [11:0] q_rise;

  always_ff @(negedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      frame_fall <= 1'b0;
    end else begin
      frame_fall <= lane_frame;
    end
  end

  always_ff @(negedge lane_clk) begin
    i_fall <= lane_d;
  end

  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      frame_rise <= 1'b0;
    end else begin
      frame_rise <= lane_frame;
    end
  end

  always_ff @(posedge lane_clk) begin
    q_rise <= lane_d;
  end

  // PERIOD ASSEMBLY
  // I and the first frame capture move to the rising edge together with Q.
  logic        frame_first;
  logic [11:0] i_period;

  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      frame_first <= 1'b0;
    end else begin
      frame_first <= frame_fall;
    end
  end

  always_ff @(posedge lane_clk) begin
    i_period <= i_fall;
  end

  // CORE SIDE READY
  // The lane takes no sample until the clk side behind it has left reset.
  logic core_ready;
  logic writer_enable;

  always_ff @(posedge receive_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  sync_cell u_ready_sync (
    .clk      (lane_clk),
    .rst_n    (lane_rst_n),
    .async_in (core_ready),
    .sync_out (writer_enable)
  );

  // FRAME CHECK
  logic frame_agree;
  logic second_expected;
  logic take;
  logic frame_error;

  assign frame_agree = frame_first == frame_rise;
  assign take = writer_enable & frame_agree & (frame_rise | second_expected);
  assign frame_error = writer_enable & ~frame_agree;

  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      second_expected <= 1'b0;
    end else begin
      second_expected <= writer_enable & frame_agree & frame_rise;
    end
  end

  // WRITE POINTER
  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] read_gray_sync;
  logic [3:0] read_gray;
  logic [3:0] write_binary_next;
  logic       full;
  logic       write;

  assign full = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign write = take & ~full;
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      write_binary <= 4'd0;
      write_gray <= 4'd0;
    end else if (write) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_read_sync
    sync_cell u_sync (
      .clk      (lane_clk),
      .rst_n    (lane_rst_n),
      .async_in (read_gray[b]),
      .sync_out (read_gray_sync[b])
    );
  end

  // FIFO STORAGE
  logic [ENTRIES-1:0][ENTRY_BITS-1:0] storage;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry;

    clock_gate u_gate (
      .clk         (lane_clk),
      .enable      (write && write_binary[2:0] == e),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {~frame_rise, i_period, q_rise};
    end

    assign storage[e] = entry;
  end

  // LANE EVENTS
  // Each event flips a toggle, which the clk side turns back into a pulse.
  logic overflow_toggle;
  logic frame_toggle;

  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      overflow_toggle <= 1'b0;
      frame_toggle <= 1'b0;
    end else begin
      overflow_toggle <= overflow_toggle ^ (take & full);
      frame_toggle <= frame_toggle ^ frame_error;
    end
  end

  // READ POINTER
  logic [3:0] write_gray_sync;
  logic [3:0] read_binary;
  logic [3:0] read_binary_next;
  logic       empty;
  logic       taken;
  logic       load;
  logic       read_clk;
  logic       out_valid;
  logic       out_antenna;

  for (genvar b = 0; b < 4; b++) begin : g_write_sync
    sync_cell u_sync (
      .clk      (clk),
      .rst_n    (rst_n),
      .async_in (write_gray[b]),
      .sync_out (write_gray_sync[b])
    );
  end

  assign empty = read_gray == write_gray_sync;
  assign taken = |(sample_valid & sample_ready);
  assign load = ~empty & (~out_valid | taken);
  assign read_binary_next = read_binary + 4'd1;

  clock_gate u_read_gate (
    .clk         (receive_clk),
    .enable      (load | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_binary <= 4'd0;
      read_gray <= 4'd0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // OUTPUT STAGE
  // The entry is read only after the synchronized write pointer has passed it.
  always_ff @(posedge receive_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= load | (out_valid & ~taken);
    end
  end

  always_ff @(posedge read_clk) begin
    {out_antenna, sample_i, sample_q} <= storage[read_binary[2:0]];
  end

  assign sample_valid = {out_valid & out_antenna, out_valid & ~out_antenna};

  // EVENT PULSES
  logic overflow_sync;
  logic overflow_seen;
  logic frame_sync;
  logic frame_seen;

  sync_cell u_overflow_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (overflow_toggle),
    .sync_out (overflow_sync)
  );

  sync_cell u_frame_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (frame_toggle),
    .sync_out (frame_sync)
  );

  always_ff @(posedge receive_clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_seen <= 1'b0;
      frame_seen <= 1'b0;
    end else begin
      overflow_seen <= overflow_sync;
      frame_seen <= frame_sync;
    end
  end

  assign ev_overflow = overflow_sync ^ overflow_seen;
  assign ev_frame_error = frame_sync ^ frame_seen;

  // ROOT CLOCK GATE REQUEST
  // Every register on receive_clk changes only in a cycle named here. The
  // synchronizers stay on clk, because they must sample every cycle.
  assign clock_request = load | out_valid | ~core_ready | ev_overflow | ev_frame_error | ~rst_n;

endmodule
