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
    SOLVE_LAST,
    LINE_READ,
    LINE_DRAIN,
    TIME_FEED,
    TIME_WAIT,
    FINISHED
  } state_t;

  state_t state;
  logic [8:0] count;                             // samples, sums or words of the current step
  logic [8:0] sample_total;

  assign sample_total = {words, 1'b0};

  // SAMPLE STREAM
  logic [6:0] theta;
  logic [6:0] theta_even;
  logic       kept_even;
  logic [8:0] sample_index;
  logic [7:0] word_index;
  logic       partner_needed;

  assign theta = 7'((angle + 12'd8) >> 4);
  assign word_index = sample_index[8:1];
  assign partner_needed = word_index[0] ? (word_index >= 8'd32) : (word_index >= 8'd16);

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

  // Lags of 16 and 32 bits come from the store, on even and odd words in turn.
  // Only the seven low bits of an angle count in the squared signal, so the
  // eighth bit of each stored sample holds its gate.
  // The partner is read when the even sample leaves the CORDIC and the new
  // pair is written one cycle later, so reads and writes never meet.
  logic       read_partner;
  logic       write_pair;
  logic [7:0] partner_addr;

  assign read_partner = (state == SAMPLES) & angle_valid & ~sample_index[0] & partner_needed;
  assign write_pair = (state == SAMPLES) & angle_valid & sample_index[0];
  assign partner_addr = word_index[0] ? word_index - 8'd32 : word_index - 8'd16;

  // Samples wait two cycles for their partner.
  logic [1:0] delay_valid;
  logic [6:0] delay_theta [0:1];
  logic [1:0] delay_kept;
  logic [1:0] delay_odd;
  logic [1:0] delay_odd_word;
  logic [1:0] delay_partner;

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
    delay_odd <= {delay_odd[0], sample_index[0]};
    delay_odd_word <= {delay_odd_word[0], word_index[0]};
    delay_partner <= {delay_partner[0], partner_needed};
    if (angle_valid & ~sample_index[0]) begin
      theta_even <= theta;
      kept_even <= kept;
    end
  end

  // LAG LINE OF EIGHT SAMPLES
  logic [6:0] lag_theta [0:7];
  logic [7:0] lag_kept;
  logic       take;
  logic [6:0] current;
  logic       current_kept;
  logic [7:0] stored;                            // gate and angle of the partner

  assign take = delay_valid[1];
  assign current = delay_theta[1];
  assign current_kept = delay_kept[1];
  assign stored = delay_odd[1] ? store_data[7:0] : store_data[15:8];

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
      term_angle[0] = {current - lag_theta[1], 1'b0};
      term_angle[1] = {current - lag_theta[7], 1'b0};
      term_angle[2] = {current - stored[6:0], 1'b0};
      term_angle[3] = {current - lag_theta[3], 1'b0};
      term_enable[0] = take & current_kept & lag_kept[1];
      term_enable[1] = take & current_kept & lag_kept[7];
      term_enable[2] = take & current_kept & delay_partner[1] & stored[7];
      term_enable[3] = take & current_kept & lag_kept[3];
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
  logic              held_odd_word;
  logic              held_odd_sample;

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
    held_odd_word <= delay_odd_word[1];
    held_odd_sample <= delay_odd[1];
    for (int c = 0; c < 4; c++) begin
      held_cosine[c] <= term_cosine[c];
      held_sine[c] <= term_sine[c];
    end
  end

  // ACCUMULATORS
  // Each lag of 1, 2, 4, 16 and 32 bits has a sum for the even and one for
  // the odd samples (sum 2 x lag + phase), since the sign of a sum of doubled
  // differences moves with the data at a sample phase away from the bit's
  // edges. 456 terms of at most 15 fit in 14 bits.
  logic signed [13:0] sum_cosine [0:9];
  logic signed [13:0] sum_sine [0:9];
  logic signed [13:0] gated_cosine [0:3];
  logic signed [13:0] gated_sine [0:3];
  logic [1:0]         add_stored;          // stored lag of 16 or of 32 bits
  logic [3:0]         lag_sum [0:4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      gated_cosine[c] = held_enable[c] ? 14'(held_cosine[c]) : 14'sd0;
      gated_sine[c] = held_enable[c] ? 14'(held_sine[c]) : 14'sd0;
    end
  end

  assign add_stored = {held_odd_word, ~held_odd_word} & {2{held_enable[2]}};

  for (genvar lag = 0; lag < 5; lag++) begin : g_lag_sum
    assign lag_sum[lag] = {3'(lag), held_odd_sample};
  end

  // In the line pass the four channels pair up into the two line sums.
  always_ff @(posedge clk) begin
    if (start | (state == SOLVE_WAIT)) begin
      for (int c = 0; c < 10; c++) begin
        sum_cosine[c] <= 14'sd0;
        sum_sine[c] <= 14'sd0;
      end
    end else if (held_line) begin
      sum_cosine[0] <= sum_cosine[0] + gated_cosine[0] + gated_cosine[1];
      sum_sine[0] <= sum_sine[0] + gated_sine[0] + gated_sine[1];
      sum_cosine[1] <= sum_cosine[1] + gated_cosine[2] + gated_cosine[3];
      sum_sine[1] <= sum_sine[1] + gated_sine[2] + gated_sine[3];
    end else begin
      sum_cosine[lag_sum[0]] <= sum_cosine[lag_sum[0]] + gated_cosine[0];
      sum_sine[lag_sum[0]] <= sum_sine[lag_sum[0]] + gated_sine[0];
      sum_cosine[lag_sum[1]] <= sum_cosine[lag_sum[1]] + gated_cosine[3];
      sum_sine[lag_sum[1]] <= sum_sine[lag_sum[1]] + gated_sine[3];
      sum_cosine[lag_sum[2]] <= sum_cosine[lag_sum[2]] + gated_cosine[1];
      sum_sine[lag_sum[2]] <= sum_sine[lag_sum[2]] + gated_sine[1];
      if (add_stored[0]) begin
        sum_cosine[lag_sum[3]] <= sum_cosine[lag_sum[3]] + gated_cosine[2];
        sum_sine[lag_sum[3]] <= sum_sine[lag_sum[3]] + gated_sine[2];
      end
      if (add_stored[1]) begin
        sum_cosine[lag_sum[4]] <= sum_cosine[lag_sum[4]] + gated_cosine[2];
        sum_sine[lag_sum[4]] <= sum_sine[lag_sum[4]] + gated_sine[2];
      end
    end
  end

  // SUMS TO THE CORDIC
  assign sum_valid = (state == SOLVE_FEED) | (state == TIME_FEED);
  // The count runs past the last sum in the line pass, where no sum is fed,
  // so the index stays on the sums.
  logic [3:0] feed_index;

  assign feed_index = (count[3:0] > 4'd9) ? 4'd9 : count[3:0];
  assign sum_i = 16'(sum_cosine[feed_index]);
  assign sum_q = 16'(sum_sine[feed_index]);

  // FREQUENCY STEPS
  // Each lag's sums turn at 2, 4, 8, 32 or 64 times the frequency, with a
  // sign that moves with the data. Doubling the angle of the stronger
  // phase's sum removes the sign, so the steps turn at 4, 8, 16, 64 and 128
  // times the frequency, and every step removes the ambiguity of the next
  // from the estimate so far.
  logic [3:0]  angle_count;
  logic        solve_angle;
  logic [11:0] even_angle;
  logic [16:0] even_magnitude;
  logic        chosen_valid;
  logic [2:0]  chosen_lag;
  logic [11:0] chosen_angle;               // doubled, 1/4096 turn
  logic [16:0] chosen_magnitude;
  logic [16:0] coarse_magnitude;
  logic        coarse_weak;
  logic [15:0] residual;

  // The first angles return while the last sums are still fed.
  assign solve_angle = ((state == SOLVE_FEED) | (state == SOLVE_WAIT)) & angle_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen_valid <= 1'b0;
    end else begin
      chosen_valid <= solve_angle & angle_count[0];
    end
  end

  always_ff @(posedge clk) begin
    if (solve_angle) begin
      if (!angle_count[0]) begin
        even_angle <= angle;
        even_magnitude <= angle_magnitude;
      end else begin
        chosen_lag <= angle_count[3:1];
        if (even_magnitude >= angle_magnitude) begin
          chosen_angle <= {even_angle[10:0], 1'b0};
          chosen_magnitude <= even_magnitude;
        end else begin
          chosen_angle <= {angle[10:0], 1'b0};
          chosen_magnitude <= angle_magnitude;
        end
      end
    end
  end

  logic [2:0] step_shift;

  always_comb begin
    case (chosen_lag)
      3'd1: step_shift = 3'd3;
      3'd2: step_shift = 3'd4;
      3'd3: step_shift = 3'd6;
      default: step_shift = 3'd7;
    endcase
  end

  assign residual = {chosen_angle, 4'd0} - 16'(frequency <<< step_shift);

  // Near a quarter bit of timing the one-bit sums of a payload with few
  // ones nearly vanish and their angle is unsound. The coarse step then
  // takes the two-bit estimate nearest zero, within 600 Hz.
  always_ff @(posedge clk) begin
    if (chosen_valid & (chosen_lag == 3'd0)) begin
      coarse_magnitude <= chosen_magnitude;
    end
  end

  assign coarse_weak = {coarse_magnitude, 3'd0} < {3'd0, chosen_magnitude};

  // TIMING AND PHASE
  logic [11:0] upper_angle;
  logic [11:0] offset;
  logic [5:0]  rounded;
  logic [12:0] offset_wide;
  logic [12:0] doubled;

  assign offset = angle - upper_angle;
  assign rounded = 6'(({1'b0, offset} + 13'd64) >> 7);
  assign offset_wide = rounded[5] ? {1'b1, offset} : {1'b0, offset};
  assign doubled = {upper_angle, 1'b0} + offset_wide;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency <= 16'sd0;
      fraction <= 5'd0;
      phase <= 11'd0;
      upper_angle <= 12'd0;
    end else if (chosen_valid) begin
      if (chosen_lag == 3'd0) begin
        frequency <= 16'(signed'(chosen_angle)) <<< 2;
      end else if ((chosen_lag == 3'd1) & coarse_weak) begin
        frequency <= 16'(signed'(chosen_angle)) <<< 1;
      end else begin
        frequency <= frequency + (signed'(residual) >>> step_shift);
      end
    end else if ((state == TIME_WAIT) & angle_valid) begin
      if (angle_count == 4'd0) begin
        upper_angle <= angle;
      end else begin
        fraction <= rounded[4:0];
        phase <= doubled[12:2];
      end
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
          angle_count <= 4'd0;
          if (count == 9'd3) begin
            state <= SOLVE_FEED;
            count <= 9'd0;
          end
        end
        SOLVE_FEED: begin
          count <= count + 9'd1;
          if (angle_valid) begin
            angle_count <= angle_count + 4'd1;
          end
          if (count == 9'd9) begin
            state <= SOLVE_WAIT;
          end
        end
        SOLVE_WAIT: begin
          if (angle_valid) begin
            angle_count <= angle_count + 4'd1;
            if (angle_count == 4'd9) begin
              state <= SOLVE_LAST;
            end
          end
        end
        SOLVE_LAST: begin
          state <= LINE_READ;
          count <= 9'd0;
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
          if (count == 9'd1) begin
            state <= TIME_WAIT;
          end
        end
        TIME_WAIT: begin
          if (angle_valid) begin
            angle_count <= angle_count + 4'd1;
            if (angle_count == 4'd1) begin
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
    store_write_data = {kept_even, theta_even, kept, theta};
    if (read_partner) begin
      store_enable = 1'b1;
      store_addr = partner_addr;
    end else if (write_pair) begin
      store_enable = 1'b1;
      store_write = 1'b1;
      store_addr = word_index;
    end else if (line_read) begin
      store_enable = 1'b1;
    end
  end

endmodule
