// VOQ bank of two inputs, with the slot registers and the read-modify-write pipeline.
module voq_bank (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,
  input  logic [1:0] phase,
  input  logic       sweep_active,
  input  logic [5:0] sweep_address,
  input  logic [1:0] move_valid,
  input  logic [9:0] move_output,
  input  logic [3:0] move_class,
  output logic [1:0] arrival_valid,
  output logic [9:0] arrival_output,
  input  logic [1:0] issue_valid,
  input  logic [9:0] issue_output,
  output logic [1:0] result_found,
  output logic [3:0] result_class,
  output logic [7:0] grant_total,
  output logic [1:0] event_count_overflow
);

  logic        reset_q;
  logic        boundary_edge;
  logic [3:0]  arrival_class;

  logic        read_enable;
  logic        arrival_read_valid;
  logic [4:0]  arrival_read_output;
  logic        grant_read_valid;
  logic [4:0]  grant_read_output;
  logic [4:0]  read_output;
  logic [5:0]  read_address;
  logic [63:0] read_data;

  logic        pipeline_enable;
  logic        pipeline_clk;
  logic        op_valid_q;           // a read was issued in the previous cycle
  logic        op_grant_q;
  logic        op_local_q;
  logic [1:0]  op_class_q;           // arrival class
  logic [5:0]  op_address_q;

  logic        found;
  logic [1:0]  selected_class;
  logic [1:0]  operand_class;
  logic [15:0] operand_low;
  logic [15:0] operand_high;
  logic [15:0] operand;
  logic [16:0] carry;
  logic        saturated;
  logic [15:0] updated_count;
  logic [3:0]  op_class_enable;

  logic [3:0]  count_high;           // count of 9 or more
  logic [3:0]  clipped [4];
  logic [5:0]  clipped_sum;
  logic [5:0]  remaining;
  logic [3:0]  total;

  logic        write_enable;
  logic [5:0]  write_address;
  logic [15:0] write_data;
  logic [3:0]  write_class_enable;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  assign boundary_edge = phase == 2'd3;

  // SLOT REGISTERS
  // The fields load with their valid bit, so each input's slot register is one gated group.
  for (genvar l = 0; l < 2; l++) begin : g_slot
    always_ff @(posedge clk) begin
      if (reset_q || (boundary_edge && (move_valid[l] || arrival_valid[l]))) begin
        arrival_valid[l] <= move_valid[l] && !reset_q;
        arrival_output[5*l +: 5] <= move_output[5*l +: 5];
        arrival_class[2*l +: 2] <= move_class[2*l +: 2];
      end
    end
  end

  // READ SCHEDULE
  // Phases 0 and 1 read the arrivals of inputs 2b and 2b+1, phases 2 and 3 their grants.
  assign arrival_read_valid = phase[0] ? arrival_valid[1] : arrival_valid[0];
  assign arrival_read_output = phase[0] ? arrival_output[9:5] : arrival_output[4:0];
  assign grant_read_valid = phase[0] ? issue_valid[1] : issue_valid[0];
  assign grant_read_output = phase[0] ? issue_output[9:5] : issue_output[4:0];
  assign read_enable = phase[1] ? grant_read_valid : arrival_read_valid;
  assign read_output = phase[1] ? grant_read_output : arrival_read_output;
  assign read_address = {phase[0], read_output};

  // PIPELINE CLOCK
  assign pipeline_enable = reset_q || (|arrival_valid) || (|issue_valid) || op_valid_q || (|result_found);

  clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // OP REGISTERS
  always_ff @(posedge pipeline_clk) begin
    if (reset_q)
      op_valid_q <= 1'b0;
    else
      op_valid_q <= read_enable;
  end

  // The operation fields have a load enable of their own, so they run from clk. Their clock gate from
  // synthesis would otherwise sit behind the pipeline gate.
  always_ff @(posedge clk) begin
    if (pipeline_enable && read_enable) begin
      op_grant_q <= phase[1];
      op_local_q <= phase[0];
      op_class_q <= phase[0] ? arrival_class[3:2] : arrival_class[1:0];
      op_address_q <= read_address;
    end
  end

  // CLASS CHOICE
  class_select u_class_select (
    .counts         (read_data),
    .found          (found),
    .selected_class (selected_class)
  );

  assign operand_class = op_grant_q ? selected_class : op_class_q;

  assign operand_low = operand_class[0] ? read_data[31:16] : read_data[15:0];
  assign operand_high = operand_class[0] ? read_data[63:48] : read_data[47:32];
  assign operand = operand_class[1] ? operand_high : operand_low;

  // INCREMENT OR DECREMENT
  // Bit k flips when every lower bit is 1 (increment) or 0 (decrement).
  assign carry[0] = 1'b1;

  for (genvar k = 0; k < 16; k++) begin : g_carry
    assign carry[k+1] = carry[k] && (operand[k] != op_grant_q);
  end

  // An arrival at 65,535 keeps the count
  assign saturated = carry[16] && !op_grant_q;
  assign updated_count = saturated ? operand : operand ^ carry[15:0];

  always_comb begin
    op_class_enable = 4'b0000;
    if (op_valid_q && (found || !op_grant_q))
      op_class_enable[operand_class] = 1'b1;
  end

  // WRITE PORT
  assign write_enable = sweep_active || op_valid_q;
  assign write_address = sweep_active ? sweep_address : op_address_q;
  assign write_data = sweep_active ? 16'd0 : updated_count;
  assign write_class_enable = sweep_active ? 4'b1111 : op_class_enable;

  voq_ram u_ram (
    .clk                (clk),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .read_data          (read_data),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_data         (write_data),
    .write_class_enable (write_class_enable)
  );

  // REMAINING TOTAL
  // Counts are clipped at 9, not 8, so a chosen count of 9 or more still gives 8 after its decrement.
  for (genvar c = 0; c < 4; c++) begin : g_clip
    assign count_high[c] = (|read_data[16*c+4 +: 12]) || (read_data[16*c+3] && (|read_data[16*c +: 3]));
    assign clipped[c] = count_high[c] ? 4'd9 : read_data[16*c +: 4];
  end

  assign clipped_sum = 6'(clipped[0]) + 6'(clipped[1]) + 6'(clipped[2]) + 6'(clipped[3]);
  assign remaining = clipped_sum - 6'(found);
  assign total = (remaining > 6'd8) ? 4'd8 : remaining[3:0];

  // GRANT RESULTS
  // Input 2b finishes its grant in phase 3 and input 2b+1 in phase 0 of the next slot.
  always_ff @(posedge pipeline_clk) begin
    if (reset_q) begin
      result_found <= 2'b00;
      result_class <= 4'd0;
      grant_total <= 8'd0;
    end else begin
      if (phase == 2'd3) begin
        result_found[0] <= op_valid_q && found;
        result_class[1:0] <= (op_valid_q && found) ? selected_class : 2'd0;
        grant_total[3:0] <= op_valid_q ? total : 4'd0;
      end
      if (phase == 2'd0) begin
        result_found[1] <= op_valid_q && found;
        result_class[3:2] <= (op_valid_q && found) ? selected_class : 2'd0;
        grant_total[7:4] <= op_valid_q ? total : 4'd0;
      end
    end
  end

  // COUNT OVERFLOW
  always_ff @(posedge pipeline_clk) begin
    if (reset_q) begin
      event_count_overflow <= 2'b00;
    end else begin
      event_count_overflow[0] <= op_valid_q && saturated && !op_local_q;
      event_count_overflow[1] <= op_valid_q && saturated && op_local_q;
    end
  end

endmodule
