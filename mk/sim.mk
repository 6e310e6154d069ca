# SIMULATION
SIM_DIR := build/sim
SIM_JOBS ?= 3
SEED ?= 1
TEST ?= workload

# packages ahead of the modules that import them
SIM_RTL_ALL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv)) $(sort $(wildcard rtl/top/*.sv))
SIM_RTL := $(sort $(wildcard rtl/pkg/*.sv)) $(filter %_pkg.sv,$(SIM_RTL_ALL)) $(filter-out %_pkg.sv,$(SIM_RTL_ALL))
SIM_MODELS := $(sort $(wildcard sim/*.v))
SIM_BENCH := model/lre_model_pkg.sv tb/lre_tb_pkg.sv tb/lre_tb_log.sv tb/lre_tb_dram.sv \
             tb/lre_tb_apb.sv tb/lre_tb_jtag.sv tb/lre_tb_check.sv tb/lre_tb_aresetn.sv tb/lre_tb.sv
SIM_TESTS := workload hotpage mbist parser alias window core_reset apb_reset jtag_reset flush power_on apb_race presetn_race aresetn_race mbist_fault
# stuck read-data bits of 15 macros (MACRO:BIT:VALUE), as in the bench's run lists
SIM_ARGS_mbist_fault := +sram_fault=4:63:1,10:0:0,15:37:1,18:8:0,21:127:1,24:21:1,29:50:0,32:31:1,38:44:0,39:62:1,46:13:0,48:56:1,53:7:0,1:255:0,2:130:1

SIM_BIN := $(SIM_DIR)/obj/Vlre_tb

$(SIM_BIN): $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
	@mkdir -p $(SIM_DIR)/logs
	verilator --binary --timing -j $(SIM_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module lre_tb -Mdir $(SIM_DIR)/obj -o Vlre_tb \
	  $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) > $(SIM_DIR)/logs/build.log 2>&1 \
	  || { tail -30 $(SIM_DIR)/logs/build.log; exit 1; }

sim-build: $(SIM_BIN)

# A run passes when the bench's last line is BENCH PASS.
sim: $(SIM_BIN)
	@mkdir -p $(SIM_DIR)/logs
	@start=$$(date +%s.%N); \
	$(SIM_BIN) +test=$(TEST) $(SIM_ARGS_$(TEST)) +seed=$(SEED) +period_ns=1 > $(SIM_DIR)/logs/$(TEST).log 2>&1; \
	status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep -E '^(FIGURE|BENCH)' $(SIM_DIR)/logs/$(TEST).log; \
	last=$$(grep -v '^- ' $(SIM_DIR)/logs/$(TEST).log | tail -1); \
	printf '%-12s %6.2f s  exit %d  %s\n' $(TEST) $$seconds $$status "$$last"; \
	[ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(SIM_DIR)/logs/$(TEST).log

sim-all: $(SIM_BIN)
	@failed=0; \
	for test in $(SIM_TESTS); do \
	  $(MAKE) --no-print-directory sim TEST=$$test SEED=$(SEED) || failed=$$((failed + 1)); \
	done; \
	echo "$$failed of $(words $(SIM_TESTS)) runs failed"; \
	[ $$failed -eq 0 ]

.PHONY: sim sim-all sim-build
