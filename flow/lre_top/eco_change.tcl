# TOP ECO CHANGE
# Made on routed top-20 in the first round of the top's ECO, before the
# repair, so that the repair times and sizes the new cells and the router
# routes their nets as touched ones.

# MEMORY-TEST RESULT
# DONE and FAIL are cleared when the reset control takes a start, as
# eco/lre_top_rtl.patch has it: the start is taken when test_request is high
# and bist_start is low. Each register's next state becomes its old one ANDed
# with keep = !request_seen | mbist_acknowledge | frontend_bist_start, which
# is low exactly then. Each register keeps its own old next-state net, and
# only its D pin moves to the new gate.
proc eco_find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco change: no instance $name"
  }
  return $inst
}

proc eco_find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco change: no net $name"
  }
  return $net
}

proc eco_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco change: [$inst getName]/$pin is on no net"
  }
  return [$iterm getNet]
}

proc eco_add_cell {block master_name name location} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco change: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

set block [ord::get_db_block]
set request_seen [eco_find_inst $block {u_mbist_ctrl.u_request_sync.q$_SDFF_PP0_}]
set keep_net [odb::dbNet_create $block eco_mbist_keep]
set keep_gate [eco_add_cell $block OR3x1_ASAP7_75t_R eco_mbist_keep_or [$request_seen getLocation]]
[$keep_gate findITerm A] connect [eco_pin_net $request_seen QN]
[$keep_gate findITerm B] connect [eco_find_net $block mbist_acknowledge]
[$keep_gate findITerm C] connect [eco_find_net $block frontend_bist_start]
[$keep_gate findITerm Y] connect $keep_net

foreach register {result_done result_fail} {
  set flop [eco_find_inst $block "u_mbist_ctrl.${register}\$_SDFFE_PP0P_"]
  set data [$flop findITerm D]
  set old_next [$data getNet]
  if {$old_next eq "NULL"} {
    error "eco change: [$flop getName]/D is on no net"
  }
  set new_next [odb::dbNet_create $block eco_mbist_${register}_next]
  set gate [eco_add_cell $block AND2x2_ASAP7_75t_R eco_mbist_${register}_and [$flop getLocation]]
  [$gate findITerm A] connect $old_next
  [$gate findITerm B] connect $keep_net
  [$gate findITerm Y] connect $new_next
  $data disconnect
  $data connect $new_next
  utl::info FLW 960 "eco change: [$flop getName]/D now [$old_next getName] AND [$keep_net getName]"
}

# STAGING MEMORY EDGES
# Top-20's route ended with 3 M2 spacing violations where a via from the M3
# track next to a staging memory's west edge (x = 247.941 um, 27 nm from
# the edge) reaches within 13 nm of the memory's M2 obstruction (its 2 um
# halo blocks placement only). A 20 nm M2 obstruction along the west edge of
# every staging memory, where its pins are, overlaps the M2 of any via on
# that track. The router still took the track (the held route of b133934
# put read_data[75]'s access to its M4 pin down it, with an M2 jog into the
# strip, in two passes alike), so the track itself is obstructed on M3 as
# well, 14 nm wide from 18 nm off the edge, 22 nm clear of the next track,
# and a pin on the edge is reached on M4. The nets that the route's last
# report names are routed again from their guides; other nets on the track
# (three in top-20, all to memory pins) are found by the route's check and
# routed again. In top-20 the only M2 shapes within 60 nm of these edges
# are the three violating vias; the east edges get no obstruction, since M2
# vias stand 59 nm from them there (five nets), clear of the memory but not
# of a strip.
set tech [ord::get_db_tech]
set m2 [$tech findLayer M2]
set m3 [$tech findLayer M3]
set strip [ord::microns_to_dbu 0.020]
set track_near [ord::microns_to_dbu 0.018]
set track_far [ord::microns_to_dbu 0.032]
set strips 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m2 [expr {[$box xMin] - $strip}] [$box yMin] [$box xMin] [$box yMax]
  odb::dbObstruction_create $block $m3 [expr {[$box xMin] - $track_far}] [$box yMin] [expr {[$box xMin] - $track_near}] [$box yMax]
  incr strips 2
}
if {$strips != 8} {
  error "eco change: $strips edge obstructions for the staging memories, expected 8"
}

set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $report]} {
  error "eco change: no route report $report"
}
set stream [open $report]
set text [read $stream]
close $stream
set names {}
foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
  lappend names [regsub -all {\\([][])} $name {\1}]
}
set names [lsort -unique $names]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [regsub -all {([][])} $name {\\\1}]]
  }
  if {$net eq "NULL"} {
    error "eco change: net $name of $report is not in the database"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 961 "eco change: $strips M2 and M3 obstructions at the staging memories' edges, [llength $names] nets of the route's report routed again ([join $names {, }])"
