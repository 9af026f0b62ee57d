# Layout tool options of hold repair

# Pad only the ends that miss their margin
# By default the repair also pads ends that already meet the margin, and
# buffers port paths that hold by hundreds of picoseconds, to keep slack in
# hand. At the top that took more than half of the hold cells.
set hold_repair_options [list -hold_missed_only]
