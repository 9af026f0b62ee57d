// Block top bench: host port, register map, lane access and resets

`timescale 1ns/1ps

module tb_top;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        frame_sync = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        cfg_clk_out;
  logic [15:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = 4'hF;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [15:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic [7:0]  rx_clk = '0;
  logic [7:0]  rx_rst_n = '0;
  logic        tx_clk = 1'b0;
  logic        tx_rst_n = 1'b0;
  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [5:0]  scan_in = '0;
  logic [5:0]  scan_out;
  logic [7:0][63:0] tx_tdata;
  logic [7:0][7:0]  tx_tkeep;
  logic [7:0]  tx_tvalid;
  logic [7:0]  tx_tlast;
  logic [7:0]  rx_tready;

  int          errors = 0;
  int          core_cycle = 0;
  int          stall_limit = 0;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  always #0.4069 core_clk = ~core_clk;
  always #1.28 tx_clk = ~tx_clk;
  always #1.28 rx_clk = ~rx_clk;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  due_top u_dut (
    .core_clk (core_clk), .core_rst_n (core_rst_n), .frame_sync (frame_sync), .cfg_rst_n (cfg_rst_n), .cfg_clk_out (cfg_clk_out),
    .s_axil_awaddr (s_axil_awaddr), .s_axil_awvalid (s_axil_awvalid), .s_axil_awready (s_axil_awready),
    .s_axil_wdata (s_axil_wdata), .s_axil_wstrb (s_axil_wstrb), .s_axil_wvalid (s_axil_wvalid), .s_axil_wready (s_axil_wready),
    .s_axil_bresp (s_axil_bresp), .s_axil_bvalid (s_axil_bvalid), .s_axil_bready (s_axil_bready),
    .s_axil_araddr (s_axil_araddr), .s_axil_arvalid (s_axil_arvalid), .s_axil_arready (s_axil_arready),
    .s_axil_rdata (s_axil_rdata), .s_axil_rresp (s_axil_rresp), .s_axil_rvalid (s_axil_rvalid), .s_axil_rready (s_axil_rready),
    .rx_clk0 (rx_clk[0]), .rx_clk1 (rx_clk[1]), .rx_clk2 (rx_clk[2]), .rx_clk3 (rx_clk[3]),
    .rx_clk4 (rx_clk[4]), .rx_clk5 (rx_clk[5]), .rx_clk6 (rx_clk[6]), .rx_clk7 (rx_clk[7]),
    .rx_rst_n0 (rx_rst_n[0]), .rx_rst_n1 (rx_rst_n[1]), .rx_rst_n2 (rx_rst_n[2]), .rx_rst_n3 (rx_rst_n[3]),
    .rx_rst_n4 (rx_rst_n[4]), .rx_rst_n5 (rx_rst_n[5]), .rx_rst_n6 (rx_rst_n[6]), .rx_rst_n7 (rx_rst_n[7]),
    .rx0_axis_tdata ('0), .rx0_axis_tkeep ('0), .rx0_axis_tvalid (1'b0), .rx0_axis_tlast (1'b0), .rx0_axis_tuser (1'b0), .rx0_axis_tready (rx_tready[0]),
    .rx1_axis_tdata ('0), .rx1_axis_tkeep ('0), .rx1_axis_tvalid (1'b0), .rx1_axis_tlast (1'b0), .rx1_axis_tuser (1'b0), .rx1_axis_tready (rx_tready[1]),
    .rx2_axis_tdata ('0), .rx2_axis_tkeep ('0), .rx2_axis_tvalid (1'b0), .rx2_axis_tlast (1'b0), .rx2_axis_tuser (1'b0), .rx2_axis_tready (rx_tready[2]),
    .rx3_axis_tdata ('0), .rx3_axis_tkeep ('0), .rx3_axis_tvalid (1'b0), .rx3_axis_tlast (1'b0), .rx3_axis_tuser (1'b0), .rx3_axis_tready (rx_tready[3]),
    .rx4_axis_tdata ('0), .rx4_axis_tkeep ('0), .rx4_axis_tvalid (1'b0), .rx4_axis_tlast (1'b0), .rx4_axis_tuser (1'b0), .rx4_axis_tready (rx_tready[4]),
    .rx5_axis_tdata ('0), .rx5_axis_tkeep ('0), .rx5_axis_tvalid (1'b0), .rx5_axis_tlast (1'b0), .rx5_axis_tuser (1'b0), .rx5_axis_tready (rx_tready[5]),
    .rx6_axis_tdata ('0), .rx6_axis_tkeep ('0), .rx6_axis_tvalid (1'b0), .rx6_axis_tlast (1'b0), .rx6_axis_tuser (1'b0), .rx6_axis_tready (rx_tready[6]),
    .rx7_axis_tdata ('0), .rx7_axis_tkeep ('0), .rx7_axis_tvalid (1'b0), .rx7_axis_tlast (1'b0), .rx7_axis_tuser (1'b0), .rx7_axis_tready (rx_tready[7]),
    .tx_clk (tx_clk), .tx_rst_n (tx_rst_n),
    .tx0_axis_tdata (tx_tdata[0]), .tx0_axis_tkeep (tx_tkeep[0]), .tx0_axis_tvalid (tx_tvalid[0]), .tx0_axis_tlast (tx_tlast[0]), .tx0_axis_tready (1'b1),
    .tx1_axis_tdata (tx_tdata[1]), .tx1_axis_tkeep (tx_tkeep[1]), .tx1_axis_tvalid (tx_tvalid[1]), .tx1_axis_tlast (tx_tlast[1]), .tx1_axis_tready (1'b1),
    .tx2_axis_tdata (tx_tdata[2]), .tx2_axis_tkeep (tx_tkeep[2]), .tx2_axis_tvalid (tx_tvalid[2]), .tx2_axis_tlast (tx_tlast[2]), .tx2_axis_tready (1'b1),
    .tx3_axis_tdata (tx_tdata[3]), .tx3_axis_tkeep (tx_tkeep[3]), .tx3_axis_tvalid (tx_tvalid[3]), .tx3_axis_tlast (tx_tlast[3]), .tx3_axis_tready (1'b1),
    .tx4_axis_tdata (tx_tdata[4]), .tx4_axis_tkeep (tx_tkeep[4]), .tx4_axis_tvalid (tx_tvalid[4]), .tx4_axis_tlast (tx_tlast[4]), .tx4_axis_tready (1'b1),
    .tx5_axis_tdata (tx_tdata[5]), .tx5_axis_tkeep (tx_tkeep[5]), .tx5_axis_tvalid (tx_tvalid[5]), .tx5_axis_tlast (tx_tlast[5]), .tx5_axis_tready (1'b1),
    .tx6_axis_tdata (tx_tdata[6]), .tx6_axis_tkeep (tx_tkeep[6]), .tx6_axis_tvalid (tx_tvalid[6]), .tx6_axis_tlast (tx_tlast[6]), .tx6_axis_tready (1'b1),
    .tx7_axis_tdata (tx_tdata[7]), .tx7_axis_tkeep (tx_tkeep[7]), .tx7_axis_tvalid (tx_tvalid[7]), .tx7_axis_tlast (tx_tlast[7]), .tx7_axis_tready (1'b1),
    .scan_clk (scan_clk), .scan_en (scan_en), .scan_mode (scan_mode), .scan_in (scan_in), .scan_out (scan_out)
  );

  task automatic fail(input string message);
    $display("ERROR: %s (core cycle %0d)", message, core_cycle);
    errors++;
  endtask

  // No handshake while a reset is asserted, from its first instant
  always @(core_rst_n or cfg_rst_n or s_axil_awready or s_axil_wready or s_axil_arready or s_axil_bvalid or s_axil_rvalid) begin
    #0;
    if ((!core_rst_n || !cfg_rst_n) && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)) begin
      fail("handshake output high during a reset");
    end
  end

  // Every region copy of the core reset follows the same tree, and asserts
  // only while every lane gate is open, so the strip registers of a stopped
  // lane take the reset
  always @(posedge core_clk) begin
    if (u_dut.core_reset_west !== u_dut.core_reset_centre || u_dut.core_reset_east !== u_dut.core_reset_centre) begin
      fail("region copies of the core reset differ");
    end
    if (u_dut.core_reset_centre === 1'b1 && {u_dut.u_clock_root.lane_gate_enable7, u_dut.u_clock_root.lane_gate_enable6,
        u_dut.u_clock_root.lane_gate_enable5, u_dut.u_clock_root.lane_gate_enable4, u_dut.u_clock_root.lane_gate_enable3,
        u_dut.u_clock_root.lane_gate_enable2, u_dut.u_clock_root.lane_gate_enable1, u_dut.u_clock_root.lane_gate_enable0} !== 8'hFF) begin
      fail("core reset copy asserted with a lane gate closed");
    end
  end

  // Drive the host side from the forwarded clock
  task automatic wait_cfg();
    @(posedge cfg_clk_out);
    #0.1;
  endtask

  task automatic stall();
    if (stall_limit != 0) begin
      repeat ($urandom_range(0, stall_limit)) wait_cfg();
    end
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wvalid = 1'b1;
    do begin
      @(posedge cfg_clk_out);
    end while (!(s_axil_awready && s_axil_wready));
    #0.1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    stall();
    s_axil_bready = 1'b1;
    do begin
      @(posedge cfg_clk_out);
    end while (!s_axil_bvalid);
    response = s_axil_bresp;
    #0.1;
    s_axil_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do begin
      @(posedge cfg_clk_out);
    end while (!s_axil_arready);
    #0.1;
    s_axil_arvalid = 1'b0;
    stall();
    s_axil_rready = 1'b1;
    do begin
      @(posedge cfg_clk_out);
    end while (!s_axil_rvalid);
    data = s_axil_rdata;
    response = s_axil_rresp;
    #0.1;
    s_axil_rready = 1'b0;
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input logic [1:0] wanted);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== wanted) begin
      fail($sformatf("write of %h: response %b, expected %b", address, response, wanted));
    end
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] wanted, input logic [1:0] wanted_response = OKAY);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (response !== wanted_response || (wanted_response == OKAY && data !== wanted)) begin
      fail($sformatf("read of %h: %h response %b, expected %h response %b", address, data, response, wanted, wanted_response));
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #0.1;
  endtask

  logic [31:0] data;
  logic [31:0] first_tick;
  logic [1:0]  response;
  int          read_cycle;
  int          write_cycle;
  int          gate_edges;

  initial begin
    $display("every reset for 64 cycles");
    core_cycles(70);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    rx_rst_n = '1;
    tx_rst_n = 1'b1;

    $display("access in the first cycle after the resets");
    read_expect(16'h0000, 32'h4455_4502);

    $display("register map");
    read_expect(16'h0030, 32'd2048);
    read_expect(16'h0004, 32'd0);
    write_expect(16'h0010, 32'hFFFF_FF5A, OKAY);
    read_expect(16'h0010, 32'h0000_005A);
    write_expect(16'h0020, 32'hFF12_3456, OKAY);
    read_expect(16'h0020, 32'h0012_3456);
    write_expect(16'h0024, 32'hFFFF_FF14, OKAY);
    read_expect(16'h0024, 32'h0000_0314);
    write_expect(16'h0028, 32'd256, OKAY);
    write_expect(16'h002C, 32'hFFFF_FFFF, OKAY);
    read_expect(16'h0028, 32'd256);
    read_expect(16'h002C, 32'h1FF);
    write_expect(16'h0030, 32'h0001_1234, OKAY);
    read_expect(16'h0030, 32'h1234);
    write_expect(16'h004C, 32'h0000_0006, OKAY);
    read_expect(16'h004C, 32'h6);
    read_expect(16'h000C, 32'd0);
    read_expect(16'h0008, 32'd0);
    read_expect(16'h0034, 32'd0);
    write_expect(16'h0034, 32'd0, OKAY);
    write_expect(16'h0034, 32'h0000_00FF, OKAY);
    read_expect(16'h0034, 32'd0);
    axi_read(16'h0014, first_tick, response);
    read_expect(16'h001C, 32'd0);
    axi_read(16'h0014, data, response);
    if (data - first_tick < 32'd8 || data - first_tick > 32'd200) begin
      fail($sformatf("TICK moved from %0d to %0d", first_tick, data));
    end
    write_expect(16'h0018, {24'd1000, 8'd7}, OKAY);
    axi_read(16'h0018, data, response);
    if (data[7:0] !== 8'd7 || data[31:8] < 24'd1000 || data[31:8] > 24'd1200) begin
      fail($sformatf("FRAME read %h", data));
    end

    $display("SLVERR cases");
    write_expect(16'h0000, 32'd1, SLVERR);
    write_expect(16'h0008, 32'd1, SLVERR);
    write_expect(16'h001C, 32'd1, SLVERR);
    write_expect(16'h0038, 32'd1, SLVERR);
    read_expect(16'h0038, 32'd0, SLVERR);
    read_expect(16'h0060, 32'd0, SLVERR);
    read_expect(16'h0300, 32'd0, SLVERR);
    read_expect(16'h020C, 32'd0, SLVERR);
    read_expect(16'h1000, 32'd0, SLVERR);
    read_expect(16'h6000, 32'd0, SLVERR);
    read_expect(16'hC000, 32'd0, SLVERR);
    write_expect(16'h0104, 32'd1, SLVERR);
    write_expect(16'h0200, 32'd1, SLVERR);
    write_expect(16'h4000, 32'd1, SLVERR);
    write_expect(16'h8000, 32'd1, SLVERR);
    write_expect(16'h0804, 32'd1, SLVERR);
    write_expect(16'h0840, 32'd1, SLVERR);
    read_expect(16'h082C, 32'd0, SLVERR);
    read_expect(16'h0860, 32'd0, SLVERR);
    read_expect(16'h0010, 32'h0000_005A);

    $display("lane registers behind a closed gate");
    write_expect(16'h0010, 32'h0000_0000, OKAY);
    core_cycles(100);
    gate_edges = 0;
    fork
      begin
        repeat (20) @(posedge u_dut.u_clock_root.lane_clk[3]);
        gate_edges = 20;
      end
      core_cycles(40);
    join_any
    disable fork;
    if (gate_edges != 0) begin
      fail("lane 3 gate open while disabled and idle");
    end
    write_expect(16'h0B08, 32'h0001_1234, OKAY);
    write_expect(16'h0B0C, 32'h0000_0077, OKAY);
    read_expect(16'h0B08, 32'h0001_1234);
    read_expect(16'h0B0C, 32'h0000_0077);
    if (u_dut.u_registers.advance[3] !== 22'h011234) begin
      fail("ADVANCE copy of lane 3");
    end
    read_expect(16'h0A08, 32'h0);
    write_expect(16'h0F28, 32'h0001_0123, OKAY);
    read_expect(16'h0F28, 32'h0001_0123);

    $display("schedule words, halves and the swap rule");
    write_expect(16'h2000, 32'h1111_1111, SLVERR);
    write_expect(16'h3010, 32'h3333_3333, OKAY);
    write_expect(16'h3014, 32'h4444_4444, OKAY);
    read_expect(16'h3010, 32'h3333_3333);
    read_expect(16'h3014, 32'h4444_4444);
    write_expect(16'h000C, 32'h0000_0001, OKAY);
    read_expect(16'h0008, 32'h0000_0001);
    write_expect(16'h2018, 32'h5555_5555, OKAY);
    write_expect(16'h201C, 32'h6666_6666, OKAY);
    write_expect(16'h3018, 32'h5555_5555, SLVERR);
    read_expect(16'h2018, 32'h5555_5555);
    read_expect(16'h201C, 32'h6666_6666);
    read_expect(16'h3014, 32'h4444_4444);
    write_expect(16'h0028, 32'd4, OKAY);
    write_expect(16'h0020, 32'd3000, OKAY);
    write_expect(16'h0004, 32'h0000_0001, OKAY);
    write_expect(16'h000C, 32'h0000_0001, OKAY);
    read_expect(16'h0008, 32'h0000_0007);
    write_expect(16'h2028, 32'h1, SLVERR);
    write_expect(16'h3028, 32'h1, SLVERR);
    write_expect(16'h0004, 32'h0000_0002, OKAY);
    read_expect(16'h0004, 32'h0000_0000);
    read_expect(16'h0008, 32'h0000_0000);

    $display("descriptors, verdict counters and capture banks read");
    axi_read(16'h4000 + 16'd1024 * 16'd5, data, response);
    if (response !== OKAY) begin
      fail("descriptor read");
    end
    read_expect(16'h0100 + 16'd32 * 16'd7 + 16'd20, 32'd0);
    read_expect(16'h0278, 32'd0);
    write_expect(16'h0048, 32'h0000_0102, OKAY);
    read_expect(16'h0048, 32'h0001_0002);
    axi_read(16'h8000 + 16'd2048 * 16'd2 + 16'd16, data, response);
    if (response !== OKAY) begin
      fail("capture bank read");
    end

    $display("back-to-back accesses with stalls, reads first");
    stall_limit = 3;
    for (int round = 0; round < 12; round++) begin
      read_cycle = 0;
      write_cycle = 0;
      fork
        begin
          axi_read(16'h0030, data, response);
          if (data !== 32'h1234) begin
            fail("SCHED_LEAD in the stream");
          end
        end
        begin
          axi_write(16'h0010, 32'(round), response);
        end
        begin
          @(posedge cfg_clk_out iff s_axil_arready);
          read_cycle = core_cycle;
        end
        begin
          @(posedge cfg_clk_out iff s_axil_awready);
          write_cycle = core_cycle;
        end
      join
      if (read_cycle >= write_cycle) begin
        fail("write taken before a read presented with it");
      end
      read_expect(16'h0010, 32'(round));
    end
    stall_limit = 0;

    $display("core reset alone during a read");
    write_expect(16'h0010, 32'h0000_00F0, OKAY);
    fork
      read_expect(16'h0B08, 32'h0001_1234);
      begin
        core_cycles(6);
        core_rst_n = 1'b0;
        core_cycles(3);
        if (cfg_clk_out !== 1'b0) begin
          fail("cfg_clk not stopped low");
        end
        core_cycles(64);
        core_rst_n = 1'b1;
      end
    join
    read_expect(16'h0010, 32'h0000_00F0);
    read_expect(16'h0030, 32'h1234);
    read_expect(16'h0008, 32'd0);

    $display("configuration reset alone");
    cfg_rst_n = 1'b0;
    core_cycles(64);
    cfg_rst_n = 1'b1;
    read_expect(16'h0030, 32'd2048);
    read_expect(16'h0010, 32'h0);
    read_expect(16'h0B08, 32'h0);
    read_expect(16'h0F28, 32'h0);

    $display("configuration reset inside a core reset");
    write_expect(16'h0030, 32'h0000_0055, OKAY);
    core_rst_n = 1'b0;
    core_cycles(10);
    cfg_rst_n = 1'b0;
    core_cycles(40);
    cfg_rst_n = 1'b1;
    core_cycles(40);
    core_rst_n = 1'b1;
    read_expect(16'h0030, 32'd2048);

    $display("receive and transmit resets hold the lane gates open");
    rx_rst_n[5] = 1'b0;
    core_cycles(50);
    rx_rst_n[5] = 1'b1;
    core_cycles(30);
    if (u_dut.u_clock_root.lane_gate_enable5 !== 1'b1 || u_dut.u_clock_root.lane_gate_enable4 !== 1'b0) begin
      fail("lane 5 gate not held by its receive reset alone");
    end
    core_cycles(60);
    if (u_dut.u_clock_root.lane_gate_enable5 !== 1'b0) begin
      fail("lane 5 gate still open 64 cycles after its reset");
    end
    read_expect(16'h0000, 32'h4455_4502);

    if (errors == 0) begin
      $display("PASS tb_top");
    end else begin
      $fatal(1, "FAIL tb_top: %0d errors", errors);
    end
    $finish;
  end

  // Give up on a hung access
  initial begin
    #200000;
    $fatal(1, "FAIL tb_top: time-out");
  end

endmodule
