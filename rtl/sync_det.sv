// Sync detector of one stream: differential demodulation and training sequence correlation.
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

  // Training sequence and start flag, first bit received in bit 31.
  localparam logic [31:0] SYNC_PATTERN = 32'b0101_0101_0101_0101_0101_0101_0111_1110;

  // PIPELINE
  // Each strobe walks through vector scaling, data bit, match count and peak search, so hit
  // follows its strobe by four cycles.
  logic stage_vector;
  logic stage_count;
  logic stage_peak;
  logic work_enable;
  logic work_clk;
  logic history_clk;

  assign work_enable = bb_valid | stage_vector | stage_count | stage_peak | hit;

  clock_gate u_work_gate (
    .clk         (clk),
    .enable      (work_enable | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (work_clk)
  );

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (stage_vector | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_vector <= 1'b0;
      stage_count <= 1'b0;
      stage_peak <= 1'b0;
    end else begin
      stage_vector <= bb_valid;
      stage_count <= stage_vector;
      stage_peak <= stage_count;
    end
  end

  // VECTOR SCALING
  // Each sample is scaled by a power of two so that its larger component fills 5 bits and
  // the sign. The sense of rotation needs only the direction, and 6 bits keep it within about
  // 2 degrees at any amplitude. Magnitudes are one's complements, which is close enough for
  // the leading one.
  logic [14:0]       magnitude_i;
  logic [14:0]       magnitude_q;
  logic [14:0]       span;
  logic signed [5:0] scaled_i;
  logic signed [5:0] scaled_q;
  logic signed [5:0] vector_i;
  logic signed [5:0] vector_q;

  assign magnitude_i = bb_i[14:0] ^ {15{bb_i[15]}};
  assign magnitude_q = bb_q[14:0] ^ {15{bb_q[15]}};
  assign span = magnitude_i | magnitude_q;

  always_comb begin
    scaled_i = bb_i[5:0];
    scaled_q = bb_q[5:0];
    for (int s = 1; s <= 10; s++) begin
      if (span[s + 4]) begin
        scaled_i = bb_i[s +: 6];
        scaled_q = bb_q[s +: 6];
      end
    end
  end

  always_ff @(posedge work_clk) begin
    vector_i <= scaled_i;
    vector_q <= scaled_q;
  end

  // DATA BITS
  // The level is the sense of rotation over one bit (two samples), the sign of the cross
  // product, and a data bit is the NRZI decode of two levels one bit apart. Samples alternate
  // between the two bit phases, so one chain holds both and every second bit belongs to the
  // newest phase.
  logic [1:0][5:0]    history_i;
  logic [1:0][5:0]    history_q;
  logic signed [11:0] turn_forward;
  logic signed [11:0] turn_back;
  logic [1:0]         level_history;
  logic               level;
  logic [62:0]        data_bits;

  assign turn_forward = vector_q * $signed(history_i[1]);
  assign turn_back = vector_i * $signed(history_q[1]);
  assign level = turn_forward > turn_back;

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      history_i <= '0;
      history_q <= '0;
      level_history <= '0;
      data_bits <= '0;
    end else begin
      history_i <= {history_i[0], vector_i};
      history_q <= {history_q[0], vector_q};
      level_history <= {level_history[0], level};
      data_bits <= {data_bits[61:0], ~(level ^ level_history[1])};
    end
  end

  // MATCH COUNT
  logic [31:0]      agree;
  logic [15:0][1:0] pair_count;
  logic [7:0][2:0]  quad_count;
  logic [3:0][3:0]  octet_count;
  logic [1:0][4:0]  half_count;
  logic [5:0]       count;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      agree[k] = ~(data_bits[2 * k] ^ SYNC_PATTERN[k]);
    end
    for (int k = 0; k < 16; k++) begin
      pair_count[k] = {1'b0, agree[2 * k]} + {1'b0, agree[2 * k + 1]};
    end
    for (int k = 0; k < 8; k++) begin
      quad_count[k] = {1'b0, pair_count[2 * k]} + {1'b0, pair_count[2 * k + 1]};
    end
    for (int k = 0; k < 4; k++) begin
      octet_count[k] = {1'b0, quad_count[2 * k]} + {1'b0, quad_count[2 * k + 1]};
    end
    for (int k = 0; k < 2; k++) begin
      half_count[k] = {1'b0, octet_count[2 * k]} + {1'b0, octet_count[2 * k + 1]};
    end
  end

  always_ff @(posedge work_clk) begin
    count <= {1'b0, half_count[0]} + {1'b0, half_count[1]};
  end

  // PEAK SEARCH
  // The first crossing opens a window over both phases that closes 12 bits (24 samples) after
  // the best count, and the first of equal counts is the peak. The window is that long because
  // copies of the pattern shifted by an even number of bits reach the threshold on noise and
  // ramp-up bits up to about 12 bits ahead of the peak. hit_age is therefore always 24.
  // After the hit nothing is taken for 39 samples, until 32 bits past the peak, when the whole
  // pattern has left the correlator. Its copies shifted by up to 24 bits still come within a
  // few bits of the threshold on the burst's own data.
  localparam logic [5:0] WINDOW = 6'd24;
  localparam logic [5:0] HOLD_OFF = 6'd39;

  logic       window;
  logic [5:0] left;       // samples to the end of the window or hold-off
  logic [5:0] best;
  logic       crossing;
  logic       better;
  logic       closing;

  assign crossing = count >= threshold;
  assign better = count > best;
  assign closing = window & ~better & (left == 6'd1);

  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= 1'b0;
      left <= 6'd0;
      best <= 6'd0;
      hit <= 1'b0;
    end else begin
      hit <= stage_peak & closing;
      if (stage_peak) begin
        if (window) begin
          if (better) begin
            best <= count;
            left <= WINDOW;
          end else if (closing) begin
            window <= 1'b0;
            left <= HOLD_OFF;
          end else begin
            left <= left - 6'd1;
          end
        end else if (left != 6'd0) begin
          left <= left - 6'd1;
        end else if (crossing) begin
          window <= 1'b1;
          left <= WINDOW;
          best <= count;
        end
      end
    end
  end

  assign hit_age = WINDOW;

  // ROOT CLOCK GATE REQUEST
  assign clock_request = work_enable | ~rst_n;

endmodule
