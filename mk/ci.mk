# CONTINUOUS INTEGRATION
# The lane's function checks start at once. The top's need the lane views,
# so they wait for the lane's placement and run beside the top's synthesis.
CI_OUT := build/signoff-ci
CI_CORES := 4

ci:
	$(MAKE) --no-print-directory -j3 ci-function-lane ci-function-top ci-physical
	@echo "CI PASS"

ci-function-lane:
	signoff run signoff/lre_lane.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_OUT)/lre_lane

ci-function-top: lane-views lane-view-typical
	signoff run signoff/lre_top.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_OUT)/lre_top

ci-physical: ci-flow lane-check-floorplan ci-early

ci-early: lane-global-place lane-view-typical top-synth
	signoff run signoff/lre_lane.toml --early $(LANE_RESULTS)/3_3_place_gp.odb -j $(CI_CORES) --out $(CI_OUT)/lre_lane.early
	signoff run signoff/lre_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -D lane_views=views -j $(CI_CORES) --out $(CI_OUT)/lre_top.early

.PHONY: ci ci-function-lane ci-function-top ci-physical ci-early
