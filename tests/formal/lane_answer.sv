// Lane answer reset proof

module lane_answer #(
  parameter int SKEW = 1
) (
  input  logic        core_rst_n_next,
  input  logic        cfg_rst_n_next,
  input  logic        tx_rst_n,
  input  logic [7:0]  rx_rst_n,
  input  logic [7:0]  lane_open,
  input  logic        bank_open,
  input  logic        capture_open,
  input  logic [1:0]  lane_skew_next,

  // Host interface to the bridge
  input  logic        host_request,
  input  logic        host_write,
  input  logic [15:2] host_address,
  input  logic [31:0] host_data,
  input  logic        active_half,
  input  logic        swap_pending,

  // Answers of every other target
  input  logic        register_response_valid,
  input  logic        register_response_error,
  input  logic [31:0] register_response_data,
  input  logic        half0_response_valid,
  input  logic [31:0] half0_response_data,
  input  logic        sched_response_valid,
  input  logic [31:0] sched_response_data,
  input  logic        capture_response_valid,
  input  logic [31:0] capture_response_data,
  input  logic [2:0]  lane_response_valid,
  input  logic [2:0][31:0] lane_response_data,
  input  logic [3:0]  verdict_response_valid,
  input  logic [3:0][31:0] verdict_response_data,

  // Schedule and lane state
  input  logic [63:0] section_first,
  input  logic [63:0] section_second,
  input  logic [2:0]  other_beat_second,
  input  logic        section_valid,
  input  logic        sched_ready,
  input  logic        lane_idle,
  input  logic        lane_active,
  input  logic [1:0]  lane_state,
  input  logic [5:0]  valid_entries,
  input  logic [7:0]  lane_events
);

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

  // Clocks and resets of the top, shared by both designs
  logic       root_clk;
  logic       cfg_clk;
  logic       cfg_phase;
  logic [7:0] lane_clk;
  logic       bank_clk;
  logic       core_reset_centre;
  logic       core_reset_west;
  logic       core_reset_east;
  logic       config_reset;
  logic [7:0] lane_reset_hold;
  logic [7:0] lane_request;
  logic       bank_request;
  logic       gold_lane_pending;
  logic       gold_top_pending;
  logic       gold_idle_seen;

  assign lane_request = lane_open | lane_reset_hold | {~gold_idle_seen | gold_lane_pending, 7'd0};
  assign bank_request = bank_open | (|lane_request) | gold_top_pending | core_reset_centre;

  due_top_clock_root u_clock_root (
    .core_clk        (core_clk),
    .scan_clk        (1'b0),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .rx_clk          (8'd0),
    .tx_clk          (1'b0),
    .core_reset      (core_reset_centre),
    .lane_request    (lane_request),
    .capture_request (capture_open),
    .bank_request    (bank_request),
    .root_clk        (root_clk),
    .cfg_clk         (cfg_clk),
    .cfg_phase       (cfg_phase),
    .lane_clk        (lane_clk),
    .lane_rx_clk     (),
    .lane_tx_clk     (),
    .capture_clk     (),
    .bank_clk        (bank_clk)
  );

  due_top_reset_control u_reset_control (
    .clk               (root_clk),
    .scan_mode         (1'b0),
    .core_rst_n        (core_rst_n),
    .cfg_rst_n         (cfg_rst_n),
    .tx_rst_n          (tx_rst_n),
    .rx_rst_n          (rx_rst_n),
    .cfg_phase         (cfg_phase),
    .core_reset_centre (core_reset_centre),
    .core_reset_west   (core_reset_west),
    .core_reset_east   (core_reset_east),
    .config_reset      (config_reset),
    .lane_reset_hold   (lane_reset_hold)
  );

  // Lane 7's own core reset, whose synchronizer may take core_rst_n up to
  // SKEW cycles later than the top's; the delay changes only while
  // core_rst_n is steady
  logic [SKEW-1:0] core_rst_n_late = '1;
  logic [1:0]      lane_skew = 2'd0;
  logic            lane_rst_n;
  logic            lane_rst;

  always_ff @(posedge root_clk) begin
    core_rst_n_late <= {core_rst_n_late, core_rst_n};
    if (core_rst_n_late == {SKEW{core_rst_n}} && lane_skew_next <= 2'(SKEW)) begin
      lane_skew <= lane_skew_next;
    end
  end

  assign lane_rst_n = (lane_skew == 2'd0) ? core_rst_n : core_rst_n_late[lane_skew - 2'd1];

  due_reset_sync u_lane_reset (
    .clk       (lane_clk[7]),
    .rst_n     (lane_rst_n),
    .scan_mode (1'b0),
    .rst       (lane_rst)
  );

  // Lane 7's registers, its strip, the east half and the bridge, once as
  // designed (gold) and once with the mutant
  logic              gold_cfg_clear, mutant_cfg_clear;
  logic              gold_cfg_valid, mutant_cfg_valid;
  logic              gold_cfg_ack, mutant_cfg_ack;
  logic [31:0]       gold_cfg_rdata, mutant_cfg_rdata;
  logic              gold_port_valid, mutant_port_valid;
  logic [31:0]       gold_port_data, mutant_port_data;
  logic              gold_beat_second, mutant_beat_second;
  logic              gold_lane_room, mutant_lane_room;
  logic              gold_section_done, mutant_section_done;
  logic              mutant_idle_seen;
  logic              gold_active_seen, mutant_active_seen;
  logic              gold_sched_valid, mutant_sched_valid;
  logic              gold_sched_first, mutant_sched_first;
  logic              gold_half_write, mutant_half_write;
  logic [9:2]        gold_half_address, mutant_half_address;
  logic [31:0]       gold_half_data, mutant_half_data;
  logic              gold_half_descriptor, mutant_half_descriptor;
  logic [63:0]       gold_sched_data, mutant_sched_data;
  logic              gold_half_valid, mutant_half_valid;
  logic [31:0]       gold_half_response, mutant_half_response;
  logic [7:0]        gold_lane_valid, mutant_lane_valid;
  logic              gold_access_write, mutant_access_write;
  logic [15:2]       gold_access_address, mutant_access_address;
  logic [31:0]       gold_access_data, mutant_access_data;
  logic              gold_verdict_descriptor, mutant_verdict_descriptor;
  logic [7:0]        gold_lane_pending_all, mutant_lane_pending_all;
  logic              mutant_top_pending;

  // Every other output of the bridge, and the registers' outputs into the lane
  logic [77:0]       gold_bridge_rest, mutant_bridge_rest;
  logic [199:0]      gold_lane_config, mutant_lane_config;

  assign gold_lane_pending = gold_lane_pending_all[7];

  due_lane_registers u_gold_registers (
    .clk              (lane_clk[7]),
    .rst              (lane_rst),
    .cfg_clear        (gold_cfg_clear),
    .cfg_valid        (gold_cfg_valid),
    .cfg_write        (gold_half_write),
    .cfg_addr         (gold_half_address[7:2]),
    .cfg_wdata        (gold_half_data),
    .cfg_ack          (gold_cfg_ack),
    .cfg_rdata        (gold_cfg_rdata),
    .control_active   (gold_lane_config[0]),
    .advance          (gold_lane_config[22:1]),
    .window_min       (gold_lane_config[44:23]),
    .window_max       (gold_lane_config[66:45]),
    .late_grace       (gold_lane_config[86:67]),
    .destination_mac  (gold_lane_config[134:87]),
    .source_mac       (gold_lane_config[182:135]),
    .vlan_tag         (gold_lane_config[198:183]),
    .vlan_enable      (gold_lane_config[199]),
    .lane_state       (lane_state),
    .lane_idle        (lane_idle),
    .valid_entries    (valid_entries),
    .issued           (lane_events[0]),
    .table_full       (lane_events[1]),
    .skipped          (lane_events[2]),
    .drain_discarded  (lane_events[3]),
    .inactive_frame   (lane_events[4]),
    .rx_reset_frame   (lane_events[5]),
    .other_frame      (lane_events[6]),
    .tx_reset_message (lane_events[7])
  );

  due_lane_registers_mutant u_mutant_registers (
    .clk              (lane_clk[7]),
    .rst              (lane_rst),
    .cfg_clear        (mutant_cfg_clear),
    .cfg_valid        (mutant_cfg_valid),
    .cfg_write        (mutant_half_write),
    .cfg_addr         (mutant_half_address[7:2]),
    .cfg_wdata        (mutant_half_data),
    .cfg_ack          (mutant_cfg_ack),
    .cfg_rdata        (mutant_cfg_rdata),
    .control_active   (mutant_lane_config[0]),
    .advance          (mutant_lane_config[22:1]),
    .window_min       (mutant_lane_config[44:23]),
    .window_max       (mutant_lane_config[66:45]),
    .late_grace       (mutant_lane_config[86:67]),
    .destination_mac  (mutant_lane_config[134:87]),
    .source_mac       (mutant_lane_config[182:135]),
    .vlan_tag         (mutant_lane_config[198:183]),
    .vlan_enable      (mutant_lane_config[199]),
    .lane_state       (lane_state),
    .lane_idle        (lane_idle),
    .valid_entries    (valid_entries),
    .issued           (lane_events[0]),
    .table_full       (lane_events[1]),
    .skipped          (lane_events[2]),
    .drain_discarded  (lane_events[3]),
    .inactive_frame   (lane_events[4]),
    .rx_reset_frame   (lane_events[5]),
    .other_frame      (lane_events[6]),
    .tx_reset_message (lane_events[7])
  );

  due_top_lane_port u_gold_port (
    .root_clk         (root_clk),
    .lane_clk         (lane_clk[7]),
    .bank_clk         (bank_clk),
    .core_reset       (core_reset_east),
    .config_reset     (config_reset),
    .request_valid    (gold_lane_valid[7]),
    .response_valid   (gold_port_valid),
    .response_data    (gold_port_data),
    .section_valid    (section_valid),
    .section_marker   (section_first[63]),
    .section_done     (gold_section_done),
    .beat_second      (gold_beat_second),
    .lane_room        (gold_lane_room),
    .lane_idle_seen   (gold_idle_seen),
    .lane_active_seen (gold_active_seen),
    .cfg_clear        (gold_cfg_clear),
    .cfg_valid        (gold_cfg_valid),
    .cfg_ack          (gold_cfg_ack),
    .cfg_rdata        (gold_cfg_rdata),
    .sched_valid      (gold_sched_valid),
    .sched_first      (gold_sched_first),
    .sched_ready      (sched_ready),
    .lane_idle        (lane_idle),
    .lane_active      (lane_active)
  );

  due_top_lane_port u_mutant_port (
    .root_clk         (root_clk),
    .lane_clk         (lane_clk[7]),
    .bank_clk         (bank_clk),
    .core_reset       (core_reset_east),
    .config_reset     (config_reset),
    .request_valid    (mutant_lane_valid[7]),
    .response_valid   (mutant_port_valid),
    .response_data    (mutant_port_data),
    .section_valid    (section_valid),
    .section_marker   (section_first[63]),
    .section_done     (mutant_section_done),
    .beat_second      (mutant_beat_second),
    .lane_room        (mutant_lane_room),
    .lane_idle_seen   (mutant_idle_seen),
    .lane_active_seen (mutant_active_seen),
    .cfg_clear        (mutant_cfg_clear),
    .cfg_valid        (mutant_cfg_valid),
    .cfg_ack          (mutant_cfg_ack),
    .cfg_rdata        (mutant_cfg_rdata),
    .sched_valid      (mutant_sched_valid),
    .sched_first      (mutant_sched_first),
    .sched_ready      (sched_ready),
    .lane_idle        (lane_idle),
    .lane_active      (lane_active)
  );

  due_top_lane_half u_gold_half (
    .clk                    (bank_clk),
    .reset                  (core_reset_east),
    .access_write           (gold_access_write),
    .access_address         (gold_access_address[9:2]),
    .access_data            (gold_access_data),
    .access_descriptor      (gold_verdict_descriptor),
    .request_write          (gold_half_write),
    .request_address        (gold_half_address),
    .request_data           (gold_half_data),
    .request_descriptor     (gold_half_descriptor),
    .section_first          (section_first),
    .section_second         (section_second),
    .beat_second            ({gold_beat_second, other_beat_second}),
    .sched_data             (gold_sched_data),
    .lane_response_valid    ({gold_port_valid, lane_response_valid}),
    .lane_response_data     ({gold_port_data, lane_response_data}),
    .verdict_response_valid (verdict_response_valid),
    .verdict_response_data  (verdict_response_data),
    .response_valid         (gold_half_valid),
    .response_data          (gold_half_response)
  );

  due_top_lane_half u_mutant_half (
    .clk                    (bank_clk),
    .reset                  (core_reset_east),
    .access_write           (mutant_access_write),
    .access_address         (mutant_access_address[9:2]),
    .access_data            (mutant_access_data),
    .access_descriptor      (mutant_verdict_descriptor),
    .request_write          (mutant_half_write),
    .request_address        (mutant_half_address),
    .request_data           (mutant_half_data),
    .request_descriptor     (mutant_half_descriptor),
    .section_first          (section_first),
    .section_second         (section_second),
    .beat_second            ({mutant_beat_second, other_beat_second}),
    .sched_data             (mutant_sched_data),
    .lane_response_valid    ({mutant_port_valid, lane_response_valid}),
    .lane_response_data     ({mutant_port_data, lane_response_data}),
    .verdict_response_valid (verdict_response_valid),
    .verdict_response_data  (verdict_response_data),
    .response_valid         (mutant_half_valid),
    .response_data          (mutant_half_response)
  );

  due_top_bridge u_gold_bridge (
    .clk                     (root_clk),
    .core_reset              (core_reset_centre),
    .config_reset            (config_reset),
    .host_request            (host_request),
    .host_write              (host_write),
    .host_address            (host_address),
    .host_data               (host_data),
    .host_done               (gold_bridge_rest[0]),
    .host_error              (gold_bridge_rest[1]),
    .host_read_data          (gold_bridge_rest[33:2]),
    .active_half             (active_half),
    .swap_pending            (swap_pending),
    .lane_pending            (gold_lane_pending_all),
    .top_pending             (gold_top_pending),
    .access_write            (gold_access_write),
    .access_address          (gold_access_address),
    .access_data             (gold_access_data),
    .held_low                (gold_bridge_rest[65:34]),
    .register_valid          (gold_bridge_rest[66]),
    .lane_valid              (gold_lane_valid),
    .verdict_valid           (gold_bridge_rest[74:67]),
    .verdict_descriptor      (gold_verdict_descriptor),
    .sched_valid             (gold_bridge_rest[75]),
    .capture_valid           (gold_bridge_rest[76]),
    .advance_write           (gold_bridge_rest[77]),
    .register_response_valid (register_response_valid),
    .register_response_error (register_response_error),
    .register_response_data  (register_response_data),
    .half_response_valid     ({gold_half_valid, half0_response_valid}),
    .half_response_data      ({gold_half_response, half0_response_data}),
    .sched_response_valid    (sched_response_valid),
    .sched_response_data     (sched_response_data),
    .capture_response_valid  (capture_response_valid),
    .capture_response_data   (capture_response_data)
  );

  due_top_bridge u_mutant_bridge (
    .clk                     (root_clk),
    .core_reset              (core_reset_centre),
    .config_reset            (config_reset),
    .host_request            (host_request),
    .host_write              (host_write),
    .host_address            (host_address),
    .host_data               (host_data),
    .host_done               (mutant_bridge_rest[0]),
    .host_error              (mutant_bridge_rest[1]),
    .host_read_data          (mutant_bridge_rest[33:2]),
    .active_half             (active_half),
    .swap_pending            (swap_pending),
    .lane_pending            (mutant_lane_pending_all),
    .top_pending             (mutant_top_pending),
    .access_write            (mutant_access_write),
    .access_address          (mutant_access_address),
    .access_data             (mutant_access_data),
    .held_low                (mutant_bridge_rest[65:34]),
    .register_valid          (mutant_bridge_rest[66]),
    .lane_valid              (mutant_lane_valid),
    .verdict_valid           (mutant_bridge_rest[74:67]),
    .verdict_descriptor      (mutant_verdict_descriptor),
    .sched_valid             (mutant_bridge_rest[75]),
    .capture_valid           (mutant_bridge_rest[76]),
    .advance_write           (mutant_bridge_rest[77]),
    .register_response_valid (register_response_valid),
    .register_response_error (register_response_error),
    .register_response_data  (register_response_data),
    .half_response_valid     ({mutant_half_valid, half0_response_valid}),
    .half_response_data      ({mutant_half_response, half0_response_data}),
    .sched_response_valid    (sched_response_valid),
    .sched_response_data     (sched_response_data),
    .capture_response_valid  (capture_response_valid),
    .capture_response_data   (capture_response_data)
  );

  // Every signal that leaves these units for the rest of the top, the lane
  // or the host port is the same in both designs
  always_comb begin
    assert (gold_bridge_rest == mutant_bridge_rest);
    assert (gold_lane_pending_all == mutant_lane_pending_all);
    assert (gold_top_pending == mutant_top_pending);
    assert (gold_lane_valid == mutant_lane_valid);
    assert (gold_access_write == mutant_access_write);
    assert (gold_access_address == mutant_access_address);
    assert (gold_access_data == mutant_access_data);
    assert (gold_verdict_descriptor == mutant_verdict_descriptor);
    assert (gold_half_write == mutant_half_write);
    assert (gold_half_address == mutant_half_address);
    assert (gold_half_data == mutant_half_data);
    assert (gold_half_descriptor == mutant_half_descriptor);
    assert (gold_sched_data == mutant_sched_data);
    assert (gold_section_done == mutant_section_done);
    assert (gold_beat_second == mutant_beat_second);
    assert (gold_lane_room == mutant_lane_room);
    assert (gold_idle_seen == mutant_idle_seen);
    assert (gold_active_seen == mutant_active_seen);
    assert (gold_cfg_clear == mutant_cfg_clear);
    assert (gold_cfg_valid == mutant_cfg_valid);
    assert (gold_sched_valid == mutant_sched_valid);
    assert (gold_sched_first == mutant_sched_first);
    assert (gold_lane_config == mutant_lane_config);
  end

endmodule
