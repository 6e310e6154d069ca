# BUMP ARRAY
# 50 um pitch over the whole die, centred, VDD and VSS alternating like a
# checkerboard (VDD where column plus row is even).
set ::lre_bump_pitch 50.0
lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
set ::lre_bump_columns [expr {int(($die_x1 - $die_x0) / $::lre_bump_pitch)}]
set ::lre_bump_rows [expr {int(($die_y1 - $die_y0) / $::lre_bump_pitch)}]
set ::lre_bump_x0 [expr {$die_x0 + ($die_x1 - $die_x0 - ($::lre_bump_columns - 1) * $::lre_bump_pitch) / 2}]
set ::lre_bump_y0 [expr {$die_y0 + ($die_y1 - $die_y0 - ($::lre_bump_rows - 1) * $::lre_bump_pitch) / 2}]

proc lre_bumps {} {
  global lre_bump_pitch lre_bump_columns lre_bump_rows lre_bump_x0 lre_bump_y0
  set bumps {}
  for {set column 0} {$column < $lre_bump_columns} {incr column} {
    for {set row 0} {$row < $lre_bump_rows} {incr row} {
      set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
      lappend bumps [list [expr {$lre_bump_x0 + $column * $lre_bump_pitch}] [expr {$lre_bump_y0 + $row * $lre_bump_pitch}] $net]
    }
  }
  return $bumps
}
