# CONTINUOUS INTEGRATION
# The function checks and the physical checks run side by side.
CI_OUT := build/signoff-ci
CI_CORES := 4

ci:
	$(MAKE) --no-print-directory -j2 ci-function ci-physical
	@echo "CI PASS"

ci-function:
	signoff run signoff/lre_lane.toml --only lock,design,bench,mutants -j $(CI_CORES) --out $(CI_OUT)/lre_lane
	signoff run signoff/lre_top.toml --only lock,design,bench,mutants -j $(CI_CORES) --out $(CI_OUT)/lre_top

ci-physical: ci-flow lane-check-floorplan ci-early

ci-early: lane-global-place top-synth
	signoff run signoff/lre_lane.toml --early $(LANE_RESULTS)/3_3_place_gp.odb -j $(CI_CORES) --out $(CI_OUT)/lre_lane.early
	signoff run signoff/lre_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(CI_CORES) --out $(CI_OUT)/lre_top.early

.PHONY: ci ci-function ci-physical ci-early
