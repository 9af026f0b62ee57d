// Match entry life property

module entry_life #(
  parameter int ENTRY = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [23:0] time_now,
  input  logic [22:0] window_end,
  input  logic [31:0] match_limit,
  input  logic        alloc_valid,
  input  logic [9:0]  alloc_start_prb,
  input  logic [7:0]  alloc_num_prb,
  input  logic [23:0] alloc_symbol_tick,
  input  logic [63:0] alloc_descriptor,
  input  logic [15:0] hit,
  input  logic        resolve_valid,
  input  logic [5:0]  resolve_index,
  input  logic        update_valid,
  input  logic [5:0]  update_index,
  input  logic [23:0] update_offset,
  input  logic        update_early,
  input  logic        update_late,
  input  logic        update_mismatch,
  input  logic        owner_valid,
  input  logic [5:0]  owner_index,
  input  logic        prb_credit,
  input  logic        missing_taken,
  input  logic        desc_ready,
  input  logic        desc_done
);

  logic        alloc_blocked_next;
  logic        table_free;
  logic        alloc_take;
  logic [15:0] alloc_select;
  logic [5:0]  alloc_index;
  logic        descriptor_done;
  logic        record_done;
  logic [5:0]  done_index;
  logic        record_valid;
  logic [5:0]  record_index;
  logic [63:0] record_data;
  logic        record_taken;

  // Entries and descriptor port wired as in the matcher; every other input is free
  due_lane_entries #(
    .ENTRIES (16)
  ) u_entries (
    .clk                (clk),
    .rst                (rst),
    .time_now           (time_now),
    .window_end         (window_end),
    .match_limit        (match_limit),
    .alloc_valid        (alloc_valid),
    .alloc_start_prb    (alloc_start_prb),
    .alloc_num_prb      (alloc_num_prb),
    .alloc_symbol_tick  (alloc_symbol_tick),
    .alloc_blocked_next (alloc_blocked_next),
    .table_free         (table_free),
    .alloc_take         (alloc_take),
    .alloc_select       (alloc_select),
    .alloc_index        (alloc_index),
    .descriptor_done    (descriptor_done),
    .record_done        (record_done),
    .done_index         (done_index),
    .matchable          (),
    .hit                (hit),
    .hit_start_prb      (),
    .hit_end_prb        (),
    .hit_symbol_tick    (),
    .resolve_valid      (resolve_valid),
    .resolve_index      (resolve_index),
    .update_valid       (update_valid),
    .update_index       (update_index),
    .update_offset      (update_offset),
    .update_early       (update_early),
    .update_late        (update_late),
    .update_mismatch    (update_mismatch),
    .owner_valid        (owner_valid),
    .owner_index        (owner_index),
    .prb_credit         (prb_credit),
    .record_valid       (record_valid),
    .record_index       (record_index),
    .record_data        (record_data),
    .record_taken       (record_taken),
    .missing_valid      (),
    .missing_taken      (missing_taken),
    .retire_idle        (),
    .valid_entries      (),
    .table_empty        ()
  );

  due_lane_desc_port u_desc_port (
    .clk                (clk),
    .rst                (rst),
    .alloc_take         (alloc_take),
    .alloc_index        (alloc_index),
    .alloc_descriptor   (alloc_descriptor),
    .alloc_blocked_next (alloc_blocked_next),
    .record_valid       (record_valid),
    .record_index       (record_index),
    .record_data        (record_data),
    .record_taken       (record_taken),
    .desc_valid         (),
    .desc_addr          (),
    .desc_data          (),
    .desc_ready         (desc_ready),
    .desc_done          (desc_done),
    .descriptor_done    (descriptor_done),
    .record_done        (record_done),
    .done_index         (done_index),
    .port_idle          ()
  );

  // Start from the reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (rst);
  end

  // A live entry is always a valid one, whatever the port's ready and done pulses do
  always_comb begin
    if (started) assert (!(u_entries.live[ENTRY] & ~u_entries.valid[ENTRY]));
  end

endmodule
