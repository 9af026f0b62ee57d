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

  // Check each eAxC's sequence IDs run on from 0 while the checker is on
  bit          consecutive_check;
  logic [7:0]  last_sequence[logic [15:0]];
  int unsigned consecutive_frames;

  task automatic check_consecutive(input logic [15:0] eaxc, input logic [7:0] sequence_id);
    logic [7:0] want;
    want = last_sequence.exists(eaxc) ? last_sequence[eaxc] + 8'd1 : 8'd0;
    if (sequence_id != want && last_sequence.exists(eaxc)) begin
      $display("ERROR: frame %0d eAxC %04h sequence ID %0d does not follow %0d", frames, eaxc,
               sequence_id, last_sequence[eaxc]);
      errors++;
    end else if (sequence_id != want) begin
      $display("ERROR: frame %0d eAxC %04h sequence ID %0d, expected 0 as its first", frames,
               eaxc, sequence_id);
      errors++;
    end
    last_sequence[eaxc] = sequence_id;
    consecutive_frames++;
  endtask

  task automatic compare_frame();
    frame_t      want;
    int          position;
    logic [15:0] eaxc;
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
        position = (want.size() == 42) ? 24 : 20;
        eaxc     = {want[position-2], want[position-1]};
        for (int i = 0; i < want.size(); i++) begin
          if (i == position && received[i] != want[i]) begin
            $display("ERROR: frame %0d eAxC %04h has sequence ID %0d, expected %0d", frames,
                     eaxc, received[i], want[i]);
            errors++;
          end else if (received[i] != want[i]) begin
            $display("ERROR: frame %0d byte %0d is %02h, expected %02h", frames, i,
                     received[i], want[i]);
            errors++;
          end
        end
        if (consecutive_check) begin
          check_consecutive(eaxc, received[position]);
        end
      end
    end
    frames++;
    received.delete();
  endtask

  // Model the lane's eight followed eAxCs
  logic [15:0] model_eaxc[8];
  logic [7:0]  model_next[8];
  bit          model_valid[8];
  int unsigned model_pointer;

  function automatic void model_reset();
    foreach (model_valid[p]) model_valid[p] = 1'b0;
    model_pointer = 0;
  endfunction

  function automatic logic [7:0] model_sequence(input logic [15:0] eaxc);
    logic [7:0] result;
    foreach (model_valid[p]) begin
      if (model_valid[p] && model_eaxc[p] == eaxc) begin
        result        = model_next[p];
        model_next[p] = result + 8'd1;
        return result;
      end
    end
    model_valid[model_pointer] = 1'b1;
    model_eaxc[model_pointer]  = eaxc;
    model_next[model_pointer]  = 8'd1;
    model_pointer              = (model_pointer + 1) % 8;
    return 8'd0;
  endfunction

  // Count messages taken the cycle after the last word of one of the same
  // eAxC, and those of them whose sequence ID word went out at the earliest
  int unsigned cycle;
  int unsigned taken_cycle;
  int unsigned last_word_cycle;
  int unsigned words_taken;
  logic [15:0] taken_eaxc;
  bit          taken_vlan;
  bit          taken_tight;
  logic [15:0] last_word_eaxc;
  int unsigned tight_repeats;
  int unsigned tight_earliest;

  always @(posedge core_clk) begin
    cycle++;
    if (write_valid && write_ready) begin
      if (taken_tight && words_taken == (taken_vlan ? 3 : 2)
          && cycle == taken_cycle + words_taken + 1) begin
        tight_earliest++;
      end
      words_taken++;
    end
    if (write_valid && write_ready && write_last) begin
      last_word_cycle = cycle;
      last_word_eaxc  = taken_eaxc;
    end
    if (message_valid && message_ready) begin
      taken_tight = (last_word_cycle + 1 == cycle && message_section[15:0] == last_word_eaxc);
      tight_repeats += taken_tight;
      taken_cycle = cycle;
      taken_eaxc  = message_section[15:0];
      taken_vlan  = vlan_enable;
      words_taken = 0;
    end
  end

  // Issue random sections, with and without the tag, over twelve eAxCs
  int vlan_frames;
  int issued_frames;

  task automatic issue_one();
    logic [56:0] descriptor;
    logic [60:0] section;
    bit          vlan;
    descriptor = {$urandom, $urandom};
    section    = {$urandom, $urandom};
    vlan       = $urandom_range(1);
    section[15:0] = 16'h4000 + 16'($urandom_range(11));
    @(posedge core_clk iff message_ready);
    vlan_enable        <= vlan;
    vlan_tag           <= $urandom;
    message_valid      <= 1'b1;
    message_descriptor <= descriptor;
    message_section    <= section;
    @(posedge core_clk);
    expected.push_back(expected_frame(descriptor, section, vlan, vlan_tag,
                                      model_sequence(section[15:0])));
    vlan_frames += vlan;
    issued_frames++;
    message_valid <= 1'b0;
    repeat ($urandom_range(0, 3)) @(posedge core_clk);
  endtask

  // Offer one section of the given eAxC and hold it until it is taken, so
  // that a following offer is taken the cycle after the last word
  task automatic offer(input logic [15:0] eaxc, input bit vlan, input logic [7:0] want);
    logic [56:0] descriptor;
    logic [60:0] section;
    logic [7:0]  modelled;
    descriptor    = {$urandom, $urandom};
    section       = {$urandom, $urandom};
    section[15:0] = eaxc;
    vlan_enable        <= vlan;
    message_valid      <= 1'b1;
    message_descriptor <= descriptor;
    message_section    <= section;
    do @(posedge core_clk); while (!message_ready);
    modelled = model_sequence(eaxc);
    if (modelled != want) begin
      $display("ERROR: model gives eAxC %04h sequence ID %0d, the case expects %0d", eaxc,
               modelled, want);
      errors++;
    end
    expected.push_back(expected_frame(descriptor, section, vlan, vlan_tag, want));
    vlan_frames += vlan;
    issued_frames++;
  endtask

  task automatic end_offers();
    message_valid <= 1'b0;
    @(posedge core_clk iff cplane_idle);
  endtask

  // Wait for every frame, then reset the core side
  task automatic drain_and_reset();
    @(posedge core_clk iff cplane_idle);
    wait (expected.size() == 0);
    repeat (20) @(posedge tx_clk);
    core_rst_n <= 1'b0;
    repeat (20) @(posedge core_clk);
    core_rst_n <= 1'b1;
    model_reset();
    last_sequence.delete();
    repeat (20) @(posedge tx_clk);
    @(posedge core_clk iff tx_idle);
    repeat (40) @(posedge core_clk);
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
    f[vlan ? 24 : 20] = model_sequence(16'hBEEF);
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
    issued_frames++;
    message_valid <= 1'b0;
  endtask

  // Sequences of the cases
  logic [15:0] issue_eaxc[3] = '{16'hE197, 16'h35E0, 16'h0C42};
  int          issue_order[18] = '{0, 0, 1, 1, 1, 2, 0, 1, 2, 2, 1, 2, 0, 2, 2, 0, 2, 2};
  logic [15:0] nine_eaxc[9] = '{16'h0000, 16'h0001, 16'h8000, 16'hE197, 16'h35E0, 16'h7FFF,
                                16'hFFFF, 16'h0100, 16'h1000};
  int          nine_order[22] = '{0, 1, 2, 3, 4, 5, 6, 7, 0, 7, 0, 8, 7, 0, 8, 0, 1, 3, 2, 3,
                                  4, 8};
  logic [7:0]  nine_want[22]  = '{0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 2, 0, 2, 0, 1, 1, 0, 1, 0, 0,
                                  0, 2};

  initial begin
    logic [7:0] issue_count[3];
    logic [7:0] wrap_count[2];
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("tb_cplane: seed %0d", seed);
    errors             = 0;
    frames             = 0;
    vlan_frames        = 0;
    issued_frames      = 0;
    consecutive_check  = 1'b0;
    consecutive_frames = 0;
    cycle              = 0;
    last_word_cycle    = 0;
    tight_repeats      = 0;
    tight_earliest     = 0;
    taken_tight        = 1'b0;
    model_reset();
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

    // Interleave three eAxCs over 18 sections
    drain_and_reset();
    $display("tb_cplane: three eAxCs interleaved over 18 sections");
    consecutive_check = 1'b1;
    vlan_tag <= $urandom;
    foreach (issue_count[e]) issue_count[e] = 0;
    foreach (issue_order[i]) begin
      offer(issue_eaxc[issue_order[i]], $urandom_range(1), issue_count[issue_order[i]]);
      issue_count[issue_order[i]]++;
      if (i == 8) begin
        end_offers();
        repeat ($urandom_range(0, 30)) @(posedge core_clk);
      end
    end
    end_offers();

    // Follow nine eAxCs, two of them followed before the reset
    drain_and_reset();
    consecutive_check = 1'b0;
    $display("tb_cplane: nine eAxCs over 22 sections");
    foreach (nine_order[i]) begin
      offer(nine_eaxc[nine_order[i]], i % 2, nine_want[i]);
    end
    end_offers();

    // Wrap one eAxC's sequence ID, with a second eAxC between
    drain_and_reset();
    consecutive_check = 1'b1;
    $display("tb_cplane: 300 sections of eAxC 5A5A with eAxC A5A5 between");
    foreach (wrap_count[e]) wrap_count[e] = 0;
    for (int i = 0; i < 300; i++) begin
      if (i % 37 == 36) begin
        offer(16'hA5A5, $urandom_range(1), wrap_count[1]);
        wrap_count[1]++;
      end
      offer(16'h5A5A, $urandom_range(1), wrap_count[0]);
      wrap_count[0]++;
      if ($urandom_range(9) == 0) begin
        end_offers();
        repeat ($urandom_range(0, 3)) @(posedge core_clk);
      end
    end
    end_offers();
    if (wrap_count[0] != 8'd44) begin
      $display("ERROR: eAxC 5A5A ended at %0d, expected 44", wrap_count[0]);
      errors++;
    end

    // Issue random sections over twelve eAxCs, more than the lane follows
    drain_and_reset();
    consecutive_check = 1'b0;
    destination_mac <= {$urandom, $urandom};
    source_mac      <= {$urandom, $urandom};
    $display("tb_cplane: issuing 298 random sections");
    repeat (298) issue_one();
    @(posedge core_clk iff cplane_idle);
    repeat (400) @(posedge tx_clk);

    $display("tb_cplane: %0d frames, %0d with a tag, %0d checked for consecutive IDs", frames,
             vlan_frames, consecutive_frames);
    $display("tb_cplane: %0d sections taken the cycle after the last word of their eAxC",
             tight_repeats);
    $display("tb_cplane: %0d of them sent their sequence ID word at the earliest",
             tight_earliest);
    if (frames != issued_frames || expected.size() != 0) begin
      $display("ERROR: %0d frames received of %0d, %0d still expected", frames, issued_frames,
               expected.size());
      errors++;
    end
    if (vlan_frames == 0 || vlan_frames == frames) begin
      $display("ERROR: the run did not mix frames with and without a tag");
      errors++;
    end
    if (consecutive_frames != 18 + 300 + 8) begin
      $display("ERROR: %0d frames checked for consecutive IDs, expected %0d",
               consecutive_frames, 18 + 300 + 8);
      errors++;
    end
    if (tight_earliest == 0) begin
      $display("ERROR: no section of a repeated eAxC sent its sequence ID at the earliest");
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
