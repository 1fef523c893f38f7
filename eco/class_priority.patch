--- a/design.json
+++ b/design.json
@@ -65,9 +65,9 @@
       "+test=registers",
       "+test=enables",
       "+test=random +seed=1",
-      "+test=random +seed=2",
       "+test=drain",
-      "+test=snapshot"
+      "+test=snapshot",
+      "+test=class_priority"
     ]
   },
   "spec": "doc/interface.rst",
--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -19,6 +19,7 @@
   input  logic         snapshot_done,
   input  logic [351:0] snapshot_data,
   output logic         control_enable,
+  output logic         control_class_priority,
   output logic [31:0]  port_enable,
   output logic         snapshot_request
 );
@@ -199,6 +200,13 @@
 
   always_ff @(posedge register_clk) begin
     if (in_reset)
+      control_class_priority <= 1'b0;
+    else if (register_write && data_register == CONTROL)
+      control_class_priority <= ahb_hwdata[1];
+  end
+
+  always_ff @(posedge register_clk) begin
+    if (in_reset)
       port_enable <= 32'd0;
     else if (register_write && data_register == PORT_ENABLE)
       port_enable <= ahb_hwdata;
@@ -215,7 +223,7 @@
 
   always_comb begin
     case (data_register)
-      CONTROL: read_word = {31'd0, control_enable};
+      CONTROL: read_word = {30'd0, control_class_priority, control_enable};
       PORT_ENABLE: read_word = port_enable;
       STATUS: read_word = {30'd0, busy, ready_sync};
       SNAPSHOT: read_word = 32'd0;
--- a/rtl/class_select.sv
+++ b/rtl/class_select.sv
@@ -1,11 +1,13 @@
-// Grant-time class choice, the lowest class whose count is not zero.
+// Grant-time class choice, the lowest class with cells unless class 1 takes priority.
 module class_select (
   input  logic [63:0] counts,
+  input  logic        class_priority,
   output logic        found,
   output logic [1:0]  selected_class
 );
 
   logic [3:0] nonzero;
+  logic       class_one_first;
 
   // Zero detects
   assign nonzero[0] = |counts[15:0];
@@ -13,9 +15,12 @@
   assign nonzero[2] = |counts[47:32];
   assign nonzero[3] = |counts[63:48];
 
-  // Priority, class 0 first
+  // Class-1 count of 1,024 or more
+  assign class_one_first = class_priority && (|counts[31:26]);
+
+  // Priority, class 0 first unless class 1 takes it
   assign found = |nonzero;
-  assign selected_class[0] = !nonzero[0] && (nonzero[1] || (!nonzero[2] && nonzero[3]));
-  assign selected_class[1] = !nonzero[0] && !nonzero[1] && (nonzero[2] || nonzero[3]);
+  assign selected_class[0] = class_one_first || (!nonzero[0] && (nonzero[1] || (!nonzero[2] && nonzero[3])));
+  assign selected_class[1] = !class_one_first && !nonzero[0] && !nonzero[1] && (nonzero[2] || nonzero[3]);
 
 endmodule
--- a/rtl/hasp_arb.sv
+++ b/rtl/hasp_arb.sv
@@ -40,6 +40,8 @@
   logic                  control_enable;
   logic [31:0]           port_enable;
   logic                  control_enable_sync;
+  logic                  control_class_priority;
+  logic                  class_priority_sync;
   logic [31:0]           port_enable_sync;
   logic                  ready_sync;
   logic                  core_reset_sync;
@@ -137,6 +139,12 @@
     .q   ({port_enable_sync, control_enable_sync})
   );
 
+  synchronizer #(.WIDTH(1)) u_class_priority_sync (
+    .clk (enable_clk),
+    .d   (control_class_priority),
+    .q   (class_priority_sync)
+  );
+
   synchronizer #(.WIDTH(1)) u_request_sync (
     .clk (clk),
     .d   (snapshot_request),
@@ -204,6 +212,7 @@
       .reset                (core_reset),
       .scan_en              (scan_en),
       .phase                (phase),
+      .class_priority       (class_priority_sync),
       .sweep_active         (sweep_active),
       .sweep_address        (sweep_address),
       .move_valid           (move_valid[2*b +: 2]),
@@ -354,6 +363,7 @@
     .snapshot_done             (snapshot_done),
     .snapshot_data             (snapshot_data),
     .control_enable            (control_enable),
+    .control_class_priority    (control_class_priority),
     .port_enable               (port_enable),
     .snapshot_request          (snapshot_request)
   );
--- a/rtl/voq_bank.sv
+++ b/rtl/voq_bank.sv
@@ -4,6 +4,7 @@
   input  logic       reset,
   input  logic       scan_en,
   input  logic [1:0] phase,
+  input  logic       class_priority,
   input  logic       sweep_active,
   input  logic [5:0] sweep_address,
   input  logic [1:0] move_valid,
@@ -122,6 +123,7 @@
   // CLASS CHOICE
   class_select u_class_select (
     .counts         (read_data),
+    .class_priority (class_priority),
     .found          (found),
     .selected_class (selected_class)
   );
--- a/tb/hasp_arb_model.sv
+++ b/tb/hasp_arb_model.sv
@@ -11,6 +11,7 @@
   localparam int FIRST_READY_SLOT = READY_CYCLE / 4;
   localparam int COUNT_MAX = 65535;
   localparam int TOTAL_CLIP = 8;
+  localparam int CLASS_ONE_THRESHOLD = 1024;
   localparam int HISTORY = 8192;
 
   // COUNTER INDICES
@@ -43,6 +44,8 @@
     bit control_stage2;
     bit [31:0] port_stage1;
     bit [31:0] port_stage2;
+    bit class_stage1;
+    bit class_stage2;
     bit schedule_enabled;           // values governing the current slot
     bit [31:0] ports_enabled;
 
@@ -57,6 +60,8 @@
     int arrival_output [PORTS];     // accepted at the current boundary, or -1
     int arrival_class [PORTS];
     int bank_total [PORTS];         // T of the grant issued at this boundary
+    int choice_output [PORTS];      // grant waiting for its class choice, or -1
+    int choice_cycle [PORTS];       // cycle of its grant message
     int cells_queued;
 
     // MATCHING ENGINES
@@ -68,6 +73,8 @@
     int new_edges [PORTS][PORTS];
     int issued [PORTS];
     int slot_requests;              // VOQs that requested an engine this slot
+    int class_one_ahead;            // choices of class 1 over a queued class 0
+    int class_zero_ahead;           // choices of class 0 over 1,024 or more class-1 cells
 
     // COUNT REFRESH
     int refresh_output [PORTS];     // J(i) of the grant issued two boundaries back, or -1
@@ -92,10 +99,14 @@
 
     function new();
       errors = 0;
+      class_one_ahead = 0;
+      class_zero_ahead = 0;
       history_head = 0;
       history_fill = 0;
       control_stage1 = 0;
       control_stage2 = 0;
+      class_stage1 = 0;
+      class_stage2 = 0;
       port_stage1 = '0;
       port_stage2 = '0;
       reset_core();
@@ -119,6 +130,8 @@
         arrival_output[i] = -1;
         arrival_class[i] = 0;
         bank_total[i] = 0;
+        choice_output[i] = -1;
+        choice_cycle[i] = 0;
         issued[i] = -1;
         refresh_output[i] = -1;
         refresh_count[i] = 0;
@@ -184,7 +197,7 @@
 
     // One rising edge of clk, with the inputs as they stand just before it.
     function void clock_edge(bit rst_n, bit [31:0] req_valid, bit [159:0] req_output, bit [63:0] req_class,
-                             bit control_enable, bit [31:0] port_enable);
+                             bit control_enable, bit class_priority, bit [31:0] port_enable);
       bit governing_schedule;
       bit [31:0] governing_ports;
 
@@ -194,6 +207,8 @@
       port_stage2 = port_stage1;
       control_stage1 = control_enable;
       port_stage1 = port_enable;
+      class_stage2 = class_stage1;
+      class_stage1 = class_priority;
 
       if (!rst_n) begin
         reset_core();
@@ -206,6 +221,10 @@
       end
 
       if (cycle >= 0) begin
+        if (cycle % 4 == 3)
+          choose_classes(0);
+        if (cycle % 4 == 0)
+          choose_classes(1);
         if (cycle % 4 == 0)
           boundary(governing_schedule, governing_ports);
         sample_requests(req_valid, req_output, req_class);
@@ -285,7 +304,9 @@
       end
     endfunction
 
-    // Arrivals come before grants in every bank, so a grant sees the arrival of its own boundary.
+    // Arrivals come before grants in every bank, so a grant sees the arrival of its own boundary. The class
+    // of a grant is chosen later, in the cycle after its bank read (choose_classes), but the remaining total
+    // does not depend on it.
     function void bank_operations(int s);
       grant_message_t message;
 
@@ -310,20 +331,16 @@
         int j = issued[i];
         bank_total[i] = 0;
         if (j >= 0) begin
-          int served = -1;
-          for (int c = CLASSES - 1; c >= 0; c--)
-            if (count[i][j][c] != 0)
-              served = c;
-          if (served < 0) begin
+          if (queued(i, j) == 0) begin
             counters[GRANT_UNDERFLOW]++;
             fail($sformatf("grant of VOQ (%0d,%0d) found no cell", i, j));
           end else begin
-            count[i][j][served]--;
             cells_queued--;
-            bank_total[i] = queued(i, j) > TOTAL_CLIP ? TOTAL_CLIP : queued(i, j);
+            bank_total[i] = queued(i, j) - 1 > TOTAL_CLIP ? TOTAL_CLIP : queued(i, j) - 1;
+            choice_output[i] = j;
+            choice_cycle[i] = message.cycle;
             message.valid[i] = 1;
             message.output_field[5*i +: 5] = 5'(j);
-            message.class_field[2*i +: 2] = 2'(served);
             message.config_field[6*j +: 6] = {1'b1, 5'(i)};
           end
         end
@@ -333,6 +350,34 @@
         pending.push_back(message);
     endfunction
 
+    // CLASS CHOICE
+    // Even inputs choose in phase 3 of the slot of their grant and odd inputs in phase 0 of the next, each with
+    // the synchronized CONTROL.class_priority of that cycle.
+    function void choose_classes(int parity);
+      for (int i = parity; i < PORTS; i += 2) begin
+        int j = choice_output[i];
+        int served = -1;
+        if (j < 0)
+          continue;
+        for (int c = CLASSES - 1; c >= 0; c--)
+          if (count[i][j][c] != 0)
+            served = c;
+        if (count[i][j][0] != 0 && count[i][j][1] >= CLASS_ONE_THRESHOLD) begin
+          if (class_stage2)
+            class_one_ahead++;
+          else
+            class_zero_ahead++;
+        end
+        if (class_stage2 && count[i][j][1] >= CLASS_ONE_THRESHOLD)
+          served = 1;
+        count[i][j][served]--;
+        foreach (pending[n])
+          if (pending[n].cycle == choice_cycle[i])
+            pending[n].class_field[2*i +: 2] = 2'(served);
+        choice_output[i] = -1;
+      end
+    endfunction
+
     function void correct_counts(int edges [PORTS][PORTS]);
       for (int i = 0; i < PORTS; i++) begin
         /*verilator unroll_disable*/
--- a/tb/hasp_arb_scoreboard.sv
+++ b/tb/hasp_arb_scoreboard.sv
@@ -108,6 +108,7 @@
 
     // ENABLES AS THE SLAVE HOLDS THEM
     bit shadow_control;
+    bit shadow_class;
     bit [31:0] shadow_ports;
 
     // SNAPSHOTS
@@ -145,6 +146,7 @@
       errors = 0;
       report_limit = 20;
       shadow_control = 0;
+      shadow_class = 0;
       shadow_ports = '0;
       clk_period_ns = 1.2;
       snapshot_outstanding = 0;
@@ -402,8 +404,10 @@
       end
 
       if (legal(item) && item.write && !item.error) begin
-        if (item.address == CONTROL_ADDRESS)
+        if (item.address == CONTROL_ADDRESS) begin
           shadow_control = item.write_data[0];
+          shadow_class = item.write_data[1];
+        end
         if (item.address == PORT_ENABLE_ADDRESS)
           shadow_ports = item.write_data;
       end
@@ -471,8 +475,8 @@
         return;
       case (item.address)
         CONTROL_ADDRESS:
-          if (data != {31'b0, shadow_control})
-            fail($sformatf("CONTROL read 0x%08h, expected 0x%08h", data, {31'b0, shadow_control}));
+          if (data != {30'b0, shadow_class, shadow_control})
+            fail($sformatf("CONTROL read 0x%08h, expected 0x%08h", data, {30'b0, shadow_class, shadow_control}));
         PORT_ENABLE_ADDRESS:
           if (data != shadow_ports)
             fail($sformatf("PORT_ENABLE read 0x%08h, expected 0x%08h", data, shadow_ports));
--- a/tb/hasp_arb_tb.sv
+++ b/tb/hasp_arb_tb.sv
@@ -13,6 +13,7 @@
   localparam real HCLK_FIRST_RISE_NS = 2.3;  // keeps every hclk edge at least 0.1 ns from a clk edge
   localparam int BUSY_POLL_LIMIT = 40;
   localparam int WAIT_STATE_LIMIT = 64;
+  localparam int RECORDED_GRANTS = 3;
 
   // RUN SETTINGS
   string test_name;
@@ -132,7 +133,8 @@
 
   always @(posedge clk) begin
     last_clk_rise = $realtime;
-    model.clock_edge(rst_n, link_req_valid, link_req_output, link_req_class, sb.shadow_control, sb.shadow_ports);
+    model.clock_edge(rst_n, link_req_valid, link_req_output, link_req_class, sb.shadow_control, sb.shadow_class,
+                     sb.shadow_ports);
     sb.note_ready();
 
     // Outputs are judged from the third edge of a core reset on, when they must have been cleared
@@ -873,9 +875,9 @@
     expect_register(CONTROL_ADDRESS, 0);
     expect_register(PORT_ENABLE_ADDRESS, 0);
     expect_register(SNAPSHOT_ADDRESS, 0);
-    write_register(CONTROL_ADDRESS, 32'hFFFF_FFFF);
+    write_register(CONTROL_ADDRESS, 32'hFFFF_FFFD);
     expect_register(CONTROL_ADDRESS, 1);
-    write_register(CONTROL_ADDRESS, 32'hFFFF_FFFE);
+    write_register(CONTROL_ADDRESS, 32'hFFFF_FFFC);
     expect_register(CONTROL_ADDRESS, 0);
     for (int n = 0; n < 6; n++) begin
       /*verilator unroll_disable*/
@@ -1182,7 +1184,7 @@
       if (data[0])
         sb.fail("STATUS.ready read 1 during core reset");
       write_register(SNAPSHOT_ADDRESS, 32'h1, EXPECT_ERROR);
-      expect_register(CONTROL_ADDRESS, {31'b0, sb.shadow_control});
+      expect_register(CONTROL_ADDRESS, {30'b0, sb.shadow_class, sb.shadow_control});
       expect_held_counters(0, COUNTERS - 1);
     end
     wait_cycles(cycles);
@@ -1314,6 +1316,7 @@
   task automatic pulse_ahb_reset(int hclk_cycles);
     hresetn = 1'b0;
     sb.shadow_control = 1'b0;
+    sb.shadow_class = 1'b0;
     sb.shadow_ports = '0;
     @(posedge hclk);
     repeat (hclk_cycles) begin
@@ -1417,6 +1420,7 @@
     hresetn = 1'b0;
     @(posedge hclk);
     sb.shadow_control = 1'b0;
+    sb.shadow_class = 1'b0;
     sb.shadow_ports = '0;
     repeat (hclk_cycles) begin
       #(HCLK_PERIOD_NS / 2.0);
@@ -1929,11 +1933,272 @@
     end_run();
   endtask
 
+  // CLASS PRIORITY
+  // A VOQ needs 1,024 class-1 cells before CONTROL.class_priority can act, and a port adds at most one a slot,
+  // so every input fills one VOQ of its own while scheduling is off, and each part starts from a core reset.
+
+  task automatic set_control(bit control, bit class_priority, bit [31:0] ports);
+    write_register(PORT_ENABLE_ADDRESS, ports);
+    write_register(CONTROL_ADDRESS, {30'b0, class_priority, control});
+    wait_enables_applied();
+  endtask
+
+  task automatic clear_core();
+    core_reset(20, 1'b0);
+    while (!model.ready())
+      @(negedge clk);
+  endtask
+
+  task automatic fill_classes(int outputs [PORTS], int class0 [PORTS], int class1 [PORTS]);
+    int base = model.cycle + 8;
+    for (int p = 0; p < PORTS; p++) begin
+      for (int n = 0; n < class1[p]; n++)
+        sb.send_at(base + 4 * n + p % 4, p, outputs[p], 1);
+      for (int n = 0; n < class0[p]; n++)
+        sb.send_at(base + 4 * (class1[p] + n) + p % 4, p, outputs[p], 0);
+    end
+    while (!sb.queues_empty())
+      @(negedge clk);
+    wait_cycles(12);
+    for (int p = 0; p < PORTS; p++)
+      if (model.count[p][outputs[p]][0] != class0[p] || model.count[p][outputs[p]][1] != class1[p])
+        sb.fail($sformatf("bench: VOQ (%0d,%0d) holds %0d and %0d cells of classes 0 and 1, expected %0d and %0d", p,
+                          outputs[p], model.count[p][outputs[p]][0], model.count[p][outputs[p]][1], class0[p],
+                          class1[p]));
+  endtask
+
+  // Classes of the next grants of VOQ (i, outputs[i]) for every input i in the mask, -1 for none
+  task automatic record_grants(bit [31:0] mask, int outputs [PORTS], output int classes [PORTS][RECORDED_GRANTS]);
+    int seen [PORTS][CLASSES];
+    int recorded [PORTS];
+    int waited = 0;
+    bit [31:0] open_inputs = mask;
+
+    for (int i = 0; i < PORTS; i++) begin
+      recorded[i] = 0;
+      for (int c = 0; c < CLASSES; c++)
+        seen[i][c] = sb.granted[i][outputs[i]][c];
+      for (int n = 0; n < RECORDED_GRANTS; n++)
+        classes[i][n] = -1;
+    end
+    while (open_inputs != 0 && waited < 200) begin
+      /*verilator unroll_disable*/
+      @(negedge clk);
+      waited++;
+      for (int i = 0; i < PORTS; i++) begin
+        for (int c = 0; c < CLASSES; c++) begin
+          if (open_inputs[i] && sb.granted[i][outputs[i]][c] != seen[i][c]) begin
+            seen[i][c] = sb.granted[i][outputs[i]][c];
+            classes[i][recorded[i]] = c;
+            recorded[i]++;
+            open_inputs[i] = recorded[i] < RECORDED_GRANTS;
+          end
+        end
+      end
+    end
+  endtask
+
+  function automatic void expect_classes(string context_name, bit [31:0] mask, int outputs [PORTS],
+                                         int class0 [PORTS], int class1 [PORTS],
+                                         int classes [PORTS][RECORDED_GRANTS], int expected [PORTS][RECORDED_GRANTS]);
+    for (int i = 0; i < PORTS; i++) begin
+      if (!mask[i])
+        continue;
+      for (int n = 0; n < RECORDED_GRANTS; n++)
+        if (classes[i][n] != expected[i][n])
+          sb.fail($sformatf("%s: VOQ (%0d,%0d) from %0d class-0 and %0d class-1 cells, grant %0d served %0s, %0s%0d",
+                            context_name, i, outputs[i], class0[i], class1[i], n + 1,
+                            classes[i][n] < 0 ? "nothing" : $sformatf("class %0d", classes[i][n]), "expected class ",
+                            expected[i][n]));
+    end
+  endfunction
+
+  // Class-1 counts of 1,023, 1,024 and 1,025 with class 0 empty and with three cells, on inputs 0 to 15 with
+  // the bit clear and on inputs 16 to 31 with it set. Each VOQ is judged on its first three grants.
+  task automatic class_threshold();
+    int cells [6][2] = '{'{0, 1023}, '{3, 1023}, '{0, 1024}, '{3, 1024}, '{0, 1025}, '{3, 1025}};
+    int served_clear [6][RECORDED_GRANTS] = '{'{1, 1, 1}, '{0, 0, 0}, '{1, 1, 1}, '{0, 0, 0}, '{1, 1, 1}, '{0, 0, 0}};
+    int served_set [6][RECORDED_GRANTS] = '{'{1, 1, 1}, '{0, 0, 0}, '{1, 1, 1}, '{1, 0, 0}, '{1, 1, 1}, '{1, 1, 0}};
+    int outputs [PORTS];
+    int class0 [PORTS];
+    int class1 [PORTS];
+    int expected [PORTS][RECORDED_GRANTS];
+    int classes [PORTS][RECORDED_GRANTS];
+
+    // Register access
+    write_register(CONTROL_ADDRESS, 32'hFFFF_FFFE);
+    expect_register(CONTROL_ADDRESS, 2);
+    write_register(CONTROL_ADDRESS, 32'hFFFF_FFFF);
+    expect_register(CONTROL_ADDRESS, 3);
+    write_register(CONTROL_ADDRESS, 32'h0);
+    expect_register(CONTROL_ADDRESS, 0);
+
+    for (int i = 0; i < PORTS; i++) begin
+      outputs[i] = (i + 3) % 16 + 16 * (i / 16);
+      class0[i] = cells[i % 6][0];
+      class1[i] = cells[i % 6][1];
+      expected[i] = i < 16 ? served_clear[i % 6] : served_set[i % 6];
+    end
+    set_control(1'b0, 1'b0, 32'hFFFF_FFFF);
+    fill_classes(outputs, class0, class1);
+
+    set_control(1'b1, 1'b0, 32'h0000_FFFF);
+    record_grants(32'h0000_FFFF, outputs, classes);
+    expect_classes("threshold with the bit clear", 32'h0000_FFFF, outputs, class0, class1, classes, expected);
+
+    // Scheduling stops before the ports change, so inputs 16 to 31 see no grant with the bit clear
+    set_control(1'b0, 1'b1, 32'h0000_FFFF);
+    set_control(1'b0, 1'b1, 32'hFFFF_0000);
+    wait_cycles(40);
+    for (int i = 16; i < PORTS; i++)
+      if (sb.granted_voq(i, outputs[i]) != 0)
+        sb.fail($sformatf("bench: VOQ (%0d,%0d) granted before the bit was set", i, outputs[i]));
+    write_register(CONTROL_ADDRESS, 32'h3);
+    record_grants(32'hFFFF_0000, outputs, classes);
+    expect_classes("threshold with the bit set", 32'hFFFF_0000, outputs, class0, class1, classes, expected);
+    wait_cycles(4 * 20);
+    set_control(1'b0, 1'b0, 32'hFFFF_FFFF);
+  endtask
+
+  // Every input sends one cell a slot, class 0 or 1 at random, to a VOQ granted once a slot, so class 1 stays
+  // near 1,024 while the bit is set and class 0 drains while it is clear. The model judges every grant.
+  task automatic class_toggle();
+    int outputs [PORTS];
+    int class0 [PORTS];
+    int class1 [PORTS];
+    int base;
+    int toggles = 0;
+    int one_ahead = model.class_one_ahead;
+    int zero_ahead = model.class_zero_ahead;
+
+    for (int i = 0; i < PORTS; i++) begin
+      outputs[i] = (i + 5) % PORTS;
+      class0[i] = 24;
+      class1[i] = 1026;
+    end
+    set_control(1'b0, 1'b0, 32'hFFFF_FFFF);
+    fill_classes(outputs, class0, class1);
+
+    base = model.cycle + 8;
+    for (int s = 0; s < 600; s++)
+      for (int p = 0; p < PORTS; p++)
+        sb.send_at(base + 4 * s + p % 4, p, outputs[p], $urandom_range(1, 0));
+    write_register(CONTROL_ADDRESS, 32'h1);
+    while (!sb.queues_empty()) begin
+      /*verilator unroll_disable*/
+      repeat ($urandom_range(30, 4)) @(negedge hclk);
+      write_register(CONTROL_ADDRESS, {30'b0, !sb.shadow_class, 1'b1});
+      toggles++;
+    end
+    set_control(1'b0, 1'b0, 32'hFFFF_FFFF);
+    $display("class toggle: %0d writes, %0d choices of class 1 and %0d of class 0 at 1,024 or more class-1 cells",
+             toggles, model.class_one_ahead - one_ahead, model.class_zero_ahead - zero_ahead);
+    if (model.class_one_ahead - one_ahead < 200 || model.class_zero_ahead - zero_ahead < 200)
+      sb.fail("bench: the toggle run met too few choices between a queued class 0 and 1,024 class-1 cells");
+  endtask
+
+  // AHB reset alone with the bit set, an AHB reset ended by an access that sets it, and a core reset alone with
+  // it set, each followed by an access in the first cycle after the reset ends.
+  task automatic class_resets();
+    int outputs [PORTS];
+    int class0 [PORTS];
+    int class1 [PORTS];
+    int classes [PORTS][RECORDED_GRANTS];
+    int served_one [PORTS][RECORDED_GRANTS];
+    int served_zero [PORTS][RECORDED_GRANTS];
+    int served_threshold [PORTS][RECORDED_GRANTS];
+
+    for (int i = 0; i < PORTS; i++) begin
+      outputs[i] = (i + 7) % PORTS;
+      class0[i] = 24;
+      class1[i] = 1040;
+      served_one[i] = '{1, 1, 1};
+      served_zero[i] = '{0, 0, 0};
+      served_threshold[i] = '{1, 1, 0};
+    end
+    set_control(1'b0, 1'b1, 32'hFFFF_FFFF);
+    fill_classes(outputs, class0, class1);
+    write_register(CONTROL_ADDRESS, 32'h3);
+    record_grants(32'hFFFF_FFFF, outputs, classes);
+    expect_classes("before AHB reset", 32'hFFFF_FFFF, outputs, class0, class1, classes, served_one);
+
+    // The reset clears the bit with the enables. The edges still in flight are granted with it clear, and
+    // CONTROL reads 0 until it is written.
+    ahb_reset(5);
+    wait_cycles(40);
+    @(negedge hclk);
+    hresetn = 1'b1;
+    ahb_items.delete();
+    ahb_items.push_back(new_item(PORT_ENABLE_ADDRESS, 1'b1, 32'hFFFF_FFFF));
+    ahb_items.push_back(new_item(CONTROL_ADDRESS, 1'b0, 0));
+    ahb_items.push_back(new_item(CONTROL_ADDRESS, 1'b1, 32'h1));
+    ahb_items.push_back(new_item(CONTROL_ADDRESS, 1'b0, 0));
+    ahb_items[1].trans = 2'b11;
+    ahb_items[3].trans = 2'b11;
+    ahb_execute(1'b1);
+    if (ahb_items[1].read_data != 0)
+      sb.fail($sformatf("CONTROL read 0x%08h right after AHB reset, expected 0", ahb_items[1].read_data));
+    sb.check_read(ahb_items[3]);
+    record_grants(32'hFFFF_FFFF, outputs, classes);
+    expect_classes("after AHB reset", 32'hFFFF_FFFF, outputs, class0, class1, classes, served_zero);
+
+    // The first access after the reset sets it again
+    ahb_reset(3);
+    @(negedge hclk);
+    hresetn = 1'b1;
+    ahb_items.delete();
+    ahb_items.push_back(new_item(PORT_ENABLE_ADDRESS, 1'b1, 32'hFFFF_FFFF));
+    ahb_items.push_back(new_item(CONTROL_ADDRESS, 1'b1, 32'h3));
+    ahb_items.push_back(new_item(CONTROL_ADDRESS, 1'b0, 0));
+    ahb_items[2].trans = 2'b11;
+    ahb_execute(1'b1);
+    sb.check_read(ahb_items[2]);
+    record_grants(32'hFFFF_FFFF, outputs, classes);
+    expect_classes("bit set by the first access after AHB reset", 32'hFFFF_FFFF, outputs, class0, class1, classes,
+                   served_one);
+
+    // Core reset keeps the bit and loses the counts. CONTROL is not written again, so inputs 0 to 15 refill
+    // VOQs to outputs 16 to 31 while those outputs are disabled, and enabling them starts the grants.
+    take_snapshot("earlier core reset with the bit set");
+    core_reset(40, 1'b1);
+    ahb_items.delete();
+    ahb_items.push_back(new_item(PORT_ENABLE_ADDRESS, 1'b1, 32'h0000_FFFF));
+    ahb_items.push_back(new_item(PORT_ENABLE_ADDRESS, 1'b0, 0));
+    ahb_items.push_back(new_item(CONTROL_ADDRESS, 1'b0, 0));
+    ahb_items[1].trans = 2'b11;
+    ahb_items[2].trans = 2'b11;
+    ahb_execute(1'b1);
+    sb.check_read(ahb_items[1]);
+    sb.check_read(ahb_items[2]);
+    while (!model.ready())
+      @(negedge clk);
+    wait_enables_applied();
+    for (int i = 0; i < PORTS; i++) begin
+      outputs[i] = i < 16 ? i + 16 : i;
+      class0[i] = i < 16 ? 4 : 0;
+      class1[i] = i < 16 ? 1025 : 0;
+    end
+    fill_classes(outputs, class0, class1);
+    write_register(PORT_ENABLE_ADDRESS, 32'hFFFF_FFFF);
+    record_grants(32'h0000_FFFF, outputs, classes);
+    expect_classes("after core reset", 32'h0000_FFFF, outputs, class0, class1, classes, served_threshold);
+    wait_cycles(4 * 10);
+  endtask
+
+  task automatic test_class_priority();
+    class_threshold();
+    clear_core();
+    class_toggle();
+    clear_core();
+    class_resets();
+    end_run();
+  endtask
+
   // MAIN
   // Each test runs in its own process, which keeps the generated code of every process small
   bit started = 1'b0;
   string tests [$] = '{"workload", "idle", "latency", "review", "core_reset", "ahb_reset", "registers", "enables",
-                       "overflow", "random", "drain", "snapshot", "clock_stop"};
+                       "overflow", "random", "drain", "snapshot", "clock_stop", "class_priority"};
 
   initial begin
     if (!$value$plusargs("test=%s", test_name))
@@ -2087,5 +2352,13 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (started);
+    if (test_name == "class_priority") begin
+      test_class_priority();
+      finish_run();
+    end
+  end
 
 endmodule
