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

proc lre_output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list $iterm]
    }
  }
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

# CLOCK PORT BUFFERS
# The specification's limits time every input, clocks too, as driven by a
# BUFx2. In run lane-12's tree the root buffer stood 54 um from the lane's
# clock pin and a delay buffer 71 um from it, so that the BUFx2 model drove
# both wires; in run lane-10 that gave 141 ps of slew at SS on the root and
# about 100 ps more latency at every register than a strong driver. Each port named in
# LRE_CLOCK_PORT_BUFFERS gets a BUFx12f at the pin, which then drives the
# tree's wires; the BUFx2 sees only its input pin.
if {[info exists ::env(LRE_CLOCK_PORT_BUFFERS)]} {
  set core [$block getCoreArea]
  foreach port $::env(LRE_CLOCK_PORT_BUFFERS) {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "clock tree: no port $port"
    }
    set port_net [$bterm getNet]
    set loads [llength [$port_net getITerms]]
    set bbox [[lindex [$bterm getBPins] 0] getBBox]
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    set x [expr {min(max(([$bbox xMin] + [$bbox xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$bbox yMin] + [$bbox yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    # insert_buffer appends a number to the names that it is given.
    set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [$port_net getName] \
      -buffer_name clkport_$port -net_name clkport_${port}_net]]
    if {$inst eq "NULL" || [llength [[$bterm getNet] getITerms]] != 1} {
      error "clock tree: port buffer on $port not inserted"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    utl::info FLW 921 "clock tree: $port drives [$inst getName] at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um, which drives its $loads loads"
  }
  global_connect
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source /opt/signoff/sdc.tcl
set ::lre_hung 0

# CLOCK DOMAINS
# The tree builder gives each clock gate a tree of its own and balances the
# gates against the free registers only coarsely. In run lane-10 the free
# registers saw the clock at 407.5 ps on average at SS and the window entries'
# gated registers at 482.7 ps, while each domain's own spread was about
# 10 ps; the early free registers by the spine edge then missed setup from
# the lane's inputs and the scan hops between domains needed hold buffers.
# Each domain (the registers behind one clock gate, or the free registers
# behind one root buffer) is delayed to a common target by buffers at its
# entry pin: the gate's clock input, or the root buffer's input.
proc lre_domain_entry {iterm} {
  set entry $iterm
  set net [$iterm getNet]
  for {set step 0} {$step < 40} {incr step} {
    if {$net eq "NULL"} {
      return $entry
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $entry
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst findITerm CLK]
    }
    # A domain's own delay buffers stand above its entry, which keeps its name.
    if {![lre_is_tree_buffer $inst] || [string match clkdelay_* [$inst getName]]} {
      return $entry
    }
    set entry ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set entry $input
        break
      }
    }
    if {$entry eq ""} {
      error "clock tree: tree buffer [$inst getName] without an input"
    }
    # The root of the tree builder's register tree is the free registers'
    # entry. Above it the net is shared with the clock gates' tree: in the
    # top's first tree of this pass the walk went on to a repair buffer on
    # the port's net, whose delay moved every domain alike, and the free
    # registers stayed 87 ps before the latest gated ones.
    if {[string match clkbuf_regs_* [$inst getName]]} {
      return $entry
    }
    set net [$entry getNet]
  }
  error "clock tree: no domain entry above [[$iterm getInst] getName]"
}

# Mean register latency of each domain at each corner (ps), keyed by the
# entry pin's full name: {entry iterm slow mean fast mean count n}.
proc lre_domains {} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set sums {}
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set entry [lre_domain_entry $iterm]
    set key "[[$entry getInst] getName]/[[$entry getMTerm] getName]"
    if {![dict exists $sums $key]} {
      dict set sums $key [dict create entry $entry slow 0.0 fast 0.0 count 0]
    }
    foreach corner {slow fast} {
      dict set sums $key $corner [expr {[dict get $sums $key $corner] + [dict get $corners $corner] * 1e12}]
    }
    dict set sums $key count [expr {[dict get $sums $key count] + 1}]
  }
  dict for {key sum} $sums {
    set count [dict get $sum count]
    foreach corner {slow fast} {
      dict set sums $key $corner [expr {[dict get $sum $corner] / $count}]
    }
  }
  return $sums
}

# One delay buffer ahead of an entry pin, beside it, on a net of its own.
set ::lre_delays 0
proc lre_delay_entry {entry} {
  set block [ord::get_db_block]
  set inst [$entry getInst]
  regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] all flavour
  if {![info exists flavour] || [string match ICG* [[$inst getMaster] getName]]} {
    set flavour L
  }
  set name "clkdelay_$::lre_delays"
  incr ::lre_delays
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster "BUFx4f_ASAP7_75t_$flavour"] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  set input_net [$entry getNet]
  $entry disconnect
  $entry connect $net
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  lassign [$entry getAvgXY] found x y
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
}

# Delays every domain to within half a buffer of target (ps at SS), or of the
# latest domain's mean where no target is given. Each round adds buffers to
# every domain below the target, then times them all again.
# The target is fixed before the first round: taken again each round, it
# crept up with every domain that one buffer took past it (run lane-11's first
# tree: 250 buffers, 13 ps of spread left after 16 rounds).
proc lre_balance {{target ""} {tolerance 6.0}} {
  set goal $target
  set steps {}
  for {set round 0} {$round < 16} {incr round} {
    set domains [lre_domains]
    if {$goal eq ""} {
      set goal [tcl::mathfunc::max {*}[lmap {key domain} $domains {dict get $domain slow}]]
    }
    set added 0
    dict for {key domain} $domains {
      set mean [dict get $domain slow]
      if {$mean >= $goal - $tolerance} continue
      # Each domain's step is what its last buffers gave (before the first,
      # 18 ps, a BUFx4f at SS), and as many are added as fit in the deficit.
      set step 18.0
      if {[dict exists $steps $key]} {
        lassign [dict get $steps $key] before count
        if {$mean - $before > 2.0} {
          set step [expr {($mean - $before) / $count}]
        }
      }
      set count [expr {max(1, int(($goal - $mean) / $step - 0.5))}]
      for {set index 0} {$index < $count} {incr index} {
        set entry [dict get $domain entry]
        lre_delay_entry $entry
      }
      dict set steps $key [list $mean $count]
      incr added
    }
    if {!$added} break
    estimate_parasitics -placement
  }
  set slow {}
  set fast {}
  dict for {key domain} [lre_domains] {
    lappend slow [dict get $domain slow]
    lappend fast [dict get $domain fast]
    utl::info FLW 917 [format "clock tree: domain %s, %d registers at %.1f ps (SS), %.1f ps (FF)" $key [dict get $domain count] [dict get $domain slow] [dict get $domain fast]]
  }
  utl::info FLW 916 [format "clock tree: %d domains from %.1f to %.1f ps (SS) and %.1f to %.1f ps (FF), %d delay buffers" \
    [llength $slow] [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast] $::lre_delays]
}
lre_balance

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
# free registers.
proc lre_launch_latency {inst_name} {
  set latencies {slow {} fast {}}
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
  }
  set means {}
  foreach corner {slow fast} {
    set values [dict get $latencies $corner]
    if {![llength $values]} {
      return ""
    }
    dict set means $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# Each SRAM is clocked 25 ps ahead of its write registers at both corners,
# since its inputs need 50 ps of hold at the pin and its read paths gain the
# same time. One copy of a tree buffer serves both clock pins of a macro. It
# is fed from the branch that clocks most of the write registers, from the
# input of one of the buffers on the way from their leaf to the root, so that
# the clock shares their branch. Each level is tried and timed at both
# corners, and the nearest kept. In run lane-9 copies
# fed from anywhere in the tree missed their aim by up to 110 ps at SS and
# 98 ps at FF.
set macro_lead 25.0

# The free-running tree buffers on the way from the leaf that clocks most of
# the write registers up to the root. Clock gates on the way are passed
# through their clock input, and buffers behind them are left out, so that
# the copy never sees a gated clock.
proc lre_write_branch {inst_name root_net} {
  set free {}
  foreach net [lre_tree_nets $root_net] {
    dict set free [$net getName] 1
  }
  set leaves {}
  set inputs [get_pins -quiet $inst_name/* -filter "direction == input"]
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    set clock_pin [[sta::sta_to_db_inst $cell] findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    dict incr leaves [[$driver getInst] getName]
  }
  if {![dict size $leaves]} {
    return {}
  }
  set inst [[ord::get_db_block] findInst [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]]
  set branch {}
  for {set step 0} {$step < 12 && [llength $branch] < 5} {incr step} {
    set clock_input [$inst findITerm CLK]
    if {$clock_input ne "NULL"} {
      set net [$clock_input getNet]
    } else {
      set net [lindex [lre_input_net $inst] 0]
    }
    if {$net eq "" || $net eq "NULL"} break
    # A buffer fed from the port's net is passed over, so that no copy hangs
    # its wire on the port (the clock port buffer, or the root buffer).
    if {[lre_is_tree_buffer $inst] && [dict exists $free [$net getName]] && ![lre_port_fed $inst]} {
      lappend branch $inst
    }
    if {[$net getFirstOutput] eq "NULL"} break
    set inst [[$net getFirstOutput] getInst]
  }
  return $branch
}

# Copies use a small cell of the leaf's kind and threshold voltage: a copy of
# a 24-times leaf drew 32 uW beside its twin on one rail segment, which set the
# lane's worst drop in run lane-9.
proc lre_copy_master {leaf} {
  set name [[$leaf getMaster] getName]
  regexp {_ASAP7_75t_([A-Z]+)$} $name all flavour
  set kind [expr {[regexp {^(INV|CKINV)} $name] ? "INVx5" : "BUFx6f"}]
  return [[ord::get_db] findMaster "${kind}_ASAP7_75t_$flavour"]
}

set by_macro {}
set root_nets {}
foreach entry $macro_entries {
  lassign $entry inst_name pin_name net_name
  dict lappend by_macro $inst_name $pin_name
  dict set root_nets $inst_name $net_name
}

set copies {}
set core [$block getCoreArea]
set row_margin [ord::microns_to_dbu 1.08]
dict for {inst_name pins} $by_macro {
  set aim [lre_launch_latency $inst_name]
  set branch [lre_write_branch $inst_name [$block findNet [dict get $root_nets $inst_name]]]
  if {$aim eq "" || ![llength $branch]} {
    error "clock tree: no register writes $inst_name"
  }
  set targets {}
  dict for {corner mean} $aim {
    dict set targets $corner [expr {$mean - $macro_lead}]
  }
  set macro [$block findInst $inst_name]
  set iterms {}
  foreach pin $pins {
    lappend iterms [$macro findITerm $pin]
  }
  set leaf [lindex $branch 0]
  set buffer [lre_copy_buffer [lindex [lre_output_iterm $leaf] 0] [lindex $iterms 0]]
  $buffer swapMaster [lre_copy_master $leaf]
  $buffer setPlacementStatus PLACED
  foreach iterm [lrange $iterms 1 end] {
    $iterm connect [[lindex $iterms 0] getNet]
  }
  set input [$buffer findITerm [lindex [lre_input_net $leaf] 1]]
  set pin_full "[$macro getName]/[[[lindex $iterms 0] getMTerm] getName]"

  # The copy stands just outside the macro edge that holds the clock pins,
  # off the rows at the core edge, so that the strong tree buffer above it
  # drives the long wire and the copy only the short one to the pins.
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set box [$macro getBBox]
  set gap 2700
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    set x [expr {[$box xMin] - $gap - [[$buffer getMaster] getWidth]}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }
  set y [expr {min(max($pin_y, [$core yMin] + $row_margin), [$core yMax] - $row_margin - [[$buffer getMaster] getHeight])}]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  dict set copies $inst_name [dict create branch $branch targets $targets input $input buffer $buffer pin $pin_full best "" miss 0 arrivals {}]
}

# Every copy is moved up its branch one level a round, all copies in one
# timing update, and the level with the smallest miss at either corner kept.
proc lre_feed {copy level} {
  set input [dict get $copy input]
  $input disconnect
  $input connect [lindex [lre_input_net $level] 0]
}

for {set round 0} {$round < 5} {incr round} {
  set tried 0
  dict for {name copy} $copies {
    set branch [dict get $copy branch]
    if {$round < [llength $branch]} {
      lre_feed $copy [lindex $branch $round]
      incr tried
    }
  }
  if {!$tried} break
  estimate_parasitics -placement
  dict for {name copy} $copies {
    set branch [dict get $copy branch]
    if {$round >= [llength $branch]} continue
    set miss 0.0
    set arrivals {}
    foreach corner {slow fast} {
      set arrival [lre_arrival [dict get $copy pin] $corner]
      dict set arrivals $corner $arrival
      set miss [expr {max($miss, abs($arrival - [dict get $copy targets $corner]))}]
    }
    if {[dict get $copy best] eq "" || $miss < [dict get $copy miss]} {
      dict set copies $name best [lindex $branch $round]
      dict set copies $name miss $miss
      dict set copies $name arrivals $arrivals
    }
  }
}
dict for {name copy} $copies {
  lre_feed $copy [dict get $copy best]
  set report {}
  foreach corner {slow fast} {
    lappend report [format "%s %.1f ps for %.1f" $corner [dict get $copy arrivals $corner] [dict get $copy targets $corner]]
  }
  utl::info FLW 914 "clock tree: [dict get $copy pin] fed from the input of [[dict get $copy best] getName], [join $report {, }]"
}
estimate_parasitics -placement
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
