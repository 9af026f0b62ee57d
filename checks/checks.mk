# Layout checks of the project's own targets

LEVEL ?= lane
CHECK_THREADS ?= 2
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

CHECK_LEVEL = $(or $(filter lane top,$(LEVEL)),$(error LEVEL must be lane or top, not $(LEVEL)))
CHECK_LANE = build/checks/lane
CHECK_LAYOUT = $(or $(PNR),$(error PNR is not set: the make include in tools/ names the layout tool))
CHECK_ENV = LEVEL=$(CHECK_LEVEL) CHECK_THREADS=$(CHECK_THREADS)
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

LAYOUT_CHECKS := check-clocks check-clock-slew
CHECKS_lane := check-clocks check-clock-slew
CHECKS_top := $(LAYOUT_CHECKS)
CHECK_CASES := check-case-clocks check-case-clock-slew

.PHONY: checks check-cases $(LAYOUT_CHECKS) $(CHECK_CASES)

# Run the checks on the layout tool's threads, pinned to this count
$(LAYOUT_CHECKS) $(CHECK_CASES): private THREADS = $(CHECK_THREADS)

# Every check of the level, each run even when one before it failed
checks:
	@failed=""; for target in $(CHECKS_$(CHECK_LEVEL)); do \
	  $(CHECK_MAKE) $$target LEVEL=$(CHECK_LEVEL) || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL at the $(CHECK_LEVEL):$$failed"; exit 1; fi; \
	echo "checks: PASS at the $(CHECK_LEVEL)"

# Measure the lane for a check of the top
# The top adds the lane's figures to its own. The lane's run is redone each
# time, and may fail on its own limits: only its figures are needed here.
lane_figures = $(if $(filter top,$(2)),@mkdir -p $(CHECK_LANE); rm -f $(CHECK_LANE)/$(1).figures; \
  echo "checks: measuring the lane for the top's $(1) check"; \
  CHECK=$(1) LEVEL=lane CHECK_THREADS=$(CHECK_THREADS) CHECK_RESULTS=$(CHECK_LANE) \
    DATABASE=build/lane/final/due_lane.odb PARASITICS=build/lane/final/due_lane_CORNER.spef \
    $(CHECK_LAYOUT) checks/$(1).tcl > $(CHECK_LANE)/$(1).log 2>&1; \
  grep '^check: \(PASS\|FAIL\)' $(CHECK_LANE)/$(1).log; \
  test -s $(CHECK_LANE)/$(1).figures || { echo "checks: the lane's run wrote no figures" >&2; exit 1; })

# Run a check of the level, with a verdict line also where the session stopped
run_check = CHECK=$(1) $(CHECK_ENV) $(CHECK_LAYOUT) checks/$(1).tcl || \
  { status=$$?; echo "checks: FAIL $(1) ($(CHECK_LEVEL)), exit status $$status"; exit $$status; }

# Clock insertion, skew and the trunk budget, at SS and FF in both modes
check-clocks:
	$(call lane_figures,clocks,$(CHECK_LEVEL))
	$(call run_check,clocks)

# Slew at every pin of the clock trees
check-clock-slew:
	$(call run_check,clock_slew)

# Bad inputs on which each check must fail
# Each case writes a bad copy under build/checks/cases and runs the check on
# it; the case passes only if the check fails and names the planted fault.
CASES := build/checks/cases
CASE_LANE_DATABASE := build/lane/final/due_lane.odb
CASE_ENV = CHECK_THREADS=$(CHECK_THREADS) PARASITICS=build/lane/final/due_lane_CORNER.spef

# Run a check on a bad input and expect it to fail naming the fault
# $(1) case, $(2) the check's command, $(3) the words of the expected miss
expect_failure = if $(2) > $(CASES)/$(1)/check.log 2>&1; then \
    echo "case $(1): the check passed a bad input, see $(CASES)/$(1)/check.log" >&2; exit 1; fi; \
  grep -E '^check: +(MISS|FAIL)' $(CASES)/$(1)/check.log | head -n 12; \
  grep -q '$(3)' $(CASES)/$(1)/check.log || \
    { echo "case $(1): the check failed without '$(3)', see $(CASES)/$(1)/check.log" >&2; exit 1; }; \
  echo "case $(1): the check failed on its bad input, as it must"

check-cases:
	@failed=""; for target in $(CHECK_CASES); do \
	  $(CHECK_MAKE) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-cases: FAIL:$$failed"; exit 1; fi; \
	echo "check-cases: every check failed on its bad input"

check-case-clocks:
	@mkdir -p $(CASES)/clocks
	tclsh tests/cases/clock_budget_off.tcl doc/specification.rst $(CASES)/clocks/specification.rst
	@$(call expect_failure,clocks,CHECK=clocks LEVEL=lane SPECIFICATION=$(CASES)/clocks/specification.rst \
	  CHECK_RESULTS=$(CASES)/clocks DATABASE=$(CASE_LANE_DATABASE) $(CASE_ENV) $(CHECK_LAYOUT) checks/clocks.tcl,MISS  lane3)

check-case-clock-slew:
	@mkdir -p $(CASES)/clock_slew
	SOURCE=$(CASE_LANE_DATABASE) TARGET=$(CASES)/clock_slew/due_lane.odb $(CHECK_LAYOUT) tests/cases/clock_slew_weak_buffer.tcl
	@$(call expect_failure,clock_slew,CHECK=clock_slew LEVEL=lane DATABASE=$(CASES)/clock_slew/due_lane.odb \
	  CHECK_RESULTS=$(CASES)/clock_slew $(CASE_ENV) $(CHECK_LAYOUT) checks/clock_slew.tcl,over .* limit 60.0 ps)