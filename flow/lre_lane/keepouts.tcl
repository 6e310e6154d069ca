# MACROS
proc lane_macros {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1
set buffers [lane_macros fakeram_256x64]
set tables [lane_macros fakeram_256x128]
set queue [lane_macros fakeregfile_128x64]

# KEEP-OUTS
# Each macro gets a hard halo of 2 um. The pin channels get soft blockages,
# which keep logic out at global placement but let repair buffers in. They
# are drawn after the macro placer, whose area check counts them as full.
set block [ord::get_db_block]
set halo 2.0
foreach name [concat $buffers $tables $queue] {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {max([ord::dbu_to_microns [$box xMin]] - $halo, $core_x0)}]
  set y0 [expr {max([ord::dbu_to_microns [$box yMin]] - $halo, $core_y0)}]
  set x1 [expr {min([ord::dbu_to_microns [$box xMax]] + $halo, $core_x1)}]
  set y1 [expr {min([ord::dbu_to_microns [$box yMax]] + $halo, $core_y1)}]
  odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
}

proc channel_blockage {block west east} {
  set box_west [[$block findInst $west] getBBox]
  set box_east [[$block findInst $east] getBBox]
  set blockage [odb::dbBlockage_create $block [$box_west xMax] [$box_west yMin] [$box_east xMin] [$box_east yMax]]
  $blockage setSoft
}
foreach slot {0 1} {
  channel_blockage $block [lindex $buffers [expr {4 * $slot}]] [lindex $buffers [expr {4 * $slot + 1}]]
  channel_blockage $block [lindex $buffers [expr {4 * $slot + 2}]] [lindex $buffers [expr {4 * $slot + 3}]]
}
foreach pair {0 1} {
  channel_blockage $block [lindex $queue [expr {2 * $pair}]] [lindex $queue [expr {2 * $pair + 1}]]
}
