#!/bin/bash
# Faults put into copies of the match path RTL; each must make a unit test fail.

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/unit/lane_match/mutants
survivors=0

# Build one faulty copy and run the tests that should catch it
mutant() {
  local name=$1 file=$2 expression=$3
  shift 3
  local folder=$build/$name
  rm -rf "$folder"
  mkdir -p "$folder/rtl/lane" "$folder/tests"
  cp "$root"/rtl/lane/due_lane_*.sv "$folder/rtl/lane/"
  cp "$here"/tb_lane_match.sv "$here"/tests_lane_match.svh "$folder/tests/"
  sed "s#../../../rtl#../rtl#" "$here/files.f" > "$folder/tests/files.f"
  sed -i "$expression" "$folder/rtl/lane/$file"
  if cmp -s "$folder/rtl/lane/$file" "$root/rtl/lane/$file"; then
    echo "ERROR $name: the fault was not applied"
    survivors=$((survivors + 1))
    return
  fi
  if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-WIDTH \
       -F "$folder/tests/files.f" --top-module tb_lane_match --Mdir "$folder/obj" -o tb \
       > "$folder/build.log" 2>&1; then
    echo "ERROR $name: build failed"
    survivors=$((survivors + 1))
    return
  fi
  local caught=""
  for test in "$@"; do
    if ! timeout 600 "$folder/obj/tb" +TEST=$test > "$folder/$test.log" 2>&1 \
       || ! grep -q "^PASS" "$folder/$test.log"; then
      caught="$caught $test"
    fi
  done
  if [ -n "$caught" ]; then
    echo "KILLED $name by$caught"
  else
    echo "SURVIVED $name"
    survivors=$((survivors + 1))
  fi
}

mutant close_late due_lane_entries.sv \
  "s/close_limit   <= time_previous - /close_limit   <= time_previous - 32'd1 - /" \
  window_edges hit_retire tick_wrap
mutant close_early due_lane_entries.sv \
  "s/close_limit   <= time_previous - /close_limit   <= time_previous + 32'd1 - /" \
  window_edges hit_retire tick_wrap
mutant no_near_check due_lane_entries.sv \
  "s/closed\[i\] <= closed\[i\] | (near\[i\] \& limit_equal\[i\]);/closed[i] <= closed[i];/" \
  window_edges hit_retire random
mutant no_fresh_check due_lane_entries.sv \
  "s/assign sweep_pick = fresh_valid ? fresh_index : sweep_read;/assign sweep_pick = sweep_read;/" \
  late_alloc random
mutant stale_closed due_lane_entries.sv \
  "0,/closed\[i\] <= 1'b0;/s//closed[i] <= closed[i];/" \
  classes random
mutant retire_during_hit due_lane_entries.sv \
  "s/assign in_flight     = hit | /assign in_flight     = /" \
  hit_retire random
mutant retire_during_section due_lane_entries.sv \
  "s/ | owner_select;/;/" \
  long_section random
mutant prb_credit_early due_lane_matcher.sv \
  "s/(credit_delay\[3\])/(credit_delay[2])/" \
  classes random
mutant record_before_missing due_lane_entries.sv \
  "s/assign record_valid   = retire_busy \& (missing_sent | ~missing_needed);/assign record_valid   = retire_busy;/" \
  classes random
mutant on_time_edge due_lane_matcher.sv \
  "s/{10'd0, window_max_q} - 32'd1;/{10'd0, window_max_q};/" \
  window_edges
mutant no_descriptor_buffer due_lane_entries.sv \
  "s/ \& ~alloc_blocked_next;/;/" \
  desc_stall
mutant matchable_before_done due_lane_entries.sv \
  "s/assign matchable = live \& ~closed \& ~ended;/assign matchable = valid \& ~closed \& ~ended;/" \
  desc_stall random
mutant valid_count_missed due_lane_entries.sv \
  "s/ - 6'(record_done);/;/" \
  table_full
mutant no_multiple_hit due_lane_matcher.sv \
  "s/assign hit_multiple = |(hit \& (hit - 1'b1));/assign hit_multiple = 1'b0;/" \
  classes ambiguous
mutant one_header_in_two due_lane_matcher.sv \
  "s/      s1_valid <= hdr_valid;/      s1_valid <= hdr_valid \& ~s1_valid;/" \
  sustained
mutant near_kept_at_jump due_lane_entries.sv \
  "s/ \& ~time_jump;/;/" \
  jump_back
mutant no_end_match due_lane_entries.sv \
  "s/assign matchable = live \& ~closed \& ~ended;/assign matchable = live \& ~closed;/" \
  jump_ahead jump_same_key
mutant end_match_late due_lane_matcher.sv \
  "s/s1_match_limit <= hdr_arrival - {9'd0, window_end} - 32'd1;/s1_match_limit <= hdr_arrival - {9'd0, window_end} - 32'd2;/" \
  window_edges jump_edge
mutant sweep_24_bits due_lane_entries.sv \
  "s/assign check_closed   = check_distance\[31\]/assign check_closed   = check_distance[23]/" \
  jump_far
mutant sweep_skip_any_alloc due_lane_entries.sv \
  "s/sweep_valid <= ~(alloc_take \&\& alloc_index == sweep_pick);/sweep_valid <= ~(alloc_take || alloc_index == sweep_pick);/" \
  retire_full retire_rhythm
mutant sweep_skip_lowest_free due_lane_entries.sv \
  "s/sweep_valid <= ~(alloc_take \&\& alloc_index == sweep_pick);/sweep_valid <= ~(alloc_index == sweep_pick);/" \
  retire_full
mutant sweep_skip_alloc due_lane_entries.sv \
  "s/sweep_valid <= ~(alloc_take \&\& alloc_index == sweep_pick);/sweep_valid <= ~alloc_take;/" \
  retire_rhythm

echo "$survivors mutants survived or failed to build"
[ "$survivors" -eq 0 ]
