// Lane state reset proof

module lane_state_reset #(
  parameter int  SKEW = 1,
  parameter bit  RESET_HOLD = 1'b1
) (
  input  logic        core_rst_n_next,
  input  logic        cfg_rst_n_next,
  input  logic        tx_rst_n_next,
  input  logic        rx_rst_n_next,
  input  logic [1:0]  lane_skew_next,
  input  logic        rx_clk,
  input  logic        tx_clk,
  input  logic        lane_open,
  input  logic        section_marker,

  // Host interface to the bridge, and the answers of every other target
  input  logic        host_request,
  input  logic        host_write,
  input  logic [15:2] host_address,
  input  logic [31:0] host_data,
  input  logic        active_half,
  input  logic        swap_pending,
  input  logic        register_response_valid,
  input  logic        register_response_error,
  input  logic [31:0] register_response_data,
  input  logic [1:0]  half_response_valid,
  input  logic [1:0][31:0] half_response_data,
  input  logic        sched_response_valid,
  input  logic [31:0] sched_response_data,
  input  logic        capture_response_valid,
  input  logic [31:0] capture_response_data,

  // The east half's request copy, the schedule and the lane's other pins
  input  logic        half_write,
  input  logic [9:2]  half_address,
  input  logic [31:0] half_data,
  input  logic [63:0] sched_data,
  input  logic        section_valid,
  input  logic [31:0] time_now,
  input  logic [63:0] rx_tdata,
  input  logic [7:0]  rx_tkeep,
  input  logic        rx_tvalid,
  input  logic        rx_tlast,
  input  logic        rx_tuser,
  input  logic        tx_tready,
  input  logic        desc_ready,
  input  logic        desc_done,
  input  logic        cap_enable,
  input  logic        bank_open
);

  localparam logic [1:0] STATE_INACTIVE = 2'd0;
  localparam logic [1:0] STATE_ACTIVE   = 2'd1;

  // Toggle the core clock at every step
  (* gclk *) logic global_clock;
  logic core_clk = 1'b0;

  always_ff @(posedge global_clock) begin
    core_clk <= ~core_clk;
  end

  // Take the resets on core clock edges, and hold the core and configuration
  // resets for their minimum of 64 cycles
  logic       core_rst_n = 1'b1;
  logic       cfg_rst_n = 1'b1;
  logic       tx_rst_n = 1'b1;
  logic       rx_rst_n = 1'b1;
  logic [6:0] core_low = 7'd0;
  logic [6:0] cfg_low = 7'd0;

  always_ff @(posedge core_clk) begin
    core_rst_n <= core_rst_n_next;
    cfg_rst_n <= cfg_rst_n_next;
    tx_rst_n <= tx_rst_n_next;
    rx_rst_n <= rx_rst_n_next;
    core_low <= core_rst_n ? 7'd0 : (core_low == 7'd64 ? 7'd64 : core_low + 7'd1);
    cfg_low <= cfg_rst_n ? 7'd0 : (cfg_low == 7'd64 ? 7'd64 : cfg_low + 7'd1);
  end

  always_comb begin
    if (!core_rst_n && core_low != 7'd64) assume (!core_rst_n_next);
    if (!cfg_rst_n && cfg_low != 7'd64) assume (!cfg_rst_n_next);
  end

  // Clocks, resets, bridge and lane 4's strip of the top
  logic       root_clk;
  logic       cfg_phase;
  logic [7:0] lane_clk;
  logic       bank_clk;
  logic       core_reset_centre;
  logic       core_reset_east;
  logic       config_reset;
  logic [7:0] lane_reset_hold;
  logic [7:0] lane_pending;
  logic       top_pending;
  logic [7:0] lane_valid;
  logic       lane_idle_seen;
  logic       lane_active_seen;
  logic       lane_open_other;
  logic [7:0] lane_request;
  logic       cfg_clear;
  logic       cfg_valid;
  logic       cfg_ack;
  logic [31:0] cfg_rdata;
  logic       sched_valid;
  logic       sched_first;
  logic       sched_ready;
  logic       lane_idle;
  logic       lane_active;

  // Every term of lane 4's gate request but its idle flag, which the lane's own sets
  assign lane_open_other = lane_open | lane_pending[4] | (RESET_HOLD & lane_reset_hold[4]);
  assign lane_request = {3'd0, lane_open_other | ~lane_idle_seen, 4'd0};

  due_top_clock_root u_clock_root (
    .core_clk        (core_clk),
    .scan_clk        (1'b0),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .rx_clk          (8'd0),
    .tx_clk          (1'b0),
    .core_reset      (core_reset_centre),
    .lane_request    (lane_request),
    .capture_request (1'b0),
    .bank_request    (bank_open),
    .root_clk        (root_clk),
    .cfg_clk         (),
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
    .rx_rst_n          ({3'b111, rx_rst_n, 4'b1111}),
    .cfg_phase         (cfg_phase),
    .core_reset_centre (core_reset_centre),
    .core_reset_west   (),
    .core_reset_east   (core_reset_east),
    .config_reset      (config_reset),
    .lane_reset_hold   (lane_reset_hold)
  );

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
    .lane_pending            (lane_pending),
    .top_pending             (top_pending),
    .access_write            (),
    .access_address          (),
    .access_data             (),
    .held_low                (),
    .register_valid          (),
    .lane_valid              (lane_valid),
    .verdict_valid           (),
    .verdict_descriptor      (),
    .sched_valid             (),
    .capture_valid           (),
    .advance_write           (),
    .register_response_valid (register_response_valid),
    .register_response_error (register_response_error),
    .register_response_data  (register_response_data),
    .half_response_valid     (half_response_valid),
    .half_response_data      (half_response_data),
    .sched_response_valid    (sched_response_valid),
    .sched_response_data     (sched_response_data),
    .capture_response_valid  (capture_response_valid),
    .capture_response_data   (capture_response_data)
  );

  due_top_lane_port u_lane_port (
    .root_clk         (root_clk),
    .lane_clk         (lane_clk[4]),
    .bank_clk         (bank_clk),
    .core_reset       (core_reset_east),
    .config_reset     (config_reset),
    .request_valid    (lane_valid[4]),
    .response_valid   (),
    .response_data    (),
    .section_valid    (section_valid),
    .section_marker   (section_marker),
    .section_done     (),
    .beat_second      (),
    .lane_room        (),
    .lane_idle_seen   (lane_idle_seen),
    .lane_active_seen (lane_active_seen),
    .cfg_clear        (cfg_clear),
    .cfg_valid        (cfg_valid),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .sched_valid      (sched_valid),
    .sched_first      (sched_first),
    .sched_ready      (sched_ready),
    .lane_idle        (lane_idle),
    .lane_active      (lane_active)
  );

  // Lane 4's core_rst_n, which its synchronizer may take up to SKEW cycles
  // later than the top's; the delay changes only while core_rst_n is steady
  logic [SKEW-1:0] core_rst_n_late = '1;
  logic [1:0]      lane_skew = 2'd0;
  logic            lane_rst_n;

  always_ff @(posedge root_clk) begin
    core_rst_n_late <= {core_rst_n_late, core_rst_n};
    if (core_rst_n_late == {SKEW{core_rst_n}} && lane_skew_next <= 2'(SKEW)) begin
      lane_skew <= lane_skew_next;
    end
  end

  assign lane_rst_n = (lane_skew == 2'd0) ? core_rst_n : core_rst_n_late[lane_skew - 2'd1];

  // Lane 4 as designed
  due_lane u_lane (
    .core_clk          (lane_clk[4]),
    .rx_clk            (rx_clk),
    .tx_clk            (tx_clk),
    .core_rst_n        (lane_rst_n),
    .rx_rst_n          (rx_rst_n),
    .tx_rst_n          (tx_rst_n),
    .rx_axis_tdata     (rx_tdata),
    .rx_axis_tkeep     (rx_tkeep),
    .rx_axis_tvalid    (rx_tvalid),
    .rx_axis_tready    (),
    .rx_axis_tlast     (rx_tlast),
    .rx_axis_tuser     (rx_tuser),
    .tx_axis_tdata     (),
    .tx_axis_tkeep     (),
    .tx_axis_tvalid    (),
    .tx_axis_tready    (tx_tready),
    .tx_axis_tlast     (),
    .cfg_clear         (cfg_clear),
    .cfg_valid         (cfg_valid),
    .cfg_write         (half_write),
    .cfg_addr          (half_address[7:2]),
    .cfg_wdata         (half_data),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .time_now          (time_now),
    .sched_valid       (sched_valid),
    .sched_first       (sched_first),
    .sched_data        (sched_data),
    .sched_ready       (sched_ready),
    .desc_valid        (),
    .desc_addr         (),
    .desc_data         (),
    .desc_ready        (desc_ready),
    .desc_done         (desc_done),
    .verdict_valid     (),
    .verdict_class     (),
    .verdict_entry     (),
    .verdict_arrival   (),
    .verdict_frame     (),
    .verdict_filter    (),
    .verdict_direction (),
    .cap_enable        (cap_enable),
    .cap_valid         (),
    .cap_first         (),
    .cap_data          (),
    .lane_idle         (lane_idle),
    .lane_active       (lane_active),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           (4'd0),
    .scan_out          ()
  );

  // The mutant's state machine, fed as the lane's own
  logic [1:0] mutant_lane_state;
  logic       mutant_lane_active;
  logic       mutant_lane_idle;

  due_lane_control_mutant u_mutant_control (
    .clk               (lane_clk[4]),
    .rst               (u_lane.core_rst),
    .control_active    (u_lane.u_control.control_active),
    .rx_between_frames (u_lane.u_control.rx_between_frames),
    .table_empty       (u_lane.u_control.table_empty),
    .rx_idle           (u_lane.u_control.rx_idle),
    .match_idle        (u_lane.u_control.match_idle),
    .issue_idle        (u_lane.u_control.issue_idle),
    .cplane_idle       (u_lane.u_control.cplane_idle),
    .tx_idle           (u_lane.u_control.tx_idle),
    .lane_state        (mutant_lane_state),
    .lane_active       (mutant_lane_active),
    .lane_idle         (mutant_lane_idle)
  );

  // The state machine's outputs are read by the issue unit, the parser, the
  // registers and, through lane_idle and lane_active, the strip. Wherever the
  // mutant's outputs differ, each reader gives them no weight.
  logic [1:0] lane_state;
  logic       state_differs;
  logic       idle_differs;
  logic       idle_differed = 1'b0;

  assign lane_state = u_lane.lane_state;
  assign state_differs = lane_state != mutant_lane_state;
  assign idle_differs = lane_idle != mutant_lane_idle;

  always_ff @(posedge root_clk) begin
    idle_differed <= idle_differs;
  end

  always_comb begin
    assert (lane_active == mutant_lane_active);
    if ((lane_state == STATE_ACTIVE) != (mutant_lane_state == STATE_ACTIVE)) begin
      assert (!u_lane.u_issue.head_valid);
      assert (!u_lane.u_issue.held_valid);
    end
    if ((lane_state == STATE_INACTIVE) != (mutant_lane_state == STATE_INACTIVE)) begin
      assert (!u_lane.u_receive.u_parser.first_word);
    end
    if (state_differs || idle_differs) begin
      assert (!u_lane.u_registers.request_valid);
    end
    if (idle_differed) begin
      assert (lane_open_other);
    end
  end

endmodule
