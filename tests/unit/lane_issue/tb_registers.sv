// Lane registers testbench

`timescale 1ps/1ps

module tb_registers;

  int unsigned seed;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #407 clk = ~clk;

  logic        cfg_clear;
  logic        cfg_valid;
  logic        cfg_write;
  logic [5:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        control_active;
  logic [21:0] advance;
  logic [21:0] window_min;
  logic [21:0] window_max;
  logic [19:0] late_grace;
  logic [47:0] destination_mac;
  logic [47:0] source_mac;
  logic [15:0] vlan_tag;
  logic        vlan_enable;
  logic [1:0]  lane_state;
  logic        lane_idle;
  logic [5:0]  valid_entries;
  logic [7:0]  events;

  due_lane_registers dut (
    .clk              (clk),
    .rst              (rst),
    .cfg_clear        (cfg_clear),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .control_active   (control_active),
    .advance          (advance),
    .window_min       (window_min),
    .window_max       (window_max),
    .late_grace       (late_grace),
    .destination_mac  (destination_mac),
    .source_mac       (source_mac),
    .vlan_tag         (vlan_tag),
    .vlan_enable      (vlan_enable),
    .lane_state       (lane_state),
    .lane_idle        (lane_idle),
    .valid_entries    (valid_entries),
    .issued           (events[0]),
    .table_full       (events[1]),
    .skipped          (events[2]),
    .drain_discarded  (events[3]),
    .inactive_frame   (events[4]),
    .rx_reset_frame   (events[5]),
    .other_frame      (events[6]),
    .tx_reset_message (events[7])
  );

  // Writable bits of each word address, zero where nothing is writable
  function automatic logic [31:0] writable(input int word);
    case (word)
      0:       return 32'h0000_0001;
      2, 3, 4: return 32'h003F_FFFF;
      5:       return 32'h000F_FFFF;
      6, 8:    return 32'hFFFF_FFFF;
      7, 9:    return 32'h0000_FFFF;
      10:      return 32'h0001_FFFF;
      default: return 32'h0000_0000;
    endcase
  endfunction

  logic [31:0] model [64];
  int unsigned counts [8];
  int unsigned errors;
  longint      ack_due [$];

  // Every answer comes exactly three cycles after its request
  always @(negedge clk) begin
    if (cfg_ack) begin
      if (ack_due.size() == 0 || ack_due[0] != $time) begin
        $display("ERROR: answer at %0t not three cycles after a request", $time);
        errors++;
      end else begin
        void'(ack_due.pop_front());
      end
    end else if (ack_due.size() != 0 && ack_due[0] == $time) begin
      $display("ERROR: no answer at %0t", $time);
      errors++;
      void'(ack_due.pop_front());
    end
  end

  // Drive and sample on the falling edge, away from the registers' edge
  task automatic access(input bit write, input int word, input logic [31:0] data,
                        output logic [31:0] answer);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr  = 6'(word);
    cfg_wdata = data;
    ack_due.push_back($time + 3 * 814);
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_addr  = 6'($urandom);
    cfg_wdata = $urandom;
    repeat (2) @(negedge clk);
    if (!cfg_ack) begin
      $display("ERROR: no answer three cycles after the request to word %0d", word);
      errors++;
    end
    answer = cfg_rdata;
    repeat ($urandom_range(0, 2)) @(negedge clk);
  endtask

  function automatic logic [31:0] expected_read(input int word);
    if (word == 1) begin
      return {18'd0, valid_entries, 5'd0, lane_idle, lane_state};
    end
    if (word >= 16 && word < 24) begin
      return counts[word - 16];
    end
    return model[word] & writable(word);
  endfunction

  task automatic check_all_reads(input string phase);
    logic [31:0] answer;
    for (int word = 0; word < 64; word++) begin
      access(1'b0, word, $urandom, answer);
      if (answer !== expected_read(word)) begin
        $display("ERROR: %s: word %0d reads %08h, expected %08h", phase, word, answer,
                 expected_read(word));
        errors++;
      end
    end
  endtask

  task automatic check_outputs();
    if (control_active !== model[0][0] || advance !== model[2][21:0] ||
        window_min !== model[3][21:0] || window_max !== model[4][21:0] ||
        late_grace !== model[5][19:0] ||
        destination_mac !== {model[7][15:0], model[6]} ||
        source_mac !== {model[9][15:0], model[8]} ||
        vlan_tag !== model[10][15:0] || vlan_enable !== model[10][16]) begin
      $display("ERROR: configuration outputs differ from the registers written");
      errors++;
    end
  endtask

  // Pulse random counter events and count them
  bit pulsing;
  bit pulsing_all;
  bit pulsing_once;

  always @(posedge clk) begin
    if (pulsing_all || pulsing_once) begin
      events <= 8'hFF;
    end else if (pulsing) begin
      events <= 8'($urandom) & 8'($urandom);
    end else begin
      events <= '0;
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      for (int i = 0; i < 8; i++) begin
        counts[i] += events[i];
      end
    end
  end

  initial begin
    logic [31:0] answer;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("tb_registers: seed %0d", seed);
    errors        = 0;
    pulsing       = 1'b0;
    pulsing_all   = 1'b0;
    pulsing_once  = 1'b0;
    cfg_valid     = 1'b0;
    cfg_write     = 1'b0;
    cfg_addr      = '0;
    cfg_wdata     = '0;
    cfg_clear     = 1'b1;
    lane_state    = 2'd2;
    lane_idle     = 1'b1;
    valid_entries = 6'd37;
    foreach (model[i]) model[i] = '0;
    foreach (counts[i]) counts[i] = 0;
    repeat (8) @(posedge clk);
    rst       <= 1'b0;
    cfg_clear <= 1'b0;
    repeat (4) @(posedge clk);

    $display("tb_registers: reads after the clear");
    check_all_reads("after clear");

    $display("tb_registers: writes to every word, with counter events");
    pulsing = 1'b1;
    for (int word = 0; word < 64; word++) begin
      logic [31:0] data;
      data = $urandom;
      access(1'b1, word, data, answer);
      model[word] = data;
    end
    pulsing = 1'b0;
    repeat (4) @(posedge clk);
    check_outputs();
    lane_state    = 2'd1;
    lane_idle     = 1'b0;
    valid_entries = 6'd5;
    check_all_reads("after writes");

    $display("tb_registers: core reset keeps the configuration");
    rst <= 1'b1;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    foreach (counts[i]) counts[i] = 0;
    repeat (2) @(posedge clk);
    check_all_reads("after core reset");

    $display("tb_registers: clear keeps the counters");
    pulsing = 1'b1;
    repeat (50) @(posedge clk);
    pulsing = 1'b0;
    repeat (2) @(posedge clk);
    cfg_clear <= 1'b1;
    @(posedge clk);
    cfg_clear <= 1'b0;
    foreach (model[i]) model[i] = '0;
    repeat (3) @(posedge clk);
    check_outputs();
    check_all_reads("after clear");

    $display("tb_registers: counters across the carry between their halves");
    pulsing_all = 1'b1;
    repeat (65536 + $urandom_range(0, 200)) @(posedge clk);
    pulsing_all = 1'b0;
    repeat (4) @(posedge clk);
    check_all_reads("after the carry");

    // The top byte takes its first carry only after 2^24 events, which the block testbench cannot
    // reach, so one seed counts that far
    if (seed == 1) begin
      $display("tb_registers: counters across the carry into their top byte");
      pulsing_all = 1'b1;
      repeat ((1 << 24) + $urandom_range(0, 200)) @(posedge clk);
      pulsing_all = 1'b0;
      repeat (4) @(posedge clk);
      check_all_reads("after the carry into the top byte");
    end

    // Step each counter through a full low byte one event at a time
    $display("tb_registers: single events across a byte boundary");
    for (int step = 0; step < 260; step++) begin
      logic [31:0] answer;
      @(negedge clk);
      pulsing_once = 1'b1;
      @(negedge clk);
      pulsing_once = 1'b0;
      repeat (3) @(negedge clk);
      for (int i = 0; i < 8; i++) begin
        access(1'b0, 16 + i, 32'd0, answer);
        if (answer !== counts[i]) begin
          $display("ERROR: counter %0d reads %08h, expected %08h", i, answer, counts[i]);
          errors++;
        end
      end
    end

    repeat (2) @(negedge clk);
    if (ack_due.size() != 0) begin
      $display("ERROR: %0d answers missing", ack_due.size());
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_registers seed %0d", seed);
    end else begin
      $display("FAIL tb_registers seed %0d: %0d errors", seed, errors);
      $error("tb_registers failed");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #20ms;
    $display("FAIL tb_registers: time-out");
    $error("tb_registers timed out");
    $finish;
  end

endmodule
