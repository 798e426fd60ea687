// Reset synchronizer: asserts at once, releases after two clock edges.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_out_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // In test mode the reset pad drives the tree directly, so that shifting never clears a chain.
  reset_mux u_mux (
    .functional_rst_n (second_stage),
    .test_rst_n       (test_rst_n),
    .test_mode        (test_mode),
    .muxed_rst_n      (rst_out_n)
  );

endmodule
