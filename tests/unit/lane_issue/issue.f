../../../rtl/lane/due_lane_issue.sv
tb_issue.sv
