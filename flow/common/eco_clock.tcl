# CLOCK LEAVES OF THE ECO
# Sourced by eco.tcl in its repair session, after the extracted parasitics
# are read. A tree buffer whose registers see a slow clock edge (a clock pin's
# slew over LRE_ECO_CLOCK_SLEW ps) or a late one (more than
# LRE_ECO_CLOCK_LATE ps after the mean arrival of the clock's registers, at
# the slow corner) gets a copy, fed from the buffer's own input net, placed
# among those registers and driving them. Where more than half of the net's
# registers are flagged, the copy takes the half farthest from the buffer.
#
# Run lane-14's sign-off found both: a leaf of u_check's compare clock whose
# far three registers saw 170.6 ps of slew at TT (the limit is 60 ps), and a
# leaf of the register tree whose 80 ps at FF put 14 input registers 71 ps
# after the mean (the limit for port registers is 50 ps).

# The clock arrivals come from the helper that the level's SDC sources for its
# port budgets; the database's own SDC, written by the flow, does not.
if {[info commands ::clock_arrival::measure] eq ""} {
  source /opt/signoff/sdc.tcl
}

proc eco_clock_split {clock slew_limit late_limit} {
  set block [ord::get_db_block]
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means slow]} {
    error "eco: $clock has no propagated latency at the slow corner"
  }
  set mean [dict get $means slow]

  # Register clock pins over either bound, by the net that drives them.
  set flagged {}
  dict for {pin corners} $pins {
    if {![dict exists $corners slow]} continue
    set late [expr {([dict get $corners slow] - $mean) * 1e12}]
    set slew [get_property $pin slew_max]
    if {$slew <= $slew_limit && $late <= $late_limit} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    dict lappend flagged [[$iterm getNet] getName] $iterm
  }

  set copies 0
  dict for {net_name iterms} $flagged {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      utl::warn FLW 935 "eco: clock net $net_name is not driven by a tree buffer, left as it is"
      continue
    }
    set buffer [$driver getInst]
    set input ""
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} {
        lappend loads $iterm
      }
    }
    # More than half of the loads flagged: the farther half moves instead,
    # since a copy that takes nearly all of them only moves the problem.
    if {2 * [llength $iterms] > [llength $loads]} {
      lassign [$buffer getLocation] bx by
      set ranked {}
      foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        lappend ranked [list [expr {abs($x - $bx) + abs($y - $by)}] $iterm]
      }
      set ranked [lsort -integer -decreasing -index 0 $ranked]
      set iterms {}
      foreach entry [lrange $ranked 0 [expr {[llength $ranked] / 2 - 1}]] {
        lappend iterms [lindex $entry 1]
      }
    }
    if {[llength $iterms] == 0} continue

    set copy_name "clkbuf_eco_$copies"
    set copy [odb::dbInst_create $block [$buffer getMaster] $copy_name]
    set copy_net [odb::dbNet_create $block "${copy_name}_net"]
    $copy_net setSigType CLOCK
    foreach iterm [$copy getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [$input getNet]
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $copy_net
      }
    }
    set sx 0
    set sy 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]
    $copy setPlacementStatus PLACED
    utl::info FLW 934 "eco: [llength $iterms] of [llength $loads] clock pins on $net_name moved to $copy_name"
    incr copies
  }
  return $copies
}
