# CONTINUOUS INTEGRATION
# The function checks of both levels start at once, beside the lane's flow:
# they read the RTL alone (the top's bench builds the lane from its RTL, not
# from its views), so nothing in them waits for a placement.
CI_OUT := build/signoff-ci
CI_CORES := 4
# The function checks are the longest part, and the lane's flow uses one or
# two of its six threads most of the time.
CI_FUNCTION_CORES := 6

ci:
	$(MAKE) --no-print-directory -j3 ci-function-lane ci-function-top ci-physical
	@echo "CI PASS"

ci-function-lane:
	signoff run signoff/lre_lane.toml --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_CORES) --out $(CI_OUT)/lre_lane

ci-function-top:
	signoff run signoff/lre_top.toml --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_CORES) --out $(CI_OUT)/lre_top

ci-physical: ci-flow lane-check-floorplan ci-outline ci-early

# The outline that the flow's settings draw, held to the floorplan targets,
# and the same check seen to fail on tests/cases/outline_bad_config.mk.
OUTLINE_CHECK = tclsh scripts/check_outline.tcl flow/lre_lane/config.mk $(1) flow/lre_top/targets.tcl \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef

ci-outline:
	mkdir -p $(CI_OUT)
	$(call OUTLINE_CHECK,flow/lre_top/config.mk)
	if $(call OUTLINE_CHECK,tests/cases/outline_bad_config.mk) > $(CI_OUT)/outline_bad.log; then \
	  echo "outline check passed a bad outline"; exit 1; fi
	for item in aspect 'die area' channel 'lanes and the channel'; do \
	  grep -q "^FAIL.*$$item" $(CI_OUT)/outline_bad.log || { echo "no failure for '$$item'"; exit 1; }; done
	echo "outline check failed on the bad outline, as it must"

ci-early: lane-global-place lane-view-typical top-synth
	signoff run signoff/lre_lane.toml --early $(LANE_RESULTS)/3_3_place_gp.odb -j $(CI_CORES) --out $(CI_OUT)/lre_lane.early
	signoff run signoff/lre_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -D lane_views=views -j $(CI_CORES) --out $(CI_OUT)/lre_top.early

.PHONY: ci ci-function-lane ci-function-top ci-physical ci-outline ci-early
