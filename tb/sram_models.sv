// ACCESS RULE STATE
// The bench sets judged while it judges the chip's outputs. Every model adds
// the clock edges that it sees without an access.
package sram_pin_rules;

  bit    judged = 1'b0;
  int    edges = 0;            // judged edges with an access
  int    violations = 0;       // judged edges without one
  string first_violation = "";

  // RING WRITES
  // Every functional write of a stream ring, in order, while a bench keeps
  // the log for its reference of the receive path. A ring whose stream is
  // not known is booked as stream -1.
  bit ring_log = 1'b0;

  typedef struct {
    int          stream;
    logic [8:0]  address;
    logic [63:0] data;
    string       where;
  } ring_write_t;

  ring_write_t ring_writes [$];

  // MACRO ACCESSES BY CYCLE
  // Every functional access of a ring and every word written to the message
  // FIFO, with the clk cycle in which the macro took it, while a bench keeps
  // this log. A cycle is counted from time 0 in periods of cycle_ns. A read
  // carries the word that the macro returned.
  bit  access_log = 1'b0;
  real cycle_ns = 8.68;

  typedef struct {
    int          stream;
    bit          write;
    logic [8:0]  address;
    logic [63:0] data;
    longint      cycle;
  } ring_access_t;

  typedef struct {
    logic [31:0] data;
    longint      cycle;
  } fifo_write_t;

  ring_access_t ring_accesses [$];
  fifo_write_t  fifo_writes [$];

  // The ring reference's word at each ring address, as it last compared a
  // write there.
  logic [63:0] reference_word [0:7][0:511];
  bit          reference_known [0:7][0:511];

  function automatic longint cycle_now();
    return longint'($floor($realtime / cycle_ns));
  endfunction

endpackage

// The kit's behavioural macro, with the rule that the clock gate opens only
// for a functional or a BIST access, so A_CLK rises only while A_MEN or
// A_BIST_MEN is high.
module sram_macro_model #(
  parameter int ADDR_BITS = 9,
  parameter int BITS      = 64,
  parameter bit RING      = 1'b0
) (
  input  logic                 A_CLK,
  input  logic                 A_MEN,
  input  logic                 A_WEN,
  input  logic                 A_REN,
  input  logic [ADDR_BITS-1:0] A_ADDR,
  input  logic [BITS-1:0]      A_DIN,
  input  logic                 A_DLY,
  output logic [BITS-1:0]      A_DOUT,
  input  logic [BITS-1:0]      A_BM,
  input  logic                 A_BIST_CLK,
  input  logic                 A_BIST_EN,
  input  logic                 A_BIST_MEN,
  input  logic                 A_BIST_WEN,
  input  logic                 A_BIST_REN,
  input  logic [ADDR_BITS-1:0] A_BIST_ADDR,
  input  logic [BITS-1:0]      A_BIST_DIN,
  input  logic [BITS-1:0]      A_BIST_BM
);

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (BITS),
    .P_ADDR_WIDTH (ADDR_BITS)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  // ACCESS RULE
  // The enables are read at the clock edge, as the macro reads them.
  always @(posedge A_CLK) begin
    if (sram_pin_rules::judged) begin
      if (A_MEN === 1'b1 || A_BIST_MEN === 1'b1) begin
        sram_pin_rules::edges++;
      end else begin
        if (sram_pin_rules::violations == 0)
          sram_pin_rules::first_violation = $sformatf("%m at %0.2f ns (A_MEN %b, A_BIST_MEN %b)",
                                                      $realtime, A_MEN, A_BIST_MEN);
        sram_pin_rules::violations++;
      end
    end
  end

  // RING WRITES
  // A ring's stream is read from its generate block (g_stream[N]) in the
  // model's own path, which the netlists keep as part of the instance name.
  int    ring_stream = -1;
  string path;

  function automatic int stream_in_path(input string name);
    string key;
    int    value;
    key = "g_stream[";
    for (int start = 0; start + key.len() < name.len(); start++) begin
      if (name.substr(start, start + key.len() - 1) == key) begin
        value = 0;
        for (int index = start + key.len(); index < name.len(); index++) begin
          if (name.getc(index) == "]")
            return value;
          if (name.getc(index) < "0" || name.getc(index) > "9")
            return -1;
          value = 10 * value + (name.getc(index) - "0");
        end
      end
    end
    return -1;
  endfunction

  initial begin
    path = $sformatf("%m");
    ring_stream = stream_in_path(path);
  end

  always @(posedge A_CLK) begin
    if (RING && sram_pin_rules::ring_log && A_BIST_EN !== 1'b1 && A_MEN === 1'b1 && A_WEN === 1'b1)
      sram_pin_rules::ring_writes.push_back('{ring_stream, 9'(A_ADDR), 64'(A_DIN), path});
  end

  // ACCESS LOG
  // A read is booked at the falling edge after it, when the macro's output
  // holds the word.
  longint      read_cycle;
  logic [8:0]  read_address;

  always @(posedge A_CLK) begin
    if (sram_pin_rules::access_log && A_BIST_EN !== 1'b1 && A_MEN === 1'b1) begin
      if (RING && A_WEN === 1'b1) begin
        sram_pin_rules::ring_accesses.push_back('{ring_stream, 1'b1, 9'(A_ADDR), 64'(A_DIN),
                                                  sram_pin_rules::cycle_now()});
      end else if (RING) begin
        read_cycle = sram_pin_rules::cycle_now();
        read_address = 9'(A_ADDR);
        @(negedge A_CLK);
        sram_pin_rules::ring_accesses.push_back('{ring_stream, 1'b0, read_address, 64'(A_DOUT), read_cycle});
      end else if (BITS == 32 && A_WEN === 1'b1) begin
        sram_pin_rules::fifo_writes.push_back('{32'(A_DIN), sram_pin_rules::cycle_now()});
      end
    end
  end

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  sram_macro_model #(.ADDR_BITS(9), .BITS(64), .RING(1'b1)) u_model (.*);

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  sram_macro_model #(.ADDR_BITS(8), .BITS(32)) u_model (.*);

endmodule

module RM_IHPSG13_1P_256x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM
);

  sram_macro_model #(.ADDR_BITS(8), .BITS(16)) u_model (.*);

endmodule
