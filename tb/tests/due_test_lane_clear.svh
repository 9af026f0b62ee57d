// Clears of one lane's verdict counters

  // Count read in the first cycle after a clear, judged once the model has the verdicts around it
  typedef struct {
    int lane;
    longint clear_low;
    longint clear_high;
    longint read_low;
    longint read_high;
    logic [31:0] data;
  } early_read_t;

  early_read_t early_reads[$];
  due_issued_section clear_sections[8];
  bit probe_counted[int];
  int probe_number = 0;
  longint clear_first_cycle;
  int coincidences[8] = '{default: 0};

  // Take the host port for accesses driven here, from the next host clock edge
  task automatic host_take();
    u_host.busy = 1;
    u_host.expect_response = 1;
    u_host.edge_step();
  endtask

  task automatic host_give();
    u_host.awvalid = 0;
    u_host.wvalid = 0;
    u_host.bready = 0;
    u_host.arvalid = 0;
    u_host.rready = 0;
    @(negedge cfg_clk);
    u_host.expect_response = 0;
    u_host.busy = 0;
  endtask

  // Present a write at once and wait for its response, which is taken at the edge before the return
  task automatic drive_write(logic [15:0] address, logic [31:0] data, output logic [1:0] response, output longint first,
                             output longint last);
    bit address_done = 0;
    bit data_done = 0;
    u_host.awaddr = address;
    u_host.awvalid = 1;
    u_host.wdata = data;
    u_host.wstrb = 4'hF;
    u_host.wvalid = 1;
    u_host.bready = 1;
    first = cycle_now();
    while (!(address_done && data_done)) begin
      u_host.edge_step();
      if (u_host.awvalid && u_host.seen_awready) begin
        address_done = 1;
        u_host.awvalid = 0;
      end
      if (u_host.wvalid && u_host.seen_wready) begin
        data_done = 1;
        u_host.wvalid = 0;
      end
    end
    while (!u_host.seen_bvalid) u_host.edge_step();
    response = u_host.seen_bresp;
    last = cycle_now();
    u_host.bready = 0;
  endtask

  task automatic drive_read(logic [15:0] address, output logic [31:0] data, output logic [1:0] response, output longint first,
                            output longint last);
    u_host.araddr = address;
    u_host.arvalid = 1;
    u_host.rready = 1;
    first = cycle_now();
    do u_host.edge_step(); while (!u_host.seen_arready);
    u_host.arvalid = 0;
    while (!u_host.seen_rvalid) u_host.edge_step();
    data = u_host.seen_rdata;
    response = u_host.seen_rresp;
    last = cycle_now();
    u_host.rready = 0;
  endtask

  // Clear lanes, and read a register in the cycle after the write's response; gives the read's tick range
  task automatic clear_then_read(int lanes_mask, logic [15:0] address, output logic [31:0] data, output longint read_low,
                                 output longint read_high);
    logic [1:0] write_response;
    logic [1:0] read_response;
    longint first;
    longint last;
    longint read_first;
    longint read_last;
    host_take();
    drive_write(REG_LANE_COUNTER_CLEAR, lanes_mask, write_response, first, last);
    drive_read(address, data, read_response, read_first, read_last);
    host_give();
    checks += 2;
    if (write_response !== 2'b00) fail($sformatf("LANE_COUNTER_CLEAR write of %02h answers %02b", lanes_mask, write_response));
    if (read_response !== 2'b00) fail($sformatf("read of %04h after a lane clear answers %02b", address, read_response));
    model.lane_clear(lanes_mask, time_map.tick_low(first), time_map.tick_high(last));
    clear_first_cycle = first;
    read_low = time_map.tick_low(read_first);
    read_high = time_map.tick_high(read_last);
  endtask

  task automatic clear_lanes(int lanes_mask);
    write_register(REG_LANE_COUNTER_CLEAR, lanes_mask);
    model.lane_clear(lanes_mask, time_map.tick_low(u_host.last_first_cycle), time_map.tick_high(u_host.last_end_cycle));
  endtask

  // Keep a lane's UNMATCHED count read just after a clear, to judge later
  function automatic void note_early_read(int k, logic [31:0] data, longint read_low, longint read_high);
    early_read_t early;
    early.lane = k;
    early.clear_low = model.lane_clear_low[k];
    early.clear_high = model.lane_clear_high[k];
    early.read_low = read_low;
    early.read_high = read_high;
    early.data = data;
    early_reads.push_back(early);
  endfunction

  function automatic void judge_early_reads();
    foreach (early_reads[i]) begin
      int least;
      int most;
      early_read_t early = early_reads[i];
      model.count_bounds(early.lane, VERDICT_UNMATCHED, early.clear_low, early.clear_high, early.read_low, early.read_high, least, most);
      checks++;
      if (early.data < least || early.data > most) begin
        fail($sformatf("UNMATCHED count of lane %0d read at once after its clear is %0d, expected %0d to %0d",
                       early.lane, early.data, least, most));
      end
    end
    $display("lane_clear: %0d reads in the first cycle after a clear judged", early_reads.size());
    early_reads.delete();
  endfunction

  // Wait until every frame offered has been taken and judged
  task automatic wait_judged();
    int waited = 0;
    for (int k = 0; k < 8; k++) begin
      while (!rx_channel[k].idle() || model.feed_index[k] < rx_channel[k].started.size()) begin
        wait_cycles(16);
        waited += 16;
        if (waited > 20000) begin
          fail($sformatf("frames of lane %0d are never judged", k));
          return;
        end
      end
    end
  endtask

  // Settle verdicts that committed inside a clear window from the counts, then compare every count
  task automatic check_verdict_counts(string when);
    logic [31:0] data;
    for (int k = 0; k < 8; k++) begin
      string counts = "";
      for (int c = 0; c < 8; c++) begin
        verdict_e value = verdict_e'(c);
        int unsure = model.verdict_unsure(k, value);
        read_register(verdicts_register(k, c), data);
        if (unsure > 0) begin
          checks++;
          if (!model.decide(k, value, data)) begin
            fail($sformatf("VERDICTS lane %0d class %s %s is %0d, expected %0d plus at most %0d inside the clear",
                           k, value.name(), when, data, model.verdict_count(k, value), unsure));
          end
        end
        expect_equal($sformatf("VERDICTS lane %0d class %s %s", k, value.name(), when), data, model.verdict_count(k, value));
        counts = {counts, $sformatf(" %0d", data)};
      end
      $display("lane %0d: verdicts%s %s", k, counts, when);
    end
  endtask

  // Expect 0 in every count and record of a lane
  task automatic check_cleared(int k, string when);
    for (int c = 0; c < 8; c++) begin
      check_register(verdicts_register(k, c), 0, 32'hFFFF_FFFF, $sformatf("VERDICTS lane %0d class %0d %s", k, c, when));
    end
    check_register(last_register(k, 0), 0, 32'hFFFF_FFFF, $sformatf("LAST_ARRIVAL lane %0d %s", k, when));
    check_register(last_register(k, 4), 0, 32'hFFFF_FFFF, $sformatf("LAST_COMMIT lane %0d %s", k, when));
    check_register(last_register(k, 8), 0, 32'hFFFF_FFFF, $sformatf("LAST_VERDICT lane %0d %s", k, when));
  endtask

  // Clear one lane that has counts, under a condition set by the caller
  task automatic clear_one(int k, string when);
    logic [31:0] data;
    read_register(verdicts_register(k, VERDICT_UNMATCHED), data);
    expect_equal($sformatf("UNMATCHED count of lane %0d before its clear %s", k, when), data, model.verdict_count(k, VERDICT_UNMATCHED));
    if (data == 0) fail($sformatf("lane %0d has no count to clear %s", k, when));
    clear_lanes(1 << k);
    check_cleared(k, $sformatf("after its clear %s", when));
  endtask

  // Send one unmatched header on every lane
  task automatic give_counts();
    for (int k = 0; k < 8; k++) begin
      due_uplane_frame frame = new;
      frame.eaxc = 'h0F20 + k;
      frame.add_section(probe_number % 4096, 0, 1, 'h91, probe_number);
      probe_number++;
      rx_channel[k].send(frame);
    end
    wait_judged();
  endtask

  // Aim one verdict of lane k at a word cycle offset from the first cycle of a clear of lane k, after two
  // unmatched headers that the clear must remove, and read one of the lane's registers at once after the clear
  task automatic probe_clear(int k, verdict_e value, int offset, output bit counted);
    due_uplane_frame earlier = new;
    due_uplane_frame frame;
    logic [15:0] early_address;
    logic [31:0] early;
    logic [31:0] count;
    logic [31:0] unmatched;
    logic [31:0] records[3];
    longint read_low;
    longint read_high;
    longint start;
    longint word_cycle;
    longint target;
    int byte_index;
    int lead;

    // Send two unmatched headers first
    earlier.eaxc = 'h0F00 + k;
    earlier.add_section(1, 0, 1, 'h91, 2 * probe_number);
    earlier.add_section(2, 0, 1, 'h91, 2 * probe_number + 1);
    rx_channel[k].send(earlier);
    while (!earlier.sent) wait_cycles(4);

    // Build the frame of the class probed
    if (value == VERDICT_MISMATCH || value == VERDICT_ON_TIME) begin
      frame = frame_for(clear_sections[k], -1, probe_number);
      if (value == VERDICT_MISMATCH) frame.frame_id = (clear_sections[k].frame_id + 1) % 256;
    end else begin
      frame = new;
      frame.eaxc = 'h0F10 + k;
      frame.add_section(probe_number % 4096, 0, 1, 'h91, probe_number);
      if (value == VERDICT_MALFORMED) frame.version = 2;
    end
    frame.build();
    byte_index = (value == VERDICT_MALFORMED) ? frame.eth_length() + 11 : frame.header_end[0];

    // Place the write on a host clock edge and the header word at the offset from its first cycle
    lead = 80 + 2 * (((offset < 0) ? -offset : 0) / 2 + 1);
    @(posedge cfg_clk);
    start = cycle_now() + lead;
    word_cycle = start + offset;
    target = word_cycle + time_map.arrival_offset[k];
    aim_frame(k, frame, target, byte_index);
    while (cycle_now() < start - 2) @(posedge cfg_clk);

    // Clear, and read a counter or a record in the next cycle
    case (probe_number % 4)
      0: early_address = verdicts_register(k, value);
      1: early_address = last_register(k, 0);
      2: early_address = last_register(k, 4);
      default: early_address = last_register(k, 8);
    endcase
    clear_then_read(1 << k, early_address, early, read_low, read_high);
    expect_equal($sformatf("first cycle of the clear of lane %0d", k), clear_first_cycle, start);
    while (!frame.sent || model.feed_index[k] < rx_channel[k].started.size()) wait_cycles(8);
    expect_equal($sformatf("cycle that takes the probe word of lane %0d", k), frame.cycle_of_byte(byte_index), word_cycle);

    // Check the counts: the two headers before are gone, the probe is counted or gone
    read_register(verdicts_register(k, value), count);
    checks++;
    if (!model.decide(k, value, count)) begin
      fail($sformatf("VERDICTS lane %0d class %s is %0d after a clear %0d cycles from the probe word, expected %0d plus at most %0d",
                     k, value.name(), count, offset, model.verdict_count(k, value), model.verdict_unsure(k, value)));
    end
    if (value != VERDICT_UNMATCHED) begin
      read_register(verdicts_register(k, VERDICT_UNMATCHED), unmatched);
      expect_equal($sformatf("UNMATCHED count of lane %0d after a clear", k), unmatched, model.verdict_count(k, VERDICT_UNMATCHED));
    end
    counted = (count == 1);
    if (count > 1) fail($sformatf("lane %0d counts %0d %s verdicts after a clear, so the clear was lost", k, count, value.name()));

    // Check the records: the probe's, or 0
    for (int i = 0; i < 3; i++) read_register(last_register(k, 4 * i), records[i]);
    if (counted) begin
      expect_equal($sformatf("LAST_ARRIVAL of lane %0d", k), records[0], target[31:0]);
      expect_equal($sformatf("LAST_COMMIT of lane %0d", k), records[1], target[31:0] + COMMIT_DELAY);
      expect_equal($sformatf("LAST_VERDICT of lane %0d", k), records[2] & 32'h0001_0007, 32'h0001_0000 | value);
    end else begin
      for (int i = 0; i < 3; i++) expect_equal($sformatf("record %0d of lane %0d after the clear took the probe", i, k), records[i], 0);
    end

    // Compare the read in the cycle after the response with what the lane holds now
    checks++;
    if (early != 0 && early != ((probe_number % 4 == 0) ? count : records[probe_number % 4 - 1])) begin
      fail($sformatf("register %04h of lane %0d read in the cycle after the clear's response is %08h", early_address, k, early));
    end
    $display("lane %0d: %s probe word %0d cycles from the clear's first cycle, commit tick %0d, clear write in ticks [%0d, %0d]: %s",
             k, value.name(), offset, target + COMMIT_DELAY, model.lane_clear_low[k], model.lane_clear_high[k],
             counted ? "counted" : "cleared");
    probe_number++;
  endtask

  task automatic probe_unmatched(int k, int offset, output bit counted);
    if (probe_counted.exists(offset)) begin
      counted = probe_counted[offset];
      return;
    end
    probe_clear(k, VERDICT_UNMATCHED, offset, counted);
    probe_counted[offset] = counted;
  endtask

  // Find the last offset at which a lane's UNMATCHED probe is cleared, starting from a guess. The bench sees
  // only the ports, so the probe there is taken as the one that commits in the cycle of the clear.
  task automatic find_boundary(int k, inout int boundary);
    bit counted;
    int low = boundary;
    int high = boundary + 1;
    int step = 1;
    probe_counted.delete();

    // Widen until the low offset is cleared and the high one counted
    forever begin
      probe_unmatched(k, low, counted);
      if (!counted) break;
      low -= step;
      step *= 2;
      if (low < -200) begin
        fail($sformatf("lane %0d counts a probe %0d cycles before the clear", k, low));
        return;
      end
    end
    step = 1;
    forever begin
      probe_unmatched(k, high, counted);
      if (counted) break;
      high += step;
      step *= 2;
      if (high > 200) begin
        fail($sformatf("lane %0d clears a probe %0d cycles after the clear", k, high));
        return;
      end
    end

    // Halve the gap, then probe either side of it
    while (high - low > 1) begin
      int middle = (low + high) / 2;
      probe_unmatched(k, middle, counted);
      if (counted) high = middle;
      else low = middle;
    end
    probe_unmatched(k, low - 1, counted);
    probe_unmatched(k, high + 1, counted);

    // Check that every probe below the gap is cleared and every probe above it counted
    foreach (probe_counted[offset]) begin
      checks++;
      if (probe_counted[offset] != (offset > low)) begin
        fail($sformatf("lane %0d: probe at offset %0d is %s, but the clear lands between offsets %0d and %0d", k, offset,
                       probe_counted[offset] ? "counted" : "cleared", low, high));
      end
    end
    boundary = low;
    coincidences[k]++;
    $display("lane_clear: lane %0d clears probes up to offset %0d and counts them from %0d", k, low, high);
  endtask

  // Probe another class at the boundary, where it must be cleared, and a cycle later, where it must count
  task automatic probe_pair(int k, verdict_e value, int boundary);
    bit counted;
    probe_clear(k, value, boundary, counted);
    if (counted) fail($sformatf("lane %0d counts a %s verdict committed in the cycle of its clear", k, value.name()));
    else coincidences[k]++;
    probe_clear(k, value, boundary + 1, counted);
    if (!counted) fail($sformatf("lane %0d clears a %s verdict committed in the cycle after its clear", k, value.name()));
  endtask

  // Write LANE_COUNTER_CLEAR and CONTROL.COUNTER_CLEAR back to back, in either order, with idle host cycles between
  task automatic clear_pair(bit lane_first, int lanes_mask, int gap, int read_lane);
    logic [1:0] response;
    logic [31:0] data;
    longint first[2];
    longint last[2];
    longint read_first;
    longint read_last;
    if (lane_first) $display("lane_clear: LANE_COUNTER_CLEAR then COUNTER_CLEAR, %0d idle host cycles between", gap);
    else $display("lane_clear: COUNTER_CLEAR then LANE_COUNTER_CLEAR, %0d idle host cycles between", gap);
    host_take();
    for (int i = 0; i < 2; i++) begin
      bit lane_write = (i == 0) == lane_first;
      drive_write(lane_write ? REG_LANE_COUNTER_CLEAR : REG_CONTROL, lane_write ? lanes_mask : 2, response, first[i], last[i]);
      checks++;
      if (response !== 2'b00) fail($sformatf("clear write %0d of a pair answers %02b", i, response));
      if (i == 0) repeat (gap) u_host.edge_step();
    end
    drive_read(verdicts_register(read_lane, VERDICT_UNMATCHED), data, response, read_first, read_last);
    host_give();

    // Apply the clears to the model in the order of the writes
    for (int i = 0; i < 2; i++) begin
      if ((i == 0) == lane_first) model.lane_clear(lanes_mask, time_map.tick_low(first[i]), time_map.tick_high(last[i]));
      else model.counter_clear(time_map.tick_low(first[i]), time_map.tick_high(last[i]), 1);
    end
    note_early_read(read_lane, data, time_map.tick_low(read_first), time_map.tick_high(read_last));
  endtask

  task automatic test_lane_clear();
    due_schedule_entry entries[$];
    logic [31:0] data;
    logic [31:0] records[8][3];
    longint read_low;
    longint read_high;
    int boundary = 0;
    watchdog_ns = 150000;
    power_on();

    // Read the ID and the register itself
    $display("lane_clear: ID and LANE_COUNTER_CLEAR reads");
    check_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    check_register(REG_LANE_COUNTER_CLEAR, 0, 32'hFFFF_FFFF, "LANE_COUNTER_CLEAR");

    // Make every lane active, with a window wide enough to take answers at any time after the symbol
    configure_period(2000000, 1, 1, 400);
    for (int k = 0; k < 8; k++) begin
      configure_lane(k, 200, 0, 12000, 100);
      set_active(k, 1);
    end
    for (int k = 0; k < 8; k++) calibrate(k);

    // Clear in the cycle of an UNMATCHED verdict on each lane
    $display("lane_clear: clear and UNMATCHED verdict in one cycle, each lane, cycle %0d", cycle_now());
    for (int k = 0; k < 8; k++) find_boundary(k, boundary);

    // Issue one section a lane, and answer it with a MISMATCH and with another class at the boundary
    $display("lane_clear: clear and MISMATCH, ON_TIME or MALFORMED verdict in one cycle, each lane, cycle %0d", cycle_now());
    for (int k = 0; k < 8; k++) entries.push_back(section_entry(k, 'h0C00 + k, 600 + 20 * k, 2, 40 + k, 0, 2));
    install_schedule(entries);
    start_schedule(1000, 30);
    learn_origin(0);
    for (int k = 0; k < 8; k++) find_section(k, 40 + k, 0, clear_sections[k]);
    wait_tick(clear_sections[7].symbol_tick + 100);
    for (int k = 0; k < 8; k++) begin
      probe_pair(k, VERDICT_MISMATCH, boundary);
      probe_pair(k, (k % 2 == 0) ? VERDICT_ON_TIME : VERDICT_MALFORMED, boundary);
    end
    stop_schedule();
    check_register(REG_LANE_COUNTER_CLEAR, 0, 32'hFFFF_FFFF, "LANE_COUNTER_CLEAR after clears");

    // Clear each lane in turn while every lane counts
    $display("lane_clear: each lane cleared while every lane counts, cycle %0d", cycle_now());
    for (int k = 0; k < 8; k++) rx_channel[k].filler_enable = 1;
    wait_cycles(300);
    for (int k = 0; k < 8; k++) begin
      wait_cycles(90 + 7 * k);
      clear_then_read(1 << k, verdicts_register(k, VERDICT_UNMATCHED), data, read_low, read_high);
      note_early_read(k, data, read_low, read_high);
    end
    wait_cycles(200);
    for (int k = 0; k < 8; k++) rx_channel[k].filler_enable = 0;
    wait_judged();
    check_verdict_counts("after a clear of each lane in traffic");
    judge_early_reads();

    // Clear several lanes in one write while every lane counts
    $display("lane_clear: several lanes in one write while every lane counts, cycle %0d", cycle_now());
    for (int k = 0; k < 8; k++) rx_channel[k].filler_enable = 1;
    wait_cycles(300);
    clear_then_read(8'hA5, verdicts_register(2, VERDICT_UNMATCHED), data, read_low, read_high);
    note_early_read(2, data, read_low, read_high);
    wait_cycles(150);
    clear_then_read(8'h5A, verdicts_register(6, VERDICT_UNMATCHED), data, read_low, read_high);
    note_early_read(6, data, read_low, read_high);
    wait_cycles(150);
    clear_then_read(8'h18, verdicts_register(0, VERDICT_UNMATCHED), data, read_low, read_high);
    note_early_read(0, data, read_low, read_high);
    wait_cycles(200);
    for (int k = 0; k < 8; k++) rx_channel[k].filler_enable = 0;
    wait_judged();
    check_verdict_counts("after clears of several lanes in traffic");
    judge_early_reads();

    // Write a lane clear and a counter clear back to back while every lane counts
    $display("lane_clear: lane clear and counter clear back to back while every lane counts, cycle %0d", cycle_now());
    for (int k = 0; k < 8; k++) rx_channel[k].filler_enable = 1;
    wait_cycles(300);
    clear_pair(1, 8'h04, 0, 2);
    wait_cycles(150);
    clear_pair(0, 8'h20, 0, 5);
    wait_cycles(150);
    clear_pair(1, 8'h41, 3, 6);
    wait_cycles(150);
    clear_pair(0, 8'h88, 3, 3);
    wait_cycles(300);
    for (int k = 0; k < 8; k++) rx_channel[k].filler_enable = 0;
    wait_judged();
    check_verdict_counts("after back-to-back clears in traffic");
    judge_early_reads();
    check_register(REG_CONTROL, 0, 32'hFFFF_FFFF, "CONTROL after the counter clears");

    // Check that a write of 0 changes no count or record
    $display("lane_clear: a write of 0, cycle %0d", cycle_now());
    for (int k = 0; k < 8; k++) for (int i = 0; i < 3; i++) read_register(last_register(k, 4 * i), records[k][i]);
    write_register(REG_LANE_COUNTER_CLEAR, 0);
    check_verdict_counts("after a write of 0");
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 3; i++) check_register(last_register(k, 4 * i), records[k][i], 32'hFFFF_FFFF, "record after a write of 0");
      checks++;
      if (records[k][2][16] !== 1'b1) fail($sformatf("lane %0d has no last verdict before the write of 0", k));
    end
    check_register(REG_LANE_COUNTER_CLEAR, 0, 32'hFFFF_FFFF, "LANE_COUNTER_CLEAR after a write of 0");

    // Clear each lane while tx_rst_n is asserted
    $display("lane_clear: each lane cleared with tx_rst_n asserted, cycle %0d", cycle_now());
    tx_rst_n = 0;
    repeat (8) @(posedge tx_clk);
    for (int k = 0; k < 8; k++) clear_one(k, "with tx_rst_n asserted");
    repeat (16) @(posedge tx_clk);
    tx_rst_n = 1;
    check_verdict_counts("after the clears with tx_rst_n asserted");

    // Clear each lane while its rx_rst_n is asserted
    $display("lane_clear: each lane cleared with its rx_rst_n asserted, cycle %0d", cycle_now());
    give_counts();
    for (int k = 0; k < 8; k++) begin
      rx_rst_n[k] = 0;
      wait_rx_edges(k, 8);
      clear_one(k, $sformatf("with rx_rst_n%0d asserted", k));
      wait_rx_edges(k, 16);
      rx_rst_n[k] = 1;
    end
    check_verdict_counts("after the clears with rx_rst_n asserted");

    // Present a clear while cfg_rst_n is asserted; it must not be taken
    $display("lane_clear: a clear presented with cfg_rst_n asserted, cycle %0d", cycle_now());
    give_counts();
    cfg_rst_n = 0;
    wait_cycles(8);
    fork
      begin
        logic [1:0] response;
        u_host.write(REG_LANE_COUNTER_CLEAR, 32'h0000_00FF, response);
      end
    join_none
    wait_cycles(56);
    u_host.abort = 1;
    u_host.release_all();
    for (int k = 0; k < 8; k++) model.add_action(ACTION_ACTIVE, k, 0, now_low(), now_high() + 200);
    @(negedge core_clk);
    cfg_rst_n = 1;
    while (u_host.busy) wait_cycles(4);
    u_host.abort = 0;
    model.config_reset();
    check_verdict_counts("after a clear presented in the configuration reset");

    // Clear stopped lanes: lanes 0 to 3 with their gates held open, lanes 4 to 7 with their gates closed
    $display("lane_clear: each lane cleared while stopped, lanes 4 to 7 with their clock gates closed, cycle %0d", cycle_now());
    write_register(REG_LANE_CLOCK_ENABLE, 8'h0F);
    for (int k = 0; k < 8; k++) wait_state(k, 0);
    wait_cycles(200);
    for (int k = 0; k < 8; k++) begin
      check_register(lane_register(k, LANE_STATUS), 32'h4, 32'h7, $sformatf("STATUS of stopped lane %0d", k));
      clear_one(k, (k < 4) ? "stopped" : "stopped with its gate closed");
    end

    wait_quiet();
    check_counters();
    for (int k = 0; k < 8; k++) begin
      $display("lane_clear: lane %0d, %0d probes committed at the clear's boundary cycle, all cleared", k, coincidences[k]);
    end
    $display("lane_clear: %s", (bench_errors + model.all_errors() + u_host.unexpected_responses == 0) ? "PASS" : "FAIL");
  endtask
