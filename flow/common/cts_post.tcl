# MACRO CLOCK PINS
# The clock pins that cts_pre.tcl held off the tree go back on it, each
# through a buffer of its own at the pin, at the latency that the macro
# needs.
set block [ord::get_db_block]

# A buffer or inverter on a clock net is part of the tree, whether the tree
# builder or the placer's repair put it there.
proc lre_is_tree_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# Nets of a clock tree from its root, through tree buffers only, so that
# branches behind clock gates are left out.
proc lre_tree_nets {root_net} {
  set nets [list $root_net]
  set index 0
  while {$index < [llength $nets]} {
    set net [lindex $nets $index]
    incr index
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![lre_is_tree_buffer $inst]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $nets
}

proc lre_port_fed {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}

# Latest arrival at a pin at one corner (the slow one unless named), in ps.
proc lre_arrival {pin_name {corner slow}} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    set pin [sta::get_port_pin_error pin $pin_name]
  }
  sta::worst_slack_cmd max
  set latest ""
  foreach edge {rise fall} {
    dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] $edge max] {
      if {[lindex $key 1] ne $corner && [lindex $key 1] ne "default"} continue
      set time [expr {$time * 1e12}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  return $latest
}

# A copy of the tree buffer that drives the output pin driver, fed from the
# buffer's own input net, driving the clock pin iterm on a net of its own.
proc lre_copy_buffer {driver iterm} {
  set block [ord::get_db_block]
  set leaf [$driver getInst]
  lassign [lre_input_net $leaf] input_net input_name
  set name "clkbuf_macro_$::lre_hung"
  incr ::lre_hung
  set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm $input_name] connect $input_net
  [$buffer findITerm [[$driver getMTerm] getName]] connect $net
  $iterm connect $net
  return $buffer
}

proc lre_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [list [$iterm getNet] [[$iterm getMTerm] getName]]
    }
  }
}

# Copies the tree buffer whose output sees the clock nearest to target (ps),
# counting the wire to the pin at 0.25 ps/um, places the copy beside that
# buffer and feeds it from the same input net, so that the copy's input wire
# is as short as the buffer's own and only its output wire runs to the pin,
# as counted. With internal_only, buffers fed straight from the clock port
# are passed over, so that no long wire is hung on the port's net.
# Buffers within 60 um of the pin are preferred: copies 93 to 182 um away
# arrived later than the wire's count, and a far one is taken only where
# no near buffer is within 10 ps of the target.
proc lre_hang {iterm root_net target {internal_only 0}} {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_error 0
  foreach net [lre_tree_nets $root_net] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![lre_is_tree_buffer [$driver getInst]]} continue
    if {$internal_only && [lre_port_fed [$driver getInst]]} continue
    set arrival [lre_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {$arrival eq ""} continue
    lassign [$driver getAvgXY] found x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
    set error [expr {abs($arrival + 0.25 * $distance - $target)}]
    if {$distance > 60.0} {
      set error [expr {$error + 10.0}]
    }
    if {$best eq "" || $error < $best_error} {
      set best $driver
      set best_error $error
      set best_arrival $arrival
    }
  }
  if {$best eq ""} {
    error "clock tree: no tree buffer for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }

  set leaf [$best getInst]
  set buffer [lre_copy_buffer $best $iterm]
  lassign [$leaf getLocation] leaf_x leaf_y
  $buffer setLocation $leaf_x $leaf_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 914 "clock tree: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on a copy of [$leaf getName] ([format %.1f $best_arrival] ps), wanted at [format %.1f $target] ps"
}

# DELAY BUFFERS
# The tree builder delays the free-running registers to the latency of the
# clock gates' inputs, not of the registers behind the gates, which left the
# gated branches 75 ps early at FF and cost 6,000 hold buffers. Its delay
# buffers are taken out.
# Their names carry the module's path in a hierarchical netlist, so they are
# found by the database's full names.
set delay_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {(^|/)delaybuf_[0-9]+} [$inst getName]]} {
    lappend delay_buffers [sta::find_instance [$inst getName]]
  }
}
utl::info FLW 915 "clock tree: [llength $delay_buffers] delay buffers taken out"
if {[llength $delay_buffers] > 0} {
  remove_buffers {*}$delay_buffers
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source /opt/signoff/sdc.tcl
set ::lre_hung 0

set macro_entries {}
set ::lre_block_entries {}
foreach entry $::lre_macro_clocks {
  set inst [$block findInst [lindex $entry 0]]
  if {[string match fake* [[$inst getMaster] getName]]} {
    lappend macro_entries $entry
  } else {
    lappend ::lre_block_entries $entry
  }
}

# HARDENED BLOCKS
# A level with hardened blocks hangs their clock pins in a script of its own.
if {[llength $::lre_block_entries] > 0} {
  source $::env(LRE_CTS_BLOCKS_TCL)
}

# SRAMS
# An SRAM is clocked against the registers that write it: the mean latency of
# the registers in the fan-in of its inputs, at each corner. Most of these sit
# behind clock gates, whose branches come out of the tree earlier than the
# free registers. The registers' centre is returned too.
proc lre_launch_latency {inst_name} {
  set latencies {slow {} fast {}}
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  set inputs [get_pins -quiet $inst_name/* -filter "direction == input"]
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    set cell [get_full_name $cell]
    if {[sta::find_pin $cell/CLK] eq "NULL"} continue
    foreach corner {slow fast} {
      set arrival [lre_arrival $cell/CLK $corner]
      if {$arrival ne ""} {
        dict lappend latencies $corner $arrival
      }
    }
    lassign [[[ord::get_db_block] findInst $cell] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0 || [llength [dict get $latencies fast]] == 0} {
    return ""
  }
  set means {}
  foreach corner {slow fast} {
    set values [dict get $latencies $corner]
    dict set means $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return [list $means [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Each SRAM is clocked 25 ps ahead of its write registers at both corners,
# since its inputs need 50 ps of hold at the pin and its read paths gain the
# same time. One copy of a tree buffer serves both clock pins of a macro. It
# is fed from a tree net near the write registers, so that the clock shares
# their branch and its wire to the macro runs beside their data, and it
# stands just outside the macro edge that holds the clock pins, so that the
# 25 fF pins see a short wire. In run lane-9 copies fed from anywhere in the
# tree missed their aim by up to 110 ps at SS and 98 ps at FF.
set macro_lead 25.0
set ::feed_reach 30.0

# The tree buffer whose copy comes nearest both corners' targets, counting
# the wire to the pin at 0.25 ps/um (SS) and 0.15 ps/um (FF), plus the misses
# measured so far. Buffers within feed_reach of the write registers' centre
# are taken first.
proc lre_pick {pin_x pin_y reg_x reg_y root_net targets offsets} {
  set best ""
  set best_error 0
  foreach net [lre_tree_nets $root_net] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![lre_is_tree_buffer [$driver getInst]]} continue
    if {[string match clkbuf_macro_* [[$driver getInst] getName]]} continue
    lassign [$driver getAvgXY] found x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
    set reach [expr {(abs($x - $reg_x) + abs($y - $reg_y)) / 1000.0}]
    set error 0.0
    set estimates {}
    foreach {corner per_um} {slow 0.25 fast 0.15} {
      set arrival [lre_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]" $corner]
      if {$arrival eq ""} {
        set error ""
        break
      }
      set estimate [expr {$arrival + $per_um * $distance}]
      dict set estimates $corner $estimate
      set error [expr {max($error, abs($estimate + [dict get $offsets $corner] - [dict get $targets $corner]))}]
    }
    if {$error eq ""} continue
    if {$reach > $::feed_reach} {
      set error [expr {$error + 20.0 + $reach - $::feed_reach}]
    }
    if {$best eq "" || $error < $best_error} {
      set best $driver
      set best_error $error
      set best_estimates $estimates
    }
  }
  if {$best eq ""} {
    error "clock tree: no tree buffer for a macro clock pin"
  }
  return [list $best $best_estimates]
}

# Copies use a small buffer of the leaf's threshold voltage: a copy of a
# 24-times leaf drew 32 uW beside its twin on one rail segment, which set the
# lane's worst drop in run lane-9.
proc lre_copy_master {leaf} {
  regexp {_ASAP7_75t_([A-Z]+)$} [[$leaf getMaster] getName] all flavour
  return [[ord::get_db] findMaster "BUFx4f_ASAP7_75t_$flavour"]
}

set by_macro {}
foreach entry $macro_entries {
  lassign $entry inst_name pin_name net_name
  dict lappend by_macro $inst_name [list $pin_name $net_name]
}

lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1
set row_margin [ord::microns_to_dbu 1.08]
set hung {}
dict for {inst_name pins} $by_macro {
  set aim [lre_launch_latency $inst_name]
  if {$aim eq ""} {
    error "clock tree: no register writes $inst_name"
  }
  lassign $aim means reg_x reg_y
  set targets {}
  dict for {corner mean} $means {
    dict set targets $corner [expr {$mean - $macro_lead}]
  }
  set macro [$block findInst $inst_name]
  set iterms {}
  set pin_x 0
  set pin_y 0
  foreach pin $pins {
    set iterm [$macro findITerm [lindex $pin 0]]
    lappend iterms $iterm
    lassign [$iterm getAvgXY] found x y
    set pin_x [expr {$pin_x + $x / [llength $pins]}]
    set pin_y [expr {$pin_y + $y / [llength $pins]}]
  }
  set root_net [$block findNet [lindex $pins 0 1]]
  lassign [lre_pick $pin_x $pin_y $reg_x $reg_y $root_net $targets {slow 0 fast 0}] driver estimates
  set leaf [$driver getInst]
  set buffer [lre_copy_buffer $driver [lindex $iterms 0]]
  $buffer swapMaster [lre_copy_master $leaf]
  set copy_net [[lindex $iterms 0] getNet]
  foreach iterm [lrange $iterms 1 end] {
    $iterm connect $copy_net
  }
  set input_name [lindex [lre_input_net $leaf] 1]

  set box [$macro getBBox]
  set gap 2700
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    set x [expr {[$box xMin] - $gap - [[$buffer getMaster] getWidth]}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }
  set y [expr {min(max($pin_y, [ord::microns_to_dbu $core_y0] + $row_margin), [ord::microns_to_dbu $core_y1] - $row_margin - [[$buffer getMaster] getHeight])}]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  lappend hung [list [lindex $iterms 0] $buffer $input_name $root_net $targets $estimates $pin_x $pin_y $reg_x $reg_y [$leaf getName]]
}
estimate_parasitics -placement

# MEASURED CORRECTION
# A copy whose pin misses its target by more than 5 ps at either corner is
# fed from another tree net, with the misses added to the estimates.
foreach pass {1 2 3} {
  set moved 0
  set next {}
  foreach item $hung {
    lassign $item iterm buffer input_name root_net targets estimates pin_x pin_y reg_x reg_y leaf_name
    set pin_full "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set offsets {}
    set miss 0.0
    foreach corner {slow fast} {
      set actual [lre_arrival $pin_full $corner]
      dict set offsets $corner [expr {$actual - [dict get $estimates $corner]}]
      set miss [expr {max($miss, abs($actual - [dict get $targets $corner]))}]
    }
    if {$miss > 5.0} {
      lassign [lre_pick $pin_x $pin_y $reg_x $reg_y $root_net $targets $offsets] driver new_estimates
      if {[[$driver getInst] getName] ne $leaf_name} {
        lassign [lre_input_net [$driver getInst]] input_net name
        set input [$buffer findITerm $input_name]
        $input disconnect
        $input connect $input_net
        set leaf_name [[$driver getInst] getName]
        set estimates $new_estimates
        incr moved
      }
    }
    lappend next [list $iterm $buffer $input_name $root_net $targets $estimates $pin_x $pin_y $reg_x $reg_y $leaf_name]
  }
  set hung $next
  estimate_parasitics -placement
  utl::info FLW 916 "clock tree: correction pass $pass moved $moved macro clock copies"
}
foreach item $hung {
  lassign $item iterm buffer input_name root_net targets estimates pin_x pin_y reg_x reg_y leaf_name
  set pin_full "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set report {}
  foreach corner {slow fast} {
    lappend report [format "%s %.1f ps for %.1f" $corner [lre_arrival $pin_full $corner] [dict get $targets $corner]]
  }
  utl::info FLW 914 "clock tree: $pin_full fed from the input of $leaf_name, [join $report {, }]"
}
utl::info FLW 911 "clock tree: $::lre_hung macro clock pins on their own buffers"
global_connect
estimate_parasitics -placement

# TIMING REPAIR
# The port budgets follow the built tree, so the constraints are read again
# with propagated clocks before setup and hold are repaired.
read_sdc $::env(LRE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 40
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
