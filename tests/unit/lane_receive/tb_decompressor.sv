// Decompressor and capture unit bench

module tb_decompressor;

  timeunit 1ps;
  timeprecision 1ps;

  string test_name = "random";
  int    seed = 1;
  int    errors;

  logic         clk = 1'b0;
  logic         rst = 1'b1;

  logic         prb_valid = 1'b0;
  logic         prb_first = 1'b0;
  logic         prb_slow = 1'b0;
  logic [223:0] prb_data = '0;
  logic [47:0]  prb_exponent = '0;

  logic         sample_valid;
  logic         sample_first;
  logic         sample_slow;
  logic [1:0]   sample_word;
  logic [191:0] sample_data;
  logic         decompressor_idle;

  logic         cap_enable = 1'b0;
  logic         cap_valid;
  logic         cap_first;
  logic [63:0]  cap_data;
  logic         capture_slow;
  logic         capture_idle;

  due_lane_decompressor dut (
    .clk               (clk),
    .rst               (rst),
    .prb_valid         (prb_valid),
    .prb_first         (prb_first),
    .prb_slow          (prb_slow),
    .prb_data          (prb_data),
    .prb_exponent      (prb_exponent),
    .sample_valid      (sample_valid),
    .sample_first      (sample_first),
    .sample_slow       (sample_slow),
    .sample_word       (sample_word),
    .sample_data       (sample_data),
    .decompressor_idle (decompressor_idle)
  );

  due_lane_capture u_capture (
    .clk          (clk),
    .rst          (rst),
    .cap_enable   (cap_enable),
    .cap_valid    (cap_valid),
    .cap_first    (cap_first),
    .cap_data     (cap_data),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .sample_slow  (sample_slow),
    .sample_word  (sample_word),
    .sample_data  (sample_data),
    .capture_slow (capture_slow),
    .capture_idle (capture_idle)
  );

  initial begin
    forever begin
      #407;
      clk = ~clk;
    end
  end

  longint cycle;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void error(string text);
    $display("ERROR: %s at cycle %0d", text, cycle);
    errors++;
  endfunction

  // Reference: each mantissa m as an integer times 2^e, clamped to 16 bits
  function automatic logic [191:0] reference_half(logic [223:0] data, int half);
    logic [191:0] result;
    int exponent = int'(data[219:216]);
    for (int k = 0; k < 12; k++) begin
      int index = 12 * half + k;
      int mantissa = int'($signed(data[215 - 9*index -: 9]));
      longint value = longint'(mantissa) * (longint'(1) << exponent);
      if (value > 32767) value = 32767;
      if (value < -32768) value = -32768;
      result[16*k +: 16] = 16'(value);
    end
    return result;
  endfunction

  // Mantissas that reach the saturation edges
  function automatic logic [8:0] pick_mantissa();
    case ($urandom_range(0, 9))
      0: return 9'h100;
      1: return 9'h0FF;
      2: return 9'h1FF;
      3: return 9'h000;
      4: return 9'h001;
      5: return 9'h180;
      6: return 9'h07F;
      default: return 9'($urandom);
    endcase
  endfunction

  // Expected halves in order
  typedef struct {
    logic [191:0] data;
    bit           first;
    bit           slow;
  } half_t;

  half_t expected[$];
  int    halves_seen;
  int    words_captured;
  int    saturated;

  task automatic send_prb(bit slow, bit first);
    logic [223:0] data;
    data[223:220] = 4'($urandom);
    data[219:216] = $urandom_range(0, 3) == 0 ? 4'd15 : 4'($urandom_range(0, 15));
    for (int k = 0; k < 24; k++) data[215 - 9*k -: 9] = pick_mantissa();
    @(posedge clk);
    prb_valid    <= 1'b1;
    prb_first    <= first;
    prb_slow     <= slow;
    prb_data     <= data;
    prb_exponent <= {12{data[219:216]}};
    expected.push_back('{reference_half(data, 0), first, slow});
    expected.push_back('{reference_half(data, 1), 1'b0, slow});
    @(posedge clk);
    prb_valid <= 1'b0;

    // The parser's spacing: two cycles a PRB, six while capturing
    repeat (slow ? 4 : 0) @(posedge clk);
    repeat ($urandom_range(0, 3) == 0 ? $urandom_range(1, 5) : 0) @(posedge clk);
  endtask

  // Check each half as the decompressor presents it
  half_t current;
  bit    holding;
  logic  [1:0] word_expected;

  initial begin
    holding       = 1'b0;
    word_expected = 2'd0;
    halves_seen   = 0;
    saturated     = 0;
  end

  always @(posedge clk) begin
    if (!rst && sample_valid) begin
      if (!holding || word_expected == 2'd0) begin
        if (expected.size() == 0) begin
          error("a half that no PRB gives");
        end else begin
          current = expected.pop_front();
          halves_seen++;
          if (sample_data != current.data) error($sformatf("half %0d is %h, expected %h", halves_seen, sample_data, current.data));
          if (sample_first != current.first) error($sformatf("half %0d first flag %0b", halves_seen, sample_first));
          if (sample_slow != current.slow) error($sformatf("half %0d pace %0b", halves_seen, sample_slow));
          for (int k = 0; k < 12; k++) begin
            if (current.data[16*k +: 16] == 16'h7FFF || current.data[16*k +: 16] == 16'h8000) saturated++;
          end
        end
      end else if (sample_data != current.data) begin
        error("a half changes while it is held");
      end
      if (sample_word != word_expected) error($sformatf("word %0d where %0d is due", sample_word, word_expected));
      holding = current.slow;
      word_expected = current.slow && word_expected != 2'd2 ? word_expected + 2'd1 : 2'd0;
    end else if (!rst && holding && word_expected != 2'd0) begin
      error("a paced half ends early");
      word_expected = 2'd0;
    end
  end

  // The capture word follows the held half one cycle later, while a bank takes the lane
  logic         last_enable;
  logic         last_paced;
  logic         last_valid;
  logic         last_slow;
  logic         last_first;
  logic [1:0]   last_word;
  logic [191:0] last_data;

  always @(posedge clk) begin
    if (!rst) begin
      if (cap_valid != (last_valid && last_slow && last_paced)) error($sformatf("capture valid %0b", cap_valid));
      if (cap_valid) begin
        words_captured++;
        if (cap_data != last_data[64*last_word +: 64]) error($sformatf("capture word %h, expected %h", cap_data, last_data[64*last_word +: 64]));
        if (cap_first != (last_first && last_word == 2'd0)) error("capture first flag");
      end
      if (capture_slow != last_enable) error("capture pace does not follow the enable");
    end
    last_enable <= cap_enable;
    last_paced  <= capture_slow;
    last_valid  <= sample_valid;
    last_slow   <= sample_slow;
    last_first  <= sample_first;
    last_word   <= sample_word;
    last_data   <= sample_data;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s seed %0d", test_name, seed);

    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);

    // Paced as the parser paces them: slow while the capture asks for it
    repeat (3000) begin
      if ($urandom_range(0, 60) == 0) cap_enable <= ~cap_enable;
      send_prb(capture_slow, $urandom_range(0, 2) == 0);
    end
    repeat (20) @(posedge clk);

    if (expected.size() != 0) error($sformatf("%0d halves missing", expected.size()));
    if (!decompressor_idle || !capture_idle) error("not idle at the end");
    if (saturated == 0) error("no sample saturated");
    $display("halves %0d, capture words %0d, saturated samples %0d", halves_seen, words_captured, saturated);
    if (errors == 0) $display("PASS decompressor %s", test_name);
    else $display("FAIL decompressor %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
