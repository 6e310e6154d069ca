# A placed top with four faults for the outline checks: the die 20 um wider
# (aspect 1.36, 149,436 um2), the north lanes 4 um further north (a 14 um
# channel), and each lane 18 um nearer the spine centre, which narrows the
# spine by 36 um.
read_db $::env(LRE_CASE_IN)
set block [ord::get_db_block]
set die [$block getDieArea]
set wider [odb::Rect]
$wider init [$die xMin] [$die yMin] [expr {[$die xMax] + 20000}] [$die yMax]
$block setDieArea $wider

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lre_lane"} continue
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  set shift [expr {[$box xMin] < [$die xCenter] ? 18000 : -18000}]
  set lift [expr {[$box yMin] > [$die yCenter] ? 4000 : 0}]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $shift}] [expr {$y + $lift}]
  $inst setPlacementStatus FIRM
}
write_db $::env(LRE_CASE_OUT)
