# Scan shift, four-state and flat timing checks

LEVEL ?= lane
CHECK_THREADS ?= 3
CHECK_OUT := build/checks
CASES_OUT := $(CHECK_OUT)/cases
CASE_LANE_NETLIST := build/lane/final/due_lane.v

.PHONY: check-scan-shift check-scan-shift-case check-fourstate check-fourstate-case \
  check-flat-timing check-flat-timing-case check-scan-shift-lane check-scan-shift-top \
  check-flat-timing-lane check-flat-timing-top

# Checks that make signoff runs, each at its own level
CHECK_TARGETS += check-scan-shift-lane check-scan-shift-top check-fourstate \
  check-flat-timing-lane check-flat-timing-top check-scan-shift-case check-fourstate-case check-flat-timing-case

# Scan shift through every chain of a routed netlist
# LEVEL=lane shifts the routed lane alone, LEVEL=top the routed top with the
# lane's netlist in each of its eight places. The run writes the level's
# table of cells off the chains, which is committed.
SCAN_TABLE ?= checks/scan_flops_$(LEVEL).rst

check-scan-shift:
	SCAN_THREADS=$(CHECK_THREADS) SCAN_TABLE=$(SCAN_TABLE) bash checks/scan_shift.sh $(LEVEL)

check-scan-shift-lane check-scan-shift-top: check-scan-shift-%:
	SCAN_THREADS=$(CHECK_THREADS) SCAN_TABLE=checks/scan_flops_$*.rst bash checks/scan_shift.sh $*

check-scan-shift-case:
	bash tests/cases/scan_falling_flop.sh $(CASE_LANE_NETLIST) $(CASES_OUT)/scan/due_lane.v
	@if SCAN_THREADS=$(CHECK_THREADS) SCAN_NETLISTS=$(CASES_OUT)/scan/due_lane.v SCAN_OUT=$(CASES_OUT)/scan/run \
	  bash checks/scan_shift.sh lane > $(CASES_OUT)/scan/check.log 2>&1; then \
	  cat $(CASES_OUT)/scan/check.log; echo "check-scan-shift-case: the check passed a chain with a falling-edge flop" >&2; exit 1; fi
	@grep -E '^scan: (chain [0-9]+:|FAIL)' $(CASES_OUT)/scan/check.log
	@grep -qE '^scan: chain [0-9]+: .*measured [0-9]+ cycles against [0-9]+ scan flops' $(CASES_OUT)/scan/check.log || \
	  { echo "check-scan-shift-case: the check failed without naming the short chain" >&2; exit 1; }
	@echo "check-scan-shift-case: the check failed on the chain with a falling-edge flop, as it must"

# Four-state simulation of the RTL top after reset
FOURSTATE_TESTS ?= resets host

check-fourstate:
	FOURSTATE_TESTS="$(FOURSTATE_TESTS)" bash checks/fourstate.sh

check-fourstate-case:
	bash tests/cases/fourstate_lost_reset.sh $(CASES_OUT)/fourstate/due_top_host.sv
	@if FOURSTATE_TESTS=host FOURSTATE_OUT=$(CASES_OUT)/fourstate/run \
	  FOURSTATE_REPLACE=rtl/top/due_top_host.sv=$(CASES_OUT)/fourstate/due_top_host.sv \
	  bash checks/fourstate.sh > $(CASES_OUT)/fourstate/check.log 2>&1; then \
	  cat $(CASES_OUT)/fourstate/check.log; echo "check-fourstate-case: the check passed a host port with no reset on bvalid" >&2; exit 1; fi
	@grep -E '^fourstate: (.*unknown control|.*FAIL)' $(CASES_OUT)/fourstate/check.log
	@grep -q 'unknown control s_axil_bvalid' $(CASES_OUT)/fourstate/check.log || \
	  { echo "check-fourstate-case: the check failed without naming s_axil_bvalid" >&2; exit 1; }
	@echo "check-fourstate-case: the check failed on the unknown s_axil_bvalid, as it must"

# Flat timing across the hierarchy, one session for each corner and mode
# The top reads its routed netlist and wires, and each lane's under its
# instance; LEVEL=lane times the routed lane alone with its own constraints.
# FLAT_TOP_SPEF=none runs the top without its wires, as a trial that fails.
FLAT_CORNERS ?= SS FF
FLAT_MODES ?= func shift
FLAT_RUN = $(or $(PNR),$(error PNR is not set: the make include in tools/ names the layout tool))
FLAT_CASE := $(CASES_OUT)/flat_timing

check-flat-timing check-flat-timing-lane check-flat-timing-top check-flat-timing-case: private THREADS = $(CHECK_THREADS)

check-flat-timing:
	FLAT_RUN="$(FLAT_RUN)" FLAT_CORNERS="$(FLAT_CORNERS)" FLAT_MODES="$(FLAT_MODES)" bash checks/flat_timing.sh $(LEVEL)

check-flat-timing-lane check-flat-timing-top: check-flat-timing-%:
	FLAT_RUN="$(FLAT_RUN)" FLAT_CORNERS="$(FLAT_CORNERS)" FLAT_MODES="$(FLAT_MODES)" bash checks/flat_timing.sh $*

check-flat-timing-case:
	bash tests/cases/flat_timing_short_period.sh $(FLAT_CASE)/due_lane.func.sdc
	@if FLAT_RUN="$(FLAT_RUN)" FLAT_CORNERS=SS FLAT_MODES=func FLAT_SDC=$(FLAT_CASE)/due_lane.func.sdc \
	  FLAT_OUT=$(FLAT_CASE)/short bash checks/flat_timing.sh lane > $(FLAT_CASE)/short.log 2>&1; then \
	  cat $(FLAT_CASE)/short.log; echo "check-flat-timing-case: the check passed a lane at 650 ps" >&2; exit 1; fi
	@grep -E '^flat: FAIL' $(FLAT_CASE)/short.log
	@grep -q '^flat: FAIL lane SS func: setup WNS -' $(FLAT_CASE)/short.log || \
	  { echo "check-flat-timing-case: the check failed without a negative setup slack" >&2; exit 1; }
	@if FLAT_RUN="$(FLAT_RUN)" FLAT_CORNERS=SS FLAT_MODES=func FLAT_LANE_SPEF=$(FLAT_CASE)/absent_CORNER.spef \
	  FLAT_OUT=$(FLAT_CASE)/absent bash checks/flat_timing.sh lane > $(FLAT_CASE)/absent.log 2>&1; then \
	  cat $(FLAT_CASE)/absent.log; echo "check-flat-timing-case: the check passed without the lane's wires" >&2; exit 1; fi
	@grep -E '^flat: FAIL' $(FLAT_CASE)/absent.log
	@grep -q 'missing .*absent_SS.spef' $(FLAT_CASE)/absent.log || \
	  { echo "check-flat-timing-case: the check failed without naming the missing file" >&2; exit 1; }
	@echo "check-flat-timing-case: the check failed on the short period and on the missing wires, as it must"

# Proof that a live match entry is always a valid one
# Mutant 18 of the lane's draw sets an entry's valid bit where it retires;
# the proof shows that the bit is already set there.
.PHONY: prove-entry-life prove-entry-life-case

prove-entry-life:
	@mkdir -p $(CHECK_OUT)
	cd tests/formal && sby -f -d ../../$(CHECK_OUT)/entry_life entry_life.sby > ../../$(CHECK_OUT)/entry_life.log 2>&1; \
	  status=$$?; grep -E 'summary|DONE' ../../$(CHECK_OUT)/entry_life.log; exit $$status

prove-entry-life-case:
	@mkdir -p $(CASES_OUT)
	@if bash tests/cases/entry_life_spurious_done.sh $(CASES_OUT)/entry_life > $(CASES_OUT)/entry_life.log 2>&1; then \
	  tail -5 $(CASES_OUT)/entry_life.log; echo "prove-entry-life-case: the proof passed a port that pops on a stray done" >&2; exit 1; fi
	@grep -q 'failed assertion' $(CASES_OUT)/entry_life.log || \
	  { tail -20 $(CASES_OUT)/entry_life.log; echo "prove-entry-life-case: the job failed without a counterexample" >&2; exit 1; }
	@grep -E 'failed assertion' $(CASES_OUT)/entry_life.log
	@echo "prove-entry-life-case: the proof failed on the port that pops on a stray done, as it must"
