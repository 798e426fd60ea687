// Free-clock check that MESSAGE is set in every cycle after one with a record waiting.
module message_watch (
  input logic       clk,                 // free-running, ahead of the root gates
  input logic       rst_n,               // core reset, after its synchronizer
  input logic       test_mode,
  input logic [8:0] fifo_level,
  input logic       message,             // IRQ_STATUS bit 0
  input logic       regs_enable          // register file's root gate enable
);

  // The check holds from the second cycle after a functional reset, and
  // stops from test mode until the next reset, since scan shift leaves any
  // state behind.
  bit         reset_seen = 1'b0;
  bit         ready = 1'b0;
  bit         ready_last = 1'b0;
  logic [8:0] level_last;
  logic       enable_last;
  longint     checked = 0;
  longint     stopped = 0;
  int         misses = 0;
  int         stopped_misses = 0;

  always @(posedge clk) begin
    if (test_mode !== 1'b0)
      reset_seen = 1'b0;
    else if (rst_n === 1'b0)
      reset_seen = 1'b1;
    ready = reset_seen && rst_n === 1'b1 && test_mode === 1'b0;

    if (ready_last && ready && level_last != 9'd0) begin
      checked++;
      if (enable_last !== 1'b1)
        stopped++;
      if (message !== 1'b1) begin
        misses++;
        stopped_misses += enable_last !== 1'b1;
        if (misses <= 5)
          $error("MESSAGE WATCH: MESSAGE clear at %0.0f ns, with FIFO_LEVEL %0d in the cycle before (register file clock %s)",
                 $realtime, level_last, enable_last === 1'b1 ? "running" : "stopped");
      end
    end

    ready_last = ready;
    level_last = fifo_level;
    enable_last = regs_enable;
  end

  final
    $display("MESSAGE WATCH: %0d cycles after one with a record waiting, %0d of them with the register file's clock stopped, %0d with MESSAGE clear (%0d stopped)",
             checked, stopped, misses, stopped_misses);

endmodule

bind aisrx_core message_watch u_message_watch (
  .clk         (clk),
  .rst_n       (core_rst_n),
  .test_mode   (test_mode),
  .fifo_level  (fifo_level),
  .message     (u_regs.irq_status[0]),
  .regs_enable (u_clk_rst.u_regs_gate.enable)
);
