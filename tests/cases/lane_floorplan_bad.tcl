# A placed lane with three faults for the floorplan check: wm_valid moved to
# the north edge, the page-table macro turned to MY and scan chain 3 cut after
# its first flop.
read_db $::env(LRE_CASE_IN)
set block [ord::get_db_block]
set die [$block getDieArea]

set pin [lindex [[$block findBTerm wm_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] / 2}] [expr {[$die yMax] - 100}] [expr {[$die xMax] / 2 + 24}] [$die yMax]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
  }
}

set net [[$block findBTerm {scan_in[3]}] getNet]
set first ""
while {$first eq ""} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set first [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      set next [[$iterm getInst] findITerm Y]
    }
  }
  if {$first eq ""} {
    set net [$next getNet]
  }
}
set cut [[$first findITerm QN] getNet]
foreach iterm [$cut getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
  }
}
write_db $::env(LRE_CASE_OUT)
