# Layout checks of the project's own targets

LEVEL ?= lane
LAYOUT_THREADS ?= 2
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

LAYOUT_LEVEL = $(or $(filter lane top,$(LEVEL)),$(error LEVEL must be lane or top, not $(LEVEL)))
LAYOUT_LANE_RESULTS = build/checks/lane
LAYOUT_TOOL = $(or $(PNR),$(error PNR is not set: the make include in tools/ names the layout tool))
LAYOUT_ENV = LEVEL=$(LAYOUT_LEVEL) CHECK_THREADS=$(LAYOUT_THREADS)
LAYOUT_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

LAYOUT_CHECKS := check-clocks check-clock-slew check-utilization check-channels check-gating check-slvt
LAYOUT_CHECKS_lane := check-clocks check-clock-slew check-utilization check-slvt check-ir
LAYOUT_CHECKS_top := $(LAYOUT_CHECKS) check-ir
LAYOUT_CASES := check-case-clocks check-case-clock-slew check-case-utilization check-case-channels \
  check-case-gating check-case-slvt check-case-ir
CHECK_TARGETS += check-layout-lane check-layout-top check-layout-cases

.PHONY: check-layout check-layout-lane check-layout-top check-layout-cases check-ir \
  $(LAYOUT_CHECKS) $(LAYOUT_CASES)

# Run the checks on the layout tool's threads, pinned to this count
$(LAYOUT_CHECKS) $(LAYOUT_CASES): private THREADS = $(LAYOUT_THREADS)

# Every check of a level, each run even when one before it failed
check-layout:
	@failed=""; for target in $(LAYOUT_CHECKS_$(LAYOUT_LEVEL)); do \
	  $(LAYOUT_MAKE) $$target LEVEL=$(LAYOUT_LEVEL) || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-layout: FAIL at the $(LAYOUT_LEVEL):$$failed"; exit 1; fi; \
	echo "check-layout: PASS at the $(LAYOUT_LEVEL)"

check-layout-lane:
	@$(LAYOUT_MAKE) check-layout LEVEL=lane

check-layout-top:
	@$(LAYOUT_MAKE) check-layout LEVEL=top

# Measure the lane for a check of the top
# The top adds the lane's figures to its own. The lane's run is redone each
# time, and may fail on its own limits: only its figures are needed here.
# A check that the lane cannot pass alone prints its figure as measured.
layout_lane_figures = $(if $(filter top,$(2)),@mkdir -p $(LAYOUT_LANE_RESULTS); rm -f $(LAYOUT_LANE_RESULTS)/$(1).figures; \
  echo "check-$(1): measuring the lane for the top"; \
  CHECK=$(1) LEVEL=lane CHECK_THREADS=$(LAYOUT_THREADS) CHECK_RESULTS=$(LAYOUT_LANE_RESULTS) \
    DATABASE=build/lane/final/due_lane.odb PARASITICS=build/lane/final/due_lane_CORNER.spef \
    $(LAYOUT_TOOL) checks/$(1).tcl > $(LAYOUT_LANE_RESULTS)/$(1).log 2>&1; \
  grep '^check: \(PASS\|FAIL\|measured\)' $(LAYOUT_LANE_RESULTS)/$(1).log; \
  test -s $(LAYOUT_LANE_RESULTS)/$(1).figures || { echo "check-$(1): the lane's run wrote no figures" >&2; exit 1; })

# Run a check of the level, with a verdict line also where the session stopped
layout_check = CHECK=$(1) $(LAYOUT_ENV) $(LAYOUT_TOOL) checks/$(1).tcl || \
  { status=$$?; echo "check: FAIL $(1) ($(LAYOUT_LEVEL)), exit status $$status"; exit $$status; }

# Clock insertion, skew and the trunk budget, at SS and FF in both modes
check-clocks:
	$(call layout_lane_figures,clocks,$(LAYOUT_LEVEL))
	$(call layout_check,clocks)

# Slew at every pin of the clock trees
check-clock-slew:
	$(call layout_check,clock_slew)

# Utilization of each partition
check-utilization:
	$(call layout_lane_figures,utilization,$(LAYOUT_LEVEL))
	$(call layout_check,utilization)

# Channels between the lanes
check-channels:
	$(call layout_check,channels)

# Share of core_clk flops behind a regional or local gate
check-gating:
	$(call layout_lane_figures,gating,$(LAYOUT_LEVEL))
	$(call layout_check,gating)

# Share of SLVT instances
check-slvt:
	$(call layout_lane_figures,slvt,$(LAYOUT_LEVEL))
	$(call layout_check,slvt)

# IR drop of each level against its share, and of both against the total
check-ir:
	LEVEL=$(LAYOUT_LEVEL) tclsh checks/ir.tcl || \
	  { status=$$?; echo "check: FAIL ir ($(LAYOUT_LEVEL)), exit status $$status"; exit $$status; }

# Bad inputs on which each check must fail
# Each case writes a bad copy under build/checks/cases and runs the check on
# it; the case passes only if the check fails and names the planted fault.
LAYOUT_CASE_DIR := build/checks/cases
LAYOUT_CASE_LANE := build/lane/final/due_lane.odb
LAYOUT_CASE_TOP := $(firstword $(wildcard build/top/final/due_top.odb) build/top/place.odb)
LAYOUT_CASE_ENV = CHECK_THREADS=$(LAYOUT_THREADS) PARASITICS=build/lane/final/due_lane_CORNER.spef

# Run a check on a bad input and expect it to fail naming the fault
# $(1) case, $(2) the check's command, $(3) the words of the expected miss
layout_expect_failure = if $(2) > $(LAYOUT_CASE_DIR)/$(1)/check.log 2>&1; then \
    echo "case $(1): the check passed a bad input, see $(LAYOUT_CASE_DIR)/$(1)/check.log" >&2; exit 1; fi; \
  grep -E '^check: +(MISS|FAIL)' $(LAYOUT_CASE_DIR)/$(1)/check.log | head -n 12; \
  grep -q '$(3)' $(LAYOUT_CASE_DIR)/$(1)/check.log || \
    { echo "case $(1): the check failed without '$(3)', see $(LAYOUT_CASE_DIR)/$(1)/check.log" >&2; exit 1; }; \
  echo "case $(1): the check failed on its bad input, as it must"

check-layout-cases:
	@failed=""; for target in $(LAYOUT_CASES); do \
	  $(LAYOUT_MAKE) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-layout-cases: FAIL:$$failed"; exit 1; fi; \
	echo "check-layout-cases: every check failed on its bad input"

check-case-clocks:
	@mkdir -p $(LAYOUT_CASE_DIR)/clocks
	tclsh tests/cases/clock_budget_off.tcl doc/specification.rst $(LAYOUT_CASE_DIR)/clocks/specification.rst
	@$(call layout_expect_failure,clocks,CHECK=clocks LEVEL=lane SPECIFICATION=$(LAYOUT_CASE_DIR)/clocks/specification.rst \
	  CHECK_RESULTS=$(LAYOUT_CASE_DIR)/clocks DATABASE=$(LAYOUT_CASE_LANE) $(LAYOUT_CASE_ENV) $(LAYOUT_TOOL) checks/clocks.tcl,MISS  lane3)

check-case-clock-slew:
	@mkdir -p $(LAYOUT_CASE_DIR)/clock_slew
	SOURCE=$(LAYOUT_CASE_LANE) TARGET=$(LAYOUT_CASE_DIR)/clock_slew/due_lane.odb $(LAYOUT_TOOL) tests/cases/clock_slew_weak_buffer.tcl
	@$(call layout_expect_failure,clock_slew,CHECK=clock_slew LEVEL=lane DATABASE=$(LAYOUT_CASE_DIR)/clock_slew/due_lane.odb \
	  CHECK_RESULTS=$(LAYOUT_CASE_DIR)/clock_slew $(LAYOUT_CASE_ENV) $(LAYOUT_TOOL) checks/clock_slew.tcl,over .* limit 60.0 ps)

check-case-utilization:
	@mkdir -p $(LAYOUT_CASE_DIR)/utilization
	SOURCE=$(LAYOUT_CASE_LANE) TARGET=$(LAYOUT_CASE_DIR)/utilization/due_lane.odb $(LAYOUT_TOOL) tests/cases/utilization_extra_cells.tcl
	@$(call layout_expect_failure,utilization,CHECK=utilization LEVEL=lane DATABASE=$(LAYOUT_CASE_DIR)/utilization/due_lane.odb \
	  CHECK_RESULTS=$(LAYOUT_CASE_DIR)/utilization $(LAYOUT_CASE_ENV) $(LAYOUT_TOOL) checks/utilization.tcl,MISS  due_lane utilization)

check-case-channels:
	@mkdir -p $(LAYOUT_CASE_DIR)/channels
	SOURCE=$(LAYOUT_CASE_TOP) TARGET=$(LAYOUT_CASE_DIR)/channels/due_top.odb $(LAYOUT_TOOL) tests/cases/channels_lane_moved.tcl
	@$(call layout_expect_failure,channels,CHECK=channels LEVEL=top DATABASE=$(LAYOUT_CASE_DIR)/channels/due_top.odb \
	  CHECK_RESULTS=$(LAYOUT_CASE_DIR)/channels $(LAYOUT_CASE_ENV) $(LAYOUT_TOOL) checks/channels.tcl,MISS  channel u_lane3 to u_lane4)

check-case-gating:
	@mkdir -p $(LAYOUT_CASE_DIR)/gating
	$(call layout_lane_figures,gating,top)
	SOURCE=$(LAYOUT_CASE_TOP) TARGET=$(LAYOUT_CASE_DIR)/gating/due_top.odb $(LAYOUT_TOOL) tests/cases/gating_lane_gates_bypassed.tcl
	@$(call layout_expect_failure,gating,CHECK=gating LEVEL=top DATABASE=$(LAYOUT_CASE_DIR)/gating/due_top.odb \
	  CHECK_RESULTS=$(LAYOUT_CASE_DIR)/gating $(LAYOUT_CASE_ENV) $(LAYOUT_TOOL) checks/gating.tcl,MISS .* behind a regional or local gate)

check-case-slvt:
	@mkdir -p $(LAYOUT_CASE_DIR)/slvt
	SOURCE=$(LAYOUT_CASE_LANE) TARGET=$(LAYOUT_CASE_DIR)/slvt/due_lane.odb $(LAYOUT_TOOL) tests/cases/slvt_swapped.tcl
	@$(call layout_expect_failure,slvt,CHECK=slvt LEVEL=lane DATABASE=$(LAYOUT_CASE_DIR)/slvt/due_lane.odb \
	  CHECK_RESULTS=$(LAYOUT_CASE_DIR)/slvt $(LAYOUT_CASE_ENV) $(LAYOUT_TOOL) checks/slvt.tcl,MISS .* SLVT of)

check-case-ir:
	@mkdir -p $(LAYOUT_CASE_DIR)/ir
	tclsh tests/cases/ir_lane_drop_high.tcl $(LAYOUT_CASE_DIR)/ir
	@$(call layout_expect_failure,ir,LEVEL=top IR_REPORTS=$(LAYOUT_CASE_DIR)/ir/*/report.json TOP_IR_REPORT=$(LAYOUT_CASE_DIR)/ir/top_ir.rpt \
	  tclsh checks/ir.tcl,MISS  VSS lane)

# Hold cells among the placed instances of each level's final netlist
# Hold cells are the repair's own hold<number> instances and every other
# instance of the kit's delay cells. The repair also swaps delay cells in for
# buffers that were there before it, mostly the input port buffers, and those
# keep their names.
HOLD_LANE_NETLIST ?= build/lane/final/due_lane.v
HOLD_TOP_NETLIST ?= build/top/final/due_top.v
HOLD_CASE_DIR := $(LAYOUT_CASE_DIR)/hold_cells
CHECK_TARGETS += count-hold-cells count-hold-cells-case

.PHONY: count-hold-cells count-hold-cells-case

count-hold-cells:
	python3 runs/scripts/hold_cells.py lane=$(HOLD_LANE_NETLIST) top=$(HOLD_TOP_NETLIST)

# Count a lane netlist with an unnamed instance and one cut in half
count-hold-cells-case:
	bash tests/cases/hold_cells_broken_netlist.sh $(HOLD_LANE_NETLIST) $(HOLD_CASE_DIR)
	@for fault in unparsed truncated; do \
	  if python3 runs/scripts/hold_cells.py lane=$(HOLD_CASE_DIR)/$$fault.v > $(HOLD_CASE_DIR)/$$fault.log 2>&1; then \
	    cat $(HOLD_CASE_DIR)/$$fault.log; echo "count-hold-cells-case: the count passed the $$fault netlist" >&2; exit 1; fi; \
	  grep '^hold cells: FAIL' $(HOLD_CASE_DIR)/$$fault.log || \
	    { cat $(HOLD_CASE_DIR)/$$fault.log; echo "count-hold-cells-case: the count failed on the $$fault netlist without a FAIL line" >&2; exit 1; }; \
	done
	@grep -q 'unparsed line: HB[1-4]xp67_ASAP7_75t_[A-Z]* (' $(HOLD_CASE_DIR)/unparsed.log || \
	  { echo "count-hold-cells-case: the count failed without naming the unnamed instance" >&2; exit 1; }
	@grep -q 'the netlist ends' $(HOLD_CASE_DIR)/truncated.log || \
	  { echo "count-hold-cells-case: the count failed without naming the cut" >&2; exit 1; }
	@echo "count-hold-cells-case: the count failed on both broken netlists, as it must"
