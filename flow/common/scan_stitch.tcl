# SCAN CHAINS
# LRE_SCAN_DOMAINS lists each clock with its number of chains, in the order of
# the scan ports from bit LRE_SCAN_FIRST on. Flops of one clock are cut into bands by height, and each
# band is walked as a serpentine that starts and ends at the spine side, so
# chains stay short and never mix clocks.
set block [ord::get_db_block]
set die [ord::get_die_area]
set spine_side $::env(LRE_SCAN_SPINE)
set sync_first_stage $::env(LRE_SYNC_FIRST_STAGE)

proc flop_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The clock gate that drives a flop, or an empty string for a free-running
# flop.
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set gate [$driver getInst]
  if {[string match ICG* [[$gate getMaster] getName]]} {
    return [$gate getName]
  }
  return ""
}

# Serpentine order inside one band: an even number of tracks, so the walk
# returns to the side where it began. In a track the flops of one clock gate
# follow each other, placed at their mean x among the free-running flops.
# A hop between two gates' branches needs hold buffers for the spread of
# their latencies, and a chain in plain x order crossed branches at most hops.
proc band_order {flops tracks from_east} {
  set by_y {}
  foreach inst $flops {
    lassign [flop_center $inst] x y
    lappend by_y [list $inst $x $y]
  }
  set by_y [lsort -integer -decreasing -index 2 $by_y]
  set per_track [expr {int(ceil([llength $by_y] / double($tracks)))}]
  set order {}
  for {set track 0} {$track < $tracks} {incr track} {
    set slice [lrange $by_y [expr {$track * $per_track}] [expr {($track + 1) * $per_track - 1}]]
    set direction [expr {($track % 2 == 0) == $from_east ? "-decreasing" : "-increasing"}]

    set pieces {}
    set gated [dict create]
    foreach item $slice {
      set gate [clock_gate [lindex $item 0]]
      if {$gate eq ""} {
        lappend pieces [list [lindex $item 1] [list $item]]
      } else {
        dict lappend gated $gate $item
      }
    }
    dict for {gate members} $gated {
      set sum 0.0
      foreach item $members {
        set sum [expr {$sum + [lindex $item 1]}]
      }
      lappend pieces [list [expr {$sum / [llength $members]}] $members]
    }

    foreach piece [lsort -real $direction -index 0 $pieces] {
      foreach item [lsort -integer $direction -index 1 [lindex $piece 1]] {
        lappend order [lindex $item 0]
      }
    }
  }
  return $order
}

# The net that the chain's first flop reads: the port buffer's output where
# one was inserted, else the port's own net.
proc scan_input_net {block port} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
    return $net
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            return [$out getNet]
          }
        }
      }
    }
  }
  return $net
}

# The scan output leaves the RTL tied low. The tie is cut off and the port
# (or its output buffer) is driven from the chain's last flop.
proc drive_scan_output {block port source_net} {
  set net [[$block findBTerm $port] getNet]
  set drivers {}
  if {$net ne "NULL"} {
    set drivers [$net getITerms]
  }
  foreach iterm $drivers {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          $input disconnect
          $input connect $source_net
        }
      }
      return
    }
    $iterm disconnect
  }

  # Where the flow left the port without a buffer (its tie was shared with
  # other ports), one is added beside the pin, so that no port meets a flop.
  set bterm [$block findBTerm $port]
  $bterm disconnect
  regsub -all {[^0-9]} $port {} index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$index"]
  set output [odb::dbNet_create $block "scan_out_net_$index"]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $output
  $bterm connect $output
  set pin [$bterm getBBox]
  lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1
  set x [expr {min(max([ord::dbu_to_microns [$pin xMin]], $core_x0), $core_x1 - 1.0)}]
  set y [expr {min(max([ord::dbu_to_microns [$pin yMin]], $core_y0), $core_y1 - 1.0)}]
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  incr ::scan_port_buffers
}
set ::scan_port_buffers 0

set chain 0
set first_port [expr {[info exists ::env(LRE_SCAN_FIRST)] ? $::env(LRE_SCAN_FIRST) : 0}]
set stitched 0
foreach {clock count} $::env(LRE_SCAN_DOMAINS) {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  if {![llength $flops]} {
    error "scan stitch: no scan flops on $clock"
  }

  set by_y {}
  foreach inst $flops {
    lassign [flop_center $inst] x y
    lappend by_y [list $inst $y]
  }
  set by_y [lsort -integer -decreasing -index 1 $by_y]
  set per_chain [expr {int(ceil([llength $by_y] / double($count)))}]

  for {set band 0} {$band < $count} {incr band} {
    set members {}
    foreach item [lrange $by_y [expr {$band * $per_chain}] [expr {($band + 1) * $per_chain - 1}]] {
      lappend members [lindex $item 0]
    }
    set order [band_order $members 4 [expr {$spine_side eq "east"}]]

    # A chain must not end on a synchronizer's first stage.
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [string match $sync_first_stage [[lindex $order end] getName]]} {
      set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
      incr last -1
    }

    set port [expr {$first_port + $chain}]
    set previous [scan_input_net $block "scan_in\[$port\]"]
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_q_[incr stitched]"]
        [$inst findITerm QN] connect $previous
      }
    }
    drive_scan_output $block "scan_out\[$port\]" $previous
    utl::info FLW 902 "scan stitch: chain $port on $clock has [llength $order] flops"
    incr chain
  }
}

# Ties and buffers left without a load are removed.
set removed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match TIE* $master] && ![string match BUF* $master]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
utl::info FLW 903 "scan stitch: $chain chains, $::scan_port_buffers port buffers added, $removed dangling ties and buffers removed"
global_connect
