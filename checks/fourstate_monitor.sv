// Unknown control outputs of the block

module fourstate_monitor (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        cfg_rst_n,
  input logic        cfg_clk_out,
  input logic        s_axil_awready,
  input logic        s_axil_wready,
  input logic [1:0]  s_axil_bresp,
  input logic        s_axil_bvalid,
  input logic        s_axil_arready,
  input logic [31:0] s_axil_rdata,
  input logic [1:0]  s_axil_rresp,
  input logic        s_axil_rvalid,
  input logic        rx_clk0,
  input logic        rx_clk1,
  input logic        rx_clk2,
  input logic        rx_clk3,
  input logic        rx_clk4,
  input logic        rx_clk5,
  input logic        rx_clk6,
  input logic        rx_clk7,
  input logic        rx_rst_n0,
  input logic        rx_rst_n1,
  input logic        rx_rst_n2,
  input logic        rx_rst_n3,
  input logic        rx_rst_n4,
  input logic        rx_rst_n5,
  input logic        rx_rst_n6,
  input logic        rx_rst_n7,
  input logic        rx0_axis_tready,
  input logic        rx1_axis_tready,
  input logic        rx2_axis_tready,
  input logic        rx3_axis_tready,
  input logic        rx4_axis_tready,
  input logic        rx5_axis_tready,
  input logic        rx6_axis_tready,
  input logic        rx7_axis_tready,
  input logic        tx_clk,
  input logic        tx_rst_n,
  input logic [63:0] tx0_axis_tdata,
  input logic [63:0] tx1_axis_tdata,
  input logic [63:0] tx2_axis_tdata,
  input logic [63:0] tx3_axis_tdata,
  input logic [63:0] tx4_axis_tdata,
  input logic [63:0] tx5_axis_tdata,
  input logic [63:0] tx6_axis_tdata,
  input logic [63:0] tx7_axis_tdata,
  input logic [7:0]  tx0_axis_tkeep,
  input logic [7:0]  tx1_axis_tkeep,
  input logic [7:0]  tx2_axis_tkeep,
  input logic [7:0]  tx3_axis_tkeep,
  input logic [7:0]  tx4_axis_tkeep,
  input logic [7:0]  tx5_axis_tkeep,
  input logic [7:0]  tx6_axis_tkeep,
  input logic [7:0]  tx7_axis_tkeep,
  input logic        tx0_axis_tvalid,
  input logic        tx1_axis_tvalid,
  input logic        tx2_axis_tvalid,
  input logic        tx3_axis_tvalid,
  input logic        tx4_axis_tvalid,
  input logic        tx5_axis_tvalid,
  input logic        tx6_axis_tvalid,
  input logic        tx7_axis_tvalid,
  input logic        tx0_axis_tlast,
  input logic        tx1_axis_tlast,
  input logic        tx2_axis_tlast,
  input logic        tx3_axis_tlast,
  input logic        tx4_axis_tlast,
  input logic        tx5_axis_tlast,
  input logic        tx6_axis_tlast,
  input logic        tx7_axis_tlast
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CONTROLS = 30;
  localparam int QUALIFIED = 10;
  localparam int PAYLOADS = 9;
  localparam int RESETS = 11;
  localparam int REPORTED = 10;

  // Control outputs, one bit each: the clock forwarded to the host, every
  // handshake and every last flag
  string control_names [CONTROLS] = '{
    "cfg_clk_out", "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid",
    "rx0_axis_tready", "rx1_axis_tready", "rx2_axis_tready", "rx3_axis_tready",
    "rx4_axis_tready", "rx5_axis_tready", "rx6_axis_tready", "rx7_axis_tready",
    "tx0_axis_tvalid", "tx1_axis_tvalid", "tx2_axis_tvalid", "tx3_axis_tvalid",
    "tx4_axis_tvalid", "tx5_axis_tvalid", "tx6_axis_tvalid", "tx7_axis_tvalid",
    "tx0_axis_tlast", "tx1_axis_tlast", "tx2_axis_tlast", "tx3_axis_tlast",
    "tx4_axis_tlast", "tx5_axis_tlast", "tx6_axis_tlast", "tx7_axis_tlast"
  };

  // Responses and byte enables, control too but judged only while their valid is high
  string qualified_names [QUALIFIED] = '{
    "s_axil_bresp", "s_axil_rresp",
    "tx0_axis_tkeep", "tx1_axis_tkeep", "tx2_axis_tkeep", "tx3_axis_tkeep",
    "tx4_axis_tkeep", "tx5_axis_tkeep", "tx6_axis_tkeep", "tx7_axis_tkeep"
  };

  // Data, reported while valid but not judged: a read of an SRAM word that
  // was never written returns an unknown word, as the memory would
  string payload_names [PAYLOADS] = '{
    "s_axil_rdata",
    "tx0_axis_tdata", "tx1_axis_tdata", "tx2_axis_tdata", "tx3_axis_tdata",
    "tx4_axis_tdata", "tx5_axis_tdata", "tx6_axis_tdata", "tx7_axis_tdata"
  };

  logic [CONTROLS-1:0]  controls;
  logic [QUALIFIED-1:0] qualified_unknown;
  logic [PAYLOADS-1:0]  payload_unknown;
  logic [RESETS-1:0]    resets;
  logic [RESETS-1:0]    seen_low;
  logic [RESETS-1:0]    released;
  bit                   armed;
  realtime              armed_at;
  longint               samples;
  longint               control_findings [CONTROLS];
  longint               qualified_findings [QUALIFIED];
  longint               payload_findings [PAYLOADS];
  realtime              first_control [CONTROLS];
  realtime              first_qualified [QUALIFIED];
  realtime              first_payload [PAYLOADS];
  int                   reported;

  assign controls = {
    tx7_axis_tlast, tx6_axis_tlast, tx5_axis_tlast, tx4_axis_tlast,
    tx3_axis_tlast, tx2_axis_tlast, tx1_axis_tlast, tx0_axis_tlast,
    tx7_axis_tvalid, tx6_axis_tvalid, tx5_axis_tvalid, tx4_axis_tvalid,
    tx3_axis_tvalid, tx2_axis_tvalid, tx1_axis_tvalid, tx0_axis_tvalid,
    rx7_axis_tready, rx6_axis_tready, rx5_axis_tready, rx4_axis_tready,
    rx3_axis_tready, rx2_axis_tready, rx1_axis_tready, rx0_axis_tready,
    s_axil_rvalid, s_axil_arready, s_axil_bvalid, s_axil_wready, s_axil_awready, cfg_clk_out
  };

  assign qualified_unknown = {
    tx7_axis_tvalid === 1'b1 && $isunknown(tx7_axis_tkeep),
    tx6_axis_tvalid === 1'b1 && $isunknown(tx6_axis_tkeep),
    tx5_axis_tvalid === 1'b1 && $isunknown(tx5_axis_tkeep),
    tx4_axis_tvalid === 1'b1 && $isunknown(tx4_axis_tkeep),
    tx3_axis_tvalid === 1'b1 && $isunknown(tx3_axis_tkeep),
    tx2_axis_tvalid === 1'b1 && $isunknown(tx2_axis_tkeep),
    tx1_axis_tvalid === 1'b1 && $isunknown(tx1_axis_tkeep),
    tx0_axis_tvalid === 1'b1 && $isunknown(tx0_axis_tkeep),
    s_axil_rvalid === 1'b1 && $isunknown(s_axil_rresp),
    s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp)
  };

  assign payload_unknown = {
    tx7_axis_tvalid === 1'b1 && $isunknown(tx7_axis_tdata),
    tx6_axis_tvalid === 1'b1 && $isunknown(tx6_axis_tdata),
    tx5_axis_tvalid === 1'b1 && $isunknown(tx5_axis_tdata),
    tx4_axis_tvalid === 1'b1 && $isunknown(tx4_axis_tdata),
    tx3_axis_tvalid === 1'b1 && $isunknown(tx3_axis_tdata),
    tx2_axis_tvalid === 1'b1 && $isunknown(tx2_axis_tdata),
    tx1_axis_tvalid === 1'b1 && $isunknown(tx1_axis_tdata),
    tx0_axis_tvalid === 1'b1 && $isunknown(tx0_axis_tdata),
    s_axil_rvalid === 1'b1 && $isunknown(s_axil_rdata)
  };

  assign resets = {
    tx_rst_n, rx_rst_n7, rx_rst_n6, rx_rst_n5, rx_rst_n4, rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0,
    cfg_rst_n, core_rst_n
  };

  initial begin
    seen_low = '0;
    released = '0;
  end

  // Arm once every reset has been asserted and released
  // Later resets stay under the check, since every handshake is forced low
  // while its reset is asserted.
  always @(posedge core_clk) begin
    for (int i = 0; i < RESETS; i++) begin
      if (resets[i] === 1'b0) seen_low[i] = 1'b1;
      if (seen_low[i] && resets[i] === 1'b1) released[i] = 1'b1;
    end
    if (!armed && &released) begin
      armed = 1;
      armed_at = $realtime;
      $display("fourstate: every reset released by %0.3f ns, %0d control outputs checked from here on",
               $realtime, CONTROLS + QUALIFIED);
    end
  end

  // Judge every output at both edges of the fastest clock and at the rising
  // edges of the port clocks
  task automatic judge(string edge_name);
    if (!armed) return;
    samples++;
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(controls[i])) begin
        if (control_findings[i] == 0) first_control[i] = $realtime;
        control_findings[i]++;
        if (reported < REPORTED) begin
          $display("fourstate: %s is %b at %0.3f ns (%s)", control_names[i], controls[i], $realtime, edge_name);
          reported++;
        end
      end
    end
    for (int i = 0; i < QUALIFIED; i++) begin
      if (qualified_unknown[i]) begin
        if (qualified_findings[i] == 0) first_qualified[i] = $realtime;
        qualified_findings[i]++;
        if (reported < REPORTED) begin
          $display("fourstate: %s unknown while valid at %0.3f ns (%s)", qualified_names[i], $realtime, edge_name);
          reported++;
        end
      end
    end
    for (int i = 0; i < PAYLOADS; i++) begin
      if (payload_unknown[i]) begin
        if (payload_findings[i] == 0) begin
          first_payload[i] = $realtime;
          $display("fourstate: %s unknown while valid at %0.3f ns (%s), data not judged", payload_names[i],
                   $realtime, edge_name);
        end
        payload_findings[i]++;
      end
    end
  endtask

  always @(posedge core_clk) judge("core_clk rising");
  always @(negedge core_clk) judge("core_clk falling");
  always @(posedge tx_clk) judge("tx_clk rising");
  always @(posedge rx_clk0 or posedge rx_clk1 or posedge rx_clk2 or posedge rx_clk3 or
           posedge rx_clk4 or posedge rx_clk5 or posedge rx_clk6 or posedge rx_clk7) judge("an rx_clk rising");

  // Summary lines for the check
  final begin
    longint controls_unknown;
    longint qualified_unknown_count;
    longint payloads_unknown;
    for (int i = 0; i < CONTROLS; i++) begin
      if (control_findings[i] > 0) begin
        $display("FOURSTATE_UNKNOWN control %s samples %0d first %0.3f", control_names[i], control_findings[i],
                 first_control[i]);
        controls_unknown++;
      end
    end
    for (int i = 0; i < QUALIFIED; i++) begin
      if (qualified_findings[i] > 0) begin
        $display("FOURSTATE_UNKNOWN control %s samples %0d first %0.3f", qualified_names[i], qualified_findings[i],
                 first_qualified[i]);
        qualified_unknown_count++;
      end
    end
    for (int i = 0; i < PAYLOADS; i++) begin
      if (payload_findings[i] > 0) begin
        $display("FOURSTATE_UNKNOWN data %s samples %0d first %0.3f", payload_names[i], payload_findings[i],
                 first_payload[i]);
        payloads_unknown++;
      end
    end
    $display("FOURSTATE_END armed %0d armed_ns %0.3f samples %0d controls %0d unknown_controls %0d unknown_payloads %0d",
             armed, armed_at, samples, CONTROLS + QUALIFIED, controls_unknown + qualified_unknown_count,
             payloads_unknown);
  end

endmodule

bind due_top fourstate_monitor monitor (.*);
