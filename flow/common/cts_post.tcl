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

# Latest arrival at a pin at the slow corner, in ps.
proc lre_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    set pin [sta::get_port_pin_error pin $pin_name]
  }
  sta::worst_slack_cmd max
  set latest ""
  foreach edge {rise fall} {
    dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] $edge max] {
      if {[lindex $key 1] ne "slow" && [lindex $key 1] ne "default"} continue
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
# the registers in the fan-in of its inputs. Most of these sit behind clock
# gates, whose branches come out of the tree earlier than the free registers.
proc lre_launch_latency {inst_name} {
  set latencies {}
  set inputs [get_pins -quiet $inst_name/* -filter "direction == input"]
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    set cell [get_full_name $cell]
    if {[sta::find_pin $cell/CLK] eq "NULL"} continue
    set arrival [lre_arrival $cell/CLK]
    if {$arrival ne ""} {
      lappend latencies $arrival
    }
  }
  if {[llength $latencies] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}

# Each SRAM is clocked 25 ps ahead of its write registers, since its inputs
# need 50 ps of hold at the pin and its read paths gain the same time. The
# copy of the tree buffer stands just outside the macro edge that holds the
# clock pin, so that the long wire is the copy's input and the 25 fF pin sees
# a short one. Beside the tree buffer, the wire to the pin cost up to 110 ps
# more than counted (run lane-8).
set macro_lead 25.0

proc lre_pick {pin_x pin_y root_net target offset} {
  set best ""
  set best_error 0
  foreach net [lre_tree_nets $root_net] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![lre_is_tree_buffer [$driver getInst]]} continue
    if {[string match clkbuf_macro_* [[$driver getInst] getName]]} continue
    set arrival [lre_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {$arrival eq ""} continue
    lassign [$driver getAvgXY] found x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
    set estimate [expr {$arrival + 0.25 * $distance + $offset}]
    set error [expr {abs($estimate - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $driver
      set best_error $error
      set best_estimate $estimate
    }
  }
  if {$best eq ""} {
    error "clock tree: no tree buffer for a macro clock pin"
  }
  return [list $best [expr {$best_estimate - $offset}]]
}

set hung {}
foreach entry $macro_entries {
  lassign $entry inst_name pin_name net_name
  set target [lre_launch_latency $inst_name]
  if {$target eq ""} {
    error "clock tree: no register writes $inst_name"
  }
  set target [expr {$target - $macro_lead}]
  set macro [$block findInst $inst_name]
  set iterm [$macro findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set root_net [$block findNet $net_name]
  lassign [lre_pick $pin_x $pin_y $root_net $target 0] driver estimate
  set leaf [$driver getInst]
  set buffer [lre_copy_buffer $driver $iterm]
  set input_name [lindex [lre_input_net $leaf] 1]

  set box [$macro getBBox]
  set gap 2700
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    set x [expr {[$box xMin] - $gap - [[$leaf getMaster] getWidth]}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  lappend hung [list $iterm $buffer $input_name $root_net $target $estimate $pin_x $pin_y [$leaf getName]]
}
estimate_parasitics -placement

# MEASURED CORRECTION
# A copy whose pin misses its target by more than 5 ps is fed from another
# tree net, with the miss added to the estimate. Two passes do not settle
# every copy (38 ps early to 43 ps late in the lane).
foreach pass {1 2} {
  set moved 0
  set next {}
  foreach item $hung {
    lassign $item iterm buffer input_name root_net target estimate pin_x pin_y leaf_name
    set actual [lre_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {abs($actual - $target) > 5.0} {
      lassign [lre_pick $pin_x $pin_y $root_net $target [expr {$actual - $estimate}]] driver new_estimate
      if {[[$driver getInst] getName] ne $leaf_name} {
        lassign [lre_input_net [$driver getInst]] input_net name
        set input [$buffer findITerm $input_name]
        $input disconnect
        $input connect $input_net
        set leaf_name [[$driver getInst] getName]
        set estimate $new_estimate
        incr moved
      }
    }
    lappend next [list $iterm $buffer $input_name $root_net $target $estimate $pin_x $pin_y $leaf_name]
  }
  set hung $next
  estimate_parasitics -placement
  utl::info FLW 916 "clock tree: correction pass $pass moved $moved macro clock copies"
}
foreach item $hung {
  lassign $item iterm buffer input_name root_net target estimate pin_x pin_y leaf_name
  set pin_full "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  utl::info FLW 914 "clock tree: $pin_full fed beside the pin from the input of $leaf_name, [format %.1f [lre_arrival $pin_full]] ps, wanted at [format %.1f $target] ps"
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
