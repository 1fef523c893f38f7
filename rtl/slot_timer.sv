// Phase counter, bank sweep after reset and the enables that govern each slot.
module slot_timer (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        control_enable_sync,
  input  logic [31:0] port_enable_sync,
  output logic [1:0]  phase,
  output logic        ready,
  output logic        sweep_active,
  output logic [5:0]  sweep_address,
  output logic        sched_enable_slot,
  output logic [31:0] port_enable_slot,
  output logic        slot_event
);

  logic       reset_q;
  logic [3:0] sweep_slot;
  logic       enables_changed;
  logic       enables_gate;
  logic       enables_clk;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // PHASE
  always_ff @(posedge clk) begin
    if (reset_q)
      phase <= 2'd0;
    else
      phase <= phase + 2'd1;
  end

  // SWEEP
  // Slots 0 to 15 clear the banks, one word per cycle, and the block is ready from cycle 64.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      sweep_slot <= 4'd0;
      ready <= 1'b0;
    end else if (!ready && phase == 2'd3) begin
      sweep_slot <= sweep_slot + 4'd1;
      ready <= sweep_slot == 4'd15;
    end
  end

  assign sweep_active = !ready && !reset_q;
  assign sweep_address = {sweep_slot, phase};

  // Boundaries from 17 on, the first one that ends a ready slot
  assign slot_event = ready && phase == 2'd3;

  // SLOT ENABLES
  // Loaded at every boundary, including those of the sweep, and clocked only when a value changes.
  assign enables_changed = (port_enable_sync != port_enable_slot) || (control_enable_sync != sched_enable_slot);
  assign enables_gate = reset_q || (phase == 2'd3 && enables_changed);

  clock_gate u_enables_gate (
    .clk         (clk),
    .enable      (enables_gate),
    .test_enable (scan_en),
    .gated_clk   (enables_clk)
  );

  always_ff @(posedge enables_clk) begin
    if (reset_q) begin
      sched_enable_slot <= 1'b0;
      port_enable_slot <= 32'd0;
    end else begin
      sched_enable_slot <= control_enable_sync;
      port_enable_slot <= port_enable_sync;
    end
  end

endmodule
