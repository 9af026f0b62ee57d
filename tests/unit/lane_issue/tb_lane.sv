// Lane issue path testbench

`timescale 1ps/1ps

module tb_lane;

  int unsigned seed;

  logic core_clk = 1'b0;
  logic rx_clk   = 1'b0;
  logic tx_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_rst_n   = 1'b0;
  logic tx_rst_n   = 1'b0;

  always #407 core_clk = ~core_clk;
  always #1280 rx_clk = ~rx_clk;

  initial begin
    #333;
    forever #1280 tx_clk = ~tx_clk;
  end

  logic [63:0] rx_axis_tdata;
  logic [7:0]  rx_axis_tkeep;
  logic        rx_axis_tvalid;
  logic        rx_axis_tlast;
  logic [63:0] tx_axis_tdata;
  logic [7:0]  tx_axis_tkeep;
  logic        tx_axis_tvalid;
  logic        tx_axis_tlast;
  logic        rx_axis_tready;
  logic        cfg_clear;
  logic        cfg_valid;
  logic        cfg_write;
  logic [5:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [31:0] time_now;
  logic        sched_valid;
  logic        sched_first;
  logic [63:0] sched_data;
  logic        sched_ready;
  logic        desc_valid;
  logic [6:0]  desc_addr;
  logic [63:0] desc_data;
  logic        desc_done;
  logic        verdict_valid;
  logic [2:0]  verdict_class;
  logic [5:0]  verdict_entry;
  logic [31:0] verdict_arrival;
  logic [7:0]  verdict_frame;
  logic [3:0]  verdict_filter;
  logic        verdict_direction;
  logic        cap_valid;
  logic        cap_first;
  logic [63:0] cap_data;
  logic        lane_idle;
  logic        lane_active;
  logic [3:0]  scan_out;

  due_lane dut (
    .core_clk          (core_clk),
    .rx_clk            (rx_clk),
    .tx_clk            (tx_clk),
    .core_rst_n        (core_rst_n),
    .rx_rst_n          (rx_rst_n),
    .tx_rst_n          (tx_rst_n),
    .rx_axis_tdata     (rx_axis_tdata),
    .rx_axis_tkeep     (rx_axis_tkeep),
    .rx_axis_tvalid    (rx_axis_tvalid),
    .rx_axis_tready    (rx_axis_tready),
    .rx_axis_tlast     (rx_axis_tlast),
    .rx_axis_tuser     (1'b0),
    .tx_axis_tdata     (tx_axis_tdata),
    .tx_axis_tkeep     (tx_axis_tkeep),
    .tx_axis_tvalid    (tx_axis_tvalid),
    .tx_axis_tready    (1'b1),
    .tx_axis_tlast     (tx_axis_tlast),
    .cfg_clear         (cfg_clear),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .time_now          (time_now),
    .sched_valid       (sched_valid),
    .sched_first       (sched_first),
    .sched_data        (sched_data),
    .sched_ready       (sched_ready),
    .desc_valid        (desc_valid),
    .desc_addr         (desc_addr),
    .desc_data         (desc_data),
    .desc_ready        (1'b1),
    .desc_done         (desc_done),
    .verdict_valid     (verdict_valid),
    .verdict_class     (verdict_class),
    .verdict_entry     (verdict_entry),
    .verdict_arrival   (verdict_arrival),
    .verdict_frame     (verdict_frame),
    .verdict_filter    (verdict_filter),
    .verdict_direction (verdict_direction),
    .cap_enable        (1'b0),
    .cap_valid         (cap_valid),
    .cap_first         (cap_first),
    .cap_data          (cap_data),
    .lane_idle         (lane_idle),
    .lane_active       (lane_active),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           (4'd0),
    .scan_out          (scan_out)
  );

  localparam int SECTIONS = 6;

  int unsigned errors;

  // Run the tick count and answer descriptor writes two cycles after each
  // A jump set between two edges is added to the count at the next edge, as a
  // load of TICK would move it.
  logic [1:0]  done_pipe;
  logic [31:0] time_jump;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      time_now  <= 32'h7FFF_F000;
      done_pipe <= '0;
    end else begin
      time_now  <= time_now + 32'd1 + time_jump;
      done_pipe <= {done_pipe[0], desc_valid};
    end
    time_jump = '0;
  end

  assign desc_done = done_pipe[1];

  // Record descriptor writes, frames and verdicts
  int unsigned descriptors;
  int unsigned frames;
  int unsigned missing;
  int unsigned frame_words;
  logic [15:0] frame_eaxc [$];
  logic [63:0] descriptor_words [$];
  bit          receiving;
  logic [2:0]  verdict_classes [$];
  logic [5:0]  verdict_entries [$];
  logic [31:0] verdict_arrivals [$];

  always @(posedge core_clk) begin
    if (core_rst_n && desc_valid) begin
      if (desc_addr[0] == 1'b0) begin
        descriptors++;
        descriptor_words.push_back(desc_data);
      end
    end
    if (core_rst_n && verdict_valid) begin
      verdict_classes.push_back(verdict_class);
      verdict_entries.push_back(verdict_entry);
      verdict_arrivals.push_back(verdict_arrival);
      if (verdict_class == 3'd3) begin
        missing++;
      end else if (!receiving) begin
        $display("ERROR: verdict class %0d with no frame received", verdict_class);
        errors++;
      end
    end
  end

  always @(posedge tx_clk) begin
    if (tx_rst_n && tx_axis_tvalid) begin
      if (frame_words == 2) begin
        frame_eaxc.push_back({tx_axis_tdata[23:16], tx_axis_tdata[31:24]});
      end
      frame_words++;
      if (tx_axis_tlast) begin
        if (frame_words != 5 || tx_axis_tkeep != 8'h3F) begin
          $display("ERROR: frame of %0d words ending with tkeep %02h", frame_words, tx_axis_tkeep);
          errors++;
        end
        frames++;
        frame_words = 0;
      end
    end
  end

  // Register access, driven on the falling edge
  task automatic access(input bit write, input int word, input logic [31:0] data,
                        output logic [31:0] answer);
    @(negedge core_clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr  = 6'(word);
    cfg_wdata = data;
    @(negedge core_clk);
    cfg_valid = 1'b0;
    repeat (2) @(negedge core_clk);
    if (!cfg_ack) begin
      $display("ERROR: no answer from word %0d", word);
      errors++;
    end
    answer = cfg_rdata;
  endtask

  task automatic write_register(input int word, input logic [31:0] data);
    logic [31:0] answer;
    access(1'b1, word, data, answer);
  endtask

  task automatic expect_register(input int word, input logic [31:0] mask,
                                 input logic [31:0] value, input string name);
    logic [31:0] answer;
    access(1'b0, word, 32'd0, answer);
    if ((answer & mask) !== value) begin
      $display("ERROR: %s reads %08h, expected %08h", name, answer & mask, value);
      errors++;
    end
  endtask

  // Send one section as two beats
  task automatic send_section(input logic [63:0] first, input logic [63:0] second);
    @(negedge core_clk);
    sched_valid = 1'b1;
    sched_first = 1'b1;
    sched_data  = first;
    @(posedge core_clk iff sched_ready);
    @(negedge core_clk);
    sched_first = 1'b0;
    sched_data  = second;
    @(posedge core_clk iff sched_ready);
    @(negedge core_clk);
    sched_valid = 1'b0;
  endtask

  // Build a U-plane frame of one section with one PRB
  byte unsigned rx_frame [$];

  task automatic push16(input logic [15:0] value);
    rx_frame.push_back(value[15:8]);
    rx_frame.push_back(value[7:0]);
  endtask

  task automatic build_frame(input logic [15:0] eaxc, input logic [3:0] subframe,
                             input logic [3:0] slot, input logic [3:0] symbol,
                             input logic [11:0] section_id, input logic [7:0] frame_id,
                             input logic [3:0] filter);
    rx_frame.delete();
    for (int i = 0; i < 12; i++) begin
      rx_frame.push_back(8'(i + 1));
    end
    push16(16'hAEFE);
    rx_frame.push_back(8'h10);
    rx_frame.push_back(8'h00);
    push16(16'd42);
    push16(eaxc);
    push16(16'h0000);
    rx_frame.push_back({1'b0, 3'd1, filter});
    rx_frame.push_back(frame_id);
    push16({subframe, 2'b00, slot, 2'b00, symbol});
    push16({section_id, 4'b0000});
    rx_frame.push_back(8'd0);
    rx_frame.push_back(8'd1);
    rx_frame.push_back(8'h91);
    rx_frame.push_back(8'h00);
    for (int b = 0; b < 28; b++) begin
      rx_frame.push_back(8'(b));
    end
  endtask

  // Send words of the frame on the receive port, driven on the falling edge
  task automatic rx_send(input int first_word, input int last_word);
    int words;
    words = (rx_frame.size() + 7) / 8;
    for (int w = first_word; w <= last_word && w < words; w++) begin
      @(negedge rx_clk);
      rx_axis_tdata = '0;
      rx_axis_tkeep = '0;
      for (int b = 0; b < 8; b++) begin
        if (8 * w + b < rx_frame.size()) begin
          rx_axis_tdata[8*b +: 8] = rx_frame[8 * w + b];
          rx_axis_tkeep[b]        = 1'b1;
        end
      end
      rx_axis_tlast  = (w == words - 1);
      rx_axis_tvalid = 1'b1;
      @(posedge rx_clk iff rx_axis_tready);
    end
    @(negedge rx_clk);
    rx_axis_tvalid = 1'b0;
    rx_axis_tlast  = 1'b0;
  endtask

  // Wait for a falling edge in the cycle whose tick count is the target
  task automatic wait_tick(input logic [31:0] target);
    @(negedge core_clk);
    while ($signed(target - time_now) > 0) begin
      @(negedge core_clk);
    end
    if (time_now !== target) begin
      $display("ERROR: tick %0d already passed", target);
      errors++;
    end
  endtask

  // Compare the verdicts since the last clear with the expected count of each class
  task automatic expect_verdicts(input int counts [8], input string name);
    int seen [8];
    for (int c = 0; c < 8; c++) begin
      seen[c] = 0;
    end
    foreach (verdict_classes[i]) begin
      seen[verdict_classes[i]]++;
      $display("tb_lane: %s: verdict class %0d entry %0d arrival %0d", name, verdict_classes[i],
               verdict_entries[i], verdict_arrivals[i]);
    end
    for (int c = 0; c < 8; c++) begin
      if (seen[c] != counts[c]) begin
        $display("ERROR: %s: %0d verdicts of class %0d, expected %0d", name, seen[c], c, counts[c]);
        errors++;
      end
    end
    verdict_classes.delete();
    verdict_entries.delete();
    verdict_arrivals.delete();
  endtask

  logic [63:0] sent_first [SECTIONS];

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("tb_lane: seed %0d", seed);
    errors      = 0;
    descriptors = 0;
    frames      = 0;
    missing     = 0;
    frame_words = 0;
    receiving   = 0;
    time_jump   = '0;
    rx_axis_tdata  = '0;
    rx_axis_tkeep  = '0;
    rx_axis_tvalid = 1'b0;
    rx_axis_tlast  = 1'b0;
    cfg_clear   = 1'b1;
    cfg_valid   = 1'b0;
    cfg_write   = 1'b0;
    cfg_addr    = '0;
    cfg_wdata   = '0;
    sched_valid = 1'b0;
    sched_first = 1'b0;
    sched_data  = '0;
    #200000;
    core_rst_n = 1'b1;
    rx_rst_n   = 1'b1;
    tx_rst_n   = 1'b1;
    repeat (40) @(posedge core_clk);
    cfg_clear = 1'b0;
    repeat (4) @(posedge core_clk);

    $display("tb_lane: configure and start the lane");
    write_register(2, 32'd2000);
    write_register(3, 32'd0);
    write_register(4, 32'd600);
    write_register(5, 32'd300);
    write_register(6, 32'h0D0E0F10);
    write_register(7, 32'h0000_0A0B);
    write_register(8, 32'h33445566);
    write_register(9, 32'h0000_1122);
    write_register(0, 32'd1);
    @(posedge core_clk iff lane_active);
    expect_register(1, 32'h3, 32'd1, "STATUS state");

    $display("tb_lane: send %0d sections", SECTIONS);
    for (int i = 0; i < SECTIONS; i++) begin
      logic [31:0] symbol_tick;
      symbol_tick   = time_now + 32'd2600 + 32'(40 * i);
      sent_first[i] = {7'd0, 1'b0, 4'd1, 4'(i), 4'd3, 4'd2, 8'd7, symbol_tick};
      send_section(sent_first[i], {3'd0, 15'd5, 8'd10, 10'd0, 12'(i), 16'h4000 + 16'(i)});
    end

    $display("tb_lane: wait for the frames and the missing verdicts");
    repeat (4000) @(posedge core_clk);
    expect_register(16, 32'hFFFF_FFFF, SECTIONS, "ISSUED");
    expect_register(17, 32'hFFFF_FFFF, 0, "TABLE_FULL");
    expect_register(18, 32'hFFFF_FFFF, 0, "SKIPPED");
    if (frames != SECTIONS || descriptors != SECTIONS || missing != SECTIONS) begin
      $display("ERROR: %0d frames, %0d descriptors, %0d missing verdicts for %0d sections",
               frames, descriptors, missing, SECTIONS);
      errors++;
    end
    for (int i = 0; i < SECTIONS && i < frame_eaxc.size(); i++) begin
      if (frame_eaxc[i] != 16'h4000 + 16'(i)) begin
        $display("ERROR: frame %0d carries eAxC %04h", i, frame_eaxc[i]);
        errors++;
      end
    end
    for (int i = 0; i < SECTIONS && i < descriptor_words.size(); i++) begin
      if (descriptor_words[i] != sent_first[i]) begin
        $display("ERROR: descriptor %0d is %016h, expected %016h", i, descriptor_words[i],
                 sent_first[i]);
        errors++;
      end
    end

    $display("tb_lane: stop the lane");
    write_register(0, 32'd0);
    repeat (200) @(posedge core_clk);
    expect_register(1, 32'h3F07, 32'h0004, "STATUS after the stop");
    if (!lane_idle || lane_active) begin
      $display("ERROR: lane not idle after the stop");
      errors++;
    end

    // Jump 2^22 ahead 100 ticks before a section's symbol tick
    // The rest of the frame is sent six cycles ahead of the jump, so that its
    // header is read two cycles after it. With this symbol tick the sweep
    // reaches the entry several cycles later, so the header meets the entry
    // before the sweep has closed it.
    $display("tb_lane: a jump of 2^22 ticks 100 ticks before the symbol tick");
    receiving = 1;
    verdict_classes.delete();
    verdict_entries.delete();
    verdict_arrivals.delete();
    write_register(2, 32'd1000);
    write_register(4, 32'd500);
    write_register(5, 32'd200);
    write_register(0, 32'd1);
    @(posedge core_clk iff lane_active);
    begin
      logic [31:0] symbol_tick;
      symbol_tick = time_now + 32'd1412;
      send_section({7'd0, 1'b0, 4'd1, 4'd4, 4'd3, 4'd2, 8'd7, symbol_tick},
                   {3'd0, 15'd5, 8'd10, 10'd0, 12'h021, 16'h5000});
      build_frame(16'h5000, 4'd2, 4'd3, 4'd4, 12'h021, 8'd7, 4'd1);
      rx_send(0, 2);
      wait_tick(symbol_tick - 32'd106);
      fork
        rx_send(3, 7);
      join_none
      wait_tick(symbol_tick - 32'd100);
      time_jump = 32'd1 << 22;
      wait fork;
      repeat (300) @(posedge core_clk);
      foreach (verdict_classes[i]) begin
        if (verdict_classes[i] == 3'd4 && $signed(verdict_arrivals[i] - symbol_tick) <= 700) begin
          $display("ERROR: the header arrived at %0d, before the jump", verdict_arrivals[i]);
          errors++;
        end
      end
      expect_verdicts('{0, 0, 0, 1, 1, 0, 0, 0}, "jump of 2^22");
      expect_register(1, 32'h3F03, 32'h0001, "STATUS after the jump of 2^22");
    end

    // Jump back 510 ticks 3 ticks before a section's end
    // The first close limit after the jump then has the low bits of the
    // entry's symbol tick, while the entry is near its end.
    $display("tb_lane: a jump back of 510 ticks 3 ticks before the end");
    begin
      logic [31:0] symbol_tick;
      symbol_tick = time_now + 32'd1400;
      send_section({7'd0, 1'b0, 4'd1, 4'd5, 4'd3, 4'd2, 8'd7, symbol_tick},
                   {3'd0, 15'd5, 8'd10, 10'd0, 12'h022, 16'h5001});
      build_frame(16'h5001, 4'd2, 4'd3, 4'd5, 12'h022, 8'd7, 4'd1);
      rx_send(0, 2);
      wait_tick(symbol_tick + 32'd697);
      time_jump = -32'sd510;
      rx_send(3, 7);
      repeat (800) @(posedge core_clk);
      foreach (verdict_classes[i]) begin
        if (verdict_classes[i] == 3'd0 && $signed(verdict_arrivals[i] - symbol_tick) > 500) begin
          $display("ERROR: the header arrived at %0d, before the jump", verdict_arrivals[i]);
          errors++;
        end
      end
      expect_verdicts('{1, 0, 0, 0, 0, 0, 0, 0}, "jump back of 510");
      expect_register(1, 32'h3F03, 32'h0001, "STATUS after the jump back");
    end

    // Jump 2^23 + 1,000 ahead while a stopped lane drains
    $display("tb_lane: a jump of 2^23 + 1,000 ticks while the stopped lane drains");
    write_register(2, 32'd2000);
    write_register(4, 32'd1000);
    write_register(5, 32'd500);
    begin
      logic [31:0] symbol_tick;
      symbol_tick = time_now + 32'd2400;
      send_section({7'd0, 1'b0, 4'd1, 4'd6, 4'd3, 4'd2, 8'd7, symbol_tick},
                   {3'd0, 15'd5, 8'd10, 10'd0, 12'h023, 16'h5002});
      wait_tick(symbol_tick - 32'd1900);
      write_register(0, 32'd0);
      expect_register(1, 32'h3F03, 32'h0102, "STATUS draining with one entry");
      wait_tick(symbol_tick + 32'd600);
      time_jump = (32'd1 << 23) + 32'd1000;
      repeat (300) @(posedge core_clk);
      expect_verdicts('{0, 0, 0, 1, 0, 0, 0, 0}, "jump of 2^23 + 1,000");
      expect_register(1, 32'h3F07, 32'h0004, "STATUS after the jump of 2^23 + 1,000");
    end

    if (errors == 0) begin
      $display("PASS tb_lane seed %0d", seed);
    end else begin
      $display("FAIL tb_lane seed %0d: %0d errors", seed, errors);
      $error("tb_lane failed");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #1ms;
    $display("FAIL tb_lane: time-out");
    $error("tb_lane timed out");
    $finish;
  end

endmodule
