# Coverage exclusions of the top

# State machines with unused codes
[[coverage.exclude]]
module = "due_top_bridge"
text = ["default: state <= IDLE;"]
reason = "state is reset synchronously to IDLE and is only ever assigned the five codes of its enumeration, so the arm for the three unused codes of its 3-bit register is never entered from an input."

[[coverage.exclude]]
module = "due_top_host"
text = ["default: state <= IDLE;"]
reason = "state is reset synchronously to IDLE and is only ever assigned the five codes of its enumeration, so the arm for the three unused codes of its 3-bit register is never entered from an input."

[[coverage.exclude]]
module = "due_top_schedule_reader"
text = ["default: state <= IDLE;"]
reason = "state is reset synchronously to IDLE and is only ever assigned the ten codes of its enumeration, so the arm for the six unused codes of its 4-bit register is never entered from an input."

# Schedule reader start
[[coverage.exclude]]
module = "due_top_schedule_reader"
text = ["if (sched_enable) begin"]
reason = "In IDLE with sched_enable low, reader_idle is high and the first arm of the walk takes the cycle, so the IDLE arm of the case runs only with sched_enable high and its implied else is never taken."

# Section beats to a lane that stops
[[coverage.exclude]]
module = "due_top_lane_port"
text = ["end else if (sched_valid & ~lane_active_seen) begin"]
reason = "A lane leaves ACTIVE at the same edge that lowers its lane_active, and in that cycle its issue stage discards the head section, so its registered sched_ready is high again in the first cycle in which lane_active_seen is low, and the arm above takes the waiting beat. A core reset clears this port one cycle after the lane's own reset clears sched_ready and lane_active (six stages against five), before lane_active_seen falls. The corners run stops a lane while the reader waits on it and sees the beat taken and discarded."
