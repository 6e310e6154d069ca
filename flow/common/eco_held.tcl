# HELD-NET ECO ROUTE
# Procedures of the ECO's route session (eco.tcl) for routing the touched
# nets alone: the nets that keep their wires are written as special nets
# (eco_held.py hold), a session of its own routes what is left regular
# (eco_held_route.tcl), and the new wiring is encoded into the ECO's
# database (eco_held.py wiring, then eco_held_encode).

# The technology as eco_held.py reads it: DEF units, each routing layer's
# level and default width, each via's bottom and top routing layers, and the
# width of each non-default rule on each layer.
proc eco_held_tech {path} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set stream [open $path w]
  puts $stream "units [$block getDefUnits]"
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      puts $stream "layer [$layer getName] [$layer getRoutingLevel] [$layer getWidth]"
    }
  }
  foreach via [concat [$tech getVias] [$block getVias]] {
    puts $stream "via [$via getName] [[$via getBottomLayer] getName] [[$via getTopLayer] getName]"
  }
  foreach rule [concat [$tech getNonDefaultRules] [$block getNonDefaultRules]] {
    foreach layer [$tech getLayers] {
      if {[$layer getType] ne "ROUTING"} continue
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule ne "NULL"} {
        puts $stream "rule [$rule getName] [$layer getName] [$layer_rule getWidth]"
      }
    }
  }
  close $stream
}

# A net's non-default rule on a layer, or NULL.
proc eco_held_layer_rule {net layer} {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    return NULL
  }
  return [$rule getLayerRule $layer]
}

# Encodes the wiring that eco_held.py wrote into the nets of the current
# block, which must have no wire yet. Returns the number of nets.
proc eco_held_encode {path} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set stream [open $path]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  set encoder [odb::dbWireEncoder]
  set net NULL
  set count 0
  foreach line $lines {
    set word [split $line " "]
    switch -- [lindex $word 0] {
      net {
        if {$net ne "NULL"} {
          $encoder end
        }
        set name [lindex $word 1]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "eco_held: net $name is not in the database"
        }
        if {[$net getWire] ne "NULL"} {
          error "eco_held: net $name has wires already"
        }
        $encoder begin [odb::dbWire_create $net]
        incr count
      }
      path {
        set layer [$tech findLayer [lindex $word 1]]
        if {$layer eq "NULL"} {
          error "eco_held: layer [lindex $word 1] is unknown"
        }
        set type [lindex $word 2]
        set layer_rule [expr {[lindex $word 3] eq "TAPER" ? "NULL" : [eco_held_layer_rule $net $layer]}]
        if {$layer_rule eq "NULL"} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type $layer_rule
        }
      }
      point {
        if {[llength $word] == 4 && [lindex $word 3] ne ""} {
          # Three arguments give the point its extension (checked in the
          # DEF that the encoded wire writes).
          $encoder addPoint [lindex $word 1] [lindex $word 2] [lindex $word 3]
        } else {
          $encoder addPoint [lindex $word 1] [lindex $word 2]
        }
      }
      via {
        set name [lindex $word 1]
        set via [$tech findVia $name]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } else {
          set via [$block findVia $name]
          if {$via eq "NULL"} {
            error "eco_held: via $name is unknown"
          }
          $encoder addVia $via
        }
      }
      rect {
        $encoder addRect {*}[lrange $word 1 4]
      }
      default {
        error "eco_held: unparsed wiring line: $line"
      }
    }
  }
  if {$net ne "NULL"} {
    $encoder end
  }
  return $count
}

# The global-route guides of the given nets, in the router's guide format.
proc eco_held_guides {nets path} {
  set stream [open $path w]
  foreach net $nets {
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
      close $stream
      error "eco_held: net [$net getName] has no guides"
    }
    puts $stream [$net getName]
    puts $stream "("
    foreach guide $guides {
      set box [$guide getBox]
      puts $stream "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
    }
    puts $stream ")"
  }
  close $stream
}

# The signal nets that a router's report names (net:NAME), as the database
# names them: the report escapes slashes and brackets, which the database
# may not.
proc eco_held_named {text} {
  set block [ord::get_db_block]
  set named {}
  foreach {match name} [regexp -all -inline -line {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      set net [$block findNet [string map {{\/} /} $name]]
    }
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set named [$net getName] 1
    }
  }
  return [dict keys $named]
}

# The boxes that the check of a held pass covers: each net's guides with
# MARGIN round them, boxes that overlap merged, one "xmin ymin xmax ymax" a
# line in database units.
proc eco_held_boxes {nets path margin} {
  set boxes {}
  foreach net $nets {
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
      error "eco_held: net [$net getName] has no guides"
    }
    set box {}
    foreach guide $guides {
      set g [$guide getBox]
      set r [list [$g xMin] [$g yMin] [$g xMax] [$g yMax]]
      if {$box eq {}} {
        set box $r
      } else {
        set box [list [expr {min([lindex $box 0], [lindex $r 0])}] [expr {min([lindex $box 1], [lindex $r 1])}] \
                   [expr {max([lindex $box 2], [lindex $r 2])}] [expr {max([lindex $box 3], [lindex $r 3])}]]
      }
    }
    lappend boxes [list [expr {[lindex $box 0] - $margin}] [expr {[lindex $box 1] - $margin}] \
                     [expr {[lindex $box 2] + $margin}] [expr {[lindex $box 3] + $margin}]]
  }
  set merged 1
  while {$merged} {
    set merged 0
    set out {}
    foreach b $boxes {
      set joined 0
      for {set i 0} {$i < [llength $out]} {incr i} {
        set o [lindex $out $i]
        if {[lindex $b 0] <= [lindex $o 2] && [lindex $o 0] <= [lindex $b 2] &&
            [lindex $b 1] <= [lindex $o 3] && [lindex $o 1] <= [lindex $b 3]} {
          lset out $i [list [expr {min([lindex $b 0], [lindex $o 0])}] [expr {min([lindex $b 1], [lindex $o 1])}] \
                         [expr {max([lindex $b 2], [lindex $o 2])}] [expr {max([lindex $b 3], [lindex $o 3])}]]
          set joined 1
          set merged 1
          break
        }
      }
      if {!$joined} {
        lappend out $b
      }
    }
    set boxes $out
  }
  set stream [open $path w]
  foreach b $boxes {
    puts $stream $b
  }
  close $stream
  return [llength $boxes]
}

# Of a router's report, the violations that name one of NETS. Returns their
# count, the count of all violations, and their text. A violation without a
# net or a layer line, or a report line that is neither, fails.
proc eco_held_new_markers {text nets} {
  set block [ord::get_db_block]
  set wanted {}
  foreach net $nets {
    dict set wanted [$net getName] 1
  }
  set kept {}
  set all 0
  set record {}
  foreach line [concat [split $text "\n"] [list "violation type: END"]] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^\s*violation type:} $line]} {
      if {$record ne {}} {
        incr all
        set hit 0
        foreach {match name} [regexp -all -inline {net:(\S+)} $record] {
          foreach form [list $name [string map {\\ {}} $name] [string map {{\/} /} $name]] {
            set net [$block findNet $form]
            if {$net ne "NULL" && [dict exists $wanted [$net getName]]} {
              set hit 1
            }
          }
        }
        if {![regexp {srcs:} $record] || ![regexp {bbox = } $record]} {
          error "eco_held: unparsed violation in the check's report: $record"
        }
        if {$hit} {
          append kept $record
        }
      }
      set record "$line\n"
    } elseif {[regexp {^\s*(srcs:|bbox = )} $line]} {
      if {$record eq {}} {
        error "eco_held: report line outside a violation: $line"
      }
      append record "$line\n"
    } else {
      error "eco_held: unparsed line in the check's report: $line"
    }
  }
  set markers [regexp -all -line {^\s*violation type:} $kept]
  return [list $markers $all $kept]
}

# One held pass: routes the nets of the current block that have no wires,
# with every other net held, in a session of its own, encodes their wiring
# and checks the block round them. Returns "clean", or "failed" with the reason
# (the wiring of the pass is then taken away), or "violations" with the
# signal nets that the check names. Raises DRT-1231 when the router found a
# pin without an access point.
proc eco_held_pass {route_args route_log stem} {
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    lappend nets $net
  }
  set stream [open $stem.nets w]
  foreach net $nets {
    puts $stream [$net getName]
  }
  close $stream
  utl::info FLW 950 "eco: held route of [llength $nets] nets, every other net held as a special net"
  write_def $stem.in.def
  eco_held_tech $stem.tech
  if {[catch {eco_held_guides $nets $stem.guides} message]} {
    return [list failed $message]
  }
  set script $::env(LRE_ROOT)/flow/common/eco_held.py
  if {[catch {exec python3 $script hold $stem.in.def $stem.def $stem.tech 2>@1} message]} {
    return [list failed $message]
  }
  puts $message
  file delete -force $stem.routed.def $stem.routed.def.drv
  set ::env(LRE_HELD_DEF) $stem.def
  set ::env(LRE_HELD_GUIDES) $stem.guides
  set ::env(LRE_HELD_OUT) $stem.routed.def
  # The router's own report of what it left, for the next pass.
  set ::env(LRE_HELD_DRC) $stem.route_drc.rpt
  set held_args {}
  foreach {flag value} $route_args {
    if {$flag ne "-output_drc"} {
      lappend held_args $flag $value
    }
  }
  set ::env(LRE_HELD_ARGS) [concat $held_args -output_drc $stem.route_drc.rpt]
  set held_log [file rootname $route_log]_held.log
  set failed [catch {exec openroad -no_splash -threads $::env(NUM_CORES) -exit $::env(LRE_ROOT)/flow/common/eco_held_route.tcl > $held_log 2>@1} message]
  set stream [open $held_log]
  set text [read $stream]
  close $stream
  puts [join [regexp -all -inline -line {^.*(?:DRT-0199|DRT-0267).*$} $text] "\n"]
  if {[string match {*DRT-1231*} $text]} {
    # The caller reads the pin's name from the route log.
    file copy -force $held_log $route_log
    error DRT-1231
  }
  if {$failed || ![file exists $stem.routed.def.drv]} {
    return [list failed "the route session stopped: $message"]
  }
  set stream [open $stem.routed.def.drv]
  set drvs [string trim [read $stream]]
  close $stream
  if {[catch {exec python3 $script wiring $stem.routed.def $stem.nets $stem.wiring $stem.tech 2>@1} message]} {
    return [list failed $message]
  }
  puts $message
  if {[catch {eco_held_encode $stem.wiring} count]} {
    # Wires begun before the error are taken away again, so that the whole
    # route starts from the ECO's database as it was.
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    return [list failed $count]
  }
  if {$drvs != 0} {
    # The nets that the held route's violations name go to the next pass.
    set stream [open $::env(LRE_HELD_DRC)]
    set text [read $stream]
    close $stream
    set markers $drvs
  } else {
    # The merged block is checked around the routed nets, since the router
    # does not apply end-of-line, corner and some spacing rules against the
    # held nets: lane-17's trial left 649 such violations (304 end-of-line
    # keep-outs, 225 corner spacings) that its held route had not reported.
    # The check runs in a session of its own: there a second check in one
    # session read the first pass's wiring again (649 violations before and
    # after a pass that the check between had found at 4). It covers each
    # routed net's guides and 2 um round them, not the whole die: on the top
    # the router's check of the whole die needed more than 48 GB and was
    # killed, while a 25 x 15 um box took 20 s and 3.4 GB. Only a violation
    # that names a net routed in this pass counts, since the router's check
    # finds violations in wiring that no ECO touched (15 in that box on
    # routed top-20, whose route had ended with 3 in all).
    write_db $stem.merged.odb
    file delete -force $stem.check.rpt
    eco_held_boxes $nets $stem.boxes [ord::microns_to_dbu 2.0]
    set ::env(LRE_HELD_CHECK_DB) $stem.merged.odb
    set ::env(LRE_HELD_CHECK_BOXES) $stem.boxes
    set ::env(LRE_HELD_CHECK_OUT) $stem.check.rpt
    if {[catch {exec openroad -no_splash -threads $::env(NUM_CORES) -exit $::env(LRE_ROOT)/flow/common/eco_held_check.tcl > $stem.check.log 2>@1} message] || ![file exists $stem.check.rpt]} {
      return [list failed "the check of the merged block did not run: $message"]
    }
    set stream [open $stem.check.rpt]
    set text [read $stream]
    close $stream
    lassign [eco_held_new_markers $text $nets] markers all text
    utl::info FLW 959 "eco: the check round the routed nets found $all violations, $markers of them on those nets"
    if {$markers == 0} {
      utl::info FLW 953 "eco: held route wired $count nets, and the block has no violation on them"
      return clean
    }
  }
  set named [eco_held_named $text]
  utl::info FLW 956 "eco: held route wired $count nets; the block has $markers violations on [llength $named] signal nets"
  return [list violations $named $text]
}

# Routes the nets of the current block that have no wires in held passes,
# at most LRE_ECO_HELD_PASSES (four unless set). A pass wires what it
# routed; when its route or the check
# round the routed nets leaves violations, the signal nets that they name,
# held or new, lose their wires and the next pass routes them, with every
# other net held as it now stands. Returns 1 when a pass leaves the block
# clean, and 0 otherwise: the caller then routes the whole block from the
# wiring there is. With LRE_ECO_HELD_ONLY = 1 the whole block is never
# routed again (on the top its first iteration alone took 55 min 40 s): a
# pass that cannot run stops the stage, and the last pass's wiring stays,
# its violations written to the ECO's route report for sign-off to judge.
proc eco_held_route {route_args route_log} {
  set block [ord::get_db_block]
  set stem $::env(RESULTS_DIR)/5_4_eco_held
  set only [expr {[info exists ::env(LRE_ECO_HELD_ONLY)] && $::env(LRE_ECO_HELD_ONLY)}]
  set last 4
  if {[info exists ::env(LRE_ECO_HELD_PASSES)]} {
    set last $::env(LRE_ECO_HELD_PASSES)
    if {![string is integer -strict $last] || $last < 1} {
      error "eco: LRE_ECO_HELD_PASSES must be a positive integer, not '$last'"
    }
  }
  for {set pass 1} {$pass <= $last} {incr pass} {
    set result [eco_held_pass $route_args $route_log $stem]
    switch -- [lindex $result 0] {
      clean {
        # No violation on the routed nets: the route report of an earlier
        # run must not stand.
        set stream [open $::env(REPORTS_DIR)/5_eco_drc.rpt w]
        close $stream
        return 1
      }
      failed {
        if {$only} {
          error "eco: held pass $pass failed: [lindex $result 1]"
        }
        utl::warn FLW 951 "eco: held pass $pass failed: [lindex $result 1]"
        return 0
      }
      violations {
        set names [lindex $result 1]
        if {[llength $names] == 0} {
          if {$only} {
            error "eco: the violations after held pass $pass name no signal net"
          }
          utl::warn FLW 957 "eco: the violations after held pass $pass name no signal net"
          return 0
        }
        if {$pass == $last} {
          if {$only} {
            set report $::env(REPORTS_DIR)/5_eco_drc.rpt
            set stream [open $report w]
            puts -nonewline $stream [lindex $result 2]
            close $stream
            utl::warn FLW 963 "eco: violations on [llength $names] nets are left after $last held passes, written to $report"
            return 1
          }
          break
        }
        utl::info FLW 958 "eco: held pass $pass leaves violations on [llength $names] nets, routed again in the next pass"
        foreach name $names {
          set wire [[$block findNet $name] getWire]
          if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
          }
        }
      }
    }
  }
  utl::warn FLW 952 "eco: violations are left after $last held passes"
  # The last pass's wiring goes, so that the whole route starts from the
  # same nets unrouted as before this change.
  foreach name [lindex $result 1] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return 0
}
