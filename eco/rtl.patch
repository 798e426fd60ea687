--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -81,9 +81,14 @@
   assign irq_events[IRQ_BIST_DONE] = bist_done_event;
   assign irq_events[IRQ_PPS] = pps_rise;
 
-  // A new event wins over a clearing write in the same cycle.
+  // A new event wins over a clearing write in the same cycle. MESSAGE is held
+  // while a complete record waits, so that a clearing write that meets a late
+  // commit cannot drop irq with a record in the FIFO (from release 1.3).
+  logic [IRQ_BITS-1:0] irq_held;
+
+  assign irq_held = IRQ_BITS'(fifo_level != 9'd0) << IRQ_MESSAGE;
   assign irq_clear = (host_write && request_addr == REG_IRQ_STATUS) ? request_data[IRQ_BITS-1:0] : '0;
-  assign irq_status_next = (irq_status & ~irq_clear) | irq_events;
+  assign irq_status_next = (irq_status & ~irq_clear) | irq_events | irq_held;
   assign irq_enable_next = (host_write && request_addr == REG_IRQ_ENABLE) ? request_data[IRQ_BITS-1:0] : irq_enable;
 
   always_ff @(posedge clk or negedge rst_n) begin
