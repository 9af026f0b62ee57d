+incdir+.
../../../rtl/lane/due_lane_match_group.sv
../../../rtl/lane/due_lane_entries.sv
../../../rtl/lane/due_lane_desc_port.sv
../../../rtl/lane/due_lane_window.sv
../../../rtl/lane/due_lane_matcher.sv
tb_lane_match.sv
