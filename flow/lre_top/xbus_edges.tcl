# CROSSING BUS STAGES
# Before global placement each stage of the crossing bus is put at its own
# edge, in bit order under its pins, and held there while the rest is
# placed. Left free, the placer put both stages at the north edge, 300 um
# from the south pins (run top-9, -301.7 ps at south_data[454]). Fences
# (INCLUSIVE regions) stopped the placer: it counted the whole die's macros
# against each region. After global placement the registers are released
# for legalization (xbus_release.tcl).
set block [ord::get_db_block]
set core [$block getCoreArea]

set south {}
set north {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set name [$inst getName]
  if {![regexp {^u_xbus/(south|out|north)_(data|valid)} $name -> stage]} continue
  set bit 512
  regexp {\[([0-9]+)\\?\]} $name -> bit
  if {$stage eq "south"} {
    lappend south [list $inst $bit]
  } else {
    lappend north [list $inst $bit]
  }
}
if {[llength $south] != 513 || [llength $north] != 513} {
  error "crossing bus: found [llength $south] south and [llength $north] north registers, expected 513 each"
}

set west_lanes_east 0
set east_lanes_west [$core xMax]
set column_west [$core xMax]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "lre_lane"} {
    if {[$box xMin] < [$core xCenter]} {
      set west_lanes_east [expr {max($west_lanes_east, [$box xMax])}]
    } else {
      set east_lanes_west [expr {min($east_lanes_west, [$box xMin])}]
    }
  } elseif {$master eq "fakeram7_64x256"} {
    set column_west [expr {min($column_west, [$box xMin])}]
  }
}
set centre [expr {($west_lanes_east + $east_lanes_west) / 2}]
set margin [ord::microns_to_dbu 3.0]
set row [ord::microns_to_dbu 1.08]

# Rows of registers from the edge inward, each bit at its share of the
# stage's width, the south stage west of the staging column.
proc lre_spread {members x0 x1 edge_y step rows} {
  foreach item [lsort -integer -index 1 $members] {
    lassign $item inst bit
    set x [expr {int($x0 + ($x1 - $x0) * $bit / 513.0)}]
    set y [expr {$edge_y + ($bit % $rows) * $step}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}
lre_spread $south [expr {$centre - 20 * $row}] [expr {$column_west - $margin}] [expr {[$core yMin] + $margin}] $row 16
lre_spread $north $centre [expr {$east_lanes_west - $margin}] [expr {[$core yMax] - $margin - $row}] [expr {-$row}] 12
utl::info FLW 920 "crossing bus: [llength $south] south and [llength $north] north registers held at their edges"
