// Bank read multiplexers between the stream rings and the engines.
module ring_read_mux #(
  parameter int ENGINES = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,
  output logic                      clock_request,

  // ENGINE SIDE
  input  logic [ENGINES-1:0]        engine_reading,   // the engine holds a job
  input  logic [ENGINES-1:0][2:0]   engine_stream,
  input  logic [ENGINES-1:0]        ring_req,
  input  logic [ENGINES-1:0][8:0]   ring_addr,
  output logic [ENGINES-1:0]        ring_ack,
  output logic [ENGINES-1:0][63:0]  ring_data,
  output logic [ENGINES-1:0]        ring_valid,

  // RING SIDE
  output logic [7:0]                stream_req,
  output logic [7:0][8:0]           stream_addr,
  input  logic [7:0]                stream_ready,
  input  logic [7:0]                stream_ready_next,
  input  logic [7:0][63:0]          stream_data,
  input  logic [7:0]                stream_valid
);

  // REQUEST ROUTING
  // The scheduler never gives one stream to two engines, so at most one term of each OR is set.
  // Requests are routed by a copy of the route one cycle late, which is the copy that the
  // acknowledge is formed from. A route is set at dispatch, at least three cycles before the
  // engine's first request, and dropped only while the engine's ring_req is low.
  logic [ENGINES-1:0][7:0] route;
  logic [ENGINES-1:0][7:0] route_last;
  logic                    route_change;

  for (genvar e = 0; e < ENGINES; e++) begin : g_route
    for (genvar s = 0; s < 8; s++) begin : g_stream
      assign route[e][s] = engine_reading[e] && engine_stream[e] == s;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      route_last <= '0;
    end else begin
      route_last <= route;
    end
  end

  assign route_change = route_last != route;

  always_comb begin
    stream_req = '0;
    stream_addr = '0;
    for (int e = 0; e < ENGINES; e++) begin
      for (int s = 0; s < 8; s++) begin
        stream_req[s] = stream_req[s] | (route_last[e][s] & ring_req[e]);
        stream_addr[s] = stream_addr[s] | (route_last[e][s] ? ring_addr[e] : 9'd0);
      end
    end
  end

  // ACKNOWLEDGE
  // High in a cycle in which a request of the engine would be read. It is
  // loaded from the route and each ring's next ready flag, at the same edges
  // as route_last and the rings' ready flags, so the engine counts exactly
  // the reads that its ring makes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_ack <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        ring_ack[e] <= |(route[e] & stream_ready_next);
      end
    end
  end

  // RETURN PATH
  for (genvar e = 0; e < ENGINES; e++) begin : g_return
    logic        selected_valid;
    logic [63:0] selected_data;
    logic        data_clk;
    logic [63:0] data;

    always_comb begin
      selected_valid = 1'b0;
      selected_data = '0;
      for (int s = 0; s < 8; s++) begin
        selected_valid = selected_valid | (route[e][s] & stream_valid[s]);
        selected_data = selected_data | (route[e][s] ? stream_data[s] : 64'd0);
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (selected_valid),
      .test_enable (test_enable),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= selected_data;
    end

    assign ring_data[e] = data;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ring_valid[e] <= 1'b0;
      end else begin
        ring_valid[e] <= selected_valid;
      end
    end
  end

  // ROOT CLOCK GATE REQUEST
  assign clock_request = (|stream_valid) | (|ring_valid) | route_change | ~rst_n;

endmodule
