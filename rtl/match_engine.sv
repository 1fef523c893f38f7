// Matching engine with 32 grant and 32 accept arbiters and its partial matching.
module match_engine (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  input  logic [1:0]    phase,
  input  logic          clock_enable,
  input  logic [1023:0] request,             // bit 32*i+j: VOQ (i,j), valid in phases 0 and 2
  input  logic [31:0]   shift_input_valid,
  input  logic [159:0]  shift_input_output,
  input  logic [31:0]   shift_output_valid,
  input  logic [159:0]  shift_output_input,
  input  logic [31:0]   shift_new_edge,
  output logic [31:0]   input_valid,
  output logic [159:0]  input_output,
  output logic [31:0]   output_valid,
  output logic [31:0]   new_edge,
  output logic [31:0]   next_input_valid,
  output logic [159:0]  next_input_output,
  output logic [31:0]   next_output_valid,
  output logic [159:0]  next_output_input,
  output logic [31:0]   next_new_edge
);

  logic              reset_q;
  logic              engine_gate;
  logic              engine_clk;
  logic              first_grant;
  logic              grant_step;
  logic              first_accept;
  logic              boundary;

  logic [31:0][31:0] request_tile;       // [input][output]
  logic [31:0][31:0] grant_request;      // [output][input]
  logic [31:0]       grant_valid;        // per output
  logic [31:0][4:0]  grant_input;
  logic [31:0][4:0]  grant_pointer;
  logic [31:0][31:0] granted;            // [input][output]
  logic [31:0]       accept_valid;       // per input
  logic [31:0][4:0]  accept_output;
  logic [31:0][4:0]  accept_pointer;
  logic [31:0][31:0] accepted_output;    // [input][output]
  logic [31:0][31:0] accepted_by;        // [output][input]
  logic [31:0]       accepted;           // per output
  logic [31:0]       first_edge;         // inputs matched in the first iteration of this slot
  logic [31:0][4:0]  matched_output;     // per input
  logic [31:0][4:0]  matched_input;      // per output
  logic [31:0][4:0]  next_matched_output;
  logic [31:0][4:0]  next_matched_input;

  always_ff @(posedge clk)
    reset_q <= reset;

  assign engine_gate = reset_q | clock_enable;

  // Registers with a load enable of their own run from clk with the gate enable in their condition. Synthesis
  // gives them a clock gate of their own, which behind this one would deepen the whole clock tree.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (engine_gate),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  assign first_grant = phase == 2'd0;
  assign grant_step = ~phase[0];
  assign first_accept = phase == 2'd1;
  assign boundary = phase == 2'd3;

  // REQUESTS
  // The filter repeats the phase-0 requests in phase 2 and drops those of inputs and outputs matched since.
  assign request_tile = request;

  for (genvar j = 0; j < 32; j++) begin : grant_column
    for (genvar i = 0; i < 32; i++) begin : tile
      assign grant_request[j][i] = request_tile[i][j];
    end
  end

  // GRANT STEP
  for (genvar j = 0; j < 32; j++) begin : grant_arbiter
    logic       column_valid;
    logic [4:0] column_index;

    round_robin_arbiter u_arbiter (
      .request      (grant_request[j]),
      .pointer      (grant_pointer[j]),
      .grant_valid  (column_valid),
      .grant_index  (column_index),
      .grant_onehot ()
    );

    always_ff @(posedge engine_clk) begin
      if (reset_q)
        grant_valid[j] <= 1'b0;
      else if (grant_step)
        grant_valid[j] <= column_valid;
    end

    always_ff @(posedge clk) begin
      if (engine_gate && grant_step)
        grant_input[j] <= column_index;
    end

    always_ff @(posedge engine_clk) begin
      if (reset_q)
        grant_pointer[j] <= 5'd0;
      else if (first_accept && accepted[j])
        grant_pointer[j] <= grant_input[j] + 5'd1;
    end
  end

  // ACCEPT STEP
  for (genvar j = 0; j < 32; j++) begin : grant_decode
    logic [31:0] granted_input;

    index_decoder u_decoder (
      .valid    (grant_valid[j]),
      .index    (grant_input[j]),
      .selected (granted_input)
    );

    for (genvar i = 0; i < 32; i++) begin : tile
      assign granted[i][j] = granted_input[i];
    end
  end

  for (genvar i = 0; i < 32; i++) begin : accept_arbiter
    round_robin_arbiter u_arbiter (
      .request      (granted[i]),
      .pointer      (accept_pointer[i]),
      .grant_valid  (accept_valid[i]),
      .grant_index  (accept_output[i]),
      .grant_onehot (accepted_output[i])
    );

    always_ff @(posedge engine_clk) begin
      if (reset_q)
        accept_pointer[i] <= 5'd0;
      else if (first_accept && accept_valid[i])
        accept_pointer[i] <= accept_output[i] + 5'd1;
    end
  end

  for (genvar i = 0; i < 32; i++) begin : accept_row
    for (genvar j = 0; j < 32; j++) begin : tile
      assign accepted_by[j][i] = accepted_output[i][j];
    end
  end

  for (genvar j = 0; j < 32; j++) begin : accept_column
    assign accepted[j] = |accepted_by[j];
  end

  // MATCHING WITH THIS STEP'S ACCEPTS
  for (genvar i = 0; i < 32; i++) begin : next_input
    assign next_matched_output[i] = accept_valid[i] ? accept_output[i] : matched_output[i];
  end

  for (genvar j = 0; j < 32; j++) begin : next_output
    assign next_matched_input[j] = accepted[j] ? grant_input[j] : matched_input[j];
  end

  assign next_input_valid = input_valid | accept_valid;
  assign next_input_output = next_matched_output;
  assign next_output_valid = output_valid | accepted;
  assign next_output_input = next_matched_input;
  assign next_new_edge = first_edge | accept_valid;

  // MATCHING
  // At the boundary the matching moves down one engine, and the accepts of phase 3 leave with it.
  always_ff @(posedge engine_clk) begin
    if (reset_q) begin
      input_valid <= '0;
      output_valid <= '0;
    end else if (boundary) begin
      input_valid <= shift_input_valid;
      output_valid <= shift_output_valid;
    end else if (first_accept) begin
      input_valid <= next_input_valid;
      output_valid <= next_output_valid;
    end
  end

  // New-edge flags of the previous slot are read by the filter in phase 0 only. They are cleared after it, and
  // this slot's first-iteration edges wait in a register of their own, so the flags need no phase gating there.
  always_ff @(posedge engine_clk) begin
    if (reset_q)
      new_edge <= '0;
    else if (boundary)
      new_edge <= shift_new_edge;
    else if (first_grant)
      new_edge <= '0;
  end

  always_ff @(posedge engine_clk) begin
    if (reset_q)
      first_edge <= '0;
    else if (boundary)
      first_edge <= '0;
    else if (first_accept)
      first_edge <= accept_valid;
  end

  always_ff @(posedge clk) begin
    if (engine_gate && boundary) begin
      matched_output <= shift_input_output;
      matched_input <= shift_output_input;
    end else if (engine_gate && first_accept) begin
      matched_output <= next_matched_output;
      matched_input <= next_matched_input;
    end
  end

  assign input_output = matched_output;

endmodule
