// Grant-time class choice, the lowest class whose count is not zero.
module class_select (
  input  logic [63:0] counts,
  output logic        found,
  output logic [1:0]  selected_class
);

  logic [3:0] nonzero;

  // Zero detects
  assign nonzero[0] = |counts[15:0];
  assign nonzero[1] = |counts[31:16];
  assign nonzero[2] = |counts[47:32];
  assign nonzero[3] = |counts[63:48];

  // Priority, class 0 first
  assign found = |nonzero;
  assign selected_class[0] = !nonzero[0] && (nonzero[1] || (!nonzero[2] && nonzero[3]));
  assign selected_class[1] = !nonzero[0] && !nonzero[1] && (nonzero[2] || nonzero[3]);

endmodule
