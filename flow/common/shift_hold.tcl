# SHIFT-MODE HOLD
# In shift mode the tester drives clk and pclk in phase, so paths between the
# two get hold checks that the functional constraints leave out (-147.4 ps
# from the APB bridge into the register file in flat timing of run top-9).
# They are repaired after the tree on the shift constraints. The stage starts
# from the tree's database and writes the one that global route reads.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# The port budgets follow the built tree, so the constraints are read once to
# create the clocks and again with the clocks propagated.
set ::clock_tree_built 1
read_sdc $::env(LRE_SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $::env(LRE_SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -min

repair_timing -hold -hold_margin 0 -max_buffer_percent 5 -verbose
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement
report_worst_slack -min
write_db $::env(RESULTS_DIR)/4_cts.odb
