// Resets in both orders, idle and host accesses

module fourstate_bench;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_LANE_CLOCK_ENABLE = 16'h0010;
  localparam logic [15:0] REG_SCHED_LEAD = 16'h0030;
  localparam logic [15:0] UNMAPPED = 16'h0038;
  localparam logic [31:0] ID_VALUE = 32'h4455_4502;

  // Reset lengths in core_clk cycles, above every minimum of the specification
  localparam int CORE_RESET = 80;
  localparam int CONFIG_RESET = 80;
  localparam int PORT_RESET = 60;

  logic        core_clk = 0;
  logic        tx_clk = 0;
  logic        scan_clk = 0;
  logic [7:0]  rx_clk = '0;
  logic        core_rst_n = 0;
  logic        cfg_rst_n = 0;
  logic        tx_rst_n = 0;
  logic [7:0]  rx_rst_n = '0;
  wire         cfg_clk;
  wire  [5:0]  scan_out;

  logic [15:0] awaddr = '0;
  logic        awvalid = 0;
  wire         awready;
  logic [31:0] wdata = '0;
  logic        wvalid = 0;
  wire         wready;
  wire  [1:0]  bresp;
  wire         bvalid;
  logic        bready = 0;
  logic [15:0] araddr = '0;
  logic        arvalid = 0;
  wire         arready;
  wire  [31:0] rdata;
  wire  [1:0]  rresp;
  wire         rvalid;
  logic        rready = 0;

  wire  [7:0]  rx_tready;
  wire  [7:0]  tx_tvalid;
  wire  [7:0]  tx_tlast;
  wire  [63:0] tx_tdata [8];
  wire  [7:0]  tx_tkeep [8];

  int          errors;

  due_top dut (
    .core_clk (core_clk), .core_rst_n (core_rst_n), .frame_sync (1'b0), .cfg_rst_n (cfg_rst_n),
    .cfg_clk_out (cfg_clk),
    .s_axil_awaddr (awaddr), .s_axil_awvalid (awvalid), .s_axil_awready (awready),
    .s_axil_wdata (wdata), .s_axil_wstrb (4'hF), .s_axil_wvalid (wvalid), .s_axil_wready (wready),
    .s_axil_bresp (bresp), .s_axil_bvalid (bvalid), .s_axil_bready (bready),
    .s_axil_araddr (araddr), .s_axil_arvalid (arvalid), .s_axil_arready (arready),
    .s_axil_rdata (rdata), .s_axil_rresp (rresp), .s_axil_rvalid (rvalid), .s_axil_rready (rready),
    .rx_clk0 (rx_clk[0]), .rx_clk1 (rx_clk[1]), .rx_clk2 (rx_clk[2]), .rx_clk3 (rx_clk[3]),
    .rx_clk4 (rx_clk[4]), .rx_clk5 (rx_clk[5]), .rx_clk6 (rx_clk[6]), .rx_clk7 (rx_clk[7]),
    .rx_rst_n0 (rx_rst_n[0]), .rx_rst_n1 (rx_rst_n[1]), .rx_rst_n2 (rx_rst_n[2]), .rx_rst_n3 (rx_rst_n[3]),
    .rx_rst_n4 (rx_rst_n[4]), .rx_rst_n5 (rx_rst_n[5]), .rx_rst_n6 (rx_rst_n[6]), .rx_rst_n7 (rx_rst_n[7]),
    .rx0_axis_tdata ('0), .rx0_axis_tkeep ('0), .rx0_axis_tvalid (1'b0), .rx0_axis_tlast (1'b0),
    .rx0_axis_tuser (1'b0), .rx0_axis_tready (rx_tready[0]),
    .rx1_axis_tdata ('0), .rx1_axis_tkeep ('0), .rx1_axis_tvalid (1'b0), .rx1_axis_tlast (1'b0),
    .rx1_axis_tuser (1'b0), .rx1_axis_tready (rx_tready[1]),
    .rx2_axis_tdata ('0), .rx2_axis_tkeep ('0), .rx2_axis_tvalid (1'b0), .rx2_axis_tlast (1'b0),
    .rx2_axis_tuser (1'b0), .rx2_axis_tready (rx_tready[2]),
    .rx3_axis_tdata ('0), .rx3_axis_tkeep ('0), .rx3_axis_tvalid (1'b0), .rx3_axis_tlast (1'b0),
    .rx3_axis_tuser (1'b0), .rx3_axis_tready (rx_tready[3]),
    .rx4_axis_tdata ('0), .rx4_axis_tkeep ('0), .rx4_axis_tvalid (1'b0), .rx4_axis_tlast (1'b0),
    .rx4_axis_tuser (1'b0), .rx4_axis_tready (rx_tready[4]),
    .rx5_axis_tdata ('0), .rx5_axis_tkeep ('0), .rx5_axis_tvalid (1'b0), .rx5_axis_tlast (1'b0),
    .rx5_axis_tuser (1'b0), .rx5_axis_tready (rx_tready[5]),
    .rx6_axis_tdata ('0), .rx6_axis_tkeep ('0), .rx6_axis_tvalid (1'b0), .rx6_axis_tlast (1'b0),
    .rx6_axis_tuser (1'b0), .rx6_axis_tready (rx_tready[6]),
    .rx7_axis_tdata ('0), .rx7_axis_tkeep ('0), .rx7_axis_tvalid (1'b0), .rx7_axis_tlast (1'b0),
    .rx7_axis_tuser (1'b0), .rx7_axis_tready (rx_tready[7]),
    .tx_clk (tx_clk), .tx_rst_n (tx_rst_n),
    .tx0_axis_tdata (tx_tdata[0]), .tx0_axis_tkeep (tx_tkeep[0]), .tx0_axis_tvalid (tx_tvalid[0]),
    .tx0_axis_tlast (tx_tlast[0]), .tx0_axis_tready (1'b1),
    .tx1_axis_tdata (tx_tdata[1]), .tx1_axis_tkeep (tx_tkeep[1]), .tx1_axis_tvalid (tx_tvalid[1]),
    .tx1_axis_tlast (tx_tlast[1]), .tx1_axis_tready (1'b1),
    .tx2_axis_tdata (tx_tdata[2]), .tx2_axis_tkeep (tx_tkeep[2]), .tx2_axis_tvalid (tx_tvalid[2]),
    .tx2_axis_tlast (tx_tlast[2]), .tx2_axis_tready (1'b1),
    .tx3_axis_tdata (tx_tdata[3]), .tx3_axis_tkeep (tx_tkeep[3]), .tx3_axis_tvalid (tx_tvalid[3]),
    .tx3_axis_tlast (tx_tlast[3]), .tx3_axis_tready (1'b1),
    .tx4_axis_tdata (tx_tdata[4]), .tx4_axis_tkeep (tx_tkeep[4]), .tx4_axis_tvalid (tx_tvalid[4]),
    .tx4_axis_tlast (tx_tlast[4]), .tx4_axis_tready (1'b1),
    .tx5_axis_tdata (tx_tdata[5]), .tx5_axis_tkeep (tx_tkeep[5]), .tx5_axis_tvalid (tx_tvalid[5]),
    .tx5_axis_tlast (tx_tlast[5]), .tx5_axis_tready (1'b1),
    .tx6_axis_tdata (tx_tdata[6]), .tx6_axis_tkeep (tx_tkeep[6]), .tx6_axis_tvalid (tx_tvalid[6]),
    .tx6_axis_tlast (tx_tlast[6]), .tx6_axis_tready (1'b1),
    .tx7_axis_tdata (tx_tdata[7]), .tx7_axis_tkeep (tx_tkeep[7]), .tx7_axis_tvalid (tx_tvalid[7]),
    .tx7_axis_tlast (tx_tlast[7]), .tx7_axis_tready (1'b1),
    .scan_clk (scan_clk), .scan_en (1'b0), .scan_mode (1'b0), .scan_in (6'd0), .scan_out (scan_out)
  );

  // Clocks: core_clk at 1228.8 MHz, the MAC clocks at 390.625 MHz on their own phases
  always #0.4069 core_clk = ~core_clk;
  always #5 scan_clk = ~scan_clk;
  initial begin
    #0.203;
    forever #1.28 tx_clk = ~tx_clk;
  end
  for (genvar k = 0; k < 8; k++) begin : g_rx_clock
    initial begin
      #(0.311 * k + 0.05);
      forever #1.28 rx_clk[k] = ~rx_clk[k];
    end
  end

  // Watchdog
  initial begin
    #20000;
    $display("fourstate bench: watchdog at %0.3f ns", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Host write and read on cfg_clk, each bounded in cycles
  task automatic host_write(logic [15:0] address, logic [31:0] value, output logic [1:0] response);
    int waited;
    @(posedge cfg_clk);
    #0.1;
    awaddr = address;
    awvalid = 1;
    wdata = value;
    wvalid = 1;
    bready = 1;
    waited = 0;
    while (awvalid || wvalid) begin
      @(posedge cfg_clk);
      if (awready === 1'b1) awvalid <= 0;
      if (wready === 1'b1) wvalid <= 0;
      if (++waited > 64) break;
      #0.1;
    end
    while (bvalid !== 1'b1 && waited <= 64) begin
      @(posedge cfg_clk);
      waited++;
    end
    response = bresp;
    @(posedge cfg_clk);
    #0.1;
    bready = 0;
    awvalid = 0;
    wvalid = 0;
    if (waited > 64) begin
      $display("fourstate bench: write of %h to %h not answered", value, address);
      errors++;
    end
  endtask

  task automatic host_read(logic [15:0] address, output logic [31:0] value, output logic [1:0] response);
    int waited;
    @(posedge cfg_clk);
    #0.1;
    araddr = address;
    arvalid = 1;
    rready = 1;
    waited = 0;
    while (arvalid) begin
      @(posedge cfg_clk);
      if (arready === 1'b1) arvalid <= 0;
      if (++waited > 64) break;
      #0.1;
    end
    while (rvalid !== 1'b1 && waited <= 64) begin
      @(posedge cfg_clk);
      waited++;
    end
    value = rdata;
    response = rresp;
    @(posedge cfg_clk);
    #0.1;
    rready = 0;
    arvalid = 0;
    if (waited > 64) begin
      $display("fourstate bench: read of %h not answered", address);
      errors++;
    end
  endtask

  task automatic expect_read(logic [15:0] address, logic [31:0] expected, logic [1:0] expected_response);
    logic [31:0] value;
    logic [1:0] response;
    host_read(address, value, response);
    $display("fourstate bench: read %h gives %h, response %b", address, value, response);
    if (response !== expected_response || (expected_response == 2'b00 && value !== expected)) begin
      $display("fourstate bench: read %h expected %h, response %b", address, expected, expected_response);
      errors++;
    end
  endtask

  task automatic host_accesses(logic [31:0] enable_before);
    logic [1:0] response;
    expect_read(REG_ID, ID_VALUE, 2'b00);
    expect_read(REG_LANE_CLOCK_ENABLE, enable_before, 2'b00);
    host_write(REG_LANE_CLOCK_ENABLE, 32'h0000_00A5, response);
    if (response !== 2'b00) errors++;
    expect_read(REG_LANE_CLOCK_ENABLE, 32'h0000_00A5, 2'b00);
    expect_read(REG_SCHED_LEAD, 32'd2048, 2'b00);
    host_write(REG_STATUS, 32'h1, response);
    $display("fourstate bench: write to the read-only STATUS gives %b", response);
    if (response !== 2'b10) errors++;
    expect_read(UNMAPPED, 32'h0, 2'b10);
  endtask

  initial begin
    // Power on with every reset asserted, then release the host's first
    $display("fourstate bench: resets released host first");
    core_cycles(CORE_RESET);
    cfg_rst_n = 1;
    core_cycles(20);
    core_rst_n = 1;
    core_cycles(7);
    rx_rst_n = 8'hFF;
    core_cycles(5);
    tx_rst_n = 1;

    // Idle, then a few host accesses
    core_cycles(400);
    host_accesses(32'h0);
    core_cycles(200);

    // Every reset again, released core first
    // The host's lane enable register is cleared by cfg_rst_n, so it reads 0 again.
    $display("fourstate bench: resets released core first");
    core_rst_n = 0;
    core_cycles(3);
    cfg_rst_n = 0;
    tx_rst_n = 0;
    rx_rst_n = 8'h00;
    core_cycles(CONFIG_RESET);
    core_rst_n = 1;
    core_cycles(PORT_RESET);
    tx_rst_n = 1;
    core_cycles(11);
    rx_rst_n = 8'h0F;
    core_cycles(9);
    rx_rst_n = 8'hFF;
    core_cycles(13);
    cfg_rst_n = 1;

    core_cycles(400);
    host_accesses(32'h0);
    core_cycles(200);

    $display("fourstate bench: %0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
