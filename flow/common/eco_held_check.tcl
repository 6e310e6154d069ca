# HELD-NET ROUTE CHECK
# openroad -exit flow/common/eco_held_check.tcl: the router's design-rule
# check of the database LRE_HELD_CHECK_DB inside each box of
# LRE_HELD_CHECK_BOXES (one "xmin ymin xmax ymax" a line, database units),
# written together to LRE_HELD_CHECK_OUT, for the ECO's held route
# (eco_held.tcl).
read_db $::env(LRE_HELD_CHECK_DB)
set stream [open $::env(LRE_HELD_CHECK_BOXES)]
set boxes [split [string trim [read $stream]] "\n"]
close $stream
if {[llength $boxes] == 0} {
  error "eco_held_check: no box to check"
}
set out $::env(LRE_HELD_CHECK_OUT)
set report [open $out.part w]
set index 0
foreach box $boxes {
  if {[llength $box] != 4} {
    error "eco_held_check: box $box has not four coordinates"
  }
  incr index
  set part $out.$index
  file delete -force $part
  drt::check_drc -box $box -output_file $part
  if {![file exists $part]} {
    error "eco_held_check: the check of box $box wrote no report"
  }
  set stream [open $part]
  puts -nonewline $report [read $stream]
  close $stream
  file delete $part
}
close $report
file rename -force $out.part $out
utl::info FLW 962 "held check: [llength $boxes] boxes checked"
