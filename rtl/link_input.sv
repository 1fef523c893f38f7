// Pin register of one request link, with the arrival, drop and overrun checks.
module link_input (
  input  logic       clk,
  input  logic       reset,
  input  logic       ready,
  input  logic [1:0] phase,
  input  logic       link_req_valid,
  input  logic [4:0] link_req_output,
  input  logic [1:0] link_req_class,
  input  logic       port_enable_sync,
  output logic       move_valid,
  output logic [4:0] move_output,
  output logic [1:0] move_class,
  output logic       event_arrival,
  output logic       event_dropped,
  output logic       event_overrun
);

  logic       reset_q;
  logic       boundary_edge;
  logic       held_valid;
  logic [4:0] held_output;
  logic [1:0] held_class;
  logic       pin_free;
  logic       take;
  logic       overrun;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // PIN REGISTER
  // A held request leaves on the boundary edge itself, so the pin register is free there.
  assign boundary_edge = phase == 2'd3;
  assign pin_free = boundary_edge || !held_valid;
  assign take = ready && link_req_valid && pin_free;
  assign overrun = ready && link_req_valid && !pin_free;

  // The fields load with the valid bit, so the pin register is one gated group
  always_ff @(posedge clk) begin
    if (reset_q || take || (boundary_edge && held_valid)) begin
      held_valid <= take && !reset_q;
      held_output <= link_req_output;
      held_class <= link_req_class;
    end
  end

  // MOVE AT THE BOUNDARY
  assign move_valid = boundary_edge && held_valid && port_enable_sync;
  assign move_output = held_output;
  assign move_class = held_class;

  // EVENTS
  // The overrun is registered here to keep the pin-to-counter path inside the input budget.
  assign event_arrival = move_valid;
  assign event_dropped = boundary_edge && held_valid && !port_enable_sync;

  always_ff @(posedge clk) begin
    if (reset_q)
      event_overrun <= 1'b0;
    else if (overrun || event_overrun)
      event_overrun <= overrun;
  end

endmodule
