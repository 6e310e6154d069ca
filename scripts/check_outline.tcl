# OUTLINE TARGETS
# tclsh scripts/check_outline.tcl LANE_CONFIG TOP_CONFIG TOP_TARGETS STAGING_LEF
# Holds the outline that the flow's settings draw to the specification's
# floorplan targets before anything is placed: the lane's share of its core
# at the placed cell area of the targets, the die's aspect and area, the
# channel between stacked lanes, and the spine's utilization at the top's
# cell area after the tree. The placed databases are held to the same
# targets by check_floorplan.tcl.
set failures 0
proc result {ok text} {
  global failures
  puts [expr {$ok ? "PASS" : "FAIL"}]\ $text
  if {!$ok} {
    incr failures
  }
}

proc setting {file name} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp -line "^export $name\\s*=\\s*(.+)\$" $text -> value]} {
    puts "FAIL $file sets no $name"
    exit 1
  }
  return [string trim $value]
}

if {[llength $argv] != 4} {
  puts "FAIL usage: check_outline.tcl LANE_CONFIG TOP_CONFIG TOP_TARGETS STAGING_LEF"
  exit 1
}
lassign $argv lane_config top_config top_targets staging_lef
foreach file $argv {
  if {![file readable $file]} {
    puts "FAIL $file is missing"
    exit 1
  }
}
source $top_targets
foreach name {aspect_range max_die_area max_channel max_spine_utilization lane_cells_um2 lane_macros_um2 lane_utilization_range spine_cells_um2} {
  if {![info exists $name]} {
    puts "FAIL $top_targets sets no $name"
    exit 1
  }
}

# LANE
lassign [setting $lane_config DIE_AREA] lane_x0 lane_y0 lane_x1 lane_y1
lassign [setting $lane_config CORE_AREA] core_x0 core_y0 core_x1 core_y1
set lane_w [expr {$lane_x1 - $lane_x0}]
set lane_h [expr {$lane_y1 - $lane_y0}]
set lane_core [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {($lane_cells_um2 + $lane_macros_um2) / $lane_core}]
lassign $lane_utilization_range low high
result [expr {$utilization >= $low && $utilization <= $high}] [format "lane %.3f x %.3f um, %.1f%% of its core at %.0f um2 of cells, within %.1f%% to %.1f%%" \
  $lane_w $lane_h [expr {100 * $utilization}] $lane_cells_um2 [expr {100 * $low}] [expr {100 * $high}]]

# DIE
lassign [setting $top_config DIE_AREA] die_x0 die_y0 die_x1 die_y1
lassign [setting $top_config CORE_AREA] top_x0 top_y0 top_x1 top_y1
set channel [setting $top_config LRE_LANE_CHANNEL]
set die_w [expr {$die_x1 - $die_x0}]
set die_h [expr {$die_y1 - $die_y0}]
set aspect [expr {$die_w / $die_h}]
lassign $aspect_range low high
result [expr {$aspect >= $low && $aspect <= $high}] [format "die %.3f x %.3f um, aspect %.3f within %.2f to %.2f" $die_w $die_h $aspect $low $high]
result [expr {$die_w * $die_h <= $max_die_area}] [format "die area %.0f um2, at most %.0f" [expr {$die_w * $die_h}] $max_die_area]
result [expr {$channel <= $max_channel}] "channel between stacked lanes $channel um, at most $max_channel"
set stack [expr {1.2 + 2 * $lane_h + $channel}]
result [expr {$stack <= $top_y1 - $top_y0}] [format "two lanes and the channel take %.3f of the core's %.3f um" $stack [expr {$top_y1 - $top_y0}]]

# SPINE
# Between the lanes, which stand 1.08 um inside the core, less the lanes' 2 um
# halos beside them and the staging column of four macros 0.96 um apart, which
# starts 1.2 um above the core edge, with its 2 um halo.
set stream [open $staging_lef]
set lef [read $stream]
close $stream
if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $lef -> staging_w staging_h]} {
  puts "FAIL no SIZE in $staging_lef"
  exit 1
}
set spine_w [expr {($top_x1 - $top_x0) - 2 * (1.08 + $lane_w)}]
set core_h [expr {$top_y1 - $top_y0}]
set column_h [expr {4 * $staging_h + 3 * 0.96}]
set placeable [expr {$spine_w * $core_h - 4 * 2.0 * ($lane_h + 4.0) - ($staging_w + 4.0) * (1.2 + $column_h + 2.0)}]
set spine_utilization [expr {$spine_cells_um2 / $placeable}]
result [expr {$spine_utilization <= $max_spine_utilization}] [format "spine %.1f um wide, %.0f um2 placeable, %.1f%% at %.0f um2 of cells, at most %.0f%%" \
  $spine_w $placeable [expr {100 * $spine_utilization}] $spine_cells_um2 [expr {100 * $max_spine_utilization}]]

exit [expr {$failures ? 1 : 0}]
