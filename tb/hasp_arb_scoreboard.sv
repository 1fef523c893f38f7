// Scoreboard of the hasp_arb testbench: output checks, link traffic and register expectations.
package hasp_arb_scoreboard_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import hasp_arb_model_pkg::*;

  // REGISTER MAP
  localparam bit [11:0] CONTROL_ADDRESS = 12'h000;
  localparam bit [11:0] PORT_ENABLE_ADDRESS = 12'h004;
  localparam bit [11:0] STATUS_ADDRESS = 12'h008;
  localparam bit [11:0] SNAPSHOT_ADDRESS = 12'h00C;
  localparam bit [11:0] COUNTER_ADDRESS = 12'h010;
  localparam bit [11:0] LAST_ADDRESS = COUNTER_ADDRESS + 12'(4 * (COUNTERS - 1));

  localparam real HCLK_PERIOD_NS = 4.0;

  localparam int EXPECT_OKAY = 0;
  localparam int EXPECT_ERROR = 1;
  localparam int EXPECT_ANY = 2;     // the test judges the response

  localparam realtime FOREVER = 1.0e15;

  localparam int SNAPSHOT_SLACK_EDGES = 2;   // the counting edge of each event is not specified
  localparam realtime READY_SETTLE_NS = 24.0;   // core ready crossing into hclk, after the core's own reset

  typedef enum int {TRAFFIC_NONE, TRAFFIC_UNIFORM, TRAFFIC_RANDOM} traffic_t;

  // WHITE-BOX PROBE
  // Set only when the snapshot probe is compiled in. It reaches inside the design, so it stays out of the
  // sign-off bench and out of gate-level runs, and every check that uses it has a port-level counterpart.
  bit probe_present = 1'b0;
  int probe_errors = 0;
  realtime probe_copy_times [$];     // times at which the held snapshot changed

  typedef struct {
    int cycle;
    int output_port;
    int class_id;
  } request_t;

  typedef struct {
    bit [11:0] address;
    bit write;
    bit [2:0] size;
    bit [1:0] trans;
    bit select;
    bit ready_low;             // presented while another slave holds hready low
    bit continued;             // the last address phase with hready high opened or continued a burst here
    bit waits_allowed;         // captured while the slave was in reset
    bit [31:0] write_data;
    int expect_response;
    bit [31:0] read_data;
    bit error;
    int waits;
    int error_waits;
    realtime start_time;       // address-phase edge
    realtime end_time;         // edge that ends the data phase
    bit dropped;               // data phase cut short by AHB reset
  } ahb_item_t;

  function automatic ahb_item_t new_item(bit [11:0] address, bit write, bit [31:0] write_data);
    ahb_item_t item;
    item.address = address;
    item.write = write;
    item.size = 3'd2;
    item.trans = 2'b10;
    item.select = 1'b1;
    item.ready_low = 1'b0;
    item.continued = 1'b0;
    item.waits_allowed = 1'b0;
    item.write_data = write_data;
    item.expect_response = EXPECT_OKAY;
    item.read_data = '0;
    item.error = 1'b0;
    item.waits = 0;
    item.error_waits = 0;
    item.start_time = 0;
    item.end_time = 0;
    item.dropped = 1'b0;
    return item;
  endfunction

  function automatic bit transfer(ahb_item_t item);
    return item.select && item.trans[1] && !item.ready_low;
  endfunction

  // A SEQ beat must continue a burst opened on this slave
  function automatic bit legal(ahb_item_t item);
    return transfer(item) && item.size == 3'd2 && item.address[1:0] == 2'b00 && item.address <= LAST_ADDRESS &&
           (item.trans == 2'b10 || item.continued);
  endfunction

  function automatic bit counter_read(ahb_item_t item);
    return legal(item) && !item.write && item.address >= COUNTER_ADDRESS;
  endfunction

  function automatic bit snapshot_write(ahb_item_t item);
    return legal(item) && item.write && item.address == SNAPSHOT_ADDRESS;
  endfunction

  class hasp_arb_scoreboard #(int ENGINES = 2);

    hasp_arb_model #(.ENGINES(ENGINES)) model;
    int errors;
    int report_limit;

    // ENABLES AS THE SLAVE HOLDS THEM
    bit shadow_control;
    bit [31:0] shadow_ports;

    // SNAPSHOTS
    real clk_period_ns;
    bit snapshot_outstanding;
    realtime busy_until;           // last address phase in which STATUS.busy may still read 1
    int copies_seen;
    bit held_valid;
    bit [31:0] held [COUNTERS];
    bit last_model_ready;
    realtime ready_change_time;

    // GRANTS AT THE PINS
    int sent [PORTS][PORTS][CLASSES];
    int granted [PORTS][PORTS][CLASSES];
    int grant_cycle [PORTS];       // cycle of the last grant to each input
    int grants_seen;
    int probe_output;
    int probe_inputs [$];          // inputs granted probe_output, in order
    bit [191:0] loaded_config;

    // LINK TRAFFIC
    traffic_t traffic_mode;
    int load_percent;              // chance of a request in each allowed cycle
    int overrun_percent;           // chance of ignoring the four-cycle spacing
    int hot_percent;               // share of requests for the hot output
    int hot_output;
    int last_request_cycle [PORTS];
    int uniform_order [PORTS][PORTS];
    int uniform_index [PORTS];
    request_t port_queue [PORTS][$];

    function new(hasp_arb_model #(.ENGINES(ENGINES)) model);
      this.model = model;
      errors = 0;
      report_limit = 20;
      shadow_control = 0;
      shadow_ports = '0;
      clk_period_ns = 1.2;
      snapshot_outstanding = 0;
      busy_until = FOREVER;
      copies_seen = 0;
      held_valid = 0;
      for (int r = 0; r < COUNTERS; r++)
        held[r] = 0;
      last_model_ready = 0;
      ready_change_time = 0;
      grants_seen = 0;
      probe_output = -1;
      loaded_config = '0;
      traffic_mode = TRAFFIC_NONE;
      load_percent = 0;
      overrun_percent = 0;
      hot_percent = 0;
      hot_output = 0;
      for (int p = 0; p < PORTS; p++) begin
        last_request_cycle[p] = -100;
        shuffle_outputs(p);
      end
      clear_tracking();
    endfunction

    function void fail(string message);
      errors++;
      $display("BENCH FAIL %s (cycle %0d, time %0t)", message, model.cycle, $realtime);
    endfunction

    // OUTPUT CHECKS

    function void clear_tracking();
      grant_cycle = '{default: -1};
      sent = '{default: '{default: '{default: 0}}};
      granted = '{default: '{default: '{default: 0}}};
      loaded_config = '0;
    endfunction

    function int granted_voq(int i, int j);
      int total = 0;
      for (int c = 0; c < CLASSES; c++)
        total += granted[i][j][c];
      return total;
    endfunction

    function void expect_granted(int i, int j, int cells, string context_name);
      if (granted_voq(i, j) != cells)
        fail($sformatf("%s: VOQ (%0d,%0d) granted %0d times, expected %0d", context_name, i, j, granted_voq(i, j),
                       cells));
    endfunction

    function void note_ready();
      if (model.ready() != last_model_ready) begin
        last_model_ready = model.ready();
        ready_change_time = $realtime;
      end
    endfunction

    function void report_difference(string what, int port, int expected, int seen);
      if (report_limit > 0) begin
        report_limit--;
        fail($sformatf("%s of port %0d: expected %0d, seen %0d", what, port, expected, seen));
      end else begin
        errors++;
      end
    endfunction

    function void check_outputs(bit [31:0] gnt_valid, bit [159:0] gnt_output, bit [63:0] gnt_class,
                                bit [191:0] xbar_config, bit xbar_load);
      if (gnt_valid != model.gnt_valid || gnt_output != model.gnt_output || gnt_class != model.gnt_class) begin
        for (int p = 0; p < PORTS; p++) begin
          if (gnt_valid[p] != model.gnt_valid[p])
            report_difference("link_gnt_valid", p, model.gnt_valid[p], gnt_valid[p]);
          if (gnt_output[5*p +: 5] != model.gnt_output[5*p +: 5])
            report_difference("link_gnt_output", p, model.gnt_output[5*p +: 5], gnt_output[5*p +: 5]);
          if (gnt_class[2*p +: 2] != model.gnt_class[2*p +: 2])
            report_difference("link_gnt_class", p, model.gnt_class[2*p +: 2], gnt_class[2*p +: 2]);
        end
      end
      if (xbar_config != model.xbar_config) begin
        for (int j = 0; j < PORTS; j++)
          if (xbar_config[6*j +: 6] != model.xbar_config[6*j +: 6])
            report_difference("xbar_config", j, model.xbar_config[6*j +: 6], xbar_config[6*j +: 6]);
      end
      if (xbar_load != model.xbar_load)
        report_difference("xbar_load", 0, model.xbar_load, xbar_load);
      check_safety(gnt_valid, gnt_output, gnt_class, xbar_config, xbar_load);
    endfunction

    // No grant without a sent cell, one grant per output, and a crossbar that matches the grants
    function void check_safety(bit [31:0] gnt_valid, bit [159:0] gnt_output, bit [63:0] gnt_class,
                               bit [191:0] xbar_config, bit xbar_load);
      bit [191:0] expected_config = '0;
      bit [31:0] outputs_used = '0;

      for (int i = 0; i < PORTS; i++) begin
        int j = int'(gnt_output[5*i +: 5]);
        int c = int'(gnt_class[2*i +: 2]);
        if (!gnt_valid[i]) begin
          if (j != 0 || c != 0)
            fail($sformatf("safety: port %0d has grant fields without link_gnt_valid", i));
          continue;
        end
        grants_seen++;
        grant_cycle[i] = model.cycle;
        if (j == probe_output)
          probe_inputs.push_back(i);
        if (outputs_used[j])
          fail($sformatf("safety: output %0d granted twice in one cycle", j));
        outputs_used[j] = 1'b1;
        expected_config[6*j +: 6] = {1'b1, 5'(i)};
        if (granted[i][j][c] >= sent[i][j][c])
          fail($sformatf("safety: grant of VOQ (%0d,%0d) class %0d without a sent cell", i, j, c));
        granted[i][j][c]++;
      end

      if (xbar_load) begin
        if (xbar_config != expected_config)
          fail("safety: xbar_config differs from the grants loaded with it");
        loaded_config = xbar_config;
      end else begin
        if (gnt_valid != 0)
          fail("safety: grants outside an xbar_load cycle");
        if (xbar_config != loaded_config)
          fail("safety: xbar_config changed without xbar_load");
      end
    endfunction

    // LINK TRAFFIC

    function void shuffle_outputs(int p);
      for (int j = 0; j < PORTS; j++)
        uniform_order[p][j] = j;
      for (int j = PORTS - 1; j > 0; j--) begin
        int k = $urandom_range(j, 0);
        int swap = uniform_order[p][j];
        uniform_order[p][j] = uniform_order[p][k];
        uniform_order[p][k] = swap;
      end
      uniform_index[p] = 0;
    endfunction

    function void send_at(int cycle, int p, int output_port, int class_id);
      request_t entry;
      entry.cycle = cycle;
      entry.output_port = output_port;
      entry.class_id = class_id;
      port_queue[p].push_back(entry);
    endfunction

    function bit queues_empty();
      for (int p = 0; p < PORTS; p++)
        if (port_queue[p].size() != 0)
          return 0;
      return 1;
    endfunction

    // Requests to drive in the current cycle
    function void next_requests(output bit [31:0] valid, output bit [159:0] output_field,
                                output bit [63:0] class_field);
      int cycle = model.cycle;
      valid = '0;
      output_field = '0;
      class_field = '0;

      for (int p = 0; p < PORTS; p++) begin
        int output_port = -1;
        int class_id = 0;

        case (traffic_mode)
          TRAFFIC_UNIFORM: begin
            if (cycle >= 0 && cycle % 4 == p % 4) begin
              output_port = uniform_order[p][uniform_index[p]];
              class_id = $urandom_range(3, 0);
              uniform_index[p]++;
              if (uniform_index[p] == PORTS)
                shuffle_outputs(p);
            end
          end
          TRAFFIC_RANDOM: begin
            bit spaced = cycle - last_request_cycle[p] >= 4 || cycle < last_request_cycle[p];
            if ((spaced || $urandom_range(99, 0) < overrun_percent) && $urandom_range(99, 0) < load_percent) begin
              output_port = $urandom_range(99, 0) < hot_percent ? hot_output : $urandom_range(PORTS - 1, 0);
              class_id = $urandom_range(3, 0);
            end
          end
          default: ;
        endcase

        while (port_queue[p].size() != 0 && port_queue[p][0].cycle <= cycle) begin
          request_t entry = port_queue[p].pop_front();
          if (entry.cycle < cycle) begin
            fail($sformatf("bench: request of port %0d for cycle %0d issued late", p, entry.cycle));
          end else begin
            output_port = entry.output_port;
            class_id = entry.class_id;
          end
        end

        if (output_port >= 0) begin
          valid[p] = 1'b1;
          output_field[5*p +: 5] = 5'(output_port);
          class_field[2*p +: 2] = 2'(class_id);
          last_request_cycle[p] = cycle;
          sent[p][output_port][class_id]++;
        end
      end
    endfunction

    // AHB RESPONSES AND REGISTER VALUES

    // Bound in hclk cycles for a level to reach the core and return: two synchronizer flops and the
    // acknowledge flop in clk, then two synchronizer flops and the response in hclk, with a cycle of
    // alignment on each side.
    function int handshake_cycles();
      return int'($ceil(4.0 * clk_period_ns / HCLK_PERIOD_NS)) + 4;
    endfunction

    function void complete(ahb_item_t item);
      string name = $sformatf("AHB %0s 0x%03h", item.write ? "write" : "read", item.address);
      bit expect_error = item.expect_response == EXPECT_ERROR || (transfer(item) && !legal(item));
      bit judged = item.expect_response != EXPECT_ANY || (transfer(item) && !legal(item));

      // A transfer cut short by AHB reset has no response, and a raised request may still be out
      if (item.dropped) begin
        if (snapshot_write(item) && item.write_data[0]) begin
          snapshot_outstanding = 1'b1;
          busy_until = FOREVER;
        end
        return;
      end

      if (item.error && item.error_waits != 1)
        fail($sformatf("%s: ERROR response of %0d low-ready cycles, not one", name, item.error_waits));
      if (judged && !expect_error && item.error)
        fail($sformatf("%s: ERROR response where OKAY was expected", name));
      if (judged && expect_error && !item.error)
        fail($sformatf("%s: OKAY response where ERROR was expected", name));

      if (snapshot_write(item)) begin
        check_snapshot_write(item, name);
      end else begin
        if ((!legal(item) || item.error) && item.waits > item.error_waits)
          fail($sformatf("%s: %0d wait states on a transfer without effect", name, item.waits));
        if (!counter_read(item) && !item.waits_allowed && item.waits > item.error_waits)
          fail($sformatf("%s: %0d wait states on a transfer other than a counter read or SNAPSHOT write", name,
                         item.waits));
        if (counter_read(item) && !item.waits_allowed && item.waits > 0) begin
          if (item.start_time > busy_until)
            fail($sformatf("%s: %0d wait states with no snapshot handshake in flight", name, item.waits));
          else if (item.waits > 2 * handshake_cycles())
            fail($sformatf("%s: %0d wait states, more than two handshakes take", name, item.waits));
        end
      end

      if (legal(item) && item.write && !item.error) begin
        if (item.address == CONTROL_ADDRESS)
          shadow_control = item.write_data[0];
        if (item.address == PORT_ENABLE_ADDRESS)
          shadow_ports = item.write_data;
      end
    endfunction

    // A write of 1 may spend the first data-phase cycle and one more before its request rises, then waits for
    // the acknowledge, and for an earlier handshake to return if one may still be out
    function void check_snapshot_write(ahb_item_t item, string name);
      int extra = item.waits_allowed ? 2 : 0;
      int limit = 2 + extra + handshake_cycles() * (item.start_time <= busy_until ? 2 : 1);
      bit not_ready = !model.ready() && ready_change_time < item.start_time - READY_SETTLE_NS;

      if (item.waits == 0)
        fail($sformatf("%s: completed without a wait state", name));
      if (!item.write_data[0]) begin
        if (item.waits > 1 + extra)
          fail($sformatf("%s of 0: %0d wait states, expected 1", name, item.waits));
        return;
      end

      if (item.waits > limit)
        fail($sformatf("%s: %0d wait states, more than the %0d that the handshake allows", name, item.waits, limit));
      if (!item.error && item.waits < 2)
        fail($sformatf("%s: OKAY after %0d wait state, before any acknowledge could return", name, item.waits));
      if (item.error && not_ready && item.start_time > busy_until && item.waits != 2 + extra)
        fail($sformatf("%s: ERROR while not ready after %0d wait states, expected one before the ERROR cycle",
                       name, item.waits));

      if (!(item.error && not_ready))
        snapshot_outstanding = 1'b1;
      busy_until = item.end_time + handshake_cycles() * HCLK_PERIOD_NS;
      settle_copies(item.start_time + HCLK_PERIOD_NS, item.end_time, item.error ? 0 : 1, name);
    endfunction

    // Probe copies up to to_time must fall at or after from_time and number expected
    function void settle_copies(realtime from_time, realtime to_time, int expected, string context_name);
      int found = 0;
      if (!probe_present)
        return;
      while (probe_copy_times.size() != 0 && probe_copy_times[0] <= to_time) begin
        realtime copy_time = probe_copy_times.pop_front();
        if (copy_time < from_time) begin
          fail($sformatf("%s: the held snapshot changed at %0t, outside every SNAPSHOT handshake", context_name,
                         copy_time));
        end else begin
          found++;
          copies_seen++;
        end
      end
      if (found != expected)
        fail($sformatf("%s: %0d copies between %0t and %0t, expected %0d", context_name, found, from_time, to_time,
                       expected));
    endfunction

    function void final_copies();
      foreach (probe_copy_times[n])
        fail($sformatf("the held snapshot changed at %0t, after the last SNAPSHOT handshake", probe_copy_times[n]));
      probe_copy_times.delete();
    endfunction

    // Registers with known values are checked here, counters by the snapshot checks
    function void check_read(ahb_item_t item);
      bit [31:0] data = item.read_data;
      if (item.write || item.error || item.dropped || !legal(item))
        return;
      case (item.address)
        CONTROL_ADDRESS:
          if (data != {31'b0, shadow_control})
            fail($sformatf("CONTROL read 0x%08h, expected 0x%08h", data, {31'b0, shadow_control}));
        PORT_ENABLE_ADDRESS:
          if (data != shadow_ports)
            fail($sformatf("PORT_ENABLE read 0x%08h, expected 0x%08h", data, shadow_ports));
        SNAPSHOT_ADDRESS:
          if (data != 0)
            fail($sformatf("SNAPSHOT read 0x%08h, expected 0", data));
        STATUS_ADDRESS:
          check_status(item);
        default: begin
          int r = (item.address - COUNTER_ADDRESS) / 4;
          if (held_valid && !snapshot_outstanding && data != held[r])
            fail($sformatf("counter 0x%03h read 0x%08h, the held snapshot has 0x%08h", item.address, data, held[r]));
        end
      endcase
    endfunction

    function void check_status(ahb_item_t item);
      bit [31:0] data = item.read_data;
      if (data[31:2] != 0)
        fail($sformatf("STATUS read 0x%08h has reserved bits set", data));
      if ($realtime - ready_change_time > READY_SETTLE_NS && data[0] != model.ready())
        fail($sformatf("STATUS.ready read %0d, the core has been %0s since %0t", data[0],
                       model.ready() ? "ready" : "not ready", ready_change_time));
      if (data[1] && !snapshot_outstanding)
        fail("STATUS.busy read 1 with no snapshot outstanding");
      else if (data[1] && item.start_time > busy_until)
        fail($sformatf("STATUS.busy still 1 more than %0d hclk cycles after the SNAPSHOT write completed",
                       handshake_cycles()));
      if (!data[1]) begin
        snapshot_outstanding = 1'b0;
        if (busy_until > item.start_time)
          busy_until = item.start_time;
      end
    endfunction

    // A whole snapshot taken between the SNAPSHOT write and the clearing of busy, or the held one
    function void judge_snapshot(bit [31:0] values [COUNTERS], realtime from_time, realtime to_time, bit allow_held,
                                 string context_name);
      bit whole = model.snapshot_in_window(values, from_time, to_time, SNAPSHOT_SLACK_EDGES);
      bit old = allow_held && held_valid;
      for (int r = 0; r < COUNTERS && old; r++)
        old = values[r] == held[r];
      if (!whole && !old) begin
        fail($sformatf("%s: counters are not a whole snapshot of the window %0t to %0t", context_name, from_time,
                       to_time));
        for (int r = 0; r < COUNTERS; r++)
          $display("  counter %0d read %0d, model now %0d, held %0d", r, values[r], model.counters[r], held[r]);
      end
      held = values;
      held_valid = 1'b1;
    endfunction

    // Counters must equal the model exactly once traffic has stopped
    function void expect_counters(string context_name);
      for (int r = 1; r < COUNTERS; r++)
        if (held[r] != model.counters[r])
          fail($sformatf("%s: counter %0d read %0d, expected %0d", context_name, r, held[r], model.counters[r]));
      if (held[GRANT_UNDERFLOW] != 0)
        fail($sformatf("%s: GRANT_UNDERFLOW read %0d", context_name, held[GRANT_UNDERFLOW]));
    endfunction

  endclass

endpackage
