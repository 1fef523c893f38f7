// Issue register, grant messages and crossbar configuration.
module grant_issue (
  input  logic         clk,
  input  logic         reset,
  input  logic [1:0]   phase,
  input  logic         ready,
  input  logic         upstream_enable,       // engine 0 can hold edges at the boundary
  input  logic [31:0]  shift_input_valid,     // engine 0's matching with its phase-3 accepts
  input  logic [159:0] shift_input_output,
  input  logic [31:0]  shift_output_valid,
  input  logic [159:0] shift_output_input,
  input  logic [31:0]  shift_new_edge,
  output logic [31:0]  issue_valid,
  output logic [159:0] issue_output,
  output logic [31:0]  issue_new_edge,
  output logic [31:0]  held_valid,
  output logic [159:0] held_output,
  input  logic [31:0]  result_found,
  input  logic [63:0]  result_class,
  output logic [31:0]  link_gnt_valid,
  output logic [159:0] link_gnt_output,
  output logic [63:0]  link_gnt_class,
  output logic [191:0] xbar_config,
  output logic         xbar_load,
  output logic [31:0]  event_grant,
  output logic [63:0]  event_grant_class,
  output logic [31:0]  event_grant_underflow
);

  logic              reset_q;
  logic              boundary;
  logic              issue_load;
  logic              held_load;
  logic              edge_clear;
  logic              issue_any;           // a bit of issue_valid is set, from phase 0 on
  logic              held_any;
  logic              ready_slot;
  logic              output_load;
  logic              grant_load;
  logic              grant_clear;
  logic              config_load;

  logic [31:0]       issue_output_valid;
  logic [31:0][4:0]  issue_output_input;
  logic [31:0]       held_output_valid;
  logic [31:0][4:0]  held_output_input;
  logic [31:0][4:0]  held_column;
  logic [31:0][1:0]  found_class;

  logic [31:0][4:0]  grant_output;
  logic [31:0][1:0]  grant_class;
  logic [31:0][5:0]  connection;
  logic [31:0]       connected_now;

  always_ff @(posedge clk)
    reset_q <= reset;

  assign boundary = phase == 2'd3;

  // The issue register and its copy load at a boundary only while edges are on their way.
  // Both registers change only at a boundary, so a copy of their OR taken a cycle later is still
  // exact at the next one. That keeps the wide OR off the clock-gate enables.
  always_ff @(posedge clk) begin
    issue_any <= |issue_valid;
    held_any <= |held_valid;
  end

  assign issue_load = boundary & (upstream_enable | issue_any);
  assign held_load = boundary & (issue_any | held_any);
  assign edge_clear = phase == 2'd0 & |issue_new_edge;

  // ISSUE REGISTER
  // Registers with a reset take it through their load enable, so that synthesis can gate their clock.
  // A reset ahead of the enable keeps the flops on the free-running clock.
  always_ff @(posedge clk) begin
    if (reset_q || issue_load) begin
      issue_valid <= reset_q ? '0 : shift_input_valid;
      issue_output_valid <= reset_q ? '0 : shift_output_valid;
    end
  end

  // The new-edge flags count in phase 0 only and are cleared after it, as in the engines.
  always_ff @(posedge clk) begin
    if (reset_q || issue_load || edge_clear)
      issue_new_edge <= (reset_q || !issue_load) ? '0 : shift_new_edge;
  end

  always_ff @(posedge clk) begin
    if (issue_load) begin
      issue_output <= shift_input_output;
      issue_output_input <= shift_output_input;
    end
  end

  // COPY FOR THE OUTPUT STAGE
  // The banks answer after the next boundary, so the issued matching is kept one more slot.
  always_ff @(posedge clk) begin
    if (reset_q || held_load) begin
      held_valid <= reset_q ? '0 : issue_valid;
      held_output_valid <= reset_q ? '0 : issue_output_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (held_load) begin
      held_output <= issue_output;
      held_output_input <= issue_output_input;
    end
  end

  // OUTPUT STAGE
  // The matching issued at boundary s loads at the end of phase 1 of slot s+1. The first load is in slot 17,
  // because boundary 16 falls before the block is ready.
  always_ff @(posedge clk) begin
    if (reset_q)
      ready_slot <= 1'b0;
    else if (boundary)
      ready_slot <= ready;
  end

  assign output_load = ready_slot & (phase == 2'd1);

  assign held_column = held_output;
  assign found_class = result_class;

  for (genvar i = 0; i < 32; i++) begin : grant_port
    assign grant_output[i] = result_found[i] ? held_column[i] : 5'd0;
    assign grant_class[i] = result_found[i] ? found_class[i] : 2'd0;
  end

  for (genvar j = 0; j < 32; j++) begin : crossbar_output
    logic connected;

    assign connected = held_output_valid[j] & result_found[held_output_input[j]];
    assign connection[j] = {connected, connected ? held_output_input[j] : 5'd0};
    assign connected_now[j] = xbar_config[6*j+5];
  end

  assign grant_load = output_load & |held_valid;
  assign grant_clear = phase == 2'd2 & |link_gnt_valid;
  assign config_load = output_load & (|held_output_valid | |connected_now);

  always_ff @(posedge clk) begin
    if (reset_q || grant_load || grant_clear) begin
      link_gnt_valid <= (reset_q || !grant_load) ? '0 : result_found;
      link_gnt_output <= (reset_q || !grant_load) ? '0 : grant_output;
      link_gnt_class <= (reset_q || !grant_load) ? '0 : grant_class;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q || config_load)
      xbar_config <= reset_q ? '0 : connection;
  end

  always_ff @(posedge clk) begin
    if (reset_q)
      xbar_load <= 1'b0;
    else
      xbar_load <= output_load;
  end

  // EVENTS
  assign event_grant = output_load ? result_found : '0;
  assign event_grant_class = output_load ? grant_class : '0;
  assign event_grant_underflow = output_load ? held_valid & ~result_found : '0;

endmodule
