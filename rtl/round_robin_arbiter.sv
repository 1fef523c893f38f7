// 32-way round-robin arbiter built from two 16-way halves and a final choice.
module round_robin_arbiter (
  input  logic [31:0] request,
  input  logic [4:0]  pointer,      // first way in the search order
  output logic        grant_valid,
  output logic [4:0]  grant_index,
  output logic [31:0] grant_onehot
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
  logic       low_chosen;
  logic [3:0] low_upper;
  logic [3:0] low_lower;
  logic [3:0] high_upper;
  logic [3:0] high_lower;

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

  // ONE-HOT RESULT
  // Each half decodes its own index while the final choice settles, so the choice is one gate from the result.
  assign low_chosen = low_valid & ~select_high;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      low_upper[n] = low_chosen & (low_index[3:2] == 2'(n));
      low_lower[n] = low_index[1:0] == 2'(n);
      high_upper[n] = select_high & (high_index[3:2] == 2'(n));
      high_lower[n] = high_index[1:0] == 2'(n);
    end
    for (int way = 0; way < 16; way++) begin
      grant_onehot[way] = low_upper[way / 4] & low_lower[way % 4];
      grant_onehot[way+16] = high_upper[way / 4] & high_lower[way % 4];
    end
  end

endmodule
