// One 16-way half of a round-robin arbiter.
module round_robin_half (
  input  logic [15:0] request,
  input  logic [3:0]  pointer,  // first way searched, 0 when the pointer lies in the other half
  output logic        valid,
  output logic [3:0]  index,
  output logic        wrap      // no request at or above the pointer
);

  logic [15:0] from_pointer;
  logic [15:0] request_from_pointer;
  logic [3:0]  first_from_pointer;
  logic [3:0]  first_overall;

  // The fourth way wins whenever none of the lower three requests.
  function automatic logic [1:0] first_of_four(input logic [2:0] lower);
    return {~lower[0] & ~lower[1], ~lower[0] & (lower[1] | ~lower[2])};
  endfunction

  // Both levels are encoded in parallel and the quad choice selects the inner result last.
  function automatic logic [3:0] first_of_sixteen(input logic [15:0] ways);
    logic [2:0]      quad_any;
    logic [3:0][1:0] inner;
    logic [1:0]      quad;
    for (int q = 0; q < 3; q++)
      quad_any[q] = |ways[4*q +: 4];
    for (int q = 0; q < 4; q++)
      inner[q] = first_of_four(ways[4*q +: 3]);
    quad = first_of_four(quad_any);
    return {quad, inner[quad]};
  endfunction

  // WAYS AT OR AFTER THE POINTER
  always_comb begin
    for (int way = 0; way < 16; way++)
      from_pointer[way] = 4'(way) >= pointer;
  end

  assign request_from_pointer = request & from_pointer;

  // SEARCH
  assign first_from_pointer = first_of_sixteen(request_from_pointer);
  assign first_overall = first_of_sixteen(request);

  assign valid = |request;
  assign wrap = ~|request_from_pointer;
  assign index = wrap ? first_overall : first_from_pointer;

endmodule
