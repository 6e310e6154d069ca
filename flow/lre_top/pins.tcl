# PIN GROUPS
# South and north pins lie across the spine, between the lanes, on M5 and M7.
# The clock and the core reset enter on the spine centre line. West pins enter
# through the channel between the two west lanes, on M4 and M6, and run east
# along it to the units at the west side of the spine.
set die [ord::get_die_area]
lassign $die die_x0 die_y0 die_x1 die_y1
set lane_master [[ord::get_db] findMaster lre_lane]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set channel $::env(LRE_LANE_CHANNEL)
set spine_west [expr {$die_x0 + 2.16 + $lane_width}]
set spine_east [expr {$die_x1 - 2.16 - $lane_width}]
set centre [expr {($spine_west + $spine_east) / 2}]
set channel_south [expr {2.304 + $lane_height}]
set channel_north [expr {$channel_south + $channel}]

proc top_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Slots along one edge: {position layer}, each layer on every step-th track.
proc edge_slots {low high layers step} {
  set slots {}
  foreach {layer offset pitch} $layers {
    set spacing [expr {$pitch * $step}]
    for {set at [expr {$offset + ceil(($low - $offset) / $spacing) * $spacing}]} {$at <= $high} {set at [expr {$at + $spacing}]} {
      lappend slots [list [format %.3f $at] $layer]
    }
  }
  return [lsort -real -index 0 $slots]
}

proc place_group {names side low high step} {
  lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
  if {$side in {south north}} {
    set layers {M5 0.012 0.048 M7 0.016 0.064}
  } else {
    set layers {M4 0.012 0.048 M6 0.016 0.064}
  }
  set slots [edge_slots $low $high $layers $step]
  set count [llength $names]
  if {$count > [llength $slots]} {
    error "pins: $count $side pins do not fit between $low and $high um ([llength $slots] slots)"
  }
  set spacing [expr {double([llength $slots]) / $count}]
  set index 0
  foreach name $names {
    lassign [lindex $slots [expr {int($index * $spacing)}]] at layer
    set width [expr {$layer in {M4 M5} ? 0.024 : 0.032}]
    switch $side {
      south { set location [list $at $die_y0]; set size [list $width 0.24] }
      north { set location [list $at $die_y1]; set size [list $width 0.24] }
      west  { set location [list $die_x0 $at]; set size [list 0.24 $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# SOUTH
set log [top_ports {log_tvalid log_tready log_tdata[*]}]
set xbus_in [top_ports {xbus_in_valid xbus_in_data[*]}]
place_group $log south [expr {$spine_west + 2}] [expr {$centre - 2}] 2
place_group $xbus_in south [expr {$centre + 2}] [expr {$spine_east - 2}] 2
place_pin -pin_name clk -layer M5 -location [list $centre $die_y0] -pin_size {0.024 0.24} -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$centre + 1.0}] $die_y0] -pin_size {0.024 0.24} -force_to_die_boundary

# NORTH
set dram [top_ports {dram_*}]
set xbus_out [top_ports {xbus_out_valid xbus_out_data[*]}]
place_group $dram north [expr {$spine_west + 2}] [expr {$centre - 1}] 2
place_group $xbus_out north [expr {$centre + 1}] [expr {$spine_east - 2}] 2

# WEST
set west [top_ports {pclk presetn apb_* wmark_valid wmark_lsn[*] tck tms tdi tdo trst_n scan_en test_mode scan_in[*] scan_out[*]}]
place_group $west west [expr {$channel_south + 0.3}] [expr {$channel_north - 0.3}] 1

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: no place for [join $unplaced]"
}
