# Incahuasi-DUE build

include tools/tools.mk
-include flow/top/top.mk
include checks/checks.mk
include checks/views.mk
include checks/sim.mk
include checks/proofs.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
LANE_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv)) rtl/lane/due_lane.sv
LANE := build/lane
LANE_LAYOUT := LEVEL=lane $(PNR)
# Sign-off jobs may exceed the flows' fixed thread count, which keeps layouts repeatable
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF := signoff run -j $(SIGNOFF_JOBS)
FLOW_COMMON := flow/setup.tcl flow/lane/settings.tcl constraints/due_lane.func.sdc
FLOW_MODES := $(FLOW_COMMON) flow/reports.tcl constraints/due_lane.shift.sdc

# Run a step into its log, and show the log's end if it fails
log_to = > $(1) 2>&1 || { tail -n 40 $(1); exit 1; }

.PHONY: all test synth lane-synth top-synth lane-floorplan lane-scan lane-place \
  lane-placed lane-timing lane-abstract lane-image lane-check lane-check-case lane-equivalence \
  lane-cts lane-global-route lane-route lane-final lane-gds lane-views lane-route-image lane-signoff-layout \
  early early-lane early-top design-lane design-top signoff views FORCE

# Delete what a failed step had written
.DELETE_ON_ERROR:

# Stage inputs by content
# Each lane stage depends on a list of the checksums of its inputs. The list is
# made on every call and replaced only when a checksum changes, so a stage is
# redone when its sources, scripts or the stage before it change in content,
# and not when a file is only touched or checked out again.
INPUTS := $(LANE)/inputs
hash_inputs = @mkdir -p $(INPUTS); sha256sum $(filter-out FORCE,$^) > $@.new; \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(basename $(@F)): inputs changed"; fi
# Make would delete the corners' lists, which a pattern rule writes
.PRECIOUS: $(INPUTS)/abstract_%.sha
FORCE:

all: lane-timing lane-abstract

# Unit tests of the RTL
# The scripts run side by side, and each one's output is printed when it ends.
# Every script runs even when another fails.
UNIT_TESTS := $(patsubst tests/unit/%/run.sh,unit-%,$(wildcard tests/unit/*/run.sh))
UNIT_JOBS ?= 4
.PHONY: $(UNIT_TESTS)

test:
	@[ -n "$(UNIT_TESTS)" ] || { echo "test: no unit test scripts found" >&2; exit 1; }
	@$(MAKE) --no-print-directory -k -j $(UNIT_JOBS) --output-sync=target $(UNIT_TESTS) || \
	  { echo "test: FAIL, see the scripts' lines above"; exit 1; }
	@echo "test: every unit test script passed"

$(UNIT_TESTS): unit-%:
	@echo "test: tests/unit/$*/run.sh"
	@start=$$(date +%s); bash tests/unit/$*/run.sh; status=$$?; \
	  echo "test: tests/unit/$*/run.sh ended with status $$status in $$(( $$(date +%s) - start )) s"; exit $$status

# Synthesis
synth: lane-synth top-synth
lane-synth: $(LANE)/synth/due_lane.v
top-synth: build/top/synth/due_top.v

$(INPUTS)/synth.sha: $(LANE_RTL) constraints/due_lane.func.sdc tools/synth.tcl FORCE
	$(hash_inputs)

$(LANE)/synth/due_lane.v: $(INPUTS)/synth.sha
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
lane-cts: $(LANE)/5_cts.odb
lane-global-route: $(LANE)/6_global_route.odb
lane-route: $(LANE)/7_route.odb
lane-final: $(LANE)/final/due_lane.odb
lane-gds: $(LANE)/final/due_lane.gds

$(INPUTS)/floorplan.sha: $(LANE)/synth/due_lane.v flow/floorplan.tcl flow/pins.tcl flow/power.tcl $(FLOW_COMMON) FORCE
	$(hash_inputs)
$(LANE)/1_floorplan.odb: $(INPUTS)/floorplan.sha
	$(LANE_LAYOUT) flow/floorplan.tcl $(call log_to,$(LANE)/floorplan.log)

$(INPUTS)/scan.sha: $(LANE)/1_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON) FORCE
	$(hash_inputs)
$(LANE)/2_scan.odb: $(INPUTS)/scan.sha
	$(LANE_LAYOUT) flow/scan_swap.tcl $(call log_to,$(LANE)/scan.log)

$(INPUTS)/place.sha: $(LANE)/2_scan.odb flow/place.tcl flow/scan_stitch.tcl flow/checks.tcl $(FLOW_COMMON) FORCE
	$(hash_inputs)
$(LANE)/3_place.odb: $(INPUTS)/place.sha
	$(LANE_LAYOUT) flow/place.tcl $(call log_to,$(LANE)/place.log)

$(INPUTS)/repair.sha: $(LANE)/3_place.odb flow/repair.tcl flow/scan_enable_tree.tcl flow/checks.tcl $(FLOW_COMMON) FORCE
	$(hash_inputs)
$(LANE)/4_placed.odb: $(INPUTS)/repair.sha
	$(LANE_LAYOUT) flow/repair.tcl $(call log_to,$(LANE)/repair.log)

$(INPUTS)/timing.sha: $(LANE)/4_placed.odb flow/timing.tcl $(FLOW_COMMON) FORCE
	$(hash_inputs)
$(LANE)/reports/placed_summary.rpt: $(INPUTS)/timing.sha
	$(LANE_LAYOUT) flow/timing.tcl $(call log_to,$(LANE)/timing.log)
	@cat $@

# Clock trees, then setup and hold repair at SS and FF in both modes
$(INPUTS)/cts.sha: $(LANE)/4_placed.odb flow/cts.tcl flow/checks.tcl tools/layout.tcl $(FLOW_MODES) FORCE
	$(hash_inputs)
$(LANE)/5_cts.odb: $(INPUTS)/cts.sha
	$(LANE_LAYOUT) flow/cts.tcl $(call log_to,$(LANE)/cts.log)
	@cat $(LANE)/reports/cts_clocks.rpt

# Global route, repair on its wires, and the congestion report
$(INPUTS)/global_route.sha: $(LANE)/5_cts.odb flow/global_route.tcl flow/hold.tcl tools/hold.tcl $(FLOW_MODES) FORCE
	$(hash_inputs)
$(LANE)/6_global_route.odb: $(INPUTS)/global_route.sha
	$(LANE_LAYOUT) flow/global_route.tcl $(call log_to,$(LANE)/global_route.log)
	@grep '^route:' $(LANE)/global_route.log

# Fill and detailed route
$(INPUTS)/route.sha: $(LANE)/6_global_route.odb flow/route.tcl $(FLOW_COMMON) FORCE
	$(hash_inputs)
$(LANE)/7_route.odb: $(INPUTS)/route.sha
	$(LANE_LAYOUT) flow/route.tcl $(call log_to,$(LANE)/route.log)
	@grep '^route:' $(LANE)/route.log

# Routed wires, extracted as sign-off extracts them
# The layout tool's own extraction read long clock wires up to 21 ps faster
# than sign-off's (runs/flow_signoff_hold.rst), so the routed timing of both
# levels reads this extraction.
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
EXTRACT = openroad -no_splash -no_init -threads $(THREADS) -exit flow/extract.tcl
$(INPUTS)/route_spef.sha: $(LANE)/7_route.odb flow/extract.tcl FORCE
	$(hash_inputs)
$(LANE)/7_route.spef: $(INPUTS)/route_spef.sha
	EXTRACT_LEFS="$(KIT_LEFS)" EXTRACT_DEF=$(LANE)/7_route.def EXTRACT_SPEF=$@ $(EXTRACT) $(call log_to,$(LANE)/route_spef.log)

# Final database, DEF, netlist and SPEF, and the routed timing
LANE_FINAL := $(LANE)/final/due_lane
$(INPUTS)/final.sha: $(LANE)/7_route.odb $(LANE)/7_route.spef flow/final.tcl flow/checks.tcl $(FLOW_MODES) FORCE
	$(hash_inputs)
$(LANE_FINAL).odb $(LANE_FINAL).def $(LANE_FINAL).v $(foreach corner,SS TT FF,$(LANE_FINAL)_$(corner).spef) &: $(INPUTS)/final.sha
	$(LANE_LAYOUT) flow/final.tcl $(call log_to,$(LANE)/final.log)
	@cat $(LANE)/reports/final_clocks.rpt

# GDS merged with the kit's cells
$(INPUTS)/gds.sha: $(LANE_FINAL).def flow/gds.py FORCE
	$(hash_inputs)
$(LANE_FINAL).gds: $(INPUTS)/gds.sha
	klayout -zz -r flow/gds.py -rd design=due_lane -rd def_file=$(LANE_FINAL).def -rd gds_file=$@ \
	  $(call log_to,$(LANE)/gds.log)
	@grep '^gds:' $(LANE)/gds.log

# Lane abstracts for the top: LEF, and Liberty at each corner in its own session
lane-abstract: $(LANE)/abstract/due_lane.lef $(foreach corner,SS FF TT,$(LANE)/abstract/due_lane_$(corner).lib)

$(INPUTS)/abstract_lef.sha: $(LANE_FINAL).odb flow/abstract_lef.tcl $(FLOW_COMMON) FORCE
	$(hash_inputs)
$(LANE)/abstract/due_lane.lef: $(INPUTS)/abstract_lef.sha
	$(LANE_LAYOUT) flow/abstract_lef.tcl $(call log_to,$(LANE)/abstract_lef.log)

$(INPUTS)/abstract_%.sha: $(LANE_FINAL).odb $(LANE_FINAL)_%.spef flow/abstract_lib.tcl $(FLOW_COMMON) FORCE
	$(hash_inputs)
$(LANE)/abstract/due_lane_%.lib: $(INPUTS)/abstract_%.sha
	CORNER=$* $(LANE_LAYOUT) flow/abstract_lib.tcl $(call log_to,$(LANE)/abstract_$*.log)

# Hand-off views of the lane: LEF, Liberty at three corners, GDS, DEF, netlist and SPEF
lane-views: lane-abstract lane-gds lane-final

# Pictures of the placed and the routed lane
lane-image: runs/lane_placed.png
lane-route-image: runs/lane_routed.png
LANE_IMAGE = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit flow/image.tcl

runs/lane_placed.png: $(LANE)/4_placed.odb flow/image.tcl
	IMAGE_DEF=$(LANE)/4_placed.def IMAGE_PNG=$@ IMAGE_WIDTH=300 $(LANE_IMAGE) $(call log_to,$(LANE)/image.log)

runs/lane_routed.png: $(LANE_FINAL).def flow/image.tcl
	IMAGE_DEF=$(LANE_FINAL).def IMAGE_PNG=$@ IMAGE_WIDTH=300 IMAGE_NETS=1 $(LANE_IMAGE) $(call log_to,$(LANE)/image_routed.log)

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

# Sign-off of the routed lane's timing and layout, without its decks
lane-signoff-layout: $(LANE_FINAL).gds
	$(SIGNOFF) signoff/due_lane.toml --only slack,electrical,clocks,placement,routing --out build/signoff/due_lane.layout

# Hand-off views of each level, gathered in build/views
# The lane gives LEF, Liberty at three corners, GDS, DEF, netlist, SPEF and its
# constraints, and the top the same with its own abstracts for the chip and the
# constraints that the chip reads with those abstracts. The lane's views are
# copies of the files that sign-off and the top's layout read, and each folder
# is emptied first, so that no view of an earlier build stays.
VIEWS := build/views
TOP_FINAL := build/top/final/due_top
.PHONY: lane-handoff top-handoff
LANE_VIEW_FILES = $(LANE_FINAL).gds $(LANE_FINAL).def $(LANE_FINAL).v $(foreach corner,SS TT FF,$(LANE_FINAL)_$(corner).spef) \
  $(LANE)/abstract/due_lane.lef $(foreach corner,SS TT FF,$(LANE)/abstract/due_lane_$(corner).lib) \
  constraints/due_lane.func.sdc constraints/due_lane.shift.sdc
TOP_VIEW_FILES = $(TOP_FINAL).gds $(TOP_FINAL).def $(TOP_FINAL).v $(foreach corner,SS TT FF,$(TOP_FINAL)_$(corner).spef) \
  build/top/abstract/due_top.lef $(foreach corner,SS TT FF,build/top/abstract/due_top_$(corner).lib) \
  constraints/due_top.func.sdc constraints/due_top.shift.sdc constraints/due_top.abstract.func.sdc

# Notes carried by the manifest's rows
# The kit's SRAM views have typical timing only and no layout.
VIEWS_NOTES := 'due_top/*.lib=estimate: the SRAM timing is typical at every corner' \
  'due_top/*.gds=the SRAM cells are empty, as the kit has no SRAM layout' \
  '*.spef=the same parasitics at every corner, as the extraction rules of the kit hold one corner' \
  'due_top/due_top.abstract.func.sdc=for the Liberty views in the chip: cfg_clk on cfg_clk_out and two-cycle paths at the host ports'

views: lane-handoff top-handoff
	python3 flow/views_manifest.py write $(VIEWS) $(VIEWS_NOTES)

lane-handoff: lane-views
	rm -rf $(VIEWS)/due_lane
	@mkdir -p $(VIEWS)/due_lane
	cp $(LANE_VIEW_FILES) $(VIEWS)/due_lane/
	@ls -l $(VIEWS)/due_lane

top-handoff: $(TOP_FINAL).gds top-abstract signoff/due_top.sources.toml
	rm -rf $(VIEWS)/due_top
	@mkdir -p $(VIEWS)/due_top
	cp $(TOP_VIEW_FILES) $(VIEWS)/due_top/
	@ls -l $(VIEWS)/due_top

# Whole sign-off: every level rebuilt to GDS, the sign-off command at the lane
# and then at the top in both modes, and the project's own checks
# Every step runs, and the target fails at the end if one of them failed.
# A run records its figures in runs/signoff.csv, which is committed.
# SIGNOFF_LEVELS names the levels to run, the lane before the top, whose
# levels check reads the lane's report.
OWN_CHECKS ?= $(CHECK_TARGETS)
SIGNOFF_LEVELS ?= lane top
# RELEASE=1 judges the run by the release bars, with nothing open
# A release compares its figures with the committed record and writes none, so
# the record comes from an earlier run.
SIGNOFF_FLAGS := $(if $(filter 1,$(RELEASE)),--release,--record)
signoff: views
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do $(SIGNOFF) signoff/due_$$level.toml $(SIGNOFF_FLAGS) || status=1; done; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	[ -n "$(OWN_CHECKS)" ] || { echo "signoff: no own checks are defined" >&2; status=1; }; \
	exit $$status
