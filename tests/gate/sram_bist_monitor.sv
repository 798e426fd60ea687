// Checks the enable rule around A_BIST_EN at the pins of every SRAM macro in a netlist.
package sram_bist_watch;

  localparam int MACROS = 11;      // 8 rings, the message FIFO, one survivor memory per engine
  localparam int REPORT_LIMIT = 20;

  logic core_clk = 1'b0;           // the chip's clk pad
  logic chip_rst_n = 1'b0;         // the chip's rst_n pad
  int   macros = 0;
  int   macros_tested = 0;
  int   mode_changes = 0;
  int   violations = 0;

endpackage

module sram_bist_monitor (
  input logic bist_mode,           // A_BIST_EN
  input logic enable,              // A_MEN
  input logic write_enable,        // A_WEN
  input logic read_enable,         // A_REN
  input logic bist_enable,         // A_BIST_MEN
  input logic bist_write_enable,   // A_BIST_WEN
  input logic bist_read_enable     // A_BIST_REN
);

  logic access;
  logic mode_last = 1'b0;
  logic access_last = 1'b0;
  int   armed_cycles = 0;
  int   entries = 0;
  int   exits = 0;
  int   bist_accesses = 0;
  bit   tested = 1'b0;
  string macro_name;

  assign access = enable | write_enable | read_enable | bist_enable | bist_write_enable | bist_read_enable;

  initial begin
    macro_name = $sformatf("%m");
    sram_bist_watch::macros++;
  end

  function automatic void report(input string message);
    sram_bist_watch::violations++;
    if (sram_bist_watch::violations <= sram_bist_watch::REPORT_LIMIT)
      $error("%s: %s at %0.2f ns", macro_name, message, $realtime);
  endfunction

  // SAMPLING
  // The pins are read at the rising edge of the pad clock, before any flop
  // behind it has switched, so each sample is the value of the cycle that
  // this edge ends. Judging starts two cycles after rst_n is released.
  always @(posedge sram_bist_watch::core_clk) begin
    if (sram_bist_watch::chip_rst_n !== 1'b1) begin
      armed_cycles = 0;
    end else if (armed_cycles < 2) begin
      armed_cycles++;
    end else if ($isunknown({bist_mode, enable, write_enable, read_enable,
                             bist_enable, bist_write_enable, bist_read_enable})) begin
      report($sformatf("A_BIST_EN or an enable is unknown (A_BIST_EN %b, enables %b%b%b %b%b%b)",
                       bist_mode, enable, write_enable, read_enable,
                       bist_enable, bist_write_enable, bist_read_enable));
    end else begin
      if (bist_mode != mode_last) begin
        sram_bist_watch::mode_changes++;
        if (access_last)
          report($sformatf("A_BIST_EN changed to %b with an enable high in the cycle before", bist_mode));
        if (access)
          report($sformatf("A_BIST_EN changed to %b with an enable high in the cycle after", bist_mode));
        if (bist_mode)
          entries++;
        else
          exits++;
      end
      if (bist_mode && bist_enable)
        bist_accesses++;
      if (!tested && entries > 0 && exits > 0 && bist_accesses > 0) begin
        tested = 1'b1;
        sram_bist_watch::macros_tested++;
      end
    end
    mode_last = bist_mode;
    access_last = access;
  end

endmodule

// Pad taps and the verdict, bound once into the chip.
module sram_bist_verdict (
  input logic clk,
  input logic rst_n
);

  always @(clk)
    sram_bist_watch::core_clk = clk;

  always @(rst_n)
    sram_bist_watch::chip_rst_n = rst_n;

  final begin
    if (sram_bist_watch::macros == sram_bist_watch::MACROS
        && sram_bist_watch::macros_tested == sram_bist_watch::MACROS
        && sram_bist_watch::violations == 0) begin
      $display("BIST RULE PASS: %0d macros through BIST, %0d A_BIST_EN changes, each with the enables low a cycle before and after",
               sram_bist_watch::macros_tested, sram_bist_watch::mode_changes);
    end else begin
      $display("BIST RULE FAIL: %0d macros watched of %0d, %0d through BIST, %0d violations",
               sram_bist_watch::macros, sram_bist_watch::MACROS,
               sram_bist_watch::macros_tested, sram_bist_watch::violations);
    end
  end

endmodule

bind aisrx sram_bist_verdict u_bist_verdict (
  .clk   (clk),
  .rst_n (rst_n)
);

bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_bist_monitor u_bist_monitor (
  .bist_mode         (A_BIST_EN),
  .enable            (A_MEN),
  .write_enable      (A_WEN),
  .read_enable       (A_REN),
  .bist_enable       (A_BIST_MEN),
  .bist_write_enable (A_BIST_WEN),
  .bist_read_enable  (A_BIST_REN)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist sram_bist_monitor u_bist_monitor (
  .bist_mode         (A_BIST_EN),
  .enable            (A_MEN),
  .write_enable      (A_WEN),
  .read_enable       (A_REN),
  .bist_enable       (A_BIST_MEN),
  .bist_write_enable (A_BIST_WEN),
  .bist_read_enable  (A_BIST_REN)
);

bind RM_IHPSG13_1P_256x16_c2_bm_bist sram_bist_monitor u_bist_monitor (
  .bist_mode         (A_BIST_EN),
  .enable            (A_MEN),
  .write_enable      (A_WEN),
  .read_enable       (A_REN),
  .bist_enable       (A_BIST_MEN),
  .bist_write_enable (A_BIST_WEN),
  .bist_read_enable  (A_BIST_REN)
);
