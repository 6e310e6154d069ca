# PHYSICAL FLOW
# Each level runs OpenROAD-flow-scripts from $(FLOW_HOME) with its own
# config.mk and hooks. Every stage has a stamp of its inputs' hashes under
# build/flow/LEVEL/stamps, so a stage reruns only when the content of its
# inputs changes.
FLOW_HOME ?= /opt/orfs/flow
# Threads a level's runs use, pinned so that runs repeat exactly: the lane
# and the top run side by side on the 15 cores.
lre_lane_CORES := 6
lre_top_CORES := 8

# The top's repair after global route fixes real hold misses only: with the
# tree's margin of 6 ps it spent over an hour in run top-7 lifting endpoints
# that already met hold.
lre_top_GROUTE_ARGS := HOLD_SLACK_MARGIN=0

# The ECO's setup margin allows for the difference between the flow's
# extraction and sign-off's; its hold margin is the tree's. In run lane-14
# the ECO's own figures (+6.94 ps setup, +6.07 ps hold, margins of 5 and 6)
# came out at sign-off as -4.3 ps (scan_out[0], func, SS) and -0.04 ps (an
# input register at FF), so the lane's margins are 12 and 10 ps. The lane's
# ECO also splits the clock leaves whose registers see more than 50 ps of
# slew or arrive over 40 ps after the mean, at SS (flow/common/eco_clock.tcl;
# the limits are 60 ps of slew at TT and 50 ps of port-register skew).
# The ECO's slew and capacitance margin is in percent of the limit.
# Up to three rounds at the lane: lane-15's one round changed 1,226 nets,
# whose new wiring only a second extraction shows, and lane-16's second round
# split one net for slew that its extraction then showed 26.9 ps short (three
# SRAM write-data pins).
# Each round's repair gives the nets that it adds or changes a wire
# capacitance from their pins' half perimeter and repairs again on it, up to
# three times (eco.tcl, WIRES OF CHANGED NETS): without it, run lane-18's
# first round read +17.12 / +5.35 ps after its repair and -59.42 / -17.25 ps
# once routed and extracted; with it, the same round read -2.91 / -0.78 ps
# once routed (runs/tenth_pass.rst).
# Output drivers further than 60 um from their pins are placed beside them in
# the first round (eco.tcl, OUTPUT DRIVERS AT THEIR PINS).
lre_lane_ECO_ARGS := LRE_ECO_SETUP_MARGIN=12 LRE_ECO_HOLD_MARGIN=10 LRE_ECO_CLOCK_SLEW=50 LRE_ECO_CLOCK_LATE=40 LRE_ECO_SLEW_MARGIN=5 LRE_ECO_ESTIMATE_PASSES=3 LRE_ECO_PORT_DISTANCE=60
# The top's clock gates whose enables miss setup take their clock up to 60 ps
# later, one BUFx4f (about 18 ps at SS) at a time (eco_clock.tcl).
lre_top_ECO_ARGS := LRE_ECO_SETUP_MARGIN=5 LRE_ECO_HOLD_MARGIN=6 LRE_ECO_SLEW_MARGIN=5 LRE_ECO_GATE_SKEW=60 LRE_ECO_GATE_BUFFER=BUFx4f_ASAP7_75t_L LRE_ECO_ESTIMATE_PASSES=3 \
  LRE_ECO_CHANGE=flow/lre_top/eco_change.tcl LRE_ECO_REPAIR_FROM=2 LRE_ECO_HELD=1 LRE_ECO_HELD_ONLY=1 LRE_ECO_HELD_PASSES=8
# The top's ECO also makes the change of eco/lre_top_rtl.patch, and keeps the
# router back from the staging memories' west edges (flow/lre_top/eco_change.tcl).
# Its route wires the touched nets with every other net held (LRE_ECO_HELD),
# and never falls back to routing the whole top (LRE_ECO_HELD_ONLY). Each
# held pass routes again the nets of the corner spacings that the check
# round the last one found against held neighbours; four passes left one on
# M3 (runs/sixteenth_pass.rst), so the top allows eight, at about ten minutes
# a pass.
lre_top_ECO_FILES := flow/lre_top/eco_change.tcl eco/lre_top_rtl.patch
# The top's final stage sources its report hook (PRE_FINAL_REPORT_TCL), which
# also takes the ECO's steering obstructions out of the final database.
lre_top_FINAL_FILES := flow/lre_top/final_rc.tcl
ECO_HELD_FILES := flow/common/eco_held.tcl flow/common/eco_held.py flow/common/eco_held_route.tcl flow/common/eco_held_check.tcl
lre_lane_ECO_ROUNDS := 3
# The top's first round makes only its change (eco_change.tcl) and the
# repair starts from the second, so that the change lands on few nets. With
# the repair in the first round (33 clock gates moved at about a minute each,
# then three estimate passes: about an hour, 4,125 cells and 8,140 nets), the
# route had 23,734 violations at 60% of its first iteration after 32 minutes
# (runs/fifteenth_pass.rst). The top runs that round alone for now: a round
# with the repair does not end within a working session on this machine.
lre_top_ECO_ROUNDS := 1

# Last iteration of detailed routing (counted from 0), and whether antenna
# repair follows it. Both levels route to the flow's own bound of 64, which
# is reached only when the router cannot converge, and antennas are repaired
# after it.
lre_lane_ROUTE_ITERATIONS := 64
lre_top_ROUTE_ITERATIONS := 64
lre_lane_ANTENNA_AFTER_ROUTE := 1
lre_top_ANTENNA_AFTER_ROUTE := 1
# Threads of detailed routing, the longest stage. The lane's route runs beside
# the top's tree and global route, which use one or two of their eight most of
# the time, so it takes eight too. The top's route waits for the lane's ECO,
# since the two together need more memory than the machine has (30.1 GB for
# the top's first iteration in run top-14, 15.3 GB for lane-15's ECO route),
# and takes twelve threads; the lane's sign-off runs beside it on three.
lre_lane_ROUTE_CORES := 8
lre_top_ROUTE_CORES := 12
# The top's route writes its violations after every iteration
# (5_route_drc.rpt with the iteration's number), not every fifth as the
# flow does, so that a route that ends early still leaves a violation map.
# The flow's other detailed-route options are unset on this platform, so
# the arguments below are the flow's own with that one step changed.
lre_top_ROUTE_ARGS = -droute_end_iter $(lre_top_ROUTE_ITERATIONS) -verbose 1 -drc_report_iter_step 1
# The ECO's route sessions take their own count. The lane's runs beside the
# top's tree and global route, which use one or two of their eight threads
# most of the time, and its router works over every window of the die
# whatever the size of the change (runs/tenth_pass.rst), so it takes twelve.
lre_lane_ECO_CORES := 12
lre_top_ECO_CORES := 12
FLOW_BUILD := $(CURDIR)/build/flow
# Cells the flow never picks: the weak fractional-drive gates (x1p*, *xp*),
# scan flops and clock gates (placed by the scan swap and by synthesis only),
# and DFFHQx4, which has no scan twin. The delay cells HB1xp67 to HB4xp67 are
# the exception among the *xp* cells: hold repair takes them, since one HB4
# gives about 40 ps at FF against about 17 ps for a BUFx2, for 1.4 times its
# area. With the locked input budget of 0 ps for hold, each lane input by the
# spine edge needs about 58 ps (see the specification's lane port budgets),
# which took three to four BUFx2 each in run lane-11.
FLOW_DONT_USE := *x1p*_ASAP7* *xp33_ASAP7* *xp25_ASAP7* *xp5_ASAP7* *xp2_ASAP7* *xp75_ASAP7* \
  AOI*xp67_ASAP7* OAI*xp67_ASAP7* INVxp67_ASAP7* NAND*xp67_ASAP7* NOR*xp67_ASAP7* \
  SDF* ICG* DFFHQx4_ASAP7_75t_*
STAGE := scripts/flow_stage.sh
OPENROAD_VERSION = $(shell openroad -version 2>/dev/null) $(shell yosys -V 2>/dev/null)

# RTL SNAPSHOT
# The flow builds the committed RTL of FLOW_RTL_REV, taken out of git into
# build/flow/src, so that files being edited in the work tree never reach a
# run. FLOW_RTL_REV=work builds the work tree instead.
FLOW_RTL_REV ?= HEAD
ifeq ($(FLOW_RTL_REV),work)
FLOW_RTL := $(CURDIR)/rtl
else
FLOW_RTL := $(FLOW_BUILD)/src/rtl
FLOW_SRC_NEW := $(FLOW_BUILD)/src.$(shell echo $$$$)
$(shell mkdir -p $(FLOW_SRC_NEW) && git archive $(FLOW_RTL_REV) rtl | tar -x -C $(FLOW_SRC_NEW) && \
  if diff -rq $(FLOW_SRC_NEW)/rtl $(FLOW_RTL) > /dev/null 2>&1; then rm -rf $(FLOW_SRC_NEW); \
  else rm -rf $(FLOW_BUILD)/src && mv $(FLOW_SRC_NEW) $(FLOW_BUILD)/src; fi)
endif

# FROZEN TOP RTL
# The top's layout is routed top-20, of the RTL before eco/lre_top_rtl.patch.
# The top's ECO makes that patch's change of the memory-test result in the
# routed database (flow/lre_top/eco_change.tcl), so the top's synthesis reads
# the RTL with the patch taken out, which rebuilds top-20's database, and
# top-resynth synthesizes the RTL as it stands for sign-off to compare the
# final netlist with. Make stops if the patch does not take out cleanly.
TOP_FROZEN := $(FLOW_BUILD)/src_top
TOP_FROZEN_NEW := $(FLOW_BUILD)/src_top.$(shell echo $$$$)
TOP_FROZEN_MADE := $(shell mkdir -p $(TOP_FROZEN_NEW) && cp -r $(FLOW_RTL) $(TOP_FROZEN_NEW)/rtl && \
  patch -s -R -p1 -F0 --no-backup-if-mismatch -d $(TOP_FROZEN_NEW) < eco/lre_top_rtl.patch > $(TOP_FROZEN_NEW).log 2>&1 && \
  rm -f $(TOP_FROZEN_NEW).log && \
  if diff -rq $(TOP_FROZEN_NEW)/rtl $(TOP_FROZEN)/rtl > /dev/null 2>&1; then rm -rf $(TOP_FROZEN_NEW); \
  else rm -rf $(TOP_FROZEN) && mv $(TOP_FROZEN_NEW) $(TOP_FROZEN); fi && echo made)
ifneq ($(TOP_FROZEN_MADE),made)
$(error eco/lre_top_rtl.patch does not take out of the RTL cleanly: see $(TOP_FROZEN_NEW).log)
endif
lre_top_RTL := $(TOP_FROZEN)/rtl

# orfs LEVEL TARGETS...
# The targets name the flow's steps in order, so they run one at a time even
# when the calling make runs with -j.
orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) \
  LRE_ROOT=$(CURDIR) LRE_RTL=$(or $($(1)_RTL),$(FLOW_RTL)) NUM_CORES=$(or $($(1)_CORES),4) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  $(2)

results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
stamps = $(FLOW_BUILD)/$(1)/stamps

# LANE
LANE_SOURCES = $(FLOW_RTL)/pkg/lre_pkg.sv $(sort $(wildcard $(FLOW_RTL)/common/*.sv)) $(sort $(wildcard $(FLOW_RTL)/lane/*.sv))
LANE_SETTINGS = $(lre_lane_CORES) $(FLOW_DONT_USE) $(OPENROAD_VERSION)
LANE_RESULTS = $(call results,lre_lane)
LANE_STAMPS = $(call stamps,lre_lane)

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

# LANE REPORTS AND VIEWS
LANE_REPORTS = $(FLOW_BUILD)/lre_lane/reports/asap7/lre_lane/base
orfs_run = $(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(3))

lane-report: lane-place
	LRE_REPORT_STAGE=3_place LRE_REPORT_SDC=$(CURDIR)/flow/lre_lane/func.sdc \
	LRE_REPORT_FILE=$(LANE_REPORTS)/lre_place_timing.rpt \
	LRE_REPORT_TABLE='*u_table*' LRE_REPORT_WATERMARK='u_watermark/*' \
	LRE_IMAGE_STEM=$(LANE_REPORTS)/lre_lane_place LRE_FLOW=$(CURDIR)/flow \
	  $(call orfs_run,lre_lane,flow/common/report_place.tcl,lre_report_place)

lane-views: lane-place
	LRE_STAGE_SETTINGS="$(LANE_SETTINGS)" $(STAGE) $(LANE_STAMPS)/views.sha $(LANE_STAMPS)/place.sha $(FLOW_BUILD)/lre_lane/views/lre_lane_fast.lib \
	  flow/common/abstract.tcl flow/lre_lane/func.sdc -- $(MAKE) --no-print-directory lane-views-run

lane-views-run:
	for corner in slow fast; do \
	  LRE_VIEW_CORNER=$$corner LRE_VIEW_STAGE=3_place LRE_VIEW_SDC=$(CURDIR)/flow/lre_lane/func.sdc \
	  LRE_VIEW_DIR=$(FLOW_BUILD)/lre_lane/views \
	    $(call orfs_run,lre_lane,flow/common/abstract.tcl,lre_views_$$corner) || exit 1; \
	done

# The typical view serves the top's sign-off only, so the top's own stages do
# not wait for it.
lane-view-typical: lane-place
	LRE_STAGE_SETTINGS="$(LANE_SETTINGS)" $(STAGE) $(LANE_STAMPS)/view_typical.sha $(LANE_STAMPS)/place.sha $(FLOW_BUILD)/lre_lane/views/lre_lane_typical.lib \
	  flow/common/abstract.tcl flow/lre_lane/func.sdc -- \
	  env LRE_VIEW_CORNER=typical LRE_VIEW_STAGE=3_place LRE_VIEW_SDC=$(CURDIR)/flow/lre_lane/func.sdc LRE_VIEW_DIR=$(FLOW_BUILD)/lre_lane/views \
	  $(call orfs_run,lre_lane,flow/common/abstract.tcl,lre_views_typical) TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'

# CHECKS
# The CI's flow check: the lane through global placement, then its logs,
# constraints, supply nets, macros, floorplan and scan targets.
ci-flow: lane-global-place
	scripts/check_flow.sh lre_lane 3_3_place_gp 2_floorplan $(CURDIR)/flow/lre_lane/func.sdc $(CURDIR)/flow/lre_lane/shift.sdc
	LRE_CHECK_ODB=$(LANE_RESULTS)/3_3_place_gp.odb LRE_CHECK_TARGETS=flow/lre_lane/targets.tcl LRE_CHECK_CONFIG=flow/lre_lane/config.mk \
	  openroad -no_splash -exit scripts/check_floorplan.tcl

# The flow check must fail on tests/cases/lane_bad_constraints.sdc.
ci-flow-bad: lane-global-place
	if scripts/check_flow.sh lre_lane 3_3_place_gp 2_floorplan $(CURDIR)/tests/cases/lane_bad_constraints.sdc \
	   > $(FLOW_BUILD)/lre_lane/checks/bad_constraints.log; then \
	  echo "flow check passed bad constraints"; exit 1; fi
	grep -E '^(CHECK )?FAIL' $(FLOW_BUILD)/lre_lane/checks/bad_constraints.log
	grep -q 'unconstrained endpoints' $(FLOW_BUILD)/lre_lane/checks/bad_constraints.log || { echo "no unconstrained endpoints found"; exit 1; }
	grep -q 'match nothing' $(FLOW_BUILD)/lre_lane/checks/bad_constraints.log || { echo "no unmatched name found"; exit 1; }
	echo "flow check failed on the bad constraints, as it must"

lane-check-floorplan: lane-place
	LRE_CHECK_ODB=$(LANE_RESULTS)/3_place.odb LRE_CHECK_TARGETS=flow/lre_lane/targets.tcl LRE_CHECK_CONFIG=flow/lre_lane/config.mk \
	  openroad -no_splash -exit scripts/check_floorplan.tcl

# floorplan_bad LEVEL RESULTS ITEMS: the floorplan check of a copy of the
# placed level that tests/cases/LEVEL_floorplan_bad.tcl has spoiled must
# fail on each item.
define floorplan_bad
	mkdir -p $(FLOW_BUILD)/lre_$(1)/checks
	LRE_CASE_IN=$(2)/3_place.odb LRE_CASE_OUT=$(FLOW_BUILD)/lre_$(1)/checks/bad_floorplan.odb \
	  openroad -no_splash -exit tests/cases/$(1)_floorplan_bad.tcl
	if LRE_CHECK_ODB=$(FLOW_BUILD)/lre_$(1)/checks/bad_floorplan.odb LRE_CHECK_TARGETS=flow/lre_$(1)/targets.tcl \
	   LRE_CHECK_CONFIG=flow/lre_$(1)/config.mk openroad -no_splash -exit scripts/check_floorplan.tcl \
	   > $(FLOW_BUILD)/lre_$(1)/checks/bad_floorplan.log; then \
	  echo "floorplan check passed a bad floorplan"; exit 1; fi
	grep -E '^FAIL' $(FLOW_BUILD)/lre_$(1)/checks/bad_floorplan.log
	for item in $(3); do \
	  grep -q "^FAIL.*$$item" $(FLOW_BUILD)/lre_$(1)/checks/bad_floorplan.log || { echo "no failure for '$$item'"; exit 1; }; done
	echo "floorplan check failed on the bad case, as it must"
endef

# The lane's case moves a pin, turns a macro and cuts a chain.
lane-check-floorplan-bad: lane-place
	$(call floorplan_bad,lane,$(LANE_RESULTS),'on their sides' 'macro orientations' 'chains stitched')

.PHONY: lane-report lane-views lane-views-run lane-view-typical ci-flow ci-flow-bad lane-check-floorplan lane-check-floorplan-bad

# TOP
top_sources = $(sort $(wildcard $(1)/pkg/*.sv)) $(sort $(wildcard $(1)/common/*.sv)) $(sort $(wildcard $(1)/top/*.sv))
TOP_SOURCES = $(call top_sources,$(lre_top_RTL))
TOP_SETTINGS = $(lre_top_CORES) $(FLOW_DONT_USE) $(OPENROAD_VERSION)
TOP_RESULTS = $(call results,lre_top)
TOP_REPORTS = $(FLOW_BUILD)/lre_top/reports/asap7/lre_top/base
TOP_STAMPS = $(call stamps,lre_top)

# The top's synthesis and placement read the placed lane's abstract and its
# timing as an estimate. They are redone when the lane's abstract changes,
# not for every change of the lane's timing, which the top's tree and repair
# read from the lane's later views.
top-synth: lane-views
	LRE_STAGE_SETTINGS="$(TOP_SETTINGS) $(call synth_settings,lre_top)" $(STAGE) $(TOP_STAMPS)/synth.sha - $(TOP_RESULTS)/1_synth.odb \
	  flow/lre_top/func.sdc $(TOP_SOURCES) $(FLOW_BUILD)/lre_lane/views/lre_lane.lef -- \
	  $(call orfs,lre_top,do-yosys-canonicalize do-yosys do-1_synth)

# The RTL as it stands, synthesized as the top is (FLOW_VARIANT mended).
TOP_MENDED_RESULTS = $(FLOW_BUILD)/lre_top/results/asap7/lre_top/mended
top-resynth: lane-views
	LRE_STAGE_SETTINGS="$(TOP_SETTINGS) $(call synth_settings,lre_top)" $(STAGE) $(TOP_STAMPS)/resynth.sha - $(TOP_MENDED_RESULTS)/1_2_yosys.v \
	  flow/lre_top/func.sdc $(call top_sources,$(FLOW_RTL)) $(FLOW_BUILD)/lre_lane/views/lre_lane.lef -- \
	  $(call orfs,lre_top,do-yosys-canonicalize do-yosys FLOW_VARIANT=mended LRE_RTL=$(FLOW_RTL))

top-floorplan: top-synth
	LRE_STAGE_SETTINGS="$(TOP_SETTINGS)" $(STAGE) $(TOP_STAMPS)/floorplan.sha $(TOP_STAMPS)/synth.sha $(TOP_RESULTS)/2_floorplan.odb \
	  flow/lre_top/config.mk flow/lre_top/pins.tcl flow/lre_top/macros.tcl flow/lre_top/keepouts.tcl flow/lre_top/pdn.tcl flow/lre_top/bumps.tcl flow/lre_top/fastroute.tcl flow/common/scan_swap.tcl -- \
	  $(call orfs,lre_top,do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc)

top-place: top-floorplan
	LRE_STAGE_SETTINGS="$(TOP_SETTINGS)" $(STAGE) $(TOP_STAMPS)/place.sha $(TOP_STAMPS)/floorplan.sha $(TOP_RESULTS)/3_place.odb \
	  flow/lre_top/config.mk flow/common/scan_stitch.tcl flow/lre_top/xbus_edges.tcl flow/lre_top/xbus_release.tcl flow/common/gate_padding.tcl -- \
	  $(call orfs,lre_top,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

# One global route of the placed top, for its congestion map.
top-congestion: top-place
	LRE_STAGE_SETTINGS="$(TOP_SETTINGS)" $(STAGE) $(TOP_STAMPS)/groute.sha $(TOP_STAMPS)/place.sha $(TOP_RESULTS)/5_1_grt_place.odb \
	  flow/common/global_route.tcl flow/common/images.tcl -- \
	  env LRE_IMAGE_STEM=$(TOP_REPORTS)/lre_top LRE_IMAGE_CONGESTION=1 LRE_FLOW=$(CURDIR)/flow \
	  $(call orfs_run,lre_top,flow/common/global_route.tcl,lre_global_route)

top-report: top-place
	LRE_REPORT_STAGE=3_place LRE_REPORT_SDC=$(CURDIR)/flow/lre_top/func.sdc \
	LRE_REPORT_FILE=$(TOP_REPORTS)/lre_place_timing.rpt \
	LRE_REPORT_TABLE='none' LRE_REPORT_WATERMARK='u_watermark/*' \
	LRE_IMAGE_STEM=$(TOP_REPORTS)/lre_top_place LRE_FLOW=$(CURDIR)/flow \
	  $(call orfs_run,lre_top,flow/common/report_place.tcl,lre_report_place)

top-check-floorplan: top-place
	LRE_CHECK_ODB=$(TOP_RESULTS)/3_place.odb LRE_CHECK_TARGETS=flow/lre_top/targets.tcl LRE_CHECK_CONFIG=flow/lre_top/config.mk \
	  openroad -no_splash -exit scripts/check_floorplan.tcl

# The top's case widens the die, opens the channel and narrows the spine.
top-check-floorplan-bad: top-place
	$(call floorplan_bad,top,$(TOP_RESULTS),'aspect' 'die area' 'channels between stacked lanes' 'spine utilization')

# Feed points for the top's sign-off, on the M9 straps of each bump's net.
# The sign-off configuration includes the committed copy, which must equal
# the one written from this floorplan.
top-power-sources: top-floorplan
	LRE_SOURCES_ODB=$(TOP_RESULTS)/2_floorplan.odb LRE_SOURCES_OUT=$(FLOW_BUILD)/lre_top/power_sources.toml \
	  openroad -no_splash -exit scripts/bump_sources.tcl
	cmp $(FLOW_BUILD)/lre_top/power_sources.toml signoff/lre_top.sources.toml || \
	  { echo "signoff/lre_top.sources.toml differs from the floorplan's bumps"; exit 1; }

.PHONY: top-synth top-resynth top-floorplan top-place top-congestion top-report top-check-floorplan top-check-floorplan-bad top-power-sources

# CLOCK TREE, ROUTING AND FINISHING
# The same stages at both levels: the tree with its timing repair, global
# route (judged before detailed routing starts), detailed route with fill,
# then the final report, netlist and GDS.
# backend SHORT LEVEL CTS_NEEDS DESIGN CTS_INPUTS ORFS_ARGS FINAL_INPUTS FINAL_NEEDS
# A level with a shift SDC of its own clocks (LEVEL_SHIFT_HOLD = 1) repairs
# shift-mode hold after the tree, in a stage that writes 4_cts.odb again.
define backend
$(1)-cts: $(1)-place $(3)
	LRE_STAGE_SETTINGS="$$($(2)_SETTINGS)" $$(STAGE) $$($(2)_STAMPS)/cts.sha $$($(2)_STAMPS)/place.sha $$($(2)_RESULTS)/4_cts.odb \
	  flow/$(4)/config.mk flow/$(4)/func.sdc flow/common/cts_pre.tcl flow/common/cts_post.tcl $(5) -- \
	  $$(call orfs,$(4),do-4_1_cts do-4_cts $(6))
ifeq ($$($(2)_SHIFT_HOLD),1)
	LRE_STAGE_SETTINGS="$$($(2)_SETTINGS)" $$(STAGE) $$($(2)_STAMPS)/shift_hold.sha $$($(2)_STAMPS)/cts.sha $$($(2)_RESULTS)/4_cts.odb \
	  flow/$(4)/shift.sdc flow/common/shift_hold.tcl -- \
	  env LRE_SHIFT_SDC=$$(CURDIR)/flow/$(4)/shift.sdc $$(call orfs_run,$(4),flow/common/shift_hold.tcl,4_2_shift_hold) $(6)
endif

$(1)-groute: $(1)-cts
	LRE_STAGE_SETTINGS="$$($(2)_SETTINGS) $$($(4)_GROUTE_ARGS)" $$(STAGE) $$($(2)_STAMPS)/groute.sha $$($(2)_STAMPS)/$$(if $$(filter 1,$$($(2)_SHIFT_HOLD)),shift_hold,cts).sha $$($(2)_RESULTS)/5_1_grt.odb \
	  flow/$(4)/config.mk flow/$(4)/fastroute.tcl -- \
	  $$(call orfs,$(4),do-5_1_grt $(6) $$($(4)_GROUTE_ARGS))

$(1)-route: $(1)-groute
	LRE_STAGE_SETTINGS="$$($(2)_SETTINGS) $$($(4)_ROUTE_ITERATIONS) $$($(4)_ANTENNA_AFTER_ROUTE) $$($(4)_ROUTE_CORES)$$(if $$($(4)_ROUTE_ARGS), $$($(4)_ROUTE_ARGS))" $$(STAGE) $$($(2)_STAMPS)/route.sha $$($(2)_STAMPS)/groute.sha $$($(2)_RESULTS)/5_route.odb \
	  flow/$(4)/config.mk -- \
	  $$(call orfs,$(4),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc DETAILED_ROUTE_END_ITERATION=$$($(4)_ROUTE_ITERATIONS) \
	    SKIP_ANTENNA_REPAIR_POST_DRT=$$(if $$(filter 1,$$($(4)_ANTENNA_AFTER_ROUTE)),0,1) NUM_CORES=$$($(4)_ROUTE_CORES) $$(if $$($(4)_ROUTE_ARGS),DETAILED_ROUTE_ARGS='$$($(4)_ROUTE_ARGS)') $(6))

# The timing ECO on the routed database, in four sessions: extraction, the
# level's SDC read on it, repair, then the detailed route of the nets that
# the repair touched. It writes 5_route.odb again, from the route stage's
# 5_3_fillcell.odb, and each further round, up to $(4)_ECO_ROUNDS, starts
# from the round before, unless the extraction already meets timing. The
# route session runs again, at most six times in all, while it stops on a pin
# without access and lists that pin's net to be routed again (eco.tcl). The
# route session takes the level's ECO_CORES threads.
# LRE_ECO_HELD=1 in a level's ECO_ARGS routes the touched nets first with
# every other net held (flow/common/eco_held.tcl), and the whole block only
# where that leaves violations. The top sets it, since its change touches
# 23 nets and a whole-block route of a routed top took 55 min 40 s for its
# first iteration (runs/fifteenth_pass.rst); see runs/ninth_pass.rst for
# what it gave on lane-17's first round.
$(1)-eco: $(1)-route $(8)
	LRE_STAGE_SETTINGS="$$($(2)_SETTINGS) $$($(4)_ECO_ARGS) $$($(4)_ECO_ROUNDS) $$($(4)_LATE_ARGS) $$($(4)_ECO_CORES)" $$(STAGE) $$($(2)_STAMPS)/eco.sha $$($(2)_STAMPS)/route.sha $$($(2)_RESULTS)/5_route.odb \
	  flow/common/eco.tcl flow/common/eco_clock.tcl $(ECO_HELD_FILES) $$($(4)_ECO_FILES) $(7) -- \
	  sh -c 'round=1; while [ $$$$round -le $$($(4)_ECO_ROUNDS) ]; do \
	  for step in extract constraints repair; do env LRE_ECO_STEP=$$$$step LRE_ECO_ROUND=$$$$round $$($(4)_ECO_ARGS) \
	    $$(call orfs_run,$(4),flow/common/eco.tcl,5_4_eco_r$$$${round}_$$$$step) $(6) $$($(4)_LATE_ARGS) || exit 1; done; \
	  [ -f $$($(2)_RESULTS)/5_4_eco_met ] && exit 0; \
	  routed=0; for try in 1 2 3 4 5 6; do env LRE_ECO_STEP=route LRE_ECO_ROUND=$$$$round $$($(4)_ECO_ARGS) \
	    $$(call orfs_run,$(4),flow/common/eco.tcl,5_4_eco_r$$$${round}_route_$$$$try) $(6) $$($(4)_LATE_ARGS) NUM_CORES=$$($(4)_ECO_CORES) && { routed=1; break; }; \
	    [ -f $$($(2)_RESULTS)/5_4_eco_access.retry ] || exit 1; done; \
	  [ $$$$routed = 1 ] || exit 1; round=$$$$((round + 1)); done'

$(1)-final: $(1)-eco $(8)
	LRE_STAGE_SETTINGS="$$($(2)_SETTINGS) $$($(4)_LATE_ARGS)" $$(STAGE) $$($(2)_STAMPS)/final.sha $$($(2)_STAMPS)/eco.sha $$($(2)_RESULTS)/6_final.gds \
	  flow/$(4)/config.mk $$($(4)_FINAL_FILES) $(7) -- \
	  $$(call orfs,$(4),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds $(6) $$($(4)_LATE_ARGS))

.PHONY: $(1)-cts $(1)-groute $(1)-route $(1)-eco $(1)-final
endef

$(eval $(call backend,lane,LANE,,lre_lane,,,))

# FINAL VIEWS
# Written from the routed level with its extracted parasitics, one corner a
# session. The top's clock tree and sign-off read the lane's; the top's
# synthesis and placement read the placed lane's views above.
# final_views SHORT LEVEL DESIGN
define final_views
$(1)-final-views: $(1)-final
	LRE_STAGE_SETTINGS="$$($(2)_SETTINGS)" $$(STAGE) $$($(2)_STAMPS)/final_views.sha $$($(2)_STAMPS)/final.sha $$(FLOW_BUILD)/$(3)/final_views/$(3)_typical.lib \
	  flow/common/abstract.tcl flow/$(3)/func.sdc -- $$(MAKE) --no-print-directory $(1)-final-views-run

$(1)-final-views-run:
	for corner in slow fast typical; do \
	  LRE_VIEW_CORNER=$$$$corner LRE_VIEW_STAGE=6_final LRE_VIEW_SDC=$$(CURDIR)/flow/$(3)/func.sdc \
	  LRE_VIEW_SPEF=$$($(2)_RESULTS)/6_final.spef LRE_VIEW_DIR=$$(FLOW_BUILD)/$(3)/final_views \
	    $$(call orfs_run,$(3),flow/common/abstract.tcl,lre_final_views_$$$$corner) $(4) TYPICAL_LIB_FILES='$$$$(TC_NLDM_LIB_FILES) $$$$(ADDITIONAL_LIBS)' || exit 1; \
	done

.PHONY: $(1)-final-views $(1)-final-views-run
endef

LANE_FINAL_VIEWS = $(FLOW_BUILD)/lre_lane/final_views
$(eval $(call final_views,lane,LANE,lre_lane,))
$(eval $(call final_views,top,TOP,lre_top,LRE_LANE_VIEWS=$(LANE_FINAL_VIEWS) LRE_LATE_SLVT=1))

# LANE VIEWS AFTER ITS CLOCK TREE
# The top's tree, repair and routing read the lane's views written after the
# lane's own tree, with its latency, so that the top can start while the
# lane routes. Sign-off reads the final views.
LANE_CTS_VIEWS = $(FLOW_BUILD)/lre_lane/cts_views

lane-cts-views: lane-cts
	LRE_STAGE_SETTINGS="$(LANE_SETTINGS)" $(STAGE) $(LANE_STAMPS)/cts_views.sha $(LANE_STAMPS)/cts.sha $(LANE_CTS_VIEWS)/lre_lane_fast.lib \
	  flow/common/abstract.tcl flow/lre_lane/func.sdc -- $(MAKE) --no-print-directory lane-cts-views-run

lane-cts-views-run:
	for corner in slow fast; do \
	  LRE_VIEW_CORNER=$$corner LRE_VIEW_STAGE=4_cts LRE_VIEW_SDC=$(CURDIR)/flow/lre_lane/func.sdc LRE_VIEW_PROPAGATED=1 \
	  LRE_VIEW_DIR=$(LANE_CTS_VIEWS) $(call orfs_run,lre_lane,flow/common/abstract.tcl,lre_cts_views_$$corner) || exit 1; \
	done

.PHONY: lane-cts-views lane-cts-views-run

TOP_SHIFT_HOLD := 1
# The top's ECO and final stages read the routed lane's final views, which
# sign-off reads too, so that the ECO repairs the top against the lanes'
# routed timing: a top balanced to a block's views after its tree missed hold
# by 27 ps once timed with the routed block's.
# They may also take SLVT cells (LRE_LATE_SLVT, flow/lre_top/config.mk): the
# dram_* inputs of run top-14 reach the page port's registers through eight
# gate levels and missed setup by up to 33.4 ps after global route, which
# repair with LVT and RVT cells alone did not close.
lre_top_LATE_ARGS := LRE_LANE_VIEWS=$(LANE_FINAL_VIEWS) LRE_LATE_SLVT=1
$(eval $(call backend,top,TOP,lane-cts-views,lre_top,$(LANE_STAMPS)/cts_views.sha flow/lre_top/cts_blocks.tcl,LRE_LANE_VIEWS=$(LANE_CTS_VIEWS) LRE_CTS_BLOCKS_TCL=$(CURDIR)/flow/lre_top/cts_blocks.tcl,$(LANE_STAMPS)/final_views.sha,lane-final-views))
