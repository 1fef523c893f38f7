// Four-state run of hasp_arb from an unknown start through both resets and a short burst of traffic.
`timescale 1ns/1ps

module hasp_arb_xcheck_tb;

  localparam real CLK_HALF_NS = 0.6;
  localparam real HCLK_HALF_NS = 2.0;
  localparam int CORE_SETTLE_EDGES = 4;    // rst_n to cleared outputs: synchronizer, distribution, unit register
  localparam int AHB_SETTLE_EDGES = 3;
  localparam int READY_POLL_LIMIT = 100;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'bx;
  logic         hresetn = 1'bx;
  logic [31:0]  link_req_valid = '0;
  logic [159:0] link_req_output = '0;
  logic [63:0]  link_req_class = '0;
  logic [31:0]  link_gnt_valid;
  logic [159:0] link_gnt_output;
  logic [63:0]  link_gnt_class;
  logic [191:0] xbar_config;
  logic         xbar_load;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [16:0]  scan_out;

  logic [31:0]  xbar_valid;
  int           errors = 0;
  int           core_edges = 0;
  int           ahb_edges = 0;
  int           grants = 0;
  bit           core_armed = 1'b0;
  bit           ahb_armed = 1'b0;
  string        phase_name = "power-up";

  hasp_arb u_dut (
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
    .ahb_hready      (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (17'd0),
    .scan_out        (scan_out)
  );

  // CLOCKS
  // hclk rises 2.3 ns after clk so that no two edges meet
  always #(CLK_HALF_NS) clk = !clk;

  initial begin
    #2.3;
    forever begin
      hclk = 1'b1;
      #(HCLK_HALF_NS);
      hclk = 1'b0;
      #(HCLK_HALF_NS);
    end
  end

  // CHECKS
  for (genvar j = 0; j < 32; j++) begin : valid_bit
    assign xbar_valid[j] = xbar_config[6*j+5];
  end

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("XCHECK FAIL %s during %s at %0.1f ns", message, phase_name, $realtime);
  endtask

  // Sampled half a period after each edge, once the domain's reset has acted
  always @(negedge clk) begin
    if (rst_n === 1'b0)
      core_edges++;
    if (core_edges >= CORE_SETTLE_EDGES)
      core_armed = 1'b1;
    if (core_armed) begin
      if ($isunknown(link_gnt_valid))
        fail($sformatf("link_gnt_valid %b", link_gnt_valid));
      if ($isunknown(xbar_load))
        fail($sformatf("xbar_load %b", xbar_load));
      if ($isunknown(xbar_valid))
        fail($sformatf("xbar_config valid bits %b", xbar_valid));
    end
  end

  always @(negedge hclk) begin
    if (hresetn === 1'b0)
      ahb_edges++;
    if (ahb_edges >= AHB_SETTLE_EDGES)
      ahb_armed = 1'b1;
  end

  // ahb_hreadyout and ahb_hresp depend on the inputs of the data phase, so they are judged just before each rise
  always @(negedge hclk) begin
    #(HCLK_HALF_NS - 0.1);
    if (ahb_armed) begin
      if ($isunknown(ahb_hreadyout))
        fail($sformatf("ahb_hreadyout %b", ahb_hreadyout));
      if ($isunknown(ahb_hresp))
        fail($sformatf("ahb_hresp %b", ahb_hresp));
    end
  end

  always @(negedge clk)
    if (core_armed && link_gnt_valid !== 32'd0 && !$isunknown(link_gnt_valid))
      grants += $countones(link_gnt_valid);

  // AHB MASTER
  // One transfer at a time, driven after a falling edge and sampled just before the next rise
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          input logic [1:0] trans, output logic [31:0] read_data, output logic error);
    logic ready;

    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_htrans = trans;
    forever begin
      #(HCLK_HALF_NS - 0.1);
      ready = ahb_hreadyout;
      @(negedge hclk);
      if (ready === 1'b1)
        break;
    end

    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? data : 32'd0;
    error = 1'b0;
    forever begin
      #(HCLK_HALF_NS - 0.1);
      ready = ahb_hreadyout;
      if (ahb_hresp === 1'b1)
        error = 1'b1;
      read_data = ahb_hrdata;
      @(negedge hclk);
      if (ready === 1'b1)
        break;
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic error;
    transfer(1'b1, address, data, 2'b10, ignored, error);
    if (error)
      fail($sformatf("ERROR response to a write of 0x%03h", address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic error;
    transfer(1'b0, address, 32'd0, 2'b10, data, error);
    if (error)
      fail($sformatf("ERROR response to a read of 0x%03h", address));
  endtask

  // LINK TRAFFIC
  // Every port sends in its own phase of the slot, to a random output and class
  task automatic send_slots(int slots);
    repeat (slots) begin
      for (int k = 0; k < 4; k++) begin
        @(negedge clk);
        link_req_valid = '0;
        link_req_output = '0;
        link_req_class = '0;
        for (int p = k; p < 32; p += 4) begin
          if ($urandom_range(3, 0) != 0) begin
            link_req_valid[p] = 1'b1;
            link_req_output[5*p +: 5] = 5'($urandom_range(31, 0));
            link_req_class[2*p +: 2] = 2'($urandom_range(3, 0));
          end
        end
      end
    end
    @(negedge clk);
    link_req_valid = '0;
    link_req_output = '0;
    link_req_class = '0;
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] data;
    logic error;
    int polls;
    int seed = 7;

    void'($urandom(seed));

    // Unknown resets, then both asserted
    repeat (6) @(negedge clk);
    phase_name = "reset";
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (24) @(negedge clk);
    if (!core_armed || !ahb_armed)
      fail("reset too short to act");

    // AHB side released first, with a read during core reset
    phase_name = "release";
    @(negedge hclk);
    hresetn = 1'b1;
    read_register(12'h008, data);
    if ($isunknown(data))
      fail($sformatf("STATUS read %b during core reset", data));
    @(negedge clk);
    rst_n = 1'b1;

    // Sweep
    phase_name = "sweep";
    polls = 0;
    do begin
      read_register(12'h008, data);
      polls++;
    end while (data[0] !== 1'b1 && polls < READY_POLL_LIMIT);
    if (data[0] !== 1'b1)
      fail($sformatf("STATUS.ready not seen, last read %b", data));

    // Traffic with scheduling on
    phase_name = "traffic";
    write_register(12'h004, 32'hFFFF_FFFF);
    write_register(12'h000, 32'h1);
    repeat (8) @(negedge clk);
    send_slots(40);

    // Snapshot and counter reads, an unmapped read and a SEQ beat that continues no burst
    phase_name = "register traffic";
    write_register(12'h00C, 32'h1);
    for (int r = 0; r < 11; r++)
      read_register(12'h010 + 12'(4 * r), data);
    transfer(1'b0, 12'h800, 32'd0, 2'b10, data, error);
    if (!error)
      fail("no ERROR response to an unmapped read");
    transfer(1'b1, 12'h004, 32'd0, 2'b11, data, error);
    if (!error)
      fail("no ERROR response to a SEQ beat outside a burst");
    read_register(12'h004, data);
    if (data !== 32'hFFFF_FFFF)
      fail($sformatf("PORT_ENABLE read %h", data));

    // Port enables changing under traffic, then a drain
    phase_name = "enable changes";
    fork
      send_slots(30);
      begin
        write_register(12'h004, 32'h0F0F_F0F0);
        write_register(12'h000, 32'h0);
        write_register(12'h000, 32'h1);
        write_register(12'h004, 32'hFFFF_FFFF);
      end
    join
    phase_name = "drain";
    repeat (200) @(negedge clk);

    if (grants == 0)
      fail("no grant seen, so the traffic did not reach the outputs");
    $display("grant messages seen: %0d", grants);
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #20000;
    $display("XCHECK FAIL watchdog expired during %s", phase_name);
    $finish;
  end

endmodule
