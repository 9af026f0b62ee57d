// Receive path unit bench

module tb_receive;

  timeunit 1ps;
  timeprecision 1ps;

  import receive_tb_pkg::*;

  // Settings
  string test_name = "directed";
  int    seed = 1;
  int    core_period = 814;
  int    rx_period = 2560;
  int    gap_percent = 0;
  int    errors;

  // Clocks, resets and ports
  logic        core_clk = 1'b0;
  logic        rx_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        rx_rst_n = 1'b0;
  logic        scan_mode = 1'b0;
  logic        core_rst;

  logic [63:0] tdata = '0;
  logic [7:0]  tkeep = '0;
  logic        tvalid = 1'b0;
  logic        tready;
  logic        tlast = 1'b0;
  logic        tuser = 1'b0;

  logic [31:0] time_now;
  logic [1:0]  lane_state = 2'd1;
  logic        cap_enable = 1'b0;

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
  logic        cap_valid;
  logic        cap_first;
  logic [63:0] cap_data;
  logic        rx_between_frames;
  logic        rx_idle;
  logic        inactive_frame;
  logic        rx_reset_frame;
  logic        other_frame;

  due_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst)
  );

  due_lane_receive dut (
    .core_clk          (core_clk),
    .rx_clk            (rx_clk),
    .core_rst          (core_rst),
    .core_rst_n        (core_rst_n),
    .rx_rst_n          (rx_rst_n),
    .scan_mode         (scan_mode),
    .rx_axis_tdata     (tdata),
    .rx_axis_tkeep     (tkeep),
    .rx_axis_tvalid    (tvalid),
    .rx_axis_tready    (tready),
    .rx_axis_tlast     (tlast),
    .rx_axis_tuser     (tuser),
    .time_now          (time_now),
    .lane_state        (lane_state),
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
    .cap_enable        (cap_enable),
    .cap_valid         (cap_valid),
    .cap_first         (cap_first),
    .cap_data          (cap_data),
    .rx_between_frames (rx_between_frames),
    .rx_idle           (rx_idle),
    .inactive_frame    (inactive_frame),
    .rx_reset_frame    (rx_reset_frame),
    .other_frame       (other_frame)
  );

  // Clocks
  initial begin
    forever begin
      #(core_period / 2);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #211;
    forever begin
      #(rx_period / 2);
      rx_clk = ~rx_clk;
    end
  end

  // Core cycles and ticks
  longint cycle;

  initial begin
    cycle    = 0;
    time_now = 32'hFFFF_FF00;
  end

  always @(posedge core_clk) begin
    cycle    <= cycle + 1;
    time_now <= time_now + 32'd1;
  end

  function automatic void error(string text);
    $display("ERROR: %s at cycle %0d", text, cycle);
    errors++;
  endfunction

  // MAC model

  receive_frame send_queue[$];
  receive_frame started[$];
  receive_frame sending;
  int           send_word;
  int           frames_cut;
  int           frames_counted;
  bit           holding;
  bit           mac_busy;

  function automatic void present();
    logic [63:0] data = '0;
    logic [7:0]  keep = '0;
    for (int b = 0; b < 8; b++) begin
      int index = 8 * send_word + b;
      if (index < sending.data.size()) begin
        data[8*b +: 8] = sending.data[index];
        keep[b] = 1'b1;
      end
    end
    tdata  <= data;
    tkeep  <= keep;
    tvalid <= 1'b1;
    tlast  <= send_word == sending.words() - 1;
    tuser  <= (send_word == sending.words() - 1) && sending.tuser;
  endfunction

  always @(posedge rx_clk) begin
    holding = 0;

    // Word taken
    if (tvalid && tready) begin
      if (send_word == 0) started.push_back(sending);
      send_word++;
      if (send_word == sending.words()) sending = null;
    end else if (tvalid) begin
      holding = 1;
    end

    // A MAC in reset drops the frame it was sending
    mac_busy = sending != null;
    if (!rx_rst_n && mac_busy) begin
      if (send_word > 0) begin
        frames_cut++;
        if (core_rst_n) frames_counted++;
      end
      sending = null;
      holding = 0;
    end

    if (sending == null) begin
      if (send_queue.size() > 0 && rx_rst_n) begin
        sending = send_queue.pop_front();
        send_word = 0;
      end
    end

    mac_busy = sending != null;
    if (mac_busy && (holding || $urandom_range(0, 99) >= gap_percent)) begin
      present();
    end else begin
      tvalid <= 1'b0;
      tlast  <= 1'b0;
      tuser  <= 1'b0;
    end
  end

  // Read monitor and expected events

  typedef struct {
    receive_frame frame;
    token_t       token;
  } expected_t;

  expected_t    header_expect[$];
  expected_t    prb_expect[$];
  logic [63:0]  capture_expect[$];
  bit           capture_first_expect[$];
  int           other_expect;
  int           inactive_expect;
  int           other_seen;
  int           inactive_seen;
  int           reset_seen;
  int           read_frame;
  int           read_word;
  int           headers_seen;
  int           credits_seen;
  int           frames_read;
  bit           checking = 1;

  function automatic logic [63:0] first_word_of(receive_frame frame);
    logic [63:0] data = '0;
    for (int b = 0; b < 8 && b < frame.data.size(); b++) data[8*b +: 8] = frame.data[b];
    return data;
  endfunction

  function automatic void word_read(logic [69:0] word);
    receive_frame frame;
    logic [63:0] data = '0;

    // After a flush the next word read starts a later frame; frames cut or dropped are passed over
    if (resync) begin
      while (read_frame < started.size() && first_word_of(started[read_frame]) != word[63:0]) read_frame++;
      read_word = 0;
      resync    = 0;
      checking  = 1;
    end

    if (read_frame >= started.size()) begin
      error("a word is read that no frame started");
      return;
    end
    frame = started[read_frame];
    for (int b = 0; b < 8; b++) begin
      int index = 8 * read_word + b;
      if (index < frame.data.size()) data[8*b +: 8] = frame.data[index];
    end
    if (word[63:0] != data || word[68] != (read_word == frame.words() - 1)) begin
      error($sformatf("frame %0d word %0d read as %h, sent as %h", frame.tag, read_word, word[63:0], data));
    end

    // Plan the frame's events at its first word, with the lane state of that read
    if (read_word == 0) begin
      frame.expect_events(lane_state == 2'd0);
      if (frame.inactive) inactive_expect++;
      if (frame.other) other_expect++;
      foreach (frame.header_tokens[i]) header_expect.push_back('{frame, frame.header_tokens[i]});
      foreach (frame.prb_tokens[i]) prb_expect.push_back('{frame, frame.prb_tokens[i]});
      if (cap_enable) begin
        foreach (frame.credited[p]) begin
          for (int j = 0; j < 6; j++) begin
            capture_expect.push_back(capture_word(frame.credited[p], j));
            capture_first_expect.push_back(frame.credited_first[p] && j == 0);
          end
        end
      end
    end
    frame.read_cycle.push_back(cycle);
    frame.read_tick.push_back(time_now);
    read_word++;
    if (word[68]) begin
      read_word = 0;
      read_frame++;
      frames_read++;
    end
  endfunction

  bit monitoring;
  bit resync;

  // A flush ends the checks of the frames in flight until the next frame is read
  always @(posedge core_clk) begin
    if (monitoring && dut.fifo_flush && !resync) begin
      resync   = 1;
      checking = 0;
      header_expect.delete();
      prb_expect.delete();
      capture_expect.delete();
      capture_first_expect.delete();
    end
  end


  always @(posedge core_clk) begin
    if (!monitoring) begin
      // Nothing is checked during the power-up reset
    end else begin
      if (dut.fifo_take0) word_read(dut.fifo_word0);
      if (dut.fifo_take1) word_read(dut.fifo_word1);
      if (dut.fifo_take1 && !dut.fifo_take0) error("second word taken without the first");
      if (dut.fifo_take0 && !dut.fifo_ready0) error("word taken from an empty FIFO");
      if (dut.fifo_take1 && !dut.fifo_ready1) error("second word taken from a FIFO of one word");
    end
  end

  // Read cycle and tick of the word that holds a byte
  function automatic bit read_of(receive_frame frame, int position, output longint read_cycle, output longint read_tick);
    int word = position / 8;
    if (word >= frame.read_cycle.size()) return 0;
    read_cycle = frame.read_cycle[word];
    read_tick  = frame.read_tick[word];
    return 1;
  endfunction

  // Event checks

  bit section_open;

  always @(posedge core_clk) begin
    expected_t item;
    longint read_cycle;
    longint read_tick;

    // No control output is unknown once the power-up reset is over
    if (monitoring && $isunknown({hdr_valid, prb_credit, section_end, cap_valid, rx_between_frames, rx_idle,
                                  inactive_frame, other_frame, rx_reset_frame, tready, dut.fifo_take0, dut.fifo_take1})) begin
      error("a control output is unknown");
    end

    // The match path is in reset with the parser and ignores its outputs then
    if (core_rst) begin
      section_open = 0;
    end else if (monitoring) begin

    if (prb_credit && checking) begin
      if (prb_expect.size() == 0) begin
        error("unexpected PRB credit");
      end else begin
        item = prb_expect.pop_front();
        if (item.token.kind != TOKEN_CREDIT) begin
          error($sformatf("PRB credit where frame %0d expects a section end at byte %0d", item.frame.tag, item.token.position));
        end else if (!read_of(item.frame, item.token.position, read_cycle, read_tick)) begin
          error($sformatf("PRB credit before frame %0d byte %0d is read", item.frame.tag, item.token.position));
        end else if (cycle != read_cycle + 1) begin
          error($sformatf("PRB credit of frame %0d byte %0d %0d cycles after its read", item.frame.tag, item.token.position, cycle - read_cycle));
        end
      end
      credits_seen++;
    end
    if (prb_credit && !section_open) error("PRB credit outside a section");

    if (section_end && checking) begin
      if (prb_expect.size() == 0) begin
        error("unexpected section end");
      end else begin
        item = prb_expect.pop_front();
        if (item.token.kind != TOKEN_END) begin
          error($sformatf("section end where frame %0d expects a PRB credit at byte %0d", item.frame.tag, item.token.position));
        end else if (!read_of(item.frame, item.token.position, read_cycle, read_tick)) begin
          error($sformatf("section end before frame %0d byte %0d is read", item.frame.tag, item.token.position));
        end else if (cycle < read_cycle + 1 || cycle > read_cycle + 2) begin
          error($sformatf("section end of frame %0d byte %0d %0d cycles after its read", item.frame.tag, item.token.position, cycle - read_cycle));
        end
      end
    end

    // Each header opens a section, and each section ends once
    if (section_end) begin
      if (!section_open) error("section end with no section open");
      section_open = 0;
    end
    if (hdr_valid && !hdr_malformed) begin
      if (section_open) error("header event while a section is open");
      section_open = 1;
      headers_seen++;
    end

    if (hdr_valid && checking) begin
      if (header_expect.size() == 0) begin
        error($sformatf("unexpected header event, malformed %0b", hdr_malformed));
      end else begin
        item = header_expect.pop_front();
        if (!read_of(item.frame, item.token.position, read_cycle, read_tick)) begin
          error($sformatf("event before frame %0d byte %0d is read", item.frame.tag, item.token.position));
        end else if (item.token.kind == TOKEN_HEADER) begin
          if (hdr_malformed) begin
            error($sformatf("malformed event where frame %0d has a header ending at byte %0d", item.frame.tag, item.token.position));
          end else begin
            if (cycle != read_cycle + 1) error($sformatf("header of frame %0d %0d cycles after its read", item.frame.tag, cycle - read_cycle));
            if (hdr_arrival != 32'(read_tick)) error($sformatf("header of frame %0d arrival %0d, read at %0d", item.frame.tag, hdr_arrival, 32'(read_tick)));
            if (hdr_key != item.token.key) error($sformatf("header of frame %0d key %h, expected %h", item.frame.tag, hdr_key, item.token.key));
            if (hdr_start_prb != 10'(item.token.start_prb) || hdr_num_prb != 8'(item.token.num_prb) ||
                hdr_comp != 8'(item.token.comp) || hdr_frame != 8'(item.token.frame_id) ||
                hdr_filter != 4'(item.token.filter) || hdr_direction != 1'(item.token.direction)) begin
              error($sformatf("header of frame %0d fields differ", item.frame.tag));
            end
          end
        end else begin
          if (!hdr_malformed) begin
            error($sformatf("header event where frame %0d is malformed at byte %0d", item.frame.tag, item.token.position));
          end else begin
            if (cycle < read_cycle + 1 || cycle > read_cycle + 3) error($sformatf("malformed event of frame %0d %0d cycles after its read", item.frame.tag, cycle - read_cycle));
            if (hdr_arrival != 32'(read_tick)) error($sformatf("malformed event of frame %0d arrival %0d, read at %0d", item.frame.tag, hdr_arrival, 32'(read_tick)));
          end
        end
      end
    end

    if (cap_valid && checking) begin
      if (capture_expect.size() == 0) begin
        error("unexpected capture word");
      end else begin
        logic [63:0] word;
        bit first;
        word  = capture_expect.pop_front();
        first = capture_first_expect.pop_front();
        if (cap_data != word || cap_first != first) begin
          error($sformatf("capture word %h first %0b, expected %h first %0b", cap_data, cap_first, word, first));
        end
      end
    end

    if (other_frame) other_seen++;
    if (inactive_frame) inactive_seen++;
    if (rx_reset_frame) reset_seen++;
    end
  end

  // Frames

  int frame_count;

  function automatic receive_frame new_frame(bit vlan = 0);
    receive_frame frame = new;
    frame.tag       = frame_count++;
    frame.vlan      = vlan;
    frame.eaxc      = $urandom_range(0, 'hFFFF);
    frame.direction = $urandom_range(0, 1);
    frame.filter    = $urandom_range(0, 15);
    frame.frame_id  = $urandom_range(0, 255);
    frame.subframe  = $urandom_range(0, 9);
    frame.slot      = $urandom_range(0, 15);
    frame.symbol    = $urandom_range(0, 13);
    return frame;
  endfunction

  function automatic receive_frame good_frame(int sections, int max_prb, bit vlan = 0);
    receive_frame frame = new_frame(vlan);
    for (int i = 0; i < sections; i++) begin
      int num = $urandom_range(1, max_prb);
      frame.add_section($urandom_range(0, 4095), $urandom_range(0, 273 - num), num);
    end
    return frame;
  endfunction

  function automatic void send(receive_frame frame);
    frame.build();
    send_queue.push_back(frame);
  endfunction

  // One frame of each kind that the interface page names
  function automatic void directed_frames(bit vlan);
    receive_frame frame;

    // Good frames: one section, several sections, long sections
    send(good_frame(1, 1, vlan));
    send(good_frame(3, 4, vlan));
    send(good_frame(6, 2, vlan));
    send(good_frame(2, 40, vlan));
    frame = good_frame(1, 1, vlan);
    frame.sections[0].start_prb = 272;
    send(frame);

    // Other types
    frame = good_frame(1, 1, vlan);
    if (vlan) frame.inner_type = 'h0800;
    else frame.ethertype = 'h0800;
    send(frame);
    frame = good_frame(1, 1, vlan);
    frame.message_type = 2;
    send(frame);

    // eCPRI and application header faults
    frame = good_frame(1, 1, vlan);
    frame.revision = 2;
    send(frame);
    frame = good_frame(1, 1, vlan);
    frame.concatenation = 1;
    send(frame);
    frame = good_frame(1, 1, vlan);
    frame.version = 2;
    send(frame);
    frame = good_frame(1, 1, vlan);
    frame.subframe = 10;
    send(frame);
    frame = good_frame(1, 1, vlan);
    frame.slot = 16;
    send(frame);
    frame = good_frame(1, 1, vlan);
    frame.symbol = 14;
    send(frame);

    // Section header faults, in the first and a later section
    frame = good_frame(2, 2, vlan);
    frame.add_section(5, 0, 0);
    send(frame);
    frame = new_frame(vlan);
    frame.add_section(7, 0, 0);
    send(frame);
    frame = good_frame(1, 2, vlan);
    frame.add_section(9, 270, 4);
    send(frame);
    frame = new_frame(vlan);
    frame.add_section(9, 273, 1);
    send(frame);

    // udCompHdr other than 0x91 skips the rest, MAC error included
    frame = good_frame(1, 2, vlan);
    frame.add_section(11, 3, 2, 'h81);
    frame.add_section(12, 3, 2);
    frame.tuser = 1;
    send(frame);

    // Truncated: in the headers, in a section header, in a PRB, between sections
    for (int cut = 6; cut < 40; cut += 3) begin
      frame = good_frame(1, 1, vlan);
      frame.truncate_to = cut;
      send(frame);
    end
    frame = good_frame(2, 3, vlan);
    frame.truncate_to = frame.eth_end() + 12 + 34 + 3;
    send(frame);
    frame = good_frame(2, 3, vlan);
    frame.truncate_to = frame.eth_end() + 12 + 6 + 28 + 13;
    send(frame);
    frame = good_frame(2, 1, vlan);
    frame.truncate_to = frame.eth_end() + 12 + 34;
    send(frame);
    frame = good_frame(1, 1, vlan);
    frame.size_adjust = 34;
    send(frame);

    // Payload size faults: too small, inside the first header, inside a later header
    frame = good_frame(1, 1, vlan);
    frame.size_override = 6;
    send(frame);
    frame = good_frame(1, 1, vlan);
    frame.size_override = 11;
    send(frame);
    frame = good_frame(2, 2, vlan);
    frame.size_adjust = -3;
    send(frame);
    frame = good_frame(2, 2, vlan);
    frame.size_adjust = -40;
    send(frame);

    // Payload shorter than the PRBs of its last section, and padding after the payload
    frame = good_frame(2, 3, vlan);
    frame.size_adjust = -10;
    send(frame);
    frame = good_frame(2, 3, vlan);
    frame.padding = 21;
    send(frame);
    frame = good_frame(1, 1, vlan);
    frame.size_override = 8;
    frame.padding = 5;
    send(frame);

    // MAC errors: on a good frame, on a truncated frame, on another type
    frame = good_frame(2, 2, vlan);
    frame.tuser = 1;
    send(frame);
    frame = good_frame(2, 2, vlan);
    frame.truncate_to = 70;
    frame.tuser = 1;
    send(frame);
    frame = good_frame(1, 1, vlan);
    frame.ethertype = 'h88F7;
    frame.vlan = 0;
    frame.tuser = 1;
    send(frame);

    // A last beat that holds no byte, after a partial word and after a full one
    frame = good_frame(2, 2, vlan);
    frame.empty_last = 1;
    send(frame);
    frame = good_frame(1, 2, vlan);
    frame.padding = 8 - ((frame.eth_end() + 12 + 6 + 56) % 8);
    frame.empty_last = 1;
    send(frame);

    // Runts
    for (int cut = 1; cut < 9; cut++) begin
      frame = good_frame(1, 1, vlan);
      frame.truncate_to = cut;
      send(frame);
    end
  endfunction

  function automatic receive_frame random_frame();
    receive_frame frame;
    int kind = $urandom_range(0, 99);
    bit vlan = $urandom_range(0, 3) == 0;
    frame = good_frame($urandom_range(1, 4), $urandom_range(0, 3) == 0 ? 30 : 3, vlan);
    if (kind < 60) return frame;
    case ($urandom_range(0, 13))
      0: frame.ethertype = $urandom_range(0, 'hFFFF);
      1: frame.message_type = $urandom_range(1, 7);
      2: frame.revision = $urandom_range(0, 15);
      3: frame.version = $urandom_range(0, 7);
      4: frame.subframe = $urandom_range(8, 15);
      5: frame.slot = $urandom_range(14, 63);
      6: frame.symbol = $urandom_range(12, 63);
      7: frame.truncate_to = $urandom_range(1, 200);
      8: frame.size_adjust = $urandom_range(-60, 60);
      9: frame.tuser = 1;
      10: frame.add_section($urandom_range(0, 4095), $urandom_range(0, 300), $urandom_range(0, 3), $urandom_range(0, 7) == 0 ? 'h91 : $urandom_range(0, 255));
      11: frame.padding = $urandom_range(1, 30);
      12: frame.sections[0].num_prb = 0;
      default: frame.add_section($urandom_range(0, 4095), $urandom_range(250, 273), $urandom_range(1, 30));
    endcase
    return frame;
  endfunction

  // Test sequences

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_drained();
    int quiet = 0;
    int limit = 0;
    bit mac_idle;
    while (quiet < 200 && limit < 2_000_000) begin
      @(posedge core_clk);
      limit++;
      mac_idle = sending == null;
      if (send_queue.size() == 0 && mac_idle && rx_idle && header_expect.size() == 0) quiet++;
      else quiet = 0;
    end
  endtask

  task automatic start_up();
    core_rst_n = 1'b0;
    rx_rst_n   = 1'b0;
    #(100 * core_period);
    core_rst_n = 1'b1;
    rx_rst_n   = 1'b1;
    monitoring = 1'b1;
    wait_core(20);
  endtask

  // Capacity: the FIFO stays full and the figures are read off the events
  task automatic capacity();
    longint first_cycle;
    longint credits_start;
    longint headers_start;
    rx_period = 300;
    for (int i = 0; i < 40; i++) send(good_frame(1, 255));
    wait_core(400);
    first_cycle   = cycle;
    credits_start = credits_seen;
    wait_core(3000);
    $display("FIGURE cycles_per_prb %0.2f", real'(cycle - first_cycle) / real'(credits_seen - credits_start));
    wait_drained();
    for (int i = 0; i < 400; i++) send(good_frame(1, 1));
    wait_core(300);
    first_cycle   = cycle;
    headers_start = headers_seen;
    wait_core(1000);
    $display("FIGURE cycles_per_header %0.2f", real'(cycle - first_cycle) / real'(headers_seen - headers_start));
    for (int i = 0; i < 300; i++) send(good_frame(6, 1));
    wait_core(300);
    first_cycle   = cycle;
    headers_start = headers_seen;
    wait_core(1000);
    $display("FIGURE cycles_per_header_in_frame %0.2f", real'(cycle - first_cycle) / real'(headers_seen - headers_start));
  endtask

  // Bench state, known even from a random start
  initial begin
    monitoring     = 1'b0;
    resync         = 1'b0;
    section_open   = 1'b0;
    read_frame     = 0;
    read_word      = 0;
    send_word      = 0;
    frame_count    = 0;
    errors         = 0;
    other_expect   = 0;
    inactive_expect = 0;
    other_seen     = 0;
    inactive_seen  = 0;
    reset_seen     = 0;
    headers_seen   = 0;
    credits_seen   = 0;
    frames_read    = 0;
    frames_cut     = 0;
    frames_counted = 0;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rx_period=%d", rx_period));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($urandom(seed));
    $display("test %s seed %0d", test_name, seed);

    start_up();

    case (test_name)
      "directed": begin
        directed_frames(0);
        directed_frames(1);
      end
      "random": begin
        rx_period   = $urandom_range(1200, 4000);
        gap_percent = $urandom_range(0, 40);
        for (int i = 0; i < 300; i++) send(random_frame());
      end
      "back_to_back": begin
        rx_period = 400;
        for (int i = 0; i < 300; i++) send(good_frame(1, 1, $urandom_range(0, 1)));
        for (int i = 0; i < 100; i++) send(random_frame());
      end
      "capture": begin
        cap_enable = 1'b1;
        rx_period  = $urandom_range(0, 1) ? 400 : 2560;
        for (int i = 0; i < 120; i++) send(random_frame());
      end
      "inactive": begin
        fork
          begin
            for (int i = 0; i < 200; i++) send(random_frame());
          end
          begin
            repeat (40) begin
              #($urandom_range(2000, 40000));
              @(negedge core_clk);
              lane_state = $urandom_range(0, 2);
            end
            lane_state = 2'd1;
          end
        join
      end
      "capacity": capacity();
      "rx_reset": begin
        gap_percent = $urandom_range(0, 30);
        fork
          begin
            for (int i = 0; i < 250; i++) send(good_frame($urandom_range(1, 3), $urandom_range(1, 6), $urandom_range(0, 1)));
          end
          begin
            repeat (25) begin
              #($urandom_range(20_000, 120_000));
              rx_rst_n = 1'b0;
              #((16 + ($urandom_range(0, 1) ? 0 : $urandom_range(1, 40))) * rx_period + $urandom_range(0, rx_period));
              rx_rst_n = 1'b1;
            end
          end
        join
      end
      "core_reset": begin
        gap_percent = $urandom_range(0, 30);
        fork
          begin
            for (int i = 0; i < 250; i++) send(good_frame($urandom_range(1, 3), $urandom_range(1, 6), $urandom_range(0, 1)));
          end
          begin
            repeat (25) begin
              #($urandom_range(20_000, 120_000));
              core_rst_n = 1'b0;
              #((64 + ($urandom_range(0, 1) ? 0 : $urandom_range(1, 100))) * core_period + $urandom_range(0, core_period));
              core_rst_n = 1'b1;
            end
          end
        join
      end
      default: error($sformatf("unknown test %s", test_name));
    endcase

    wait_drained();

    if (header_expect.size() != 0) error($sformatf("%0d header events missing", header_expect.size()));
    if (prb_expect.size() != 0) error($sformatf("%0d PRB events missing", prb_expect.size()));
    if (capture_expect.size() != 0) error($sformatf("%0d capture words missing", capture_expect.size()));
    if (other_seen != other_expect) error($sformatf("%0d other frames counted, %0d expected", other_seen, other_expect));
    if (inactive_seen != inactive_expect) error($sformatf("%0d inactive frames counted, %0d expected", inactive_seen, inactive_expect));
    if (reset_seen != frames_counted) error($sformatf("%0d reset frames counted, %0d cut by the port reset", reset_seen, frames_counted));
    if (frames_cut == 0 && frames_read != frame_count && test_name != "core_reset") begin
      error($sformatf("%0d frames read of %0d sent", frames_read, frame_count));
    end

    $display("frames %0d, headers %0d, credits %0d, other %0d, inactive %0d, cut %0d, counted %0d",
             frames_read, headers_seen, credits_seen, other_seen, inactive_seen, frames_cut, reset_seen);
    if (errors == 0) $display("PASS receive %s", test_name);
    else $display("FAIL receive %s: %0d errors", test_name, errors);
    $finish;
  end

  // Give up on a hang
  initial begin
    #(400_000_000);
    $display("FAIL receive %s: time-out", test_name);
    $finish;
  end

endmodule
