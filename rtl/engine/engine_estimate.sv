// Frequency, timing and carrier phase of a stored burst from its sample angles.
module engine_estimate (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [7:0]         words,              // ring words of the estimate pass

  // CONTROL
  input  logic               start,              // estimate pass begins
  output logic               done,               // results valid, held until the next start

  // SAMPLE ANGLES FROM THE CORDIC
  input  logic               angle_valid,
  input  logic [11:0]        angle,
  input  logic               angle_nonzero,
  input  logic [16:0]        angle_magnitude,

  // SUMS TO THE CORDIC
  output logic               sum_valid,
  output logic signed [15:0] sum_i,
  output logic signed [15:0] sum_q,

  // SURVIVOR MEMORY, USED AS ANGLE STORE
  output logic               store_enable,
  output logic               store_write,
  output logic [7:0]         store_addr,
  output logic [15:0]        store_write_data,
  input  logic [15:0]        store_data,         // registered read data, two cycles after the read

  // RESULTS
  output logic signed [15:0] frequency,          // 1/65536 turn per bit
  output logic [4:0]         fraction,           // bit boundary after the first sample, 1/32 bit
  output logic [10:0]        phase               // carrier phase, 1/4096 turn, modulo a half turn
);

  typedef enum logic [3:0] {
    IDLE,
    SAMPLES,
    SAMPLES_DRAIN,
    SOLVE_FEED,
    SOLVE_WAIT,
    LINE_READ,
    LINE_DRAIN,
    TIME_FEED,
    TIME_WAIT,
    FINISHED
  } state_t;

  state_t state;
  logic [8:0] count;                             // samples, sums or words of the current step
  logic [8:0] sample_total;
  logic [7:0] half_words;

  assign sample_total = {words, 1'b0};
  assign half_words = words >> 1;

  // SAMPLE STREAM
  logic [7:0] theta;
  logic [6:0] theta_even;
  logic       kept_even;
  logic [8:0] sample_index;
  logic [7:0] word_index;
  logic       training_pair;

  assign theta = 8'((angle + 12'd8) >> 4);
  assign word_index = sample_index[8:1];

  // The training sequence's phase repeats every four bits, whatever the
  // timing and NRZI level, so its pairs four bits apart turn by the carrier
  // alone. Pairs start on words 4 to 21, inside the training sequence and
  // clear of the ramp and the start flag for a start word 2 to 3 words ahead.
  assign training_pair = (sample_index >= 9'd16) & (sample_index <= 9'd51);

  // SIGNAL GATE
  // A short message leaves much of the window to noise, whose unit vectors
  // would weigh as much as the signal's. Samples below half the training
  // sequence's mean magnitude (samples 4 to 35) are left out of every sum.
  logic [21:0] level;
  logic        level_sample;
  logic        kept;

  assign level_sample = (sample_index >= 9'd4) & (sample_index <= 9'd35);
  assign kept = angle_nonzero & ((sample_index <= 9'd35) | (angle_magnitude >= {1'b0, level[21:6]}));

  always_ff @(posedge clk) begin
    if (start) begin
      level <= 22'd0;
    end else if ((state == SAMPLES) & angle_valid & level_sample) begin
      level <= level + 22'(angle_magnitude);
    end
  end

  // Only the seven low bits of an angle count in the line pass's squared
  // signal, so the eighth bit of each stored sample holds its gate.
  logic write_pair;

  assign write_pair = (state == SAMPLES) & angle_valid & sample_index[0];

  // PIPELINE TO THE TERMS
  logic [1:0] delay_valid;
  logic [7:0] delay_theta [0:1];
  logic [1:0] delay_kept;
  logic [1:0] delay_training;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= 2'd0;
    end else begin
      delay_valid <= {delay_valid[0], (state == SAMPLES) & angle_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_theta[0] <= theta;
    delay_theta[1] <= delay_theta[0];
    delay_kept <= {delay_kept[0], kept};
    delay_training <= {delay_training[0], training_pair};
    if (angle_valid & ~sample_index[0]) begin
      theta_even <= theta[6:0];
      kept_even <= kept;
    end
  end

  // LAG LINE OF EIGHT SAMPLES
  logic [7:0] lag_theta [0:7];
  logic [7:0] lag_kept;
  logic       take;
  logic [7:0] current;
  logic       current_kept;

  assign take = delay_valid[1];
  assign current = delay_theta[1];
  assign current_kept = delay_kept[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_kept <= 8'd0;
    end else if (start) begin
      lag_kept <= 8'd0;
    end else if (take) begin
      lag_kept <= {lag_kept[6:0], current_kept};
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      lag_theta[0] <= current;
      for (int i = 1; i < 8; i++) begin
        lag_theta[i] <= lag_theta[i-1];
      end
    end
  end

  // LINE PASS ANGLES
  logic        line_read;
  logic [1:0]  line_valid;
  logic [1:0]  line_second;
  logic        line_odd_word;
  logic [16:0] line_even;                        // phase of the even sample, 1/131072 turn
  logic [16:0] line_odd;
  logic [7:0]  psi_even;
  logic [7:0]  psi_odd;

  assign line_read = (state == LINE_READ);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= 2'd0;
    end else begin
      line_valid <= {line_valid[0], line_read};
    end
  end

  always_ff @(posedge clk) begin
    line_second <= {line_second[0], count[7:0] >= half_words};
  end

  // The accumulators start half an output step high, so truncation rounds.
  always_ff @(posedge clk) begin
    if (line_read & (count == 9'd0)) begin
      line_even <= 17'd256;
      line_odd <= 17'd256 + 17'(frequency);
      line_odd_word <= 1'b0;
    end else if (line_valid[1]) begin
      line_even <= line_even + 17'({frequency, 1'b0});
      line_odd <= line_odd + 17'({frequency, 1'b0});
      line_odd_word <= ~line_odd_word;
    end
  end

  assign psi_even = store_data[15:8] - line_even[16:9];
  assign psi_odd = store_data[7:0] - line_odd[16:9];

  // TERMS
  logic [7:0] term_angle [0:3];
  logic [3:0] term_enable;

  always_comb begin
    if (line_valid[1]) begin
      term_angle[0] = {psi_even[6:0], 1'b0} - {line_odd_word, 7'd0};
      term_angle[1] = {psi_odd[6:0], 1'b0} - {line_odd_word, 7'd64};
      term_angle[2] = {psi_even[6:0], 1'b0} + {line_odd_word, 7'd0};
      term_angle[3] = {psi_odd[6:0], 1'b0} + {line_odd_word, 7'd64};
      term_enable = {store_data[7], store_data[15], store_data[7], store_data[15]};
    end else begin
      term_angle[0] = current - lag_theta[7];
      term_angle[1] = 8'd0;
      term_angle[2] = 8'd0;
      term_angle[3] = 8'd0;
      term_enable = {3'd0, take & current_kept & lag_kept[7] & delay_training[1]};
    end
  end

  logic signed [4:0] term_cosine [0:3];
  logic signed [4:0] term_sine [0:3];

  for (genvar c = 0; c < 4; c++) begin : g_unit
    engine_unit_vector u_unit (
      .angle      (term_angle[c]),
      .cosine_out (term_cosine[c]),
      .sine_out   (term_sine[c])
    );
  end

  logic signed [4:0] held_cosine [0:3];
  logic signed [4:0] held_sine [0:3];
  logic [3:0]        held_enable;
  logic              held_line;
  logic              held_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_enable <= 4'd0;
      held_line <= 1'b0;
    end else begin
      held_enable <= term_enable & {4{take | line_valid[1]}};
      held_line <= line_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    held_second <= line_second[1];
    for (int c = 0; c < 4; c++) begin
      held_cosine[c] <= term_cosine[c];
      held_sine[c] <= term_sine[c];
    end
  end

  // ACCUMULATORS
  // The sample pass sums the training pairs in sum 0. The line pass sums
  // each half of the burst apart, so that a frequency error turns the two
  // halves alike and leaves their timing offsets in step.
  // 456 terms of at most 15 fit in 14 bits.
  logic signed [13:0] sum_cosine [0:3];
  logic signed [13:0] sum_sine [0:3];
  logic signed [13:0] gated_cosine [0:3];
  logic signed [13:0] gated_sine [0:3];
  logic [1:0]         line_sum;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      gated_cosine[c] = held_enable[c] ? 14'(held_cosine[c]) : 14'sd0;
      gated_sine[c] = held_enable[c] ? 14'(held_sine[c]) : 14'sd0;
    end
  end

  assign line_sum = {held_second, 1'b0};

  always_ff @(posedge clk) begin
    if (start | (state == SOLVE_WAIT)) begin
      for (int c = 0; c < 4; c++) begin
        sum_cosine[c] <= 14'sd0;
        sum_sine[c] <= 14'sd0;
      end
    end else if (held_line) begin
      sum_cosine[line_sum] <= sum_cosine[line_sum] + gated_cosine[0] + gated_cosine[1];
      sum_sine[line_sum] <= sum_sine[line_sum] + gated_sine[0] + gated_sine[1];
      sum_cosine[line_sum + 2'd1] <= sum_cosine[line_sum + 2'd1] + gated_cosine[2] + gated_cosine[3];
      sum_sine[line_sum + 2'd1] <= sum_sine[line_sum + 2'd1] + gated_sine[2] + gated_sine[3];
    end else begin
      sum_cosine[0] <= sum_cosine[0] + gated_cosine[0];
      sum_sine[0] <= sum_sine[0] + gated_sine[0];
    end
  end

  // SUMS TO THE CORDIC
  assign sum_valid = (state == SOLVE_FEED) | (state == TIME_FEED);
  assign sum_i = 16'(sum_cosine[count[1:0]]);
  assign sum_q = 16'(sum_sine[count[1:0]]);

  // TIMING AND PHASE
  // The two halves' offsets between the sums are averaged as angles; the
  // carrier phase comes from the first half, nearest the trellis's start.
  logic [3:0]  angle_count;
  logic [11:0] upper_angle;
  logic [11:0] second_upper;
  logic [11:0] first_offset;
  logic [11:0] second_offset;
  logic [11:0] offset;
  logic [5:0]  rounded;
  logic [12:0] offset_wide;
  logic [12:0] doubled;

  assign second_offset = angle - second_upper;
  assign offset = first_offset + 12'(signed'(second_offset - first_offset) >>> 1);
  assign rounded = 6'(({1'b0, offset} + 13'd64) >> 7);
  assign offset_wide = rounded[5] ? {1'b1, offset} : {1'b0, offset};
  assign doubled = {upper_angle, 1'b0} + offset_wide;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency <= 16'sd0;
      fraction <= 5'd0;
      phase <= 11'd0;
      upper_angle <= 12'd0;
      second_upper <= 12'd0;
      first_offset <= 12'd0;
    end else if ((state == SOLVE_WAIT) & angle_valid) begin
      frequency <= 16'(signed'(angle)) <<< 2;
    end else if ((state == TIME_WAIT) & angle_valid) begin
      case (angle_count[1:0])
        2'd0: upper_angle <= angle;
        2'd1: first_offset <= angle - upper_angle;
        2'd2: second_upper <= angle;
        default: begin
          fraction <= rounded[4:0];
          phase <= doubled[12:2];
        end
      endcase
    end
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= 9'd0;
      sample_index <= 9'd0;
      angle_count <= 4'd0;
    end else if (start) begin
      state <= SAMPLES;
      count <= 9'd0;
      sample_index <= 9'd0;
    end else begin
      case (state)
        SAMPLES: begin
          if (angle_valid) begin
            sample_index <= sample_index + 9'd1;
            if (sample_index == sample_total - 9'd1) begin
              state <= SAMPLES_DRAIN;
            end
          end
        end
        SAMPLES_DRAIN: begin
          count <= count + 9'd1;
          if (count == 9'd3) begin
            state <= SOLVE_FEED;
            count <= 9'd0;
          end
        end
        SOLVE_FEED: begin
          state <= SOLVE_WAIT;
        end
        SOLVE_WAIT: begin
          if (angle_valid) begin
            state <= LINE_READ;
            count <= 9'd0;
          end
        end
        LINE_READ: begin
          count <= count + 9'd1;
          if (count == {1'b0, words} - 9'd1) begin
            state <= LINE_DRAIN;
            count <= 9'd0;
          end
        end
        LINE_DRAIN: begin
          count <= count + 9'd1;
          if (count == 9'd3) begin
            state <= TIME_FEED;
            count <= 9'd0;
          end
        end
        TIME_FEED: begin
          count <= count + 9'd1;
          angle_count <= 4'd0;
          if (count == 9'd3) begin
            state <= TIME_WAIT;
          end
        end
        TIME_WAIT: begin
          if (angle_valid) begin
            angle_count <= angle_count + 4'd1;
            if (angle_count == 4'd3) begin
              state <= FINISHED;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign done = (state == FINISHED);

  // STORE PORT
  always_comb begin
    store_enable = 1'b0;
    store_write = 1'b0;
    store_addr = count[7:0];
    store_write_data = {kept_even, theta_even, kept, theta[6:0]};
    if (write_pair) begin
      store_enable = 1'b1;
      store_write = 1'b1;
      store_addr = word_index;
    end else if (line_read) begin
      store_enable = 1'b1;
    end
  end

endmodule
