// Receive FIFO unit bench

module tb_rx_fifo;

  timeunit 1ps;
  timeprecision 1ps;

  // Settings
  string test_name = "traffic";
  int    seed = 1;
  int    core_period = 814;
  int    rx_period = 2560;
  int    errors;

  logic        core_clk = 1'b0;
  logic        rx_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        rx_rst_n = 1'b0;
  logic        scan_mode = 1'b0;

  logic [63:0] tdata = '0;
  logic [7:0]  tkeep = '0;
  logic        tvalid = 1'b0;
  logic        tready;
  logic        tlast = 1'b0;
  logic        tuser = 1'b0;

  logic [69:0] read_word0;
  logic [69:0] read_word1;
  logic        read_last0;
  logic        read_last1;
  logic        read_ready0;
  logic        read_ready1;
  logic        read_take0;
  logic        read_take1;
  logic        read_flush;
  logic        read_empty;
  logic        reset_frame;

  due_lane_rx_fifo dut (
    .rx_clk         (rx_clk),
    .rx_rst_n       (rx_rst_n),
    .rx_axis_tdata  (tdata),
    .rx_axis_tkeep  (tkeep),
    .rx_axis_tvalid (tvalid),
    .rx_axis_tready (tready),
    .rx_axis_tlast  (tlast),
    .rx_axis_tuser  (tuser),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_mode      (scan_mode),
    .read_word0     (read_word0),
    .read_word1     (read_word1),
    .read_last0     (read_last0),
    .read_last1     (read_last1),
    .read_ready0    (read_ready0),
    .read_ready1    (read_ready1),
    .read_take0     (read_take0),
    .read_take1     (read_take1),
    .read_flush     (read_flush),
    .read_empty     (read_empty),
    .reset_frame    (reset_frame)
  );

  // Clocks at random phases
  initial begin
    #($urandom_range(1, 900));
    forever begin
      #(core_period / 2);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #($urandom_range(1, 3000));
    forever begin
      #(rx_period / 2);
      rx_clk = ~rx_clk;
    end
  end

  function automatic void error(string text);
    $display("ERROR: %s at %0t", text, $realtime);
    errors++;
  endfunction

  // MAC model
  // Each word carries its frame number, word number and frame length.

  typedef struct {
    int         frame;
    int         word;
    bit         last;
    bit         user;
    logic [3:0] count;
  } word_t;

  word_t accepted[$];
  int    frame_number;
  int    frame_length;
  int    frame_word;
  bit    frame_user;
  bit    mac_sending;
  bit    frame_dropped;
  int    frames_cut;
  int    gap_percent;
  bit    traffic_on = 1'b1;

  function automatic void present();
    int count = 8;
    if (frame_word == frame_length - 1) count = $urandom_range(1, 8);
    tdata  <= {16'(frame_number), 16'(frame_word), 16'(frame_length), 16'($urandom)};
    tkeep  <= 8'((1 << count) - 1);
    tvalid <= 1'b1;
    tlast  <= frame_word == frame_length - 1;
    tuser  <= (frame_word == frame_length - 1) && frame_user;
  endfunction

  always @(posedge rx_clk) begin
    bit hold;
    hold = 0;

    // Word taken
    if (tvalid && tready) begin
      word_t item;
      int count = 0;
      for (int b = 0; b < 8; b++) if (tkeep[b]) count = b + 1;
      item.frame = int'(tdata[63:48]);
      item.word  = int'(tdata[47:32]);
      item.last  = tlast;
      item.user  = tuser;
      item.count = tlast ? 4'(count) : 4'd8;
      accepted.push_back(item);
      frame_word++;
      if (tlast) mac_sending = 0;
    end else if (tvalid) begin
      hold = 1;
    end

    // A MAC in reset drops its frame and starts the next one afresh
    if (!rx_rst_n) begin
      if (mac_sending && frame_word > 0) frames_cut++;
      mac_sending = 0;
      hold = 0;
    end

    if (!mac_sending && rx_rst_n && traffic_on) begin
      frame_number++;
      frame_length  = $urandom_range(0, 3) == 0 ? $urandom_range(1, 3) : $urandom_range(4, 40);
      frame_word    = 0;
      frame_user    = $urandom_range(0, 7) == 0;
      mac_sending   = 1;
      frame_dropped = 0;
    end

    if (mac_sending && (hold || $urandom_range(0, 99) >= gap_percent)) begin
      present();
    end else begin
      tvalid <= 1'b0;
      tlast  <= 1'b0;
      tuser  <= 1'b0;
    end
  end

  // Reader taking up to two words a cycle

  int  take_percent = 70;
  int  log_index;
  bit  flushed;
  bit  frame_in_read;
  int  words_read;
  int  frames_read;
  int  resets_counted;

  // The second word is taken only with the first, as the parser does
  bit reader_on;

  always @(negedge core_clk) begin
    bit take;
    take = reader_on && !read_flush && read_ready0 && ($urandom_range(0, 99) < take_percent);
    read_take0 <= take;
    read_take1 <= take && read_ready1 && ($urandom_range(0, 99) < take_percent);
  end

  initial begin
    read_take0 = 1'b0;
    read_take1 = 1'b0;
  end

  function automatic void check_word(logic [69:0] word);
    word_t expected;
    int frame = int'(word[63:48]);
    int index = int'(word[47:32]);
    int length = int'(word[31:16]);
    bit last = word[68];
    bit user = word[69];
    logic [3:0] count = word[67:64];

    // After a flush the stream resumes at the first word of a later frame
    if (flushed) begin
      if (index != 0) error($sformatf("word %0d of frame %0d is read first after a flush", index, frame));
      while (log_index < accepted.size() && !(accepted[log_index].frame == frame && accepted[log_index].word == 0)) begin
        log_index++;
      end
      flushed = 0;
    end

    if (log_index >= accepted.size()) begin
      error($sformatf("word %0d of frame %0d is read but was never taken", index, frame));
      return;
    end
    expected = accepted[log_index];
    if (expected.frame != frame || expected.word != index) begin
      error($sformatf("read frame %0d word %0d where frame %0d word %0d is due", frame, index, expected.frame, expected.word));
      while (log_index < accepted.size() && !(accepted[log_index].frame == frame && accepted[log_index].word == index)) begin
        log_index++;
      end
      if (log_index >= accepted.size()) return;
      expected = accepted[log_index];
    end
    if (expected.last != last || expected.user != user || expected.count != count || (last && index != length - 1)) begin
      error($sformatf("frame %0d word %0d has last %0b user %0b count %0d, sent %0b %0b %0d", frame, index,
                      last, user, count, expected.last, expected.user, expected.count));
    end
    log_index++;
    words_read++;
    if (last) frames_read++;
  endfunction

  always @(posedge core_clk) begin
    if (reader_on && $isunknown({read_ready0, read_ready1, read_flush, read_empty, reset_frame, tready})) begin
      error("a control output is unknown");
    end
    if (read_flush) flushed = 1;
    if (read_take0) begin
      if (!read_ready0) error("word taken while the FIFO shows none");
      check_word(read_word0);
    end
    if (read_take1) check_word(read_word1);
    if (read_ready0 && read_last0 != read_word0[68]) error("last flag of word 0 differs from the word");
    if (read_ready1 && read_last1 != read_word1[68]) error("last flag of word 1 differs from the word");
    if (read_empty != !read_ready0) error("empty flag disagrees with the ready flag");
    if (reset_frame && reader_on) resets_counted++;
  end

  // Ready rules

  always @(negedge rx_rst_n or negedge core_rst_n) begin
    #1;
    if (tready && !scan_mode) error("tready stays high after a reset falls");
  end

  // Low only in reset and when full: after the write side leaves reset, tready may lag its
  // registered full flag by one cycle, never two
  int low_with_room;

  always @(posedge rx_clk) begin
    if (tready && !(rx_rst_n && core_rst_n) && !scan_mode) error("tready is high during a reset");
    if (!tready && rx_rst_n && core_rst_n && !dut.write_reset &&
        5'(dut.write_pointer - dut.read_pointer_write) != 5'd16) begin
      low_with_room++;
      if (low_with_room == 2) error("tready is low out of reset with room in the FIFO");
    end else begin
      low_with_room = 0;
    end
  end

  // Resets

  int  cut_expected;
  bit  check_count = 1;
  int  low_in_scan;

  // Pulse a reset at the minimum length or longer, at a random phase
  task automatic pulse_rx_reset(int cycles);
    if (mac_sending && frame_word > 0 && core_rst_n && !dut.discard) cut_expected++;
    rx_rst_n = 1'b0;
    #(cycles * rx_period + $urandom_range(0, rx_period));
    rx_rst_n = 1'b1;
  endtask

  task automatic pulse_core_reset(int cycles);
    core_rst_n = 1'b0;
    #(cycles * core_period + $urandom_range(0, core_period));
    core_rst_n = 1'b1;
  endtask

  task automatic quiet(int cycles);
    #(cycles * core_period + $urandom_range(0, rx_period));
  endtask

  task automatic drain();
    traffic_on = 0;
    take_percent = 100;
    #(200 * rx_period);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    core_period = $urandom_range(0, 1) ? 814 : $urandom_range(600, 1600);
    rx_period   = $urandom_range(0, 3) == 0 ? $urandom_range(300, 900) : $urandom_range(1000, 6000);
    rx_period  += rx_period % 2;
    core_period += core_period % 2;
    gap_percent  = $urandom_range(0, 2) == 0 ? 0 : $urandom_range(0, 50);
    take_percent = $urandom_range(20, 100);
    $display("test %s seed %0d: core period %0d ps, rx period %0d ps, gaps %0d%%, takes %0d%%",
             test_name, seed, core_period, rx_period, gap_percent, take_percent);

    // Power-up: both resets from a random state
    #(100 * (rx_period > core_period ? rx_period : core_period));
    core_rst_n = 1'b1;
    rx_rst_n   = 1'b1;
    reader_on  = 1'b1;
    quiet(200);

    case (test_name)
      "traffic": begin
        quiet(20000);
      end
      "rx_reset": begin
        repeat (30) begin
          quiet($urandom_range(20, 600));
          pulse_rx_reset($urandom_range(0, 1) ? 16 : $urandom_range(16, 60));
        end
      end
      "core_reset": begin
        repeat (30) begin
          quiet($urandom_range(20, 600));
          pulse_core_reset($urandom_range(0, 1) ? 64 : $urandom_range(64, 200));
        end
      end
      "both_resets": begin
        check_count = 0;
        repeat (30) begin
          quiet($urandom_range(20, 600));
          fork
            pulse_rx_reset($urandom_range(0, 1) ? 16 : $urandom_range(16, 60));
            begin
              #($urandom_range(0, 30) * core_period);
              pulse_core_reset($urandom_range(0, 1) ? 64 : $urandom_range(64, 200));
            end
          join
        end
      end
      "scan_mode": begin
        // Scan mode holds every reset inactive: no flush, and tready stays up
        check_count = 0;
        scan_mode = 1'b1;
        quiet(50);
        repeat (5) begin
          rx_rst_n   = 1'b0;
          core_rst_n = 1'b0;
          repeat (100) begin
            @(posedge rx_clk);
            if (read_flush || dut.write_reset) error("a reset acts in scan mode");
            if (!tready && 5'(dut.write_pointer - dut.read_pointer_write) != 5'd16) begin
              low_in_scan++;
              if (low_in_scan == 2) error("tready falls in scan mode");
            end else begin
              low_in_scan = 0;
            end
          end
          rx_rst_n   = 1'b1;
          core_rst_n = 1'b1;
          quiet(200);
        end
        scan_mode = 1'b0;
      end
      default: error($sformatf("unknown test %s", test_name));
    endcase

    quiet(300);
    drain();

    if (log_index != accepted.size()) begin
      if (test_name == "traffic") error($sformatf("%0d words taken were not read", accepted.size() - log_index));
    end
    if (check_count && resets_counted != cut_expected) begin
      error($sformatf("%0d cut frames counted, %0d cut by the port reset", resets_counted, cut_expected));
    end
    if (!check_count && resets_counted > frames_cut) begin
      error($sformatf("%0d cut frames counted, at most %0d were cut", resets_counted, frames_cut));
    end
    if (frames_read < 10) error($sformatf("only %0d frames read", frames_read));

    $display("words taken %0d, read %0d, frames read %0d, cut %0d, counted %0d", accepted.size(), words_read, frames_read, frames_cut, resets_counted);
    if (errors == 0) $display("PASS rx_fifo %s", test_name);
    else $display("FAIL rx_fifo %s: %0d errors", test_name, errors);
    $finish;
  end

  initial begin
    #(2_000_000_000);
    $display("FAIL rx_fifo %s: time-out", test_name);
    $finish;
  end

endmodule
