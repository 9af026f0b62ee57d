# Hand-off views, each read once as its user reads it

VIEWS_DIR ?= build/views
VIEWS_WORK ?= build/checks/views
VIEWS_THREADS ?= 3
VIEWS_LEVELS ?= due_lane due_top
VIEWS_CORNERS := SS TT FF
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# The top's SDC defines cfg_clk on its root gate, which the abstract hides, so
# the timing session puts that clock on the pin that carries it out
VIEWS_PIN_MAP_due_top := u_clock_root.u_cfg_gate.u_icg/GCLK=cfg_clk_out
# The top hands off constraints for its abstract in the chip, which the timing
# session reads after the functional SDC
VIEWS_EXTRA_SDC_due_top := due_top.abstract.func.sdc
VIEWS_BLOCKS_due_top := $(VIEWS_DIR)/due_lane/due_lane
VIEWS_GDS_EMPTY_due_top := ^fakeram
VIEWS_GDS_BLOCKS_due_top := due_lane=$(VIEWS_DIR)/due_lane/due_lane.gds

VIEWS_STEPS := views-manifest views-sources \
  $(foreach level,$(VIEWS_LEVELS),views-gds-$(level) \
    $(foreach corner,$(VIEWS_CORNERS),views-timing-$(level)-$(corner) views-parasitics-$(level)-$(corner))) \
  $(if $(filter due_top,$(VIEWS_LEVELS)),views-host)

# The steps of each level are pattern rules, which make would not search for a phony target
.PHONY: check-views check-views-case views-manifest views-sources views-host

# Run a step into its log, show what it read and found, and pass only on its PASS line
# $(1) step, $(2) command
views_step = @mkdir -p $(VIEWS_WORK); echo "check-views: $(1)"; \
  $(2) > $(VIEWS_WORK)/$(1).log 2>&1; status=$$?; \
  grep -E '^(views|manifest):' $(VIEWS_WORK)/$(1).log; \
  if [ $$status -ne 0 ] || ! grep -qE '^(views|manifest): PASS' $(VIEWS_WORK)/$(1).log; then \
    echo "check-views: FAIL $(1), exit status $$status, see $(VIEWS_WORK)/$(1).log"; exit 1; fi

# Every step, each run even when one before it failed
check-views:
	@failed=""; for step in $(VIEWS_STEPS); do \
	  $(VIEWS_MAKE) $$step VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-views: FAIL in $(VIEWS_DIR):$$failed"; exit 1; fi; \
	echo "check-views: PASS, every view in $(VIEWS_DIR) was read"

# Sizes and checksums against the manifest
views-manifest:
	$(call views_step,views-manifest,python3 flow/views_manifest.py verify $(VIEWS_DIR))

# The lane's views are the files that sign-off and the top read
views-sources:
	$(call views_step,views-sources,python3 checks/views_sources.py $(VIEWS_DIR) $(LANE_LEF) $(LANE_LIB) $(LANE_GDS))

# GDS streamed in, its cells counted and its labels against the LEF's pins
views-gds-%:
	$(call views_step,views-gds-$*,$(VIEWS_PYTHON) checks/views_gds.py $* $(VIEWS_DIR)/$* '$(VIEWS_GDS_EMPTY_$*)' $(VIEWS_GDS_BLOCKS_$*))

# LEF and Liberty of one corner under the functional SDC, in a session of their own
views-timing-%:
	$(call views_step,views-timing-$*,VIEW_LEVEL=$(word 1,$(subst -, ,$*)) VIEW_CORNER=$(word 2,$(subst -, ,$*)) \
	  VIEW_DIR=$(VIEWS_DIR)/$(word 1,$(subst -, ,$*)) VIEW_WORK=$(VIEWS_WORK)/timing \
	  VIEW_PIN_MAP='$(VIEWS_PIN_MAP_$(word 1,$(subst -, ,$*)))' VIEW_EXTRA_SDC='$(VIEWS_EXTRA_SDC_$(word 1,$(subst -, ,$*)))' \
	  openroad -threads $(VIEWS_THREADS) -no_splash -exit checks/views_timing.tcl)

# Netlist and the SPEF of one corner
views-parasitics-%:
	$(call views_step,views-parasitics-$*,VIEW_LEVEL=$(word 1,$(subst -, ,$*)) VIEW_CORNER=$(word 2,$(subst -, ,$*)) \
	  VIEW_DIR=$(VIEWS_DIR)/$(word 1,$(subst -, ,$*)) VIEW_LOG=$(VIEWS_WORK)/views-parasitics-$*.spef.log \
	  VIEW_BLOCKS='$(VIEWS_BLOCKS_$(word 1,$(subst -, ,$*)))' \
	  sta -threads $(VIEWS_THREADS) -no_splash -exit checks/views_parasitics.tcl)

# Clocks of the top's host ports in the routed netlist, under the block's own
# constraints, which the multicycle paths of the abstract's constraints rest on
# The clocks of a path do not change with the corner, so the slow one is read.
VIEWS_HOST_CORNER ?= SS
views-host:
	$(call views_step,views-host,VIEW_DIR=$(VIEWS_DIR) VIEW_CORNER=$(VIEWS_HOST_CORNER) \
	  sta -threads $(VIEWS_THREADS) -no_splash -exit checks/views_host.tcl)

# Bad views on which the check must fail
# The lane's folder is copied with its TT SPEF cut short, the parasitics of
# one read input port's net taken out of its SS SPEF and one pin taken out of
# its LEF, and the check runs on the lane alone. The host step then reads
# the top's netlist with one host register moved onto core_clk and its SDC
# with one host input launched and one host output captured on core_clk.
VIEWS_CASE := build/checks/views_case
VIEWS_CASE_REGISTER := u_host.state[0]$$_DFFE_PP_
VIEWS_CASE_PORT := sched_data[0]
check-views-case:
	rm -rf $(VIEWS_CASE)
	@mkdir -p $(VIEWS_CASE)/views
	cp -r $(VIEWS)/due_lane $(VIEWS)/manifest.tsv $(VIEWS_CASE)/views/
	head -c 20000000 $(VIEWS)/due_lane/due_lane_TT.spef > $(VIEWS_CASE)/views/due_lane/due_lane_TT.spef
	awk '/^\*NAME_MAP/ {map = 1} map && $$2 == "$(VIEWS_CASE_PORT)" && net == "" {net = $$1} \
	  /^\*D_NET / {skip = ($$2 == net)} !skip {print} skip && /^\*END/ {skip = 0}' \
	  $(VIEWS)/due_lane/due_lane_SS.spef > $(VIEWS_CASE)/views/due_lane/due_lane_SS.spef
	awk '/^  PIN cfg_valid$$/ {skip = 1} !skip {print} skip && /^  END cfg_valid$$/ {skip = 0}' \
	  $(VIEWS)/due_lane/due_lane.lef > $(VIEWS_CASE)/views/due_lane/due_lane.lef
	@if $(VIEWS_MAKE) check-views VIEWS_DIR=$(VIEWS_CASE)/views VIEWS_WORK=$(VIEWS_CASE)/work VIEWS_LEVELS=due_lane \
	  > $(VIEWS_CASE)/check.log 2>&1; then \
	  echo "check-views-case: the check passed bad views, see $(VIEWS_CASE)/check.log" >&2; exit 1; fi
	@grep -E '^(views|manifest): (FAIL|MISS)|^check-views: FAIL' $(VIEWS_CASE)/check.log
	@for expected in 'FAIL parasitics due_lane TT: the SPEF was not read' 'FAIL timing due_lane SS: pins differ: 0 in the LEF alone' \
	  'FAIL gds due_lane: pins differ: 0 in the LEF alone .*cfg_valid' \
	  'FAIL parasitics due_lane SS: 1 nets with loads have no parasitics \(\{sched_data\[0\]\}\)' \
	  'manifest: FAIL .* due_lane/due_lane.lef, due_lane/due_lane_SS.spef, due_lane/due_lane_TT.spef'; do \
	  grep -qE "$$expected" $(VIEWS_CASE)/check.log || \
	    { echo "check-views-case: the check failed without '$$expected'" >&2; exit 1; }; \
	done
	@echo "check-views-case: the check failed on the cut SPEF, the port net without parasitics and the missing pin, as it must"
	@mkdir -p $(VIEWS_CASE)/host/due_top $(VIEWS_CASE)/host/due_lane
	ln -s $(abspath $(VIEWS)/due_top/due_top_$(VIEWS_HOST_CORNER).spef) $(VIEWS_CASE)/host/due_top/
	ln -s $(abspath $(VIEWS)/due_lane/due_lane_$(VIEWS_HOST_CORNER).lib) $(VIEWS_CASE)/host/due_lane/
	awk -v cell='\\$(VIEWS_CASE_REGISTER)' '$$2 == cell {moved += sub(/\.CLK\([^)]*\)/, ".CLK(core_clk)")} {print} \
	  END {exit moved != 1}' $(VIEWS)/due_top/due_top.v > $(VIEWS_CASE)/host/due_top/due_top.v
	{ cat $(VIEWS)/due_top/due_top.func.sdc; \
	  echo 'set_input_delay -clock core_clk -add_delay 300 [get_ports s_axil_rready]'; \
	  echo 'set_output_delay -clock core_clk -add_delay 300 [get_ports {s_axil_bresp[*]}]'; } \
	  > $(VIEWS_CASE)/host/due_top/due_top.func.sdc
	@if $(VIEWS_MAKE) views-host VIEWS_DIR=$(VIEWS_CASE)/host VIEWS_WORK=$(VIEWS_CASE)/host_work \
	  > $(VIEWS_CASE)/host.log 2>&1; then \
	  echo "check-views-case: the host step passed bad views, see $(VIEWS_CASE)/host.log" >&2; exit 1; fi
	@grep -E '^views: (FAIL|MISS)' $(VIEWS_CASE)/host.log
	@for expected in 'MISS s_axil_[a-z]+: s_axil_[a-z]+ \(cfg_clk\) to u_host\.state\[0\].* \(core_clk\)' \
	  'MISS s_axil_rready: s_axil_rready \(core_clk\)' 'MISS s_axil_bresp: .* to s_axil_bresp\[[01]\] \(core_clk\)' \
	  'FAIL host due_top'; do \
	  grep -qE "$$expected" $(VIEWS_CASE)/host.log || \
	    { echo "check-views-case: the host step failed without '$$expected'" >&2; exit 1; }; \
	done
	@echo "check-views-case: the host step failed on the register moved onto core_clk and the ports timed on it, as it must"
