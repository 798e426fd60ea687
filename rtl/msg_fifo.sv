// Message FIFO with the engines' record arbiter and a prefetched head word.
module msg_fifo #(
  parameter int N = aisrx_pkg::N_ENGINES
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,

  // ENGINES
  input  logic [N-1:0]        msg_valid,
  input  logic [N-1:0][31:0]  msg_data,
  input  logic [N-1:0]        msg_last,
  output logic [N-1:0]        msg_ready,
  input  logic [N-1:0]        engine_hold,      // CONTROL engine bits

  // HOST
  output logic [8:0]          level,            // words of committed records
  output logic                head_valid,
  output logic [31:0]         head_data,
  input  logic                pop,

  // EVENTS
  output logic [N-1:0]        record_commit,
  output logic                full_event,
  output logic                clock_request,

  // BIST
  input  logic                bist_hold,
  input  logic                bist_mode,
  input  logic                bist_enable,
  input  logic                bist_write,
  input  logic [7:0]          bist_addr,
  input  logic [31:0]         bist_write_data,
  output logic [31:0]         read_data
);

  localparam int SELECT_BITS = (N > 1) ? $clog2(N) : 1;

  logic [8:0]             write_ptr;
  logic [8:0]             commit_ptr;
  logic [8:0]             read_ptr;
  logic                   granted;
  logic [SELECT_BITS-1:0] grant_engine;
  logic                   read_in_flight;

  // READY AND ACCEPT
  logic         full;
  logic [N-1:0] owner;
  logic [N-1:0] accept;
  logic         write_word;
  logic         write_last;
  logic [31:0]  write_data;

  assign full = (write_ptr[8] != read_ptr[8]) & (write_ptr[7:0] == read_ptr[7:0]);

  always_comb begin
    for (int engine = 0; engine < N; engine++) begin
      owner[engine] = granted & (grant_engine == SELECT_BITS'(engine));
    end
  end

  assign msg_ready = owner & ~engine_hold & {N{~full & ~bist_hold}};
  assign accept = msg_valid & msg_ready;
  assign write_word = |(accept & owner);
  assign write_last = |(accept & owner & msg_last);
  assign write_data = msg_data[grant_engine];

  // ARBITER
  // The lowest engine with a word waiting takes the next grant, and keeps it to
  // the last word of its record.
  logic                   request_any;
  logic [SELECT_BITS-1:0] request_first;
  logic [N-1:0]           requesting;

  assign requesting = msg_valid & ~engine_hold;

  always_comb begin
    request_any = 1'b0;
    request_first = '0;
    for (int engine = N - 1; engine >= 0; engine--) begin
      if (requesting[engine]) begin
        request_any = 1'b1;
        request_first = SELECT_BITS'(engine);
      end
    end
  end

  // PREFETCH
  logic read_word;
  logic take_pop;

  assign read_word = ~write_word & ~bist_hold & ~head_valid & ~read_in_flight & (read_ptr != commit_ptr);
  assign take_pop = pop & head_valid;

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 9'd0;
      commit_ptr <= 9'd0;
      read_ptr <= 9'd0;
      granted <= 1'b0;
      grant_engine <= '0;
      head_valid <= 1'b0;
      read_in_flight <= 1'b0;
      record_commit <= '0;
      full_event <= 1'b0;
    end else if (bist_hold) begin
      // The grant is only released here. An engine drops a record cut by
      // the BIST itself, from the BIST's second cycle, and no word is taken
      // while the hold lasts.
      write_ptr <= 9'd0;
      commit_ptr <= 9'd0;
      read_ptr <= 9'd0;
      granted <= 1'b0;
      head_valid <= 1'b0;
      read_in_flight <= 1'b0;
      record_commit <= '0;
      full_event <= 1'b0;
    end else begin
      record_commit <= '0;
      full_event <= |(owner & msg_valid) & full;
      read_in_flight <= read_word;

      if (write_word) begin
        write_ptr <= write_ptr + 9'd1;
      end

      if (write_last) begin
        commit_ptr <= write_ptr + 9'd1;
        granted <= 1'b0;
        record_commit <= owner;
      end else if (|(owner & engine_hold)) begin
        write_ptr <= commit_ptr;
        granted <= 1'b0;
      end else if (!granted && request_any) begin
        granted <= 1'b1;
        grant_engine <= request_first;
      end

      if (read_in_flight) begin
        head_valid <= 1'b1;
      end else if (take_pop) begin
        head_valid <= 1'b0;
        read_ptr <= read_ptr + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_in_flight) begin
      head_data <= read_data;
    end
  end

  assign level = commit_ptr - read_ptr;

  assign clock_request = |msg_valid | pop | bist_hold | granted | read_in_flight | |record_commit | full_event | ((read_ptr != commit_ptr) & ~head_valid);

  // MACRO
  sram_1p #(
    .WORDS (256),
    .BITS  (32)
  ) u_ram (
    .clk             (clk),
    .test_enable     (test_enable),
    .enable          (write_word | read_word),
    .write           (write_word),
    .addr            (write_word ? write_ptr[7:0] : read_ptr[7:0]),
    .write_data      (write_data),
    .bist_mode       (bist_mode),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_write_data (bist_write_data),
    .read_data       (read_data)
  );

endmodule
