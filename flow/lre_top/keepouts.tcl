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

# CROSSING BUS STAGES
# Each stage of the crossing bus is fenced at its own edge, the south one
# west of the staging column, so that the 450 ps budgets at the pins hold the wire to the
# register short. Left free, the placer put both stages at the north edge,
# 300 um from the south pins (run top-9, -301.7 ps at south_data[454]).
proc fence {block name box members} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  return [llength $members]
}

set south {}
set north {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set name [$inst getName]
  if {[string match u_xbus/south_* $name]} {
    lappend south $inst
  } elseif {[string match u_xbus/out_data* $name] || [string match u_xbus/north_* $name]} {
    lappend north $inst
  }
}
if {[llength $south] != 513 || [llength $north] != 513} {
  error "crossing bus: found [llength $south] south and [llength $north] north registers, expected 513 each"
}
set core [$block getCoreArea]
set depth [ord::microns_to_dbu 24.0]
set west_lanes_east 0
set east_lanes_west [$core xMax]
set column_west [$core xMax]
foreach name $lanes {
  set box [[$block findInst $name] getBBox]
  if {[$box xMin] < [$core xCenter]} {
    set west_lanes_east [expr {max($west_lanes_east, [$box xMax])}]
  } else {
    set east_lanes_west [expr {min($east_lanes_west, [$box xMin])}]
  }
}
foreach name $staging {
  set column_west [expr {min($column_west, [[[$block findInst $name] getBBox] xMin])}]
}
set centre [expr {($west_lanes_east + $column_west) / 2}]
set halo [ord::microns_to_dbu 2.5]
fence $block xbus_south [list $centre [$core yMin] [expr {$column_west - $halo}] [expr {[$core yMin] + $depth}]] $south
fence $block xbus_north [list $centre [expr {[$core yMax] - $depth}] [expr {$east_lanes_west - $halo}] [$core yMax]] $north
utl::info FLW 920 "crossing bus: [llength $south] south and [llength $north] north registers fenced at their edges"
