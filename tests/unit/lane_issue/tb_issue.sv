// Schedule queue and issue timing testbench

`timescale 1ps/1ps

module tb_issue;

  int unsigned seed;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #407 clk = ~clk;

  logic [31:0] time_now;
  logic [21:0] advance;
  logic [1:0]  lane_state;
  logic        sched_valid;
  logic        sched_first;
  logic [63:0] sched_data;
  logic        sched_ready;
  logic        table_free;
  logic        alloc_valid;
  logic [39:0] alloc_key;
  logic [9:0]  alloc_start_prb;
  logic [7:0]  alloc_num_prb;
  logic [31:0] alloc_symbol_tick;
  logic [63:0] alloc_descriptor;
  logic        message_valid;
  logic        message_ready;
  logic [24:0] message_fields;
  logic [60:0] message_section;
  logic        issued;
  logic        table_full;
  logic        skipped;
  logic        drain_discarded;
  logic        issue_idle;

  due_lane_issue dut (
    .clk                (clk),
    .rst                (rst),
    .time_now           (time_now),
    .advance            (advance),
    .lane_state         (lane_state),
    .sched_valid        (sched_valid),
    .sched_first        (sched_first),
    .sched_data         (sched_data),
    .sched_ready        (sched_ready),
    .table_free         (table_free),
    .alloc_valid        (alloc_valid),
    .alloc_key          (alloc_key),
    .alloc_start_prb    (alloc_start_prb),
    .alloc_num_prb      (alloc_num_prb),
    .alloc_symbol_tick  (alloc_symbol_tick),
    .alloc_descriptor   (alloc_descriptor),
    .message_valid      (message_valid),
    .message_ready      (message_ready),
    .message_fields     (message_fields),
    .message_section    (message_section),
    .issued             (issued),
    .table_full         (table_full),
    .skipped            (skipped),
    .drain_discarded    (drain_discarded),
    .issue_idle         (issue_idle)
  );

  // Run the tick count across the 32-bit wrap
  always @(posedge clk) begin
    time_now <= time_now + 32'd1;
  end

  // Sections sent, keyed by eAxC ID, in the order sent
  typedef struct {
    logic [63:0] first;
    logic [63:0] second;
    logic [31:0] issue_tick;
    bit          flushed;
  } section_t;

  section_t    sent[$];
  section_t    to_send[$];
  int unsigned errors;
  int unsigned count_sent;
  int unsigned count_issued;
  int unsigned count_full;
  int unsigned count_skipped;
  int unsigned count_discarded;
  int unsigned count_flushed;
  int unsigned count_markers;
  int unsigned exact_checks;
  bit          expect_exact;
  bit          skip_seen;
  bit          issue_seen_late;
  int          busy_min;
  int          busy_max;
  int          free_percent;

  function automatic section_t make_section(input int signed lead, input int unsigned id);
    section_t s;
    logic [31:0] symbol_tick;
    symbol_tick  = time_now + 32'(lead) + {10'd0, advance};
    s.first      = {7'd0, 1'($urandom), 4'($urandom), 4'($urandom_range(13)),
                    4'($urandom_range(15)), 4'($urandom_range(9)), 8'($urandom), symbol_tick};
    s.second     = {3'd0, 15'($urandom), 8'($urandom_range(1, 255)), 10'($urandom),
                    12'($urandom), 16'(id)};
    s.issue_tick = symbol_tick - {10'd0, advance};
    s.flushed    = 1'b0;
    return s;
  endfunction

  // Make a marker, whose beats have bit 63 set
  function automatic section_t make_marker();
    section_t s;
    s.first      = {1'b1, 63'd0};
    s.second     = {1'b1, 63'd0};
    s.issue_tick = '0;
    s.flushed    = 1'b0;
    return s;
  endfunction

  // Send queued sections as two beats each, as the top does
  // The lane takes a second beat whatever its ready says. A marker flushes the
  // sections sent ahead of it.
  always @(posedge clk) begin
    if (rst) begin
      sched_valid <= 1'b0;
      sched_first <= 1'b0;
    end else if (sched_valid && !sched_first) begin
      sched_valid <= 1'b0;
      if (to_send[0].first[63]) begin
        void'(to_send.pop_front());
        count_markers++;
        foreach (sent[i]) begin
          sent[i].flushed = 1'b1;
        end
      end else begin
        sent.push_back(to_send.pop_front());
        count_sent++;
      end
      if (to_send.size() != 0 && $urandom_range(1)) begin
        sched_valid <= 1'b1;
        sched_first <= 1'b1;
        sched_data  <= to_send[0].first;
      end
    end else if (sched_valid && sched_ready) begin
      sched_first <= 1'b0;
      sched_data  <= to_send[0].second;
    end else if (!sched_valid && to_send.size() != 0) begin
      sched_valid <= 1'b1;
      sched_first <= 1'b1;
      sched_data  <= to_send[0].first;
    end
  end

  // Model the message builder and the match table
  int busy;

  always @(posedge clk) begin
    if (rst) begin
      busy          <= 0;
      message_ready <= 1'b1;
    end else if (message_valid && message_ready) begin
      busy          <= $urandom_range(busy_min, busy_max);
      message_ready <= (busy_max == 0);
    end else if (busy > 1) begin
      busy <= busy - 1;
    end else begin
      busy          <= 0;
      message_ready <= 1'b1;
    end
    table_free <= ($urandom_range(99) < free_percent);
  end

  // Check every outcome against the section at the head
  always @(posedge clk) begin
    if (!rst) begin
      check_outcome();
    end
  end

  task automatic check_outcome();
    section_t    head;
    int signed   lateness;
    int unsigned outcomes;
    outcomes = issued + table_full + skipped + drain_discarded;
    if (outcomes > 1) begin
      $display("ERROR: %0d outcomes in one cycle", outcomes);
      errors++;
    end
    if (alloc_valid != issued || message_valid != issued) begin
      $display("ERROR: allocation, message and issue count disagree");
      errors++;
    end
    if (alloc_valid && !table_free) begin
      $display("ERROR: allocation without a free entry");
      errors++;
    end
    if (drain_discarded) begin
      count_discarded++;
      if (lane_state == 2'd1) begin
        $display("ERROR: section discarded while active");
        errors++;
      end
      if (sent.size() != 0) begin
        void'(sent.pop_front());
      end
      return;
    end
    if (outcomes == 0) begin
      return;
    end
    if (sent.size() == 0) begin
      $display("ERROR: outcome with no section held");
      errors++;
      return;
    end
    head     = sent.pop_front();
    lateness = int'(time_now - head.issue_tick);
    if (issued) begin
      count_issued++;
      if (alloc_descriptor != head.first || alloc_symbol_tick != head.first[31:0] ||
          alloc_key != {head.second[15:0], head.first[43:40], head.first[47:44],
                        head.first[51:48], head.second[27:16]} ||
          alloc_start_prb != head.second[37:28] || alloc_num_prb != head.second[45:38] ||
          message_fields != head.first[56:32] || message_section != head.second[60:0]) begin
        $display("ERROR: issued fields differ from section %0d", head.second[15:0]);
        errors++;
      end
      if (lateness < 0 || lateness > 1024) begin
        $display("ERROR: section %0d issued %0d ticks after its issue tick",
                 head.second[15:0], lateness);
        errors++;
      end
      if (expect_exact) begin
        exact_checks++;
        if (lateness != 0) begin
          $display("ERROR: section %0d issued %0d ticks late in the timing phase",
                   head.second[15:0], lateness);
          errors++;
        end
      end
      if (lateness >= 1000) begin
        issue_seen_late = 1'b1;
      end
    end
    if (table_full) begin
      count_full++;
      if (table_free || lateness < 0 || lateness > 1024) begin
        $display("ERROR: table full reported with lateness %0d", lateness);
        errors++;
      end
    end
    if (head.flushed) begin
      if (!skipped) begin
        $display("ERROR: section %0d held ahead of a marker was not skipped", head.second[15:0]);
        errors++;
      end
      count_flushed++;
      count_skipped++;
      return;
    end
    if (skipped) begin
      count_skipped++;
      skip_seen = 1'b1;
      if (lateness <= 1024) begin
        $display("ERROR: section %0d skipped at lateness %0d", head.second[15:0], lateness);
        errors++;
      end
    end
  endtask

  // Wait until every section sent has an outcome
  task automatic drain();
    @(posedge clk iff (to_send.size() == 0 && !sched_valid));
    @(posedge clk iff (sent.size() == 0 && issue_idle));
    repeat (4) @(posedge clk);
  endtask

  int unsigned next_id;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("tb_issue: seed %0d", seed);
    errors          = 0;
    count_sent      = 0;
    count_issued    = 0;
    count_full      = 0;
    count_skipped   = 0;
    count_discarded = 0;
    count_flushed   = 0;
    count_markers   = 0;
    exact_checks    = 0;
    expect_exact    = 1'b0;
    skip_seen       = 1'b0;
    issue_seen_late = 1'b0;
    next_id         = 1;
    busy_min        = 0;
    busy_max        = 0;
    free_percent    = 100;
    time_now        = 32'hFFFF_F000 + $urandom_range(0, 2048);
    advance         = $urandom_range(1, 22'h3F_FFFF);
    lane_state      = 2'd1;
    sched_data      = '0;

    repeat (10) @(posedge clk);
    if (sched_ready !== 1'b0) begin
      $display("ERROR: sched_ready high in reset");
      errors++;
    end
    rst <= 1'b0;
    repeat (5) @(posedge clk);

    // Sections on time, each issued at its issue tick
    $display("tb_issue: timing across the tick wrap, advance %0d", advance);
    expect_exact = 1'b1;
    begin
      int signed lead;
      lead = 200;
      for (int i = 0; i < 60; i++) begin
        to_send.push_back(make_section(lead, next_id++));
        lead += $urandom_range(12, 40);
        if (i % 8 == 7) begin
          repeat ($urandom_range(600, 800)) @(posedge clk);
          lead = 200;
        end
      end
    end
    drain();
    expect_exact = 1'b0;

    // Sections around the skip limit
    $display("tb_issue: skip limit");
    for (int late = 1015; late <= 1035; late++) begin
      to_send.push_back(make_section(-late, next_id++));
      drain();
    end
    if (!skip_seen || !issue_seen_late) begin
      $display("ERROR: the skip limit was not seen from both sides");
      errors++;
    end

    // Random load with a busy builder and a partly full table
    $display("tb_issue: random load");
    busy_min     = 4;
    busy_max     = 20;
    free_percent = 70;
    for (int i = 0; i < 400; i++) begin
      to_send.push_back(make_section($urandom_range(0, 1) ? $urandom_range(0, 2500) :
                                     -$urandom_range(0, 1500), next_id++));
      repeat ($urandom_range(0, 12)) @(posedge clk);
    end
    drain();

    // Table full on every due section
    $display("tb_issue: table full");
    busy_min     = 0;
    busy_max     = 0;
    free_percent = 0;
    for (int i = 0; i < 10; i++) begin
      to_send.push_back(make_section(100 + 5 * i, next_id++));
    end
    drain();
    free_percent = 100;

    // A marker drops the sections held ahead of it, and the next is on time
    $display("tb_issue: marker");
    for (int i = 0; i < 3; i++) begin
      to_send.push_back(make_section(5000 + i, next_id++));
    end
    to_send.push_back(make_marker());
    to_send.push_back(make_section(400, next_id++));
    expect_exact = 1'b1;
    drain();
    expect_exact = 1'b0;
    if (count_flushed != 3 || count_markers != 1) begin
      $display("ERROR: %0d sections flushed by %0d markers, not 3 by 1", count_flushed, count_markers);
      errors++;
    end

    // Stop with sections held and more arriving
    $display("tb_issue: drain on stop");
    begin
      int unsigned issued_before;
      issued_before = count_issued;
      for (int i = 0; i < 8; i++) begin
        to_send.push_back(make_section(20000 + i, next_id++));
      end
      repeat (40) @(posedge clk);
      lane_state <= 2'd2;
      drain();
      lane_state <= 2'd0;
      for (int i = 0; i < 3; i++) begin
        to_send.push_back(make_section(100, next_id++));
      end
      drain();
      if (count_issued != issued_before) begin
        $display("ERROR: sections issued after the stop");
        errors++;
      end
      lane_state <= 2'd1;
    end

    $display("tb_issue: sent %0d issued %0d table full %0d skipped %0d discarded %0d exact %0d",
             count_sent, count_issued, count_full, count_skipped, count_discarded, exact_checks);
    if (count_sent != count_issued + count_full + count_skipped + count_discarded) begin
      $display("ERROR: outcomes do not add up to the sections sent");
      errors++;
    end
    if (exact_checks != 61 || count_full < 10 || count_discarded < 11) begin
      $display("ERROR: a phase did not reach its cases");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_issue seed %0d", seed);
    end else begin
      $display("FAIL tb_issue seed %0d: %0d errors", seed, errors);
      $error("tb_issue failed");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #1ms;
    $display("FAIL tb_issue: time-out");
    $error("tb_issue timed out");
    $finish;
  end

endmodule
