// Self-checking testbench of hasp_arb against its reference model.
module hasp_arb_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import hasp_arb_model_pkg::*;
  import hasp_arb_scoreboard_pkg::*;

  // Kept equal to the default of hasp_arb, which the bench may not override
  localparam int ENGINES = 1;

  localparam real HCLK_FIRST_RISE_NS = 2.3;  // keeps every hclk edge at least 0.1 ns from a clk edge
  localparam int BUSY_POLL_LIMIT = 40;
  localparam int WAIT_STATE_LIMIT = 64;

  // RUN SETTINGS
  string test_name;
  int seed;
  real clk_period_ns;

  // CLOCKS AND RESETS
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  realtime next_hclk_rise;
  realtime last_clk_rise;

  // DESIGN PORTS
  logic [31:0] link_req_valid;
  logic [159:0] link_req_output;
  logic [63:0] link_req_class;
  logic [31:0] link_gnt_valid;
  logic [159:0] link_gnt_output;
  logic [63:0] link_gnt_class;
  logic [191:0] xbar_config;
  logic xbar_load;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic test_mode;
  logic scan_en;
  logic [16:0] scan_in;
  logic [16:0] scan_out;
  logic hready_held_low;   // another slave stretching the bus

  assign ahb_hready = hready_held_low ? 1'b0 : ahb_hreadyout;

  hasp_arb dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .link_req_valid  (link_req_valid),
    .link_req_output (link_req_output),
    .link_req_class  (link_req_class),
    .link_gnt_valid  (link_gnt_valid),
    .link_gnt_output (link_gnt_output),
    .link_gnt_class  (link_gnt_class),
    .xbar_config     (xbar_config),
    .xbar_load       (xbar_load),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // MODEL AND SCOREBOARD
  hasp_arb_model #(.ENGINES(ENGINES)) model;
  hasp_arb_scoreboard #(.ENGINES(ENGINES)) sb;

  // CLOCK GENERATION
  // A stop holds clk low from its next falling edge. The first rise after a restart comes half a period after
  // clk_stopped clears, so the test that stops clk also sets its new phase.
  bit clk_stopped = 1'b0;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 1.2;
    forever begin
      #(clk_period_ns / 2.0) clk = ~clk;
      if (clk_stopped && !clk)
        wait (!clk_stopped);
    end
  end

  initial begin
    hclk = 1'b0;
    next_hclk_rise = HCLK_FIRST_RISE_NS;
    #(HCLK_FIRST_RISE_NS);
    forever begin
      hclk = 1'b1;
      next_hclk_rise = $realtime + HCLK_PERIOD_NS;
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD_NS / 2.0);
    end
  end

  // WATCHDOG
  // The saturation run is 65,540 slots long, every other run under 30 us.
  initial begin
    string name;
    void'($value$plusargs("test=%s", name));
    #(name == "overflow" ? 400_000.0 : 60_000.0);
    $display("BENCH FAIL watchdog expired at %0t", $realtime);
    $finish;
  end

  // MODEL STEP
  int reset_low_edges = 0;
  bit compare_enable = 1'b0;

  always @(posedge clk) begin
    last_clk_rise = $realtime;
    model.clock_edge(rst_n, link_req_valid, link_req_output, link_req_class, sb.shadow_control, sb.shadow_ports);
    sb.note_ready();

    // Outputs are judged from the third edge of a core reset on, when they must have been cleared
    if (!rst_n) begin
      if (reset_low_edges == 0)
        compare_enable <= 1'b0;
      reset_low_edges++;
      if (reset_low_edges == 3) begin
        compare_enable <= 1'b1;
        sb.clear_tracking();
      end
    end else begin
      reset_low_edges = 0;
    end
  end

  // OUTPUT CHECKS AND LINK DRIVE
  always @(negedge clk) begin
    if (compare_enable)
      sb.check_outputs(link_gnt_valid, link_gnt_output, link_gnt_class, xbar_config, xbar_load);
    sb.next_requests(link_req_valid, link_req_output, link_req_class);
  end

  // AHB MASTER

  ahb_item_t ahb_items [$];

  function automatic void present(int index);
    if (index < ahb_items.size()) begin
      ahb_hsel = ahb_items[index].select;
      ahb_haddr = ahb_items[index].address;
      ahb_htrans = ahb_items[index].trans;
      ahb_hwrite = ahb_items[index].write;
      ahb_hsize = ahb_items[index].size;
      hready_held_low = ahb_items[index].ready_low;
    end else begin
      ahb_hsel = 1'b0;
      ahb_haddr = '0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
      ahb_hsize = 3'd0;
      hready_held_low = 1'b0;
    end
  endfunction

  // BURST AND RESET STATE SEEN BY THE SLAVE
  // burst_open is what the last address phase with hready high leaves for a SEQ beat after it. A transfer
  // captured at most two edges after hresetn rises may meet the slave's logic still in reset and wait.
  bit burst_open = 1'b0;
  int edges_out_of_reset = 0;

  always @(posedge hclk) begin
    if (ahb_hready)
      burst_open <= ahb_hsel && ahb_htrans != 2'b00;
    if (!hresetn)
      edges_out_of_reset <= 0;
    else if (edges_out_of_reset < 8)
      edges_out_of_reset <= edges_out_of_reset + 1;
  end

  task automatic random_traffic(int load, int overrun, int hot, int hot_output);
    sb.traffic_mode = TRAFFIC_RANDOM;
    sb.load_percent = load;
    sb.overrun_percent = overrun;
    sb.hot_percent = hot;
    sb.hot_output = hot_output;
  endtask

  // Runs the queued items back to back, each address phase in the data phase of the one before.
  task automatic ahb_run(bit immediate);
    int next = 0;
    int active = -1;

    if (!immediate)
      @(negedge hclk);
    present(next);
    forever begin
      bit ready;
      bit response;
      bit [31:0] read_data;
      bit accepted;
      bit continues;
      bit in_reset;
      bit reset_low;
      realtime settle;

      settle = next_hclk_rise - 0.5 - $realtime;
      #(settle > 0.02 ? settle : 0.02);
      ready = ahb_hreadyout;
      response = ahb_hresp;
      read_data = ahb_hrdata;
      accepted = ahb_hready;
      continues = burst_open;
      in_reset = !hresetn || edges_out_of_reset < 2;
      reset_low = !hresetn;

      @(posedge hclk);
      if (active >= 0) begin
        if (reset_low || !hresetn)
          ahb_items[active].dropped = 1'b1;
        if (!ready) begin
          if (ahb_items[active].error && !ahb_items[active].dropped)
            sb.fail($sformatf("AHB 0x%03h: a wait state after the first ERROR cycle", ahb_items[active].address));
          ahb_items[active].waits++;
          if (ahb_items[active].waits > WAIT_STATE_LIMIT) begin
            sb.fail($sformatf("AHB 0x%03h: more than %0d wait states", ahb_items[active].address, WAIT_STATE_LIMIT));
            @(negedge hclk);
            present(ahb_items.size());
            break;
          end
          if (response) begin
            ahb_items[active].error = 1'b1;
            ahb_items[active].error_waits++;
          end
        end else begin
          if (response != ahb_items[active].error && !ahb_items[active].dropped)
            sb.fail($sformatf("AHB 0x%03h: hresp %0d in the last data-phase cycle after %0d ERROR cycles",
                              ahb_items[active].address, response, ahb_items[active].error_waits));
          ahb_items[active].read_data = read_data;
          ahb_items[active].end_time = $realtime;
          sb.complete(ahb_items[active]);
          active = -1;
        end
      end
      if (next < ahb_items.size() && (accepted || ahb_items[next].ready_low)) begin
        ahb_items[next].continued = continues;
        ahb_items[next].waits_allowed = in_reset;
        ahb_items[next].start_time = $realtime;
        if (!ahb_items[next].ready_low)
          active = next;
        next++;
      end
      if (next >= ahb_items.size() && active < 0)
        break;

      @(negedge hclk);
      if (active >= 0)
        ahb_hwdata = ahb_items[active].write_data;
      present(next);
    end
  endtask

  // One process runs every transfer, and sequences wait for it
  int ahb_started = 0;
  int ahb_finished = 0;
  bit ahb_immediate = 1'b0;

  always begin
    wait (ahb_started != ahb_finished);
    ahb_run(ahb_immediate);
    ahb_finished++;
  end

  task automatic ahb_start(bit immediate = 0);
    ahb_immediate = immediate;
    ahb_started++;
  endtask

  task automatic ahb_wait();
    wait (ahb_finished == ahb_started);
  endtask

  task automatic ahb_execute(bit immediate = 0);
    ahb_start(immediate);
    ahb_wait();
  endtask

  task automatic write_register(bit [11:0] address, bit [31:0] data, int expect_response = EXPECT_OKAY);
    ahb_items.delete();
    ahb_items.push_back(new_item(address, 1'b1, data));
    ahb_items[0].expect_response = expect_response;
    ahb_execute();
  endtask

  task automatic read_register(bit [11:0] address, output bit [31:0] data, input int expect_response = EXPECT_OKAY);
    ahb_items.delete();
    ahb_items.push_back(new_item(address, 1'b0, 0));
    ahb_items[0].expect_response = expect_response;
    ahb_execute();
    data = ahb_items[0].read_data;
    sb.check_read(ahb_items[0]);
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] expected);
    bit [31:0] data;
    read_register(address, data);
    if (data != expected)
      sb.fail($sformatf("read of 0x%03h: expected 0x%08h, seen 0x%08h", address, expected, data));
  endtask

  task automatic expect_held_counters(int first, int last);
    for (int r = first; r <= last; r++) begin
      /*verilator unroll_disable*/
      expect_register(COUNTER_ADDRESS + 12'(4 * r), sb.held[r]);
    end
  endtask

  // SNAPSHOTS

  int busy_polls;

  task automatic wait_not_busy();
    bit [31:0] data;
    for (int poll = 0; poll < BUSY_POLL_LIMIT; poll++) begin
      /*verilator unroll_disable*/
      read_register(STATUS_ADDRESS, data);
      busy_polls = poll;
      if (!data[1]) begin
        sb.snapshot_outstanding = 1'b0;
        return;
      end
    end
    sb.fail("STATUS.busy did not clear");
  endtask

  function automatic void push_counter_reads();
    for (int r = 0; r < COUNTERS; r++) begin
      ahb_items.push_back(new_item(COUNTER_ADDRESS + 12'(4 * r), 1'b0, 0));
      if (r > 0)
        ahb_items[$].trans = 2'b11;
    end
  endfunction

  function automatic void collect_counters(int first, output bit [31:0] values [COUNTERS]);
    for (int r = 0; r < COUNTERS; r++)
      values[r] = ahb_items[first + r].read_data;
  endfunction

  task automatic read_counters(output bit [31:0] values [COUNTERS], input bit immediate = 0);
    ahb_items.delete();
    push_counter_reads();
    ahb_execute(immediate);
    collect_counters(0, values);
  endtask

  // The copy falls after the first data-phase cycle of the write and before the write completes
  function automatic void judge_write(bit [31:0] values [COUNTERS], ahb_item_t write, string context_name);
    sb.judge_snapshot(values, write.start_time + HCLK_PERIOD_NS, write.end_time, 1'b0, context_name);
  endfunction

  // A write while busy waits on its own, so no poll of STATUS comes first. The STATUS read in the next transfer
  // still sees the acknowledge, which cannot have fallen and crossed back by then.
  task automatic take_snapshot(string context_name);
    ahb_item_t write;
    bit [31:0] values [COUNTERS];

    ahb_items.delete();
    ahb_items.push_back(new_item(SNAPSHOT_ADDRESS, 1'b1, 32'h1));
    ahb_items.push_back(new_item(STATUS_ADDRESS, 1'b0, 0));
    ahb_execute();
    write = ahb_items[0];
    sb.check_read(ahb_items[1]);
    if (!ahb_items[1].read_data[1])
      sb.fail("STATUS.busy not set right after the SNAPSHOT write");
    wait_not_busy();
    read_counters(values);
    judge_write(values, write, context_name);
  endtask

  task automatic check_counters_exact(string context_name);
    take_snapshot(context_name);
    sb.expect_counters(context_name);
  endtask

  // SEQUENCING HELPERS
  // Loops that wait carry unroll_disable, because Verilator otherwise copies every pass of them into the test
  // process and the build time grows by minutes.

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_phase(int phase);
    do @(negedge clk); while (model.phase() != phase);
  endtask

  task automatic wait_quiet(int limit = 20000);
    int waited = 0;
    while (!(model.quiet() && sb.queues_empty()) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      sb.fail("switch did not drain");
    wait_cycles(12);
  endtask

  // Waits until the enables written last govern a slot
  task automatic wait_enables_applied();
    int waited = 0;
    while ((model.schedule_enabled != sb.shadow_control || model.ports_enabled != sb.shadow_ports) && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 40)
      sb.fail("enables did not reach the core");
  endtask

  // First slot governed by a register that a write_register call started now will change, assuming no wait
  // states: the address phase takes the next hclk rise after the next fall, and the data phase the one after.
  function automatic int slot_governed_by_write();
    realtime fall = next_hclk_rise - HCLK_PERIOD_NS / 2.0 > $realtime ? next_hclk_rise - HCLK_PERIOD_NS / 2.0 :
                    next_hclk_rise + HCLK_PERIOD_NS / 2.0;
    realtime change = fall + HCLK_PERIOD_NS / 2.0 + HCLK_PERIOD_NS;
    int cycle_at_change = model.cycle + int'($floor((change - last_clk_rise) / clk_period_ns));
    int sampling_edge = cycle_at_change + 1;
    while (sampling_edge % 4 != 2)
      sampling_edge++;
    return (sampling_edge + 2) / 4;
  endfunction

  task automatic set_enables(bit control, bit [31:0] ports);
    write_register(PORT_ENABLE_ADDRESS, ports);
    write_register(CONTROL_ADDRESS, {31'b0, control});
    wait_enables_applied();
  endtask

  task automatic start_up();
    bit [31:0] data;
    int polls = 0;

    // Both resets together for at least four cycles of each clock clear the snapshot handshake
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (5) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    sb.snapshot_outstanding = 1'b1;
    wait_not_busy();
    while (!model.ready())
      @(negedge clk);
    do begin
      read_register(STATUS_ADDRESS, data);
      polls++;
    end while (!data[0] && polls < 20);
    if (!data[0])
      sb.fail("STATUS.ready did not rise");
  endtask

  task automatic end_run();
    sb.traffic_mode = TRAFFIC_NONE;
    while (!sb.queues_empty())
      @(negedge clk);
    set_enables(1'b0, sb.shadow_ports);
    wait_cycles(48);
    check_counters_exact("end of run");
  endtask

  task automatic fill_voqs(int cells_per_voq, int class_id = -1);
    int base = model.cycle + 8;
    for (int p = 0; p < PORTS; p++)
      for (int f = 0; f < PORTS * cells_per_voq; f++)
        sb.send_at(base + 4 * f + p % 4, p, (p + f) % PORTS, class_id >= 0 ? class_id : (f / PORTS + p) % CLASSES);
    while (!sb.queues_empty())
      @(negedge clk);
    wait_cycles(12);
  endtask

  // ENGINE COUNT PROBE
  // Output 0 with three cells from input 0 and one from input 1 gives a grant order that names the engine count.
  task automatic probe_engines();
    int expected [3][4] = '{'{0, 1, 0, 0}, '{0, 0, 1, 0}, '{0, 0, 0, 1}};
    int found = 0;

    set_enables(1'b0, 32'hFFFF_FFFF);
    sb.probe_output = 0;
    sb.probe_inputs.delete();
    for (int n = 0; n < 3; n++)
      sb.send_at(model.cycle + 4 + 4 * n, 0, 0, 1);
    sb.send_at(model.cycle + 4, 1, 0, 2);
    wait_cycles(24);
    set_enables(1'b1, 32'hFFFF_FFFF);
    wait_quiet();
    sb.probe_output = -1;

    for (int e = 1; e <= 3; e++) begin
      bit same = sb.probe_inputs.size() == 4;
      for (int n = 0; n < 4 && same; n++)
        same = sb.probe_inputs[n] == expected[e - 1][n];
      if (same)
        found = e;
    end
    if (found != ENGINES)
      sb.fail($sformatf("ENGINES: the grant order on output 0 shows %0d engines, the bench assumes %0d",
                        found, ENGINES));
  endtask

  // TESTS

  task automatic test_workload();
    int window_grants = 0;
    int window_slots = 400;
    realtime start_time;

    set_enables(1'b0, 32'hFFFF_FFFF);
    fill_voqs(8);
    for (int p = 0; p < PORTS; p++)
      sb.shuffle_outputs(p);
    write_register(CONTROL_ADDRESS, 32'h1);
    wait_phase(3);
    sb.traffic_mode = TRAFFIC_UNIFORM;
    wait_enables_applied();

    // Warm-up lets the pointers desynchronize
    wait_cycles(4 * 64);
    wait_phase(0);
    start_time = $realtime;
    $display("FIGURE workload_start_ns %0.1f", start_time);
    for (int s = 0; s < window_slots; s++) begin
      /*verilator unroll_disable*/
      wait_phase(2);
      window_grants += $countones(link_gnt_valid);
    end
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    $display("FIGURE grants_per_slot %0.3f", real'(window_grants) / real'(window_slots));
    take_snapshot("snapshot under load");
    end_run();
  endtask

  task automatic test_idle();
    set_enables(1'b1, 32'hFFFF_FFFF);
    wait_cycles(40);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    wait_cycles(4 * 400);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (sb.grants_seen != 0)
      sb.fail("grants in an idle switch");
    end_run();
  endtask

  // One isolated request must appear after 14, 13, 12 or 15 cycles for phases 0 to 3
  task automatic test_latency();
    int nominal [4] = '{14, 13, 12, 15};
    int worst = 0;

    probe_engines();
    set_enables(1'b1, 32'hFFFF_FFFF);
    for (int phase = 0; phase < 4; phase++) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) begin
        int output_port = $urandom_range(PORTS - 1, 0);
        int start;
        int latency;
        /*verilator unroll_disable*/
        wait_phase((phase + 3) % 4);
        start = model.cycle + 1;
        sb.send_at(start, p, output_port, $urandom_range(3, 0));
        sb.grant_cycle[p] = -1;
        while (sb.grant_cycle[p] < 0 && model.cycle < start + 40)
          @(negedge clk);
        latency = sb.grant_cycle[p] - start;
        if (sb.grant_cycle[p] < 0)
          sb.fail($sformatf("latency: request of port %0d at phase %0d never granted", p, phase));
        else if (latency != nominal[phase])
          sb.fail($sformatf("latency: port %0d phase %0d took %0d cycles, expected %0d", p, phase, latency,
                            nominal[phase]));
        if (latency > worst)
          worst = latency;
        wait_quiet();
      end
    end
    $display("FIGURE max_latency_cycles %0d", worst);
    if (worst > 18)
      sb.fail($sformatf("latency %0d cycles exceeds 18", worst));
    end_run();
  endtask

  task automatic test_review();
    probe_engines();

    // R1: isolated single cells at every arrival phase
    set_enables(1'b1, 32'hFFFF_FFFF);
    for (int phase = 0; phase < 4; phase++) begin
      /*verilator unroll_disable*/
      for (int n = 0; n < 8; n++) begin
        int i = (5 * n + phase) % PORTS;
        int j = (7 * n + 3 * phase + 1) % PORTS;
        int earlier = sb.granted_voq(i, j);
        /*verilator unroll_disable*/
        wait_phase((phase + 3) % 4);
        sb.send_at(model.cycle + 1, i, j, n % 4);
        wait_quiet();
        sb.expect_granted(i, j, earlier + 1, "R1 single cell");
      end
    end

    // R2: VOQ (3,7) with two cells in both engines
    for (int variant = 0; variant < 2; variant++) begin
      int earlier = sb.granted_voq(3, 7);
      /*verilator unroll_disable*/
      set_enables(1'b0, 32'hFFFF_FFFF);
      sb.send_at(model.cycle + 2, 3, 7, variant);
      sb.send_at(model.cycle + 6, 3, 7, 3);
      wait_cycles(24);
      set_enables(1'b1, 32'hFFFF_FFFF);
      wait_quiet();
      sb.expect_granted(3, 7, earlier + 2, "R2 two cells");
    end

    // R2: cells a1, a2 on input 0 and b1, b2 on input 2 for output 0 in two slots
    for (int phase = 0; phase < 4; phase++) begin
      int before_a = sb.granted_voq(0, 0);
      int before_b = sb.granted_voq(2, 0);
      int start;
      /*verilator unroll_disable*/
      wait_phase(3);
      start = model.cycle + 1 + phase;
      sb.send_at(start, 0, 0, 0);
      sb.send_at(start, 2, 0, 1);
      sb.send_at(start + 4, 0, 0, 2);
      sb.send_at(start + 4, 2, 0, 3);
      wait_quiet();
      sb.expect_granted(0, 0, before_a + 2, "R2 two inputs");
      sb.expect_granted(2, 0, before_b + 2, "R2 two inputs");
    end

    // R2: every VOQ at one, two and three cells
    for (int cells = 1; cells <= 3; cells++) begin
      int earlier [PORTS][PORTS];
      /*verilator unroll_disable*/
      for (int i = 0; i < PORTS; i++)
        for (int j = 0; j < PORTS; j++)
          earlier[i][j] = sb.granted_voq(i, j);
      set_enables(1'b0, 32'hFFFF_FFFF);
      fill_voqs(cells);
      set_enables(1'b1, 32'hFFFF_FFFF);
      wait_quiet();
      for (int i = 0; i < PORTS; i++)
        for (int j = 0; j < PORTS; j++)
          sb.expect_granted(i, j, earlier[i][j] + cells, "R2 every VOQ");
    end

    // R3: every port sends every slot at one fixed phase
    set_enables(1'b1, 32'hFFFF_FFFF);
    for (int phase = 0; phase < 4; phase++) begin
      int start;
      /*verilator unroll_disable*/
      wait_phase(3);
      start = model.cycle + 1 + phase;
      for (int p = 0; p < PORTS; p++)
        for (int s = 0; s < 40; s++)
          sb.send_at(start + 4 * s, p, $urandom_range(PORTS - 1, 0), $urandom_range(3, 0));
      wait_quiet();
    end
    if (model.counters[REQUEST_OVERRUN] != 0)
      sb.fail("R3: compliant traffic counted as overrun");

    // R4: arrival and grant of one VOQ in one slot, the arrival in a lower class than the queued cells
    for (int cells = 1; cells <= 3; cells++) begin
      /*verilator unroll_disable*/
      for (int lead = 0; lead < 4; lead++) begin
        int i = (cells * 4 + lead) % PORTS;
        int j = (i + 9) % PORTS;
        int earlier = sb.granted_voq(i, j);
        int enabled_slot;
        /*verilator unroll_disable*/
        set_enables(1'b0, 32'hFFFF_FFFF);
        for (int n = 0; n < cells; n++)
          sb.send_at(model.cycle + 2 + 4 * n, i, j, 3);
        wait_cycles(4 * cells + 16);
        enabled_slot = slot_governed_by_write();
        sb.send_at(4 * enabled_slot - 1 + lead, i, j, 0);
        write_register(CONTROL_ADDRESS, 32'h1);
        while (model.slot() < enabled_slot)
          @(negedge clk);
        if (!model.schedule_enabled)
          sb.fail($sformatf("bench: CONTROL.enable expected to govern slot %0d", enabled_slot));
        wait_quiet();
        sb.expect_granted(i, j, earlier + cells + 1, "R4 arrival and grant");
      end
    end

    counts_alone();
    refresh_after_loss();
    end_run();
  endtask

  // Every VOQ in turn holds two or four cells queued while scheduling is off, one VOQ per input and output, so
  // that it is granted in every slot. The last arrival meets u at 1 or at 3, and any error in u shows as a
  // missing or extra grant before the first refresh.
  task automatic counts_alone();
    for (int cells = 2; cells <= 4; cells += 2) begin
      /*verilator unroll_disable*/
      for (int shift = 0; shift < PORTS; shift++) begin
        int base;
        int earlier [PORTS];
        /*verilator unroll_disable*/
        for (int i = 0; i < PORTS; i++)
          earlier[i] = sb.granted_voq(i, (i + shift) % PORTS);
        set_enables(1'b0, 32'hFFFF_FFFF);
        base = model.cycle + 4;
        for (int i = 0; i < PORTS; i++)
          for (int n = 0; n < cells; n++)
            sb.send_at(base + 4 * n + i % 4, i, (i + shift) % PORTS, (i + n) % CLASSES);
        while (!sb.queues_empty())
          @(negedge clk);
        wait_cycles(8);
        set_enables(1'b1, 32'hFFFF_FFFF);
        wait_quiet();
        for (int i = 0; i < PORTS; i++)
          sb.expect_granted(i, (i + shift) % PORTS, earlier[i] + cells, "VOQ alone");
      end
    end
  endtask

  // A refresh is loaded for input i in a slot with no other grant, and the next slot issues none. Another cell
  // of (i,j) then loses output j to input i+1, which the grant pointer of j now favours, so its count must come
  // from u and not from the retired refresh.
  task automatic refresh_after_loss();
    set_enables(1'b1, 32'hFFFF_FFFF);
    for (int i = 0; i < PORTS; i++) begin
      int j = (7 * i + 5) % PORTS;
      int rival = (i + 1) % PORTS;
      int earlier = sb.granted_voq(i, j);
      int start;
      /*verilator unroll_disable*/
      wait_quiet();
      wait_phase(3);
      start = model.cycle + 1;
      sb.send_at(start, i, j, 0);
      sb.send_at(start + 12, i, j, 1);
      sb.send_at(start + 12, rival, j, 2);
      wait_quiet();
      sb.expect_granted(i, j, earlier + 2, "refresh after a lost grant");
    end
  endtask

  task automatic test_enables();
    random_traffic(60, 0, 20, 5);
    set_enables(1'b1, 32'hFFFF_FFFF);
    for (int n = 0; n < 120; n++) begin
      bit [31:0] ports;
      /*verilator unroll_disable*/
      case ($urandom_range(3, 0))
        0: ports = 32'hFFFF_FFFF;
        1: ports = $urandom();
        2: ports = sb.shadow_ports ^ (32'h1 << $urandom_range(31, 0));
        default: ports = sb.shadow_ports & $urandom();
      endcase
      write_register(PORT_ENABLE_ADDRESS, ports);
      repeat ($urandom_range(12, 1)) @(negedge hclk);
      if ($urandom_range(3, 0) == 0)
        write_register(CONTROL_ADDRESS, {31'b0, ~sb.shadow_control});
      repeat ($urandom_range(12, 1)) @(negedge hclk);
      if (n % 15 == 14)
        take_snapshot("snapshot with enable changes");
    end
    end_run();
  endtask

  task automatic test_random();
    sb.traffic_mode = TRAFFIC_RANDOM;
    set_enables(1'b1, 32'hFFFF_FFFF);
    for (int n = 0; n < 80; n++) begin
      /*verilator unroll_disable*/
      sb.load_percent = $urandom_range(100, 10);
      sb.overrun_percent = $urandom_range(3, 0) == 0 ? $urandom_range(10, 1) : 0;
      sb.hot_percent = $urandom_range(20, 0);
      sb.hot_output = $urandom_range(PORTS - 1, 0);
      repeat ($urandom_range(40, 10)) @(negedge hclk);
      case ($urandom_range(5, 0))
        0: write_register(PORT_ENABLE_ADDRESS, $urandom() | $urandom());
        1: write_register(PORT_ENABLE_ADDRESS, 32'hFFFF_FFFF);
        2: write_register(CONTROL_ADDRESS, {31'b0, ~sb.shadow_control});
        3: write_register(CONTROL_ADDRESS, 32'h1);
        4: take_snapshot("random snapshot");
        default: ;
      endcase
    end
    set_enables(1'b1, 32'hFFFF_FFFF);
    sb.traffic_mode = TRAFFIC_NONE;
    wait_quiet();
    end_run();
  endtask

  task automatic test_overflow();
    int extra = 2;

    // Overruns: a second request in the same slot, one across a boundary, and one sampled on a boundary
    set_enables(1'b1, 32'hFFFF_FFFF);
    wait_phase(3);
    for (int p = 0; p < PORTS; p++) begin
      int start = model.cycle + 1 + 8 * (p % 4);
      case (p % 3)
        0: begin
          sb.send_at(start, p, (p + 16) % PORTS, 0);
          sb.send_at(start + 1, p, (p + 1) % PORTS, 1);
        end
        1: begin
          sb.send_at(start + 3, p, (p + 16) % PORTS, 2);
          sb.send_at(start + 4, p, (p + 2) % PORTS, 1);
        end
        default: begin
          sb.send_at(start + 2, p, (p + 16) % PORTS, 3);
          sb.send_at(start + 3, p, (p + 3) % PORTS, 0);
        end
      endcase
    end
    wait_quiet();
    check_counters_exact("overruns");

    // Saturation: class 1 of VOQ (p,p) taken past 65,535, with one class-2 cell behind it
    set_enables(1'b0, 32'hFFFF_FFFF);
    wait_phase(3);
    for (int p = 0; p < PORTS; p++)
      sb.send_at(model.cycle + 1 + p % 4, p, p, 2);
    wait_phase(3);
    wait_phase(3);
    sb.traffic_mode = TRAFFIC_NONE;
    for (int f = 0; f < COUNT_MAX + extra; f++) begin
      int base = model.cycle + 1;
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++)
        sb.send_at(base + p % 4, p, p, 1);
      wait_phase(3);
    end
    wait_cycles(12);
    if (model.counters[COUNT_OVERFLOW] != PORTS * extra)
      sb.fail($sformatf("model: COUNT_OVERFLOW %0d, expected %0d", model.counters[COUNT_OVERFLOW], PORTS * extra));
    check_counters_exact("saturation");

    // A wrapped count would serve the class-2 cell first
    write_register(CONTROL_ADDRESS, 32'h1);
    wait_cycles(4 * 24);
    for (int p = 0; p < PORTS; p++)
      if (sb.granted[p][p][2] != 0 || sb.granted[p][p][1] == 0)
        sb.fail($sformatf("saturation: VOQ (%0d,%0d) served class 2 ahead of a full class 1", p, p));
    end_run();
  endtask

  task automatic test_registers();
    bit [31:0] data;
    bit [11:0] unmapped [6] = '{12'h03C, 12'h040, 12'h100, 12'h7FC, 12'h800, 12'hFFC};

    // Reset values and read/write registers
    expect_register(CONTROL_ADDRESS, 0);
    expect_register(PORT_ENABLE_ADDRESS, 0);
    expect_register(SNAPSHOT_ADDRESS, 0);
    write_register(CONTROL_ADDRESS, 32'hFFFF_FFFF);
    expect_register(CONTROL_ADDRESS, 1);
    write_register(CONTROL_ADDRESS, 32'hFFFF_FFFE);
    expect_register(CONTROL_ADDRESS, 0);
    for (int n = 0; n < 6; n++) begin
      /*verilator unroll_disable*/
      data = $urandom();
      write_register(PORT_ENABLE_ADDRESS, data);
      expect_register(PORT_ENABLE_ADDRESS, data);
    end
    write_register(PORT_ENABLE_ADDRESS, 32'hA5A5_5A5A);
    expect_register(PORT_ENABLE_ADDRESS, 32'hA5A5_5A5A);

    // Unmapped, unaligned and sub-word transfers get ERROR and change nothing
    foreach (unmapped[n]) begin
      /*verilator unroll_disable*/
      write_register(unmapped[n], 32'hFFFF_FFFF, EXPECT_ERROR);
      read_register(unmapped[n], data, EXPECT_ERROR);
    end
    for (int offset = 1; offset < 4; offset++) begin
      /*verilator unroll_disable*/
      write_register(CONTROL_ADDRESS + 12'(offset), 32'hFFFF_FFFF, EXPECT_ERROR);
      write_register(PORT_ENABLE_ADDRESS + 12'(offset), 32'h0, EXPECT_ERROR);
      read_register(STATUS_ADDRESS + 12'(offset), data, EXPECT_ERROR);
      read_register(COUNTER_ADDRESS + 12'(4 * offset + offset), data, EXPECT_ERROR);
    end
    for (int size = 0; size < 8; size++) begin
      /*verilator unroll_disable*/
      if (size == 2)
        continue;
      ahb_items.delete();
      ahb_items.push_back(new_item(PORT_ENABLE_ADDRESS, 1'b1, 32'h0));
      ahb_items[0].size = 3'(size);
      ahb_items[0].expect_response = EXPECT_ERROR;
      ahb_items.push_back(new_item(CONTROL_ADDRESS, 1'b0, 0));
      ahb_items[1].size = 3'(size);
      ahb_items[1].expect_response = EXPECT_ERROR;
      ahb_execute();
    end
    expect_register(CONTROL_ADDRESS, 0);
    expect_register(PORT_ENABLE_ADDRESS, 32'hA5A5_5A5A);

    // IDLE and BUSY transfers, an unselected slave and a stretched bus have no effect
    ahb_items.delete();
    for (int trans = 0; trans < 2; trans++) begin
      ahb_items.push_back(new_item(CONTROL_ADDRESS, 1'b1, 32'h1));
      ahb_items[$].trans = 2'(trans);
      ahb_items.push_back(new_item(SNAPSHOT_ADDRESS, 1'b1, 32'h1));
      ahb_items[$].trans = 2'(trans);
      ahb_items.push_back(new_item(12'hFFC, 1'b1, 32'h1));
      ahb_items[$].trans = 2'(trans);
    end
    ahb_items.push_back(new_item(CONTROL_ADDRESS, 1'b1, 32'h1));
    ahb_items[$].select = 1'b0;
    ahb_items.push_back(new_item(12'hFFC, 1'b0, 0));
    ahb_items[$].select = 1'b0;
    ahb_items.push_back(new_item(CONTROL_ADDRESS, 1'b1, 32'h1));
    ahb_items[$].ready_low = 1'b1;
    ahb_items.push_back(new_item(PORT_ENABLE_ADDRESS, 1'b1, 32'h0));
    ahb_items[$].ready_low = 1'b1;
    ahb_execute();
    foreach (ahb_items[n])
      if (ahb_items[n].waits != 0 || ahb_items[n].error)
        sb.fail($sformatf("AHB item %0d without a transfer got a wait state or ERROR", n));
    expect_register(CONTROL_ADDRESS, 0);
    expect_register(PORT_ENABLE_ADDRESS, 32'hA5A5_5A5A);
    read_register(STATUS_ADDRESS, data);

    // Back-to-back transfers read what the one earlier wrote
    ahb_items.delete();
    ahb_items.push_back(new_item(PORT_ENABLE_ADDRESS, 1'b1, 32'h1234_5678));
    ahb_items.push_back(new_item(PORT_ENABLE_ADDRESS, 1'b0, 0));
    ahb_items.push_back(new_item(CONTROL_ADDRESS, 1'b1, 32'h1));
    ahb_items.push_back(new_item(CONTROL_ADDRESS, 1'b0, 0));
    ahb_items.push_back(new_item(PORT_ENABLE_ADDRESS, 1'b1, 32'hFFFF_FFFF));
    ahb_items.push_back(new_item(CONTROL_ADDRESS, 1'b1, 32'h0));
    ahb_items.push_back(new_item(PORT_ENABLE_ADDRESS, 1'b0, 0));
    ahb_items.push_back(new_item(CONTROL_ADDRESS, 1'b0, 0));
    for (int n = 1; n < ahb_items.size(); n += 2)
      ahb_items[n].trans = 2'b11;
    ahb_execute();
    if (ahb_items[1].read_data != 32'h1234_5678 || ahb_items[3].read_data != 1 ||
        ahb_items[6].read_data != 32'hFFFF_FFFF || ahb_items[7].read_data != 0)
      sb.fail("back-to-back reads did not return the data written just earlier");

    test_bursts();

    // Read-only registers ignore writes
    take_snapshot("first snapshot");
    for (int r = 0; r < COUNTERS; r++)
      write_register(COUNTER_ADDRESS + 12'(4 * r), 32'hFFFF_FFFF);
    write_register(STATUS_ADDRESS, 32'hFFFF_FFFF);
    read_register(STATUS_ADDRESS, data);
    expect_held_counters(0, COUNTERS - 1);

    // Counters under traffic, a SNAPSHOT write of 0, and two writes in a row
    random_traffic(50, 5, 10, 31);
    set_enables(1'b1, 32'hFFFF_FFFF);
    wait_cycles(200);
    write_register(SNAPSHOT_ADDRESS, 32'h0);
    read_register(STATUS_ADDRESS, data);
    if (data[1])
      sb.fail("a SNAPSHOT write of 0 set busy");
    expect_held_counters(0, COUNTERS - 1);

    for (int variant = 0; variant < 4; variant++) begin
      bit [31:0] values [COUNTERS];
      ahb_item_t write;
      int status_index = variant >= 2 ? 2 : 1;
      /*verilator unroll_disable*/
      wait_not_busy();
      ahb_items.delete();
      ahb_items.push_back(new_item(SNAPSHOT_ADDRESS, 1'b1, 32'h1));
      if (variant >= 2)
        ahb_items.push_back(new_item(SNAPSHOT_ADDRESS, 1'b1, 32'hFFFF_FFFF));
      ahb_items.push_back(new_item(STATUS_ADDRESS, 1'b0, 0));
      if (variant % 2 == 0)
        for (int r = 0; r < COUNTERS; r++)
          ahb_items.push_back(new_item(COUNTER_ADDRESS + 12'(4 * r), 1'b0, 0));
      ahb_execute();
      write = ahb_items[status_index - 1];
      sb.check_read(ahb_items[status_index]);
      if (!ahb_items[status_index].read_data[1])
        sb.fail("STATUS.busy not set right after the SNAPSHOT write");
      if (variant % 2 == 0) begin
        collect_counters(status_index + 1, values);
        judge_write(values, write, "counter reads after STATUS");
      end else begin
        wait_not_busy();
        read_counters(values);
        judge_write(values, write, variant >= 2 ? "snapshot after two writes" : "snapshot after one write");
      end
      wait_cycles(50);
    end

    writes_while_busy();
    end_run();
  endtask

  // Writes and illegal accesses to counters while busy complete at once
  task automatic writes_while_busy();
    ahb_item_t write;
    bit [31:0] values [COUNTERS];

    wait_not_busy();
    ahb_items.delete();
    ahb_items.push_back(new_item(SNAPSHOT_ADDRESS, 1'b1, 32'h1));
    ahb_items.push_back(new_item(STATUS_ADDRESS, 1'b0, 0));
    ahb_items.push_back(new_item(LAST_ADDRESS, 1'b1, 32'hFFFF_FFFF));
    ahb_items.push_back(new_item(COUNTER_ADDRESS + 12'h1, 1'b0, 0));
    ahb_items.push_back(new_item(COUNTER_ADDRESS, 1'b0, 0));
    ahb_items[$].size = 3'd1;
    ahb_items.push_back(new_item(COUNTER_ADDRESS, 1'b1, 32'hFFFF_FFFF));
    for (int r = 1; r < COUNTERS; r++)
      ahb_items.push_back(new_item(COUNTER_ADDRESS + 12'(4 * r), 1'b1, 32'h0));
    ahb_execute();
    write = ahb_items[0];
    if (!ahb_items[1].read_data[1])
      sb.fail("STATUS.busy not set right after the SNAPSHOT write");
    wait_not_busy();
    read_counters(values);
    judge_write(values, write, "writes to counters while busy");

    // The acknowledge is still returning in the transfer right after the write, so busy is 1 there
    for (int n = 0; n < COUNTERS + 4; n++) begin
      ahb_item_t follower;
      string name;
      /*verilator unroll_disable*/
      wait_not_busy();
      wait_cycles(n % 3);
      ahb_items.delete();
      ahb_items.push_back(new_item(SNAPSHOT_ADDRESS, 1'b1, 32'h1));
      case (n - COUNTERS)
        0: ahb_items.push_back(new_item(COUNTER_ADDRESS + 12'h2, 1'b1, 32'hFFFF_FFFF));
        1: begin
          ahb_items.push_back(new_item(COUNTER_ADDRESS + 12'h8, 1'b0, 0));
          ahb_items[$].size = 3'd0;
        end
        2: ahb_items.push_back(new_item(12'h03C, 1'b1, 32'hFFFF_FFFF));
        3: ahb_items.push_back(new_item(12'h03C, 1'b0, 0));
        default: ahb_items.push_back(new_item(COUNTER_ADDRESS + 12'(4 * n), 1'b1, n % 2 == 1 ? 32'h0 : 32'hFFFF_FFFF));
      endcase
      ahb_execute();
      write = ahb_items[0];
      follower = ahb_items[1];
      name = $sformatf("AHB %0s 0x%03h right after a SNAPSHOT write", follower.write ? "write" : "read",
                       follower.address);
      if (!legal(follower) && follower.waits != 1)
        sb.fail($sformatf("%s: %0d low-ready cycles, an ERROR response has one", name, follower.waits));
      if (legal(follower) && follower.waits != 0)
        sb.fail($sformatf("%s: %0d wait states on a write to a read-only register", name, follower.waits));
      wait_not_busy();
      read_counters(values);
      judge_write(values, write, name);
    end
  endtask

  // SEQ beats inside and outside bursts, with BUSY beats and a stretched bus between them
  task automatic test_bursts();
    ahb_item_t item;
    int read_index [10] = '{1, 3, 5, 10, 14, 23, 26, 30, 32, 35};
    bit [31:0] read_value [10] = '{32'h0F0F_3C3C, 1, 1, 32'h5555_AAAA, 32'h5555_AAAA, 0, 32'h5555_AAAA, 0, 0,
                                   32'h5555_AAAA};

    ahb_items.delete();
    ahb_items.push_back(new_item(PORT_ENABLE_ADDRESS, 1'b1, 32'h0F0F_3C3C));
    ahb_items.push_back(new_item(PORT_ENABLE_ADDRESS, 1'b0, 0));
    ahb_items.push_back(new_item(CONTROL_ADDRESS, 1'b1, 32'h1));
    ahb_items.push_back(new_item(CONTROL_ADDRESS, 1'b0, 0));
    ahb_items.push_back(new_item(STATUS_ADDRESS, 1'b0, 0));
    for (int n = 1; n < 5; n++)
      ahb_items[n].trans = 2'b11;

    // BUSY beats inside a burst
    ahb_items.push_back(new_item(CONTROL_ADDRESS, 1'b0, 0));
    ahb_items.push_back(new_item(PORT_ENABLE_ADDRESS, 1'b1, 32'h1));
    ahb_items[$].trans = 2'b01;
    ahb_items.push_back(new_item(PORT_ENABLE_ADDRESS, 1'b1, 32'h5555_AAAA));
    ahb_items[$].trans = 2'b11;
    ahb_items.push_back(new_item(STATUS_ADDRESS, 1'b0, 0));
    ahb_items[$].trans = 2'b01;
    ahb_items.push_back(new_item(STATUS_ADDRESS, 1'b0, 0));
    ahb_items[$].trans = 2'b01;
    ahb_items.push_back(new_item(PORT_ENABLE_ADDRESS, 1'b0, 0));
    ahb_items[$].trans = 2'b11;

    // SEQ after IDLE, whether the slave is selected or not
    ahb_items.push_back(new_item(CONTROL_ADDRESS, 1'b1, 32'h0));
    ahb_items.push_back(new_item(CONTROL_ADDRESS, 1'b1, 32'h1));
    ahb_items[$].trans = 2'b00;
    ahb_items.push_back(new_item(PORT_ENABLE_ADDRESS, 1'b1, 32'hDEAD_BEEF));
    ahb_items[$].trans = 2'b11;
    ahb_items.push_back(new_item(PORT_ENABLE_ADDRESS, 1'b0, 0));
    ahb_items[$].trans = 2'b11;
    ahb_items.push_back(new_item(CONTROL_ADDRESS, 1'b1, 32'h1));
    ahb_items[$].trans = 2'b00;
    ahb_items[$].select = 1'b0;
    ahb_items.push_back(new_item(CONTROL_ADDRESS, 1'b1, 32'h1));
    ahb_items[$].trans = 2'b11;

    // SEQ after a transfer to another slave, and a BUSY beat to another slave
    ahb_items.push_back(new_item(STATUS_ADDRESS, 1'b0, 0));
    ahb_items.push_back(new_item(CONTROL_ADDRESS, 1'b1, 32'h1));
    ahb_items[$].select = 1'b0;
    ahb_items.push_back(new_item(PORT_ENABLE_ADDRESS, 1'b1, 32'h0));
    ahb_items[$].trans = 2'b11;
    ahb_items.push_back(new_item(STATUS_ADDRESS, 1'b0, 0));
    ahb_items.push_back(new_item(CONTROL_ADDRESS, 1'b1, 32'h1));
    ahb_items[$].select = 1'b0;
    ahb_items[$].trans = 2'b01;
    ahb_items.push_back(new_item(COUNTER_ADDRESS, 1'b0, 0));
    ahb_items[$].trans = 2'b11;

    // A cycle with hready low belongs to no address phase, so the last one with hready high decides
    ahb_items.push_back(new_item(CONTROL_ADDRESS, 1'b0, 0));
    ahb_items.push_back(new_item(CONTROL_ADDRESS, 1'b0, 0));
    ahb_items[$].trans = 2'b01;
    ahb_items.push_back(new_item(CONTROL_ADDRESS, 1'b1, 32'h0));
    ahb_items[$].select = 1'b0;
    ahb_items[$].trans = 2'b00;
    ahb_items[$].ready_low = 1'b1;
    ahb_items.push_back(new_item(PORT_ENABLE_ADDRESS, 1'b0, 0));
    ahb_items[$].trans = 2'b11;
    ahb_items.push_back(new_item(CONTROL_ADDRESS, 1'b0, 0));
    ahb_items[$].trans = 2'b00;
    ahb_items.push_back(new_item(CONTROL_ADDRESS, 1'b1, 32'h0));
    ahb_items[$].ready_low = 1'b1;
    ahb_items.push_back(new_item(PORT_ENABLE_ADDRESS, 1'b1, 32'h0));
    ahb_items[$].trans = 2'b11;
    ahb_items.push_back(new_item(CONTROL_ADDRESS, 1'b0, 0));
    ahb_items[$].trans = 2'b11;

    // A beat that got ERROR, or a BUSY beat after IDLE, still selected the slave
    ahb_items.push_back(new_item(12'h800, 1'b0, 0));
    ahb_items.push_back(new_item(CONTROL_ADDRESS, 1'b0, 0));
    ahb_items[$].trans = 2'b11;
    ahb_items.push_back(new_item(STATUS_ADDRESS, 1'b0, 0));
    ahb_items[$].trans = 2'b00;
    ahb_items.push_back(new_item(STATUS_ADDRESS, 1'b0, 0));
    ahb_items[$].trans = 2'b01;
    ahb_items.push_back(new_item(PORT_ENABLE_ADDRESS, 1'b0, 0));
    ahb_items[$].trans = 2'b11;
    ahb_execute();

    foreach (ahb_items[n]) begin
      item = ahb_items[n];
      if (item.trans == 2'b11 && item.select && !item.ready_low && item.continued != !item.error)
        sb.fail($sformatf("AHB item %0d: SEQ beat %0s a burst got %0s", n, item.continued ? "in" : "outside",
                          item.error ? "ERROR" : "OKAY"));
    end
    foreach (read_index[n])
      if (ahb_items[read_index[n]].read_data != read_value[n])
        sb.fail($sformatf("AHB item %0d read 0x%08h in a burst, expected 0x%08h", read_index[n],
                          ahb_items[read_index[n]].read_data, read_value[n]));
    expect_register(CONTROL_ADDRESS, 0);
    expect_register(PORT_ENABLE_ADDRESS, 32'h5555_AAAA);
  endtask

  // Applies a core reset of the given length in clk cycles, with AHB reads during it
  task automatic core_reset(int cycles, bit reads_during);
    bit [31:0] data;
    @(negedge clk);
    rst_n = 1'b0;
    if (reads_during) begin
      repeat (6) @(negedge hclk);
      read_register(STATUS_ADDRESS, data);
      if (data[0])
        sb.fail("STATUS.ready read 1 during core reset");
      write_register(SNAPSHOT_ADDRESS, 32'h1, EXPECT_ERROR);
      expect_register(CONTROL_ADDRESS, {31'b0, sb.shadow_control});
      expect_held_counters(0, COUNTERS - 1);
    end
    wait_cycles(cycles);
    rst_n = 1'b1;
  endtask

  task automatic test_core_reset();
    random_traffic(70, 0, 10, 2);
    set_enables(1'b1, 32'hFFFF_FFFF);
    wait_cycles(300);
    take_snapshot("earlier core reset");

    // Mid-traffic, with an access in the first cycle after it and after the sweep
    core_reset(40, 1'b1);
    ahb_items.delete();
    ahb_items.push_back(new_item(PORT_ENABLE_ADDRESS, 1'b1, 32'h7FFF_FFFF));
    ahb_items.push_back(new_item(PORT_ENABLE_ADDRESS, 1'b0, 0));
    ahb_items.push_back(new_item(STATUS_ADDRESS, 1'b0, 0));
    ahb_execute(1'b1);
    sb.check_read(ahb_items[1]);
    sb.check_read(ahb_items[2]);
    while (model.cycle != READY_CYCLE)
      @(negedge clk);
    ahb_items.delete();
    ahb_items.push_back(new_item(PORT_ENABLE_ADDRESS, 1'b1, 32'hFFFF_FFFF));
    ahb_items.push_back(new_item(PORT_ENABLE_ADDRESS, 1'b0, 0));
    ahb_items.push_back(new_item(CONTROL_ADDRESS, 1'b0, 0));
    ahb_execute(1'b1);
    sb.check_read(ahb_items[1]);
    sb.check_read(ahb_items[2]);
    wait_cycles(400);
    take_snapshot("after core reset");

    core_reset_against_snapshot();

    // In the middle of reading one
    take_snapshot("earlier a split read");
    expect_held_counters(0, 4);
    core_reset(30, 1'b0);
    expect_held_counters(5, COUNTERS - 1);
    while (!model.ready())
      @(negedge clk);
    wait_cycles(100);
    end_run();
  endtask

  // SNAPSHOT writes against the start of core reset. Offsets count from the edge that ends the write's first
  // data-phase cycle (the request edge). The request rises there or one hclk cycle later, and a core out of
  // reset copies within reach_limit of it. rst_n always falls 50 ps after a falling clk edge, so that the
  // design's asynchronous reset and the model's reset edge fall in one clk cycle, and the start of the write
  // is picked among three hclk cycles to bring the offset within 0.2 ns of the one asked for.
  task automatic core_reset_against_snapshot();
    real offsets [20] = '{-16.0, -11.0, -8.0, -6.0, -4.6, -3.4, -2.2, -1.0, -0.4, 0.2, 0.8, 1.4, 2.0, 2.6, 3.2,
                          4.4, 6.0, 7.6, 9.2, 12.0};
    realtime reach_limit = HCLK_PERIOD_NS + 5 * clk_period_ns;

    take_snapshot("earlier core reset against a SNAPSHOT write");
    for (int n = 0; n < 20; n++) begin
      ahb_item_t write;
      bit [31:0] values [COUNTERS];
      bit copied = 1'b0;
      realtime start_time;
      realtime request_edge;
      realtime first_fall;
      realtime reset_time;
      realtime best = FOREVER;
      /*verilator unroll_disable*/
      wait_not_busy();
      @(negedge hclk);
      first_fall = last_clk_rise + clk_period_ns / 2.0;
      for (int k = 0; k < 3; k++) begin
        realtime start_k = $realtime + (4 + k) * HCLK_PERIOD_NS;
        realtime edge_k = start_k + 1.5 * HCLK_PERIOD_NS;
        realtime reset_k = first_fall + clk_period_ns * $ceil((edge_k + offsets[n] - first_fall) / clk_period_ns) +
                           0.05;
        if (reset_k - edge_k - offsets[n] < best) begin
          best = reset_k - edge_k - offsets[n];
          start_time = start_k;
          request_edge = edge_k;
          reset_time = reset_k;
        end
      end
      ahb_items.delete();
      ahb_items.push_back(new_item(SNAPSHOT_ADDRESS, 1'b1, 32'h1));
      ahb_items[0].expect_response = EXPECT_ANY;
      fork
        begin
          #(start_time - $realtime);
          ahb_execute(1'b1);
        end
        begin
          #(reset_time - $realtime);
          rst_n = 1'b0;
          wait_cycles(20);
          rst_n = 1'b1;
        end
      join
      write = ahb_items[0];

      wait_not_busy();
      read_counters(values);
      for (int r = 0; r < COUNTERS; r++)
        copied |= values[r] != sb.held[r];
      $display("core reset %0.2f ns from the request edge: %0s after %0d wait states, %0s",
               reset_time - request_edge, write.error ? "ERROR" : "OKAY", write.waits,
               copied ? "new snapshot" : "earlier snapshot kept");
      if (write.error && copied)
        sb.fail($sformatf("core reset %0.2f ns from the request edge: ERROR, but the counters changed",
                          reset_time - request_edge));
      if (!write.error && !copied)
        sb.fail($sformatf("core reset %0.2f ns from the request edge: OKAY, but the earlier snapshot is kept",
                          reset_time - request_edge));
      if (reset_time < request_edge && !write.error)
        sb.fail($sformatf("core reset %0.2f ns before the request rose, and the write got OKAY",
                          request_edge - reset_time));
      if (reset_time > request_edge + reach_limit && write.error)
        sb.fail($sformatf("core reset %0.2f ns after the request rose, and the write got ERROR",
                          reset_time - request_edge));
      if (copied)
        sb.judge_snapshot(values, request_edge, reset_time, 1'b0, "copy before core reset");

      while (!model.ready())
        @(negedge clk);
      wait_cycles(60 + 7 * n % 40);
    end
  endtask

  // Holds hresetn low over the given number of rising hclk edges and releases it at a falling one
  task automatic pulse_ahb_reset(int hclk_cycles);
    hresetn = 1'b0;
    sb.shadow_control = 1'b0;
    sb.shadow_ports = '0;
    @(posedge hclk);
    repeat (hclk_cycles) begin
      #(HCLK_PERIOD_NS / 2.0);
      if (!ahb_hreadyout || ahb_hresp)
        sb.fail("hreadyout low or hresp high during AHB reset");
      @(posedge hclk);
    end
    @(negedge hclk);
    hresetn = 1'b1;
  endtask

  // AHB reset against a SNAPSHOT handshake: before the request rises, while the write waits for the
  // acknowledge, and after the write has completed. The request rises at the end of the first data-phase
  // cycle or one cycle later, so a reset between those edges may or may not leave a copy. The enables stay 0,
  // so the reset changes nothing the core sees, and the counters still move with slots and dropped arrivals.
  task automatic ahb_reset_against_snapshot();
    real offsets [12] = '{1.7, 3.2, 4.3, 5.1, 6.6, 7.3, 9.4, 10.2, 12.7, 14.3, 17.1, 21.5};
    real tails [4] = '{0.3, 1.9, 4.6, 7.7};

    set_enables(1'b0, 32'h0);
    take_snapshot("earlier AHB reset against a handshake");
    for (int n = 0; n < 16; n++) begin
      ahb_item_t write;
      bit [31:0] values [COUNTERS];
      bit [31:0] again [COUNTERS];
      bit copied = 1'b0;
      bit raised;
      bit unsure;
      int expected;
      realtime address_edge;
      realtime reset_time;
      realtime read_time;
      string name;
      /*verilator unroll_disable*/
      wait_not_busy();
      ahb_items.delete();
      ahb_items.push_back(new_item(SNAPSHOT_ADDRESS, 1'b1, 32'h1));
      @(negedge hclk);
      address_edge = $realtime + HCLK_PERIOD_NS / 2.0;
      if (n < 12) begin
        ahb_items[0].expect_response = EXPECT_ANY;
        fork
          ahb_execute(1'b1);
          begin
            #(address_edge + offsets[n] - $realtime);
            reset_time = $realtime;
            pulse_ahb_reset(1 + n % 4);
          end
        join
      end else begin
        ahb_execute(1'b1);
        #(tails[n - 12]);
        reset_time = $realtime;
        pulse_ahb_reset(1 + n % 4);
      end
      write = ahb_items[0];
      raised = reset_time > address_edge + 2 * HCLK_PERIOD_NS;
      unsure = !raised && reset_time > address_edge + HCLK_PERIOD_NS;
      name = $sformatf("AHB reset %0.1f ns after the address phase of a SNAPSHOT write", reset_time - address_edge);

      // The first transfer meets the slave still in reset and is held
      read_counters(values, 1'b1);
      read_time = $realtime;
      wait_not_busy();
      if (busy_polls > 2 * sb.handshake_cycles())
        sb.fail($sformatf("%s: STATUS.busy read 1 in %0d polls", name, busy_polls));
      for (int r = 0; r < COUNTERS; r++)
        copied |= values[r] != sb.held[r];
      $display("%s: %0s after %0d wait states, %0s", name,
               write.dropped ? "dropped" : write.error ? "ERROR" : "OKAY", write.waits,
               copied ? "new snapshot" : "earlier snapshot kept");
      if (!write.dropped && write.error)
        sb.fail($sformatf("%s: ERROR response", name));
      if (copied != raised && !unsure)
        sb.fail($sformatf("%s: %0s, but the request had %0s", name, copied ? "new snapshot" : "no new snapshot",
                          raised ? "risen" : "not risen"));
      expected = write.dropped && copied ? 1 : 0;
      sb.settle_copies(address_edge + HCLK_PERIOD_NS, read_time, expected, name);
      if (copied)
        sb.judge_snapshot(values, address_edge + HCLK_PERIOD_NS, write.dropped ? read_time : write.end_time, 1'b0,
                          name);

      // No copy follows once busy has cleared
      wait_cycles(100);
      read_counters(again);
      for (int r = 0; r < COUNTERS; r++)
        if (again[r] != values[r])
          sb.fail($sformatf("%s: counter %0d read %0d after it, then %0d with no SNAPSHOT write", name, r,
                            values[r], again[r]));
      sb.settle_copies(read_time, $realtime, 0, name);
    end
  endtask

  // Lowers hresetn just after a phase-2 edge, so that a clear at the fall and one at the next hclk edge
  // reach the same slot.
  task automatic ahb_reset(int hclk_cycles);
    wait_phase(1);
    @(posedge clk);
    #(0.05);
    hresetn = 1'b0;
    @(posedge hclk);
    sb.shadow_control = 1'b0;
    sb.shadow_ports = '0;
    repeat (hclk_cycles) begin
      #(HCLK_PERIOD_NS / 2.0);
      if (!ahb_hreadyout || ahb_hresp)
        sb.fail("hreadyout low or hresp high during AHB reset");
      @(posedge hclk);
    end
  endtask

  task automatic test_ahb_reset();
    random_traffic(70, 0, 10, 9);
    set_enables(1'b1, 32'hFFFF_FFFF);
    wait_cycles(300);
    take_snapshot("earlier AHB reset");

    // Mid-traffic, with a write in the first cycle after hresetn rises
    ahb_reset(5);
    wait_cycles(40);
    @(negedge hclk);
    hresetn = 1'b1;
    ahb_items.delete();
    ahb_items.push_back(new_item(CONTROL_ADDRESS, 1'b1, 32'h1));
    ahb_items.push_back(new_item(CONTROL_ADDRESS, 1'b0, 0));
    ahb_items.push_back(new_item(PORT_ENABLE_ADDRESS, 1'b1, 32'hFFFF_FFFF));
    ahb_items.push_back(new_item(PORT_ENABLE_ADDRESS, 1'b0, 0));
    // The reads continue the writes as SEQ beats, and the first write's address phase may fall in reset
    ahb_items[1].trans = 2'b11;
    ahb_items[3].trans = 2'b11;
    ahb_execute(1'b1);
    sb.check_read(ahb_items[1]);
    sb.check_read(ahb_items[3]);
    if (ahb_items[0].waits == 0)
      $display("note: the first write after AHB reset completed without wait states");
    wait_cycles(300);
    expect_held_counters(0, COUNTERS - 1);
    take_snapshot("after AHB reset");

    ahb_reset_against_snapshot();
    set_enables(1'b1, 32'hFFFF_FFFF);

    // In the middle of reading one
    take_snapshot("earlier a split read");
    expect_held_counters(0, 5);
    ahb_reset(2);
    @(negedge hclk);
    hresetn = 1'b1;
    expect_held_counters(6, COUNTERS - 1);
    set_enables(1'b1, 32'hFFFF_FFFF);
    wait_cycles(200);
    end_run();
  endtask

  // Grants at each xbar_load until per_slot * slots cells have gone, then eight more loads that must be empty.
  // Loads before the first grant are not counted.
  task automatic count_drain(string name, int per_slot, int slots);
    int counts [$];
    int total = 0;
    int waited = 0;
    int empty_after = 0;
    int low = PORTS;
    int high = 0;

    while ((total < per_slot * slots || empty_after < 8) && waited < 4 * (slots + 60)) begin
      /*verilator unroll_disable*/
      @(negedge clk);
      waited++;
      if (xbar_load) begin
        int grants = $countones(link_gnt_valid);
        if (total >= per_slot * slots)
          empty_after++;
        if (grants != 0 || counts.size() != 0)
          counts.push_back(grants);
        total += grants;
      end
    end

    if (counts.size() < slots + 8) begin
      sb.fail($sformatf("drain %s: %0d grants in %0d loads, expected %0d in %0d", name, total, counts.size(),
                        per_slot * slots, slots));
    end else begin
      for (int n = 0; n < counts.size(); n++) begin
        int expected = n < slots ? per_slot : 0;
        if (n < slots) begin
          low = counts[n] < low ? counts[n] : low;
          high = counts[n] > high ? counts[n] : high;
        end
        if (counts[n] != expected)
          sb.fail($sformatf("drain %s: slot %0d of the drain has %0d grants, expected %0d", name, n, counts[n],
                            expected));
      end
    end
    $display("drain %s: %0d grants in %0d slots, %0d to %0d per slot, %0.3f on average", name, total, slots, low,
             high, real'(total) / real'(slots));
  endtask

  // Backlogs drained with nothing arriving, where every slot must carry its full share of grants
  task automatic test_drain();
    int permutations [4] = '{1, 7, 16, 31};

    probe_engines();

    // One VOQ with 100 cells
    set_enables(1'b0, 32'hFFFF_FFFF);
    for (int n = 0; n < 100; n++)
      sb.send_at(model.cycle + 4 + 4 * n, 1, 5, n % CLASSES);
    while (!sb.queues_empty())
      @(negedge clk);
    wait_cycles(12);
    write_register(CONTROL_ADDRESS, 32'h1);
    count_drain("VOQ (1,5)", 1, 100);
    sb.expect_granted(1, 5, 100, "drain VOQ (1,5)");

    // Every input with 20 cells for output (i + k) mod 32
    foreach (permutations[m]) begin
      int base;
      /*verilator unroll_disable*/
      set_enables(1'b0, 32'hFFFF_FFFF);
      base = model.cycle + 8;
      for (int p = 0; p < PORTS; p++)
        for (int n = 0; n < 20; n++)
          sb.send_at(base + 4 * n + p % 4, p, (p + permutations[m]) % PORTS, (n + p) % CLASSES);
      while (!sb.queues_empty())
        @(negedge clk);
      wait_cycles(12);
      write_register(CONTROL_ADDRESS, 32'h1);
      count_drain($sformatf("permutation i to i+%0d", permutations[m]), PORTS, 20);
    end
    end_run();
  endtask

  // A SNAPSHOT write and the transfers right after it, with cells flowing
  task automatic test_snapshot();
    ahb_item_t write;
    bit [31:0] values [COUNTERS];
    bit [31:0] earlier [COUNTERS];
    int copies;

    random_traffic(80, 5, 10, 12);
    set_enables(1'b1, 32'hFFFF_FFFF);
    wait_cycles(200);
    take_snapshot("first snapshot");

    // Counter reads in the transfer right after the write, at every alignment of hclk to the slot
    for (int n = 0; n < 20; n++) begin
      int first = (3 * n) % COUNTERS;
      /*verilator unroll_disable*/
      wait_cycles(n % 7);
      ahb_items.delete();
      ahb_items.push_back(new_item(SNAPSHOT_ADDRESS, 1'b1, 32'h1));
      for (int k = 0; k < COUNTERS; k++)
        ahb_items.push_back(new_item(COUNTER_ADDRESS + 12'(4 * ((first + k) % COUNTERS)), 1'b0, 0));
      ahb_execute();
      if (ahb_items[1].waits == 0)
        sb.fail("the counter read right after a SNAPSHOT write got no wait state");
      for (int k = 0; k < COUNTERS; k++)
        values[(first + k) % COUNTERS] = ahb_items[1 + k].read_data;
      if (values[SLOTS] == sb.held[SLOTS])
        sb.fail($sformatf("the counter reads right after a SNAPSHOT write returned the earlier SLOTS, %0d",
                          values[SLOTS]));
      judge_write(values, ahb_items[0], "counter reads right after a SNAPSHOT write");
    end

    // Two and three writes in a row, each taking its own copy once the handshake before it has returned
    for (int n = 0; n < 6; n++) begin
      int writes = n < 4 ? 2 : 3;
      /*verilator unroll_disable*/
      wait_cycles(n);
      copies = sb.copies_seen;
      ahb_items.delete();
      for (int w = 0; w < writes; w++)
        ahb_items.push_back(new_item(SNAPSHOT_ADDRESS, 1'b1, n % 2 == 0 ? 32'h1 : 32'hFFFF_FFFF));
      if (n % 2 == 0) begin
        push_counter_reads();
      end else begin
        ahb_items.push_back(new_item(STATUS_ADDRESS, 1'b0, 0));
        for (int r = 0; r < COUNTERS; r++)
          ahb_items.push_back(new_item(COUNTER_ADDRESS + 12'(4 * r), 1'b0, 0));
      end
      ahb_execute();
      if (n % 2 == 1) begin
        sb.check_read(ahb_items[writes]);
        if (!ahb_items[writes].read_data[1])
          sb.fail("STATUS.busy not set right after the last of several SNAPSHOT writes");
      end
      collect_counters(writes + n % 2, values);
      judge_write(values, ahb_items[writes - 1], $sformatf("%0d SNAPSHOT writes in a row", writes));
      if (probe_present && sb.copies_seen - copies != writes)
        sb.fail($sformatf("%0d SNAPSHOT writes in a row took %0d copies", writes, sb.copies_seen - copies));
      $display("%0d SNAPSHOT writes in a row: %0d, %0d%0s wait states", writes, ahb_items[0].waits,
               ahb_items[1].waits, writes > 2 ? $sformatf(", %0d", ahb_items[2].waits) : "");
    end

    // Two writes with the counters read after each
    for (int n = 0; n < 3; n++) begin
      /*verilator unroll_disable*/
      ahb_items.delete();
      ahb_items.push_back(new_item(SNAPSHOT_ADDRESS, 1'b1, 32'h1));
      push_counter_reads();
      ahb_items.push_back(new_item(SNAPSHOT_ADDRESS, 1'b1, 32'h1));
      push_counter_reads();
      ahb_execute();
      collect_counters(1, earlier);
      collect_counters(COUNTERS + 2, values);
      judge_write(earlier, ahb_items[0], "first of two SNAPSHOT writes");
      judge_write(values, ahb_items[COUNTERS + 1], "second of two SNAPSHOT writes");
      if (values[SLOTS] == earlier[SLOTS])
        sb.fail("two SNAPSHOT writes returned the same SLOTS");
    end

    // Writes of 0, alone and right after a write of 1
    wait_not_busy();
    copies = sb.copies_seen;
    ahb_items.delete();
    ahb_items.push_back(new_item(SNAPSHOT_ADDRESS, 1'b1, 32'h0));
    ahb_items.push_back(new_item(STATUS_ADDRESS, 1'b0, 0));
    ahb_items.push_back(new_item(SNAPSHOT_ADDRESS, 1'b1, 32'hFFFF_FFFE));
    ahb_items.push_back(new_item(STATUS_ADDRESS, 1'b0, 0));
    push_counter_reads();
    ahb_execute();
    sb.check_read(ahb_items[1]);
    sb.check_read(ahb_items[3]);
    if (ahb_items[1].read_data[1] || ahb_items[3].read_data[1])
      sb.fail("a SNAPSHOT write of 0 set busy");
    collect_counters(4, values);
    for (int r = 0; r < COUNTERS; r++)
      if (values[r] != sb.held[r])
        sb.fail($sformatf("counter %0d read %0d after SNAPSHOT writes of 0, the held snapshot has %0d", r, values[r],
                          sb.held[r]));
    sb.settle_copies(ahb_items[0].start_time, $realtime, 0, "SNAPSHOT writes of 0");

    ahb_items.delete();
    ahb_items.push_back(new_item(SNAPSHOT_ADDRESS, 1'b1, 32'h1));
    ahb_items.push_back(new_item(SNAPSHOT_ADDRESS, 1'b1, 32'h0));
    ahb_items.push_back(new_item(STATUS_ADDRESS, 1'b0, 0));
    ahb_execute();
    write = ahb_items[0];
    sb.check_read(ahb_items[2]);
    wait_not_busy();
    read_counters(values);
    judge_write(values, write, "a write of 1 and a write of 0");
    sb.settle_copies(write.end_time, $realtime, 0, "a write of 0 after a write of 1");

    // STATUS.busy from before the write until the handshake has returned
    for (int n = 0; n < 4; n++) begin
      int ones = 0;
      /*verilator unroll_disable*/
      wait_not_busy();
      wait_cycles(n);
      ahb_items.delete();
      ahb_items.push_back(new_item(STATUS_ADDRESS, 1'b0, 0));
      ahb_items.push_back(new_item(SNAPSHOT_ADDRESS, 1'b1, 32'h1));
      for (int k = 0; k < 2 * sb.handshake_cycles(); k++)
        ahb_items.push_back(new_item(STATUS_ADDRESS, 1'b0, 0));
      ahb_execute();
      for (int k = 2; k < ahb_items.size(); k++)
        sb.check_read(ahb_items[k]);
      if (ahb_items[0].read_data[1])
        sb.fail("STATUS.busy read 1 before the SNAPSHOT write");
      if (!ahb_items[2].read_data[1])
        sb.fail("STATUS.busy not set right after the SNAPSHOT write");
      for (int k = 2; k < ahb_items.size(); k++) begin
        ones += ahb_items[k].read_data[1];
        if (ahb_items[k].read_data[1] && !ahb_items[k - 1].read_data[1] && k > 2)
          sb.fail("STATUS.busy rose again after it had cleared");
      end
      if (ahb_items[$].read_data[1])
        sb.fail($sformatf("STATUS.busy still 1 after %0d reads", ahb_items.size() - 2));
      $display("STATUS.busy read 1 in %0d of the STATUS reads after a SNAPSHOT write of %0d wait states", ones,
               ahb_items[1].waits);
      write = ahb_items[1];
      read_counters(values);
      judge_write(values, write, "snapshot after STATUS polls");
    end

    end_run();
  endtask

  // CLOCK STOP IN CORE RESET
  // Each point starts a SNAPSHOT write of 1, lowers rst_n at its offset from the write's address phase, lets clk
  // rise the given number of times with rst_n low and then holds clk low. Its phase is the time from a rising hclk
  // edge to the next rising clk edge: the restart before the point sets it, and the address phase is picked among
  // three hclk cycles to meet it exactly.
  localparam int STOP_POINTS = 19;
  localparam int STOP_WAIT_BOUND = 4;        // wait states of a counter read in core reset
  localparam int STOP_END_EDGES = 6;         // hclk edges after the first clk edge in reset that end the write

  // Reads every counter in one burst and checks that each read gets OKAY within the wait bound. An unanswered read
  // leaves the bus held, so AHB reset frees it.
  task automatic read_stop_counters(string name, string stage, bit immediate, output bit [31:0] values [COUNTERS],
                                    output bit answered);
    int worst = 0;

    ahb_items.delete();
    push_counter_reads();
    ahb_execute(immediate);
    answered = 1'b1;
    for (int r = 0; r < COUNTERS; r++) begin
      answered &= ahb_items[r].end_time > 0;
      if (ahb_items[r].waits > worst)
        worst = ahb_items[r].waits;
    end
    collect_counters(0, values);
    if (!answered) begin
      sb.fail($sformatf("%s: counter reads %s not answered", name, stage));
      pulse_ahb_reset(2);
      return;
    end
    if (worst > STOP_WAIT_BOUND)
      sb.fail($sformatf("%s: a counter read %s took %0d wait states, more than %0d", name, stage, worst,
                        STOP_WAIT_BOUND));
    for (int r = 0; r < COUNTERS; r++)
      if (ahb_items[r].error)
        sb.fail($sformatf("%s: counter read of 0x%03h %s got ERROR", name, ahb_items[r].address, stage));
  endtask

  // The first counters read after the write decide whether it copied, and every later read must return the same
  task automatic judge_stop_counters(string name, string stage, bit [31:0] values [COUNTERS], ahb_item_t write,
                                     realtime first_edge, realtime reach_edge, inout bit judged);
    bit copied = 1'b0;

    if (judged) begin
      for (int r = 0; r < COUNTERS; r++)
        if (values[r] != sb.held[r])
          sb.fail($sformatf("%s: counter %0d read %0d %s, the last snapshot has %0d", name, r, values[r], stage,
                            sb.held[r]));
      return;
    end

    judged = 1'b1;
    for (int r = 0; r < COUNTERS; r++)
      copied |= values[r] != sb.held[r];
    if (write.end_time > 0 && write.error && copied)
      sb.fail($sformatf("%s: ERROR, but the counters read %s changed", name, stage));
    if (write.end_time > 0 && !write.error && !copied)
      sb.fail($sformatf("%s: OKAY, but the counters read %s keep the last snapshot", name, stage));
    if (write.end_time > 0 && !write.error && reach_edge < write.start_time + 2 * HCLK_PERIOD_NS)
      sb.fail($sformatf("%s: OKAY, but core reset reached the counters before the request rose", name));
    if (write.end_time > 0 && write.error && first_edge > write.start_time + 2 * HCLK_PERIOD_NS + 5 * clk_period_ns)
      sb.fail($sformatf("%s: ERROR, but core reset began after the request had reached the core", name));
    if (copied)
      sb.judge_snapshot(values, write.start_time + HCLK_PERIOD_NS, reach_edge, 1'b0, name);
  endtask

  task automatic expect_status_clear(string name, string stage);
    bit [31:0] data;
    read_register(STATUS_ADDRESS, data);
    if (data != 0)
      sb.fail($sformatf("%s: STATUS read 0x%08h %s, expected 0", name, data, stage));
  endtask

  task automatic clock_stop_point(real offset, real phase, int edges, int stop_cycles, bit reset_in_stop,
                                  int release_edges, real next_phase);
    ahb_item_t write;
    bit [31:0] data;
    bit [31:0] values [COUNTERS];
    bit answered;
    bit judged = 1'b0;
    int polls = 0;
    realtime start_time;
    realtime address_edge;
    realtime reset_time;
    realtime first_edge;
    realtime reach_edge;
    realtime stop_time;
    realtime end_bound;
    realtime best = FOREVER;
    string name;

    wait_not_busy();
    @(negedge hclk);
    for (int k = 0; k < 3; k++) begin
      realtime start_k = $realtime + (12 + k) * HCLK_PERIOD_NS;
      realtime edge_k = start_k + HCLK_PERIOD_NS / 2.0;
      realtime after = last_clk_rise + clk_period_ns * $ceil((edge_k - last_clk_rise) / clk_period_ns) - edge_k;
      realtime miss = after > phase ? after - phase : phase - after;
      if (miss < best) begin
        best = miss;
        start_time = start_k;
        address_edge = edge_k;
      end
    end
    reset_time = address_edge + offset;
    name = $sformatf("clock stop, rst_n %0.1f ns after the address phase, %0d clk edges, stopped %0d hclk cycles",
                     offset, edges, stop_cycles);
    if (best > 0.01)
      sb.fail($sformatf("bench: %s: clk phase %0.2f ns missed by %0.2f ns", name, phase, best));

    // Write against the reset and the stop
    ahb_items.delete();
    ahb_items.push_back(new_item(SNAPSHOT_ADDRESS, 1'b1, 32'h1));
    ahb_items[0].expect_response = EXPECT_ANY;
    fork
      begin
        #(start_time - $realtime);
        ahb_execute(1'b1);
      end
      begin
        #(reset_time - $realtime);
        rst_n = 1'b0;
        @(posedge clk);
        first_edge = $realtime;
        end_bound = next_hclk_rise + (STOP_END_EDGES - 1) * HCLK_PERIOD_NS;
        @(posedge clk);
        reach_edge = $realtime;
        repeat (edges - 2) @(posedge clk);
        clk_stopped = 1'b1;
        @(negedge clk);
        stop_time = $realtime;
      end
    join
    write = ahb_items[0];

    // A write that starts in reset meets a core already seen as not ready
    if (end_bound < write.start_time + 3 * HCLK_PERIOD_NS)
      end_bound = write.start_time + 3 * HCLK_PERIOD_NS;
    $display("%s: clk rose %0.2f ns after rst_n fell and stopped %0.2f ns after the address phase", name,
             first_edge - reset_time, stop_time - address_edge);
    $display("%s: write %0s after %0d wait states, %0.1f ns before the bound", name,
             write.end_time == 0 ? "unanswered" : write.error ? "ERROR" : "OKAY", write.waits,
             end_bound - write.end_time);
    if (write.end_time == 0) begin
      sb.fail($sformatf("%s: SNAPSHOT write not answered after %0d wait states", name, write.waits));
      pulse_ahb_reset(2);
    end else if (write.end_time > end_bound) begin
      sb.fail($sformatf("%s: SNAPSHOT write ended at %0t, after the hclk edge at %0t", name, write.end_time,
                        end_bound));
    end

    // Reads in the stop
    expect_status_clear(name, "in core reset after the write");
    read_stop_counters(name, "after the write", 1'b0, values, answered);
    if (answered)
      judge_stop_counters(name, "after the write", values, write, first_edge, reach_edge, judged);
    while ($realtime < stop_time + stop_cycles * HCLK_PERIOD_NS)
      @(posedge hclk);
    if (link_gnt_valid != 0 || link_gnt_output != 0 || link_gnt_class != 0 || xbar_config != 0 || xbar_load)
      sb.fail($sformatf("%s: link_gnt_*, xbar_config or xbar_load not 0 while clk is stopped", name));
    read_stop_counters(name, "late in the stop", 1'b0, values, answered);
    if (answered)
      judge_stop_counters(name, "late in the stop", values, write, first_edge, reach_edge, judged);
    expect_status_clear(name, "late in the stop");

    // AHB reset in the stop or after the restart, and the release
    for (int step = 0; step < 2; step++) begin
      string stage = step == 0 ? "after AHB reset in the stop" : "after AHB reset with clk running";
      /*verilator unroll_disable*/
      if (step == 1) begin
        @(posedge hclk);
        #(next_phase + clk_period_ns / 2.0);
        clk_stopped = 1'b0;
        repeat (release_edges) @(negedge clk);
      end
      if (reset_in_stop == (step == 0)) begin
        @(negedge hclk);
        pulse_ahb_reset(1 + edges % 3);
        read_stop_counters(name, stage, 1'b1, values, answered);
        if (answered)
          judge_stop_counters(name, stage, values, write, first_edge, reach_edge, judged);
        expect_status_clear(name, stage);
      end
    end
    wait_cycles(1);
    rst_n = 1'b1;

    // Counters after core reset
    read_stop_counters(name, "right after core reset", 1'b0, values, answered);
    if (answered)
      judge_stop_counters(name, "right after core reset", values, write, first_edge, reach_edge, judged);
    while (!model.ready())
      @(negedge clk);
    do begin
      read_register(STATUS_ADDRESS, data);
      polls++;
    end while (!data[0] && polls < 20);
    if (!data[0])
      sb.fail($sformatf("%s: STATUS.ready did not rise after core reset", name));
    read_stop_counters(name, "once ready", 1'b0, values, answered);
    if (answered)
      judge_stop_counters(name, "once ready", values, write, first_edge, reach_edge, judged);
    sb.settle_copies(write.end_time, $realtime, 0, name);

    // Snapshots again
    set_enables(1'b1, 32'hFFFF_FFFF);
    wait_cycles(40);
    take_snapshot({name, ", next snapshot"});
  endtask

  // Points 1 and 2 have the timing of the two cases that hung before, clk rising 5.75 and 10.5 ns after the
  // address phase. Every phase lies 0.1 to 0.3 ns past a multiple of 0.4 ns, which keeps each clk rise at least
  // 0.1 ns from every hclk edge.
  task automatic test_clock_stop();
    real offsets [STOP_POINTS] = '{-12.0, 5.0, 10.0, 9.0, -2.0, 1.0, 3.0, 5.0, 5.0, 6.5, 8.0, 10.0, 10.0, 11.0,
                                   13.0, 16.0, 20.0, 30.0, 40.0};
    real phases [STOP_POINTS] = '{0.7, 0.95, 0.9, 0.9, 1.1, 0.3, 0.5, 0.15, 0.55, 1.1, 0.3, 0.25, 0.7, 0.9, 0.3,
                                  0.7, 1.1, 0.15, 0.5};
    int edges [STOP_POINTS] = '{3, 4, 4, 4, 6, 3, 4, 3, 6, 9, 4, 3, 6, 6, 20, 3, 4, 6, 9};
    int stops [STOP_POINTS] = '{20, 220, 220, 30, 30, 220, 25, 30, 210, 20, 40, 30, 25, 220, 25, 30, 205, 25, 30};
    bit reset_in_stop [STOP_POINTS] = '{1, 1, 1, 0, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0};
    int release_edges [STOP_POINTS] = '{1, 4, 4, 2, 6, 3, 1, 8, 2, 5, 3, 1, 2, 4, 2, 6, 3, 2, 1};

    random_traffic(50, 0, 10, 6);
    set_enables(1'b1, 32'hFFFF_FFFF);
    wait_cycles(200);
    take_snapshot("earlier clock stop");
    for (int n = 0; n < STOP_POINTS; n++) begin
      /*verilator unroll_disable*/
      clock_stop_point(offsets[n], phases[n], edges[n], stops[n], reset_in_stop[n], release_edges[n],
                       phases[n < STOP_POINTS - 1 ? n + 1 : n]);
    end
    end_run();
  endtask

  // MAIN
  // Each test runs in its own process, which keeps the generated code of every process small
  bit started = 1'b0;
  string tests [$] = '{"workload", "idle", "latency", "review", "core_reset", "ahb_reset", "registers", "enables",
                       "overflow", "random", "drain", "snapshot", "clock_stop"};

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    model = new();
    sb = new(model);
    if (!$value$plusargs("period_ns=%f", sb.clk_period_ns))
      sb.clk_period_ns = 1.2;
    link_req_valid = '0;
    link_req_output = '0;
    link_req_class = '0;
    hready_held_low = 1'b0;
    ahb_hwdata = '0;
    present(0);
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    start_up();
    started = 1'b1;
  end

  task automatic finish_run();
    sb.final_copies();
    if (sb.errors + model.errors + probe_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", sb.errors + model.errors + probe_errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    bit known = 1'b0;
    wait (started);
    foreach (tests[n])
      known |= tests[n] == test_name;
    if (!known) begin
      sb.fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "idle") begin
      test_idle();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "latency") begin
      test_latency();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "review") begin
      test_review();
      finish_run();
    end
  end

  initial begin
    wait (started);
    // The clock-stop points also run here, since sign-off takes at most twelve bench runs
    if (test_name == "core_reset") begin
      test_core_reset();
      test_clock_stop();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "ahb_reset") begin
      test_ahb_reset();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "registers") begin
      test_registers();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "enables") begin
      test_enables();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "overflow") begin
      test_overflow();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "drain") begin
      test_drain();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "snapshot") begin
      test_snapshot();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "clock_stop") begin
      test_clock_stop();
      finish_run();
    end
  end

endmodule
