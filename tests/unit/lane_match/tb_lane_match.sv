// Match path unit testbench

module tb_lane_match;

  parameter int MATCH_ENTRIES = 32;

  localparam int MAX_SECTIONS = 4096;

  localparam int ON_TIME   = 0;
  localparam int EARLY     = 1;
  localparam int LATE      = 2;
  localparam int MISSING   = 3;
  localparam int UNMATCHED = 4;
  localparam int MISMATCH  = 5;
  localparam int MALFORMED = 6;
  localparam int AMBIGUOUS = 7;

  // Ports of the match path
  logic        clk;
  logic        rst;
  logic [31:0] time_now;
  logic [21:0] window_min;
  logic [21:0] window_max;
  logic [19:0] late_grace;
  logic        hdr_valid;
  logic        hdr_malformed;
  logic [39:0] hdr_key;
  logic [9:0]  hdr_start_prb;
  logic [7:0]  hdr_num_prb;
  logic [7:0]  hdr_comp;
  logic [7:0]  hdr_frame;
  logic [3:0]  hdr_filter;
  logic        hdr_direction;
  logic [31:0] hdr_arrival;
  logic        prb_credit;
  logic        section_end;
  logic        table_free;
  logic        alloc_valid;
  logic [39:0] alloc_key;
  logic [9:0]  alloc_start_prb;
  logic [7:0]  alloc_num_prb;
  logic [31:0] alloc_symbol_tick;
  logic [63:0] alloc_descriptor;
  logic [5:0]  valid_entries;
  logic        table_empty;
  logic        desc_valid;
  logic [6:0]  desc_addr;
  logic [63:0] desc_data;
  logic        desc_ready;
  logic        desc_done;
  logic        verdict_valid;
  logic [2:0]  verdict_class;
  logic [5:0]  verdict_entry;
  logic [31:0] verdict_arrival;
  logic [7:0]  verdict_frame;
  logic [3:0]  verdict_filter;
  logic        verdict_direction;
  logic        match_idle;

  due_lane_matcher #(
    .MATCH_ENTRIES (MATCH_ENTRIES)
  ) dut (
    .clk               (clk),
    .rst               (rst),
    .time_now          (time_now),
    .window_min        (window_min),
    .window_max        (window_max),
    .late_grace        (late_grace),
    .hdr_valid         (hdr_valid),
    .hdr_malformed     (hdr_malformed),
    .hdr_key           (hdr_key),
    .hdr_start_prb     (hdr_start_prb),
    .hdr_num_prb       (hdr_num_prb),
    .hdr_comp          (hdr_comp),
    .hdr_frame         (hdr_frame),
    .hdr_filter        (hdr_filter),
    .hdr_direction     (hdr_direction),
    .hdr_arrival       (hdr_arrival),
    .prb_credit        (prb_credit),
    .section_end       (section_end),
    .table_free        (table_free),
    .alloc_valid       (alloc_valid),
    .alloc_key         (alloc_key),
    .alloc_start_prb   (alloc_start_prb),
    .alloc_num_prb     (alloc_num_prb),
    .alloc_symbol_tick (alloc_symbol_tick),
    .alloc_descriptor  (alloc_descriptor),
    .valid_entries     (valid_entries),
    .table_empty       (table_empty),
    .desc_valid        (desc_valid),
    .desc_addr         (desc_addr),
    .desc_data         (desc_data),
    .desc_ready        (desc_ready),
    .desc_done         (desc_done),
    .verdict_valid     (verdict_valid),
    .verdict_class     (verdict_class),
    .verdict_entry     (verdict_entry),
    .verdict_arrival   (verdict_arrival),
    .verdict_frame     (verdict_frame),
    .verdict_filter    (verdict_filter),
    .verdict_direction (verdict_direction),
    .match_idle        (match_idle)
  );

  // Model of the issued sections
  typedef struct {
    logic [39:0] key;
    int          start_prb;
    int          num_prb;
    logic [31:0] symbol;
    logic [63:0] descriptor;
    int          index;
    longint      done_cycle;
    bit          received;
    logic [23:0] first_offset;
    logic [23:0] last_offset;
    int          prbs;
    bit          early;
    bit          late;
    bit          mismatch;
    bit          missing_seen;
    bit          record_seen;
    bit          freed;
    longint      busy_until;
  } section_t;

  section_t    sections [MAX_SECTIONS];
  int          section_count;
  int          index_owner [64];
  int          alloc_order [$];
  int          owner;

  // Expected header verdicts, by cycle
  typedef struct {
    bit          valid;
    int          verdict;
    int          entry;
    logic [31:0] arrival;
    logic [7:0]  frame;
    logic [3:0]  filter;
    logic        direction;
  } expected_t;

  expected_t   expected [8];

  // Writes taken and waiting for their done pulse
  longint      done_due [$];
  logic [6:0]  done_addr [$];

  // Run state
  longint      cycle;
  logic [31:0] tick;
  int          errors;
  int          class_count [8];
  int          desc_ready_mode;
  string       test_name;
  int          predicted [$];
  longint      header_verdicts;
  longint      first_verdict_cycle;
  longint      last_verdict_cycle;
  bit          running;
  event        cycle_done;

  // Requests for the coming cycle
  bit          req_header;
  bit          req_malformed;
  logic [39:0] req_key;
  int          req_start_prb;
  int          req_num_prb;
  logic [7:0]  req_comp;
  logic [7:0]  req_frame;
  logic [3:0]  req_filter;
  logic        req_direction;
  bit          req_prb;
  bit          req_end;
  int          req_alloc;
  bit          alloc_was_taken;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d tick %0d: %s", cycle, tick, message);
    end
  endtask

  function automatic int window_end();
    return int'(window_max) + int'(late_grace);
  endfunction

  function automatic logic [39:0] make_key(input int eaxc, input int subframe, input int slot,
                                           input int symbol, input int section_id);
    return {16'(eaxc), 4'(subframe), 4'(slot), 4'(symbol), 12'(section_id)};
  endfunction

  // Add a section to the model and return its number
  function automatic int new_section(input logic [39:0] key, input int start_prb, input int num_prb,
                                     input logic [31:0] symbol, input logic [7:0] frame,
                                     input logic [3:0] filter, input logic direction);
    int id;
    id = section_count;
    section_count++;
    sections[id].key          = key;
    sections[id].start_prb    = start_prb;
    sections[id].num_prb      = num_prb;
    sections[id].symbol       = symbol;
    sections[id].descriptor   = {7'd0, direction, filter, key[15:12], key[19:16], key[23:20], frame, symbol};
    sections[id].index        = -1;
    sections[id].done_cycle   = -1;
    sections[id].received     = 0;
    sections[id].first_offset = '0;
    sections[id].last_offset  = '0;
    sections[id].prbs         = 0;
    sections[id].early        = 0;
    sections[id].late         = 0;
    sections[id].mismatch     = 0;
    sections[id].missing_seen = 0;
    sections[id].record_seen  = 0;
    sections[id].freed        = 0;
    sections[id].busy_until   = -1;
    return id;
  endfunction

  // An open section: descriptor done a cycle ago, not past its window end at this arrival
  function automatic bit open_at(input int id, input logic [31:0] arrival);
    if (sections[id].done_cycle < 0 || sections[id].done_cycle >= cycle) begin
      return 0;
    end
    if (sections[id].record_seen) begin
      return 0;
    end
    return $signed(arrival - sections[id].symbol) <= window_end();
  endfunction

  // Judge a header as the specification does
  task automatic model_header();
    logic [31:0] arrival;
    int          hits;
    int          hit_id;
    int          verdict;
    int          entry;
    logic [31:0] offset;
    bit          range_ok;
    int          slot;

    arrival = tick - 32'd1;
    hits    = 0;
    hit_id  = -1;
    entry   = 0;
    if (req_malformed) begin
      verdict = MALFORMED;
    end else begin
      for (int id = 0; id < section_count; id++) begin
        if (sections[id].key == req_key && open_at(id, arrival)) begin
          hits++;
          hit_id = id;
        end
      end
      if (hits == 0) begin
        verdict = UNMATCHED;
      end else if (hits > 1) begin
        verdict = AMBIGUOUS;
      end else begin
        offset = arrival - sections[hit_id].symbol;
        range_ok = (req_start_prb >= sections[hit_id].start_prb)
              && (req_start_prb + req_num_prb <= sections[hit_id].start_prb + sections[hit_id].num_prb);
        if (!range_ok || req_comp != 8'h91) begin
          verdict = MISMATCH;
        end else if ($signed(offset) < $signed({10'd0, window_min})) begin
          verdict = EARLY;
        end else if ($signed(offset) <= $signed({10'd0, window_max})) begin
          verdict = ON_TIME;
        end else begin
          verdict = LATE;
        end
        entry = sections[hit_id].index;
        if (!sections[hit_id].received) begin
          sections[hit_id].first_offset = offset[23:0];
        end
        sections[hit_id].received    = 1;
        sections[hit_id].last_offset = offset[23:0];
        sections[hit_id].early       |= (verdict == EARLY);
        sections[hit_id].late        |= (verdict == LATE);
        sections[hit_id].mismatch    |= (verdict == MISMATCH);
        sections[hit_id].busy_until   = cycle + 4;
      end
    end
    owner = (verdict <= LATE || verdict == MISMATCH) ? hit_id : -1;
    predicted.push_back(verdict);

    slot = int'((cycle + 4) % 8);
    if (expected[slot].valid) begin
      fail("two header verdicts expected in one cycle");
    end
    expected[slot].valid     = 1;
    expected[slot].verdict   = verdict;
    expected[slot].entry     = entry;
    expected[slot].arrival   = arrival;
    expected[slot].frame     = req_frame;
    expected[slot].filter    = req_filter;
    expected[slot].direction = req_direction;
  endtask

  // Check a desc write taken in this cycle
  task automatic check_write();
    int id;
    int index;
    logic [63:0] record;

    index = int'(desc_addr[6:1]);
    if (index >= MATCH_ENTRIES) begin
      fail($sformatf("write to entry %0d", index));
      return;
    end
    if (!desc_addr[0]) begin
      if (alloc_order.size() == 0) begin
        fail("descriptor write with no allocation");
        return;
      end
      id = alloc_order.pop_front();
      if (desc_data !== sections[id].descriptor) begin
        fail($sformatf("descriptor %h, expected %h", desc_data, sections[id].descriptor));
      end
      if (index_owner[index] != -1) begin
        fail($sformatf("entry %0d reused before its record was done", index));
      end
      index_owner[index] = id;
      sections[id].index = index;
    end else begin
      id = index_owner[index];
      if (id < 0) begin
        fail($sformatf("record write to free entry %0d", index));
        return;
      end
      if (sections[id].record_seen) begin
        fail($sformatf("second record of entry %0d", index));
      end
      sections[id].record_seen = 1;
      if ($signed(tick - 32'd2 - sections[id].symbol) <= window_end()) begin
        fail($sformatf("entry %0d retired before its window end", index));
      end
      if (cycle <= sections[id].busy_until) begin
        fail($sformatf("entry %0d retired while in flight", index));
      end
      if (id == owner) begin
        fail($sformatf("entry %0d retired during its section", index));
      end
      if (sections[id].prbs == 0 && !sections[id].missing_seen) begin
        fail($sformatf("record of entry %0d before its missing verdict", index));
      end
      record = {3'b000, sections[id].mismatch, sections[id].late, sections[id].early,
                sections[id].received, 9'(sections[id].prbs),
                sections[id].received ? sections[id].last_offset : 24'd0,
                sections[id].received ? sections[id].first_offset : 24'd0};
      if (desc_data !== record) begin
        fail($sformatf("record of entry %0d is %h, expected %h", index, desc_data, record));
      end
    end
    done_due.push_back(cycle + 2);
    done_addr.push_back(desc_addr);
  endtask

  // Check the verdict port in this cycle
  task automatic check_verdict();
    int slot;
    int id;

    slot = int'(cycle % 8);
    if (verdict_valid === 1'b1) begin
      class_count[verdict_class]++;
    end

    // Count header verdicts and the cycles they span
    if (verdict_valid === 1'b1 && verdict_class !== 3'(MISSING)) begin
      if (header_verdicts == 0) begin
        first_verdict_cycle = cycle;
      end
      header_verdicts++;
      last_verdict_cycle = cycle;
    end
    if (expected[slot].valid) begin
      if (verdict_valid !== 1'b1
          || verdict_class !== 3'(expected[slot].verdict)
          || verdict_entry !== 6'(expected[slot].entry)
          || verdict_arrival !== expected[slot].arrival
          || verdict_frame !== expected[slot].frame
          || verdict_filter !== expected[slot].filter
          || verdict_direction !== expected[slot].direction) begin
        fail($sformatf("verdict %b class %0d entry %0d arrival %0d, expected class %0d entry %0d arrival %0d",
                       verdict_valid, verdict_class, verdict_entry, verdict_arrival,
                       expected[slot].verdict, expected[slot].entry, expected[slot].arrival));
      end
      expected[slot].valid = 0;
    end else if (verdict_valid !== 1'b0) begin
      if (verdict_valid !== 1'b1 || verdict_class !== 3'(MISSING)) begin
        fail($sformatf("unexpected verdict %b class %0d", verdict_valid, verdict_class));
      end else begin
        id = index_owner[verdict_entry];
        if (id < 0) begin
          fail($sformatf("missing verdict for free entry %0d", verdict_entry));
        end else if (sections[id].prbs != 0 || sections[id].missing_seen || sections[id].record_seen
                     || id == owner || cycle <= sections[id].busy_until) begin
          fail($sformatf("missing verdict for entry %0d with %0d PRBs", verdict_entry, sections[id].prbs));
        end else if ($signed(tick - 32'd3 - sections[id].symbol) <= window_end()) begin
          fail($sformatf("missing verdict for entry %0d before its window end", verdict_entry));
        end else if (verdict_arrival !== tick - 32'd1) begin
          fail("missing verdict arrival is not the tick before it");
        end
        if (id >= 0) begin
          sections[id].missing_seen = 1;
        end
      end
    end
  endtask

  // Check the outputs of this cycle and apply the requests
  task automatic cycle_work();
    bit done_now;
    logic [6:0] addr;
    int id;

    time_now = tick;

    // Answer the port
    case (desc_ready_mode)
      0: desc_ready = 1'b1;
      1: desc_ready = cycle[0];
      2: desc_ready = ($urandom % 2) == 0;
      default: desc_ready = 1'b0;
    endcase
    done_now = (done_due.size() != 0) && (done_due[0] == cycle);
    desc_done = done_now;
    if (done_now) begin
      void'(done_due.pop_front());
      addr = done_addr.pop_front();
      id = index_owner[addr[6:1]];
      if (id < 0) begin
        fail("done for a free entry");
      end else if (!addr[0]) begin
        sections[id].done_cycle = cycle;
      end else begin
        sections[id].freed = 1;
        index_owner[addr[6:1]] = -1;
      end
    end

    if (!rst) begin
      check_verdict();
      if (desc_valid === 1'b1 && desc_ready) begin
        check_write();
      end else if (desc_valid !== 1'b0 && desc_valid !== 1'b1) begin
        fail("desc_valid unknown");
      end
    end

    // PRB events belong to the section before a header in the same cycle
    prb_credit  = req_prb;
    section_end = req_end;
    if (req_prb && owner >= 0) begin
      if (sections[owner].prbs < 511) begin
        sections[owner].prbs++;
      end
      sections[owner].busy_until = cycle + 4;
    end
    if (req_end) begin
      if (owner >= 0) begin
        sections[owner].busy_until = cycle + 4;
      end
      owner = -1;
    end

    hdr_valid     = req_header;
    hdr_malformed = req_malformed;
    hdr_key       = req_key;
    hdr_start_prb = 10'(req_start_prb);
    hdr_num_prb   = 8'(req_num_prb);
    hdr_comp      = req_comp;
    hdr_frame     = req_frame;
    hdr_filter    = req_filter;
    hdr_direction = req_direction;
    hdr_arrival   = tick - 32'd1;
    if (req_header) begin
      model_header();
    end

    alloc_valid     = 1'b0;
    alloc_was_taken = 0;
    if (req_alloc >= 0) begin
      if (table_free !== 1'b0 && table_free !== 1'b1) begin
        fail("table_free unknown");
      end
      if (table_free === 1'b1) begin
        alloc_valid       = 1'b1;
        alloc_key         = sections[req_alloc].key;
        alloc_start_prb   = 10'(sections[req_alloc].start_prb);
        alloc_num_prb     = 8'(sections[req_alloc].num_prb);
        alloc_symbol_tick = sections[req_alloc].symbol;
        alloc_descriptor  = sections[req_alloc].descriptor;
        alloc_order.push_back(req_alloc);
        alloc_was_taken = 1;
        req_alloc = -1;
      end
    end

    req_header    = 0;
    req_malformed = 0;
    req_prb       = 0;
    req_end       = 0;

  endtask

  // Work each cycle at the falling edge, then let the test go on
  always @(negedge clk) begin
    if (running) begin
      cycle_work();
      -> cycle_done;
    end
  end

  always @(posedge clk) begin
    if (running) begin
      cycle++;
      tick++;
    end
  end

  task automatic step();
    @(cycle_done);
  endtask

  task automatic wait_cycles(input int count);
    for (int i = 0; i < count; i++) begin
      step();
    end
  endtask

  // Allocate a section, waiting for a free entry
  task automatic allocate(input int id);
    req_alloc = id;
    while (req_alloc >= 0) begin
      step();
    end
  endtask

  task automatic wait_matchable(input int id);
    int limit;
    limit = 0;
    while (sections[id].done_cycle < 0 || sections[id].done_cycle >= cycle) begin
      step();
      limit++;
      if (limit > 10000) begin
        fail("descriptor never done");
        return;
      end
    end
  endtask

  // Wait until the next cycle is the one whose header event has the given arrival tick
  task automatic wait_arrival(input logic [31:0] arrival);
    while (tick != arrival) begin
      if ($signed(arrival - tick) < 0) begin
        fail($sformatf("arrival %0d already passed", arrival));
        return;
      end
      step();
    end
  endtask

  // Stage a header of a section, or of any key
  task automatic stage_header(input logic [39:0] key, input int start_prb, input int num_prb,
                              input logic [7:0] comp, input logic [7:0] frame,
                              input logic [3:0] filter, input logic direction);
    req_header    = 1;
    req_malformed = 0;
    req_key       = key;
    req_start_prb = start_prb;
    req_num_prb   = num_prb;
    req_comp      = comp;
    req_frame     = frame;
    req_filter    = filter;
    req_direction = direction;
  endtask

  task automatic stage_section_header(input int id);
    stage_header(sections[id].key, sections[id].start_prb, sections[id].num_prb, 8'h91,
                 sections[id].descriptor[39:32], sections[id].descriptor[55:52],
                 sections[id].descriptor[56]);
  endtask

  // Send a header at an arrival tick, then its PRBs two cycles apart and the section end
  task automatic send_section(input int id, input logic [31:0] arrival, input int prbs);
    wait_arrival(arrival);
    stage_section_header(id);
    step();
    send_prbs(prbs);
  endtask

  task automatic send_prbs(input int prbs);
    step();
    for (int i = 0; i < prbs; i++) begin
      req_prb = 1;
      req_end = (i == prbs - 1);
      step();
      step();
    end
    if (prbs == 0) begin
      req_end = 1;
      step();
    end
  endtask

  // Run until every section has retired and the port is quiet
  task automatic drain(input int limit);
    bit busy;
    int count;
    count = 0;
    do begin
      step();
      count++;
      busy = (match_idle !== 1'b1) || (done_due.size() != 0) || (req_alloc >= 0);
      for (int id = 0; id < section_count; id++) begin
        if (!sections[id].freed) begin
          busy = 1;
        end
      end
    end while (busy && count < limit);
    if (busy) begin
      fail("sections still outstanding at the end");
    end
  endtask

  task automatic final_checks();
    for (int id = 0; id < section_count; id++) begin
      if (!sections[id].record_seen) begin
        fail($sformatf("section %0d has no record", id));
      end
      if (sections[id].missing_seen != (sections[id].prbs == 0)) begin
        fail($sformatf("section %0d: missing verdict %0d with %0d PRBs", id,
                       sections[id].missing_seen, sections[id].prbs));
      end
    end
    if (table_empty !== 1'b1 || valid_entries !== 6'd0 || table_free !== 1'b1) begin
      fail("table not empty at the end");
    end
    for (int i = 0; i < 8; i++) begin
      if (expected[i].valid) begin
        fail("expected verdict never checked");
      end
    end
  endtask

  task automatic expect_predicted(input int verdicts [$]);
    if (predicted.size() != verdicts.size()) begin
      fail($sformatf("%0d headers judged, %0d expected", predicted.size(), verdicts.size()));
      return;
    end
    for (int i = 0; i < verdicts.size(); i++) begin
      if (predicted[i] != verdicts[i]) begin
        fail($sformatf("header %0d judged %0d by the model, %0d expected", i, predicted[i], verdicts[i]));
      end
    end
  endtask

  task automatic set_window(input int minimum, input int maximum, input int grace);
    window_min = 22'(minimum);
    window_max = 22'(maximum);
    late_grace = 20'(grace);
  endtask

  `include "tests_lane_match.svh"

  initial begin
    logic [31:0] start_tick;
    int seed;

    if (!$value$plusargs("TEST=%s", test_name)) begin
      test_name = "classes";
    end
    if (!$value$plusargs("SEED=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    start_tick = 32'd1000;
    if (test_name == "tick_wrap") begin
      start_tick = 32'hFFFF_FC00;
    end

    running = 0;
    errors = 0;
    section_count = 0;
    owner = -1;
    cycle = 0;
    header_verdicts = 0;
    first_verdict_cycle = 0;
    last_verdict_cycle = 0;
    tick = start_tick;
    desc_ready_mode = 0;
    req_alloc = -1;
    req_header = 0;
    req_malformed = 0;
    req_prb = 0;
    req_end = 0;
    req_key = '0;
    req_start_prb = 0;
    req_num_prb = 0;
    req_comp = '0;
    req_frame = '0;
    req_filter = '0;
    req_direction = 1'b0;
    for (int i = 0; i < 64; i++) begin
      index_owner[i] = -1;
    end
    for (int i = 0; i < 8; i++) begin
      expected[i].valid = 0;
      class_count[i] = 0;
    end
    set_window(100, 200, 50);

    hdr_valid = 1'b0;
    hdr_malformed = 1'b0;
    prb_credit = 1'b0;
    section_end = 1'b0;
    alloc_valid = 1'b0;
    desc_ready = 1'b1;
    desc_done = 1'b0;
    time_now = tick;

    $display("lane_match %s: %0d entries, seed %0d", test_name, MATCH_ENTRIES, seed);

    // Reset
    rst = 1'b1;
    running = 1;
    for (int i = 0; i < 4; i++) begin
      step();
    end
    rst = 1'b0;
    step();
    if (match_idle !== 1'b1 || table_free !== 1'b1 || verdict_valid !== 1'b0 || desc_valid !== 1'b0) begin
      fail("outputs not idle after reset");
    end

    run_test();

    drain(200000);
    final_checks();
    $display("lane_match %s: verdicts ON_TIME %0d EARLY %0d LATE %0d MISSING %0d UNMATCHED %0d MISMATCH %0d MALFORMED %0d AMBIGUOUS %0d",
             test_name, class_count[0], class_count[1], class_count[2], class_count[3],
             class_count[4], class_count[5], class_count[6], class_count[7]);
    if (errors == 0) begin
      $display("PASS lane_match %s", test_name);
    end else begin
      $display("FAIL lane_match %s: %0d errors", test_name, errors);
      $error("test failed");
    end
    $finish;
  end

endmodule
