// Simulation model of the fakeregfile_64x64 register file with the pins of its abstract.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [63:0] wmask_in,
  input  logic [63:0] wdata_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];

  // READ PORT
  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
  end

  // WRITE PORT
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      for (int k = 0; k < 64; k++) begin
        if (wmask_in[k])
          memory[waddr_in][k] <= wdata_in[k];
      end
    end
  end

endmodule
