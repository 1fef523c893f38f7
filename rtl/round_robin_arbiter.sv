// 32-way round-robin arbiter built from two 16-way halves and a final choice.
module round_robin_arbiter (
  input  logic [31:0] request,
  input  logic [4:0]  pointer,      // first way in the search order
  output logic        grant_valid,
  output logic [4:0]  grant_index
);

  logic [3:0] low_pointer;
  logic [3:0] high_pointer;
  logic       low_valid;
  logic [3:0] low_index;
  logic       low_wrap;
  logic       high_valid;
  logic [3:0] high_index;
  logic       high_wrap;
  logic       select_high;

  // HALVES
  // The half that does not hold the pointer searches from its first way, so its wrap bit only means empty.
  assign low_pointer = pointer[4] ? 4'd0 : pointer[3:0];
  assign high_pointer = pointer[4] ? pointer[3:0] : 4'd0;

  round_robin_half u_low_half (
    .request (request[15:0]),
    .pointer (low_pointer),
    .valid   (low_valid),
    .index   (low_index),
    .wrap    (low_wrap)
  );

  round_robin_half u_high_half (
    .request (request[31:16]),
    .pointer (high_pointer),
    .valid   (high_valid),
    .index   (high_index),
    .wrap    (high_wrap)
  );

  // FINAL CHOICE
  assign select_high = high_valid & (low_wrap | (pointer[4] & ~high_wrap));

  assign grant_valid = low_valid | high_valid;
  assign grant_index = select_high ? {1'b1, high_index} : {1'b0, low_index};

endmodule
