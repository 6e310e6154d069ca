# BLOCK VIEWS
# One corner a session, so that each Liberty view keeps its own corner's
# clock-to-output. The SDC is read without set_driving_cell (LRE_ABSTRACT),
# since write_timing_model would count the driver into every arc.
source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(LRE_VIEW_CORNER)
set key "[string toupper $corner]_LIB_FILES"
foreach lib $::env($key) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(LRE_VIEW_STAGE).odb
set ::env(LRE_ABSTRACT) 1
unset -nocomplain ::env(LRE_SCAN_FREE)
read_sdc $::env(LRE_VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(LRE_VIEW_DIR)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(LRE_VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(LRE_VIEW_DIR)/$::env(DESIGN_NAME).lef
}
