// Capture bench

`timescale 1ns/1ps

module tb_capture;

  logic             clk = 1'b0;
  logic             reset = 1'b1;
  logic [7:0][2:0]  capture_lane = '0;
  logic [7:0]       arm = 8'd0;
  logic [7:0]       cap_valid = 8'd0;
  logic [7:0]       cap_first = 8'd0;
  logic [7:0][63:0] cap_data = '0;
  logic [7:0]       cap_enable;
  logic [7:0]       armed;
  logic [7:0]       capturing;
  logic [7:0]       done;
  logic             request_valid = 1'b0;
  logic [15:2]      request_address = '0;
  logic             response_valid;
  logic [31:0]      response_data;
  int               errors = 0;
  int               lane_word [8];
  int               read_cycles;

  always #0.4069 clk = ~clk;

  due_top_capture u_dut (.*);

  task automatic fail(input string message);
    $display("ERROR: %s", message);
    errors++;
  endtask

  // Each lane sends numbered words while asked, a section every six words,
  // with random gaps but for lane 1, which sends every cycle
  always @(negedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (cap_enable[lane] && (lane == 1 || $urandom_range(0, 3) != 0)) begin
        cap_valid[lane] = 1'b1;
        cap_first[lane] = (lane_word[lane] % 6) == 0;
        cap_data[lane] = {8'(lane), 24'd0, 32'(lane_word[lane])};
        lane_word[lane]++;
      end else begin
        cap_valid[lane] = 1'b0;
        cap_first[lane] = 1'b0;
      end
    end
  end

  task automatic host_read(input int bank, input int word, input logic high, output logic [31:0] data);
    @(negedge clk);
    request_valid = 1'b1;
    request_address = 14'((32'h8000 + 2048 * bank + 8 * word + (high ? 4 : 0)) >> 2);
    @(negedge clk);
    request_valid = 1'b0;
    read_cycles = 1;
    while (!response_valid) begin
      @(negedge clk);
      read_cycles++;
    end
    data = response_data;
  endtask

  logic [31:0] data;
  logic [31:0] first_word;
  int          waited;

  initial begin
    foreach (lane_word[lane]) begin
      lane_word[lane] = 1;
    end
    repeat (8) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;

    $display("arm bank 2 on lane 5 and bank 6 on lane 5, bank 0 on lane 1");
    capture_lane[2] = 3'd5;
    capture_lane[6] = 3'd5;
    capture_lane[0] = 3'd1;
    arm = 8'b0100_0101;
    @(negedge clk);
    arm = 8'd0;
    repeat (2) @(negedge clk);
    if (cap_enable !== 8'b0010_0010) begin
      fail($sformatf("cap_enable %b", cap_enable));
    end

    $display("host reads while capturing");
    while (!capturing[2]) begin
      @(negedge clk);
    end
    repeat (40) @(negedge clk);
    waited = 0;
    fork
      host_read(2, 3, 1'b0, data);
      while (!response_valid) begin
        @(negedge clk);
        waited++;
      end
    join
    if (!capturing[2] && waited > 2) begin
      fail("host read waited past the end of the capture");
    end
    $display("reads in mid-capture wait for a free cycle and return the written words");
    host_read(2, 0, 1'b0, first_word);
    host_read(2, 3, 1'b0, data);
    if (data !== first_word + 32'd3) begin
      fail($sformatf("word 3 is %0d, word 0 %0d", data, first_word));
    end
    if ((first_word % 6) != 0) begin
      fail($sformatf("capture did not start with the first word of a section (%0d)", first_word));
    end
    if (!capturing[2]) begin
      fail("bank 2 finished before the reads in mid-capture");
    end
    host_read(2, 0, 1'b1, data);
    if (data !== 32'h0500_0000) begin
      fail("high half");
    end

    $display("a read of a bank written every cycle waits for the end");
    host_read(0, 7, 1'b0, data);
    if (!done[0]) begin
      fail("read of bank 0 served during a gapless capture");
    end

    $display("capture ends after 256 words");
    while (done[2:0] != 3'b101) begin
      @(negedge clk);
    end
    for (int word = 0; word < 256; word += 51) begin
      host_read(2, word, 1'b0, data);
      if (data !== first_word + 32'(word)) begin
        fail($sformatf("bank 2 word %0d is %0d", word, data));
      end
      host_read(6, word, 1'b0, data);
      if (data !== first_word + 32'(word)) begin
        fail($sformatf("bank 6 word %0d is %0d", word, data));
      end
    end
    host_read(0, 255, 1'b0, data);
    if ((data % 6) != 255 % 6 || data[31:24] !== 8'd0) begin
      fail("bank 0 last word");
    end

    $display("a read of an idle bank answers four cycles after the request");
    host_read(6, 1, 1'b1, data);
    if (read_cycles != 4 || data !== 32'h0500_0000) begin
      fail($sformatf("idle read took %0d cycles and gave %h", read_cycles, data));
    end
    host_read(2, 1, 1'b0, data);
    if (read_cycles != 4 || data !== first_word + 32'd1) begin
      fail($sformatf("idle read took %0d cycles and gave %0d", read_cycles, data));
    end
    repeat (4) @(negedge clk);
    if (cap_enable !== 8'd0 || armed !== 8'd0 || capturing !== 8'd0 || done !== 8'b0100_0101) begin
      fail("state after the captures");
    end

    $display("arming again clears DONE");
    arm = 8'b0000_0100;
    @(negedge clk);
    arm = 8'd0;
    if (done[2] !== 1'b0 || armed[2] !== 1'b1) begin
      fail("re-arm");
    end

    if (errors == 0) begin
      $display("PASS tb_capture");
    end else begin
      $fatal(1, "FAIL tb_capture: %0d errors", errors);
    end
    $finish;
  end

endmodule
