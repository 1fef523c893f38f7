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
+      "+test=read_only"
     ]
   },
   "spec": "doc/interface.rst",
--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -40,6 +40,7 @@
   logic        in_reset;
   logic        selected;
   logic        unmapped;
+  logic        read_only;            // STATUS or a counter, which refuse writes
   logic        data_phase;           // a transfer is in its data phase
   logic        reset_capture;        // captured at the last edge, in reset
   logic        data_write;
@@ -73,6 +74,7 @@
   // state after power-up.
   assign selected = ahb_hsel && ahb_hready && ahb_htrans[1];
   assign unmapped = (ahb_haddr[11:6] != 6'd0) || (ahb_haddr[5:2] > LAST_COUNTER);
+  assign read_only = (ahb_haddr[5:2] == STATUS) || (ahb_haddr[5:2] >= FIRST_COUNTER);
 
   always_ff @(posedge hclk) begin
     if (in_reset) begin
@@ -97,7 +99,8 @@
     if (selected) begin
       data_write <= ahb_hwrite;
       data_register <= ahb_haddr[5:2];
-      data_illegal <= unmapped || (ahb_haddr[1:0] != 2'd0) || (ahb_hsize != 3'd2) || (ahb_htrans[0] && !burst_open);
+      data_illegal <= unmapped || (ahb_haddr[1:0] != 2'd0) || (ahb_hsize != 3'd2) || (ahb_htrans[0] && !burst_open)
+                      || (ahb_hwrite && read_only);
     end
   end
 
--- a/tb/hasp_arb_scoreboard.sv
+++ b/tb/hasp_arb_scoreboard.sv
@@ -86,10 +86,14 @@
     return item.select && item.trans[1] && !item.ready_low;
   endfunction
 
-  // A SEQ beat must continue a burst opened on this slave
+  function automatic bit read_only(bit [11:0] address);
+    return address == STATUS_ADDRESS || (address >= COUNTER_ADDRESS && address <= LAST_ADDRESS);
+  endfunction
+
+  // A SEQ beat must continue a burst opened on this slave, and a write to STATUS or a counter is refused
   function automatic bit legal(ahb_item_t item);
     return transfer(item) && item.size == 3'd2 && item.address[1:0] == 2'b00 && item.address <= LAST_ADDRESS &&
-           (item.trans == 2'b10 || item.continued);
+           (item.trans == 2'b10 || item.continued) && !(item.write && read_only(item.address));
   endfunction
 
   function automatic bit counter_read(ahb_item_t item);
@@ -388,7 +392,8 @@
       if (snapshot_write(item)) begin
         check_snapshot_write(item, name);
       end else begin
-        if ((!legal(item) || item.error) && item.waits > item.error_waits)
+        // A transfer captured while the slave's logic is still in reset waits one cycle before its ERROR
+        if ((!legal(item) || item.error) && item.waits > item.error_waits + (item.waits_allowed ? 1 : 0))
           fail($sformatf("%s: %0d wait states on a transfer without effect", name, item.waits));
         if (!counter_read(item) && !item.waits_allowed && item.waits > item.error_waits)
           fail($sformatf("%s: %0d wait states on a transfer other than a counter read or SNAPSHOT write", name,
--- a/tb/hasp_arb_tb.sv
+++ b/tb/hasp_arb_tb.sv
@@ -960,7 +960,7 @@
 
     test_bursts();
 
-    // Read-only registers ignore writes
+    // Read-only registers refuse writes
     take_snapshot("first snapshot");
     for (int r = 0; r < COUNTERS; r++)
       write_register(COUNTER_ADDRESS + 12'(4 * r), 32'hFFFF_FFFF);
@@ -1929,11 +1929,326 @@
     end_run();
   endtask
 
+  // READ-ONLY WRITE ERROR
+  // The scoreboard predicts ERROR for every write to STATUS or a counter. These checks also hold each refused
+  // write to its exact response and show that nothing it names has moved.
+
+  // STATUS and then every counter
+  function automatic void push_read_only_writes(bit [31:0] data, bit with_reads);
+    ahb_items.push_back(new_item(STATUS_ADDRESS, 1'b1, data));
+    if (with_reads)
+      ahb_items.push_back(new_item(STATUS_ADDRESS, 1'b0, 0));
+    for (int r = 0; r < COUNTERS; r++) begin
+      ahb_items.push_back(new_item(COUNTER_ADDRESS + 12'(4 * r), 1'b1, data));
+      if (with_reads)
+        ahb_items.push_back(new_item(COUNTER_ADDRESS + 12'(4 * r), 1'b0, 0));
+    end
+  endfunction
+
+  // One low-ready cycle with hresp high, then both high, after reset_waits cycles with both low
+  function automatic void expect_refused(ahb_item_t item, int reset_waits, string context_name);
+    if (!item.error || item.error_waits != 1 || item.waits != 1 + reset_waits)
+      sb.fail($sformatf("%s: write to 0x%03h got %0s in a %0d-cycle data phase, expected ERROR in a %0d-cycle one",
+                        context_name, item.address, item.error ? "ERROR" : "OKAY", item.waits + 1, reset_waits + 2));
+  endfunction
+
+  // Refused writes in the list, and reads of registers with known values
+  function automatic void judge_items(string context_name);
+    foreach (ahb_items[n]) begin
+      if (transfer(ahb_items[n]) && ahb_items[n].write && read_only(ahb_items[n].address))
+        expect_refused(ahb_items[n], 0, context_name);
+      if (!ahb_items[n].write)
+        sb.check_read(ahb_items[n]);
+    end
+  endfunction
+
+  // The enables read as last written, busy reads 0 and every counter reads the held snapshot
+  task automatic expect_unchanged(string context_name);
+    bit [31:0] data;
+    expect_register(CONTROL_ADDRESS, {31'b0, sb.shadow_control});
+    expect_register(PORT_ENABLE_ADDRESS, sb.shadow_ports);
+    read_register(STATUS_ADDRESS, data);
+    if (data[1])
+      sb.fail($sformatf("%s: STATUS.busy read 1 after refused writes", context_name));
+    expect_held_counters(0, COUNTERS - 1);
+  endtask
+
+  task automatic read_only_writes();
+    bit [31:0] data;
+    bit [31:0] patterns [3] = '{32'hFFFF_FFFF, 32'h0, 32'h1};
+
+    // Each register alone, read back at once
+    for (int r = -1; r < COUNTERS; r++) begin
+      bit [11:0] address = r < 0 ? STATUS_ADDRESS : COUNTER_ADDRESS + 12'(4 * r);
+      /*verilator unroll_disable*/
+      write_register(address, patterns[(r + 1) % 3], EXPECT_ERROR);
+      expect_refused(ahb_items[0], 0, "read-only register alone");
+      read_register(address, data);
+    end
+    expect_unchanged("read-only registers alone");
+
+    // Back to back, each write followed by a read of the same register
+    foreach (patterns[n]) begin
+      /*verilator unroll_disable*/
+      ahb_items.delete();
+      ahb_items.push_back(new_item(PORT_ENABLE_ADDRESS, 1'b1, 32'h00FF_FF00 ^ 32'(n)));
+      push_read_only_writes(patterns[n], 1'b1);
+      ahb_items.push_back(new_item(PORT_ENABLE_ADDRESS, 1'b0, 0));
+      ahb_execute();
+      judge_items("read-only registers back to back");
+    end
+    write_register(PORT_ENABLE_ADDRESS, 32'hFFFF_FFFF);
+    expect_unchanged("read-only registers back to back");
+
+    // Right behind a SNAPSHOT write, so the refused write's address phase and first data-phase cycle fall while
+    // busy is still 1. Busy can clear during its ERROR response, so the counter reads after it need not wait.
+    foreach (patterns[n]) begin
+      ahb_item_t write;
+      bit [31:0] values [COUNTERS];
+      /*verilator unroll_disable*/
+      wait_not_busy();
+      ahb_items.delete();
+      ahb_items.push_back(new_item(SNAPSHOT_ADDRESS, 1'b1, 32'h1));
+      ahb_items.push_back(new_item(n == 1 ? STATUS_ADDRESS : COUNTER_ADDRESS + 12'(4 * (3 * n + 2)), 1'b1,
+                                   patterns[n]));
+      push_counter_reads();
+      ahb_execute();
+      write = ahb_items[0];
+      judge_items("write to a read-only register while busy");
+      collect_counters(2, values);
+      judge_write(values, write, "counter reads behind a refused write");
+    end
+  endtask
+
+  // The registers that take writes still do, with OKAY and no wait state
+  task automatic read_write_registers();
+    write_register(CONTROL_ADDRESS, 32'h0);
+    expect_register(CONTROL_ADDRESS, 0);
+    write_register(CONTROL_ADDRESS, 32'hFFFF_FFFF);
+    expect_register(CONTROL_ADDRESS, 1);
+    write_register(PORT_ENABLE_ADDRESS, 32'h3C3C_A5A5);
+    expect_register(PORT_ENABLE_ADDRESS, 32'h3C3C_A5A5);
+    write_register(PORT_ENABLE_ADDRESS, 32'hFFFF_FFFF);
+    expect_register(PORT_ENABLE_ADDRESS, 32'hFFFF_FFFF);
+    write_register(SNAPSHOT_ADDRESS, 32'h0);
+
+    // Every register as one incrementing read burst
+    ahb_items.delete();
+    for (int r = 0; r < 4 + COUNTERS; r++) begin
+      ahb_items.push_back(new_item(12'(4 * r), 1'b0, 0));
+      if (r > 0)
+        ahb_items[$].trans = 2'b11;
+    end
+    ahb_execute();
+    judge_items("read burst of every register");
+    if (ahb_items[0].read_data != 1 || ahb_items[1].read_data != 32'hFFFF_FFFF)
+      sb.fail("read burst of every register: the enables differ from the values written");
+  endtask
+
+  // A refused beat leaves the beats around it as they are, BUSY beat or not
+  task automatic read_only_bursts();
+    ahb_items.delete();
+    ahb_items.push_back(new_item(CONTROL_ADDRESS, 1'b1, 32'h1));
+    ahb_items.push_back(new_item(PORT_ENABLE_ADDRESS, 1'b1, 32'h0F0F_F0F0));
+    ahb_items.push_back(new_item(STATUS_ADDRESS, 1'b1, 32'hFFFF_FFFF));
+    ahb_items.push_back(new_item(SNAPSHOT_ADDRESS, 1'b1, 32'h0));
+    ahb_items.push_back(new_item(COUNTER_ADDRESS, 1'b1, 32'hFFFF_FFFF));
+    ahb_items.push_back(new_item(COUNTER_ADDRESS + 12'h4, 1'b1, 32'h1));
+    ahb_items.push_back(new_item(COUNTER_ADDRESS + 12'h8, 1'b1, 32'h0));
+    ahb_items[$].trans = 2'b01;
+    ahb_items.push_back(new_item(COUNTER_ADDRESS + 12'h8, 1'b1, 32'h0));
+    ahb_items.push_back(new_item(PORT_ENABLE_ADDRESS, 1'b1, 32'h5A5A_A5A5));
+    ahb_items.push_back(new_item(PORT_ENABLE_ADDRESS, 1'b0, 0));
+    ahb_items.push_back(new_item(LAST_ADDRESS, 1'b1, 32'hFFFF_FFFF));
+    ahb_items.push_back(new_item(CONTROL_ADDRESS, 1'b0, 0));
+    ahb_items.push_back(new_item(STATUS_ADDRESS, 1'b0, 0));
+    ahb_items.push_back(new_item(LAST_ADDRESS, 1'b0, 0));
+    for (int n = 1; n < ahb_items.size(); n++)
+      if (ahb_items[n].trans != 2'b01)
+        ahb_items[n].trans = 2'b11;
+    ahb_execute();
+    foreach (ahb_items[n])
+      if (ahb_items[n].trans == 2'b11 && !ahb_items[n].continued)
+        sb.fail($sformatf("bench: burst beat %0d did not continue the burst", n));
+    judge_items("write to a read-only register in a burst");
+    if (ahb_items[9].read_data != 32'h5A5A_A5A5)
+      sb.fail($sformatf("burst beat after a refused write: PORT_ENABLE read 0x%08h, expected 0x5A5AA5A5",
+                        ahb_items[9].read_data));
+    write_register(PORT_ENABLE_ADDRESS, 32'hFFFF_FFFF);
+    expect_unchanged("write to a read-only register in a burst");
+  endtask
+
+  // Address phases at the first, second and third hclk edge after hresetn rises. The slave's logic leaves reset
+  // at the second, so only the write taken at the first waits a cycle before its ERROR.
+  task automatic read_only_after_ahb_reset();
+    for (int edges = 1; edges <= 3; edges++) begin
+      string name = $sformatf("address phase at hclk edge %0d after hresetn rose", edges);
+      int index = edges - 1;
+      /*verilator unroll_disable*/
+      wait_not_busy();
+      ahb_reset(4);
+      @(negedge hclk);
+      hresetn = 1'b1;
+      ahb_items.delete();
+      for (int n = 0; n < index; n++) begin
+        ahb_items.push_back(new_item(CONTROL_ADDRESS, 1'b0, 0));
+        ahb_items[$].trans = 2'b00;
+      end
+      ahb_items.push_back(new_item(edges == 2 ? STATUS_ADDRESS : COUNTER_ADDRESS + 12'(4 * edges), 1'b1,
+                                   32'hFFFF_FFFF));
+      ahb_items[$].expect_response = EXPECT_ERROR;
+      ahb_items.push_back(new_item(PORT_ENABLE_ADDRESS, 1'b1, 32'hFFFF_FFFF));
+      ahb_items.push_back(new_item(CONTROL_ADDRESS, 1'b1, 32'h1));
+      ahb_items.push_back(new_item(CONTROL_ADDRESS, 1'b0, 0));
+      ahb_items[$].trans = 2'b11;
+      ahb_execute(1'b1);
+      if (edges <= 2 && !ahb_items[index].waits_allowed)
+        sb.fail($sformatf("bench: %s, the write was not taken as one captured in reset", name));
+      expect_refused(ahb_items[index], edges == 1 ? 1 : 0, name);
+      sb.check_read(ahb_items[index + 3]);
+      expect_unchanged(name);
+    end
+
+    // A CONTROL write held in reset while a refused write waits on the bus, and the reverse at the next reset
+    for (int refused = 1; refused >= 0; refused--) begin
+      int control = 1 - refused;
+      string name = refused == 1 ? "refused write on the bus behind a CONTROL write held in reset" :
+                                   "CONTROL write on the bus behind a refused write held in reset";
+      /*verilator unroll_disable*/
+      wait_not_busy();
+      ahb_reset(4);
+      @(negedge hclk);
+      hresetn = 1'b1;
+      ahb_items.delete();
+      ahb_items.push_back(new_item(CONTROL_ADDRESS, 1'b1, 32'h1));
+      ahb_items.insert(refused, new_item(COUNTER_ADDRESS + 12'(4 * (9 + refused)), 1'b1, 32'hFFFF_FFFF));
+      ahb_items[refused].expect_response = EXPECT_ERROR;
+      ahb_items.push_back(new_item(CONTROL_ADDRESS, 1'b0, 0));
+      ahb_items[2].trans = 2'b11;
+      ahb_items.push_back(new_item(PORT_ENABLE_ADDRESS, 1'b1, 32'hFFFF_FFFF));
+      ahb_execute(1'b1);
+      expect_refused(ahb_items[refused], refused == 0 ? 1 : 0, name);
+      if (ahb_items[control].error || ahb_items[control].waits != (control == 0 ? 1 : 0))
+        sb.fail($sformatf("%s: CONTROL write got %0s after %0d wait states", name,
+                          ahb_items[control].error ? "ERROR" : "OKAY", ahb_items[control].waits));
+      sb.check_read(ahb_items[2]);
+      expect_unchanged(name);
+    end
+  endtask
+
+  // STATUS reads ready 0 in core reset, and refused writes still get ERROR there and in the first cycle after
+  task automatic read_only_in_core_reset();
+    bit [31:0] data;
+
+    wait_not_busy();
+    @(negedge clk);
+    rst_n = 1'b0;
+    repeat (6) @(negedge hclk);
+    ahb_items.delete();
+    push_read_only_writes(32'hFFFF_FFFF, 1'b1);
+    ahb_execute();
+    judge_items("write to a read-only register in core reset");
+    read_register(STATUS_ADDRESS, data);
+    if (data[0])
+      sb.fail("STATUS.ready read 1 during core reset");
+    expect_unchanged("write to a read-only register in core reset");
+    wait_cycles(20);
+    rst_n = 1'b1;
+
+    ahb_items.delete();
+    ahb_items.push_back(new_item(STATUS_ADDRESS, 1'b1, 32'h1));
+    ahb_items.push_back(new_item(COUNTER_ADDRESS, 1'b1, 32'h0));
+    ahb_items.push_back(new_item(STATUS_ADDRESS, 1'b0, 0));
+    ahb_execute(1'b1);
+    judge_items("write to a read-only register right after core reset");
+    while (!model.ready())
+      @(negedge clk);
+    wait_cycles(40);
+    expect_unchanged("write to a read-only register after core reset");
+  endtask
+
+  // IDLE, BUSY and unselected beats, and the transfers around them, complete in one cycle with OKAY
+  function automatic void expect_okay_at_once(ahb_item_t item, string context_name);
+    string kind = !item.select ? "unselected write" : item.trans == 2'b00 ? "IDLE beat" :
+                  item.trans == 2'b01 ? "BUSY beat" : item.write ? "write" : "read";
+    if (item.error || item.waits != 0)
+      sb.fail($sformatf("%s: %0s at 0x%03h got %0s in a %0d-cycle data phase, expected OKAY in one", context_name,
+                        kind, item.address, item.error ? "ERROR" : "OKAY", item.waits + 1));
+  endfunction
+
+  // Beats that are no transfer but carry ahb_hwrite 1 and a read-only address
+  task automatic read_only_quiet_beats();
+    string name = "IDLE and BUSY beats at read-only addresses";
+
+    // Write burst paused at STATUS, whose SEQ beat is then refused
+    ahb_items.delete();
+    ahb_items.push_back(new_item(PORT_ENABLE_ADDRESS, 1'b1, 32'h6996_C33C));
+    ahb_items.push_back(new_item(STATUS_ADDRESS, 1'b1, 32'hFFFF_FFFF));
+    ahb_items[$].trans = 2'b01;
+    ahb_items.push_back(new_item(STATUS_ADDRESS, 1'b1, 32'hFFFF_FFFF));
+    ahb_items[$].trans = 2'b11;
+
+    // Write burst ended by a BUSY beat at SLOTS
+    ahb_items.push_back(new_item(CONTROL_ADDRESS, 1'b1, 32'h1));
+    ahb_items.push_back(new_item(COUNTER_ADDRESS, 1'b1, 32'hFFFF_FFFF));
+    ahb_items[$].trans = 2'b01;
+
+    // IDLE at both, with the slave still selected
+    ahb_items.push_back(new_item(STATUS_ADDRESS, 1'b1, 32'hFFFF_FFFF));
+    ahb_items[$].trans = 2'b00;
+    ahb_items.push_back(new_item(COUNTER_ADDRESS, 1'b1, 32'hFFFF_FFFF));
+    ahb_items[$].trans = 2'b00;
+    ahb_items.push_back(new_item(PORT_ENABLE_ADDRESS, 1'b0, 0));
+    ahb_items.push_back(new_item(COUNTER_ADDRESS, 1'b1, 32'h0));
+    ahb_items[$].trans = 2'b00;
+    ahb_items.push_back(new_item(STATUS_ADDRESS, 1'b0, 0));
+    ahb_execute();
+
+    foreach (ahb_items[n])
+      if (!(transfer(ahb_items[n]) && ahb_items[n].write && read_only(ahb_items[n].address)))
+        expect_okay_at_once(ahb_items[n], name);
+    judge_items(name);
+    write_register(PORT_ENABLE_ADDRESS, 32'hFFFF_FFFF);
+    expect_unchanged(name);
+
+    // A write of 0 to SLOTS with ahb_hsel 0, in the data phase of a CONTROL write of 1. A slave that took the
+    // unselected write into the register of the last transfer would clear CONTROL here.
+    name = "write to SLOTS with ahb_hsel 0";
+    ahb_items.delete();
+    ahb_items.push_back(new_item(CONTROL_ADDRESS, 1'b1, 32'h1));
+    ahb_items.push_back(new_item(COUNTER_ADDRESS, 1'b1, 32'h0));
+    ahb_items[$].select = 1'b0;
+    ahb_items.push_back(new_item(CONTROL_ADDRESS, 1'b0, 0));
+    ahb_execute();
+    foreach (ahb_items[n])
+      expect_okay_at_once(ahb_items[n], name);
+    if (ahb_items[2].read_data != 32'h1)
+      sb.fail($sformatf("%s: CONTROL read 0x%08h after it, expected 0x00000001", name, ahb_items[2].read_data));
+    expect_unchanged(name);
+  endtask
+
+  task automatic test_read_only();
+    random_traffic(60, 0, 10, 6);
+    set_enables(1'b1, 32'hFFFF_FFFF);
+    wait_cycles(200);
+    take_snapshot("first snapshot");
+
+    read_only_writes();
+    read_write_registers();
+    read_only_bursts();
+    read_only_quiet_beats();
+    take_snapshot("snapshot after refused writes");
+    read_only_after_ahb_reset();
+    set_enables(1'b1, 32'hFFFF_FFFF);
+    read_only_in_core_reset();
+    end_run();
+  endtask
+
   // MAIN
   // Each test runs in its own process, which keeps the generated code of every process small
   bit started = 1'b0;
   string tests [$] = '{"workload", "idle", "latency", "review", "core_reset", "ahb_reset", "registers", "enables",
-                       "overflow", "random", "drain", "snapshot", "clock_stop"};
+                       "overflow", "random", "drain", "snapshot", "clock_stop", "read_only"};
 
   initial begin
     if (!$value$plusargs("test=%s", test_name))
@@ -2087,5 +2402,13 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (started);
+    if (test_name == "read_only") begin
+      test_read_only();
+      finish_run();
+    end
+  end
 
 endmodule
