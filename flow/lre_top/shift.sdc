# CLOCKS
create_clock -name core_clk -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports pclk]
create_clock -name jtag_clk -period 20000 [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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
set typical_only [get_lib_cells {*/fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# PORT BUDGETS
# The functional budgets are kept in shift mode.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]
set jtag [at_mean_arrival jtag_clk]

# LOG STREAM
# The transport block abuts the south edge.
set_input_delay {*}$core -max 400 [get_ports {log_tvalid log_tdata[*]}]
set_input_delay {*}$core -min 0 [get_ports {log_tvalid log_tdata[*]}]
set_output_delay {*}$core -max 400 [get_ports log_tready]
set_output_delay {*}$core -min 0 [get_ports log_tready]

# CROSSING BUS
set_input_delay {*}$core -max 450 [get_ports xbus_in_*]
set_input_delay {*}$core -min 0 [get_ports xbus_in_*]
set_output_delay {*}$core -max 450 [get_ports xbus_out_*]
set_output_delay {*}$core -min 0 [get_ports xbus_out_*]

# DRAM PORT
# The NoC stop is far, so the port keeps registers on both sides.
set dram_inputs [get_ports {dram_awready dram_wready dram_bvalid dram_bid[*] dram_bresp[*] dram_arready dram_rvalid dram_rid[*] dram_rdata[*] dram_rresp[*] dram_rlast}]
set_input_delay {*}$core -max 550 $dram_inputs
set_input_delay {*}$core -min 0 $dram_inputs
set dram_outputs [get_ports {dram_awvalid dram_awid[*] dram_awaddr[*] dram_awlen[*] dram_awsize[*] dram_awburst[*] dram_wvalid dram_wdata[*] dram_wstrb[*] dram_wlast dram_bready dram_arvalid dram_arid[*] dram_araddr[*] dram_arlen[*] dram_arsize[*] dram_arburst[*] dram_rready}]
set_output_delay {*}$core -max 550 $dram_outputs
set_output_delay {*}$core -min 0 $dram_outputs

# WATERMARK
set_output_delay {*}$core -max 500 [get_ports wmark_*]
set_output_delay {*}$core -min 0 [get_ports wmark_*]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# JTAG
# tdo leaves on the falling edge of tck and is taken on the next rising edge.
set_input_delay {*}$jtag -max 4000 [get_ports {tms tdi}]
set_input_delay {*}$jtag -min 0 [get_ports {tms tdi}]
set_output_delay {*}$jtag -max 4000 [get_ports tdo]
set_output_delay {*}$jtag -min 0 [get_ports tdo]

# SCAN PORTS
# Bits 0 to 38 are chains on clk and bit 39 the chain on pclk. A chain hop
# from a tester pin takes 3 ns of the 10 ns shift period.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 39} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set_input_delay {*}$core -max 3000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -max 3000 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 3000 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb -max 3000 [get_ports {scan_in[39]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$apb -max 3000 [get_ports {scan_out[39]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[39]}]

# ASYNCHRONOUS INPUTS
# rst_n, dram_aresetn and presetn each pass a two-flop synchronizer, and
# trst_n resets the TAP directly. Their arrival is bounded to 1 ns from the
# pin, whatever the clock latency, and they get no hold check because no
# clock launches them.
set async_inputs [get_ports {rst_n dram_aresetn presetn trst_n}]
set_max_delay 1000 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# CLOCK DOMAIN CROSSINGS
# In shift mode the tester drives clk and pclk in phase at 100 MHz, so
# core_clk and apb_clk are timed together as one synchronous group, with
# setup and hold, and get no exception between them. This also times
# scan_en into the pclk chain at the shift period.
#
# tck stays asynchronous to both. The memory-test request and its
# acknowledge cross between the TAP and the core through two-flop
# synchronizers, and the result beside them is held stable until the
# synchronized done is seen, so only the skew between bits matters. These
# crossings are bounded to 1 ns, and hold across the asynchronous boundary
# is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks jtag_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks jtag_clk]
set_false_path -hold -from [get_clocks jtag_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks jtag_clk]
