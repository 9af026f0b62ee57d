# Incahuasi-DUE build

include tools/tools.mk
-include flow/top/top.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
LANE_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv)) rtl/lane/due_lane.sv
LANE := build/lane
LANE_LAYOUT := LEVEL=lane $(PNR)
SIGNOFF := signoff run -j $(THREADS)
FLOW_COMMON := flow/setup.tcl flow/lane/settings.tcl constraints/due_lane.func.sdc

# Run a step into its log, and show the log's end if it fails
log_to = > $(1) 2>&1 || { tail -n 40 $(1); exit 1; }

.PHONY: all test synth lane-synth top-synth lane-floorplan lane-scan lane-place \
  lane-placed lane-timing lane-abstract lane-image lane-check lane-check-case lane-equivalence \
  early early-lane early-top design-lane design-top \
  lane-cts lane-route lane-final lane-gds signoff views

all: lane-timing lane-abstract

# Unit tests of the RTL
test:
	@found=0; for script in tests/unit/*/run.sh; do \
	  [ -f "$$script" ] || continue; found=1; \
	  echo "test: $$script"; bash "$$script" || exit 1; \
	done; [ $$found = 1 ] || { echo "test: no unit test scripts found" >&2; exit 1; }

# Synthesis
synth: lane-synth top-synth
lane-synth: $(LANE)/synth/due_lane.v
top-synth: build/top/synth/due_top.v

$(LANE)/synth/due_lane.v: $(LANE_RTL) constraints/due_lane.func.sdc tools/synth.tcl
	@mkdir -p $(LANE)
	RTL_FILES="$(LANE_RTL)" SDC_FILE=constraints/due_lane.func.sdc \
	  $(SYNTH) due_lane $(LANE)/synth $(call log_to,$(LANE)/synth.log)
	@grep -E '^(cells|registers|area)' $(LANE)/synth.log

build/top/synth/due_top.v: $(TOP_RTL) constraints/due_top.func.sdc tools/synth.tcl
	@mkdir -p build/top
	RTL_FILES="$(TOP_RTL)" BLACKBOXES=due_lane SDC_FILE=constraints/due_top.func.sdc \
	  $(SYNTH) due_top build/top/synth $(call log_to,build/top/synth.log)
	@grep -E '^(cells|registers|area)' build/top/synth.log

# Lane layout, stage by stage
lane-floorplan: $(LANE)/1_floorplan.odb
lane-scan: $(LANE)/2_scan.odb
lane-place: $(LANE)/3_place.odb
lane-placed: $(LANE)/4_placed.odb
lane-timing: $(LANE)/reports/placed_summary.rpt

$(LANE)/1_floorplan.odb: $(LANE)/synth/due_lane.v flow/floorplan.tcl flow/pins.tcl flow/power.tcl $(FLOW_COMMON)
	$(LANE_LAYOUT) flow/floorplan.tcl $(call log_to,$(LANE)/floorplan.log)

$(LANE)/2_scan.odb: $(LANE)/1_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON)
	$(LANE_LAYOUT) flow/scan_swap.tcl $(call log_to,$(LANE)/scan.log)

$(LANE)/3_place.odb: $(LANE)/2_scan.odb flow/place.tcl flow/scan_stitch.tcl flow/checks.tcl $(FLOW_COMMON)
	$(LANE_LAYOUT) flow/place.tcl $(call log_to,$(LANE)/place.log)

$(LANE)/4_placed.odb: $(LANE)/3_place.odb flow/repair.tcl flow/scan_enable_tree.tcl flow/checks.tcl $(FLOW_COMMON)
	$(LANE_LAYOUT) flow/repair.tcl $(call log_to,$(LANE)/repair.log)

$(LANE)/reports/placed_summary.rpt: $(LANE)/4_placed.odb flow/timing.tcl $(FLOW_COMMON)
	$(LANE_LAYOUT) flow/timing.tcl $(call log_to,$(LANE)/timing.log)
	@cat $@

# Lane abstracts for the top: LEF, and Liberty at each corner in its own session
lane-abstract: $(LANE)/abstract/due_lane.lef $(foreach corner,SS FF TT,$(LANE)/abstract/due_lane_$(corner).lib)

$(LANE)/abstract/due_lane.lef: $(LANE)/4_placed.odb flow/abstract_lef.tcl $(FLOW_COMMON)
	$(LANE_LAYOUT) flow/abstract_lef.tcl $(call log_to,$(LANE)/abstract_lef.log)

$(LANE)/abstract/due_lane_%.lib: $(LANE)/4_placed.odb flow/abstract_lib.tcl $(FLOW_COMMON)
	CORNER=$* $(LANE_LAYOUT) flow/abstract_lib.tcl $(call log_to,$(LANE)/abstract_$*.log)

# Picture of the placed lane
lane-image: runs/lane_placed.png

runs/lane_placed.png: $(LANE)/4_placed.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(LANE)/4_placed.def IMAGE_PNG=$@ IMAGE_WIDTH=300 \
	  openroad -threads $(THREADS) -no_splash -exit flow/image.tcl $(call log_to,$(LANE)/image.log)

# Floorplan and scan targets of the placed lane, and a case that must miss them
LANE_CHECK_STAGE ?= 4_placed
LAYOUT_CHECK = openroad -threads $(THREADS) -no_splash -exit tests/layout/check_floorplan.tcl

lane-check: $(LANE)/$(LANE_CHECK_STAGE).odb
	LEVEL=lane DEF=$(LANE)/$(LANE_CHECK_STAGE).def $(LAYOUT_CHECK)

lane-check-case: $(LANE)/$(LANE_CHECK_STAGE).odb
	@mkdir -p $(LANE)/cases
	DEF=$(LANE)/$(LANE_CHECK_STAGE).def BAD_DEF=$(LANE)/cases/pin_on_west_edge.def \
	  openroad -threads $(THREADS) -no_splash -exit tests/cases/lane_pin_on_west_edge.tcl $(call log_to,$(LANE)/cases/pin_on_west_edge.log)
	@if LEVEL=lane DEF=$(LANE)/cases/pin_on_west_edge.def $(LAYOUT_CHECK) > $(LANE)/cases/check.log 2>&1; then \
	  echo "lane-check-case: the check passed a lane with a misplaced pin" >&2; exit 1; fi
	@grep -q "FAIL .*verdict_valid on west" $(LANE)/cases/check.log || \
	  { echo "lane-check-case: the check failed without naming the misplaced pin" >&2; cat $(LANE)/cases/check.log; exit 1; }
	@echo "lane-check-case: the check failed on the misplaced pin, as it must"

# Equivalence of the placed lane's netlist with the RTL
lane-equivalence: $(LANE)/3_place.odb
	RTL_FILES="$(LANE_RTL)" $(EQUIV) due_lane $(LANE)/3_place.v $(LANE)/synth/stages \
	  $(LANE)/equivalence core_clk rx_clk tx_clk $(call log_to,$(LANE)/equivalence.log)

# Sign-off subsets: sources and bench, and the constraints before routing
design-lane:
	$(SIGNOFF) signoff/due_lane.toml --only lock,design,bench --out build/signoff/due_lane.design
design-top:
	$(SIGNOFF) signoff/due_top.toml --only lock,design,bench --out build/signoff/due_top.design
early: early-lane early-top
early-lane: $(LANE)/3_place.odb
	$(SIGNOFF) signoff/due_lane.toml --early $(LANE)/3_place.def
early-top: build/top/synth/due_top.v
	$(SIGNOFF) signoff/due_top.toml --early build/top/synth/due_top.v

# Stages not built yet
lane-cts lane-route lane-final lane-gds views signoff:
	@echo "$@: this stage is not built yet" >&2; exit 1
