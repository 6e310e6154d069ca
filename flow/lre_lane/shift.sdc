# CLOCKS
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# SCAN CONTROL
# Shift mode holds test_mode high. scan_en stays a timed input, so that shift
# and capture cycles are both timed at the shift clock. Held at 1 it would
# stop OpenSTA's clock at every clock gate and leave the gated registers
# untimed.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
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
# The functional budgets are kept in shift mode.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set inputs [get_ports {rst_n disp_valid disp_head disp_data[*] disp_flush pp_wcredit pp_wdone pp_rvalid pp_rdata[*] pp_rlast bist_start}]
set_input_delay {*}$core -max 550 $inputs
set_input_delay {*}$core -min 0 $inputs

set outputs [get_ports {disp_wcredit disp_qcredit pp_req_* pp_wvalid pp_wdata[*] wm_valid wm_lsn[*] bist_done bist_fail[*] sts_*}]
set_output_delay {*}$core -max 550 $outputs
set_output_delay {*}$core -min 0 $outputs

# SCAN PORTS
# A chain hop from the top's scan pins takes 3 ns of the 10 ns shift period.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max 3000 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
