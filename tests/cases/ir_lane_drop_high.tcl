# Lane drop report over its share

# The IR check must fail on these reports: the lane at 0.9% on VSS, which is
# over its share and, with the top's 1.14%, over the total. They have the form
# of a sign-off report of the lane and of the flow's report of the top, and
# their figures are made up for the test.
lassign $argv folder
file mkdir $folder/due_lane
set file [open $folder/due_lane/report.json w]
puts $file {{
  "name": "due_lane",
  "verdict": "FAIL",
  "checks": {
    "ir": {
      "status": "fail",
      "items": [
        {"name": "drop/VDD", "status": "pass", "text": "0.3 % (at most 0.5), 1.89 mV at a test cell (0, 0)"},
        {"name": "drop/VSS", "status": "fail", "text": "0.9 % (at most 0.5), 5.67 mV at a test cell (0, 0)"}
      ],
      "figures": {}
    }
  }
}}
close $file
set file [open $folder/top_ir.rpt w]
puts $file "VDD worst drop 3.64 mV (0.58% of 0.63 V) at a test cell"
puts $file "VSS worst drop 7.20 mV (1.14% of 0.63 V) at a test cell"
close $file
puts "case: wrote $folder with the lane at 0.3% on VDD and 0.9% on VSS, and the top at 0.58% and 1.14%"
