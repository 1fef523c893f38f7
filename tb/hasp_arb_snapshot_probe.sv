// White-box watch on the held snapshot of hasp_arb, bound into the testbench for RTL runs only.
module hasp_arb_snapshot_probe;

  timeunit 1ns;
  timeprecision 1ps;

  import hasp_arb_model_pkg::*;
  import hasp_arb_scoreboard_pkg::*;

  wire [32 * COUNTERS - 1:0] held = hasp_arb_tb.dut.u_counters.snapshot_data;

  realtime last_change = -1.0;
  bit read_open = 1'b0;
  bit read_disturbed = 1'b0;
  bit [11:0] read_address;
  realtime read_start;
  realtime disturbed_time;

  initial probe_present = 1'b1;

  // COPIES
  // The copy writes its counters from several processes in one time step, so a step counts once. The
  // settling of initial values at time 0 is no copy.
  always @(held) begin
    if ($realtime > 0 && $realtime != last_change) begin
      last_change = $realtime;
      probe_copy_times.push_back($realtime);
    end
    if (read_open && !read_disturbed) begin
      read_disturbed = 1'b1;
      disturbed_time = $realtime;
    end
  end

  // COUNTER READ DATA PHASES
  // Values are taken just before the edge, so hreadyout and hresp are those of the cycle it ends
  always @(posedge hasp_arb_tb.hclk) begin
    if (!hasp_arb_tb.hresetn) begin
      read_open = 1'b0;
    end else begin
      if (read_open && hasp_arb_tb.ahb_hreadyout) begin
        if (!hasp_arb_tb.ahb_hresp && read_disturbed) begin
          probe_errors++;
          $display("BENCH FAIL probe: held snapshot changed at %0t in the data phase of the read of 0x%03h from %0t to %0t",
                   disturbed_time, read_address, read_start, $realtime);
        end
        read_open = 1'b0;
      end
      if (hasp_arb_tb.ahb_hsel && hasp_arb_tb.ahb_hready && hasp_arb_tb.ahb_htrans[1] && !hasp_arb_tb.ahb_hwrite &&
          hasp_arb_tb.ahb_hsize == 3'd2 && hasp_arb_tb.ahb_haddr[1:0] == 2'b00 &&
          hasp_arb_tb.ahb_haddr >= COUNTER_ADDRESS && hasp_arb_tb.ahb_haddr <= LAST_ADDRESS) begin
        read_open = 1'b1;
        read_disturbed = 1'b0;
        read_address = hasp_arb_tb.ahb_haddr;
        read_start = $realtime;
      end
    end
  end

endmodule

bind hasp_arb_tb hasp_arb_snapshot_probe snapshot_probe ();
