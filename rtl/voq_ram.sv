// VOQ count memory of one bank, written as four class lanes of one 16-bit value.
module voq_ram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [15:0] write_data,
  input  logic [3:0]  write_class_enable
);

  logic [63:0] lane_data;
  logic [63:0] lane_mask;

  // Every lane gets the same value, so the macro inputs come from 34 nets
  assign lane_data = {4{write_data}};
  assign lane_mask[15:0] = {16{write_class_enable[0]}};
  assign lane_mask[31:16] = {16{write_class_enable[1]}};
  assign lane_mask[47:32] = {16{write_class_enable[2]}};
  assign lane_mask[63:48] = {16{write_class_enable[3]}};

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .wmask_in  (lane_mask),
    .wdata_in  (lane_data),
    .rdata_out (read_data)
  );

endmodule
