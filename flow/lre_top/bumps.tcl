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

# Feed points of one bump: five points 4 um apart along every M9 strap of
# the bump's net whose centre lies under its 16 um pad. straps is a dict of
# {x0 x1 y0 y1} boxes in um by net.
proc lre_bump_points {bump straps {pad 8.0}} {
  lassign $bump x y net
  set points {}
  foreach strap [expr {[dict exists $straps $net] ? [dict get $straps $net] : {}}] {
    lassign $strap x0 x1 y0 y1
    set centre [expr {($x0 + $x1) / 2}]
    if {$y < $y0 - $pad || $y > $y1 + $pad || abs($centre - $x) > $pad} continue
    set placed {}
    foreach offset {-8.0 -4.0 0.0 4.0 8.0} {
      set point_y [expr {min(max($y + $offset, $y0), $y1)}]
      if {$point_y in $placed} continue
      lappend placed $point_y
      lappend points [list $centre $point_y]
    }
  }
  return $points
}

# M9 straps of VDD and VSS in the block, as lre_bump_points wants them.
proc lre_m9_straps {block} {
  set straps {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
        dict lappend straps $net [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
          [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
  return $straps
}
