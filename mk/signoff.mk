# SIGN-OFF
# make signoff builds both levels to GDS, runs the whole sign-off at each
# level (lane first, since the top's run needs the lane's), then the
# project's own checks. It keeps going past a failure, so that one run shows
# every miss, and ends with a table of results. Only SIGNOFF PASS at both
# levels with every own check passing is signed off.
SIGNOFF_CORES ?= 8
# Beside the top's detailed route on 12 threads.
SIGNOFF_LANE_CORES ?= 3
SIGNOFF_LOG := build/signoff-logs
OWN_CHECKS ?= scan-shift fourstate flat-timing checks

# The top's flow runs beside the lane's from the lane's clock tree to its
# global route, since it needs only the lane's views until its GDS is merged.
# The synthesis of the top's RTL as it stands, which sign-off compares the
# final netlist with (mk/flow.mk, FROZEN TOP RTL), runs in the same step.
# Its detailed route waits for the lane's ECO (memory, see mk/flow.mk), and
# the lane's sign-off runs beside it and the rest of the top's flow. The
# top's own sign-off waits for its detailed route: together the two ran the
# machine out of memory in the first pass.
signoff:
	@mkdir -p $(SIGNOFF_LOG)
	@rm -f $(SIGNOFF_LOG)/results.txt
	@$(MAKE) --no-print-directory signoff-step STEP=layout TARGET="-j2 lane-final lane-final-views top-groute top-resynth"
	@$(MAKE) --no-print-directory -j2 signoff-lane signoff-top-layout
	@$(MAKE) --no-print-directory signoff-level LEVEL=lre_top
	@for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory signoff-step STEP=$$check TARGET=$$check; done
	@echo; echo "SIGN-OFF SUMMARY"; column -t $(SIGNOFF_LOG)/results.txt
	@! grep -qv -E ' (PASS|SIGNOFF PASS)$$' $(SIGNOFF_LOG)/results.txt && echo "SIGNED OFF" || { echo "NOT SIGNED OFF"; exit 1; }

signoff-lane:
	@$(MAKE) --no-print-directory signoff-level LEVEL=lre_lane SIGNOFF_CORES=$(SIGNOFF_LANE_CORES)

signoff-top-layout:
	@$(MAKE) --no-print-directory signoff-step STEP=top-layout TARGET="top-route top-final top-final-views top-power-sources"

signoff-step:
	@if $(MAKE) --no-print-directory $(TARGET) > $(SIGNOFF_LOG)/$(STEP).log 2>&1; then \
	  echo "$(STEP) PASS" >> $(SIGNOFF_LOG)/results.txt; \
	else \
	  echo "$(STEP) FAIL" >> $(SIGNOFF_LOG)/results.txt; echo "$(STEP) failed, see $(SIGNOFF_LOG)/$(STEP).log"; fi

signoff-level:
	@signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_CORES) > $(SIGNOFF_LOG)/$(LEVEL).log 2>&1; \
	verdict=$$(tail -1 $(SIGNOFF_LOG)/$(LEVEL).log); \
	echo "$(LEVEL) $$verdict" >> $(SIGNOFF_LOG)/results.txt; echo "$(LEVEL): $$verdict"

.PHONY: signoff signoff-lane signoff-top-layout signoff-step signoff-level

# HAND-OFF VIEWS
# GDS, abstract LEF, one Liberty view a corner, netlist, the SPEF of each
# corner that sign-off extracted and timed, the constraints of both modes and
# the IR maps, for each level, under build/handoff/LEVEL. It runs after
# make signoff, whose databases and parasitics it takes, and fails where one
# is missing.
HANDOFF := build/handoff
SIGNOFF_OUT := build/signoff

handoff: lane-final-views top-final-views ir-maps
	for level in lre_lane lre_top; do \
	  results=$(FLOW_BUILD)/$$level/results/asap7/$$level/base; \
	  rm -rf $(HANDOFF)/$$level && mkdir -p $(HANDOFF)/$$level && \
	  cp $$results/6_final.gds $(HANDOFF)/$$level/$$level.gds && \
	  cp $$results/6_final.v $(HANDOFF)/$$level/$$level.v && \
	  cp $(FLOW_BUILD)/$$level/final_views/$$level.lef $(FLOW_BUILD)/$$level/final_views/$${level}_*.lib $(HANDOFF)/$$level/ && \
	  for corner in SS FF TT; do \
	    cp $(SIGNOFF_OUT)/$$level/parasitics/$$corner.spef $(HANDOFF)/$$level/$${level}_$$corner.spef || exit 1; done && \
	  for net in vdd vss; do \
	    cp $(CHECKS_OUT)/$${level}_ir_$$net.png $(HANDOFF)/$$level/ || exit 1; done && \
	  for mode in func shift; do \
	    LRE_MODE_SDC=$(CURDIR)/flow/$$level/$$mode.sdc LRE_MODE_OUT=$(CURDIR)/$(HANDOFF)/$$level/$${level}_$$mode.sdc \
	      $(call orfs_run,$$level,flow/common/write_mode_sdc.tcl,lre_handoff_$$mode) LRE_LATE_SLVT=1 || exit 1; done; \
	done
	ls -l $(HANDOFF)/*

.PHONY: handoff
