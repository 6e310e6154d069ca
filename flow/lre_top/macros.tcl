# GRID
# Lane origins sit on a 0.192 um grid in y, so that their M4 and M6 pins meet
# the top's tracks in both orientations. x is on the site grid.
proc snap {value step direction} {
  set count [expr {$value / $step}]
  set count [expr {$direction eq "up" ? ceil($count - 1e-6) : floor($count + 1e-6)}]
  return [format %.3f [expr {$count * $step}]]
}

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
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1
set lanes [instances_of lre_lane]
set staging [instances_of fakeram7_64x256]
if {[llength $lanes] != 4 || [llength $staging] != 4} {
  error "top macros: found [llength $lanes] lanes and [llength $staging] staging macros, expected 4 and 4"
}

# LANES
# Two lanes either side of the spine, one channel apart. The west pair is R0 and
# the east pair MY, so every lane has its pins on the spine edge.
set lane_master [[ord::get_db] findMaster lre_lane]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set channel $::env(LRE_LANE_CHANNEL)
set west_x [snap [expr {$core_x0 + 1.08}] 0.054 up]
set east_x [snap [expr {$core_x1 - 1.08 - $lane_width}] 0.054 down]
set south_y [snap [expr {$core_y0 + 1.2}] 0.192 up]
set north_y [snap [expr {$south_y + $lane_height + $channel}] 0.192 up]
foreach {name x y orientation} [list \
    [lindex $lanes 0] $west_x $south_y R0 \
    [lindex $lanes 1] $west_x $north_y R0 \
    [lindex $lanes 2] $east_x $south_y MY \
    [lindex $lanes 3] $east_x $north_y MY] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}
set spine_west [expr {$west_x + $lane_width}]
set spine_east $east_x

# STAGING BUFFER
# One column of four from the south edge, at the east side of the spine, with
# the pins (west edge, R0) toward the spine centre, where ingest and the parser
# are placed. A column in the middle of the spine left about 45 um of logic
# on either side, and global route overflowed at its west pin edge (14,046
# against 867 here, on a newer front end).
set staging_width 33.25
set staging_height 46.8
set column_x [snap [expr {$spine_east - 4.0 - $staging_width}] 0.432 down]
set y [snap [expr {$core_y0 + 1.2}] 0.048 up]
foreach name $staging {
  place_macro -macro_name $name -location [list $column_x $y] -orientation R0
  set y [snap [expr {$y + $staging_height + 0.96}] 0.048 up]
}
