// C-plane message testbench

`timescale 1ps/1ps

module tb_cplane;

  int unsigned seed;

  logic core_clk = 1'b0;
  logic tx_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic tx_rst_n   = 1'b0;
  logic core_rst;

  always #407 core_clk = ~core_clk;
  always #1280 tx_clk = ~tx_clk;

  due_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (1'b0),
    .rst       (core_rst)
  );

  logic [47:0] destination_mac;
  logic [47:0] source_mac;
  logic [15:0] vlan_tag;
  logic        vlan_enable;
  logic        message_valid;
  logic        message_ready;
  logic [56:0] message_descriptor;
  logic [60:0] message_section;
  logic        write_valid;
  logic        write_ready;
  logic [63:0] write_data;
  logic [7:0]  write_keep;
  logic        write_last;
  logic        cplane_idle;
  logic [63:0] tx_axis_tdata;
  logic [7:0]  tx_axis_tkeep;
  logic        tx_axis_tvalid;
  logic        tx_axis_tready;
  logic        tx_axis_tlast;
  logic        tx_reset_message;
  logic        tx_idle;

  due_lane_cplane dut (
    .clk                (core_clk),
    .rst                (core_rst),
    .destination_mac    (destination_mac),
    .source_mac         (source_mac),
    .vlan_tag           (vlan_tag),
    .vlan_enable        (vlan_enable),
    .message_valid      (message_valid),
    .message_ready      (message_ready),
    .message_fields     (message_descriptor[56:32]),
    .message_section    (message_section),
    .write_valid        (write_valid),
    .write_ready        (write_ready),
    .write_data         (write_data),
    .write_keep         (write_keep),
    .write_last         (write_last),
    .cplane_idle        (cplane_idle)
  );

  due_lane_tx_fifo u_fifo (
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .core_rst_n       (core_rst_n),
    .tx_clk           (tx_clk),
    .tx_rst_n         (tx_rst_n),
    .scan_mode        (1'b0),
    .write_valid      (write_valid),
    .write_ready      (write_ready),
    .write_data       (write_data),
    .write_keep       (write_keep),
    .write_last       (write_last),
    .tx_axis_tdata    (tx_axis_tdata),
    .tx_axis_tkeep    (tx_axis_tkeep),
    .tx_axis_tvalid   (tx_axis_tvalid),
    .tx_axis_tready   (tx_axis_tready),
    .tx_axis_tlast    (tx_axis_tlast),
    .tx_reset_message (tx_reset_message),
    .tx_idle          (tx_idle)
  );

  // Expected frames, byte by byte as on the wire
  typedef byte unsigned frame_t[$];
  frame_t expected[$];
  int unsigned errors;
  int unsigned frames;

  function automatic frame_t expected_frame(input logic [56:0] descriptor,
                                            input logic [60:0] section,
                                            input bit vlan, input logic [15:0] tag,
                                            input logic [7:0] sequence_number);
    frame_t f;
    for (int i = 5; i >= 0; i--) f.push_back(destination_mac[8*i +: 8]);
    for (int i = 5; i >= 0; i--) f.push_back(source_mac[8*i +: 8]);
    if (vlan) begin
      f.push_back(8'h81);
      f.push_back(8'h00);
      f.push_back(tag[15:8]);
      f.push_back(tag[7:0]);
    end
    f.push_back(8'hAE);
    f.push_back(8'hFE);
    // eCPRI common header: revision 1, message type 2, payload size
    f.push_back(8'h10);
    f.push_back(8'h02);
    f.push_back(8'h00);
    f.push_back(8'd20);
    // ecpriRtcid and ecpriSeqid
    f.push_back(section[15:8]);
    f.push_back(section[7:0]);
    f.push_back(sequence_number);
    f.push_back(8'h80);
    // Radio application header
    f.push_back({descriptor[56], 3'd1, descriptor[55:52]});
    f.push_back(descriptor[39:32]);
    f.push_back({descriptor[43:40], 2'b00, descriptor[47:46]});
    f.push_back({descriptor[45:44], 2'b00, descriptor[51:48]});
    f.push_back(8'd1);
    f.push_back(8'd1);
    f.push_back(8'h91);
    f.push_back(8'h00);
    // Section fields
    f.push_back(section[27:20]);
    f.push_back({section[19:16], 2'b00, section[37:36]});
    f.push_back(section[35:28]);
    f.push_back(section[45:38]);
    f.push_back(8'hFF);
    f.push_back(8'hF1);
    f.push_back({1'b0, section[60:54]});
    f.push_back(section[53:46]);
    return f;
  endfunction

  // Collect frames at the MAC and compare them
  frame_t received;

  always @(posedge tx_clk) begin
    tx_axis_tready <= ($urandom_range(99) < 70);
  end

  always @(posedge tx_clk) begin
    if (tx_axis_tvalid && tx_axis_tready) begin
      for (int i = 0; i < 8; i++) begin
        if (tx_axis_tkeep[i]) begin
          received.push_back(tx_axis_tdata[8*i +: 8]);
        end
      end
      if (tx_axis_tlast) begin
        compare_frame();
      end
    end
  end

  task automatic compare_frame();
    frame_t want;
    if (expected.size() == 0) begin
      $display("ERROR: frame with no message issued");
      errors++;
    end else begin
      want = expected.pop_front();
      if (received.size() != want.size()) begin
        $display("ERROR: frame %0d has %0d bytes, expected %0d", frames, received.size(),
                 want.size());
        errors++;
      end else begin
        for (int i = 0; i < want.size(); i++) begin
          if (received[i] != want[i]) begin
            $display("ERROR: frame %0d byte %0d is %02h, expected %02h", frames, i,
                     received[i], want[i]);
            errors++;
          end
        end
      end
    end
    frames++;
    received.delete();
  endtask

  // Issue random sections, with and without the tag
  logic [7:0] sequence_model;
  int         vlan_frames;

  task automatic issue_one();
    logic [56:0] descriptor;
    logic [60:0] section;
    bit          vlan;
    descriptor = {$urandom, $urandom};
    section    = {$urandom, $urandom};
    vlan       = $urandom_range(1);
    @(posedge core_clk iff message_ready);
    vlan_enable        <= vlan;
    vlan_tag           <= $urandom;
    message_valid      <= 1'b1;
    message_descriptor <= descriptor;
    message_section    <= section;
    @(posedge core_clk);
    expected.push_back(expected_frame(descriptor, section, vlan, vlan_tag, sequence_model));
    vlan_frames += vlan;
    sequence_model++;
    message_valid <= 1'b0;
    repeat ($urandom_range(0, 3)) @(posedge core_clk);
  endtask

  // Issue one section whose frame is written out by hand
  task automatic issue_directed(input bit vlan);
    byte unsigned literal[] = '{
      8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E, 8'h0F, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h66,
      8'hAE, 8'hFE, 8'h10, 8'h02, 8'h00, 8'h14, 8'hBE, 8'hEF, 8'h00, 8'h80,
      8'h93, 8'h5A, 8'h72, 8'hCD, 8'h01, 8'h01, 8'h91, 8'h00,
      8'hAB, 8'hC2, 8'hF5, 8'h42, 8'hFF, 8'hF1, 8'h12, 8'h34};
    frame_t f;
    foreach (literal[i]) begin
      if (vlan && i == 12) begin
        f.push_back(8'h81);
        f.push_back(8'h00);
        f.push_back(8'hE0);
        f.push_back(8'h0A);
      end
      f.push_back(literal[i]);
    end
    f[vlan ? 24 : 20] = sequence_model;
    @(posedge core_clk iff message_ready);
    destination_mac    <= 48'h0A0B0C0D0E0F;
    source_mac         <= 48'h112233445566;
    vlan_enable        <= vlan;
    vlan_tag           <= 16'hE00A;
    message_valid      <= 1'b1;
    message_descriptor <= {1'b1, 4'h3, 4'hD, 4'hB, 4'h7, 8'h5A, 32'h12345678};
    message_section    <= {15'h1234, 8'h42, 10'h2F5, 12'hABC, 16'hBEEF};
    @(posedge core_clk);
    expected.push_back(f);
    vlan_frames += vlan;
    sequence_model++;
    message_valid <= 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("tb_cplane: seed %0d", seed);
    errors         = 0;
    frames         = 0;
    vlan_frames    = 0;
    sequence_model = 0;
    message_valid  = 1'b0;
    vlan_enable    = 1'b0;
    vlan_tag       = '0;
    destination_mac = {$urandom, $urandom};
    source_mac      = {$urandom, $urandom};
    #100000;
    core_rst_n = 1'b1;
    tx_rst_n   = 1'b1;
    @(posedge core_clk iff tx_idle);
    $display("tb_cplane: two sections written out by hand");
    issue_directed(1'b0);
    issue_directed(1'b1);
    @(posedge core_clk iff cplane_idle);
    destination_mac <= {$urandom, $urandom};
    source_mac      <= {$urandom, $urandom};
    $display("tb_cplane: issuing 298 random sections");
    repeat (298) issue_one();
    @(posedge core_clk iff cplane_idle);
    repeat (400) @(posedge tx_clk);
    $display("tb_cplane: %0d frames, %0d with a tag", frames, vlan_frames);
    if (frames != 300 || expected.size() != 0) begin
      $display("ERROR: %0d frames received, %0d still expected", frames, expected.size());
      errors++;
    end
    if (vlan_frames == 0 || vlan_frames == 300) begin
      $display("ERROR: the run did not mix frames with and without a tag");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_cplane seed %0d", seed);
    end else begin
      $display("FAIL tb_cplane seed %0d: %0d errors", seed, errors);
      $error("tb_cplane failed");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #1ms;
    $display("FAIL tb_cplane: time-out");
    $error("tb_cplane timed out");
    $finish;
  end

endmodule
