// Verdict unit bench

`timescale 1ns/1ps

module tb_verdict;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        counter_clear = 1'b0;
  logic [31:0] tick = 32'd0;
  logic        verdict_valid = 1'b0;
  logic [2:0]  verdict_class = 3'd0;
  logic [5:0]  verdict_entry = 6'd0;
  logic [31:0] verdict_arrival = 32'd0;
  logic [7:0]  verdict_frame = 8'd0;
  logic [3:0]  verdict_filter = 4'd0;
  logic        verdict_direction = 1'b0;
  logic        desc_valid = 1'b0;
  logic [6:0]  desc_addr = 7'd0;
  logic [63:0] desc_data = 64'd0;
  logic        desc_ready;
  logic        desc_done;
  logic        sram_enable;
  logic        sram_write;
  logic [6:0]  sram_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_read_data;
  logic        request_valid = 1'b0;
  logic        request_descriptor = 1'b0;
  logic [9:2]  request_address = '0;
  logic        response_valid;
  logic [31:0] response_data;
  int          errors = 0;
  int          takes [$];
  int          cycle = 0;

  always #0.4069 clk = ~clk;

  due_top_verdict u_dut (.*);

  due_sram_128x64 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  // Count ticks like the time base
  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (reset) begin
      tick <= 32'd0;
    end else begin
      tick <= tick + 32'd1;
    end
  end

  // Check that each taken write is answered two cycles later
  always @(posedge clk) begin
    if (!reset && desc_valid && desc_ready) begin
      takes.push_back(cycle);
    end
    if (!reset && desc_done) begin
      if (takes.size() == 0 || cycle - takes[0] != 2) begin
        $display("ERROR: desc_done at cycle %0d is not two cycles after a taken write", cycle);
        errors++;
      end
      if (takes.size() != 0) begin
        void'(takes.pop_front());
      end
    end
    if (sram_enable && sram_write && (u_dut.read6)) begin
      $display("ERROR: lane write in a verdict read cycle");
      errors++;
    end
  end

  function automatic logic [63:0] descriptor(input logic [7:0] frame, input logic [3:0] filter, input logic direction);
    return {7'd0, direction, filter, 4'd3, 4'd1, 4'd2, frame, 32'h1000_0000};
  endfunction

  task automatic lane_write(input logic [6:0] address, input logic [63:0] data);
    @(negedge clk);
    desc_valid = 1'b1;
    desc_addr = address;
    desc_data = data;
    do begin
      @(posedge clk);
    end while (!desc_ready);
    @(negedge clk);
    desc_valid = 1'b0;
  endtask

  // Present a verdict on the port; the arrival is set five cycles back
  task automatic verdict(input logic [2:0] class_code, input logic [5:0] entry, input logic [7:0] frame, input logic [3:0] filter, input logic direction);
    @(negedge clk);
    verdict_valid = 1'b1;
    verdict_class = class_code;
    verdict_entry = entry;
    verdict_arrival = tick - 32'd5;
    verdict_frame = frame;
    verdict_filter = filter;
    verdict_direction = direction;
    @(negedge clk);
    verdict_valid = 1'b0;
  endtask

  task automatic host_read(input logic [15:0] byte_address, input logic is_descriptor, output logic [31:0] data);
    @(negedge clk);
    request_valid = 1'b1;
    request_descriptor = is_descriptor;
    request_address = byte_address[9:2];
    @(negedge clk);
    request_valid = 1'b0;
    while (!response_valid) begin
      @(negedge clk);
    end
    data = response_data;
  endtask

  task automatic expect_equal(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    if (seen !== wanted) begin
      $display("ERROR: %s: read %h, expected %h", what, seen, wanted);
      errors++;
    end
  endtask

  logic [31:0] data;
  logic [31:0] arrival;
  logic [31:0] commit;

  initial begin
    repeat (8) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;

    $display("writing descriptors");
    lane_write(7'd0, descriptor(8'h10, 4'h1, 1'b0));
    lane_write(7'd2, descriptor(8'h20, 4'h2, 1'b1));
    lane_write(7'd4, descriptor(8'h30, 4'h3, 1'b0));
    lane_write(7'd5, 64'hdead_beef_0123_4567);
    repeat (4) @(posedge clk);

    $display("on-time verdict and its latency");
    verdict(3'd0, 6'd1, 8'h20, 4'h2, 1'b1);
    repeat (6) @(posedge clk);
    host_read(16'h0200, 1'b0, arrival);
    host_read(16'h0204, 1'b0, commit);
    expect_equal("commit minus arrival", commit - arrival, 32'd8);
    host_read(16'h0208, 1'b0, data);
    expect_equal("last verdict", data, 32'h0001_0100);
    host_read(16'h0100, 1'b0, data);
    expect_equal("ON_TIME count", data, 32'd1);

    $display("frameId, filterIndex and dataDirection mismatches");
    verdict(3'd1, 6'd1, 8'h21, 4'h2, 1'b1);
    verdict(3'd2, 6'd2, 8'h30, 4'h4, 1'b0);
    verdict(3'd0, 6'd0, 8'h10, 4'h1, 1'b1);
    verdict(3'd4, 6'd3, 8'h00, 4'h0, 1'b0);
    repeat (6) @(posedge clk);
    host_read(16'h0114, 1'b0, data);
    expect_equal("MISMATCH count", data, 32'd3);
    host_read(16'h0110, 1'b0, data);
    expect_equal("UNMATCHED count", data, 32'd1);
    host_read(16'h0104, 1'b0, data);
    expect_equal("EARLY count", data, 32'd0);

    $display("verdicts every cycle against lane writes and a host read");
    fork
      begin
        for (int index = 0; index < 16; index++) begin
          @(negedge clk);
          verdict_valid = 1'b1;
          verdict_class = 3'(index % 3);
          verdict_entry = 6'd2;
          verdict_arrival = tick - 32'd5;
          verdict_frame = 8'h30;
          verdict_filter = 4'h3;
          verdict_direction = 1'b0;
        end
        @(negedge clk);
        verdict_valid = 1'b0;
      end
      begin
        repeat (2) @(posedge clk);
        lane_write(7'd6, descriptor(8'h40, 4'h4, 1'b0));
      end
      begin
        repeat (3) @(posedge clk);
        host_read(16'h4000 + 16'd44, 1'b1, data);
        expect_equal("descriptor word 5 high half", data, 32'hdead_beef);
      end
    join
    repeat (8) @(posedge clk);
    host_read(16'h0100, 1'b0, data);
    expect_equal("ON_TIME count", data, 32'd7);
    host_read(16'h0104, 1'b0, data);
    expect_equal("EARLY count", data, 32'd5);
    host_read(16'h0108, 1'b0, data);
    expect_equal("LATE count", data, 32'd5);
    host_read(16'h4000 + 16'd48, 1'b1, data);
    expect_equal("descriptor word 6 low half", data, 32'h1000_0000);
    host_read(16'h4000 + 16'd52, 1'b1, data);
    expect_equal("descriptor word 6 high half", data, 32'h0043_1240);

    $display("clear in the commit cycle wins");
    for (int lead = 1; lead <= 2; lead++) begin
      // The clear input acts one cycle later, against a commit at the end of A+8
      fork
        verdict(3'd0, 6'd2, 8'h30, 4'h3, 1'b0);
        begin
          @(negedge clk);
          repeat (lead) @(negedge clk);
          counter_clear = 1'b1;
          @(negedge clk);
          counter_clear = 1'b0;
        end
      join
      repeat (6) @(posedge clk);
      host_read(16'h0100, 1'b0, data);
      expect_equal($sformatf("ON_TIME count, clear %0d cycles after the verdict", lead), data, (lead == 2) ? 32'd0 : 32'd1);
      host_read(16'h0208, 1'b0, data);
      expect_equal("last verdict valid", 32'(data[16]), (lead == 2) ? 32'd0 : 32'd1);
    end

    if (takes.size() != 0) begin
      $display("ERROR: %0d taken writes never answered", takes.size());
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_verdict");
    end else begin
      $fatal(1, "FAIL tb_verdict: %0d errors", errors);
    end
    $finish;
  end

endmodule
