// AHB-Lite slave with the control, status and snapshot registers.
module ahb_slave (
  input  logic         hclk,
  input  logic         hresetn_sync,
  input  logic         scan_en,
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
  input  logic         ready_sync,
  input  logic         core_reset_sync,
  input  logic         snapshot_acknowledge_sync,
  input  logic         snapshot_done,
  input  logic [351:0] snapshot_data,
  output logic         control_enable,
  output logic [31:0]  port_enable,
  output logic         snapshot_request
);

  // Word offsets
  localparam logic [3:0] CONTROL = 4'd0;
  localparam logic [3:0] PORT_ENABLE = 4'd1;
  localparam logic [3:0] STATUS = 4'd2;
  localparam logic [3:0] SNAPSHOT = 4'd3;
  localparam logic [3:0] FIRST_COUNTER = 4'd4;
  localparam logic [3:0] LAST_COUNTER = 4'd14;

  // Steps of a SNAPSHOT write in its data phase
  localparam logic [1:0] SNAPSHOT_SAMPLE = 2'd0;
  localparam logic [1:0] SNAPSHOT_QUEUE = 2'd1;
  localparam logic [1:0] SNAPSHOT_HANDSHAKE = 2'd2;
  localparam logic [1:0] SNAPSHOT_RESPOND = 2'd3;

  logic        in_reset;
  logic        selected;
  logic        unmapped;
  logic        data_phase;           // a transfer is in its data phase
  logic        reset_capture;        // captured at the last edge, in reset
  logic        data_write;
  logic        data_illegal;
  logic        burst_open;           // the last address phase here began or continued a burst
  logic [3:0]  data_register;
  logic        error_second;         // second cycle of an ERROR response
  logic        busy;
  logic        counter_read;
  logic        snapshot_write;
  logic [1:0]  snapshot_step;
  logic        snapshot_refused;     // the write ends with ERROR
  logic        snapshot_wait;
  logic        snapshot_error;
  logic        error;
  logic        reset_wait;
  logic        busy_wait;
  logic        write_done;
  logic        register_write;
  logic        register_gate;
  logic        register_clk;
  logic [31:0] counter_word;
  logic [31:0] read_word;

  assign in_reset = !hresetn_sync;

  // ADDRESS PHASE
  // A transfer is captured in reset as well. The synchronous reset ends at most one edge after
  // such a capture, so the transfer is held with wait states over that one edge and then performed.
  // Anything else in its data phase is dropped at an edge in reset, which also clears an unknown
  // state after power-up.
  assign selected = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign unmapped = (ahb_haddr[11:6] != 6'd0) || (ahb_haddr[5:2] > LAST_COUNTER);

  always_ff @(posedge hclk) begin
    if (in_reset) begin
      data_phase <= selected || (data_phase && reset_capture);
      reset_capture <= selected;
    end else begin
      if (ahb_hready)
        data_phase <= selected;
      if (reset_capture)
        reset_capture <= 1'b0;
    end
  end

  // A SEQ or BUSY beat continues a burst, and a SEQ beat that opens none is a protocol error
  // Like the address phase, this follows the bus in reset too
  always_ff @(posedge hclk) begin
    if (ahb_hready)
      burst_open <= ahb_hsel && (ahb_htrans != 2'b00);
  end

  always_ff @(posedge hclk) begin
    if (selected) begin
      data_write <= ahb_hwrite;
      data_register <= ahb_haddr[5:2];
      data_illegal <= unmapped || (ahb_haddr[1:0] != 2'd0) || (ahb_hsize != 3'd2) || (ahb_htrans[0] && !burst_open);
    end
  end

  // RESPONSE
  // An acknowledge held in core reset is not counted as busy, since clk may stop there with it set and the
  // counters take no copy in reset.
  assign busy = snapshot_request || (snapshot_acknowledge_sync && !core_reset_sync);
  assign counter_read = !data_write && !data_illegal && data_register >= FIRST_COUNTER;
  assign snapshot_write = data_phase && data_write && !data_illegal && data_register == SNAPSHOT;
  assign snapshot_wait = snapshot_write && snapshot_step != SNAPSHOT_RESPOND;
  assign snapshot_error = snapshot_write && snapshot_step == SNAPSHOT_RESPOND && snapshot_refused;
  assign error = data_phase && (data_illegal || snapshot_error);
  assign reset_wait = data_phase && reset_capture;
  assign busy_wait = data_phase && counter_read && busy;

  // In reset only a transfer captured at the last edge waits, and nothing gets ERROR
  assign ahb_hreadyout = in_reset ? !reset_wait : (error_second || !(error || busy_wait || snapshot_wait));
  assign ahb_hresp = !in_reset && (error_second || error);

  always_ff @(posedge hclk) begin
    if (in_reset)
      error_second <= 1'b0;
    else
      error_second <= error && !error_second;
  end

  // SNAPSHOT WRITE
  // Bit 0 of the data is taken at the end of the first data-phase cycle, so that no response
  // depends on ahb_hwdata within a cycle. A write dropped by AHB reset leaves its request to
  // finish the handshake on its own. A write that sees the core in reset stops waiting on clk,
  // which may stop there, and ends with ERROR.
  always_ff @(posedge hclk) begin
    if (in_reset)
      snapshot_step <= SNAPSHOT_SAMPLE;
    else begin
      case (snapshot_step)
        SNAPSHOT_SAMPLE:
          if (snapshot_write)
            snapshot_step <= (ahb_hwdata[0] && ready_sync) ? SNAPSHOT_QUEUE : SNAPSHOT_RESPOND;
        SNAPSHOT_QUEUE:
          if (core_reset_sync)
            snapshot_step <= SNAPSHOT_RESPOND;
          else if (!busy)
            snapshot_step <= SNAPSHOT_HANDSHAKE;
        SNAPSHOT_HANDSHAKE:
          if (snapshot_acknowledge_sync || core_reset_sync)
            snapshot_step <= SNAPSHOT_RESPOND;
        SNAPSHOT_RESPOND:
          if (!snapshot_refused || error_second)
            snapshot_step <= SNAPSHOT_SAMPLE;
      endcase
    end
  end

  // The done flag crosses without a synchronizer. It changed with the acknowledge, so it has been
  // stable for at least one hclk cycle once the synchronized acknowledge is 1, and is read only then.
  always_ff @(posedge hclk) begin
    if (snapshot_step == SNAPSHOT_SAMPLE && snapshot_write)
      snapshot_refused <= ahb_hwdata[0] && !ready_sync;
    else if (snapshot_step == SNAPSHOT_HANDSHAKE && snapshot_acknowledge_sync)
      snapshot_refused <= !snapshot_done;
    else if ((snapshot_step == SNAPSHOT_QUEUE || snapshot_step == SNAPSHOT_HANDSHAKE) && core_reset_sync)
      snapshot_refused <= 1'b1;
  end

  // SNAPSHOT REQUEST
  // A request falls once its acknowledge has crossed back, in AHB reset too, so an AHB reset
  // alone neither starts a copy nor leaves busy set. It also falls as soon as the core is seen
  // in reset, which sets the handshake after power-up. A level of it still in the clk
  // synchronizer then reaches the counters while they are in reset, so it takes no copy.
  always_ff @(posedge hclk) begin
    if (snapshot_acknowledge_sync || core_reset_sync)
      snapshot_request <= 1'b0;
    else if (!in_reset && snapshot_step == SNAPSHOT_QUEUE && !busy)
      snapshot_request <= 1'b1;
  end

  // REGISTER WRITES
  assign write_done = data_phase && data_write && !in_reset && !error;
  assign register_write = write_done && (data_register == CONTROL || data_register == PORT_ENABLE);

  // CONTROL and PORT_ENABLE share one gate that opens on a write to either and in reset, so a
  // later CONTROL bit can join it without a gate of its own.
  assign register_gate = in_reset || register_write;

  clock_gate u_register_gate (
    .clk         (hclk),
    .enable      (register_gate),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (in_reset)
      control_enable <= 1'b0;
    else if (register_write && data_register == CONTROL)
      control_enable <= ahb_hwdata[0];
  end

  always_ff @(posedge register_clk) begin
    if (in_reset)
      port_enable <= 32'd0;
    else if (register_write && data_register == PORT_ENABLE)
      port_enable <= ahb_hwdata;
  end

  // READ DATA
  always_comb begin
    counter_word = 32'd0;
    for (int k = 0; k < 11; k++) begin
      if (!busy && data_register == FIRST_COUNTER + 4'(k))
        counter_word = snapshot_data[32*k +: 32];
    end
  end

  always_comb begin
    case (data_register)
      CONTROL: read_word = {31'd0, control_enable};
      PORT_ENABLE: read_word = port_enable;
      STATUS: read_word = {30'd0, busy, ready_sync};
      SNAPSHOT: read_word = 32'd0;
      default: read_word = counter_word;
    endcase
  end

  assign ahb_hrdata = (data_phase && !data_write && !data_illegal) ? read_word : 32'd0;

endmodule
