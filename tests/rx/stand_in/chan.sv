// Channelizer stand-in for the receive-path testbenches: 11 cycles per sample, one output per four.
module chan (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             sample_valid,
  output logic             sample_ready,
  input  logic [11:0]      sample_i,
  input  logic [11:0]      sample_q,
  output logic             bb_valid,
  output logic             bb_valid_next,
  output logic [1:0][15:0] bb_i,
  output logic [1:0][15:0] bb_q,
  output logic             clock_request
);

  logic [3:0] busy;
  logic [1:0] phase;

  assign sample_ready = busy == 4'd0;
  assign bb_valid_next = sample_valid & sample_ready & (phase == 2'd3);

  // Baseband sample of both channels: the fourth input sample with the channel in the low bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 4'd0;
      phase <= 2'd0;
      bb_valid <= 1'b0;
    end else begin
      bb_valid <= 1'b0;
      if (busy != 4'd0) begin
        busy <= busy - 4'd1;
      end
      if (sample_valid && sample_ready) begin
        busy <= 4'd10;
        phase <= phase + 2'd1;
        if (phase == 2'd3) begin
          bb_valid <= 1'b1;
          bb_i <= {{sample_i, 4'd1}, {sample_i, 4'd0}};
          bb_q <= {{sample_q, 4'd1}, {sample_q, 4'd0}};
        end
      end
    end
  end

  // Registers change only while busy, on a new sample and after a strobe.
  assign clock_request = (busy != 4'd0) | sample_valid | bb_valid | ~rst_n;

endmodule
