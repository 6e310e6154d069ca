# PHYSICAL FLOW
# Each level runs OpenROAD-flow-scripts from $(FLOW_HOME) with its own
# config.mk and hooks. Every stage has a stamp of its inputs' hashes under
# build/flow/LEVEL/stamps, so a stage reruns only when the content of its
# inputs changes.
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 6
FLOW_BUILD := $(CURDIR)/build/flow
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
STAGE := scripts/flow_stage.sh
OPENROAD_VERSION = $(shell openroad -version 2>/dev/null) $(shell yosys -V 2>/dev/null)

# orfs LEVEL TARGETS...
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) \
  LRE_ROOT=$(CURDIR) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  $(LRE_FLOW_ARGS) $(2)

results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
stamps = $(FLOW_BUILD)/$(1)/stamps

# LANE
LANE_RTL ?= $(sort $(wildcard rtl/lane/*.sv))
LANE_SOURCES = rtl/pkg/lre_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(LANE_RTL)
LANE_SETTINGS = $(NUM_CORES) $(FLOW_DONT_USE) $(OPENROAD_VERSION) $(LRE_FLOW_ARGS)
LANE_RESULTS = $(call results,lre_lane)
LANE_STAMPS = $(call stamps,lre_lane)
ifneq ($(LANE_RTL),$(sort $(wildcard rtl/lane/*.sv)))
LRE_FLOW_ARGS += LRE_LANE_RTL="$(abspath $(LANE_RTL))"
endif

# Synthesis reads only the settings above the floorplan section of config.mk.
synth_settings = $(shell sed '/^\# FLOORPLAN/,$$d' flow/$(1)/config.mk | sha256sum)

lane-synth:
	LRE_STAGE_SETTINGS="$(LANE_SETTINGS) $(call synth_settings,lre_lane)" $(STAGE) $(LANE_STAMPS)/synth.sha - $(LANE_RESULTS)/1_synth.odb \
	  flow/lre_lane/func.sdc $(LANE_SOURCES) -- \
	  $(call orfs,lre_lane,do-yosys-canonicalize do-yosys do-1_synth)

lane-floorplan: lane-synth
	LRE_STAGE_SETTINGS="$(LANE_SETTINGS)" $(STAGE) $(LANE_STAMPS)/floorplan.sha $(LANE_STAMPS)/synth.sha $(LANE_RESULTS)/2_floorplan.odb \
	  flow/lre_lane/config.mk flow/lre_lane/pins.tcl flow/lre_lane/macros.tcl flow/lre_lane/keepouts.tcl flow/lre_lane/pdn.tcl flow/common/scan_swap.tcl -- \
	  $(call orfs,lre_lane,do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc)

lane-global-place: lane-floorplan
	LRE_STAGE_SETTINGS="$(LANE_SETTINGS)" $(STAGE) $(LANE_STAMPS)/global_place.sha $(LANE_STAMPS)/floorplan.sha $(LANE_RESULTS)/3_3_place_gp.odb \
	  flow/lre_lane/config.mk flow/common/scan_stitch.tcl -- \
	  $(call orfs,lre_lane,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

lane-place: lane-global-place
	LRE_STAGE_SETTINGS="$(LANE_SETTINGS)" $(STAGE) $(LANE_STAMPS)/place.sha $(LANE_STAMPS)/global_place.sha $(LANE_RESULTS)/3_place.odb \
	  flow/lre_lane/config.mk -- \
	  $(call orfs,lre_lane,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

.PHONY: lane-synth lane-floorplan lane-global-place lane-place
