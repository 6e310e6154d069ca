# CLOCKS
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# SCAN CONTROL
# Functional mode holds scan_en and test_mode low. The flow's own runs set
# LRE_SCAN_FREE so that shift paths are timed at the functional clock and get
# their hold repaired.
if {![info exists ::env(LRE_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  # In the flow's own runs scan_en and test_mode change only under the 10 ns
  # shift clock, so their paths get ten core cycles for setup, and hold is
  # still checked at the launch edge.
  set_multicycle_path 10 -setup -from [get_ports {scan_en test_mode}]
  set_multicycle_path 9 -hold -from [get_ports {scan_en test_mode}]
}

# DRIVERS AND LOADS
# Timing views are written without a driving cell, because write_timing_model
# would count it into every arc.
if {![info exists ::env(LRE_ABSTRACT)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their arcs are derated by 10%
# each way instead of 5%.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# PORT BUDGETS
# Every lane port meets a register on both sides. Of the 970 ps left after
# uncertainty, the spine takes 550 ps (clock-to-output, up to 250 um of
# buffered wire and its own setup) and the lane keeps 420 ps from pin to register.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set inputs [get_ports {rst_n disp_valid disp_head disp_data[*] disp_flush pp_wcredit pp_wdone pp_rvalid pp_rdata[*] pp_rlast bist_start}]
set_input_delay {*}$core -max 550 $inputs
set_input_delay {*}$core -min 0 $inputs

set outputs [get_ports {disp_wcredit disp_qcredit pp_req_* pp_wvalid pp_wdata[*] wm_valid wm_lsn[*] bist_done bist_fail[*] sts_*}]
set_output_delay {*}$core -max 550 $outputs
set_output_delay {*}$core -min 0 $outputs

# Scan ports are wired straight to the top's scan ports, so the spine adds
# only its buffer tree.
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max 550 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 550 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
