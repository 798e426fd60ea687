// Sync detector stand-in for the receive-path testbenches: a marker value in I makes a hit.
module sync_det (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        bb_valid,
  input  logic [15:0] bb_i,
  input  logic [15:0] bb_q,
  input  logic [5:0]  threshold,
  output logic        hit,
  output logic [5:0]  hit_age,
  output logic        clock_request
);

  // The hit age is taken from Q, so that the testbench sets it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit <= 1'b0;
      hit_age <= 6'd0;
    end else begin
      hit <= bb_valid && bb_i[15:4] == {6'h2A, threshold};
      hit_age <= bb_q[9:4];
    end
  end

  // The hit and its age change only after a strobe.
  assign clock_request = bb_valid | hit | ~rst_n;

endmodule
