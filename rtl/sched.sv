// Burst scheduler: sample counts, hit queue and dispatch of stored bursts to engines.
module sched #(
  parameter int ENGINES = 2
) (
  input  logic                      clk,
  input  logic                      receive_clk,       // clk behind the receive path's root gate
  input  logic                      dispatch_clk,      // clk behind the dispatch root gate
  input  logic                      rst_n,
  input  logic                      test_enable,
  input  logic [1:0]                lane_rst_n,        // the lanes' core resets
  output logic                      receive_request,   // root clock gate requests
  output logic                      dispatch_request,

  // SAMPLES AND HITS
  input  logic [3:0]                sample_taken,      // one per antenna
  input  logic                      pps_rise,
  input  logic [7:0]                hit,
  input  logic [7:0][5:0]           hit_age,
  input  logic [7:0][8:0]           write_pointer,
  input  logic [7:0]                write_half,
  input  logic [8:0]                cfg_trellis_words,

  // ENGINES
  input  logic [ENGINES-1:0]        engine_available,
  output logic [ENGINES-1:0]        job_valid,
  output logic [ENGINES-1:0][2:0]   job_stream,
  output logic [ENGINES-1:0][8:0]   job_start,
  output logic [ENGINES-1:0][31:0]  job_timestamp,
  input  logic [ENGINES-1:0]        job_busy,
  output logic [ENGINES-1:0]        engine_reading,

  // STATUS
  output logic                      ev_queue_drop,
  output logic                      ev_ring_overrun,
  output logic [3:0][31:0]          pps_count
);

  localparam int SLOTS = 16;

  // A job's base is the baseband sample 67 before its peak, two bit periods ahead of the training
  // sequence; its ring word is the base halved. The next sample to be stored lies 68 past the base,
  // plus the hit age.
  localparam logic [9:0] BASE_OFFSET = 10'd68;

  // The training sequence starts 262.5 input samples before the count that follows the peak
  // sample's last input (256 for training sequence and start flag, about 2 from the flag's end to
  // the peak sample, 3.5 of channelizer delay, and 1). At dispatch the count runs about 2 samples
  // ahead of four per stored sample, so the stamp is the count less four per sample stored since
  // the base, plus 4 x 68 - 262.5 - 2. On the reference model's vector cases that comes out
  // 2.5 samples early on average, so 10 is used.
  localparam logic [31:0] STAMP_ADJUST = 32'd10;

  // Words between the write pointer and a queued start at which the burst is dropped.
  localparam logic [8:0] OVERRUN_DISTANCE = 9'd480;

  // SAMPLE COUNTERS
  logic [3:0][31:0] sample_count;

  for (genvar a = 0; a < 4; a++) begin : g_count
    logic        count_clk;
    logic [31:0] count;

    clock_gate u_gate (
      .clk         (receive_clk),
      .enable      (sample_taken[a] | ~lane_rst_n[a / 2]),
      .test_enable (test_enable),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge lane_rst_n[a / 2]) begin
      if (!lane_rst_n[a / 2]) begin
        count <= 32'd0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign sample_count[a] = count;
  end

  // PPS LATCH
  logic pps_clk;

  clock_gate u_pps_gate (
    .clk         (receive_clk),
    .enable      (pps_rise | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (pps_clk)
  );

  always_ff @(posedge pps_clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_count <= '0;
    end else begin
      pps_count <= sample_count;
    end
  end

  // HIT STAGING
  // Hits of one cycle are queued one per cycle in stream order. A ring stores a sample at most
  // once per 40 cycles, so its position still holds when the stream's turn comes.
  logic [7:0]      pending;
  logic [7:0][5:0] staged_age;
  logic [7:0]      insert_stream;

  for (genvar s = 0; s < 8; s++) begin : g_stage
    logic       age_clk;
    logic [5:0] age;
    logic       waiting;

    clock_gate u_gate (
      .clk         (receive_clk),
      .enable      (hit[s]),
      .test_enable (test_enable),
      .gated_clk   (age_clk)
    );

    always_ff @(posedge age_clk) begin
      age <= hit_age[s];
    end

    always_ff @(posedge receive_clk or negedge lane_rst_n[s / 4]) begin
      if (!lane_rst_n[s / 4]) begin
        waiting <= 1'b0;
      end else begin
        waiting <= hit[s] | (waiting & ~insert_stream[s]);
      end
    end

    assign staged_age[s] = age;
    assign pending[s] = waiting;
  end

  assign insert_stream = pending & (~pending + 8'd1);

  // ENTRY FIELDS
  logic [2:0] new_stream;
  logic [5:0] new_age;
  logic [9:0] new_stored;
  logic [9:0] new_base;

  always_comb begin
    new_stream = 3'd0;
    new_age = 6'd0;
    new_stored = 10'd0;
    for (int s = 0; s < 8; s++) begin
      new_stream = new_stream | (insert_stream[s] ? 3'(s) : 3'd0);
      new_age = new_age | (insert_stream[s] ? staged_age[s] : 6'd0);
      new_stored = new_stored | (insert_stream[s] ? {write_pointer[s], write_half[s]} : 10'd0);
    end
  end

  assign new_base = new_stored - (BASE_OFFSET + {4'd0, new_age});

  // QUEUE SLOTS
  logic [SLOTS-1:0]        slot_valid;
  logic [SLOTS-1:0]        slot_ready;
  logic [SLOTS-1:0][2:0]   slot_stream;
  logic [SLOTS-1:0][9:0]   slot_base;
  logic [SLOTS-1:0]        free_slot;
  logic [SLOTS-1:0]        insert_slot;
  logic [SLOTS-1:0]        scan_slot;
  logic [SLOTS-1:0]        dispatch_slot;
  logic [SLOTS-1:0]        overrun_slot;
  logic [SLOTS-1:0]        slot_alive;
  logic                    queue_full;
  logic                    scan_ready;
  logic                    scan_overrun;
  logic                    queue_clk;

  assign queue_full = &slot_valid;
  assign free_slot = ~slot_valid & (slot_valid + 16'd1);
  assign insert_slot = (|pending) ? free_slot : '0;
  assign overrun_slot = (scan_overrun ? scan_slot : '0) & slot_valid & slot_alive & ~dispatch_slot;

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic       slot_clk;
    logic [2:0] stream;
    logic [9:0] base;

    clock_gate u_gate (
      .clk         (dispatch_clk),
      .enable      (insert_slot[i]),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stream <= new_stream;
      base <= new_base;
    end

    assign slot_stream[i] = stream;
    assign slot_base[i] = base;

    // A lane's entries are dropped while that lane is in reset.
    assign slot_alive[i] = lane_rst_n[slot_stream[i][2]];

    always_ff @(posedge queue_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_valid[i] <= 1'b0;
        slot_ready[i] <= 1'b0;
      end else begin
        slot_valid[i] <= insert_slot[i] | (slot_valid[i] & slot_alive[i] & ~dispatch_slot[i] & ~overrun_slot[i]);
        if (insert_slot[i]) begin
          slot_ready[i] <= 1'b0;
        end else if (scan_slot[i] && slot_valid[i]) begin
          slot_ready[i] <= scan_ready;
        end
      end
    end
  end

  // RING SCAN
  // One slot per cycle is held against its ring's write pointer. A word takes at least 88 cycles,
  // so a full round of 16 slots never misses a threshold by more than one word. The index turns
  // while the queue holds or stages an entry. It has its own gate on clk, so that the dispatch
  // gate can close between the cycles in which a flag changes.
  logic [3:0] scan_index;
  logic [2:0] scan_stream;
  logic [8:0] scan_start;
  logic [8:0] scan_pointer;
  logic [8:0] scan_distance;
  logic       scan_clk;

  clock_gate u_scan_gate (
    .clk         (clk),
    .enable      ((|pending) | (|slot_valid) | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (scan_clk)
  );

  always_ff @(posedge scan_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_index <= 4'd0;
    end else begin
      scan_index <= scan_index + 4'd1;
    end
  end

  assign scan_slot = SLOTS'(1) << scan_index;
  assign scan_stream = slot_stream[scan_index];
  assign scan_start = slot_base[scan_index][9:1];
  assign scan_pointer = write_pointer[scan_stream];
  assign scan_distance = scan_pointer - scan_start;
  assign scan_ready = scan_distance >= cfg_trellis_words;
  assign scan_overrun = scan_distance >= OVERRUN_DISTANCE;

  // ENGINE STATE
  // An engine holds its stream from dispatch until its busy flag has risen and fallen again.
  // The state is clocked only in a cycle in which it changes, so that a decoding engine does
  // not keep the dispatch gate open.
  logic [ENGINES-1:0] engine_started;
  logic [ENGINES-1:0] engine_free;
  logic [ENGINES-1:0] dispatch_engine;
  logic [ENGINES-1:0] reading_next;
  logic [ENGINES-1:0] started_next;
  logic [ENGINES-1:0] state_change;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine_state
    logic state_clk;

    always_comb begin
      if (!engine_available[e] || (engine_started[e] && !job_busy[e])) begin
        reading_next[e] = 1'b0;
        started_next[e] = 1'b0;
      end else if (dispatch_engine[e]) begin
        reading_next[e] = 1'b1;
        started_next[e] = 1'b0;
      end else begin
        reading_next[e] = engine_reading[e];
        started_next[e] = engine_started[e] | (engine_reading[e] & job_busy[e]);
      end
    end

    assign state_change[e] = (reading_next[e] ^ engine_reading[e]) | (started_next[e] ^ engine_started[e]);

    clock_gate u_state_gate (
      .clk         (dispatch_clk),
      .enable      (state_change[e] | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        engine_reading[e] <= 1'b0;
        engine_started[e] <= 1'b0;
      end else begin
        engine_reading[e] <= reading_next[e];
        engine_started[e] <= started_next[e];
      end
    end
  end

  assign engine_free = engine_available & ~engine_reading & ~job_busy;

  // DISPATCH
  logic [7:0]       stream_busy;
  logic [SLOTS-1:0] candidate;
  logic [SLOTS-1:0] candidate_after;
  logic [SLOTS-1:0] pick_from;
  logic [SLOTS-1:0] pick;
  logic [3:0]       pick_index;
  logic [3:0]       round_robin;
  logic             dispatch;

  always_comb begin
    stream_busy = 8'd0;
    for (int s = 0; s < 8; s++) begin
      for (int e = 0; e < ENGINES; e++) begin
        stream_busy[s] = stream_busy[s] | (engine_reading[e] && job_stream[e] == 3'(s));
      end
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_candidate
    assign candidate[i] = slot_valid[i] & slot_ready[i] & slot_alive[i] & ~stream_busy[slot_stream[i]];
  end

  // Slots from the one after the last dispatch come first, so that no slot waits for long.
  assign candidate_after = candidate & ~((SLOTS'(1) << round_robin) - SLOTS'(1));
  assign pick_from = (|candidate_after) ? candidate_after : candidate;
  assign pick = pick_from & (~pick_from + SLOTS'(1));
  assign dispatch = (|candidate) & (|engine_free);
  assign dispatch_slot = dispatch ? pick : '0;
  assign dispatch_engine = dispatch ? (engine_free & (~engine_free + ENGINES'(1))) : '0;

  always_comb begin
    pick_index = 4'd0;
    for (int i = 0; i < SLOTS; i++) begin
      pick_index = pick_index | (pick[i] ? 4'(i) : 4'd0);
    end
  end

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      round_robin <= 4'd0;
    end else if (dispatch) begin
      round_robin <= pick_index + 4'd1;
    end
  end

  // QUEUE GATE
  // The queue's flags are clocked only in a cycle in which one of them changes: an insert, a
  // dispatch, a drop, or a scanned slot whose ready flag turns.
  logic [SLOTS-1:0] valid_change;
  logic             ready_change;
  logic             queue_request;

  assign valid_change = insert_slot | (slot_valid & ~(slot_alive & ~dispatch_slot & ~overrun_slot));
  assign ready_change = (|(insert_slot & slot_ready)) | (slot_valid[scan_index] & (scan_ready ^ slot_ready[scan_index]));
  assign queue_request = (|valid_change) | ready_change | dispatch;

  clock_gate u_queue_gate (
    .clk         (dispatch_clk),
    .enable      (queue_request | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (queue_clk)
  );

  // JOB REGISTERS
  // Stream and base are loaded at dispatch. The time stamp and job_valid follow a cycle later.
  logic [ENGINES-1:0]       launch;
  logic [ENGINES-1:0][9:0]  job_base;
  logic [2:0]               launch_stream;
  logic [9:0]               launch_base;
  logic [9:0]               launch_stored;
  logic [9:0]               launch_distance;
  logic [31:0]              launch_stamp;

  for (genvar e = 0; e < ENGINES; e++) begin : g_job
    logic        job_clk;
    logic        stamp_clk;
    logic [2:0]  stream;
    logic [9:0]  base;
    logic [31:0] stamp;

    clock_gate u_job_gate (
      .clk         (dispatch_clk),
      .enable      (dispatch_engine[e]),
      .test_enable (test_enable),
      .gated_clk   (job_clk)
    );

    always_ff @(posedge job_clk) begin
      stream <= slot_stream[pick_index];
      base <= slot_base[pick_index];
    end

    clock_gate u_stamp_gate (
      .clk         (dispatch_clk),
      .enable      (launch[e]),
      .test_enable (test_enable),
      .gated_clk   (stamp_clk)
    );

    always_ff @(posedge stamp_clk) begin
      stamp <= launch_stamp;
    end

    assign job_stream[e] = stream;
    assign job_base[e] = base;
    assign job_start[e] = base[9:1];
    assign job_timestamp[e] = stamp;

    always_ff @(posedge dispatch_clk or negedge rst_n) begin
      if (!rst_n) begin
        launch[e] <= 1'b0;
        job_valid[e] <= 1'b0;
      end else begin
        launch[e] <= dispatch_engine[e];
        job_valid[e] <= launch[e];
      end
    end
  end

  // TIME STAMP
  always_comb begin
    launch_stream = 3'd0;
    launch_base = 10'd0;
    for (int e = 0; e < ENGINES; e++) begin
      launch_stream = launch_stream | (launch[e] ? job_stream[e] : 3'd0);
      launch_base = launch_base | (launch[e] ? job_base[e] : 10'd0);
    end
  end

  assign launch_stored = {write_pointer[launch_stream], write_half[launch_stream]};
  assign launch_distance = launch_stored - launch_base;
  assign launch_stamp = sample_count[launch_stream[2:1]] - {20'd0, launch_distance, 2'b00} + STAMP_ADJUST;

  // EVENTS
  always_ff @(posedge dispatch_clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_queue_drop <= 1'b0;
      ev_ring_overrun <= 1'b0;
    end else begin
      ev_queue_drop <= (|pending) & queue_full;
      ev_ring_overrun <= |overrun_slot;
    end
  end

  // ROOT CLOCK GATE REQUESTS
  // Each names every cycle in which a register behind that root gate can change.
  assign receive_request = (|sample_taken) | (|hit) | (|pending) | pps_rise | ~(&lane_rst_n) | ~rst_n;
  assign dispatch_request = queue_request | ((|pending) & queue_full) | (|launch) | (|job_valid) | (|state_change)
                          | ev_queue_drop | ev_ring_overrun | ~rst_n;

endmodule
