# CROSSING BUS STAGES
# The registers that xbus_edges.tcl held at their edges are released for
# legalization, and the scan chains are stitched.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_xbus/} [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 921 "crossing bus: $released registers released"

source $::env(LRE_FLOW)/common/scan_stitch.tcl
