// One-hot decode of a 5-bit index through shared groups of eight and four lines.
module index_decoder (
  input  logic        valid,
  input  logic [4:0]  index,
  output logic [31:0] selected
);

  logic [7:0] upper;
  logic [3:0] lower;

  always_comb begin
    for (int n = 0; n < 8; n++)
      upper[n] = valid & (index[4:2] == 3'(n));
    for (int n = 0; n < 4; n++)
      lower[n] = index[1:0] == 2'(n);
  end

  always_comb begin
    for (int way = 0; way < 32; way++)
      selected[way] = upper[way / 4] & lower[way % 4];
  end

endmodule
