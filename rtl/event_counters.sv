// Event counters in the core clock and the held copy that the AHB side reads.
module event_counters (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         slot_event,
  input  logic [31:0]  event_arrival,
  input  logic [31:0]  event_dropped,
  input  logic [31:0]  event_overrun,
  input  logic [31:0]  event_count_overflow,
  input  logic [31:0]  event_grant,
  input  logic [63:0]  event_grant_class,
  input  logic [31:0]  event_grant_underflow,
  input  logic         snapshot_request_sync,
  output logic         snapshot_acknowledge,
  output logic         snapshot_done,
  output logic [351:0] snapshot_data
);

  localparam int COUNTERS = 11;

  // Counter numbers, in register order
  localparam int SLOTS = 0;
  localparam int ARRIVALS = 1;
  localparam int GRANTS = 2;
  localparam int GRANTS_CLASS0 = 3;
  localparam int DROPPED = 7;
  localparam int REQUEST_OVERRUN = 8;
  localparam int COUNT_OVERFLOW = 9;
  localparam int GRANT_UNDERFLOW = 10;

  logic                reset_q;
  logic [31:0]         events [1:COUNTERS-1];
  logic [COUNTERS-1:0] active;
  logic [COUNTERS-1:0] pending_q;
  logic [3:0]          quarter_count_q [1:COUNTERS-1][4];
  logic [5:0]          increment [1:COUNTERS-1];
  logic [31:0]         slot_counter;
  logic [31:0]         counter [1:COUNTERS-1];
  logic                copy;
  logic                snapshot_clk;

  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [1:0] pairs [4];
    logic [2:0] quads [2];
    for (int k = 0; k < 4; k++)
      pairs[k] = 2'(bits[2*k]) + 2'(bits[2*k+1]);
    for (int k = 0; k < 2; k++)
      quads[k] = 3'(pairs[2*k]) + 3'(pairs[2*k+1]);
    return 4'(quads[0]) + 4'(quads[1]);
  endfunction

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // EVENTS BY COUNTER
  assign events[ARRIVALS] = event_arrival;
  assign events[GRANTS] = event_grant;
  assign events[DROPPED] = event_dropped;
  assign events[REQUEST_OVERRUN] = event_overrun;
  assign events[COUNT_OVERFLOW] = event_count_overflow;
  assign events[GRANT_UNDERFLOW] = event_grant_underflow;

  for (genvar c = 0; c < 4; c++) begin : g_class
    for (genvar p = 0; p < 32; p++) begin : g_port
      assign events[GRANTS_CLASS0 + c][p] = event_grant[p] && event_grant_class[2*p +: 2] == c;
    end
  end

  // QUARTER COUNTS
  // Each 8-bit quarter is counted in the event cycle and the quarters are summed a cycle later,
  // because some event sources are decoded from the phase late in their cycle.
  assign active[SLOTS] = slot_event;

  always_ff @(posedge clk) begin
    if (reset_q)
      pending_q[SLOTS] <= 1'b0;
    else if (active[SLOTS] || pending_q[SLOTS])
      pending_q[SLOTS] <= active[SLOTS];
  end

  for (genvar k = 1; k < COUNTERS; k++) begin : g_increment
    assign active[k] = |events[k];

    always_ff @(posedge clk) begin
      if (reset_q)
        pending_q[k] <= 1'b0;
      else if (active[k] || pending_q[k])
        pending_q[k] <= active[k];
    end

    always_ff @(posedge clk) begin
      if (active[k]) begin
        for (int q = 0; q < 4; q++)
          quarter_count_q[k][q] <= count_ones(events[k][8*q +: 8]);
      end
    end
  end

  // SLOT COUNTER
  // Reset goes through the load enable, which lets synthesis gate the clock of the counter.
  always_ff @(posedge clk) begin
    if (reset_q || pending_q[SLOTS])
      slot_counter <= reset_q ? 32'd0 : slot_counter + 32'd1;
  end

  // EVENT COUNTERS
  // Each counter runs from clk on its own load enable. A shared gate in front of them would put the
  // per-counter gates that synthesis adds in series with it and deepen the whole clock tree.
  for (genvar k = 1; k < COUNTERS; k++) begin : g_counter
    assign increment[k] = 6'(quarter_count_q[k][0]) + 6'(quarter_count_q[k][1]) + 6'(quarter_count_q[k][2]) + 6'(quarter_count_q[k][3]);

    always_ff @(posedge clk) begin
      if (reset_q)
        counter[k] <= 32'd0;
      else if (pending_q[k])
        counter[k] <= counter[k] + 32'(increment[k]);
    end
  end

  // SNAPSHOT
  // The acknowledge follows the request in reset too, so a handshake never hangs. The done flag changes
  // only at the edge at which the acknowledge changes, which lets the AHB side read it like the held data.
  assign copy = snapshot_request_sync && !snapshot_acknowledge && !reset_q;

  always_ff @(posedge clk) begin
    snapshot_acknowledge <= snapshot_request_sync;
  end

  always_ff @(posedge clk) begin
    if (!snapshot_request_sync)
      snapshot_done <= 1'b0;
    else if (!snapshot_acknowledge)
      snapshot_done <= !reset_q;
  end

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_data[31:0] <= slot_counter;
  end

  for (genvar k = 1; k < COUNTERS; k++) begin : g_snapshot
    always_ff @(posedge snapshot_clk) begin
      snapshot_data[32*k +: 32] <= counter[k];
    end
  end

endmodule
