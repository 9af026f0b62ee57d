// Time base bench

`timescale 1ns/1ps

module tb_time_base;

  logic             clk = 1'b0;
  logic             reset = 1'b1;
  logic             frame_sync = 1'b0;
  logic             counter_clear = 1'b0;
  logic             tick_load = 1'b0;
  logic             frame_load = 1'b0;
  logic [31:0]      load_value = 32'd0;
  logic [31:0]      tick;
  logic [23:0]      frame_position;
  logic [7:0]       frame_id;
  logic [31:0]      sync_moves;
  logic             origin_moved;
  logic [31:0]      origin_tick;
  logic [7:0][31:0] time_now;
  int               errors = 0;
  int               checked = 0;

  always #0.4069 clk = ~clk;

  due_top_time_base u_dut (.*);

  task automatic fail(input string message);
    $display("ERROR: %s at tick %0d", message, tick);
    errors++;
  endtask

  // Every lane sees the tick of the top in the same cycle
  always @(negedge clk) begin
    if (!reset) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (time_now[lane] !== tick) begin
          fail($sformatf("time_now of lane %0d is %0d", lane, time_now[lane]));
        end
      end
      checked++;
    end
  end

  initial begin
    repeat (8) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;

    $display("count from the release of reset");
    if (tick !== 32'd0 || frame_position !== 24'd0 || frame_id !== 8'd0) begin
      fail("first cycle after reset is not tick 0");
    end
    repeat (10) @(negedge clk);
    if (tick !== 32'd10 || frame_position !== 24'd10) begin
      fail("tick or position does not count");
    end

    $display("frame wrap");
    frame_load = 1'b1;
    load_value = {24'd12287998, 8'd5};
    @(negedge clk);
    frame_load = 1'b0;
    if (frame_position !== 24'd12287998 || frame_id !== 8'd5) begin
      fail("frame load");
    end
    @(negedge clk);
    @(negedge clk);
    if (frame_position !== 24'd0 || frame_id !== 8'd6) begin
      fail("frame does not wrap after position 12,287,999");
    end

    $display("frame_sync at position 0 changes nothing");
    frame_sync = 1'b1;
    @(negedge clk);
    frame_sync = 1'b0;
    if (frame_position !== 24'd1 || frame_id !== 8'd6 || sync_moves !== 32'd0 || origin_moved !== 1'b0) begin
      fail("frame_sync at position 0 moved the origin");
    end

    $display("frame_sync away from position 0 moves the origin");
    repeat (100) @(negedge clk);
    begin
      logic [31:0] sync_tick;
      sync_tick = tick;
      frame_sync = 1'b1;
      @(negedge clk);
      frame_sync = 1'b0;
      if (frame_position !== 24'd1 || frame_id !== 8'd7 || sync_moves !== 32'd1) begin
        fail("move did not restart the position");
      end
      if (origin_moved !== 1'b1 || origin_tick !== sync_tick) begin
        fail("move not reported with the tick of the frame_sync");
      end
      @(negedge clk);
      if (origin_moved !== 1'b0) begin
        fail("move reported twice");
      end
    end

    $display("tick load");
    tick_load = 1'b1;
    load_value = 32'hFFFF_FFF0;
    @(negedge clk);
    tick_load = 1'b0;
    @(negedge clk);
    if (tick !== 32'hFFFF_FFF0) begin
      fail("tick load");
    end
    repeat (20) @(negedge clk);
    if (tick !== 32'd4) begin
      fail("tick does not wrap at 2^32");
    end

    $display("counter clear");
    counter_clear = 1'b1;
    @(negedge clk);
    counter_clear = 1'b0;
    if (sync_moves !== 32'd0) begin
      fail("SYNC_MOVES not cleared");
    end

    if (errors == 0 && checked > 100) begin
      $display("PASS tb_time_base");
    end else begin
      $fatal(1, "FAIL tb_time_base: %0d errors", errors);
    end
    $finish;
  end

endmodule
