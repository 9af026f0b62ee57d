# Top layout targets

TOP_BUILD ?= build/top
TOP_THREADS ?= 4
TOP_NETLIST ?= $(TOP_BUILD)/synth/due_top.v
TOP_SDC ?= constraints/due_top.func.sdc
LANE_LEF ?= build/lane/abstract/due_lane.lef
LANE_LIB ?= build/lane/abstract/due_lane_SS.lib
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

TOP_SCRIPTS := flow/top/lef.tcl flow/top/liberty.tcl
TOP_ENV := PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(TOP_BUILD) THREADS=$(TOP_THREADS) \
  TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) LANE_LEF=$(LANE_LEF) LANE_LIB=$(LANE_LIB)
TOP_RUN = $(or $(PNR),$(error PNR is not set: the make include in tools/ names the layout tool))
TOP_IMAGE := QT_QPA_PLATFORM=offscreen openroad -exit -threads $(TOP_THREADS)

# Run the top's stages on their own thread count
$(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/pdn.odb $(TOP_BUILD)/place.odb $(TOP_BUILD)/reports/congestion.rpt \
  $(TOP_BUILD)/reports/ir.rpt: private THREADS = $(TOP_THREADS)

.PHONY: top-floorplan top-pdn top-place top-route-estimate top-ir top-images

top-floorplan: $(TOP_BUILD)/floorplan.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-place: $(TOP_BUILD)/place.odb
top-route-estimate: $(TOP_BUILD)/reports/congestion.rpt
top-ir: $(TOP_BUILD)/reports/ir.rpt
top-images: $(TOP_BUILD)/floorplan.png $(TOP_BUILD)/place.png

$(TOP_BUILD)/floorplan.odb: flow/top/floorplan.tcl $(TOP_SCRIPTS) $(TOP_NETLIST) $(TOP_SDC) $(LANE_LEF) $(LANE_LIB)
	@mkdir -p $(TOP_BUILD)
	$(TOP_ENV) $(TOP_RUN) flow/top/floorplan.tcl > $(TOP_BUILD)/floorplan.log

$(TOP_BUILD)/pdn.odb: flow/top/pdn.tcl $(TOP_BUILD)/floorplan.odb
	$(TOP_ENV) $(TOP_RUN) flow/top/pdn.tcl > $(TOP_BUILD)/pdn.log

$(TOP_BUILD)/place.odb: flow/top/place.tcl flow/top/timing.tcl $(TOP_BUILD)/pdn.odb
	$(TOP_ENV) $(TOP_RUN) flow/top/place.tcl > $(TOP_BUILD)/place.log

$(TOP_BUILD)/reports/congestion.rpt: flow/top/route_estimate.tcl flow/top/timing.tcl $(TOP_BUILD)/place.odb
	$(TOP_ENV) $(TOP_RUN) flow/top/route_estimate.tcl > $(TOP_BUILD)/route_estimate.log

$(TOP_BUILD)/reports/ir.rpt: flow/top/ir.tcl flow/top/timing.tcl $(TOP_BUILD)/place.odb
	$(TOP_ENV) $(TOP_RUN) flow/top/ir.tcl > $(TOP_BUILD)/ir.log

$(TOP_BUILD)/%.png: $(TOP_BUILD)/%.odb flow/top/image.tcl
	$(TOP_ENV) IMAGE_DEF=$(TOP_BUILD)/$*.def IMAGE_PNG=$@ $(TOP_IMAGE) flow/top/image.tcl > $(TOP_BUILD)/$*_image.log
