# GLOBAL ROUTE
# One global route of the placed design, for its congestion map. Overflow is
# allowed here so that the map shows where the tracks run out, and the
# overflow passes are cut to 10, since each takes a minute at this size and
# the map is read before the design routes clean.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/lre_congestion.rpt -allow_congestion -congestion_iterations 10 -verbose
write_db $::env(RESULTS_DIR)/5_1_grt_place.odb
gui::show "source $::env(LRE_FLOW)/common/images.tcl" false
