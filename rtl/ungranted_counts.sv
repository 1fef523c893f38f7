// Ungranted-cell counts, the request filter and the count refresh from returned totals.
module ungranted_counts #(
  parameter int ENGINES = 2
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic [1:0]              phase,
  input  logic                    sched_enable_slot,
  input  logic [31:0]             port_enable_slot,
  input  logic [31:0]             arrival_valid,
  input  logic [159:0]            arrival_output,
  input  logic [ENGINES*32-1:0]   engine_input_valid,
  input  logic [ENGINES*160-1:0]  engine_input_output,
  input  logic [ENGINES*32-1:0]   engine_output_valid,
  input  logic [ENGINES*32-1:0]   engine_new_edge,
  input  logic [31:0]             issue_valid,
  input  logic [159:0]            issue_output,
  input  logic [31:0]             issue_new_edge,
  input  logic [31:0]             held_valid,          // grant issued at the previous boundary
  input  logic [159:0]            held_output,
  input  logic [127:0]            grant_total,
  output logic [ENGINES*1024-1:0] request,             // bit 1024*k+32*i+j: VOQ (i,j) requests engine k, phases 0 and 2
  output logic [ENGINES-1:0]      engine_enable
);

  // The refresh value is kept up to the point where cu stays at 3 after the largest possible edge count.
  localparam int REFRESH_LIMIT = 3 + ENGINES;

  logic                           reset_q;
  logic                           first_phase;
  logic                           refresh_phase;

  logic [31:0][4:0]               arrival_column;
  logic [31:0][4:0]               held_column;
  logic [31:0][3:0]               total;
  logic [ENGINES-1:0][31:0]       edge_flag;          // new edges: issue register, then engines 0 to ENGINES-2
  logic [ENGINES-1:0][31:0][4:0]  edge_column;
  logic [ENGINES:0][31:0]         holder_valid;       // every edge held: issue register, then every engine
  logic [ENGINES:0][31:0][4:0]    holder_column;

  logic [31:0]                    arrival_counted;
  logic [31:0]                    arrival_now;
  logic [31:0]                    refresh_now;
  logic [31:0]                    change_now;

  logic [ENGINES-1:0][31:0]       row_free;           // [engine][input]
  logic [ENGINES-1:0][31:0]       column_free;        // [engine][output]
  logic [ENGINES-1:0][31:0]       row_free_held;
  logic [ENGINES-1:0][31:0]       column_free_held;
  logic [ENGINES-1:0][31:0]       row_free_start;     // at the start of the slot
  logic [ENGINES-1:0][31:0]       column_free_start;

  logic [31:0][31:0][1:0]         count;              // u, [input][output]
  logic [31:0][31:0][1:0]         corrected;          // cu
  logic [31:0][31:0]              nonzero;
  logic [ENGINES-1:0][31:0][31:0] filtered;           // [engine][input][output]
  logic [7:0]                     group_nonzero;

  logic [31:0]                    refresh_valid;
  logic [31:0][4:0]               refresh_column;
  logic [31:0][2:0]               refresh_value;
  logic [31:0][2:0]               refresh_next;
  logic                           refresh_load;

  logic                           request_source;
  logic                           active_slot;
  logic                           activity;
  logic [ENGINES:0]               occupied;

  always_ff @(posedge clk)
    reset_q <= reset;

  // Phase 0 comes from a local register, which keeps the decode off the paths that start from it.
  always_ff @(posedge clk)
    first_phase <= reset_q | (phase == 2'd3);

  assign refresh_phase = phase == 2'd1;

  // SOURCES
  assign arrival_column = arrival_output;
  assign held_column = held_output;
  assign total = grant_total;

  assign edge_flag[0] = issue_new_edge;
  assign edge_column[0] = issue_output;
  assign holder_valid[0] = issue_valid;
  assign holder_column[0] = issue_output;

  for (genvar k = 0; k < ENGINES; k++) begin : engine_source
    if (k < ENGINES - 1) begin : shifted
      assign edge_flag[k+1] = engine_new_edge[32*k +: 32];
      assign edge_column[k+1] = engine_input_output[160*k +: 160];
    end

    assign holder_valid[k+1] = engine_input_valid[32*k +: 32];
    assign holder_column[k+1] = engine_input_output[160*k +: 160];
  end

  // Arrivals, edges and refreshes change the counts in phase 0 only. Outside it the corrected count equals u,
  // which lets the filter repeat the phase-0 requests in phase 2 without a request register in every engine.
  // New-edge flags are cleared after phase 0 at their source. An arrival stays in its slot register for the
  // bank, so a local copy marks it as counted, which keeps the wide phase decode off the arrival path.
  always_ff @(posedge clk) begin
    if (reset_q)
      arrival_counted <= '0;
    else
      arrival_counted <= arrival_valid & {32{phase != 2'd3}};
  end

  assign arrival_now = arrival_valid & ~arrival_counted;
  assign refresh_now = refresh_valid & {32{first_phase}};

  always_comb begin
    change_now = arrival_now | refresh_now;
    for (int s = 0; s < ENGINES; s++)
      change_now = change_now | edge_flag[s];
    change_now = change_now & {32{first_phase}};
  end

  // FREE INPUTS AND OUTPUTS
  for (genvar k = 0; k < ENGINES; k++) begin : engine_free
    assign row_free[k] = {32{sched_enable_slot}} & port_enable_slot & ~engine_input_valid[32*k +: 32];
    assign column_free[k] = port_enable_slot & ~engine_output_valid[32*k +: 32];
  end

  always_ff @(posedge clk) begin
    if (first_phase && request_source) begin
      row_free_held <= row_free;
      column_free_held <= column_free;
    end
  end

  assign row_free_start = first_phase ? row_free : row_free_held;
  assign column_free_start = first_phase ? column_free : column_free_held;

  // COUNT ROWS
  for (genvar i = 0; i < 32; i++) begin : count_row
    logic [31:0]                arrival_here;
    logic [ENGINES-1:0][31:0]   edge_here;
    logic [31:0]                refresh_here;
    logic                       refresh_arrival;
    logic [ENGINES-1:0]         refresh_edge;     // [source], an edge of the refreshed VOQ
    logic [1:0]                 refresh_taken;
    logic [1:0][ENGINES:0][1:0] refresh_outcome;  // [arrival][edges taken]
    logic [1:0]                 refresh_count;
    logic                       held_arrival;
    logic [ENGINES:0]           held_edge;        // [holder], an edge of the VOQ granted last
    logic [2:0]                 held_edges;
    logic [3:0]                 held_gain;

    // Column decodes
    index_decoder u_arrival_decoder (
      .valid    (arrival_now[i]),
      .index    (arrival_column[i]),
      .selected (arrival_here)
    );

    index_decoder u_refresh_decoder (
      .valid    (refresh_now[i]),
      .index    (refresh_column[i]),
      .selected (refresh_here)
    );

    for (genvar s = 0; s < ENGINES; s++) begin : edge_source
      index_decoder u_edge_decoder (
        .valid    (edge_flag[s][i]),
        .index    (edge_column[s][i]),
        .selected (edge_here[s])
      );

      assign refresh_edge[s] = edge_flag[s][i] & (edge_column[s][i] == refresh_column[i]);
    end

    for (genvar h = 0; h <= ENGINES; h++) begin : holder
      assign held_edge[h] = holder_valid[h][i] & (holder_column[h][i] == held_column[i]);
    end

    // Refreshed count for phase 0
    // Every outcome is formed from the registered value ahead of phase 0, and the matches in phase 0 pick one.
    for (genvar arrived = 0; arrived < 2; arrived++) begin : outcome_arrival
      for (genvar taken = 0; taken <= ENGINES; taken++) begin : outcome_taken
        logic [4:0] remainder;  // borrow in bit 4

        assign remainder = {1'b0, 4'(refresh_value[i]) + 4'(arrived)} - 5'(taken);
        assign refresh_outcome[arrived][taken] = remainder[4] ? 2'd0 : (remainder[3:0] > 4'd3) ? 2'd3 : remainder[1:0];
      end
    end

    // Icarus takes a variable index only in the last dimension of a packed array, so the arrival picks a row
    always_comb begin
      refresh_arrival = arrival_now[i] & (arrival_column[i] == refresh_column[i]);
      refresh_taken = '0;
      for (int s = 0; s < ENGINES; s++)
        refresh_taken = refresh_taken + 2'(refresh_edge[s]);
      refresh_count = refresh_arrival ? refresh_outcome[1][refresh_taken] : refresh_outcome[0][refresh_taken];
    end

    // Refresh value for the next slot, formed in phase 1
    always_comb begin
      held_arrival = arrival_valid[i] & (arrival_column[i] == held_column[i]);
      held_edges = '0;
      for (int h = 0; h <= ENGINES; h++)
        held_edges = held_edges + 3'(held_edge[h]);
      held_gain = total[i] + 4'(held_arrival);
      if (held_gain < 4'(held_edges))
        refresh_next[i] = 3'd0;
      else if (held_gain - 4'(held_edges) > 4'(REFRESH_LIMIT))
        refresh_next[i] = 3'(REFRESH_LIMIT);
      else
        refresh_next[i] = 3'(held_gain - 4'(held_edges));
    end

    for (genvar j = 0; j < 32; j++) begin : tile
      logic               arrival;
      logic [1:0]         taken;
      logic               two_or_more;     // u + a
      logic               three_or_more;
      logic               four;
      logic               odd;
      logic [1:0]         updated;
      logic [ENGINES-1:0] edge_taken;      // [source]
      logic [ENGINES-1:0] free;            // [engine], both ends now
      logic [ENGINES-1:0] free_start;      // [engine], both ends at the start of the slot
      logic [ENGINES-1:0] tile_request;

      // Corrected count
      // The edges of the last slot were requested against u, so u + a never falls below their number and the
      // logic leaves those cases out.
      assign arrival = arrival_here[j];

      for (genvar s = 0; s < ENGINES; s++) begin : edge_source
        assign edge_taken[s] = edge_here[s][j];
      end

      always_comb begin
        taken = '0;
        for (int s = 0; s < ENGINES; s++)
          taken = taken + 2'(edge_taken[s]);
      end

      assign two_or_more = count[i][j][1] | (count[i][j][0] & arrival);
      assign three_or_more = count[i][j][1] & (count[i][j][0] | arrival);
      assign four = count[i][j][1] & count[i][j][0] & arrival;
      assign odd = count[i][j][0] ^ arrival;

      assign updated[1] = (taken == 2'd0 & two_or_more) | (taken == 2'd1 & three_or_more) | (taken == 2'd2 & four);
      assign updated[0] = (odd ^ taken[0]) | (taken == 2'd0 & count[i][j][1] & arrival);

      assign corrected[i][j] = refresh_here[j] ? refresh_count : updated;
      assign nonzero[i][j] = |corrected[i][j];

      // Filter
      // Engines are allotted by their phase-0 matching, and a request goes out only while both ends are still free.
      for (genvar k = 0; k < ENGINES; k++) begin : engine_free
        assign free[k] = row_free[k][i] & column_free[k][j];
        assign free_start[k] = row_free_start[k][i] & column_free_start[k][j];
      end

      always_comb begin
        logic [2:0] allowed;   // thermometer of further engines the count allows
        allowed = {&corrected[i][j], corrected[i][j][1], nonzero[i][j]};
        for (int k = 0; k < ENGINES; k++) begin
          tile_request[k] = free[k] & allowed[0];
          if (free_start[k])
            allowed = allowed >> 1;
        end
      end

      for (genvar k = 0; k < ENGINES; k++) begin : engine_request
        assign filtered[k][i][j] = tile_request[k];
      end
    end
  end

  assign request = filtered;

  // COUNT REGISTERS
  for (genvar g = 0; g < 8; g++) begin : row_group
    logic                  group_clk;
    logic [3:0][31:0][1:0] group_count;
    logic                  group_any;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (reset_q | |change_now[4*g +: 4]),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    // The gate opens only at the end of phase 0 of a slot that changes a count of the group.
    always_ff @(posedge group_clk) begin
      if (reset_q) begin
        group_count <= '0;
        group_any <= 1'b0;
      end else begin
        group_count <= corrected[4*g +: 4];
        group_any <= |nonzero[4*g +: 4];
      end
    end

    assign count[4*g +: 4] = group_count;
    assign group_nonzero[g] = group_any;
  end

  // REFRESH
  assign refresh_load = refresh_phase & (|held_valid | |refresh_valid);

  // Reset goes through the load enable, which lets synthesis gate the clock of these flops.
  always_ff @(posedge clk) begin
    if (reset_q || refresh_load)
      refresh_valid <= reset_q ? '0 : held_valid;
  end

  always_ff @(posedge clk) begin
    if (refresh_load) begin
      refresh_column <= held_column;
      refresh_value <= refresh_next;
    end
  end

  // ENGINE CLOCK ENABLES
  // A slot that can form requests keeps the engines clocked into phase 0 of the next slot, which clears their grants.
  assign request_source = |group_nonzero | |arrival_valid | |refresh_valid;
  assign activity = (first_phase & request_source) | active_slot;

  always_ff @(posedge clk) begin
    if (reset_q)
      active_slot <= 1'b0;
    else if (first_phase)
      active_slot <= request_source;
  end

  assign occupied[ENGINES] = 1'b0;

  // The last engine starts every slot empty and gains edges only in a slot that formed requests, which
  // activity covers to the boundary, so its own OR is left out of the enables.
  assign occupied[ENGINES-1] = 1'b0;

  for (genvar k = 0; k < ENGINES; k++) begin : engine_clock
    if (k < ENGINES - 1) begin : held_edges
      assign occupied[k] = |engine_input_valid[32*k +: 32];
    end
    assign engine_enable[k] = activity | occupied[k] | occupied[k+1];
  end

endmodule
