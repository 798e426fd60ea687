// Channelizer of one antenna: mixes AIS 1 and AIS 2 to zero and decimates each by 4.
module chan (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             sample_valid,
  output logic             sample_ready,
  input  logic [11:0]      sample_i,
  input  logic [11:0]      sample_q,
  output logic             bb_valid,
  output logic             bb_valid_next,     // bb_valid after the next edge
  output logic [1:0][15:0] bb_i,
  output logic [1:0][15:0] bb_q,
  output logic             clock_request
);

  // STEP TOKENS
  // step[k] is high k cycles after a sample was taken. The next sample is taken from step 10
  // on, once the oscillator has stepped, so at most two samples are in flight.
  logic        live;
  logic [13:1] step;
  logic        accept;
  logic        busy;
  logic        work_enable;
  logic        work_clk;

  assign busy = |step;
  assign sample_ready = live & ~(|step[9:1]);
  assign accept = sample_valid & sample_ready;
  assign work_enable = sample_valid | busy;

  clock_gate u_work_gate (
    .clk         (clk),
    .enable      (work_enable | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (work_clk)
  );

  // Keeps sample_ready low while the unit is held in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      live <= 1'b0;
    else
      live <= 1'b1;
  end

  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n)
      step <= '0;
    else
      step <= {step[12:1], accept};
  end

  // INPUT SAMPLE
  logic signed [11:0] input_i;
  logic signed [11:0] input_q;

  always_ff @(posedge work_clk) begin
    if (accept) begin
      input_i <= sample_i;
      input_q <= sample_q;
    end
  end

  // OSCILLATOR
  // The phase is kept as quadrant and residue (0 to 95), so a step of 125/384 turn is one
  // quadrant plus 29. Cosine is the sine one quadrant later.
  logic [1:0] quadrant;
  logic [6:0] residue;
  logic [6:0] residue_stepped;
  logic       residue_wraps;

  assign residue_stepped = residue + 7'd29;
  assign residue_wraps = residue_stepped >= 7'd96;

  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      quadrant <= 2'd0;
      residue <= 7'd0;
    end else if (step[8]) begin
      if (residue_wraps) begin
        quadrant <= quadrant + 2'd2;
        residue <= residue_stepped - 7'd96;
      end else begin
        quadrant <= quadrant + 2'd1;
        residue <= residue_stepped;
      end
    end
  end

  // MULTIPLIER OPERANDS
  // Products in order: I.cos, Q.sin, Q.cos, I.sin, two cycles each. The sign of the sine or
  // cosine is moved onto the sample, so the table and the multiplier stay unsigned.
  logic               use_q;
  logic               use_sine;
  logic               use_residue;
  logic               negative;
  logic [6:0]         table_index;
  logic [9:0]         table_value;
  logic signed [12:0] operand;
  logic signed [12:0] multiplicand;
  logic [9:0]         multiplier;

  assign use_q = step[3] | step[4] | step[5] | step[6];
  assign use_sine = step[3] | step[4] | step[7] | step[8];
  assign use_residue = use_sine ^ quadrant[0];
  assign table_index = use_residue ? residue : 7'd96 - residue;
  assign negative = use_sine ? quadrant[1] : quadrant[1] ^ quadrant[0];
  assign operand = use_q ? 13'(input_q) : 13'(input_i);

  chan_sine_rom u_sine (
    .index (table_index),
    .value (table_value)
  );

  always_ff @(posedge work_clk) begin
    multiplicand <= negative ? -operand : operand;
    multiplier <= table_value;
  end

  // MULTIPLIER
  // Each product takes two passes through a 13 x 5 array, low half of the table value first.
  logic                high_half;
  logic [4:0]          multiplier_part;
  logic signed [16:0]  partial;
  logic signed [11:0]  partial_low;
  logic signed [17:0]  product_sum;
  logic signed [14:0]  product;

  assign high_half = step[3] | step[5] | step[7] | step[9];
  assign multiplier_part = high_half ? multiplier[9:5] : multiplier[4:0];
  assign product_sum = 18'(partial) + 18'(partial_low);
  assign product = product_sum[17:3];

  always_ff @(posedge work_clk) begin
    partial <= multiplicand * $signed({1'b0, multiplier_part});
    partial_low <= partial[16:5];
  end

  // MIXER OUTPUTS
  // AIS 1 is x.exp(+j phase), AIS 2 is x.exp(-j phase):
  // I0 = Ic - Qs, I1 = Ic + Qs, Q0 = Qc + Is, Q1 = Qc - Is.
  logic signed [14:0] product_x;
  logic signed [14:0] product_y;
  logic signed [14:0] combined;
  logic signed [14:0] mixed;

  // The sums stay within +-11,600, so 15 bits hold them.
  assign combined = (step[7] | step[12]) ? product_x - product_y : product_x + product_y;

  always_ff @(posedge work_clk) begin
    if (step[4] | step[8])
      product_x <= product;
    if (step[6] | step[10])
      product_y <= product;
    mixed <= combined;
  end

  // LOW-PASS FILTER
  // Taps 7 24 48 66 66 48 24 7 over 256, at least 45.9 dB down from 19.2 to 38.4 kHz, where
  // the other channel lies after mixing. Output m is complete with input sample 4m+3, and its
  // group delay is 3.5 input samples, so it stands for input time 4m - 0.5.
  // A sample adds to the output in progress (current) and to the one after it (following);
  // each holds the four streams I0, I1, Q0, Q1 in a ring that turns once per sample.
  logic        mac_enable;
  logic        mac_clk;
  logic [1:0]  mac_phase;   // input sample number mod 4
  logic signed [16:0] times_3;
  logic signed [17:0] times_7;
  logic signed [20:0] times_66;
  logic signed [22:0] current_term;
  logic signed [22:0] following_term;
  logic signed [22:0] current_sum;
  logic signed [22:0] following_sum;
  logic [3:0][22:0]   current;
  logic [3:0][22:0]   following;
  logic signed [22:0] current_head;
  logic signed [22:0] following_head;

  assign mac_enable = step[8] | step[9] | step[12] | step[13];

  clock_gate u_mac_gate (
    .clk         (clk),
    .enable      (mac_enable | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (mac_clk)
  );

  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n)
      mac_phase <= 2'd0;
    else if (step[13])
      mac_phase <= mac_phase + 2'd1;
  end

  assign times_3 = (17'(mixed) <<< 1) + 17'(mixed);
  assign times_7 = (18'(mixed) <<< 3) - 18'(mixed);
  assign times_66 = (21'(mixed) <<< 6) + (21'(mixed) <<< 1);

  always_comb begin
    case (mac_phase)
      2'd0: begin
        current_term = 23'(times_66);
        following_term = 23'(times_7);
      end
      2'd1: begin
        current_term = 23'(times_3) <<< 4;
        following_term = 23'(times_3) <<< 3;
      end
      2'd2: begin
        current_term = 23'(times_3) <<< 3;
        following_term = 23'(times_3) <<< 4;
      end
      default: begin
        current_term = 23'(times_7);
        following_term = 23'(times_66);
      end
    endcase
  end

  // The first sample of four starts the current outputs from the following ones and the
  // following from zero. Until then the finished outputs stay in the current ring, where the
  // ports read them.
  assign current_head = (mac_phase == 2'd0) ? following[0] : current[0];
  assign following_head = (mac_phase == 2'd0) ? 23'd0 : following[0];
  assign current_sum = current_head + current_term;
  assign following_sum = following_head + following_term;

  always_ff @(posedge mac_clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= '0;
      following <= '0;
    end else begin
      current <= {current_sum, current[3:1]};
      following <= {following_sum, following[3:1]};
    end
  end

  // OUTPUT
  // The sums stay within +-13,200 after the shift, so no saturation is needed. The outputs
  // hold from the strobe until the next sample reaches the filter, at least four cycles.
  // The clock gate ahead of this unit is open whenever step[13] or bb_valid
  // is set, so bb_valid_next is exact and the rings can plan around a write.
  assign bb_valid_next = step[13] & (mac_phase == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bb_valid <= 1'b0;
    else
      bb_valid <= bb_valid_next;
  end

  assign bb_i[0] = {current[0][22], current[0][22:8]};
  assign bb_i[1] = {current[1][22], current[1][22:8]};
  assign bb_q[0] = {current[2][22], current[2][22:8]};
  assign bb_q[1] = {current[3][22], current[3][22:8]};

  // ROOT CLOCK GATE REQUEST
  assign clock_request = work_enable | bb_valid | ~live | ~rst_n;

endmodule
