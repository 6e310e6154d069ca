# MACROS
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set block [ord::get_db_block]
set lanes [instances_of lre_lane]
set staging [instances_of fakeram7_64x256]

# KEEP-OUTS
# Hard halos of 2 um round every macro. The channels between stacked lanes
# get soft blockages, which leave them to the west pins' wires and buffers.
# They are drawn after the macro placer, whose area check counts them as full.
foreach name [concat $lanes $staging] {
  set box [[$block findInst $name] getBBox]
  set halo [ord::microns_to_dbu 2.0]
  set core [$block getCoreArea]
  odb::dbBlockage_create $block [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}
foreach {south north} [list [lindex $lanes 0] [lindex $lanes 1] [lindex $lanes 2] [lindex $lanes 3]] {
  set lower [[$block findInst $south] getBBox]
  set upper [[$block findInst $north] getBBox]
  set blockage [odb::dbBlockage_create $block [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]]
  $blockage setSoft
}

