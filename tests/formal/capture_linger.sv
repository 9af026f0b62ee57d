// Capture gate linger proof

module capture_linger (
  input  logic            core_rst_n_next,
  input  logic            cfg_rst_n_next,
  input  logic            tx_rst_n,
  input  logic [7:0]      rx_rst_n,
  input  logic [7:0]      lane_open,
  input  logic            bank_open,

  // Host interface to the bridge
  input  logic            host_request,
  input  logic            host_write,
  input  logic [15:2]     host_address,
  input  logic [31:0]     host_data,

  // Answers of the other targets and the core's status
  input  logic [1:0]      half_response_valid,
  input  logic [1:0][31:0] half_response_data,
  input  logic            sched_response_valid,
  input  logic [31:0]     sched_response_data,
  input  logic            active_half,
  input  logic            swap_pending,
  input  logic            sched_running,
  input  logic [31:0]     tick,
  input  logic [23:0]     frame_position,
  input  logic [7:0]      frame_id,
  input  logic [31:0]     sync_moves,

  // Capture words of the lanes, free in their bit 0
  input  logic [7:0]      cap_valid,
  input  logic [7:0]      cap_first,
  input  logic [7:0]      cap_bit
);

  // A capture word reaches only the banks' write-data assertions, and each of
  // its bits takes the same path under the same clock and selects, so bit 0
  // stands for all of them; the others are held at 0 to keep the job short
  logic [7:0][63:0] cap_data;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      cap_data[lane] = {63'd0, cap_bit[lane]};
    end
  end

  // Toggle the core clock at every step
  (* gclk *) logic global_clock;
  logic core_clk = 1'b0;

  always_ff @(posedge global_clock) begin
    core_clk <= ~core_clk;
  end

  // Take the resets on core clock edges, and hold each for its minimum of 64 cycles
  logic       core_rst_n = 1'b1;
  logic       cfg_rst_n = 1'b1;
  logic [6:0] core_low = 7'd0;
  logic [6:0] cfg_low = 7'd0;

  always_ff @(posedge core_clk) begin
    core_rst_n <= core_rst_n_next;
    cfg_rst_n <= cfg_rst_n_next;
    core_low <= core_rst_n ? 7'd0 : (core_low == 7'd64 ? 7'd64 : core_low + 7'd1);
    cfg_low <= cfg_rst_n ? 7'd0 : (cfg_low == 7'd64 ? 7'd64 : cfg_low + 7'd1);
  end

  always_comb begin
    if (!core_rst_n && core_low != 7'd64) assume (!core_rst_n_next);
    if (!cfg_rst_n && cfg_low != 7'd64) assume (!cfg_rst_n_next);
  end

  // Resets, bridge and registers, shared by both designs
  logic             root_clk;
  logic             cfg_phase;
  logic             core_reset_centre;
  logic             config_reset;
  logic [7:0]       lane_reset_hold;
  logic [7:0]       lane_request;
  logic             bank_request;
  logic             top_pending;
  logic             register_valid;
  logic             capture_valid;
  logic             access_write;
  logic [15:2]      access_address;
  logic [31:0]      access_data;
  logic             advance_write;
  logic             register_response_valid;
  logic             register_response_error;
  logic [31:0]      register_response_data;
  logic [7:0][2:0]  capture_lane;
  logic [7:0]       capture_arm;

  assign lane_request = lane_open | lane_reset_hold;
  assign bank_request = bank_open | (|lane_request) | top_pending | core_reset_centre;

  due_top_reset_control u_reset_control (
    .clk               (root_clk),
    .scan_mode         (1'b0),
    .core_rst_n        (core_rst_n),
    .cfg_rst_n         (cfg_rst_n),
    .tx_rst_n          (tx_rst_n),
    .rx_rst_n          (rx_rst_n),
    .cfg_phase         (cfg_phase),
    .core_reset_centre (core_reset_centre),
    .core_reset_west   (),
    .core_reset_east   (),
    .config_reset      (config_reset),
    .lane_reset_hold   (lane_reset_hold)
  );

  // The capture region and its gate, once as designed (gold) and once with the mutant
  logic             gold_capture_request, mutant_capture_request;
  logic             gold_capture_clk, mutant_capture_clk;
  logic             mutant_root_clk;
  logic             gold_cfg_clk, mutant_cfg_clk;
  logic             mutant_cfg_phase;
  logic [7:0]       gold_lane_clk, mutant_lane_clk;
  logic             gold_bank_clk, mutant_bank_clk;
  logic [7:0]       gold_cap_enable, mutant_cap_enable;
  logic [7:0]       gold_armed, mutant_armed;
  logic [7:0]       gold_capturing, mutant_capturing;
  logic [7:0]       gold_done, mutant_done;
  logic             gold_response_valid, mutant_response_valid;
  logic [31:0]      gold_response_data, mutant_response_data;

  assign gold_capture_request = (|gold_armed) | (|gold_capturing) | top_pending | core_reset_centre;
  assign mutant_capture_request = (|mutant_armed) | (|mutant_capturing) | top_pending | core_reset_centre;

  due_top_clock_root u_gold_clock_root (
    .core_clk        (core_clk),
    .scan_clk        (1'b0),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .rx_clk          (8'd0),
    .tx_clk          (1'b0),
    .core_reset      (core_reset_centre),
    .lane_request    (lane_request),
    .capture_request (gold_capture_request),
    .bank_request    (bank_request),
    .root_clk        (root_clk),
    .cfg_clk         (gold_cfg_clk),
    .cfg_phase       (cfg_phase),
    .lane_clk        (gold_lane_clk),
    .lane_rx_clk     (),
    .lane_tx_clk     (),
    .capture_clk     (gold_capture_clk),
    .bank_clk        (gold_bank_clk)
  );

  due_top_clock_root_mutant u_mutant_clock_root (
    .core_clk        (core_clk),
    .scan_clk        (1'b0),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .rx_clk          (8'd0),
    .tx_clk          (1'b0),
    .core_reset      (core_reset_centre),
    .lane_request    (lane_request),
    .capture_request (mutant_capture_request),
    .bank_request    (bank_request),
    .root_clk        (mutant_root_clk),
    .cfg_clk         (mutant_cfg_clk),
    .cfg_phase       (mutant_cfg_phase),
    .lane_clk        (mutant_lane_clk),
    .lane_rx_clk     (),
    .lane_tx_clk     (),
    .capture_clk     (mutant_capture_clk),
    .bank_clk        (mutant_bank_clk)
  );

  due_top_capture u_gold_capture (
    .clk             (gold_capture_clk),
    .reset           (core_reset_centre),
    .capture_lane    (capture_lane),
    .arm             (capture_arm),
    .cap_valid       (cap_valid),
    .cap_first       (cap_first),
    .cap_data        (cap_data),
    .cap_enable      (gold_cap_enable),
    .armed           (gold_armed),
    .capturing       (gold_capturing),
    .done            (gold_done),
    .request_valid   (capture_valid),
    .request_address (access_address),
    .response_valid  (gold_response_valid),
    .response_data   (gold_response_data)
  );

  due_top_capture u_mutant_capture (
    .clk             (mutant_capture_clk),
    .reset           (core_reset_centre),
    .capture_lane    (capture_lane),
    .arm             (capture_arm),
    .cap_valid       (cap_valid),
    .cap_first       (cap_first),
    .cap_data        (cap_data),
    .cap_enable      (mutant_cap_enable),
    .armed           (mutant_armed),
    .capturing       (mutant_capturing),
    .done            (mutant_done),
    .request_valid   (capture_valid),
    .request_address (access_address),
    .response_valid  (mutant_response_valid),
    .response_data   (mutant_response_data)
  );

  // The rest of the top sees the gold region, which the assertions below
  // show to be the mutant's as well
  due_top_bridge u_bridge (
    .clk                     (root_clk),
    .core_reset              (core_reset_centre),
    .config_reset            (config_reset),
    .host_request            (host_request),
    .host_write              (host_write),
    .host_address            (host_address),
    .host_data               (host_data),
    .host_done               (),
    .host_error              (),
    .host_read_data          (),
    .active_half             (active_half),
    .swap_pending            (swap_pending),
    .lane_pending            (),
    .top_pending             (top_pending),
    .access_write            (access_write),
    .access_address          (access_address),
    .access_data             (access_data),
    .held_low                (),
    .register_valid          (register_valid),
    .lane_valid              (),
    .verdict_valid           (),
    .verdict_descriptor      (),
    .sched_valid             (),
    .capture_valid           (capture_valid),
    .advance_write           (advance_write),
    .register_response_valid (register_response_valid),
    .register_response_error (register_response_error),
    .register_response_data  (register_response_data),
    .half_response_valid     (half_response_valid),
    .half_response_data      (half_response_data),
    .sched_response_valid    (sched_response_valid),
    .sched_response_data     (sched_response_data),
    .capture_response_valid  (gold_response_valid),
    .capture_response_data   (gold_response_data)
  );

  due_top_registers u_registers (
    .clk               (root_clk),
    .config_reset      (config_reset),
    .core_reset        (core_reset_centre),
    .request_valid     (register_valid),
    .request_write     (access_write),
    .request_address   (access_address[7:2]),
    .request_data      (access_data),
    .response_valid    (register_response_valid),
    .response_error    (register_response_error),
    .response_data     (register_response_data),
    .advance_write     (advance_write),
    .advance_lane      (access_address[10:8]),
    .advance_value     (access_data[21:0]),
    .active_half       (active_half),
    .swap_pending      (swap_pending),
    .sched_running     (sched_running),
    .tick              (tick),
    .frame_position    (frame_position),
    .frame_id          (frame_id),
    .sync_moves        (sync_moves),
    .capture_armed     (gold_armed),
    .capture_capturing (gold_capturing),
    .capture_done      (gold_done),
    .sched_enable      (),
    .lane_clock_enable (),
    .period_ticks      (),
    .period_slots      (),
    .numerology        (),
    .list_length0      (),
    .list_length1      (),
    .sched_lead        (),
    .capture_lane      (capture_lane),
    .advance           (),
    .counter_clear     (),
    .swap_request      (),
    .tick_load         (),
    .frame_load        (),
    .load_value        (),
    .capture_arm       (capture_arm)
  );

  // The banks of both regions read the gold banks' words, which holds only
  // while both regions give their banks the same accesses at the same edges
  logic [7:0] gold_bank_enable, mutant_bank_enable;
  logic [7:0] gold_bank_write, mutant_bank_write;
  logic [7:0][7:0] gold_bank_address, mutant_bank_address;
  logic [7:0][63:0] gold_bank_data, mutant_bank_data;
  logic gold_gate_open, mutant_gate_open;

  assign gold_gate_open = u_gold_clock_root.capture_gate_enable;
  assign mutant_gate_open = u_mutant_clock_root.capture_gate_enable;
  assign gold_bank_enable = u_gold_capture.bank_enable;
  assign mutant_bank_enable = u_mutant_capture.bank_enable;
  assign gold_bank_write = u_gold_capture.bank_write;
  assign mutant_bank_write = u_mutant_capture.bank_write;
  assign gold_bank_address = u_gold_capture.bank_address;
  assign mutant_bank_address = u_mutant_capture.bank_address;
  assign gold_bank_data = u_gold_capture.centre_data;
  assign mutant_bank_data = u_mutant_capture.centre_data;

  // Every signal that leaves the region and its gate is the same in both
  // designs, the capture port's data with its valid. The done flags are read
  // only through a register access: a core reset that finds the gold gate
  // closed clears the mutant's flags a cycle earlier, while the bridge is in
  // reset.
  always_comb begin
    assert (gold_cap_enable == mutant_cap_enable);
    assert (gold_armed == mutant_armed);
    assert (gold_capturing == mutant_capturing);
    if (register_valid) assert (gold_done == mutant_done);
    assert (gold_response_valid == mutant_response_valid);
    if (gold_response_valid) assert (gold_response_data == mutant_response_data);
    assert (mutant_root_clk == root_clk);
    assert (gold_cfg_clk == mutant_cfg_clk);
    assert (cfg_phase == mutant_cfg_phase);
    assert (gold_lane_clk == mutant_lane_clk);
    assert (gold_bank_clk == mutant_bank_clk);
    for (int bank = 0; bank < 8; bank++) begin
      if ((gold_gate_open && gold_bank_enable[bank]) || (mutant_gate_open && mutant_bank_enable[bank])) begin
        assert (gold_gate_open && mutant_gate_open && gold_bank_enable[bank] && mutant_bank_enable[bank]);
        assert (gold_bank_write[bank] == mutant_bank_write[bank]);
        assert (gold_bank_address[bank] == mutant_bank_address[bank]);
        if (gold_bank_write[bank]) assert (gold_bank_data[bank] == mutant_bank_data[bank]);
      end
    end
  end

endmodule
