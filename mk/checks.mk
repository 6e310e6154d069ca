# PROJECT CHECKS
# The targets that signoff does not measure. Each script prints its figure and
# a PASS or FAIL line, and exits non-zero on a miss or on a missing input. Each
# -bad target passes only when its script fails on a bad input made here.
# CHECK_STAGE=3_place runs them on the placed databases before routing.
CHECKS_OUT := build/checks
CHECK_STAGE ?= 6_final
CHECK_LANE_ODB = $(LANE_RESULTS)/$(CHECK_STAGE).odb
CHECK_TOP_ODB = $(TOP_RESULTS)/$(CHECK_STAGE).odb
CHECK_OPENROAD := openroad -no_splash -exit -threads 3
CHECK_ASAP7 = $(FLOW_HOME)/platforms/asap7
CHECK_LIB_DIR = $(CHECK_ASAP7)/lib/NLDM
CHECK_SLOW_LIBS = $(foreach vt,LVT RVT SLVT, \
  $(foreach group,AO OA SIMPLE,$(CHECK_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
  $(CHECK_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
CHECK_LANE_MACROS := fakeram_256x64 fakeram_256x128 fakeregfile_128x64
CHECK_LANE_LIBS = $(CHECK_SLOW_LIBS) $(foreach macro,$(CHECK_LANE_MACROS),$(CHECK_LIB_DIR)/$(macro).lib)

# Runs a check with its output kept in build/checks/NAME.log.
check_log = set -o pipefail; mkdir -p $(CHECKS_OUT); $(1) 2>&1 | tee $(CHECKS_OUT)/$(2).log

# Passes only when the check fails with its own FAIL line matching $(3).
check_bad = mkdir -p $(CHECKS_OUT); \
  if $(1) > $(CHECKS_OUT)/$(2).log 2>&1; then cat $(CHECKS_OUT)/$(2).log; echo "$(2): the check passed a bad input"; exit 1; fi; \
  grep -E '$(3)' $(CHECKS_OUT)/$(2).log || { tail -20 $(CHECKS_OUT)/$(2).log; echo "$(2): the check did not fail for the expected reason"; exit 1; }; \
  echo "$(2): the check failed on the bad input, as it must"

checks: slvt-share lane-utilization table-path watermark-latency ir-maps lane-liberty metal-gaps

checks-bad: slvt-share-bad lane-utilization-bad table-path-bad watermark-latency-bad ir-maps-bad lane-liberty-bad metal-gaps-bad

# SLVT SHARE
# The specification's limit is 28% of the instances, fill, taps and decap left
# out, at each level and in all.
SLVT_LIMIT := 28
slvt_run = LRE_SLVT_LANE=$(1) LRE_SLVT_TOP=$(2) LRE_SLVT_LIMIT=$(SLVT_LIMIT) $(CHECK_OPENROAD) scripts/slvt_share.tcl

slvt-share:
	$(call check_log,$(call slvt_run,$(CHECK_LANE_ODB),$(CHECK_TOP_ODB)),slvt_share)

# A third of the lane's logic cells moved to SLVT.
slvt-share-bad:
	mkdir -p $(CHECKS_OUT)
	LRE_CASE_IN=$(CHECK_LANE_ODB) LRE_CASE_OUT=$(CHECKS_OUT)/slvt_bad_lane.odb \
	LRE_CASE_LEF=$(CHECK_ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  $(CHECK_OPENROAD) tests/cases/checks_slvt_bad.tcl > $(CHECKS_OUT)/slvt_bad_case.log
	$(call check_bad,$(call slvt_run,$(CHECKS_OUT)/slvt_bad_lane.odb,$(CHECK_TOP_ODB)),slvt_share_bad,^slvt_share: FAIL SLVT share .* above)

# LANE UTILIZATION
# 54% at RTL freeze, which is the placed lane. Later databases are shown, not
# judged, since the tree and hold buffers add to the cells. The band of 2
# points is what the accepted window depths allow: 12 to 20 entries around
# the planned 16, and four entries moved the placed lane by 2.3 points (58.1%
# at 16, 55.8% at 12).
UTIL_TARGET := 54
UTIL_TOLERANCE := 1
util_run = LRE_UTIL_ODB="$(1)" LRE_UTIL_SHOWN="$(2)" LRE_UTIL_TARGET=$(UTIL_TARGET) LRE_UTIL_TOLERANCE=$(UTIL_TOLERANCE) \
  $(CHECK_OPENROAD) scripts/lane_utilization.tcl

lane-utilization:
	$(call check_log,$(call util_run,$(LANE_RESULTS)/3_place.odb,$(filter-out $(LANE_RESULTS)/3_place.odb,$(CHECK_LANE_ODB))),lane_utilization)

# Unconnected buffers over 4% of the core added to the placed lane.
lane-utilization-bad:
	mkdir -p $(CHECKS_OUT)
	LRE_CASE_IN=$(LANE_RESULTS)/3_place.odb LRE_CASE_OUT=$(CHECKS_OUT)/utilization_bad_lane.odb \
	  $(CHECK_OPENROAD) tests/cases/checks_utilization_bad.tcl > $(CHECKS_OUT)/utilization_bad_case.log
	$(call check_bad,$(call util_run,$(CHECKS_OUT)/utilization_bad_lane.odb,),lane_utilization_bad,^lane_utilization: FAIL utilization outside)

# PAGE-TABLE PATH
# Sign-off's extraction of the routed lane is used when it exists, else the
# flow's own extraction of the routed database, else the placement estimate.
SIGNOFF_LANE_SPEF := build/signoff/lre_lane/parasitics/slow.spef
SIGNOFF_LANE_NETLIST := build/signoff/lre_lane/layout/final.v
CHECK_LANE_LEFS = $(CHECK_ASAP7)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L,$(CHECK_ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(CHECK_LANE_MACROS),$(CHECK_ASAP7)/lef/$(macro).lef)
table_run = LRE_TABLE_DESIGN=$(1) LRE_TABLE_PARASITICS=$(2) LRE_TABLE_SDC=$(3) LRE_TABLE_LIBS="$(CHECK_LANE_LIBS)" \
  LRE_TABLE_LEFS="$(CHECK_LANE_LEFS)" \
  LRE_TABLE_RCX_RULES=$(CHECK_ASAP7)/rcx_patterns.rules LRE_TABLE_REPORT=$(CHECKS_OUT)/$(4).rpt \
  LRE_CASE_SDC=flow/lre_lane/func.sdc $(CHECK_OPENROAD) scripts/table_path.tcl

table-path:
	@if [ $(CHECK_STAGE) = 6_final ] && [ -f $(SIGNOFF_LANE_SPEF) ]; then \
	  design=$(SIGNOFF_LANE_NETLIST); parasitics=$(SIGNOFF_LANE_SPEF); \
	elif [ $(CHECK_STAGE) = 6_final ]; then \
	  design=$(CHECK_LANE_ODB); parasitics=rcx; \
	else \
	  design=$(CHECK_LANE_ODB); parasitics=placement; \
	fi; \
	$(call check_log,$(call table_run,$$design,$$parasitics,flow/lre_lane/func.sdc,table_path),table_path)

# The functional constraints with a two-cycle setup from the page-table macro.
table-path-bad:
	$(call check_bad,$(call table_run,$(LANE_RESULTS)/3_place.odb,placement,tests/cases/checks_table_multicycle.sdc,table_path_bad),table_path_bad,^table_path: FAIL)
	grep -q 'timed over 2.00 cycles' $(CHECKS_OUT)/table_path_bad.log
	grep -q 'exception in the constraints: set_multicycle_path' $(CHECKS_OUT)/table_path_bad.log

# WATERMARK LATENCY
# At most eight cycles from a lane's apply to wmark_lsn. The bench asserts it
# in every run, and prints no figure, so the script counts register stages in
# the netlists and takes the workload log as the proof that the assertions
# held.
WATERMARK_LIMIT := 8
WORKLOAD_LOG := build/sim/logs/workload.log
watermark_run = LRE_WM_LANE=$(CHECK_LANE_ODB) LRE_WM_TOP=$(CHECK_TOP_ODB) LRE_WM_LOG=$(1) LRE_WM_LIMIT=$(WATERMARK_LIMIT) \
  $(CHECK_OPENROAD) scripts/watermark_latency.tcl

watermark-latency:
	$(call check_log,$(call watermark_run,$(WORKLOAD_LOG)),watermark_latency)

# The workload log with a latency assertion message added.
watermark-latency-bad:
	mkdir -p $(CHECKS_OUT)
	sed -f tests/cases/checks_watermark_log.sed $(WORKLOAD_LOG) > $(CHECKS_OUT)/workload_bad.log
	$(call check_bad,$(call watermark_run,$(CHECKS_OUT)/workload_bad.log),watermark_latency_bad,^watermark_latency: FAIL the bench run)

# METAL GAPS
# Short-edge spacing on every metal of both final GDS files, the whole die:
# tip to side, tip to tip and corner to corner, which sign-off's deck does
# not judge everywhere (scripts/metal_gaps.py). A rule that the flow's stock
# gcd on the same platform breaks too is shown and not judged; that block is
# built here by the flow, outside the repository.
STOCK_BUILD := $(CURDIR)/build/stock/gcd
STOCK_GDS := $(STOCK_BUILD)/results/asap7/gcd/base/6_final.gds
METAL_GAPS_THREADS := 4
metal_gaps_run = python3 scripts/metal_gaps.py --name $(1) --stock $(STOCK_GDS) --threads $(METAL_GAPS_THREADS) \
  --report $(CHECKS_OUT)/$(1).rpt $(2)

$(STOCK_GDS):
	mkdir -p $(STOCK_BUILD)
	env -i PATH="$$PATH" HOME="$$HOME" TMPDIR=/tmp $(MAKE) -f $(FLOW_HOME)/Makefile --no-print-directory \
	  DESIGN_CONFIG=$(FLOW_HOME)/designs/asap7/gcd/config.mk WORK_HOME=$(STOCK_BUILD) NUM_CORES=4 \
	  > $(STOCK_BUILD)/flow.log 2>&1 || { tail -20 $(STOCK_BUILD)/flow.log; exit 1; }

metal-gaps: $(STOCK_GDS)
	$(call check_log,$(call metal_gaps_run,metal_gaps,$(LANE_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.gds),metal_gaps)

# A layout with one gap under each kind of limit must fail with exactly
# those markers, the same shapes at their limits must pass, and a missing
# layout must fail.
metal-gaps-bad: $(STOCK_GDS)
	mkdir -p $(CHECKS_OUT)
	python3 tests/cases/metal_gaps_case.py bad $(CHECKS_OUT)/metal_gaps_bad.gds
	python3 tests/cases/metal_gaps_case.py good $(CHECKS_OUT)/metal_gaps_good.gds
	$(call check_bad,$(call metal_gaps_run,metal_gaps_bad,$(CHECKS_OUT)/metal_gaps_bad.gds),metal_gaps_bad,^metal_gaps_bad: FAIL 6 short-edge gaps)
	python3 tests/cases/metal_gaps_case.py expected > $(CHECKS_OUT)/metal_gaps_expected.txt
	awk '{print $$2, $$3}' $(CHECKS_OUT)/metal_gaps_bad.rpt | sort | diff - <(sort $(CHECKS_OUT)/metal_gaps_expected.txt)
	$(call metal_gaps_run,metal_gaps_good,$(CHECKS_OUT)/metal_gaps_good.gds) > $(CHECKS_OUT)/metal_gaps_good.log 2>&1 \
	  || { cat $(CHECKS_OUT)/metal_gaps_good.log; echo "metal_gaps_good: the check failed shapes at their limits"; exit 1; }
	grep '^metal_gaps_good: PASS' $(CHECKS_OUT)/metal_gaps_good.log
	$(call check_bad,$(call metal_gaps_run,metal_gaps_missing,$(CHECKS_OUT)/no_such_layout.gds),metal_gaps_missing,^metal_gaps_missing: FAIL a layout could not be checked)

.PHONY: checks checks-bad slvt-share slvt-share-bad lane-utilization lane-utilization-bad table-path table-path-bad
.PHONY: watermark-latency watermark-latency-bad metal-gaps metal-gaps-bad

# WORKLOAD ACTIVITY
# The bench writes no files, so a second build of it, under a wrapper that
# dumps every signal, repeats the workload run and writes a VCD. The rate of a
# level is the toggles per bit per cycle of its RTL signals, clocks left out,
# in the busiest window of 1,000 cycles.
TRACE_DIR := $(CHECKS_OUT)/trace
TRACE_BIN := $(TRACE_DIR)/obj/Vlre_trace
TRACE_SOURCES := $(wildcard rtl/*/*.sv sim/*.v tb/*.sv model/*.sv)
LANE_SCOPE := ^lre_trace\.bench\.dut\.u_lane[0-3](\.|$$)
TOP_SCOPE := ^lre_trace\.bench\.dut(\.|$$)

$(TRACE_BIN): $(TRACE_SOURCES)
	mkdir -p $(TRACE_DIR)
	printf '%s\n' 'module lre_trace;' '  lre_tb bench ();' '  initial begin' \
	  '    $$dumpfile("$(TRACE_DIR)/workload.vcd");' '    $$dumpvars;' '  end' 'endmodule' > $(TRACE_DIR)/lre_trace.sv
	verilator --binary --timing --trace -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module lre_trace -Mdir $(TRACE_DIR)/obj -o Vlre_trace \
	  $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) $(TRACE_DIR)/lre_trace.sv > $(TRACE_DIR)/build.log 2>&1 \
	  || { tail -30 $(TRACE_DIR)/build.log; exit 1; }

$(TRACE_DIR)/activity.txt: $(TRACE_BIN) scripts/ir_maps.py
	$(TRACE_BIN) +test=workload +seed=$(SEED) +period_ns=1 > $(TRACE_DIR)/workload.log 2>&1
	[ "$$(grep -v '^- ' $(TRACE_DIR)/workload.log | tail -1)" = "BENCH PASS" ] || { tail -5 $(TRACE_DIR)/workload.log; exit 1; }
	python3 scripts/ir_maps.py $(TRACE_DIR)/workload.vcd --period-ps 1000 --out $@ \
	  --group lane '$(LANE_SCOPE)' --group top '$(TOP_SCOPE)' '$(LANE_SCOPE)'
	rm $(TRACE_DIR)/workload.vcd

workload-activity: $(TRACE_DIR)/activity.txt

# IR MAPS
# Static drop of each rail at 1.25 times peak power. The 3% per rail is shared
# as 0.5% in a lane and 1.9% at the top at peak, so the limits at 1.25 times
# peak are 0.625% and 2.375% of the slow corner's 0.63 V. The logic's power is
# timed at the slow corner, with the level's workload rate on every net that
# is not a clock. The macros take the requirements' figures, every macro
# active.
IR_SCALE := 1.25
IR_VOLTAGE := 0.63
IR_LANE_LIMIT := 0.625
IR_TOP_LIMIT := 2.375
IR_MACRO_MW := fakeram_256x64 1.2 fakeregfile_128x64 1.2 fakeram_256x128 2.0 fakeram7_64x256 2.5
IR_UNITS_LIB = $(CHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_SRAM_SS_nldm_211120.lib.gz
IR_IMAGE_WIDTH := 560
IR_LANE_ODB = $(CHECK_LANE_ODB)
IR_TOP_LIBS = $(CHECK_SLOW_LIBS) $(CHECK_LIB_DIR)/fakeram7_64x256.lib $(FLOW_BUILD)/lre_lane/final_views/lre_lane_slow.lib

ir_power = LRE_IR_STEP=power LRE_IR_LEVEL=$(1) LRE_IR_ODB=$(2) LRE_IR_POWER=$(CHECKS_OUT)/ir_$(1).power \
  LRE_IR_LIBS="$(3)" LRE_IR_SDC=flow/$(1)/func.sdc LRE_IR_MACRO_MW="$(IR_MACRO_MW)" \
  LRE_IR_ACTIVITY=$$(awk '$$1 == "$(4)" {print $$2}' $(TRACE_DIR)/activity.txt) \
  $(CHECK_OPENROAD) scripts/ir_maps.tcl
ir_grid = QT_QPA_PLATFORM=offscreen LRE_IR_STEP=grid LRE_IR_LEVEL=$(1) LRE_IR_ODB=$(2) LRE_IR_POWER=$(CHECKS_OUT)/ir_$(1).power \
  LRE_IR_SCALE=$(IR_SCALE) LRE_IR_VOLTAGE=$(IR_VOLTAGE) LRE_IR_MACRO_MW="$(IR_MACRO_MW)" LRE_IR_LIMIT=$(3) \
  LRE_IR_IMAGES=$(CHECKS_OUT)/$(4) LRE_IR_UNITS_LIB=$(IR_UNITS_LIB) $(5) $(CHECK_OPENROAD) scripts/ir_maps.tcl

# The maps are copied to doc/images whatever the verdict, since a miss is
# shown by them too.
ir_images = for net in vdd vss; do \
  convert $(CHECKS_OUT)/$(1)_ir_$$net.png -resize $(IR_IMAGE_WIDTH)x -colors 64 PNG8:doc/images/$(1)_ir_$$net.png || exit 1; done

ir-maps: ir-map-lane ir-map-top

ir-power-lane: $(TRACE_DIR)/activity.txt
	$(call check_log,$(call ir_power,lre_lane,$(IR_LANE_ODB),$(CHECK_LANE_LIBS),lane),ir_power_lane)

ir-power-top: $(TRACE_DIR)/activity.txt
	$(call check_log,$(call ir_power,lre_top,$(CHECK_TOP_ODB),$(IR_TOP_LIBS),top),ir_power_top)

ir-map-lane: ir-power-lane
	$(call check_log,$(call ir_grid,lre_lane,$(IR_LANE_ODB),$(IR_LANE_LIMIT),lre_lane_ir),ir_map_lane); \
	status=$$?; $(call ir_images,lre_lane); exit $$status

ir-map-top: ir-power-lane ir-power-top
	$(call check_log,$(call ir_grid,lre_top,$(CHECK_TOP_ODB),$(IR_TOP_LIMIT),lre_top_ir,LRE_IR_BUMPS=flow/lre_top/bumps.tcl LRE_IR_LANE_POWER=$(CHECKS_OUT)/ir_lre_lane.power),ir_map_top); \
	status=$$?; $(call ir_images,lre_top); exit $$status

# The lane with its VDD straps on M5 removed, so that the rails lose their
# feed. Its power file is the good lane's.
ir-maps-bad: ir-power-lane
	mkdir -p $(CHECKS_OUT)
	LRE_CASE_IN=$(IR_LANE_ODB) LRE_CASE_OUT=$(CHECKS_OUT)/ir_bad_lane.odb \
	  $(CHECK_OPENROAD) tests/cases/checks_ir_bad.tcl > $(CHECKS_OUT)/ir_bad_case.log
	cp $(CHECKS_OUT)/ir_lre_lane.power $(CHECKS_OUT)/ir_bad.power
	$(call check_bad,$(subst ir_lre_lane.power,ir_bad.power,$(call ir_grid,lre_lane,$(CHECKS_OUT)/ir_bad_lane.odb,$(IR_LANE_LIMIT),ir_bad)),ir_maps_bad,^ir_maps: FAIL analysis of VDD stopped)

.PHONY: workload-activity ir-maps ir-power-lane ir-power-top ir-map-lane ir-map-top ir-maps-bad

# LANE VIEWS
# The lane's Liberty view of each corner against the routed lane's own
# timing at that corner, one corner a session: setup and hold at every input
# and the clock-to-output delays of every output, within 10 ps.
LIBCHECK_TOLERANCE := 10
LIBCHECK_VIEWS = $(FLOW_BUILD)/lre_lane/final_views
libcheck_libs = $(subst _SS_,_$(1)_,$(CHECK_LANE_LIBS))
libcheck_run = LRE_LIBCHECK_LIBS="$(call libcheck_libs,$(2))" LRE_LIBCHECK_OUT=$(CHECKS_OUT)/liberty_$(1).txt
libcheck = $(call libcheck_run,$(1),$(2)) LRE_LIBCHECK_STEP=routed LRE_LIBCHECK_ODB=$(LANE_RESULTS)/6_final.odb \
    LRE_LIBCHECK_SPEF=$(LANE_RESULTS)/6_final.spef $(CHECK_OPENROAD) scripts/lane_liberty_check.tcl && \
  $(call libcheck_run,$(1),$(2)) LRE_LIBCHECK_STEP=view LRE_LIBCHECK_VIEW=$(3) LRE_LIBCHECK_TOLERANCE=$(LIBCHECK_TOLERANCE) \
    sta -no_splash -exit scripts/lane_liberty_check.tcl

lane-liberty:
	@failed=0; for pair in slow:SS fast:FF typical:TT; do corner=$${pair%%:*}; tag=$${pair##*:}; \
	  $(MAKE) --no-print-directory lane-liberty-corner CORNER=$$corner TAG=$$tag || failed=1; done; exit $$failed

lane-liberty-corner:
	$(call check_log,$(call libcheck,$(CORNER),$(TAG),$(LIBCHECK_VIEWS)/lre_lane_$(CORNER).lib),lane_liberty_$(CORNER))

# The slow view against the routed lane at the fast corner.
lane-liberty-bad:
	$(call check_bad,$(call libcheck,bad,FF,$(LIBCHECK_VIEWS)/lre_lane_slow.lib),lane_liberty_bad,^lane_liberty_check: FAIL the view differs)

.PHONY: lane-liberty lane-liberty-corner lane-liberty-bad
