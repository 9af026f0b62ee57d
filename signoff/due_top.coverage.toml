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

# Section beats to a lane that stops
[[coverage.exclude]]
module = "due_top_lane_port"
text = ["end else if (sched_valid & ~lane_active_seen) begin"]
reason = "The reader starts a section only while the port's copy of the lane's ready is high, which only its own sections lower, and the arm above takes a marker and a second beat whatever the ready says. A lane leaves ACTIVE at the same edge that lowers its lane_active, and in that cycle its issue stage discards the head section, so its registered sched_ready is high again in the first cycle in which lane_active_seen is low, and the arm above takes any waiting beat. A core reset clears this port one cycle after the lane's own reset clears sched_ready and lane_active (six stages against five), before lane_active_seen falls."
