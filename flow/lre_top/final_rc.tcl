# POWER LAYERS
# Resistance per um of the extraction rules, in the platform's units.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# ECO STEERING OBSTRUCTIONS
# The top's ECO (eco_change.tcl) obstructs M2 along each staging memory's
# west edge and M3 on the track beside it, so that the wires it routes keep
# off that track. They are no layout, and the final database would keep
# them (the final DEF loses every routing obstruction): sign-off's routing
# check then read top-20's own wires on that track, three nets to memory pins
# and one more, as shorts with them, and an end-of-line keep-out of a fifth
# net against the M2 strip. They are taken out here, before the final
# database is written; exactly those eight, or none on a top without the
# change.
set block [ord::get_db_block]
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set box [$inst getBBox]
    lappend edges [list [$box xMin] [$box yMin] [$box yMax]]
  }
}
set near [ord::microns_to_dbu 0.018]
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  foreach edge $edges {
    lassign $edge x y_min y_max
    if {[$box yMin] != $y_min || [$box yMax] != $y_max} continue
    if {($layer eq "M2" && [$box xMax] == $x) || ($layer eq "M3" && [$box xMax] == $x - $near)} {
      odb::dbObstruction_destroy $obstruction
      incr removed
      break
    }
  }
}
if {$removed != 0 && $removed != 2 * [llength $edges]} {
  error "final: $removed of the ECO's staging memory edge obstructions found, expected [expr {2 * [llength $edges]}]"
}
utl::info FLW 964 "final: $removed ECO obstructions at the staging memories' edges taken out"
