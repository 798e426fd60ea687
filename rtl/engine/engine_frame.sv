// NRZI decoding, flags, unstuffing, frame check and the message record.
module engine_frame (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [7:0]  steps,             // detected symbols in the survivor memory
  input  logic [2:0]  stream,
  input  logic [31:0] timestamp,

  // SURVIVOR MEMORY: SYMBOL WORDS IN, PAYLOAD THROUGH
  output logic        mem_enable,
  output logic        mem_write,
  output logic [7:0]  mem_addr,
  output logic [15:0] mem_write_data,
  input  logic [15:0] mem_data,          // registered read data, two cycles after the read

  // START FLAG POSITION
  output logic        flag_found,
  output logic [5:0]  flag_offset,       // end symbol less the nominal one, two's complement

  // OUTCOME
  output logic        crc_error,
  output logic        length_error,
  output logic        finished,          // record written or burst rejected

  // RECORD
  output logic [31:0] msg_data,
  output logic        msg_valid,
  input  logic        msg_ready,
  output logic        msg_last
);

  localparam logic [15:0] GOOD_RESIDUE = 16'hF0B8;
  localparam logic [7:0]  FLAG_FIRST = 8'd16;    // symbol numbers where the start flag may end
  localparam logic [7:0]  FLAG_LAST = 8'd48;

  // The start flag ends at this symbol when the training sequence begins two
  // to three words after the job's start word.
  localparam logic [7:0]  FLAG_NOMINAL = 8'd33;

  // The slot's last bit lies this many symbols after the start flag's end.
  // The trellis pass decodes past it, so an end flag later than that fails
  // the length check here rather than at the end of the symbols.
  localparam logic [7:0]  FRAME_SYMBOLS = 8'd216;

  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    SEARCH,
    FRAME,
    ALIGN,
    RECORD
  } state_t;

  state_t state;

  // SYMBOL STREAM
  logic [15:0] word;
  logic [3:0]  bit_index;
  logic [3:0]  group;
  logic [7:0]  symbol;                 // number of the symbol in word[bit_index]
  logic [1:0]  arriving;
  logic        previous;
  logic        level;
  logic        nrzi;
  logic        running;
  logic        prefetch;
  logic        last_symbol;

  assign running = (state == SEARCH) | (state == FRAME);
  assign level = word[bit_index];
  assign nrzi = (level == previous);
  assign last_symbol = (symbol == steps);

  // A payload write takes the memory from the prefetch of the next symbol
  // word, which then goes a cycle later and still arrives in time.
  logic first_read_done;
  logic chunk_write;
  logic prefetch_late;

  assign prefetch = running & ~chunk_write & ((bit_index == 4'd12) | ((bit_index == 4'd13) & prefetch_late));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arriving <= 2'd0;
      prefetch_late <= 1'b0;
    end else begin
      arriving <= {arriving[0], mem_enable & ~mem_write};
      prefetch_late <= running & chunk_write & (bit_index == 4'd12);
    end
  end

  // FRAME STATE
  logic [6:0]   flag_shift;
  logic [2:0]   ones;
  logic [22:0]  delay;                 // seven flag bits, then sixteen check bits
  logic [7:0]   pushed;
  logic [15:0]  crc;
  logic [7:0]   length;
  logic [7:0]   frame_left;            // symbols to the slot's last bit, the current one included
  logic [4:0]   align_left;
  logic [3:0]   words_left;          // record words still to send, the current one included
  logic [2:0]   payload_words;
  logic         sending_payload;
  logic         push;
  logic         push_bit;
  logic         end_flag;
  logic         abort;
  logic [7:0]   flag_next;
  logic         flag_match;

  assign flag_next = {flag_shift[6:0], nrzi};
  assign flag_match = (state == SEARCH) & (flag_next == 8'h7E) & (symbol >= FLAG_FIRST) & (symbol <= FLAG_LAST);
  assign abort = (state == FRAME) & nrzi & (ones == 3'd6);
  assign end_flag = (state == FRAME) & ~nrzi & (ones == 3'd6);
  assign push = (state == FRAME) & (nrzi ? (ones != 3'd6) : (ones < 3'd5));
  assign push_bit = nrzi;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      first_read_done <= 1'b0;
      bit_index <= 4'd0;
      group <= 4'd0;
      symbol <= 8'd0;
      ones <= 3'd0;
      pushed <= 8'd0;
      crc_error <= 1'b0;
      length_error <= 1'b0;
      finished <= 1'b0;
      flag_found <= 1'b0;
      length <= 8'd0;
      align_left <= 5'd0;
      words_left <= 4'd0;
    end else begin
      crc_error <= 1'b0;
      length_error <= 1'b0;
      finished <= 1'b0;
      flag_found <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= FETCH;
            first_read_done <= 1'b0;
            group <= 4'd0;
            bit_index <= 4'd0;
            symbol <= 8'd1;
            ones <= 3'd0;
            pushed <= 8'd0;
          end
        end
        FETCH: begin
          first_read_done <= 1'b1;
          if (arriving[1]) begin
            state <= SEARCH;
          end
        end
        SEARCH, FRAME: begin
          bit_index <= bit_index + 4'd1;
          symbol <= symbol + 8'd1;
          if (bit_index == 4'd15) begin
            group <= group + 4'd1;
          end
          if (state == SEARCH) begin
            if (flag_match) begin
              state <= FRAME;
              flag_found <= 1'b1;
            end else if (symbol >= FLAG_LAST) begin
              state <= IDLE;
              crc_error <= 1'b1;
              finished <= 1'b1;
            end
          end else begin
            if (nrzi) begin
              ones <= ones + 3'd1;
            end else begin
              ones <= 3'd0;
            end
            if (push) begin
              pushed <= pushed + 8'd1;
            end
            if (abort | (end_flag & ((pushed < 8'd23) | (crc != GOOD_RESIDUE)))) begin
              state <= IDLE;
              crc_error <= 1'b1;
              finished <= 1'b1;
            end else if (end_flag) begin
              state <= ALIGN;
              length <= pushed - 8'd23;
              align_left <= 5'(8'd23 - pushed);
            end else if ((push & (pushed == 8'd191)) | last_symbol | (frame_left == 8'd1)) begin
              state <= IDLE;
              length_error <= 1'b1;
              finished <= 1'b1;
            end
          end
        end
        ALIGN: begin
          if (align_left == 5'd0) begin
            state <= RECORD;
            words_left <= {1'b0, payload_words} + 4'd2;
          end else begin
            align_left <= align_left - 5'd1;
          end
        end
        RECORD: begin
          if (msg_valid & msg_ready) begin
            words_left <= words_left - 4'd1;
            if (msg_last) begin
              state <= IDLE;
              finished <= 1'b1;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // DATAPATH
  always_ff @(posedge clk) begin
    if ((state == FETCH) & arriving[1]) begin
      word <= mem_data;
    end else if (running & (bit_index == 4'd15)) begin
      word <= mem_data;
    end
    if (running) begin
      previous <= level;
      flag_shift <= flag_next[6:0];
    end
    if (flag_match) begin
      frame_left <= FRAME_SYMBOLS;
    end else if (state == FRAME) begin
      frame_left <= frame_left - 8'd1;
    end
    if (flag_match) begin
      flag_offset <= 6'(symbol - FLAG_NOMINAL);
      crc <= 16'hFFFF;
    end else if (push & (pushed >= 8'd7)) begin
      crc <= {1'b0, crc[15:1]} ^ ((crc[0] ^ delay[6]) ? 16'h8408 : 16'h0000);
    end
    if (push) begin
      delay <= {delay[21:0], push_bit};
    end
  end

  // PAYLOAD CHUNKS
  // Payload bits, and zeros up to a whole record word, go to the memory in
  // chunks of sixteen at addresses 1 to 12. Those held decisions, and the
  // symbol words stay at multiples of sixteen.
  logic [15:0] chunk;
  logic [3:0]  chunk_bits;
  logic [3:0]  chunk_addr;
  logic        chunk_shift;

  assign chunk_shift = (push & (pushed >= 8'd23)) | ((state == ALIGN) & (align_left != 5'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_bits <= 4'd0;
      chunk_addr <= 4'd1;
      chunk_write <= 1'b0;
    end else begin
      chunk_write <= chunk_shift & (chunk_bits == 4'd15);
      if (start) begin
        chunk_bits <= 4'd0;
        chunk_addr <= 4'd1;
      end else begin
        if (chunk_shift) begin
          chunk_bits <= chunk_bits + 4'd1;
        end
        if (chunk_write) begin
          chunk_addr <= chunk_addr + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_shift) begin
      chunk <= {chunk[14:0], (state == FRAME) & delay[22]};
    end
  end

  // RECORD WORDS
  // Each payload word is read back as two chunks, the first into a register
  // and the second left in the memory's output register.
  logic        pair_start;
  logic [1:0]  pair_step;
  logic [3:0]  pair_addr;
  logic [15:0] upper;
  logic        pair_ready;

  assign payload_words = 3'(({1'b0, length} + 9'd31) >> 5);
  assign sending_payload = (words_left <= {1'b0, payload_words});
  assign msg_valid = (state == RECORD) & (~sending_payload | pair_ready);
  assign msg_last = msg_valid & (words_left == 4'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_start <= 1'b0;
      pair_step <= 2'd0;
      pair_addr <= 4'd1;
      pair_ready <= 1'b0;
    end else begin
      pair_start <= ((state == ALIGN) & (align_left == 5'd0))
                    | (msg_valid & msg_ready & sending_payload & ~msg_last);
      pair_step <= {pair_step[0], pair_start};
      if (start) begin
        pair_addr <= 4'd1;
      end else if (pair_step[0]) begin
        pair_addr <= pair_addr + 4'd2;
      end
      if (start) begin
        pair_ready <= 1'b0;
      end else if (pair_step[1]) begin
        pair_ready <= 1'b1;
      end else if (msg_valid & msg_ready & sending_payload) begin
        pair_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_step[1]) begin
      upper <= mem_data;
    end
  end

  always_comb begin
    if (words_left == {1'b0, payload_words} + 4'd2) begin
      msg_data = {stream, 21'd0, length};
    end else if (words_left == {1'b0, payload_words} + 4'd1) begin
      msg_data = timestamp;
    end else begin
      msg_data = {upper, mem_data};
    end
  end

  // MEMORY PORT
  assign mem_enable = ((state == FETCH) & ~first_read_done) | prefetch | chunk_write | pair_start | pair_step[0];
  assign mem_write = chunk_write;
  assign mem_write_data = chunk;

  always_comb begin
    if (chunk_write) begin
      mem_addr = {4'd0, chunk_addr};
    end else if (pair_start) begin
      mem_addr = {4'd0, pair_addr};
    end else if (pair_step[0]) begin
      mem_addr = {4'd0, pair_addr + 4'd1};
    end else begin
      mem_addr = {prefetch ? group + 4'd1 : group, 4'd0};
    end
  end

endmodule
