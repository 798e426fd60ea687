// Pipelined vectoring CORDIC: the angle of a complex sample in 1/4096 turn.
module engine_cordic #(
  parameter int STEPS = 9,                    // rotations, 7 to 9
  parameter int FRACTION = 2                  // bits kept below the sample's LSB
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,     // clock gate test enable
  input  logic               clear,           // drops every sample in flight
  input  logic               in_valid,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  output logic               out_valid,
  output logic        [11:0] out_angle,
  output logic               out_nonzero,     // not both parts within one LSB of zero
  output logic        [16:0] out_magnitude    // with the CORDIC gain of 1.65
);

  // A folded sample needs 17 bits and the CORDIC gain of 1.65 one more.
  localparam int WIDTH = 18 + FRACTION;

  // ARCTANGENT STEPS
  function automatic logic [11:0] arctangent(input int step);
    case (step)
      0: arctangent = 12'd512;
      1: arctangent = 12'd302;
      2: arctangent = 12'd160;
      3: arctangent = 12'd81;
      4: arctangent = 12'd41;
      5: arctangent = 12'd20;
      6: arctangent = 12'd10;
      7: arctangent = 12'd5;
      default: arctangent = 12'd3;
    endcase
  endfunction

  typedef struct packed {
    logic signed [WIDTH-1:0] x;
    logic signed [WIDTH-1:0] y;
    logic [11:0]             z;
  } vector_t;

  function automatic vector_t rotate(input vector_t v, input int step);
    vector_t r;
    if (!v.y[WIDTH-1]) begin
      r.x = v.x + (v.y >>> step);
      r.y = v.y - (v.x >>> step);
      r.z = v.z + arctangent(step);
    end else begin
      r.x = v.x - (v.y >>> step);
      r.y = v.y + (v.x >>> step);
      r.z = v.z - arctangent(step);
    end
    return r;
  endfunction

  function automatic vector_t rotate_step(input vector_t v, input int step);
    return (step < STEPS) ? rotate(v, step) : v;
  endfunction

  // FOLD INTO THE RIGHT HALF PLANE
  logic i_small;
  logic q_small;
  vector_t folded;

  assign i_small = (in_i[15:1] == 15'd0) | (in_i == -16'sd1);
  assign q_small = (in_q[15:1] == 15'd0) | (in_q == -16'sd1);

  always_comb begin
    if (in_i[15]) begin
      folded.x = -(WIDTH'(in_i) <<< FRACTION);
      folded.y = -(WIDTH'(in_q) <<< FRACTION);
      folded.z = 12'd2048;
    end else begin
      folded.x = WIDTH'(in_i) <<< FRACTION;
      folded.y = WIDTH'(in_q) <<< FRACTION;
      folded.z = 12'd0;
    end
  end

  // PIPELINE
  vector_t stage0;
  vector_t stage1;
  vector_t stage2;
  vector_t stage3;
  vector_t stage4;
  logic [11:0] angle;
  logic [16:0] magnitude;
  logic [5:0] valid;
  logic [5:0] nonzero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 6'd0;
    end else if (clear) begin
      valid <= 6'd0;
    end else begin
      valid <= {valid[4:0], in_valid};
    end
  end

  // Each stage is clocked only when the stage before it holds a sample, so
  // that the pipeline and its adders stay still between samples. A stage
  // that missed a load holds a stale vector, which its valid bit marks.
  logic [5:0] load;
  logic [5:0] stage_clk;

  assign load = {valid[4:0], in_valid};

  for (genvar index = 0; index < 6; index++) begin : g_stage_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (load[index]),
      .test_enable (test_enable),
      .gated_clk   (stage_clk[index])
    );
  end

  always_ff @(posedge stage_clk[0]) begin
    nonzero[0] <= ~(i_small & q_small);
    stage0 <= folded;
  end

  always_ff @(posedge stage_clk[1]) begin
    nonzero[1] <= nonzero[0];
    stage1 <= rotate(rotate(stage0, 0), 1);
  end

  always_ff @(posedge stage_clk[2]) begin
    nonzero[2] <= nonzero[1];
    stage2 <= rotate(rotate(stage1, 2), 3);
  end

  always_ff @(posedge stage_clk[3]) begin
    nonzero[3] <= nonzero[2];
    stage3 <= rotate(rotate(stage2, 4), 5);
  end

  always_ff @(posedge stage_clk[4]) begin
    nonzero[4] <= nonzero[3];
    stage4 <= rotate_step(rotate_step(stage3, 6), 7);
  end

  always_ff @(posedge stage_clk[5]) begin
    nonzero[5] <= nonzero[4];
    magnitude <= stage4.x[FRACTION+16:FRACTION];
    if (STEPS > 8) begin
      angle <= stage4.y[WIDTH-1] ? stage4.z - arctangent(8) : stage4.z + arctangent(8);
    end else begin
      angle <= stage4.z;
    end
  end

  assign out_valid = valid[5] & ~clear;
  assign out_angle = angle;
  assign out_nonzero = nonzero[5];
  assign out_magnitude = magnitude;

endmodule
