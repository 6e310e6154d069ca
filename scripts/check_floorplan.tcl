# FLOORPLAN AND SCAN TARGETS
# openroad -exit scripts/check_floorplan.tcl with LRE_CHECK_ODB (placed
# database), LRE_CHECK_TARGETS (the level's targets.tcl) and LRE_CHECK_CONFIG
# (the level's config.mk). Prints one line per check and exits 1 on any
# failure, or when a check cannot be made.
set failures 0
proc result {ok text} {
  global failures
  puts [expr {$ok ? "PASS" : "FAIL"}]\ $text
  if {!$ok} {
    incr failures
  }
}

foreach name {LRE_CHECK_ODB LRE_CHECK_TARGETS LRE_CHECK_CONFIG} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL $name is not set or names no file"
    exit 1
  }
}
source $::env(LRE_CHECK_TARGETS)
read_db $::env(LRE_CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Database names escape brackets; patterns are matched against plain names.
proc plain {name} {
  return [string map {\\ ""} $name]
}

# ROUTING LAYERS
set config [read [open $::env(LRE_CHECK_CONFIG)]]
set configured ""
regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> configured
result [expr {$configured eq $max_layer}] "flow routes up to $max_layer (config.mk: '$configured')"
set max_level [[$tech findLayer $max_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {([$bterm getSigType] in {POWER GROUND} && [$box getTechLayer] ne [$tech findLayer $supply_layer]) ||
          ([$bterm getSigType] ni {POWER GROUND} && $level > $max_level)} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
result [expr {![llength $high_pins]}] "signal pins at or below $max_layer, supply pins on $supply_layer ([llength [lsort -unique $high_pins]] off: [lrange [lsort -unique $high_pins] 0 4])"

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} continue
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
result [expr {$unplaced == 0}] "every instance placed ($unplaced unplaced)"
set utilization [expr {$used / $core_area}]
lassign $utilization_range low high
result [expr {$utilization >= $low && $utilization <= $high}] [format "utilization %.1f%% within %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]

# PIN SIDES
set die [$block getDieArea]
proc side_of {box die} {
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}
set wrong {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set expected ""
  foreach {pattern side} $pin_sides {
    if {[string match $pattern [plain [$bterm getName]]]} {
      set expected $side
      break
    }
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend wrong "[$bterm getName] (no pin)"
    continue
  }
  set actual [side_of [[lindex $bpins 0] getBBox] $die]
  if {$actual ne $expected} {
    lappend wrong "[$bterm getName] ($actual, not $expected)"
  }
  incr checked
}
result [expr {![llength $wrong]}] "$checked pins on their sides ([llength $wrong] wrong: [lrange $wrong 0 4])"

# MACROS AND KEEP-OUTS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result [expr {[llength $macros] == $macro_count}] "[llength $macros] macros, $macro_count expected"
set wrong {}
foreach inst $macros {
  set expected ""
  foreach {pattern orientation} $macro_orientations {
    if {[string match $pattern [plain [$inst getName]]]} {
      set expected $orientation
      break
    }
  }
  if {[$inst getOrient] ne $expected || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend wrong "[$inst getName] ([$inst getOrient] [$inst getPlacementStatus], not $expected fixed)"
  }
}
result [expr {![llength $wrong]}] "macro orientations as designed, fixed ([llength $wrong] wrong: [lrange $wrong 0 2])"

set bare {}
foreach inst $macros {
  set box [$inst getBBox]
  set covered 0
  foreach blockage [$block getBlockages] {
    set keepout [$blockage getBBox]
    if {![$blockage isSoft] && [$keepout xMin] < [$box xMin] && [$keepout xMax] > [$box xMax] &&
        [$keepout yMin] <= [$box yMin] && [$keepout yMax] >= [$box yMax]} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    lappend bare [$inst getName]
  }
}
result [expr {![llength $bare]}] "every macro inside a hard keep-out ([llength $bare] without: [lrange $bare 0 2])"
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
result [expr {$soft >= $soft_channels}] "$soft soft channel blockages, at least $soft_channels expected"

# OUTLINE
# At a level with hardened lanes: the die's aspect and area, the channel
# between stacked lanes, and the spine's utilization (its own cells, taps
# included, over the spine's placeable area between the lanes, outside hard
# keep-outs).
if {[info exists aspect_range]} {
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_master} {
      lappend lanes $inst
    }
  }
  result [expr {[llength $lanes] == 4}] "[llength $lanes] lanes of $lane_master, 4 expected"
  set die_w [um [$die dx]]
  set die_h [um [$die dy]]
  set aspect [expr {$die_w / $die_h}]
  lassign $aspect_range low high
  result [expr {$aspect >= $low && $aspect <= $high}] [format "die %.3f x %.3f um, aspect %.3f within %.2f to %.2f" $die_w $die_h $aspect $low $high]
  result [expr {$die_w * $die_h <= $max_die_area}] [format "die area %.0f um2, at most %.0f" [expr {$die_w * $die_h}] $max_die_area]

  set channels {}
  set spine_x0 ""
  set spine_x1 ""
  foreach inst $lanes {
    set box [$inst getBBox]
    foreach other $lanes {
      set upper [$other getBBox]
      if {[$upper xMin] == [$box xMin] && [$upper yMin] > [$box yMax]} {
        lappend channels [um [expr {[$upper yMin] - [$box yMax]}]]
      }
    }
    if {[$box xMin] < [$die xCenter]} {
      set spine_x0 [expr {$spine_x0 eq "" ? [$box xMax] : max($spine_x0, [$box xMax])}]
    } else {
      set spine_x1 [expr {$spine_x1 eq "" ? [$box xMin] : min($spine_x1, [$box xMin])}]
    }
  }
  set widest [expr {[llength $channels] ? [tcl::mathfunc::max {*}$channels] : -1}]
  result [expr {[llength $channels] == 2 && $widest <= $max_channel}] "[llength $channels] channels between stacked lanes, widest [format %.3f $widest] um, at most $max_channel"

  if {$spine_x0 eq "" || $spine_x1 eq "" || $spine_x1 <= $spine_x0} {
    result 0 "no spine between the west and east lanes"
  } else {
    set spine_area [expr {[um [expr {$spine_x1 - $spine_x0}]] * [um [$core dy]]}]
    # Hard keep-outs clipped to the spine, their union taken slab by slab,
    # since halos of neighbouring macros overlap.
    set boxes {}
    set edges [list $spine_x0 $spine_x1]
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft]} continue
      set box [$blockage getBBox]
      set x0 [expr {max([$box xMin], $spine_x0)}]
      set x1 [expr {min([$box xMax], $spine_x1)}]
      set y0 [expr {max([$box yMin], [$core yMin])}]
      set y1 [expr {min([$box yMax], [$core yMax])}]
      if {$x1 > $x0 && $y1 > $y0} {
        lappend boxes [list $x0 $y0 $x1 $y1]
        lappend edges $x0 $x1
      }
    }
    set edges [lsort -integer -unique $edges]
    set kept_out 0.0
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
      set spans {}
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 <= $left && $x1 >= $right} {
          lappend spans [list $y0 $y1]
        }
      }
      set covered 0
      set reach ""
      foreach span [lsort -integer -index 0 $spans] {
        lassign $span y0 y1
        if {$reach eq "" || $y0 > $reach} {
          set covered [expr {$covered + $y1 - $y0}]
          set reach $y1
        } elseif {$y1 > $reach} {
          set covered [expr {$covered + $y1 - $reach}]
          set reach $y1
        }
      }
      set kept_out [expr {$kept_out + [um [expr {$right - $left}]] * [um $covered]}]
    }
    set cells 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]} continue
      set cells [expr {$cells + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set placeable [expr {$spine_area - $kept_out}]
    set spine_utilization [expr {$cells / $placeable}]
    result [expr {$spine_utilization <= $max_spine_utilization}] [format "spine utilization %.1f%% (%.0f um2 of cells on %.0f um2), at most %.0f%%" \
      [expr {100 * $spine_utilization}] $cells $placeable [expr {100 * $max_spine_utilization}]]
  }
}

# SCAN CHAINS
# Each chain is followed from its scan_in port through SI pins and QN nets to
# its scan_out port. Buffers on the way are passed through.
proc next_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[next_loads [$out getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

set on_chain 0
set complete 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set bterm [$block findBTerm "$scan_port_in\[[expr {$chain + $scan_first}]\]"]
  set expected_out "$scan_port_out\[[expr {$chain + $scan_first}]\]"
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    result 0 "chain $chain: no scan input port"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set ended ""
  while {$length < 100000} {
    set loads [next_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $flops] == 1} {
      set inst [lindex $flops 0 1]
      incr length
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} break
      continue
    }
    foreach port $ports {
      set ended [lindex $port 1]
      if {$ended eq $expected_out} break
    }
    break
  }
  incr on_chain $length
  set ok [expr {$length > 0 && $ended eq $expected_out}]
  if {$ok} {
    incr complete
  } else {
    result 0 "chain $chain: $length flops, ends at '$ended', not $expected_out"
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
result [expr {$complete == $chains}] "$complete of $chains chains stitched from scan_in to scan_out"
result [expr {$on_chain == $scan_flops && $scan_flops > 0}] "$on_chain of $scan_flops scan flops on a chain"

puts [expr {$failures ? "FLOORPLAN CHECK FAIL ($failures)" : "FLOORPLAN CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
