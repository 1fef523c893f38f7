// Reference model of hasp_arb, cycle by cycle at its ports and counters.
package hasp_arb_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 32;
  localparam int CLASSES = 4;
  localparam int COUNTERS = 11;
  localparam int READY_CYCLE = 64;
  localparam int FIRST_READY_SLOT = READY_CYCLE / 4;
  localparam int COUNT_MAX = 65535;
  localparam int TOTAL_CLIP = 8;
  localparam int HISTORY = 8192;

  // COUNTER INDICES
  localparam int SLOTS = 0;
  localparam int ARRIVALS = 1;
  localparam int GRANTS = 2;
  localparam int GRANTS_CLASS0 = 3;
  localparam int DROPPED = 7;
  localparam int REQUEST_OVERRUN = 8;
  localparam int COUNT_OVERFLOW = 9;
  localparam int GRANT_UNDERFLOW = 10;

  typedef struct {
    int        cycle;
    bit [31:0] valid;
    bit [159:0] output_field;
    bit [63:0] class_field;
    bit [191:0] config_field;
  } grant_message_t;

  class hasp_arb_model #(int ENGINES = 2);

    // CYCLE AND RESET
    int cycle;                      // -1 until the block leaves reset
    int release_edges;
    int errors;

    // ENABLE SYNCHRONIZERS
    bit control_stage1;
    bit control_stage2;
    bit [31:0] port_stage1;
    bit [31:0] port_stage2;
    bit schedule_enabled;           // values governing the current slot
    bit [31:0] ports_enabled;

    // PIN REGISTERS
    bit pin_valid [PORTS];
    int pin_output [PORTS];
    int pin_class [PORTS];

    // VOQ STATE
    int count [PORTS][PORTS][CLASSES];
    int ungranted [PORTS][PORTS];
    int arrival_output [PORTS];     // accepted at the current boundary, or -1
    int arrival_class [PORTS];
    int bank_total [PORTS];         // T of the grant issued at this boundary
    int cells_queued;

    // MATCHING ENGINES
    int input_match [ENGINES][PORTS];   // output matched to input i, or -1
    int output_match [ENGINES][PORTS];  // input matched to output j, or -1
    int grant_pointer [ENGINES][PORTS];
    int accept_pointer [ENGINES][PORTS];
    bit [31:0] requesters [ENGINES][PORTS];  // per output j, the inputs requesting it
    int new_edges [PORTS][PORTS];
    int issued [PORTS];
    int slot_requests;              // VOQs that requested an engine this slot

    // COUNT REFRESH
    int refresh_output [PORTS];     // J(i) of the grant issued two boundaries back, or -1
    int refresh_count [PORTS];      // X(i)
    int last_output [PORTS];        // grant issued at the previous boundary, or -1
    int last_total [PORTS];         // its T

    // PORT OUTPUTS
    grant_message_t pending [$];
    bit [31:0] gnt_valid;
    bit [159:0] gnt_output;
    bit [63:0] gnt_class;
    bit [191:0] xbar_config;
    bit xbar_load;

    // COUNTERS AND HISTORY
    bit [31:0] counters [COUNTERS];
    realtime history_time [HISTORY];
    bit [31:0] history_counters [HISTORY][COUNTERS];
    int history_head;
    int history_fill;

    function new();
      errors = 0;
      history_head = 0;
      history_fill = 0;
      control_stage1 = 0;
      control_stage2 = 0;
      port_stage1 = '0;
      port_stage2 = '0;
      reset_core();
    endfunction

    function void fail(string message);
      errors++;
      $display("BENCH FAIL model: %s (cycle %0d, time %0t)", message, cycle, $realtime);
    endfunction

    function void reset_core();
      cycle = -1;
      cells_queued = 0;
      release_edges = 0;
      schedule_enabled = 0;
      ports_enabled = '0;
      for (int i = 0; i < PORTS; i++) begin
        pin_valid[i] = 0;
        pin_output[i] = 0;
        pin_class[i] = 0;
        arrival_output[i] = -1;
        arrival_class[i] = 0;
        bank_total[i] = 0;
        issued[i] = -1;
        refresh_output[i] = -1;
        refresh_count[i] = 0;
        last_output[i] = -1;
        last_total[i] = 0;
      end
      count = '{default: '{default: '{default: 0}}};
      ungranted = '{default: '{default: 0}};
      new_edges = '{default: '{default: 0}};
      for (int k = 0; k < ENGINES; k++) begin
        for (int i = 0; i < PORTS; i++) begin
          input_match[k][i] = -1;
          output_match[k][i] = -1;
          grant_pointer[k][i] = 0;
          accept_pointer[k][i] = 0;
        end
      end
      pending.delete();
      gnt_valid = '0;
      gnt_output = '0;
      gnt_class = '0;
      xbar_config = '0;
      xbar_load = 0;
      for (int r = 0; r < COUNTERS; r++)
        counters[r] = 0;
      slot_requests = 0;
    endfunction

    function bit ready();
      return cycle >= READY_CYCLE;
    endfunction

    function int phase();
      return cycle < 0 ? -1 : cycle % 4;
    endfunction

    function int slot();
      return cycle < 0 ? -1 : cycle / 4;
    endfunction

    function int queued(int i, int j);
      int total = 0;
      for (int c = 0; c < CLASSES; c++)
        total += count[i][j][c];
      return total;
    endfunction

    // Nothing queued, held or on its way to the pins
    function bit quiet();
      for (int i = 0; i < PORTS; i++) begin
        if (pin_valid[i] || issued[i] >= 0)
          return 0;
        for (int k = 0; k < ENGINES; k++)
          if (input_match[k][i] >= 0)
            return 0;
      end
      foreach (pending[n])
        if (pending[n].valid != 0)
          return 0;
      return cells_queued == 0;
    endfunction


    // One rising edge of clk, with the inputs as they stand just before it.
    function void clock_edge(bit rst_n, bit [31:0] req_valid, bit [159:0] req_output, bit [63:0] req_class,
                             bit control_enable, bit [31:0] port_enable);
      bit governing_schedule;
      bit [31:0] governing_ports;

      governing_schedule = control_stage2;
      governing_ports = port_stage2;
      control_stage2 = control_stage1;
      port_stage2 = port_stage1;
      control_stage1 = control_enable;
      port_stage1 = port_enable;

      if (!rst_n) begin
        reset_core();
      end else if (cycle < 0) begin
        release_edges++;
        if (release_edges == 4)
          cycle = 0;
      end else begin
        cycle++;
      end

      if (cycle >= 0) begin
        if (cycle % 4 == 0)
          boundary(governing_schedule, governing_ports);
        sample_requests(req_valid, req_output, req_class);
        drive_outputs();
      end
      record_history();
    endfunction

    // REQUEST SAMPLING
    function void sample_requests(bit [31:0] req_valid, bit [159:0] req_output, bit [63:0] req_class);
      if (cycle < READY_CYCLE + 1)
        return;
      for (int p = 0; p < PORTS; p++) begin
        if (req_valid[p]) begin
          if (pin_valid[p]) begin
            counters[REQUEST_OVERRUN]++;
          end else begin
            pin_valid[p] = 1;
            pin_output[p] = int'(req_output[5*p +: 5]);
            pin_class[p] = int'(req_class[2*p +: 2]);
          end
        end
      end
    endfunction

    // SLOT BOUNDARY
    function void boundary(bit governing_schedule, bit [31:0] governing_ports);
      int edges [PORTS][PORTS];
      int s = cycle / 4;

      schedule_enabled = governing_schedule;
      ports_enabled = governing_ports;
      if (s >= FIRST_READY_SLOT + 1)
        counters[SLOTS]++;

      edges = new_edges;
      new_edges = '{default: '{default: 0}};

      accept_arrivals();
      shift_engines();
      bank_operations(s);
      correct_counts(edges);
      prepare_refresh();
      form_requests();
      if (slot_requests != 0) begin
        for (int k = 0; k < ENGINES; k++) begin
          iterate(k, 1);
          iterate(k, 0);
        end
      end
    endfunction

    function void accept_arrivals();
      for (int p = 0; p < PORTS; p++) begin
        arrival_output[p] = -1;
        if (pin_valid[p]) begin
          if (ports_enabled[p]) begin
            arrival_output[p] = pin_output[p];
            arrival_class[p] = pin_class[p];
            counters[ARRIVALS]++;
          end else begin
            counters[DROPPED]++;
          end
          pin_valid[p] = 0;
        end
      end
    endfunction

    function void shift_engines();
      for (int i = 0; i < PORTS; i++)
        issued[i] = input_match[0][i];
      for (int k = 0; k < ENGINES; k++) begin
        for (int i = 0; i < PORTS; i++) begin
          input_match[k][i] = k + 1 < ENGINES ? input_match[(k + 1) % ENGINES][i] : -1;
          output_match[k][i] = k + 1 < ENGINES ? output_match[(k + 1) % ENGINES][i] : -1;
        end
      end
    endfunction

    // Arrivals come before grants in every bank, so a grant sees the arrival of its own boundary.
    function void bank_operations(int s);
      grant_message_t message;

      for (int i = 0; i < PORTS; i++) begin
        int j = arrival_output[i];
        if (j >= 0) begin
          if (count[i][j][arrival_class[i]] == COUNT_MAX)
            counters[COUNT_OVERFLOW]++;
          else begin
            count[i][j][arrival_class[i]]++;
            cells_queued++;
          end
        end
      end

      message.cycle = cycle + 6;
      message.valid = '0;
      message.output_field = '0;
      message.class_field = '0;
      message.config_field = '0;
      for (int i = 0; i < PORTS; i++) begin
        int j = issued[i];
        bank_total[i] = 0;
        if (j >= 0) begin
          int served = -1;
          for (int c = CLASSES - 1; c >= 0; c--)
            if (count[i][j][c] != 0)
              served = c;
          if (served < 0) begin
            counters[GRANT_UNDERFLOW]++;
            fail($sformatf("grant of VOQ (%0d,%0d) found no cell", i, j));
          end else begin
            count[i][j][served]--;
            cells_queued--;
            bank_total[i] = queued(i, j) > TOTAL_CLIP ? TOTAL_CLIP : queued(i, j);
            message.valid[i] = 1;
            message.output_field[5*i +: 5] = 5'(j);
            message.class_field[2*i +: 2] = 2'(served);
            message.config_field[6*j +: 6] = {1'b1, 5'(i)};
          end
        end
      end

      if (s >= FIRST_READY_SLOT)
        pending.push_back(message);
    endfunction

    function void correct_counts(int edges [PORTS][PORTS]);
      for (int i = 0; i < PORTS; i++) begin
        /*verilator unroll_disable*/
        for (int j = 0; j < PORTS; j++) begin
          int base = refresh_output[i] == j ? refresh_count[i] : ungranted[i][j];
          int value = base + (arrival_output[i] == j ? 1 : 0) - edges[i][j];
          if (value < 0) begin
            fail($sformatf("corrected count of VOQ (%0d,%0d) below zero", i, j));
            value = 0;
          end
          ungranted[i][j] = value > 3 ? 3 : value;
        end
      end
    endfunction

    // X(i) for the grant issued at the previous boundary, counted at phase 0 of this slot.
    function void prepare_refresh();
      for (int i = 0; i < PORTS; i++) begin
        int j = last_output[i];
        refresh_output[i] = j;
        if (j >= 0) begin
          int held = issued[i] == j ? 1 : 0;
          for (int k = 0; k < ENGINES; k++)
            if (input_match[k][i] == j)
              held++;
          refresh_count[i] = last_total[i] + (arrival_output[i] == j ? 1 : 0) - held;
        end
        last_output[i] = issued[i];
        last_total[i] = bank_total[i];
      end
    endfunction

    function void form_requests();
      slot_requests = 0;
      for (int k = 0; k < ENGINES; k++)
        for (int j = 0; j < PORTS; j++)
          requesters[k][j] = '0;
      if (!schedule_enabled)
        return;
      for (int i = 0; i < PORTS; i++) begin
        /*verilator unroll_disable*/
        if (!ports_enabled[i])
          continue;
        for (int j = 0; j < PORTS; j++) begin
          int wanted = ungranted[i][j];
          if (!ports_enabled[j] || wanted == 0)
            continue;
          slot_requests++;
          for (int k = 0; k < ENGINES; k++) begin
            if (wanted > 0 && input_match[k][i] < 0 && output_match[k][j] < 0) begin
              requesters[k][j][i] = 1'b1;
              wanted--;
            end
          end
        end
      end
    endfunction

    // Position of the first set bit of mask in the order start, start+1, ... 31, 0, ... start-1
    function int first_from(bit [31:0] mask, int start);
      bit [31:0] rotated = (mask >> start) | (mask << (PORTS - start));
      bit [31:0] lowest = rotated & (~rotated + 32'd1);
      return (start + $clog2(lowest)) & (PORTS - 1);
    endfunction

    // One grant step and one accept step of engine k.
    function void iterate(int k, bit first);
      bit [31:0] free_inputs = '0;
      bit [31:0] grants_to [PORTS];

      for (int i = 0; i < PORTS; i++) begin
        free_inputs[i] = input_match[k][i] < 0;
        grants_to[i] = '0;
      end

      for (int j = 0; j < PORTS; j++) begin
        bit [31:0] candidates = requesters[k][j] & free_inputs;
        if (output_match[k][j] >= 0 || candidates == 0)
          continue;
        grants_to[first_from(candidates, grant_pointer[k][j])][j] = 1'b1;
      end

      for (int i = 0; i < PORTS; i++) begin
        int j;
        if (grants_to[i] == 0)
          continue;
        j = first_from(grants_to[i], accept_pointer[k][i]);
        input_match[k][i] = j;
        output_match[k][j] = i;
        new_edges[i][j]++;
        if (first) begin
          grant_pointer[k][j] = (i + 1) & (PORTS - 1);
          accept_pointer[k][i] = (j + 1) & (PORTS - 1);
        end
      end
    endfunction

    // GRANT MESSAGES AND CROSSBAR
    function void drive_outputs();
      gnt_valid = '0;
      gnt_output = '0;
      gnt_class = '0;
      xbar_load = 0;
      if (pending.size() != 0 && pending[0].cycle == cycle) begin
        gnt_valid = pending[0].valid;
        gnt_output = pending[0].output_field;
        gnt_class = pending[0].class_field;
        xbar_config = pending[0].config_field;
        xbar_load = 1;
        for (int i = 0; i < PORTS; i++) begin
          if (pending[0].valid[i]) begin
            counters[GRANTS]++;
            counters[GRANTS_CLASS0 + int'(pending[0].class_field[2*i +: 2])]++;
          end
        end
        void'(pending.pop_front());
      end
    endfunction

    // SNAPSHOT CANDIDATES
    function void record_history();
      history_time[history_head] = $realtime;
      for (int r = 0; r < COUNTERS; r++)
        history_counters[history_head][r] = counters[r];
      history_head = history_head == HISTORY - 1 ? 0 : history_head + 1;
      if (history_fill < HISTORY)
        history_fill++;
    endfunction

    // True when some edge in the window gives every value, each within slack edges of it.
    function bit snapshot_in_window(bit [31:0] values [COUNTERS], realtime from_time, realtime to_time, int slack);
      for (int age = 0; age < history_fill; age++) begin
        int index = (history_head - 1 - age + 2 * HISTORY) % HISTORY;
        bit whole = 1;
        if (history_time[index] > to_time)
          continue;
        if (history_time[index] < from_time)
          break;
        for (int r = 0; r < COUNTERS && whole; r++) begin
          bit found = 0;
          for (int offset = -slack; offset <= slack && !found; offset++) begin
            int other = age + offset;
            if (other >= 0 && other < history_fill)
              found = history_counters[(history_head - 1 - other + 2 * HISTORY) % HISTORY][r] == values[r];
          end
          whole = found;
        end
        if (whole)
          return 1;
      end
      return 0;
    endfunction

  endclass

endpackage
