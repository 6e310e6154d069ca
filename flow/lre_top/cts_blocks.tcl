# LANE CLOCK PINS
# A lane's clock pin is driven early by the lane's own mean register latency
# (LRE_BLOCK_INSERTION, ps, written with the lane's views), so that the
# lane's registers see the clock with the top's registers.
if {![info exists ::env(LRE_BLOCK_INSERTION)] || $::env(LRE_BLOCK_INSERTION) eq ""} {
  error "clock tree: hardened blocks but no LRE_BLOCK_INSERTION"
}
proc lre_block_target {} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set register_latency [expr {[dict get $means slow] * 1e12}]
  utl::info FLW 912 "clock tree: registers at [format %.1f $register_latency] ps, lane insertion $::env(LRE_BLOCK_INSERTION) ps"
  return [expr {$register_latency - $::env(LRE_BLOCK_INSERTION)}]
}

# The earliest that the tree can clock a lane pin (ps at SS): the earliest
# internal tree buffer's output plus its wire to the pin at 0.25 ps/um, as
# lre_hang counts it.
proc lre_earliest {iterm root_net} {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set earliest ""
  foreach net [lre_tree_nets $root_net] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![lre_is_tree_buffer [$driver getInst]]} continue
    if {[lre_port_fed [$driver getInst]]} continue
    set arrival [lre_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {$arrival eq ""} continue
    lassign [$driver getAvgXY] found x y
    set arrival [expr {$arrival + 0.25 * (abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
  }
  return $earliest
}

# Where the top's registers see the clock too early for a lane pin to be
# driven ahead of them by the lane's insertion (in run top-10 the lanes were
# wanted at 66.6 ps and the earliest net was at 121.7 ps, so the lanes were
# clocked 55 ps late and hold repair took 32,642 buffers), every domain of
# the top is delayed until the latest lane pin can be met with 5 ps to spare.
set target [lre_block_target]
set latest 0.0
foreach entry $::lre_block_entries {
  lassign $entry inst_name pin_name net_name
  set earliest [lre_earliest [[$block findInst $inst_name] findITerm $pin_name] [$block findNet $net_name]]
  if {$earliest ne "" && $earliest > $latest} {
    set latest $earliest
  }
}
if {$latest + 5.0 > $target} {
  set goal [expr {$latest + 5.0 + $::env(LRE_BLOCK_INSERTION)}]
  utl::info FLW 918 [format "clock tree: lanes wanted at %.1f ps, earliest %.1f ps; the top's domains are delayed to %.1f ps" $target $latest $goal]
  lre_balance $goal
  set target [lre_block_target]
}

foreach entry $::lre_block_entries {
  lassign $entry inst_name pin_name net_name
  lre_hang [[$block findInst $inst_name] findITerm $pin_name] [$block findNet $net_name] $target 1
}
