# Release 1.2: functional ECO on release 1.1's routed top

# The ECO starts from release 1.1's routed top as the unchanged scripts
# rebuild it. Its RTL and testbench changes are patches that are applied to a
# copy of the sources, and its own stages write every result under build/eco.
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES ?= eco/rtl.patch eco/tb.patch
ECO_TESTS :=
ECO_START := build/top/final/due_top
ECO_FINAL := $(ECO)/final/due_top
ECO_THREADS ?= 8
ECO_ENV := PLATFORM_DIR=$(PLATFORM_DIR) ECO_DIR=$(ECO) THREADS=$(ECO_THREADS) LANE_LIB=$(LANE_LIB) \
  TOP_SDC=constraints/due_top.func.sdc
ECO_RUN = $(or $(PNR),$(error PNR is not set: the make include in tools/ names the layout tool))

.PHONY: eco-sources eco-synth eco-edit eco-final eco-gds eco-views eco-test eco-bench eco-start-check eco-sources-case

# Patched copy of the sources, remade when a patch or a source changes
ECO_SOURCE_FILES := $(shell find rtl tb tests tools checks -type f 2>/dev/null | sort) design.json
$(ECO)/sources.sha: $(ECO_PATCHES) $(ECO_SOURCE_FILES) flow/eco/sources.sh FORCE
	@mkdir -p $(ECO); sha256sum $(filter-out FORCE,$^) > $@.new; \
	  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: sources changed"; fi
$(ECO_SRC)/design.json: $(ECO)/sources.sha
	bash flow/eco/sources.sh $(ECO_SRC) $(ECO_PATCHES)
$(ECO)/design.json: $(ECO_SRC)/design.json flow/eco/design_json.py
	python3 flow/eco/design_json.py design.json $(ECO_SRC) $@ $(ECO_TESTS)
eco-sources: $(ECO)/design.json

# A patch that does not apply exactly fails the copy
eco-sources-case:
	@mkdir -p $(ECO)/cases
	sed '0,/^@@ -\([0-9]*\),/s//@@ -1\1,/' eco/rtl.patch > $(ECO)/cases/shifted.patch
	@if bash flow/eco/sources.sh $(ECO)/cases/src $(ECO)/cases/shifted.patch > $(ECO)/cases/sources.log 2>&1; then \
	  cat $(ECO)/cases/sources.log; echo "eco-sources-case: a patch with a wrong line number was applied" >&2; exit 1; fi
	@grep 'sources: FAIL' $(ECO)/cases/sources.log
	@echo "eco-sources-case: the copy failed on the patch that does not apply exactly, as it must"

# Unit tests and the block testbench on the patched copy
# Each unit test script runs in the copy, as make test runs it in the
# project, side by side and each printed when it ends.
ECO_UNIT_TESTS := $(patsubst tests/unit/%/run.sh,eco-unit-%,$(wildcard tests/unit/*/run.sh))
.PHONY: $(ECO_UNIT_TESTS)
eco-test: $(ECO)/design.json
	@$(MAKE) --no-print-directory -k -j $(UNIT_JOBS) --output-sync=target $(ECO_UNIT_TESTS) || \
	  { echo "eco-test: FAIL on the patched copy, see the scripts' lines above"; exit 1; }
	@echo "eco-test: every unit test script passed on the patched copy"
$(ECO_UNIT_TESTS): eco-unit-%:
	@echo "eco-test: $(ECO_SRC)/tests/unit/$*/run.sh"
	@start=$$(date +%s); bash $(ECO_SRC)/tests/unit/$*/run.sh; status=$$?; \
	  echo "eco-test: $(ECO_SRC)/tests/unit/$*/run.sh ended with status $$status in $$(( $$(date +%s) - start )) s"; exit $$status
eco-bench: $(ECO)/design.json
	cd $(ECO_SRC) && sh tb/run_bench.sh $(patsubst +test=%,%,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO)/design.json"))["bench"]["plusargs"]))'))

# Synthesis of the patched RTL, redone when the copy's RTL changes in content
ECO_RTL = $(sort $(wildcard $(ECO_SRC)/rtl/common/*.sv)) $(sort $(wildcard $(ECO_SRC)/rtl/top/*.sv)) $(ECO_SRC)/rtl/lane/due_lane.sv
$(ECO)/rtl.sha: $(ECO_SRC)/design.json constraints/due_top.func.sdc tools/synth.tcl FORCE
	@(cd $(ECO_SRC) && find rtl -type f | sort | xargs sha256sum) > $@.new; \
	  sha256sum constraints/due_top.func.sdc tools/synth.tcl >> $@.new; \
	  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: patched RTL changed"; fi
$(ECO)/synth/due_top.v: $(ECO)/rtl.sha
	RTL_FILES="$(ECO_RTL)" BLACKBOXES=due_lane SDC_FILE=constraints/due_top.func.sdc \
	  $(SYNTH) due_top $(ECO)/synth > $(ECO)/synth.log 2>&1 || { tail -n 40 $(ECO)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area)' $(ECO)/synth.log
eco-synth: $(ECO)/synth/due_top.v

# The start must be release 1.1's routed top
eco-start-check: $(ECO_START).def $(ECO_START).v
	sha256sum -c eco/start.sha256

# Registers whose next state or clock gate the patch changes, and their cones
ECO_LIBERTY = $(foreach vt,RVT LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
$(ECO)/cones.json: $(ECO)/synth/due_top.v $(ECO)/start.sha flow/eco/cones.py
	sha256sum -c eco/start.sha256
	python3 flow/eco/cones.py --liberty $(ECO_LIBERTY) --start $(ECO_START).v --target $(ECO)/synth/due_top.v --out $@ \
	  > $(ECO)/cones.log 2>&1 || { tail -n 20 $(ECO)/cones.log; exit 1; }
	@grep -v '^cones: \(changed\|added\) ' $(ECO)/cones.log

# The edit: cones copied, dead gates swept, new cells placed, nets routed
# The start is taken by the content of its DEF and netlist, since the top's
# last stage writes its database again whenever it runs
$(ECO)/start.sha: $(ECO_START).def $(ECO_START).v FORCE
	@mkdir -p $(ECO); sha256sum $(ECO_START).def $(ECO_START).v > $@.new; \
	  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: start changed"; fi
$(ECO)/edit.odb: $(ECO)/cones.json flow/eco/edit.tcl flow/eco/corner.tcl flow/top/timing.tcl $(ECO)/start.sha
	CORNER=SS ECO_START=$(ECO_START).odb ECO_SPEF=$(ECO_START)_SS.spef ECO_CONES=$(ECO)/cones.tcl \
	  $(ECO_ENV) $(ECO_RUN) flow/eco/edit.tcl > $(ECO)/edit.log 2>&1 || { tail -n 30 $(ECO)/edit.log; exit 1; }
	@grep '^eco:' $(ECO)/edit.log
eco-edit: $(ECO)/edit.odb

# Wires extracted as sign-off extracts them, after each stage
ECO_LEFS = $(TOP_LEFS)
$(ECO)/%.spef: $(ECO)/%.odb flow/extract.tcl
	EXTRACT_LEFS="$(ECO_LEFS)" EXTRACT_DEF=$(ECO)/$*.def EXTRACT_SPEF=$@ $(EXTRACT) \
	  > $(ECO)/$*_spef.log 2>&1 || { tail -n 20 $(ECO)/$*_spef.log; exit 1; }

# Repair on the extracted wires, the slow corner and then the fast one, each
# in a session of its own
$(ECO)/repair_SS.odb: $(ECO)/edit.odb $(ECO)/edit.spef flow/eco/repair.tcl flow/eco/corner.tcl flow/top/timing.tcl tools/hold.tcl
	CORNER=SS ECO_FROM=edit ECO_TO=repair_SS ECO_ADDED=edit $(ECO_ENV) $(ECO_RUN) flow/eco/repair.tcl > $(ECO)/repair_SS.log 2>&1 || \
	  { tail -n 30 $(ECO)/repair_SS.log; exit 1; }
	@grep '^repair:' $(ECO)/repair_SS.log
$(ECO)/repair_FF.odb: $(ECO)/repair_SS.odb $(ECO)/repair_SS.spef flow/eco/repair.tcl flow/eco/corner.tcl flow/top/timing.tcl tools/hold.tcl
	CORNER=FF ECO_FROM=repair_SS ECO_TO=repair_FF ECO_ADDED="edit repair_SS" $(ECO_ENV) $(ECO_RUN) flow/eco/repair.tcl > $(ECO)/repair_FF.log 2>&1 || \
	  { tail -n 30 $(ECO)/repair_FF.log; exit 1; }
	@grep '^repair:' $(ECO)/repair_FF.log

# Final database, DEF, netlist and SPEF, timed at each corner alone
$(ECO_FINAL).odb $(ECO_FINAL).def $(ECO_FINAL).v $(foreach corner,SS TT FF,$(ECO_FINAL)_$(corner).spef) &: \
  $(ECO)/repair_FF.odb $(ECO)/repair_FF.spef flow/eco/final.tcl flow/eco/corner.tcl flow/top/timing.tcl
	CORNER=SS ECO_FROM=repair_FF $(ECO_ENV) $(ECO_RUN) flow/eco/final.tcl > $(ECO)/final_SS.log 2>&1 || \
	  { tail -n 30 $(ECO)/final_SS.log; exit 1; }
	CORNER=FF ECO_FROM=repair_FF ECO_TIMING_ONLY=1 $(ECO_ENV) $(ECO_RUN) flow/eco/final.tcl > $(ECO)/final_FF.log 2>&1 || \
	  { tail -n 30 $(ECO)/final_FF.log; exit 1; }
	@grep -h '^final:' $(ECO)/final_SS.log $(ECO)/final_FF.log
eco-final: $(ECO_FINAL).odb

# GDS merged with the kit's cells and the routed lane
$(ECO_FINAL).gds: $(ECO_FINAL).def flow/top/gds.py $(LANE_GDS) $(LANE_LEF)
	PLATFORM_DIR=$(PLATFORM_DIR) klayout -zz -r flow/top/gds.py -rd def_file=$(ECO_FINAL).def \
	  -rd lane_lef=$(LANE_LEF) -rd lane_gds=$(LANE_GDS) -rd gds_file=$@ > $(ECO)/gds.log 2>&1 || { tail -n 20 $(ECO)/gds.log; exit 1; }
	@grep '^gds:' $(ECO)/gds.log
eco-gds: $(ECO_FINAL).gds

# Abstracts of the ECO's top, each corner in a session of its own
$(ECO)/abstract/due_top.lef: $(ECO)/abstract/due_top_SS.lib
$(ECO)/abstract/due_top_%.lib: flow/top/abstract.tcl flow/top/liberty.tcl $(ECO_FINAL).odb $(ECO_FINAL)_%.spef
	CORNER=$* $(TOP_ENV) RESULTS_DIR=$(ECO) $(TOP_RUN) flow/top/abstract.tcl > $(ECO)/abstract_$*.log
	@grep '^abstract:' $(ECO)/abstract_$*.log
eco-views: $(ECO)/design.json $(ECO_FINAL).gds $(ECO)/abstract/due_top.lef $(foreach corner,SS TT FF,$(ECO)/abstract/due_top_$(corner).lib)

# The project's own checks on the ECO's top
# The top's layout, scan, flat timing and hold cell checks read the ECO's
# final database, netlist and wires in place of release 1.1's, and the
# four-state check runs in the patched copy. The lane's checks and the bad
# input cases are those of release 1.1, the top's cases on the ECO's top.
ECO_CHECK_ENV := DATABASE=$(ECO_FINAL).odb PARASITICS=$(ECO_FINAL)_CORNER.spef CHECK_RESULTS=build/checks/top_eco
ECO_CHECK_TARGETS := check-layout-lane eco-check-layout-top eco-check-layout-cases eco-count-hold-cells count-hold-cells-case \
  check-scan-shift-lane eco-check-scan-shift-top eco-check-fourstate check-flat-timing-lane eco-check-flat-timing-top \
  check-scan-shift-case check-fourstate-case check-flat-timing-case eco-sources-case
.PHONY: $(filter eco-%,$(ECO_CHECK_TARGETS))

eco-check-layout-top:
	@$(ECO_CHECK_ENV) IR_TOP_NAME=due_top_eco $(LAYOUT_MAKE) check-layout LEVEL=top

eco-check-layout-cases:
	@$(LAYOUT_MAKE) check-layout-cases LAYOUT_CASE_TOP=$(ECO_FINAL).odb

eco-count-hold-cells:
	@$(MAKE) --no-print-directory count-hold-cells HOLD_TOP_NETLIST=$(ECO_FINAL).v

eco-check-scan-shift-top:
	SCAN_THREADS=$(CHECK_THREADS) SCAN_NETLISTS="$(ECO_FINAL).v build/lane/final/due_lane.v" SCAN_OUT=build/checks/scan/top_eco \
	  SCAN_TABLE=checks/scan_flops_top_eco.rst bash checks/scan_shift.sh top

eco-check-fourstate: $(ECO)/design.json
	cd $(ECO_SRC) && FOURSTATE_TESTS="$(FOURSTATE_TESTS)" bash checks/fourstate.sh

eco-check-flat-timing-top:
	FLAT_RUN="$(FLAT_RUN)" FLAT_CORNERS="$(FLAT_CORNERS)" FLAT_MODES="$(FLAT_MODES)" FLAT_TOP_NETLIST=$(ECO_FINAL).v \
	  FLAT_TOP_SPEF=$(ECO_FINAL)_CORNER.spef FLAT_OUT=build/checks/flat_timing/top_eco bash checks/flat_timing.sh top
eco-check-flat-timing-top: private THREADS = $(CHECK_THREADS)

# Picture of the ECO's routed top
runs/eco_routed.png: $(ECO_FINAL).def flow/top/image.tcl
	$(TOP_ENV) IMAGE_DEF=$(ECO_FINAL).def IMAGE_PNG=$@ IMAGE_NETS=1 $(TOP_IMAGE) flow/top/image.tcl > $(ECO)/image.log 2>&1 || \
	  { tail -n 20 $(ECO)/image.log; exit 1; }
