# FOUR-STATE RESET SIMULATION
# Icarus runs of the lane and the top from reset with every data input unknown.
# A run passes when its last FOURSTATE line is FOURSTATE PASS, vvp exits 0 and
# no assertion printed an error.
FOURSTATE_DIR := build/fourstate
FOURSTATE_TIMEOUT ?= 3600
FOURSTATE_LANE_NETLIST ?= build/flow/lre_lane/results/asap7/lre_lane/base/6_final.v
FOURSTATE_TOP_NETLIST ?= build/flow/lre_top/results/asap7/lre_top/base/6_final.v

# packages ahead of the modules that import them
FOURSTATE_PKG := $(sort $(wildcard rtl/pkg/*.sv))
FOURSTATE_LANE_RTL := $(FOURSTATE_PKG) $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv))
FOURSTATE_TOP_RTL := $(FOURSTATE_LANE_RTL) $(sort $(wildcard rtl/top/*.sv))
FOURSTATE_BENCH := tb/fourstate/lre_fourstate_probe.sv tb/fourstate/lre_fourstate_lane_outputs.sv
FOURSTATE_MACROS := sim/sram_fault.v sim/sram_model.v $(sort $(wildcard sim/fake*.v))

# Gate-level runs read the platform's cell models in place. They hold RVT cells
# only, so the netlist copy names every LVT and SLVT cell by its RVT twin, which
# has the same function. The behavioural clock gate in sim/ is left out there.
FLOW_HOME ?= /opt/orfs/flow
FOURSTATE_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
FOURSTATE_CELLS := $(sort $(wildcard $(FOURSTATE_CELL_DIR)/asap7sc7p5t_*_RVT_*.v)) $(FOURSTATE_CELL_DIR)/empty.v
FOURSTATE_VT_SED := s/_ASAP7_75t_S?L\b/_ASAP7_75t_R/g

# fourstate_run RUN,BENCH TOP,SOURCES
define fourstate_run
	@mkdir -p $(FOURSTATE_DIR)/$(1)
	@for file in $(3); do [ -f $$file ] || { echo "$(1): missing $$file"; exit 1; }; done
	@echo "$(1): iverilog"
	@iverilog -g2012 -gsupported-assertions -o $(FOURSTATE_DIR)/$(1)/sim.vvp -s $(2) $(3) \
	  > $(FOURSTATE_DIR)/$(1)/build.log 2>&1 || { grep -v sorry $(FOURSTATE_DIR)/$(1)/build.log | tail -20; exit 1; }
	@timeout $(FOURSTATE_TIMEOUT) vvp -n $(FOURSTATE_DIR)/$(1)/sim.vvp > $(FOURSTATE_DIR)/$(1)/run.log 2>&1; \
	status=$$?; \
	grep -E '^FOURSTATE (summary|lre_|u_lane|lane|log_)' $(FOURSTATE_DIR)/$(1)/run.log; \
	verdict=$$(grep -E '^FOURSTATE (PASS|FAIL)$$' $(FOURSTATE_DIR)/$(1)/run.log | tail -1); \
	errors=$$(grep -c '^ERROR' $(FOURSTATE_DIR)/$(1)/run.log); \
	echo "$(1): exit $$status, $${verdict:-no verdict}, $$errors assertion errors (log in $(FOURSTATE_DIR)/$(1)/run.log)"; \
	[ $$status -eq 0 ] && [ "$$verdict" = "FOURSTATE PASS" ] && [ $$errors -eq 0 ]
endef

fourstate: fourstate-rtl fourstate-lane-netlist fourstate-top-netlist

fourstate-rtl: fourstate-lane-rtl fourstate-top-rtl

fourstate-lane-rtl:
	$(call fourstate_run,lane-rtl,lre_fourstate_lane,$(FOURSTATE_MACROS) sim/ICGx2_ASAP7_75t_R.v $(FOURSTATE_LANE_RTL) $(FOURSTATE_BENCH) tb/fourstate/lre_fourstate_lane.sv)

fourstate-top-rtl:
	$(call fourstate_run,top-rtl,lre_fourstate_top,$(FOURSTATE_MACROS) sim/ICGx2_ASAP7_75t_R.v $(FOURSTATE_TOP_RTL) $(FOURSTATE_BENCH) tb/fourstate/lre_fourstate_top.sv)

fourstate-lane-netlist:
	@[ -f $(FOURSTATE_LANE_NETLIST) ] || { echo "no lane netlist at $(FOURSTATE_LANE_NETLIST)"; exit 1; }
	@mkdir -p $(FOURSTATE_DIR)/lane-netlist
	@sed -E '$(FOURSTATE_VT_SED)' $(FOURSTATE_LANE_NETLIST) > $(FOURSTATE_DIR)/lane-netlist/lre_lane.v
	$(call fourstate_run,lane-netlist,lre_fourstate_lane,$(FOURSTATE_CELLS) $(FOURSTATE_MACROS) $(FOURSTATE_DIR)/lane-netlist/lre_lane.v $(FOURSTATE_PKG) $(FOURSTATE_BENCH) tb/fourstate/lre_fourstate_lane.sv)

# The top's netlist holds the lane as a black box, so the lane netlist is linked for all four instances.
fourstate-top-netlist:
	@[ -f $(FOURSTATE_TOP_NETLIST) ] || { echo "no top netlist at $(FOURSTATE_TOP_NETLIST)"; exit 1; }
	@[ -f $(FOURSTATE_LANE_NETLIST) ] || { echo "no lane netlist at $(FOURSTATE_LANE_NETLIST)"; exit 1; }
	@mkdir -p $(FOURSTATE_DIR)/top-netlist
	@sed -E '$(FOURSTATE_VT_SED)' $(FOURSTATE_TOP_NETLIST) > $(FOURSTATE_DIR)/top-netlist/lre_top.v
	@sed -E '$(FOURSTATE_VT_SED)' $(FOURSTATE_LANE_NETLIST) > $(FOURSTATE_DIR)/top-netlist/lre_lane.v
	$(call fourstate_run,top-netlist,lre_fourstate_top,$(FOURSTATE_CELLS) $(FOURSTATE_MACROS) $(FOURSTATE_DIR)/top-netlist/lre_top.v $(FOURSTATE_DIR)/top-netlist/lre_lane.v $(FOURSTATE_PKG) $(FOURSTATE_BENCH) tb/fourstate/lre_fourstate_top.sv)

# BAD INPUT
# The lane RTL with the slots' dirty reset removed must fail with an unknown
# sts_clean. A run that fails for another reason, or passes, fails the target.
FOURSTATE_BAD_CASE := tests/cases/fourstate_bad_slot_reset.sed
FOURSTATE_BAD_FILE := rtl/lane/lre_lane_slots.sv

fourstate-bad:
	@rm -rf $(FOURSTATE_DIR)/bad && mkdir -p $(FOURSTATE_DIR)/bad
	cp -r rtl $(FOURSTATE_DIR)/bad/rtl
	sed -f $(FOURSTATE_BAD_CASE) $(FOURSTATE_BAD_FILE) > $(FOURSTATE_DIR)/bad/$(FOURSTATE_BAD_FILE)
	@! cmp -s $(FOURSTATE_BAD_FILE) $(FOURSTATE_DIR)/bad/$(FOURSTATE_BAD_FILE) || { echo "$(FOURSTATE_BAD_CASE) changed nothing"; exit 1; }
	@if $(MAKE) --no-print-directory fourstate-lane-rtl FOURSTATE_DIR=$(FOURSTATE_DIR)/bad \
	    FOURSTATE_LANE_RTL="$(addprefix $(FOURSTATE_DIR)/bad/,$(FOURSTATE_LANE_RTL))"; then \
	  echo "fourstate-bad: the check passed the bad RTL"; exit 1; fi
	@grep -q '^FOURSTATE unknown lre_lane.sts_clean' $(FOURSTATE_DIR)/bad/lane-rtl/run.log || { echo "fourstate-bad: no unknown sts_clean reported"; exit 1; }
	@grep -qx 'FOURSTATE FAIL' $(FOURSTATE_DIR)/bad/lane-rtl/run.log || { echo "fourstate-bad: no FOURSTATE FAIL verdict"; exit 1; }
	@echo "fourstate-bad: the check failed on the bad RTL, as it must"

.PHONY: fourstate fourstate-rtl fourstate-lane-rtl fourstate-top-rtl fourstate-lane-netlist fourstate-top-netlist fourstate-bad
