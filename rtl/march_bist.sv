// March C- sequencer for one single-port macro through its BIST port.
module march_bist #(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 16,
  parameter int READ_LATENCY = 1      // cycles from a read to its read_data, 1 or 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  output logic                 busy,
  output logic                 done,
  output logic                 fail,
  output logic                 bist_mode,
  output logic                 bist_enable,
  output logic                 bist_write,
  output logic [ADDR_BITS-1:0] bist_addr,
  output logic [DATA_BITS-1:0] bist_write_data,
  input  logic [DATA_BITS-1:0] read_data,
  output logic                 hold,
  output logic                 hold_next          // hold after the next edge
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    MODE_ON,
    RUN,
    DRAIN,
    MODE_OFF,
    LEAVE
  } state_t;

  state_t state;
  logic [1:0] guard_count;

  // MARCH POSITION
  logic [2:0]           element;
  logic                 phase;
  logic [ADDR_BITS-1:0] address;

  logic op_access;
  logic op_write;
  logic op_value;
  logic descending;
  logic next_descending;
  logic element_end;
  logic last_op;

  // Every address takes two slots per element, and elements 0 and 5 leave the
  // second one empty. A read is therefore never followed by a read of the same
  // macro in the next cycle, so READ_LATENCY = 2 can take the macro's held output.
  always_comb begin
    op_access = 1'b1;
    op_write = phase;
    op_value = 1'b0;
    unique case (element)
      3'd0: begin
        op_access = ~phase;
        op_write = 1'b1;
      end
      3'd1: op_value = phase;
      3'd2: op_value = ~phase;
      3'd3: op_value = phase;
      3'd4: op_value = ~phase;
      default: begin
        op_access = ~phase;
        op_write = 1'b0;
      end
    endcase
  end

  assign descending = (element == 3'd3) | (element == 3'd4);
  assign next_descending = (element == 3'd2) | (element == 3'd3);
  assign element_end = descending ? ~|address : &address;
  assign last_op = (element == 3'd5) & phase & element_end;

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      guard_count <= 2'd0;
      element <= 3'd0;
      phase <= 1'b0;
      address <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      bist_mode <= 1'b0;
      bist_enable <= 1'b0;
      bist_write <= 1'b0;
    end else begin
      bist_enable <= 1'b0;
      bist_write <= 1'b0;
      guard_count <= guard_count + 2'd1;

      unique case (state)
        IDLE: begin
          guard_count <= 2'd0;
          if (start) begin
            state <= ENTER;
            busy <= 1'b1;
            done <= 1'b0;
          end
        end

        ENTER: begin
          if (guard_count == 2'd1) begin
            state <= MODE_ON;
            bist_mode <= 1'b1;
          end
        end

        MODE_ON: begin
          state <= RUN;
          element <= 3'd0;
          phase <= 1'b0;
          address <= '0;
        end

        RUN: begin
          bist_enable <= op_access;
          bist_write <= op_access & op_write;
          phase <= ~phase;
          if (phase) begin
            if (element_end) begin
              element <= element + 3'd1;
              address <= next_descending ? '1 : '0;
            end else if (descending) begin
              address <= address - 1'b1;
            end else begin
              address <= address + 1'b1;
            end
          end
          if (last_op) begin
            state <= DRAIN;
            guard_count <= 2'd0;
          end
        end

        DRAIN: begin
          if (guard_count == 2'(READ_LATENCY)) begin
            state <= MODE_OFF;
            bist_mode <= 1'b0;
          end
        end

        MODE_OFF: begin
          state <= LEAVE;
        end

        default: begin
          state <= IDLE;
          busy <= 1'b0;
          done <= 1'b1;
        end
      endcase
    end
  end

  // HOLD
  // The hold is also given a cycle ahead, for registers that must follow it
  // without logic behind them.
  always_comb begin
    hold_next = hold;
    if ((state == IDLE) && start) begin
      hold_next = 1'b1;
    end else if (!(state inside {IDLE, ENTER, MODE_ON, RUN, DRAIN, MODE_OFF})) begin
      hold_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= hold_next;
    end
  end

  // MACRO ADDRESS AND DATA
  always_ff @(posedge clk) begin
    if (state == RUN) begin
      bist_addr <= address;
      bist_write_data <= {DATA_BITS{op_value}};
    end
  end

  // READ PIPELINE
  logic [READ_LATENCY:0] read_pending;
  logic [READ_LATENCY:0] read_expect;
  logic                  issue_read;
  logic                  issue_expect;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_read <= 1'b0;
      issue_expect <= 1'b0;
    end else begin
      issue_read <= (state == RUN) & op_access & ~op_write;
      issue_expect <= op_value;
    end
  end

  assign read_pending[0] = issue_read;
  assign read_expect[0] = issue_expect;

  genvar stage;
  generate
    for (stage = 1; stage <= READ_LATENCY; stage++) begin : g_read_stage
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          read_pending[stage] <= 1'b0;
          read_expect[stage] <= 1'b0;
        end else begin
          read_pending[stage] <= read_pending[stage-1];
          read_expect[stage] <= read_expect[stage-1];
        end
      end
    end
  endgenerate

  // COMPARE
  // The macro output is registered before any logic because its clock-to-output
  // takes most of the cycle at the slow corner.
  logic [DATA_BITS-1:0] captured_data;
  logic                 compare_valid;
  logic                 compare_expect;

  always_ff @(posedge clk) begin
    if (read_pending[READ_LATENCY]) begin
      captured_data <= read_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_expect <= 1'b0;
      fail <= 1'b0;
    end else begin
      compare_valid <= read_pending[READ_LATENCY];
      compare_expect <= read_expect[READ_LATENCY];
      if (state == IDLE && start) begin
        fail <= 1'b0;
      end else if (compare_valid && captured_data != {DATA_BITS{compare_expect}}) begin
        fail <= 1'b1;
      end
    end
  end

  // ENABLE RULE AROUND A_BIST_EN
  assert property (@(posedge clk) disable iff (!rst_n)
    (bist_mode != $past(bist_mode)) |-> (!bist_enable && !$past(bist_enable)));

  assert property (@(posedge clk) disable iff (!rst_n)
    (bist_mode || $past(bist_mode)) |-> (hold && $past(hold)));

endmodule
