// Match path unit tests

// Every verdict class once
task automatic test_classes();
  logic [31:0] base;
  int on_time;
  int early;
  int late;
  int range_low;
  int range_high;
  int comp_bad;
  int missing;
  int twin_a;
  int twin_b;

  set_window(100, 200, 50);
  base       = tick + 32'd2000;
  on_time    = new_section(make_key(1, 1, 2, 3, 10), 10, 20, base, 8'd5, 4'd1, 1'b0);
  early      = new_section(make_key(1, 1, 2, 3, 11), 10, 20, base + 400, 8'd5, 4'd1, 1'b1);
  late       = new_section(make_key(1, 1, 2, 3, 12), 10, 20, base + 800, 8'd5, 4'd2, 1'b0);
  range_low  = new_section(make_key(1, 1, 2, 4, 13), 10, 20, base + 1200, 8'd5, 4'd3, 1'b0);
  range_high = new_section(make_key(1, 1, 2, 4, 14), 10, 20, base + 1600, 8'd5, 4'd4, 1'b0);
  comp_bad   = new_section(make_key(1, 1, 2, 4, 15), 10, 20, base + 2000, 8'd5, 4'd5, 1'b0);
  missing    = new_section(make_key(1, 1, 2, 5, 16), 10, 20, base + 2400, 8'd5, 4'd6, 1'b0);
  twin_a     = new_section(make_key(2, 0, 0, 0, 5), 0, 100, base + 2800, 8'd5, 4'd7, 1'b0);
  twin_b     = new_section(make_key(2, 0, 0, 0, 5), 0, 100, base + 2810, 8'd6, 4'd7, 1'b0);
  for (int id = 0; id < section_count; id++) begin
    allocate(id);
  end

  $display("sending ON_TIME, EARLY and LATE");
  send_section(on_time, base + 150, 3);
  send_section(early, base + 400 + 50, 2);
  send_section(late, base + 800 + 230, 1);

  $display("sending three mismatches");
  wait_arrival(base + 1200 + 150);
  stage_header(sections[range_low].key, 9, 5, 8'h91, 8'd5, 4'd3, 1'b0);
  step();
  send_prbs(2);
  wait_arrival(base + 1600 + 150);
  stage_header(sections[range_high].key, 15, 16, 8'h91, 8'd5, 4'd4, 1'b0);
  step();
  send_prbs(1);
  wait_arrival(base + 2000 + 150);
  stage_header(sections[comp_bad].key, 10, 20, 8'h51, 8'd5, 4'd5, 1'b0);
  step();
  send_prbs(0);

  $display("sending unmatched, malformed and ambiguous headers");
  wait_arrival(base + 2200);
  stage_header(make_key(9, 1, 2, 3, 10), 10, 20, 8'h91, 8'd5, 4'd1, 1'b0);
  step();
  send_prbs(2);
  req_header    = 1;
  req_malformed = 1;
  step();
  wait_arrival(base + 2800 + 150);
  stage_header(sections[twin_a].key, 0, 10, 8'h91, 8'd5, 4'd7, 1'b0);
  step();
  send_prbs(2);

  drain(20000);
  expect_predicted('{ON_TIME, EARLY, LATE, MISMATCH, MISMATCH, MISMATCH, UNMATCHED, MALFORMED, AMBIGUOUS});
  for (int c = 0; c < 8; c++) begin
    if (class_count[c] == 0) begin
      fail($sformatf("no verdict of class %0d", c));
    end
  end
  if (class_count[MISSING] != 4) begin
    fail($sformatf("%0d missing verdicts, expected 4", class_count[MISSING]));
  end
  if (!sections[comp_bad].missing_seen || !sections[missing].missing_seen
      || !sections[twin_a].missing_seen || !sections[twin_b].missing_seen) begin
    fail("missing verdicts on the wrong sections");
  end
endtask

// Arrivals at each window edge
task automatic test_window_edges();
  logic [31:0] base;
  int offsets [6];
  int id;

  set_window(100, 200, 50);
  offsets = '{99, 100, 200, 201, 250, 251};
  base = tick + 32'd1000;
  for (int i = 0; i < 6; i++) begin
    id = new_section(make_key(3, 2, 1, i, 40 + i), 0, 50, base + 32'(600 * i), 8'd9, 4'd0, 1'b1);
    allocate(id);
  end
  for (int i = 0; i < 6; i++) begin
    $display("arrival at symbol tick + %0d", offsets[i]);
    send_section(i, base + 32'(600 * i + offsets[i]), 1);
  end
  drain(20000);
  expect_predicted('{EARLY, ON_TIME, ON_TIME, LATE, LATE, UNMATCHED});
  if (!sections[5].missing_seen || class_count[MISSING] != 1) begin
    fail("the section after the late grace is not missing");
  end
endtask

// A long section whose PRBs arrive long after its window closes
task automatic test_long_section();
  int long_id;
  int short_id;
  int short_count;

  set_window(0, 20, 10);
  long_id = new_section(make_key(4, 0, 0, 0, 1), 0, 273, tick + 32'd100, 8'd1, 4'd0, 1'b0);
  allocate(long_id);
  wait_arrival(sections[long_id].symbol + 5);
  stage_section_header(long_id);
  step();
  step();

  // Keep the other entries turning over while the PRBs arrive
  $display("sending 273 PRBs while short sections come and go");
  short_count = 0;
  for (int i = 0; i < 273; i++) begin
    req_prb = 1;
    req_end = (i == 272);
    if (req_alloc < 0) begin
      short_id = new_section(make_key(5, 0, 0, 0, short_count), 0, 1, tick + 32'd40, 8'd1, 4'd0, 1'b0);
      short_count++;
      req_alloc = short_id;
    end
    step();
    step();
  end
  if ($signed(tick - sections[long_id].symbol) < 400) begin
    fail("the PRBs did not outlast the window");
  end
  drain(20000);
  expect_predicted('{ON_TIME});
  if (sections[long_id].prbs != 273 || sections[long_id].missing_seen) begin
    fail($sformatf("long section credited %0d PRBs", sections[long_id].prbs));
  end
  if (short_count < 2 * MATCH_ENTRIES) begin
    fail($sformatf("only %0d short sections turned over", short_count));
  end
  $display("%0d short sections turned over beside the long one", short_count);
endtask

// Fill the table, then reuse entries as they retire
task automatic test_table_full();
  int id;
  int extra;
  int low_cycles;
  logic [31:0] base;

  set_window(0, 40, 20);
  desc_ready_mode = 1;
  for (int round = 0; round < 2; round++) begin
    base = tick + 32'd400;
    for (int i = 0; i < MATCH_ENTRIES; i++) begin
      id = new_section(make_key(6, round, 0, 0, i), 0, 10, base + 32'(4 * i), 8'd2, 4'd0, 1'b0);
      allocate(id);
    end
    step();
    step();
    if (table_free !== 1'b0 || table_empty !== 1'b0) begin
      fail("table_free with every entry allocated");
    end
    if (valid_entries !== 6'(MATCH_ENTRIES)) begin
      fail($sformatf("valid_entries %0d with a full table", valid_entries));
    end
    $display("round %0d: table full, one more section waits", round);
    extra = new_section(make_key(6, round, 1, 0, 0), 0, 10, base + 32'd2000, 8'd2, 4'd0, 1'b0);
    req_alloc = extra;
    low_cycles = 0;

    // Half of the sections see a header and a PRB
    for (int i = 0; i < MATCH_ENTRIES; i += 2) begin
      wait_arrival(base + 32'(4 * i + 10));
      stage_section_header(id - MATCH_ENTRIES + 1 + i);
      step();
      req_prb = 1;
      req_end = 1;
      step();
      if (req_alloc >= 0) begin
        low_cycles++;
      end
    end
    while (req_alloc >= 0) begin
      step();
      low_cycles++;
    end
    if (low_cycles == 0) begin
      fail("the extra section did not wait for a free entry");
    end
    wait_matchable(extra);
    send_section(extra, base + 32'd2000 + 32'd30, 1);
  end
  drain(20000);
endtask

// A header at the window end, judged in the cycle the entry would retire
task automatic test_hit_retire();
  logic [31:0] base;
  int late;
  int no_prb;
  int after;
  int index;

  set_window(0, 30, 10);
  base   = tick + 32'd500;
  late   = new_section(make_key(7, 0, 0, 0, 1), 0, 10, base, 8'd3, 4'd0, 1'b0);
  no_prb = new_section(make_key(7, 0, 0, 0, 2), 0, 10, base + 200, 8'd3, 4'd0, 1'b0);
  after  = new_section(make_key(7, 0, 0, 0, 3), 0, 10, base + 400, 8'd3, 4'd0, 1'b0);
  allocate(late);
  allocate(no_prb);
  allocate(after);
  wait_matchable(after);

  wait_arrival(base + 40);
  stage_section_header(late);
  step();
  step();
  step();
  index = sections[late].index;
  if (dut.u_entries.closed[index] !== 1'b1 || dut.hit[index] !== 1'b1 || dut.u_entries.live[index] !== 1'b1) begin
    fail("the hit and the closing of the entry are not in one cycle");
  end else begin
    $display("entry %0d closes in the cycle of its hit and stays for the hit", index);
  end
  req_prb = 1;
  step();
  step();
  req_prb = 1;
  req_end = 1;
  step();

  wait_arrival(base + 200 + 40);
  stage_header(sections[no_prb].key, 0, 10, 8'h51, 8'd3, 4'd0, 1'b0);
  step();
  send_prbs(0);

  wait_arrival(base + 400 + 41);
  stage_section_header(after);
  step();
  send_prbs(1);

  drain(20000);
  expect_predicted('{LATE, MISMATCH, UNMATCHED});
  if (sections[late].prbs != 2 || sections[late].missing_seen) begin
    fail("the late section lost its PRBs");
  end
  if (!sections[no_prb].missing_seen || !sections[after].missing_seen) begin
    fail("missing verdicts not given");
  end
endtask

// Two entries with one key
task automatic test_ambiguous();
  logic [31:0] base;
  int first;
  int second;
  int closed;
  int open;

  set_window(100, 200, 50);
  base   = tick + 32'd1000;
  first  = new_section(make_key(8, 1, 1, 1, 1), 0, 10, base, 8'd4, 4'd0, 1'b0);
  second = new_section(make_key(8, 1, 1, 1, 1), 0, 10, base + 30, 8'd4, 4'd0, 1'b0);
  closed = new_section(make_key(8, 2, 2, 2, 2), 0, 10, base + 1000, 8'd4, 4'd0, 1'b0);
  open   = new_section(make_key(8, 2, 2, 2, 2), 0, 10, base + 1030, 8'd4, 4'd0, 1'b0);
  allocate(first);
  allocate(second);
  allocate(closed);
  allocate(open);

  $display("one key on two open entries");
  send_section(first, base + 150, 2);
  $display("one key on a closed and an open entry");
  send_section(closed, base + 1000 + 251, 1);
  send_section(open, base + 1030 + 251, 1);

  drain(20000);
  expect_predicted('{AMBIGUOUS, LATE, UNMATCHED});
  if (sections[open].prbs != 1 || !sections[first].missing_seen || !sections[second].missing_seen
      || !sections[closed].missing_seen) begin
    fail("PRBs credited to the wrong entries");
  end
endtask

// Allocations while the descriptor port is not ready
task automatic test_desc_stall();
  logic [31:0] base;
  int id [4];
  int waited;

  set_window(100, 200, 50);
  base = tick + 32'd600;
  for (int i = 0; i < 4; i++) begin
    id[i] = new_section(make_key(9, 0, 0, i, i), 0, 10, base + 32'(100 * i), 8'd7, 4'd0, 1'b0);
  end
  desc_ready_mode = 3;
  allocate(id[0]);
  allocate(id[1]);
  req_alloc = id[2];
  for (int i = 0; i < 30; i++) begin
    step();
  end
  if (req_alloc < 0 || table_free !== 1'b0) begin
    fail("a third allocation was taken with two descriptors waiting");
  end
  $display("two descriptors wait, table_free is low");

  // A header before the descriptor is written is unmatched
  stage_section_header(id[0]);
  step();
  send_prbs(1);

  desc_ready_mode = 0;
  waited = 0;
  while (req_alloc >= 0) begin
    step();
    waited++;
  end
  allocate(id[3]);
  for (int i = 0; i < 4; i++) begin
    send_section(id[i], base + 32'(100 * i + 150), 1);
  end
  drain(20000);
  expect_predicted('{UNMATCHED, ON_TIME, ON_TIME, ON_TIME, ON_TIME});
endtask

// Windows across the wrap of the 32-bit tick count
task automatic test_tick_wrap();
  int id [5];
  logic [31:0] symbol [5];
  int offsets [5];

  set_window(50, 150, 100);
  symbol  = '{32'hFFFF_FF00, 32'hFFFF_FF38, 32'hFFFF_FFCE, 32'hFFFF_FF9C, 32'd100};
  offsets = '{40, 220, 120, 251, 150};
  for (int i = 0; i < 5; i++) begin
    id[i] = new_section(make_key(10, 0, 0, i, i), 0, 10, symbol[i], 8'd8, 4'd0, 1'b0);
    allocate(id[i]);
  end
  for (int i = 0; i < 5; i++) begin
    $display("arrival at tick %0d, symbol tick %0d", $signed(symbol[i] + 32'(offsets[i])), $signed(symbol[i]));
    send_section(id[i], symbol[i] + 32'(offsets[i]), 1);
  end
  drain(20000);
  expect_predicted('{EARLY, LATE, ON_TIME, UNMATCHED, ON_TIME});
endtask

// Random traffic against the model
task automatic test_random();
  int cycles;
  int id;
  int target;
  int prbs_left;
  int gap;
  int recent;
  logic [31:0] offset;
  bit in_section;

  set_window(20 + $urandom % 40, 0, 0);
  window_max = window_min + 22'(20 + $urandom % 80);
  late_grace = 20'($urandom % 60);
  $display("window %0d to %0d, grace %0d", window_min, window_max, late_grace);
  if (!$value$plusargs("CYCLES=%d", cycles)) begin
    cycles = 20000;
  end
  in_section = 0;
  prbs_left = 0;
  gap = 0;
  for (int c = 0; c < cycles; c++) begin
    if (c % 5000 == 0) begin
      desc_ready_mode = $urandom % 3;
    end

    // New sections
    if (req_alloc < 0 && section_count < MAX_SECTIONS - 1 && ($urandom % 8) == 0) begin
      id = new_section(make_key($urandom % 4, 0, 0, $urandom % 4, $urandom % 4),
                       $urandom % 20, 1 + $urandom % 30, tick + 32'(20 + $urandom % 300),
                       8'($urandom), 4'($urandom), 1'($urandom));

      // Some sections arrive with their window already closing
      if (($urandom % 8) == 0) begin
        sections[id].symbol = tick - 32'(window_end()) + 32'($urandom % 12) - 32'd6;
        sections[id].descriptor[31:0] = sections[id].symbol;
      end
      req_alloc = id;
    end

    // Receive stream
    if (in_section) begin
      if (gap > 0) begin
        gap--;
      end else if (($urandom % 40) == 0) begin
        req_header    = 1;
        req_malformed = 1;
        req_end       = 1;
        in_section    = 0;
      end else if (prbs_left > 0) begin
        req_prb = 1;
        prbs_left--;
        gap = 1 + $urandom % 2;
        if (prbs_left == 0) begin
          req_end = ($urandom % 2) == 0;
          in_section = !req_end;
        end
      end else begin
        req_end = 1;
        in_section = 0;
      end
    end
    if (!in_section && !req_header && ($urandom % 6) == 0) begin
      if (($urandom % 30) == 0) begin
        req_header    = 1;
        req_malformed = 1;
      end else begin
        recent = section_count > 40 ? section_count - 40 : 0;
        target = (section_count > 0 && ($urandom % 5) != 0) ? recent + $urandom % (section_count - recent) : -1;

        // Mostly aim at a section whose window is near
        if (target >= 0 && ($urandom % 3) != 0) begin
          for (int other = recent; other < section_count; other++) begin
            offset = tick - sections[other].symbol;
            if ($signed(offset) >= $signed(32'(window_min) - 32'd10)
                && $signed(offset) <= $signed(32'(window_end() + 3))) begin
              target = other;
              if (($urandom % 3) == 0) begin
                break;
              end
            end
          end
        end
        if (target >= 0) begin
          stage_section_header(target);
          if (($urandom % 6) == 0) begin
            req_start_prb = $urandom % 40;
          end
          if (($urandom % 6) == 0) begin
            req_num_prb = 1 + $urandom % 40;
          end
          if (($urandom % 12) == 0) begin
            req_comp = 8'h51;
          end
        end else begin
          stage_header(make_key($urandom % 4, 0, 0, $urandom % 4, $urandom % 4), $urandom % 20,
                       1 + $urandom % 10, 8'h91, 8'($urandom), 4'($urandom), 1'($urandom));
        end
        in_section = 1;
        prbs_left = (req_comp == 8'h91) ? 1 + $urandom % 4 : 0;
        gap = $urandom % 3;
      end
    end
    step();
  end
  while (in_section) begin
    if (gap > 0) begin
      gap--;
    end else if (prbs_left > 0) begin
      req_prb = 1;
      prbs_left--;
      gap = 1;
      req_end = (prbs_left == 0);
      in_section = (prbs_left != 0);
    end else begin
      req_end = 1;
      in_section = 0;
    end
    step();
  end
  drain(200000);
  $display("%0d sections, %0d headers", section_count, predicted.size());
endtask

// Sections allocated at the end of their window, judged as soon as they are matchable
task automatic test_late_alloc();
  int id;
  longint retire_limit;
  int late_count;
  int unmatched_count;

  set_window(0, 10, 5);
  for (int k = 0; k < 12; k++) begin
    id = new_section(make_key(11, 0, 0, 0, k), 0, 10, tick - 32'd20 + 32'(k), 8'd1, 4'd0, 1'b0);
    allocate(id);
    wait_matchable(id);
    $display("section %0d: arrival %0d ticks after its symbol tick", k, $signed(tick - sections[id].symbol));
    send_section(id, tick, 1);

    // Wait for its record, a few cycles after its end
    retire_limit = cycle + 12;
    if ($signed(sections[id].symbol + 32'(window_end()) - tick) > 0) begin
      retire_limit += $signed(sections[id].symbol + 32'(window_end()) - tick);
    end
    while (!sections[id].record_seen && cycle <= retire_limit) begin
      step();
    end
    $display("section %0d: record written with %0d cycles to spare", k, retire_limit - cycle);
    if (!sections[id].record_seen) begin
      fail($sformatf("section %0d not retired within 12 cycles of its end", k));
    end
  end
  drain(20000);
  late_count = 0;
  unmatched_count = 0;
  foreach (predicted[i]) begin
    late_count += (predicted[i] == LATE);
    unmatched_count += (predicted[i] == UNMATCHED);
  end
  if (late_count == 0 || unmatched_count == 0 || late_count + unmatched_count != 12) begin
    fail($sformatf("%0d late and %0d unmatched, both expected", late_count, unmatched_count));
  end
endtask

// A header every cycle, with issues, retirements and a full table beside it
// Every section but those of the last phase gets a crediting hit and a PRB
// before it closes, because a retirement that needs a MISSING verdict waits
// for a cycle without a header verdict and holds up the retirements behind it.
task automatic test_sustained();
  int cycles;
  int phase;
  int id;
  int target;
  int pick;
  int lead [MAX_SECTIONS];
  bit spare [MAX_SECTIONS];
  bit shared [MAX_SECTIONS];
  int open_ids [$];
  logic [39:0] closed_keys [$];
  int candidates [$];
  int age;
  int remaining;
  int entry_hits [64];
  int hit_entries;
  int first_cycle_lookups;
  int issue_lookups;
  int live_lookups;
  int retire_lookups;
  int free_lookups;
  int hit_holds_retire;
  int full_cycles;
  int issue_waits;
  int missing_waits;
  int spare_count;
  bit comp_bad;
  real per_header;

  set_window(10, 50, 30);
  comp_bad = 0;
  if (!$value$plusargs("CYCLES=%d", cycles)) begin
    cycles = 12000;
  end
  first_cycle_lookups = 0;
  issue_lookups       = 0;
  live_lookups        = 0;
  retire_lookups      = 0;
  free_lookups        = 0;
  hit_holds_retire    = 0;
  full_cycles         = 0;
  issue_waits         = 0;
  missing_waits       = 0;
  spare_count         = 0;
  for (int i = 0; i < 64; i++) begin
    entry_hits[i] = 0;
  end
  $display("sustained: %0d cycles with a header in each, window %0d to %0d, grace %0d",
           cycles, window_min, window_max, late_grace);

  for (int c = 0; c < cycles; c++) begin
    // Move to the next phase: mixed traffic, a filling table, mixed again, no headers for new sections
    if (c == 0 || c == cycles * 4 / 10 || c == cycles * 6 / 10 || c == cycles * 19 / 20) begin
      phase = (c == 0) ? 0 : phase + 1;
      $display("sustained: phase %0d from cycle %0d, %0d entries valid", phase, cycle, valid_entries);
    end

    // Drop retired sections from the open list
    for (int k = open_ids.size() - 1; k >= 0; k--) begin
      if (sections[open_ids[k]].record_seen) begin
        closed_keys.push_back(sections[open_ids[k]].key);
        if (closed_keys.size() > 8) begin
          void'(closed_keys.pop_front());
        end
        open_ids.delete(k);
      end
    end

    // Issue a section, or a second one with the key of an open section
    if (req_alloc < 0 && section_count < MAX_SECTIONS - 1
        && ((phase == 1) || ($urandom % 4) == 0)) begin
      id = new_section(make_key(12, (section_count / 4096) % 10, 0, 0, section_count % 4096),
                       $urandom % 20, 1 + $urandom % 30, 32'd0,
                       8'($urandom), 4'($urandom), 1'($urandom));
      lead[id]  = (phase == 1) ? 150 + $urandom % 100 : $urandom % 30;
      spare[id] = (phase == 3);
      shared[id] = 0;
      spare_count += spare[id];
      if (phase != 3 && open_ids.size() > 0 && ($urandom % 30) == 0) begin
        target = open_ids[$urandom % open_ids.size()];
        if (sections[target].prbs > 0 && !spare[target] && !shared[target]
            && $signed(sections[target].symbol + 32'd20 - tick) > 0) begin
          sections[id].key = sections[target].key;
          lead[id] = int'(sections[target].symbol + 32'd20 - tick);
          shared[id] = 1;
          shared[target] = 1;
        end
      end
      open_ids.push_back(id);
      req_alloc = id;
    end

    // Keep a waiting section's symbol tick ahead of the tick count
    if (req_alloc >= 0) begin
      sections[req_alloc].symbol = tick + 32'(lead[req_alloc]);
      sections[req_alloc].descriptor[31:0] = sections[req_alloc].symbol;
    end

    // Sections that a header arriving at this tick would hit
    candidates.delete();
    foreach (open_ids[k]) begin
      id = open_ids[k];
      if (!spare[id] && sections[id].done_cycle >= 0 && sections[id].done_cycle <= cycle
          && $signed(tick - sections[id].symbol) <= window_end()) begin
        candidates.push_back(id);
      end
    end

    // Choose the header: a hit at the last open tick, in the first open cycle or
    // before an uncredited section closes, else from the mix
    target = -1;
    foreach (candidates[k]) begin
      id = candidates[k];
      age = int'(tick - sections[id].symbol);
      remaining = window_end() - age;
      if (remaining == 0 && ($urandom % 2) == 0) begin
        target = id;
      end else if (target < 0 && sections[id].done_cycle == cycle && ($urandom % 2) == 0) begin
        target = id;
        first_cycle_lookups++;
      end else if (target < 0 && sections[id].prbs == 0 && remaining < 30) begin
        target = id;
      end
    end
    pick = $urandom % 100;
    if (target < 0 && pick < 55 && candidates.size() > 0) begin
      target = candidates[$urandom % candidates.size()];
    end
    if (target >= 0) begin
      stage_section_header(target);
      if (pick >= 50 && pick < 55) begin
        req_start_prb = sections[target].start_prb + sections[target].num_prb;
      end else if (pick >= 45 && pick < 50 && sections[target].prbs > 0) begin
        req_comp = 8'h51;
      end
    end else if (pick < 62 && closed_keys.size() > 0) begin
      stage_header(closed_keys[$urandom % closed_keys.size()], 0, 1, 8'h91, 8'd0, 4'd0, 1'b0);
    end else if (pick < 66) begin
      req_header    = 1;
      req_malformed = 1;
    end else begin
      stage_header(make_key(13, $urandom % 10, $urandom % 16, $urandom % 14, $urandom % 4096),
                   $urandom % 20, 1 + $urandom % 10, 8'h91, 8'($urandom), 4'($urandom), 1'($urandom));
    end

    // Credit a PRB to the section judged last, always if it has none yet
    // The parser skips the rest of a frame after an unsupported udCompHdr, so
    // no PRB follows that header.
    if (comp_bad) begin
      req_end = 1;
    end else if (owner >= 0 && sections[owner].prbs == 0) begin
      req_prb = 1;
      req_end = 1;
    end else if (($urandom % 10) < 7) begin
      req_prb = 1;
      req_end = ($urandom % 4) != 0;
    end
    comp_bad = req_header && !req_malformed && req_comp != 8'h91;

    step();

    // Count the events that meet a lookup in this cycle
    if (hdr_valid !== 1'b1) begin
      fail("no header event in a cycle of the sustained run");
    end
    issue_lookups    += (dut.alloc_take === 1'b1);
    live_lookups     += (dut.descriptor_done === 1'b1);
    retire_lookups   += (|dut.u_entries.retire_select === 1'b1);
    free_lookups     += (dut.record_done === 1'b1);
    hit_holds_retire += (|(dut.u_entries.live & dut.u_entries.closed & dut.hit) === 1'b1);
    full_cycles      += (valid_entries === 6'(MATCH_ENTRIES));
    issue_waits      += (req_alloc >= 0 && table_free === 1'b0);
    missing_waits    += (dut.missing_valid === 1'b1);
  end

  drain(200000);

  // Check that every entry index was hit by a crediting header
  hit_entries = 0;
  for (int k = 0; k < section_count; k++) begin
    if (sections[k].received && sections[k].index >= 0) begin
      entry_hits[sections[k].index]++;
    end
  end
  for (int i = 0; i < MATCH_ENTRIES; i++) begin
    hit_entries += (entry_hits[i] > 0);
  end
  $display("sustained: %0d sections, %0d headers, %0d of %0d entries hit",
           section_count, predicted.size(), hit_entries, MATCH_ENTRIES);
  $display("sustained: in cycles with a lookup, %0d issues, %0d entries made matchable, %0d retirements, %0d entries freed",
           issue_lookups, live_lookups, retire_lookups, free_lookups);
  $display("sustained: %0d hits on a closed entry holding its retirement, %0d first-cycle hits, %0d full cycles, %0d issue waits, %0d missing waits",
           hit_holds_retire, first_cycle_lookups, full_cycles, issue_waits, missing_waits);

  // Check the mix reached every case
  if (hit_entries != MATCH_ENTRIES) begin
    fail($sformatf("only %0d of %0d entries were hit", hit_entries, MATCH_ENTRIES));
  end
  for (int c = 0; c < 8; c++) begin
    if (c != MISSING && class_count[c] == 0) begin
      fail($sformatf("no header verdict of class %0d", c));
    end
  end
  if (issue_lookups == 0 || live_lookups == 0 || retire_lookups == 0 || free_lookups == 0
      || hit_holds_retire == 0 || first_cycle_lookups == 0) begin
    fail("an issue, retirement or hit case never met a lookup");
  end
  if (full_cycles == 0 || issue_waits == 0) begin
    fail("the table never filled");
  end
  if (spare_count == 0 || class_count[MISSING] == 0) begin
    fail("no section was left without headers");
  end
  for (int k = 0; k < section_count; k++) begin
    if (sections[k].missing_seen && !spare[k]) begin
      fail($sformatf("section %0d got no PRB before the last phase, so retirements stopped early", k));
    end
  end

  // Measure the rate over the span of the header verdicts
  if (header_verdicts != predicted.size() || header_verdicts < cycles) begin
    fail($sformatf("%0d header verdicts for %0d headers in %0d cycles",
                   header_verdicts, predicted.size(), cycles));
  end
  per_header = real'(last_verdict_cycle - first_verdict_cycle + 1) / real'(header_verdicts);
  $display("FIGURE cycles_per_header_matcher %0.3f", per_header);
  if (per_header > 1.0) begin
    fail($sformatf("the matcher takes %0.3f cycles a header, over 1", per_header));
  end
endtask

longint jump_cycle;

// Move the tick count by a signed amount, as a load of TICK does
task automatic jump_ticks(input logic [31:0] amount);
  $display("tick count jumps by %0d from %0d", $signed(amount), tick);
  tick = tick + amount;
  jump_cycle = cycle + 1;
endtask

// Step until the given sections have retired, at most a number of cycles after the jump
task automatic wait_retired(input int ids [$], input int limit);
  bit pending;

  forever begin
    pending = 0;
    foreach (ids[k]) begin
      pending |= !sections[ids[k]].record_seen;
    end
    if (!pending || cycle - jump_cycle > limit) begin
      break;
    end
    step();
  end
  if (pending) begin
    fail($sformatf("sections not retired %0d cycles after the jump", cycle - jump_cycle));
  end else begin
    $display("sections retired by %0d cycles after the jump", cycle - jump_cycle);
  end
endtask

// A jump of 2^22 ahead 100 ticks before the symbol tick, headers following at once
task automatic test_jump_ahead();
  logic [31:0] base;
  int first;
  int second;
  int after;

  set_window(0, 500, 200);
  base   = tick + 32'd1000;
  first  = new_section(make_key(14, 1, 2, 3, 1), 0, 10, base, 8'd4, 4'd0, 1'b0);
  second = new_section(make_key(14, 1, 2, 3, 2), 0, 10, base + 10, 8'd4, 4'd0, 1'b0);
  allocate(first);
  allocate(second);
  wait_matchable(second);

  wait_arrival(base - 100);
  jump_ticks(32'd1 << 22);
  $display("header of the second section in the cycle of the jump");
  stage_section_header(second);
  step();
  $display("header of the first section in the cycle after it");
  stage_section_header(first);
  step();
  send_prbs(2);
  wait_retired('{first, second}, 2 * MATCH_ENTRIES + 30);

  $display("a section issued after the jump");
  after = new_section(make_key(14, 1, 2, 3, 3), 0, 10, tick + 32'd300, 8'd4, 4'd0, 1'b0);
  allocate(after);
  send_section(after, sections[after].symbol + 100, 1);

  drain(20000);
  expect_predicted('{UNMATCHED, UNMATCHED, ON_TIME});
  if (!sections[first].missing_seen || !sections[second].missing_seen || sections[after].missing_seen) begin
    fail("missing verdicts on the wrong sections");
  end
endtask

// A jump of 2^23 + 1,000 ahead with the entry's end 900 ticks away
task automatic test_jump_far();
  logic [31:0] base;
  int stale;

  set_window(0, 1000, 500);
  base  = tick + 32'd2000;
  stale = new_section(make_key(15, 2, 3, 4, 5), 0, 10, base, 8'd4, 4'd0, 1'b0);
  allocate(stale);
  wait_matchable(stale);

  wait_arrival(base + 600);
  jump_ticks((32'd1 << 23) + 32'd1000);
  wait_retired('{stale}, 2 * MATCH_ENTRIES + 30);
  wait_cycles(100);
  $display("header of the section after its retirement");
  stage_section_header(stale);
  step();
  send_prbs(1);

  drain(20000);
  expect_predicted('{UNMATCHED});
  if (!sections[stale].missing_seen || sections[stale].prbs != 0) begin
    fail("the stale section was credited or not missing");
  end
endtask

// A jump back while entries are near their end: each keeps its window
task automatic test_jump_back();
  logic [31:0] base;
  int near_a;
  int near_b;
  int far;

  set_window(100, 200, 50);
  base   = tick + 32'd500;
  near_a = new_section(make_key(16, 0, 1, 2, 1), 0, 10, base, 8'd4, 4'd0, 1'b0);
  near_b = new_section(make_key(16, 0, 1, 2, 2), 0, 10, base + 2, 8'd4, 4'd0, 1'b0);
  far    = new_section(make_key(16, 0, 1, 2, 3), 0, 10, base + 300, 8'd4, 4'd0, 1'b0);
  allocate(near_a);
  allocate(near_b);
  allocate(far);
  wait_matchable(far);

  // Jump back so that the first close limit after it has the low bits of the
  // first entry's symbol tick
  wait_arrival(base + 245);
  if (dut.u_entries.near[sections[near_a].index] !== 1'b1
      && dut.u_entries.near[sections[near_b].index] !== 1'b1) begin
    fail("no entry near its end at the jump");
  end
  jump_ticks(-32'sd1020);

  send_section(near_a, base + 150, 1);
  send_section(near_b, base + 2 + 250, 1);
  send_section(far, base + 300 + 60, 1);
  wait_arrival(base + 300 + 251);
  stage_section_header(far);
  step();
  send_prbs(0);

  drain(20000);
  expect_predicted('{ON_TIME, LATE, EARLY, UNMATCHED});
  if (class_count[MISSING] != 0) begin
    fail("a section kept through the jump was missing");
  end
endtask

// A jump ahead to an entry's end: the entry still ends exactly there
task automatic test_jump_edge();
  logic [31:0] base;
  int edge_id;

  set_window(100, 200, 50);
  base    = tick + 32'd600;
  edge_id = new_section(make_key(17, 3, 2, 1, 0), 0, 10, base, 8'd4, 4'd0, 1'b0);
  allocate(edge_id);
  wait_matchable(edge_id);

  wait_arrival(base - 300);
  jump_ticks(32'd549);
  $display("headers at the end and a tick after it, from the cycle of the jump");
  wait_arrival(base + 250);
  stage_section_header(edge_id);
  step();
  stage_section_header(edge_id);
  step();
  send_prbs(1);

  drain(20000);
  expect_predicted('{LATE, UNMATCHED});
endtask

// Entries of one key on both sides of a load of the tick count: the load ends
// one and leaves the other, and a header of the key credits the one left
// without waiting for the sweep; a key whose entries the load all ended is
// unmatched, never ambiguous
task automatic test_jump_same_key();
  logic [31:0] base;
  int ended_a;
  int live_a;
  int ended_b;
  int ended_c;
  int ended_d;
  int issued_d;

  set_window(0, 500, 200);
  base     = tick + 32'd1000;
  ended_a  = new_section(make_key(18, 0, 0, 5, 7), 0, 10, base, 8'd4, 4'd0, 1'b0);
  live_a   = new_section(make_key(18, 0, 0, 5, 7), 0, 10, base + 32'd20000, 8'd4, 4'd0, 1'b0);
  ended_b  = new_section(make_key(18, 1, 1, 6, 8), 0, 10, base + 32'd10, 8'd4, 4'd0, 1'b0);
  ended_c  = new_section(make_key(18, 1, 1, 6, 8), 0, 10, base + 32'd20, 8'd4, 4'd0, 1'b0);
  ended_d  = new_section(make_key(18, 2, 2, 7, 9), 0, 10, base + 32'd30, 8'd4, 4'd0, 1'b0);
  allocate(ended_a);
  allocate(live_a);
  allocate(ended_b);
  allocate(ended_c);
  allocate(ended_d);
  wait_matchable(ended_d);

  // 20,078 ahead 100 ticks before the first symbol tick: every entry but the
  // second ends, and the second's symbol tick is 22 ticks ahead
  wait_arrival(base - 100);
  jump_ticks(32'd20078);
  $display("header of the key whose two entries the jump ended, in the cycle of the jump");
  stage_section_header(ended_b);
  step();
  $display("header of the key of the entry that the jump left, in the cycle after it");
  stage_section_header(live_a);
  step();
  send_prbs(2);

  // As a section issued at once after the load: its descriptor is done a few
  // cycles later and a header of its key arrives 19 cycles after the jump
  issued_d = new_section(make_key(18, 2, 2, 7, 9), 0, 10, tick + 32'd2000, 8'd4, 4'd0, 1'b0);
  allocate(issued_d);
  wait_matchable(issued_d);
  if (cycle - jump_cycle > 19) begin
    fail($sformatf("the issued section became matchable %0d cycles after the jump", cycle - jump_cycle));
  end
  while (cycle - jump_cycle < 18) begin
    step();
  end
  $display("header of the third key %0d cycles after the jump", cycle - jump_cycle + 1);
  stage_section_header(issued_d);
  step();
  send_prbs(1);

  drain(20000);
  expect_predicted('{UNMATCHED, EARLY, EARLY});
  if (sections[live_a].prbs != 2 || sections[live_a].missing_seen || sections[issued_d].prbs != 1
      || sections[issued_d].missing_seen) begin
    fail("a header was not credited to the entry that the jump left");
  end
  if (!sections[ended_a].missing_seen || !sections[ended_b].missing_seen || !sections[ended_c].missing_seen
      || !sections[ended_d].missing_seen) begin
    fail("an entry that the jump ended was credited");
  end
endtask

// Retirement in time with the table full: the first section ends hundreds of
// ticks before the others, and no entry is free from long before its end
// until after it, so no allocation and no free entry is near the sweep
task automatic test_retire_full();
  int first;
  int id;
  logic [31:0] base;
  logic [31:0] first_end;

  set_window(0, 40, 20);
  base  = tick + 32'd400;
  first = new_section(make_key(19, 0, 0, 0, 0), 0, 10, base, 8'd5, 4'd0, 1'b0);
  allocate(first);
  for (int i = 1; i < MATCH_ENTRIES; i++) begin
    id = new_section(make_key(19, 0, 0, 0, i), 0, 10, base + 32'd500 + 32'(4 * i), 8'd5, 4'd0, 1'b0);
    allocate(id);
  end
  step();
  step();
  $display("table full %0d ticks before the first section's end", $signed(base + 32'(window_end()) - tick));
  if (table_free !== 1'b0 || valid_entries !== 6'(MATCH_ENTRIES)) begin
    fail($sformatf("table_free %b and valid_entries %0d with every entry allocated", table_free, valid_entries));
  end
  if ($signed(base + 32'(window_end()) - tick) < 200) begin
    fail("the table filled too near the first section's end");
  end

  // No header comes: the first section retires as missing within 12 cycles of its end
  first_end = base + 32'(window_end());
  while (!sections[first].record_seen && $signed(tick - first_end) <= 12) begin
    if (tick == first_end && (table_free !== 1'b0 || valid_entries !== 6'(MATCH_ENTRIES))) begin
      fail("the table was not full at the first section's end");
    end
    step();
  end
  if (!sections[first].record_seen || !sections[first].missing_seen) begin
    fail("the first section did not retire within 12 cycles of its end with the table full");
  end else begin
    $display("first section retired %0d ticks after its end", $signed(tick - first_end));
  end
  drain(20000);
endtask

// Retirement in time under allocations at the sweep's own pace: one section is
// allocated every MATCH_ENTRIES + 1 cycles, which is one turn of the sweep with
// its fresh check, so every allocation meets the sweep at the same entry. Each
// entry lives about MATCH_ENTRIES - 3 turns, so every index is in use in turn,
// and each must retire within 12 cycles of its end.
task automatic test_retire_rhythm();
  int period;
  int life;
  int count;
  int id;
  int first;
  longint last_alloc;
  bit late_seen [MAX_SECTIONS];

  period = MATCH_ENTRIES + 1;
  life   = (MATCH_ENTRIES - 3) * period;
  count  = 3 * MATCH_ENTRIES;
  set_window(0, life - 30, 20);
  first = section_count;
  last_alloc = -1;
  for (int k = 0; k < count; k++) begin
    id = new_section(make_key(20, k % 10, 0, 0, k), 0, 10, tick + 32'd11, 8'd6, 4'd0, 1'b0);
    allocate(id);
    if (last_alloc >= 0 && cycle - last_alloc != period) begin
      fail($sformatf("allocation %0d came %0d cycles after the last, not %0d", k, cycle - last_alloc, period));
    end
    last_alloc = cycle;
    for (int c = 0; c < period - 1; c++) begin
      step();
      for (int j = first; j < section_count; j++) begin
        if (!sections[j].record_seen && !late_seen[j] && $signed(tick - sections[j].symbol) > window_end() + 12) begin
          late_seen[j] = 1;
          fail($sformatf("section %0d in entry %0d not retired within 12 cycles of its end", j - first,
                         sections[j].index));
        end
      end
    end
  end
  drain(20000);
  for (int j = first; j < section_count; j++) begin
    if (!sections[j].missing_seen) begin
      fail($sformatf("section %0d has no missing verdict", j - first));
    end
  end
  $display("%0d sections allocated every %0d cycles, each living %0d ticks", count, period, life);
endtask

task automatic run_test();
  case (test_name)
    "classes":      test_classes();
    "window_edges": test_window_edges();
    "long_section": test_long_section();
    "table_full":   test_table_full();
    "hit_retire":   test_hit_retire();
    "ambiguous":    test_ambiguous();
    "desc_stall":   test_desc_stall();
    "tick_wrap":    test_tick_wrap();
    "late_alloc":   test_late_alloc();
    "random":       test_random();
    "sustained":    test_sustained();
    "jump_ahead":   test_jump_ahead();
    "jump_far":     test_jump_far();
    "jump_back":    test_jump_back();
    "jump_edge":    test_jump_edge();
    "jump_same_key": test_jump_same_key();
    "retire_full":  test_retire_full();
    "retire_rhythm": test_retire_rhythm();
    default:        fail({"unknown test ", test_name});
  endcase
endtask
