// Crossbar matching scheduler of a 32-port cell switch.
module hasp_arb #(
  parameter int ENGINES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic [31:0]  link_req_valid,
  input  logic [159:0] link_req_output,
  input  logic [63:0]  link_req_class,
  output logic [31:0]  link_gnt_valid,
  output logic [159:0] link_gnt_output,
  output logic [63:0]  link_gnt_class,
  output logic [191:0] xbar_config,
  output logic         xbar_load,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // Resets
  logic                  core_sync_reset_n;
  logic                  core_reset;
  logic                  hresetn_sync;

  // Crossings
  logic                  enable_clk;
  logic                  control_enable;
  logic [31:0]           port_enable;
  logic                  control_enable_sync;
  logic [31:0]           port_enable_sync;
  logic                  ready_sync;
  logic                  core_reset_sync;
  logic                  snapshot_request;
  logic                  snapshot_request_sync;
  logic                  snapshot_acknowledge;
  logic                  snapshot_acknowledge_sync;
  logic                  snapshot_done;
  logic [351:0]          snapshot_data;

  // Slot timing
  logic [1:0]            phase;
  logic                  ready;
  logic                  sweep_active;
  logic [5:0]            sweep_address;
  logic                  sched_enable_slot;
  logic [31:0]           port_enable_slot;
  logic                  slot_event;

  // Links and banks
  logic [31:0]           move_valid;
  logic [159:0]          move_output;
  logic [63:0]           move_class;
  logic [31:0]           event_arrival;
  logic [31:0]           event_dropped;
  logic [31:0]           event_overrun;
  logic [31:0]           arrival_valid;
  logic [159:0]          arrival_output;
  logic [31:0]           result_found;
  logic [63:0]           result_class;
  logic [127:0]          grant_total;
  logic [31:0]           event_count_overflow;

  // Engines, engine k at [32*k] and [160*k]
  logic [ENGINES*1024-1:0] request;
  logic [ENGINES-1:0]      engine_enable;
  logic [ENGINES*32-1:0]   engine_input_valid;
  logic [ENGINES*160-1:0]  engine_input_output;
  logic [ENGINES*32-1:0]   engine_output_valid;
  logic [ENGINES*32-1:0]   engine_new_edge;
  logic [ENGINES*32-1:0]   next_input_valid;
  logic [ENGINES*160-1:0]  next_input_output;
  logic [ENGINES*32-1:0]   next_output_valid;
  logic [ENGINES*160-1:0]  next_output_input;
  logic [ENGINES*32-1:0]   next_new_edge;
  logic [ENGINES*32-1:0]   shift_input_valid;
  logic [ENGINES*160-1:0]  shift_input_output;
  logic [ENGINES*32-1:0]   shift_output_valid;
  logic [ENGINES*160-1:0]  shift_output_input;
  logic [ENGINES*32-1:0]   shift_new_edge;

  // Issue and grants
  logic [31:0]           issue_valid;
  logic [159:0]          issue_output;
  logic [31:0]           issue_new_edge;
  logic [31:0]           held_valid;
  logic [159:0]          held_output;
  logic [31:0]           event_grant;
  logic [63:0]           event_grant_class;
  logic [31:0]           event_grant_underflow;

  // RESETS
  reset_synchronizer u_core_reset_sync (
    .clk          (clk),
    .reset_n      (rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (core_sync_reset_n)
  );

  // First distribution stage, every unit registers it once more
  always_ff @(posedge clk) begin
    core_reset <= !core_sync_reset_n;
  end

  reset_synchronizer u_ahb_reset_sync (
    .clk          (hclk),
    .reset_n      (hresetn),
    .test_mode    (test_mode),
    .sync_reset_n (hresetn_sync)
  );

  // CLOCK DOMAIN CROSSINGS
  // The enable synchronizers stop in core reset. The gate stays as a leaf that later synchronizers
  // in clk can join.
  clock_gate u_enable_gate (
    .clk         (clk),
    .enable      (!core_reset),
    .test_enable (scan_en),
    .gated_clk   (enable_clk)
  );

  synchronizer #(.WIDTH(33)) u_enable_sync (
    .clk (enable_clk),
    .d   ({port_enable, control_enable}),
    .q   ({port_enable_sync, control_enable_sync})
  );

  synchronizer #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (snapshot_request),
    .q   (snapshot_request_sync)
  );

  synchronizer #(.WIDTH(1)) u_ready_sync (
    .clk (hclk),
    .d   (ready),
    .q   (ready_sync)
  );

  synchronizer #(.WIDTH(1)) u_core_reset_status_sync (
    .clk (hclk),
    .d   (core_reset),
    .q   (core_reset_sync)
  );

  synchronizer #(.WIDTH(1)) u_acknowledge_sync (
    .clk (hclk),
    .d   (snapshot_acknowledge),
    .q   (snapshot_acknowledge_sync)
  );

  // SLOT TIMING
  slot_timer u_slot_timer (
    .clk                 (clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .control_enable_sync (control_enable_sync),
    .port_enable_sync    (port_enable_sync),
    .phase               (phase),
    .ready               (ready),
    .sweep_active        (sweep_active),
    .sweep_address       (sweep_address),
    .sched_enable_slot   (sched_enable_slot),
    .port_enable_slot    (port_enable_slot),
    .slot_event          (slot_event)
  );

  // REQUEST LINKS
  for (genvar p = 0; p < 32; p++) begin : g_link
    link_input u_link (
      .clk              (clk),
      .reset            (core_reset),
      .ready            (ready),
      .phase            (phase),
      .link_req_valid   (link_req_valid[p]),
      .link_req_output  (link_req_output[5*p +: 5]),
      .link_req_class   (link_req_class[2*p +: 2]),
      .port_enable_sync (port_enable_sync[p]),
      .move_valid       (move_valid[p]),
      .move_output      (move_output[5*p +: 5]),
      .move_class       (move_class[2*p +: 2]),
      .event_arrival    (event_arrival[p]),
      .event_dropped    (event_dropped[p]),
      .event_overrun    (event_overrun[p])
    );
  end

  // VOQ BANKS
  for (genvar b = 0; b < 16; b++) begin : g_bank
    voq_bank u_bank (
      .clk                  (clk),
      .reset                (core_reset),
      .scan_en              (scan_en),
      .phase                (phase),
      .sweep_active         (sweep_active),
      .sweep_address        (sweep_address),
      .move_valid           (move_valid[2*b +: 2]),
      .move_output          (move_output[10*b +: 10]),
      .move_class           (move_class[4*b +: 4]),
      .arrival_valid        (arrival_valid[2*b +: 2]),
      .arrival_output       (arrival_output[10*b +: 10]),
      .issue_valid          (issue_valid[2*b +: 2]),
      .issue_output         (issue_output[10*b +: 10]),
      .result_found         (result_found[2*b +: 2]),
      .result_class         (result_class[4*b +: 4]),
      .grant_total          (grant_total[8*b +: 8]),
      .event_count_overflow (event_count_overflow[2*b +: 2])
    );
  end

  // UNGRANTED COUNTS AND REQUEST FILTER
  ungranted_counts #(.ENGINES(ENGINES)) u_counts (
    .clk                 (clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .phase               (phase),
    .sched_enable_slot   (sched_enable_slot),
    .port_enable_slot    (port_enable_slot),
    .arrival_valid       (arrival_valid),
    .arrival_output      (arrival_output),
    .engine_input_valid  (engine_input_valid),
    .engine_input_output (engine_input_output),
    .engine_output_valid (engine_output_valid),
    .engine_new_edge     (engine_new_edge),
    .issue_valid         (issue_valid),
    .issue_output        (issue_output),
    .issue_new_edge      (issue_new_edge),
    .held_valid          (held_valid),
    .held_output         (held_output),
    .grant_total         (grant_total),
    .request             (request),
    .engine_enable       (engine_enable)
  );

  // MATCHING ENGINES
  // Each engine takes the matching of the next one at the boundary, and the last starts empty.
  for (genvar k = 0; k < ENGINES; k++) begin : g_engine
    if (k == ENGINES - 1) begin : g_last
      assign shift_input_valid[32*k +: 32] = '0;
      assign shift_input_output[160*k +: 160] = '0;
      assign shift_output_valid[32*k +: 32] = '0;
      assign shift_output_input[160*k +: 160] = '0;
      assign shift_new_edge[32*k +: 32] = '0;
    end else begin : g_shift
      assign shift_input_valid[32*k +: 32] = next_input_valid[32*(k+1) +: 32];
      assign shift_input_output[160*k +: 160] = next_input_output[160*(k+1) +: 160];
      assign shift_output_valid[32*k +: 32] = next_output_valid[32*(k+1) +: 32];
      assign shift_output_input[160*k +: 160] = next_output_input[160*(k+1) +: 160];
      assign shift_new_edge[32*k +: 32] = next_new_edge[32*(k+1) +: 32];
    end

    match_engine u_engine (
      .clk                (clk),
      .reset              (core_reset),
      .scan_en            (scan_en),
      .phase              (phase),
      .clock_enable       (engine_enable[k]),
      .request            (request[1024*k +: 1024]),
      .shift_input_valid  (shift_input_valid[32*k +: 32]),
      .shift_input_output (shift_input_output[160*k +: 160]),
      .shift_output_valid (shift_output_valid[32*k +: 32]),
      .shift_output_input (shift_output_input[160*k +: 160]),
      .shift_new_edge     (shift_new_edge[32*k +: 32]),
      .input_valid        (engine_input_valid[32*k +: 32]),
      .input_output       (engine_input_output[160*k +: 160]),
      .output_valid       (engine_output_valid[32*k +: 32]),
      .new_edge           (engine_new_edge[32*k +: 32]),
      .next_input_valid   (next_input_valid[32*k +: 32]),
      .next_input_output  (next_input_output[160*k +: 160]),
      .next_output_valid  (next_output_valid[32*k +: 32]),
      .next_output_input  (next_output_input[160*k +: 160]),
      .next_new_edge      (next_new_edge[32*k +: 32])
    );
  end

  // GRANT ISSUE
  grant_issue u_issue (
    .clk                   (clk),
    .reset                 (core_reset),
    .phase                 (phase),
    .ready                 (ready),
    .upstream_enable       (engine_enable[0]),
    .shift_input_valid     (next_input_valid[31:0]),
    .shift_input_output    (next_input_output[159:0]),
    .shift_output_valid    (next_output_valid[31:0]),
    .shift_output_input    (next_output_input[159:0]),
    .shift_new_edge        (next_new_edge[31:0]),
    .issue_valid           (issue_valid),
    .issue_output          (issue_output),
    .issue_new_edge        (issue_new_edge),
    .held_valid            (held_valid),
    .held_output           (held_output),
    .result_found          (result_found),
    .result_class          (result_class),
    .link_gnt_valid        (link_gnt_valid),
    .link_gnt_output       (link_gnt_output),
    .link_gnt_class        (link_gnt_class),
    .xbar_config           (xbar_config),
    .xbar_load             (xbar_load),
    .event_grant           (event_grant),
    .event_grant_class     (event_grant_class),
    .event_grant_underflow (event_grant_underflow)
  );

  // EVENT COUNTERS
  event_counters u_counters (
    .clk                   (clk),
    .reset                 (core_reset),
    .scan_en               (scan_en),
    .slot_event            (slot_event),
    .event_arrival         (event_arrival),
    .event_dropped         (event_dropped),
    .event_overrun         (event_overrun),
    .event_count_overflow  (event_count_overflow),
    .event_grant           (event_grant),
    .event_grant_class     (event_grant_class),
    .event_grant_underflow (event_grant_underflow),
    .snapshot_request_sync (snapshot_request_sync),
    .snapshot_acknowledge  (snapshot_acknowledge),
    .snapshot_done         (snapshot_done),
    .snapshot_data         (snapshot_data)
  );

  // AHB SLAVE
  ahb_slave u_ahb (
    .hclk                      (hclk),
    .hresetn_sync              (hresetn_sync),
    .scan_en                   (scan_en),
    .ahb_hsel                  (ahb_hsel),
    .ahb_haddr                 (ahb_haddr),
    .ahb_htrans                (ahb_htrans),
    .ahb_hwrite                (ahb_hwrite),
    .ahb_hsize                 (ahb_hsize),
    .ahb_hwdata                (ahb_hwdata),
    .ahb_hready                (ahb_hready),
    .ahb_hrdata                (ahb_hrdata),
    .ahb_hreadyout             (ahb_hreadyout),
    .ahb_hresp                 (ahb_hresp),
    .ready_sync                (ready_sync),
    .core_reset_sync           (core_reset_sync),
    .snapshot_acknowledge_sync (snapshot_acknowledge_sync),
    .snapshot_done             (snapshot_done),
    .snapshot_data             (snapshot_data),
    .control_enable            (control_enable),
    .port_enable               (port_enable),
    .snapshot_request          (snapshot_request)
  );

  // SCAN
  // Chains are stitched after synthesis
  assign scan_out = '0;

endmodule
