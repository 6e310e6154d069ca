# TIMING ECO ON THE ROUTED BLOCK
# Setup and hold are repaired on the routed block with extracted parasitics,
# and only the nets that the repair touched are routed again. The stage reads
# the routed and filled database and writes the one that the final stage
# reads, in four sessions (LRE_ECO_STEP): extraction, constraints, repair,
# then route.
# The four run once a round (LRE_ECO_ROUND), and a later round repairs what
# the extraction of the round before shows, with few changes and so with few
# nets timed without their wires; a later round whose extraction meets setup
# and hold stops the stage.
# Every other net keeps its wires and its global-route guides, so the
# detailed router leaves it as it is. A touched net gets guides around its
# pins besides its own. The extraction has a session of its own because the
# extractor's data in the database made the router route every net again
# (730,358 violations at 30% of the first iteration on a copy of run
# lane-9). The route runs in a session of its own as well, away from the
# global router's incremental mode, which the resizer needs.
#
# PINS WITHOUT ACCESS
# The route can stop with DRT-1231, a pin without an access point, on a net
# that the repair did not touch (u_window/g_entry[1].offset[0]$_DFF_P_/SE in
# run lane-13). The route step then adds that net to the list in
# 5_4_eco_access.txt, leaves the marker 5_4_eco_access.retry and stops; the
# stage runs the route step again, at most six times, and each run destroys
# the wires of the listed nets first, so that they are routed again on their
# global-route guides. A pin that stops the route twice fails the stage.
source $::env(SCRIPTS_DIR)/load.tcl
set access_list $::env(RESULTS_DIR)/5_4_eco_access.txt
set access_retry $::env(RESULTS_DIR)/5_4_eco_access.retry
if {$::env(LRE_ECO_STEP) eq "route"} {
  file delete -force $access_retry
  load_design 5_4_eco.odb 5_4_eco.sdc
  set block [ord::get_db_block]
  set listed {}
  if {[file exists $access_list]} {
    set stream [open $access_list]
    set listed [split [string trim [read $stream]] "\n"]
    close $stream
  }
  foreach name $listed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: listed net $name is not in the database"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 931 "eco: [llength $listed] nets with pins without access routed again from their guides"
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
  foreach {name flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
      lappend route_args $flag $::env($name)
    }
  }
  set route_log $::env(LOG_DIR)/5_4_eco_route_drt.log
  # With LRE_ECO_HELD = 1 the touched nets are routed first with every other
  # net held (eco_held.tcl); the whole block is routed only when that leaves
  # violations or cannot run, and never with LRE_ECO_HELD_ONLY = 1.
  set held_routed 0
  if {[info exists ::env(LRE_ECO_HELD)] && $::env(LRE_ECO_HELD)} {
    source $::env(LRE_ROOT)/flow/common/eco_held.tcl
    if {[catch {set held_routed [eco_held_route $route_args $route_log]} message]} {
      if {$message eq "DRT-1231"} {
        set held_routed -1
      } elseif {[info exists ::env(LRE_ECO_HELD_ONLY)] && $::env(LRE_ECO_HELD_ONLY)} {
        error "eco: held route failed ($message), and LRE_ECO_HELD_ONLY keeps the whole block from being routed"
      } else {
        utl::warn FLW 954 "eco: held route failed ($message); the whole block is routed instead"
        set held_routed 0
      }
    }
  }
  if {$held_routed == -1 || (!$held_routed && [catch {tee -file $route_log [list detailed_route {*}$route_args]} message])} {
    if {$message ne "DRT-1231"} {
      error "eco: detailed route failed: $message"
    }
    set stream [open $route_log]
    set text [read $stream]
    close $stream
    if {![regexp {Pin (\S+) does not have access point} $text -> pin]} {
      error "eco: DRT-1231 without a pin name in $route_log"
    }
    if {[string match PIN/* $pin]} {
      set term [$block findBTerm [string range $pin 4 end]]
      set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
    } else {
      # The router prints the database's name, whose brackets may or may
      # not carry their escapes.
      set split [string last / $pin]
      set inst_name [string range $pin 0 [expr {$split - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [regsub -all {\\?([][])} $inst_name {\\\1}]]
      }
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$split + 1}] end]]}]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    }
    if {$net eq "NULL"} {
      error "eco: pin $pin without access is on no net"
    }
    set name [$net getName]
    if {$name in $listed} {
      error "eco: pin $pin of net $name has no access point although its wires were destroyed"
    }
    set stream [open $access_list a]
    puts $stream $name
    close $stream
    set stream [open $access_retry w]
    puts $stream $pin
    close $stream
    utl::warn FLW 932 "eco: pin $pin has no access point; net $name is listed to be routed again"
    exit 3
  }
  # Filler cells stay off SLVT, whose share counts instances.
  filler_placement [lsearch -all -inline -not $::env(FILL_CELLS) *_SL]
  global_connect
  check_placement
  write_db $::env(RESULTS_DIR)/5_route.odb
} elseif {$::env(LRE_ECO_STEP) eq "extract"} {
  file delete -force $::env(RESULTS_DIR)/5_4_eco_met
  # The first round starts from the routed and filled database, each later
  # round from the one before it.
  load_design [expr {$::env(LRE_ECO_ROUND) == 1 ? "5_3_fillcell.odb" : "5_route.odb"}] 5_route.sdc
  # Cell libraries that the level's late stages add (the top's SLVT cells)
  # are not in the routed database yet. They are added here and the database
  # is written before extraction, for the repair session to read: a library
  # added in the session that repairs has its Liberty cells marked dont-use
  # (ORD-2056) and is never chosen.
  foreach lef $::env(ADDITIONAL_LEFS) {
    set name [file rootname [file tail $lef]]
    if {[[ord::get_db] findLib $name] eq "NULL"} {
      read_lef -library $lef
      utl::info FLW 933 "eco: cell library $name added"
    }
  }
  write_db $::env(RESULTS_DIR)/5_4_eco_libs.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_eco.spef
} elseif {$::env(LRE_ECO_STEP) eq "constraints"} {
  # The level's own SDC on the extracted database, written out for the
  # repair and the route. Its port budgets then count from the register
  # nearest the mean clock arrival of this database, as sign-off's do: the
  # flow's SDC, written after the tree, keeps the register that was nearest
  # then, which stood 14.7 ps (SS) from the mean by run lane-16's second
  # round.
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/5_4_eco_libs.odb
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_eco.spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(LRE_SDC)
  write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
} else {
  # Repair session. A new repair starts a new list of nets to route again.
  file delete -force $access_list $access_retry
  load_design 5_4_eco_libs.odb 5_4_eco.sdc
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE_CELLS)

  proc pins_of {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    return [lsort $pins]
  }

  # Cells added, moved or resized since the BEFORE lists, and the nets that
  # they touch: a net is touched when its pins changed, when it is new, or
  # when one of its cells moved or changed size.
  proc eco_touched {block before places} {
    set moved {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $places $name] || [dict get $places $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
        dict set moved $name 1
      }
    }
    set touched {}
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      set name [$net getName]
      set hit [expr {![dict exists $before $name] || [dict get $before $name] ne [pins_of $net]}]
      foreach iterm [$net getITerms] {
        if {[dict exists $moved [[$iterm getInst] getName]]} {
          set hit 1
        }
      }
      if {$hit} {
        lappend touched $net
      }
    }
    return [list [dict size $moved] $touched]
  }

  # Wire capacitance from the half perimeter of each touched net's pins
  # (WIRES OF CHANGED NETS below). A net that keeps its extracted wires keeps
  # them: the extraction takes precedence over this capacitance.
  proc eco_wire_estimate {moved_touched} {
    set count 0
    foreach net [lindex $moved_touched 1] {
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          lassign [[$iterm getInst] getLocation] x y
        }
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      if {[llength $xs] < 2} continue
      set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
      if {[$net getSigType] eq "CLOCK"} {
        set cap [expr {0.15 * $span}]
      } else {
        set cap [expr {0.21 * $span + ([llength $xs] >= 9 ? 2.8 : 0.0)}]
      }
      set name [$net getName]
      set sta_net [sta::find_net $name]
      if {$sta_net eq "NULL" || $sta_net eq ""} {
        set sta_net [sta::find_net [regsub -all {\\?([][])} $name {\\\1}]]
      }
      if {$sta_net eq "NULL" || $sta_net eq ""} {
        error "eco: net $name is not found by the timer"
      }
      set_load -wire_load [format %.3f $cap] $sta_net
      incr count
    }
    return $count
  }

  # BEFORE
  set before {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set before [$net getName] [pins_of $net]
  }
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }

  # REPAIR
  # Each corner reads the extracted wires. Nets that the repair changes or
  # adds have no wires yet and are timed without parasitics, which the next
  # round's extraction corrects: run lane-15's one round changed 1,226 nets
  # and read +12.26 ps of setup slack where sign-off found -17.2 ps. Reading
  # a placement estimate first, so that changed nets would be estimated,
  # stopped the repair on the routed lane (GRT-0703 in run lane-16's second
  # try: the resizer then asked the global router for routes that the routed
  # database does not hold).
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_eco.spef
  }
  report_worst_slack -max
  report_worst_slack -min
  # A later round whose extraction meets setup and hold at every corner ends
  # the ECO: the marker tells the stage to stop, and the round before's
  # routed database stands. Run lane-16's extraction of its last round read
  # the same worst setup slack as its sign-off (-26.89 against -26.895 ps).
  set met [expr {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0}]
  if {$::env(LRE_ECO_ROUND) > 1 && $met} {
    set stream [open $::env(RESULTS_DIR)/5_4_eco_met w]
    puts $stream "round $::env(LRE_ECO_ROUND): worst setup [sta::time_sta_ui [sta::worst_slack_cmd max]], worst hold [sta::time_sta_ui [sta::worst_slack_cmd min]]"
    close $stream
    utl::info FLW 941 "eco: the extraction meets setup and hold, round $::env(LRE_ECO_ROUND) is not needed"
    exit 0
  }
  remove_fillers
  # A level's own change of its netlist or layout (LRE_ECO_CHANGE, a script
  # of the level) is made in the first round, ahead of the repair, so that
  # the repair sizes its cells and its nets count as touched.
  if {[info exists ::env(LRE_ECO_CHANGE)] && $::env(LRE_ECO_ROUND) == 1} {
    source $::env(LRE_ROOT)/$::env(LRE_ECO_CHANGE)
  }
  # Rounds before LRE_ECO_REPAIR_FROM (1 unless set) make no timing repair:
  # their cells are only legalized and their touched nets routed.
  set repair_round [expr {$::env(LRE_ECO_ROUND) >= ([info exists ::env(LRE_ECO_REPAIR_FROM)] ? $::env(LRE_ECO_REPAIR_FROM) : 1)}]
  source $::env(LRE_ROOT)/flow/common/eco_clock.tcl
  # The reference registers of the port budgets in the written SDC.
  set stream [open $::env(RESULTS_DIR)/5_4_eco.sdc]
  set text [read $stream]
  close $stream
  # Names with brackets stand in braces, others bare.
  set references {}
  foreach {match pin} [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]*)\}\]} $text] {
    lappend references $pin
  }
  foreach {match pin} [regexp -all -inline -- {-reference_pin \[get_pins ([^\s\{\]]+)\]} $text] {
    lappend references $pin
  }
  if {[llength $references] == 0} {
    error "eco: no -reference_pin in $::env(RESULTS_DIR)/5_4_eco.sdc"
  }
  set references [lsort -unique $references]
  utl::info FLW 938 "eco: port budgets count from [join $references {, }]"
  eco_reference_offset core_clk $references
  # The clock leaves are split in the first round only, so that a later round
  # changes few nets and its timing stays close to the extraction's.
  if {$repair_round && [info exists ::env(LRE_ECO_CLOCK_SLEW)] && [info exists ::env(LRE_ECO_CLOCK_LATE)] && $::env(LRE_ECO_ROUND) == 1} {
    eco_clock_split core_clk $::env(LRE_ECO_CLOCK_SLEW) $::env(LRE_ECO_CLOCK_LATE) $references
    report_worst_slack -max
    report_worst_slack -min
  }

  # The resizer reports each net it changes to the global router, which must
  # therefore be in incremental mode. Its incremental route is never run: the
  # touched nets get their guides below.
  global_route -start_incremental
  # Clock gates whose enables miss setup take their clock later, where their
  # registers leave room (eco_clock.tcl), up to LRE_ECO_GATE_SKEW ps.
  if {$repair_round && [info exists ::env(LRE_ECO_GATE_SKEW)]} {
    set margin [expr {max($::env(LRE_ECO_SETUP_MARGIN), $::env(LRE_ECO_HOLD_MARGIN))}]
    eco_gate_skew $::env(LRE_ECO_GATE_SKEW) $margin $::env(LRE_ECO_GATE_BUFFER) 20 $references
    report_worst_slack -max
    report_worst_slack -min
  }
  # OUTPUT DRIVERS AT THEIR PINS
  # The block's views take each output's clock-to-output at its pin, and
  # their load tables do not follow a long wire between the pin and its
  # driver. In run lane-20 the drivers of disp_qcredit and disp_wcredit
  # stood 100 and 90 um from their pins, which put their earliest arcs 11.8
  # to 16.6 ps off (make lane-liberty), while every driver within 47.5 um
  # gave figures within 10 ps. In the first round, every output's single
  # driver further than LRE_ECO_PORT_DISTANCE um from its pin is placed
  # beside the pin. Its two nets keep their extracted wires in this session,
  # so only the next round's extraction times them.
  if {$repair_round && [info exists ::env(LRE_ECO_PORT_DISTANCE)] && $::env(LRE_ECO_ROUND) == 1} {
    set limit [ord::microns_to_dbu $::env(LRE_ECO_PORT_DISTANCE)]
    set core [$block getCoreArea]
    set count 0
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
      set drivers {}
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers $iterm
        }
      }
      if {[llength $drivers] != 1} continue
      set inst [[lindex $drivers 0] getInst]
      if {[$inst getPlacementStatus] ne "PLACED"} continue
      set pin [[lindex [$bterm getBPins] 0] getBBox]
      set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {abs($x - $pin_x) + abs($y - $pin_y) <= $limit} continue
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      set new_x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
      set new_y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
      $inst setLocation $new_x $new_y
      incr count
    }
    utl::info FLW 956 "eco: $count output drivers placed beside their pins"
  }
  # Slew and capacitance first: lane-15 left two pins of repair buffers over
  # the slew limit.
  # WIRES OF CHANGED NETS
  # A net that the repair adds or whose pins it changes has no extracted
  # wires, and the delay calculator gives it none (EST-0027): run lane-18's
  # first round read +17.12 / +5.35 ps after its repair, and -59.42 /
  # -17.25 ps once routed and extracted, from chains of hold buffers on the
  # disp_data inputs (HB4xp67 into 5.3 fF, 159 ps at SS). Each such net is
  # given a wire capacitance from the half perimeter of its pins, and the
  # repair runs again on that, up to LRE_ECO_ESTIMATE_PASSES times. The
  # figures are fitted to that round's extraction of 30,795 routed nets:
  # 0.21 fF a um for signal nets (2.8 fF more from 9 pins up), 0.15 fF a um
  # for clock nets. The extraction of a net that keeps its wires takes
  # precedence over this capacitance. With the estimate, the same first
  # round (trial lane-18e) read +13.01 / +5.35 ps after its repair and
  # -2.91 / -0.78 ps once routed (runs/tenth_pass.rst).
  proc eco_repair {} {
    repair_design -slew_margin $::env(LRE_ECO_SLEW_MARGIN) -cap_margin $::env(LRE_ECO_SLEW_MARGIN) -verbose
    repair_timing -setup -setup_margin $::env(LRE_ECO_SETUP_MARGIN) -max_buffer_percent 2 -verbose
    repair_timing -hold -hold_margin $::env(LRE_ECO_HOLD_MARGIN) -max_buffer_percent 2 -verbose
  }
  if {$repair_round} {
    eco_repair
  }
  set passes [expr {$repair_round && [info exists ::env(LRE_ECO_ESTIMATE_PASSES)] ? $::env(LRE_ECO_ESTIMATE_PASSES) : 0}]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set count [eco_wire_estimate [eco_touched $block $before $places]]
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    utl::info FLW 943 [format "eco: pass %d, %d changed nets with estimated wires: worst setup %.2f ps, worst hold %.2f ps" $pass $count $setup $hold]
    if {$pass == $passes || ($setup >= $::env(LRE_ECO_SETUP_MARGIN) && $hold >= $::env(LRE_ECO_HOLD_MARGIN))} {
      break
    }
    # In run lane-20's third round the second pass stopped in repair_design
    # with RSZ-0074: the resizer could not build the tree of net
    # u_window/_2077_ from the global router's routes (a route to 1 of its
    # pins). Its cause is not found. The repair before it then stands, and
    # the stage goes on to placement and route.
    if {[catch {eco_repair} message]} {
      if {![string match *RSZ-0074* $message]} {
        error $message
      }
      utl::warn FLW 955 "eco: the repair of pass [expr {$pass + 1}] stopped ($message); the repair before it stands"
      break
    }
  }
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  check_placement
  if {$passes > 0} {
    eco_wire_estimate [eco_touched $block $before $places]
  }
  report_worst_slack -max
  report_worst_slack -min
  eco_reference_offset core_clk $references

  # TOUCHED NETS
  # A net is touched when its pins changed, when it is new, or when one of its
  # cells moved or changed size.
  lassign [eco_touched $block $before $places] moved touched
  utl::info FLW 930 "eco: $moved cells added, moved or resized, [llength $touched] nets to route again"

  # GUIDES
  # A touched net keeps the guides it had and gains, in global-route cells
  # (gcells), each pin's cell on M1 and M2 and the box around its pins, one
  # cell wider, on M2 to M4. A new net has only these.
  set gcell [expr {[lindex [[$block getGCellGrid] getGridX] 1] - [lindex [[$block getGCellGrid] getGridX] 0]}]
  set die [$block getDieArea]
  proc cell_box {x y gcell die} {
    set x0 [expr {max([$die xMin], ($x / $gcell) * $gcell)}]
    set y0 [expr {max([$die yMin], ($y / $gcell) * $gcell)}]
    return [list $x0 $y0 [expr {min([$die xMax], $x0 + $gcell)}] [expr {min([$die yMax], $y0 + $gcell)}]]
  }
  proc guide {net layer via box term} {
    set rect [odb::Rect]
    $rect init {*}$box
    set made [odb::dbGuide_create $net $layer $via $rect 0]
    $made setIsConnectedToTerm $term
  }
  set m1 [$tech findLayer M1]
  set m2 [$tech findLayer M2]
  set m3 [$tech findLayer M3]
  set m4 [$tech findLayer M4]
  # Highest routing level of an instance pin's shapes.
  proc pin_level {iterm} {
    set level 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          set level [expr {max($level, [$layer getRoutingLevel])}]
        }
      }
    }
    return $level
  }
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set pin_boxes {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      set box [cell_box $x $y $gcell $die]
      guide $net $m1 $m2 $box 1
      guide $net $m2 $m3 $box 0
      # A block's pin above M4, where the box around the pins ends, gets its
      # cell on every layer from M2 up to the pin's, as a port does: the
      # router stopped with DRT-0218 on two nets that the top's first ECO
      # round had put between a lane's M6 output pin and a new buffer.
      set top_level [pin_level $iterm]
      if {$top_level > 4} {
        for {set level 2} {$level <= $top_level} {incr level} {
          set layer [$tech findRoutingLayer $level]
          set upper [expr {$level < $top_level ? [$tech findRoutingLayer [expr {$level + 1}]] : $layer}]
          guide $net $layer $upper $box [expr {$level == $top_level}]
        }
      }
      lappend pin_boxes $box
    }
    # Ports: the new wiring must reach the port's pin too, where the repair
    # put a buffer behind an input (DRT-0218 in run lane-15's first try).
    foreach bterm [$net getBTerms] {
      set pin_box [$bterm getBBox]
      set box [cell_box [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] $gcell $die]
      # The port's cell on every layer from M2 up to the pin's.
      set top_level 2
      foreach bpin [$bterm getBPins] {
        foreach pin_shape [$bpin getBoxes] {
          set top_level [expr {max($top_level, [[$pin_shape getTechLayer] getRoutingLevel])}]
        }
      }
      for {set level 2} {$level <= $top_level} {incr level} {
        set layer [$tech findRoutingLayer $level]
        set upper [expr {$level < $top_level ? [$tech findRoutingLayer [expr {$level + 1}]] : $layer}]
        guide $net $layer $upper $box [expr {$level == $top_level}]
      }
      lappend pin_boxes $box
    }
    if {[llength $pin_boxes] == 0} continue
    lassign [lindex $pin_boxes 0] x0 y0 x1 y1
    foreach box $pin_boxes {
      set x0 [expr {min($x0, [lindex $box 0])}]
      set y0 [expr {min($y0, [lindex $box 1])}]
      set x1 [expr {max($x1, [lindex $box 2])}]
      set y1 [expr {max($y1, [lindex $box 3])}]
    }
    set around [list [expr {max([$die xMin], $x0 - $gcell)}] [expr {max([$die yMin], $y0 - $gcell)}] \
      [expr {min([$die xMax], $x1 + $gcell)}] [expr {min([$die yMax], $y1 + $gcell)}]]
    guide $net $m2 $m2 $around 0
    guide $net $m2 $m3 $around 0
    guide $net $m3 $m3 $around 0
    guide $net $m3 $m4 $around 0
    guide $net $m4 $m4 $around 0
  }

  write_db $::env(RESULTS_DIR)/5_4_eco.odb
}
