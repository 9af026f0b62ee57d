# Top layout targets

TOP_BUILD ?= build/top
# The top repeats exactly only at one thread count, the one its figures come from
TOP_THREADS ?= 8
TOP_NETLIST ?= $(TOP_BUILD)/synth/due_top.v
TOP_SDC ?= constraints/due_top.func.sdc
LANE_LEF ?= build/lane/abstract/due_lane.lef
LANE_LIB ?= build/lane/abstract/due_lane_SS.lib
# Every stage reads the lane's view of each corner that it times, named after the SS one
LANE_LIBS = $(foreach corner,SS TT FF,$(subst _SS.lib,_$(corner).lib,$(LANE_LIB)))
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

TOP_FINAL := $(TOP_BUILD)/final/due_top
LANE_GDS ?= build/lane/final/due_lane.gds
TOP_SCRIPTS := flow/top/lef.tcl flow/top/liberty.tcl
TOP_ENV := PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(TOP_BUILD) THREADS=$(TOP_THREADS) \
  TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) LANE_LEF=$(LANE_LEF) LANE_LIB=$(LANE_LIB)
TOP_RUN = $(or $(PNR),$(error PNR is not set: the make include in tools/ names the layout tool))
TOP_IMAGE := QT_QPA_PLATFORM=offscreen openroad -exit -threads $(TOP_THREADS)

# Run the top's stages on their own thread count
$(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/scan.odb $(TOP_BUILD)/pdn.odb $(TOP_BUILD)/place.odb \
  $(TOP_BUILD)/repair.odb $(TOP_BUILD)/cts.odb $(TOP_BUILD)/global_route.odb $(TOP_BUILD)/route.odb $(TOP_BUILD)/eco.odb \
  $(TOP_BUILD)/route.spef $(TOP_BUILD)/eco.spef \
  $(TOP_FINAL).odb $(TOP_BUILD)/reports/congestion.rpt $(TOP_BUILD)/reports/ir.rpt \
  $(foreach corner,SS TT FF,$(TOP_BUILD)/abstract/due_top_$(corner).lib): private THREADS = $(TOP_THREADS)

.PHONY: top-abstract top-sources top-floorplan top-scan top-pdn top-place top-repair top-cts top-global-route top-route top-eco top-final top-gds \
  top-route-estimate top-ir top-images top-route-image

top-floorplan: $(TOP_BUILD)/floorplan.odb
top-scan: $(TOP_BUILD)/scan.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-place: $(TOP_BUILD)/place.odb
top-repair: $(TOP_BUILD)/repair.odb
top-cts: $(TOP_BUILD)/cts.odb
top-global-route: $(TOP_BUILD)/global_route.odb
top-route: $(TOP_BUILD)/route.odb
top-eco: $(TOP_BUILD)/eco.odb
top-final: $(TOP_FINAL).odb
top-gds: $(TOP_FINAL).gds
top-route-image: runs/top_routed.png
top-route-estimate: $(TOP_BUILD)/reports/congestion.rpt
top-ir: $(TOP_BUILD)/reports/ir.rpt
top-images: $(TOP_BUILD)/floorplan.png $(TOP_BUILD)/repair.png
top-sources: signoff/due_top.sources.toml

$(TOP_BUILD)/floorplan.odb: flow/top/floorplan.tcl $(TOP_SCRIPTS) $(TOP_NETLIST) $(TOP_SDC) $(LANE_LEF) $(LANE_LIBS)
	@mkdir -p $(TOP_BUILD)
	$(TOP_ENV) $(TOP_RUN) flow/top/floorplan.tcl > $(TOP_BUILD)/floorplan.log

$(TOP_BUILD)/scan.odb: flow/top/scan.tcl $(TOP_BUILD)/floorplan.odb
	$(TOP_ENV) $(TOP_RUN) flow/top/scan.tcl > $(TOP_BUILD)/scan.log

$(TOP_BUILD)/pdn.odb: flow/top/pdn.tcl $(TOP_BUILD)/scan.odb
	$(TOP_ENV) $(TOP_RUN) flow/top/pdn.tcl > $(TOP_BUILD)/pdn.log

$(TOP_BUILD)/place.odb: flow/top/place.tcl flow/top/scan_stitch.tcl flow/top/timing.tcl $(TOP_BUILD)/pdn.odb
	$(TOP_ENV) $(TOP_RUN) flow/top/place.tcl > $(TOP_BUILD)/place.log

$(TOP_BUILD)/repair.odb: flow/top/repair.tcl flow/scan_enable_tree.tcl flow/top/timing.tcl $(TOP_BUILD)/place.odb
	$(TOP_ENV) $(TOP_RUN) flow/top/repair.tcl > $(TOP_BUILD)/repair.log

$(TOP_BUILD)/cts.odb: flow/top/cts.tcl flow/top/trunk.tcl flow/top/scan_order.tcl flow/hold.tcl flow/top/clocks.tcl flow/top/timing.tcl tools/layout.tcl tools/hold.tcl \
  constraints/due_top.shift.sdc $(TOP_BUILD)/repair.odb
	$(TOP_ENV) $(TOP_RUN) flow/top/cts.tcl > $(TOP_BUILD)/cts.log

$(TOP_BUILD)/global_route.odb: flow/top/global_route.tcl flow/top/clocks.tcl flow/top/timing.tcl $(TOP_BUILD)/cts.odb
	$(TOP_ENV) $(TOP_RUN) flow/top/global_route.tcl > $(TOP_BUILD)/global_route.log
	@grep '^route:' $(TOP_BUILD)/global_route.log

$(TOP_BUILD)/route.odb: flow/top/route.tcl $(TOP_BUILD)/global_route.odb
	$(TOP_ENV) $(TOP_RUN) flow/top/route.tcl > $(TOP_BUILD)/route.log
	@grep '^route:' $(TOP_BUILD)/route.log

# Routed wires before and after the ECO, extracted as sign-off extracts them
TOP_LEFS = $(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(LANE_LEF)
$(TOP_BUILD)/route.spef $(TOP_BUILD)/eco.spef: $(TOP_BUILD)/%.spef: $(TOP_BUILD)/%.odb flow/extract.tcl
	EXTRACT_LEFS="$(TOP_LEFS)" EXTRACT_DEF=$(TOP_BUILD)/$*.def EXTRACT_SPEF=$@ $(EXTRACT) \
	  > $(TOP_BUILD)/$*_spef.log 2>&1 || { tail -n 20 $(TOP_BUILD)/$*_spef.log; exit 1; }

# Setup and hold repair on the extracted routed wires, and their routing
$(TOP_BUILD)/eco.odb: flow/top/eco.tcl flow/top/timing.tcl tools/hold.tcl $(TOP_BUILD)/route.odb $(TOP_BUILD)/route.spef
	$(TOP_ENV) $(TOP_RUN) flow/top/eco.tcl > $(TOP_BUILD)/eco.log
	@grep '^eco:' $(TOP_BUILD)/eco.log

# Final database, DEF, netlist and SPEF at each corner, and the routed timing
$(TOP_FINAL).odb $(TOP_FINAL).def $(TOP_FINAL).v $(foreach corner,SS TT FF,$(TOP_FINAL)_$(corner).spef) &: \
  flow/top/final.tcl flow/top/clocks.tcl flow/top/timing.tcl $(TOP_BUILD)/eco.odb $(TOP_BUILD)/eco.spef
	$(TOP_ENV) $(TOP_RUN) flow/top/final.tcl > $(TOP_BUILD)/final.log
	@cat $(TOP_BUILD)/reports/final_clocks.rpt

# GDS merged with the kit's cells and the routed lane
$(TOP_FINAL).gds: $(TOP_FINAL).def flow/top/gds.py $(LANE_GDS) $(LANE_LEF)
	PLATFORM_DIR=$(PLATFORM_DIR) klayout -zz -r flow/top/gds.py -rd def_file=$(TOP_FINAL).def \
	  -rd lane_lef=$(LANE_LEF) -rd lane_gds=$(LANE_GDS) -rd gds_file=$@ > $(TOP_BUILD)/gds.log 2>&1 || { tail -n 20 $(TOP_BUILD)/gds.log; exit 1; }
	@grep '^gds:' $(TOP_BUILD)/gds.log

# Picture of the routed top
runs/top_routed.png: $(TOP_FINAL).def flow/top/image.tcl
	$(TOP_ENV) IMAGE_DEF=$(TOP_FINAL).def IMAGE_PNG=$@ IMAGE_NETS=1 $(TOP_IMAGE) flow/top/image.tcl > $(TOP_BUILD)/route_image.log

$(TOP_BUILD)/reports/congestion.rpt: flow/top/route_estimate.tcl flow/top/timing.tcl $(TOP_BUILD)/repair.odb
	$(TOP_ENV) $(TOP_RUN) flow/top/route_estimate.tcl > $(TOP_BUILD)/route_estimate.log

$(TOP_BUILD)/reports/ir.rpt: flow/top/ir.tcl flow/top/timing.tcl $(TOP_BUILD)/repair.odb
	$(TOP_ENV) $(TOP_RUN) flow/top/ir.tcl > $(TOP_BUILD)/ir.log

$(TOP_BUILD)/%.png: $(TOP_BUILD)/%.odb flow/top/image.tcl
	$(TOP_ENV) IMAGE_DEF=$(TOP_BUILD)/$*.def IMAGE_PNG=$@ $(TOP_IMAGE) flow/top/image.tcl > $(TOP_BUILD)/$*_image.log

# Bump feed points for sign-off's drop analysis, kept beside its configuration
# The power grid step writes them; the copy is committed so that sign-off
# reads the same points from a clean checkout.
signoff/due_top.sources.toml: $(TOP_BUILD)/pdn.odb
	{ echo "# Generated: the top's bump feed points, copied from the floorplan's power grid step (make top-sources)"; \
	  cat $(TOP_BUILD)/power/sources.toml; } > $@

# Abstracts of the routed top for the chip: LEF, and Liberty at each corner
# in a session of its own
top-abstract: $(TOP_BUILD)/abstract/due_top.lef $(foreach corner,SS TT FF,$(TOP_BUILD)/abstract/due_top_$(corner).lib)

$(TOP_BUILD)/abstract/due_top.lef: $(TOP_BUILD)/abstract/due_top_SS.lib

$(TOP_BUILD)/abstract/due_top_%.lib: flow/top/abstract.tcl flow/top/liberty.tcl $(TOP_FINAL).odb $(TOP_FINAL)_%.spef
	CORNER=$* $(TOP_ENV) $(TOP_RUN) flow/top/abstract.tcl > $(TOP_BUILD)/abstract_$*.log
	@grep '^abstract:' $(TOP_BUILD)/abstract_$*.log
