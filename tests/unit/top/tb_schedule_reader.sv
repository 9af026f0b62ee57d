// Schedule reader bench with a short period

`timescale 1ns/1ps

module tb_schedule_reader;

  localparam int PERIOD = 3000;
  localparam int LEAD = 100;

  logic             clk = 1'b0;
  logic             reset = 1'b1;
  logic             sched_enable = 1'b0;
  logic [23:0]      period_ticks = 24'(PERIOD);
  logic [7:0]       period_slots = 8'd3;
  logic [1:0]       numerology = 2'd1;
  logic [8:0]       list_length0 = 9'd2;
  logic [8:0]       list_length1 = 9'd4;
  logic [15:0]      sched_lead = 16'(LEAD);
  logic [7:0][21:0] advance = '0;
  logic             swap_request = 1'b0;
  logic [7:0]       lane_active = 8'b1101_1111;
  logic [7:0]       lane_room = 8'hFF;
  logic [7:0]       section_valid;
  logic [63:0]      section_first;
  logic [63:0]      section_second;
  logic [7:0]       section_done = 8'd0;
  logic             active_half;
  logic             swap_pending;
  logic             running;
  logic             request_valid = 1'b0;
  logic             request_write = 1'b0;
  logic [15:2]      request_address = '0;
  logic [31:0]      request_data = 32'd0;
  logic [31:0]      held_low = 32'd0;
  logic             response_valid;
  logic [31:0]      response_data;

  logic             frame_sync = 1'b0;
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

  typedef struct {
    logic [31:0] tick;
    logic [2:0]  lane;
    logic [63:0] first;
    logic [63:0] second;
  } sent_t;

  sent_t            sent [$];
  sent_t            markers [$];

  always #0.4069 clk = ~clk;

  due_top_time_base u_time_base (
    .clk            (clk),
    .reset          (reset),
    .frame_sync     (frame_sync),
    .counter_clear  (1'b0),
    .tick_load      (1'b0),
    .frame_load     (frame_load),
    .load_value     (load_value),
    .tick           (tick),
    .frame_position (frame_position),
    .frame_id       (frame_id),
    .sync_moves     (sync_moves),
    .origin_moved   (origin_moved),
    .origin_tick    (origin_tick),
    .time_now       (time_now)
  );

  due_top_schedule_reader u_dut (
    .clk         (clk),
    .frame_position (frame_position),
    .*
  );

  // Answer each section three cycles after it is sent, like a lane port
  logic [2:0][7:0] answer_delay = '0;

  always @(posedge clk) begin
    answer_delay <= {answer_delay[1:0], section_valid};
    section_done <= answer_delay[2];
    for (int lane = 0; lane < 8; lane++) begin
      if (section_valid[lane]) begin
        if (section_first[63]) begin
          markers.push_back('{tick, 3'(lane), section_first, section_second});
        end else begin
          sent.push_back('{tick, 3'(lane), section_first, section_second});
        end
      end
    end
  end

  task automatic fail(input string message);
    $display("ERROR: %s", message);
    errors++;
  endtask

  task automatic host_access(input logic write, input logic [15:0] byte_address, input logic [31:0] high, input logic [31:0] low, output logic [31:0] data);
    @(negedge clk);
    request_valid = 1'b1;
    request_write = write;
    request_address = byte_address[15:2];
    request_data = high;
    held_low = low;
    @(negedge clk);
    request_valid = 1'b0;
    while (!response_valid) begin
      @(negedge clk);
    end
    data = response_data;
  endtask

  // Write section i of half h: start, slot offset, symbol, filter, direction, lane, eAxC and section ID
  task automatic write_section(input int half, input int index, input int start, input int slot, input int lane, input int section);
    logic [63:0] word0;
    logic [63:0] word1;
    logic [31:0] data;
    word0 = {16'(16'hA000 + lane), 4'd0, 3'(lane), 1'b1, 4'd7, 4'(index), 8'(slot), 24'(start)};
    word1 = {19'd0, 15'(section + 3), 8'd12, 10'(section * 2), 12'(section)};
    host_access(1'b1, 16'(16'h2000 + 4096 * half + 16 * index + 4), word0[63:32], word0[31:0], data);
    host_access(1'b1, 16'(16'h2000 + 4096 * half + 16 * index + 12), word1[63:32], word1[31:0], data);
    host_access(1'b0, 16'(16'h2000 + 4096 * half + 16 * index + 8), 32'd0, 32'd0, data);
    if (data !== word1[31:0]) begin
      fail("schedule read back");
    end
  endtask

  // Check one sent section against the period start and slot it belongs to
  task automatic check_sent(input int number, input logic [31:0] period_start, input int period_slot, input logic [7:0] period_frame,
                            input int start, input int slot, input int lane, input int section, input logic [31:0] earliest = 32'd0);
    sent_t       entry;
    logic [31:0] late_bound = 32'd2;
    logic [31:0] symbol_tick;
    logic [31:0] send_tick;
    int          slot_number;
    int          frame_number;
    if (number >= sent.size()) begin
      fail($sformatf("section %0d was never sent", number));
      return;
    end
    entry = sent[number];
    symbol_tick = period_start + 32'(start);
    send_tick = symbol_tick - 32'(advance[lane]) - 32'(LEAD);
    slot_number = period_slot + slot;
    frame_number = period_frame;
    if (slot_number >= 20) begin
      slot_number -= 20;
      frame_number++;
    end
    if (entry.lane !== 3'(lane)) begin
      fail($sformatf("section %0d went to lane %0d, not %0d", number, entry.lane, lane));
    end
    if (entry.first[31:0] !== symbol_tick) begin
      fail($sformatf("section %0d symbol tick %0d, expected %0d", number, entry.first[31:0], symbol_tick));
    end
    // A section whose send tick a moved origin or a full lane left behind goes
    // within two sends of that lane, about 30 cycles
    if (send_tick - earliest > 32'h8000_0000) begin
      send_tick = earliest;
      late_bound = 32'd30;
    end
    if (entry.tick - send_tick > late_bound) begin
      fail($sformatf("section %0d sent at %0d for a send tick of %0d", number, entry.tick, send_tick));
    end
    if (entry.first[39:32] !== 8'(frame_number) || entry.first[43:40] !== 4'(slot_number / 2) || entry.first[47:44] !== 4'(slot_number % 2)) begin
      fail($sformatf("section %0d frame %0d subframe %0d slot %0d", number, entry.first[39:32], entry.first[43:40], entry.first[47:44]));
    end
    if (entry.first[56:52] !== 5'b1_0111 || entry.first[63:57] !== 7'd0) begin
      fail($sformatf("section %0d filter or direction", number));
    end
    if (entry.second[15:0] !== 16'(16'hA000 + lane) || entry.second[27:16] !== 12'(section) || entry.second[37:28] !== 10'(section * 2)
        || entry.second[45:38] !== 8'd12 || entry.second[60:46] !== 15'(section + 3)) begin
      fail($sformatf("section %0d second beat %h", number, entry.second));
    end
  endtask

  logic [31:0] data;
  logic [31:0] boundary;
  logic [7:0]  boundary_frame;
  logic [31:0] moved;
  int          first_count;

  initial begin
    advance[0] = 22'd500;
    advance[3] = 22'd1000;
    advance[5] = 22'd200;
    advance[6] = 22'd300;
    repeat (8) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;

    $display("writing both halves");
    write_section(1, 0, 1200, 0, 0, 1);
    write_section(1, 1, 1800, 1, 3, 2);
    write_section(1, 2, 1900, 1, 5, 3);
    write_section(1, 3, 2900, 2, 3, 4);
    swap_request = 1'b1;
    @(negedge clk);
    swap_request = 1'b0;
    @(negedge clk);
    if (active_half !== 1'b1 || swap_pending !== 1'b0) begin
      fail("a swap while stopped does not take effect at once");
    end
    write_section(0, 0, 100, 0, 6, 9);
    write_section(0, 1, 2000, 2, 0, 10);

    $display("start before a frame boundary");
    frame_load = 1'b1;
    load_value = {24'd12288000 - 24'd3000, 8'd41};
    @(negedge clk);
    frame_load = 1'b0;
    sched_enable = 1'b1;
    while (frame_position != 24'd0) begin
      @(negedge clk);
    end
    boundary = tick;
    boundary_frame = frame_id;
    if (boundary_frame !== 8'd42) begin
      fail("frame ID at the boundary");
    end

    $display("second period and a swap at the wrap");
    while (tick != boundary + 32'(PERIOD) - 32'd1000) begin
      @(negedge clk);
    end
    swap_request = 1'b1;
    @(negedge clk);
    swap_request = 1'b0;
    @(negedge clk);
    if (swap_pending !== 1'b1 || active_half !== 1'b1) begin
      fail("swap not pending while running");
    end
    while (tick != boundary + 32'(3 * PERIOD)) begin
      @(negedge clk);
    end
    if (active_half !== 1'b0 || swap_pending !== 1'b0) begin
      fail("swap did not take effect at the wrap");
    end

    // Half 1 in periods 0 and 1 (lane 5 passed over), half 0 from period 2
    check_sent(0, boundary, 0, 8'd42, 1200, 0, 0, 1);
    check_sent(1, boundary, 0, 8'd42, 1800, 1, 3, 2);
    check_sent(2, boundary, 0, 8'd42, 2900, 2, 3, 4);
    check_sent(3, boundary + PERIOD, 3, 8'd42, 1200, 0, 0, 1);
    check_sent(4, boundary + PERIOD, 3, 8'd42, 1800, 1, 3, 2);
    check_sent(5, boundary + PERIOD, 3, 8'd42, 2900, 2, 3, 4);
    check_sent(6, boundary + 2 * PERIOD, 6, 8'd42, 100, 0, 6, 9);
    check_sent(7, boundary + 2 * PERIOD, 6, 8'd42, 2000, 2, 0, 10);

    $display("frame_sync restarts the list at the new origin");
    while (tick != boundary + 32'(3 * PERIOD) + 32'd500) begin
      @(negedge clk);
    end
    first_count = sent.size();
    frame_sync = 1'b1;
    moved = tick;
    @(negedge clk);
    frame_sync = 1'b0;
    while (tick != moved + 32'd6000) begin
      @(negedge clk);
    end
    if (markers.size() != 7) begin
      fail($sformatf("%0d markers after the move, not one for each of the 7 active lanes", markers.size()));
    end
    foreach (markers[i]) begin
      if (!lane_active[markers[i].lane] || markers[i].tick - moved > 32'd10 || markers[i].second !== {1'b1, 63'd0}) begin
        fail($sformatf("marker %0d to lane %0d at %0d", i, markers[i].lane, markers[i].tick));
      end
    end
    check_sent(first_count, moved, 0, 8'd43, 100, 0, 6, 9, moved);
    check_sent(first_count + 1, moved, 0, 8'd43, 2000, 2, 0, 10);
    check_sent(first_count + 2, moved + PERIOD, 3, 8'd43, 100, 0, 6, 9);

    $display("host reads while running");
    host_access(1'b0, 16'h2000 + 16'd16 + 16'd4, 32'd0, 32'd0, data);
    if (data[31:16] !== 16'hA000) begin
      fail("host read of the active half");
    end

    $display("stop");
    sched_enable = 1'b0;
    repeat (20) @(negedge clk);
    if (running !== 1'b0) begin
      fail("reader still running");
    end

    $display("a lane with no room holds up only its own sections");
    write_section(1, 0, 1000, 0, 0, 20);
    write_section(1, 1, 1000, 0, 0, 21);
    write_section(1, 2, 1100, 0, 1, 22);
    list_length1 = 9'd3;
    swap_request = 1'b1;
    @(negedge clk);
    swap_request = 1'b0;
    lane_room[0] = 1'b0;
    first_count = sent.size();
    frame_load = 1'b1;
    load_value = {24'd12288000 - 24'd3000, 8'd50};
    @(negedge clk);
    frame_load = 1'b0;
    sched_enable = 1'b1;
    while (frame_position != 24'd0) begin
      @(negedge clk);
    end
    boundary = tick;
    while (tick != boundary + 32'd1100) begin
      @(negedge clk);
    end
    if (sent.size() != first_count + 1) begin
      fail($sformatf("%0d sections sent while lane 0 has no room, not lane 1's alone", sent.size() - first_count));
    end
    check_sent(first_count, boundary, 0, 8'd51, 1100, 0, 1, 22);
    lane_room[0] = 1'b1;
    repeat (40) @(negedge clk);
    check_sent(first_count + 1, boundary, 0, 8'd51, 1000, 0, 0, 20, boundary + 32'd1100);
    check_sent(first_count + 2, boundary, 0, 8'd51, 1000, 0, 0, 21, boundary + 32'd1100);
    sched_enable = 1'b0;
    repeat (20) @(negedge clk);

    $display("%0d sections sent", sent.size());
    if (errors == 0) begin
      $display("PASS tb_schedule_reader");
    end else begin
      $fatal(1, "FAIL tb_schedule_reader: %0d errors", errors);
    end
    $finish;
  end

endmodule
