# PIN GROUPS
# Every pin is on the east edge, which faces the spine. Dispatch enters at the
# north end on M6, over the record queue, whose macros block M1 to M4 there.
# The clock is at mid height, the page port runs along the middle band below
# it, and watermark, status, memory test, reset and scan lie at the south
# end. Elsewhere pins alternate between M4 and M6 on every second track.
set die [ord::get_die_area]
set east [lindex $die 2]
set middle [expr {([lindex $die 1] + [lindex $die 3]) / 2}]

proc lane_ports {patterns} {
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

# Slots from north to south: {y layer}
proc edge_slots {y_low y_high layers} {
  set slots {}
  foreach {layer offset pitch} $layers {
    for {set y [expr {$offset + ceil(($y_low - $offset) / $pitch) * $pitch}]} {$y <= $y_high} {set y [expr {$y + $pitch}]} {
      lappend slots [list [format %.3f $y] $layer]
    }
  }
  return [lsort -real -decreasing -index 0 $slots]
}

proc place_group {names y_low y_high east {layers {M4 0.012 0.096 M6 0.016 0.128}}} {
  set slots [edge_slots $y_low $y_high $layers]
  set count [llength $names]
  if {$count > [llength $slots]} {
    error "pins: $count pins do not fit between $y_low and $y_high um ([llength $slots] slots)"
  }
  set step [expr {double([llength $slots]) / $count}]
  set index 0
  foreach name $names {
    lassign [lindex $slots [expr {int($index * $step)}]] y layer
    set height [expr {$layer eq "M4" ? 0.024 : 0.032}]
    place_pin -pin_name $name -layer $layer -location [list $east $y] -pin_size [list 0.24 $height] -force_to_die_boundary
    incr index
  }
}

place_group [lane_ports {disp_valid disp_head disp_flush disp_wcredit disp_qcredit disp_data[*]}] 88 152 $east {M6 0.016 0.128}
place_group [lane_ports {pp_req_* pp_wcredit pp_wvalid pp_wdone pp_wdata[*] pp_rvalid pp_rlast pp_rdata[*]}] 36 76 $east
place_group [lane_ports {wm_valid wm_lsn[*] sts_* bist_start bist_done bist_fail[*]}] 23 34 $east
place_group [lane_ports {rst_n scan_en test_mode scan_in[*] scan_out[*]}] 4 21 $east

# CLOCK PIN
# The clock enters at mid height, where the top's trunk meets the lane.
place_pin -pin_name clk -layer M4 -location [list $east $middle] -pin_size {0.24 0.024} -force_to_die_boundary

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
