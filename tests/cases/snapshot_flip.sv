// Flips one held snapshot bit inside the data phase of the first counter read after 2 us.
module hasp_arb_snapshot_flip;

  timeunit 1ns;
  timeprecision 1ps;

  initial begin
    #2000;
    forever begin
      @(posedge hasp_arb_tb.hclk);
      if (hasp_arb_tb.ahb_hsel && hasp_arb_tb.ahb_hready && hasp_arb_tb.ahb_htrans[1] && !hasp_arb_tb.ahb_hwrite &&
          hasp_arb_tb.ahb_haddr >= 12'h010 && hasp_arb_tb.ahb_haddr <= 12'h038)
        break;
    end
    #1.0;
    force hasp_arb_tb.dut.u_counters.snapshot_data[0] = ~hasp_arb_tb.dut.u_counters.snapshot_data[0];
    #0.5;
    release hasp_arb_tb.dut.u_counters.snapshot_data[0];
  end

endmodule

bind hasp_arb_tb hasp_arb_snapshot_flip snapshot_flip ();
