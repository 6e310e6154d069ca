# TIMING AT PLACEMENT
# Reads the placed database with the level's functional SDC as sign-off reads
# it (scan held, 5% OCV, 30 ps setup uncertainty) and reports the slow corner.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(LRE_REPORT_STAGE).odb
unset -nocomplain ::env(LRE_SCAN_FREE)
read_sdc $::env(LRE_REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report [open $::env(LRE_REPORT_FILE) w]
proc line {text} {
  upvar #0 report report
  puts $report $text
  puts $text
}

# Logic depth is the number of cells between the launching and the capturing
# register.
proc path_summary {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set instance [[get_property $point pin] instance]
    if {$instance eq "NULL" || $instance eq ""} continue
    set cell [get_full_name $instance]
    if {[lsearch -exact $cells $cell] < 0} {
      lappend cells $cell
    }
  }
  set depth [expr {max([llength $cells] - 2, 0)}]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  return [format "%8.1f ps  depth %2d  %s -> %s" [get_property $path_end slack] $depth $start $end]
}

proc worst_paths {title count args} {
  line "\n$title"
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count $count -corner slow {*}$args]
  if {![llength $paths]} {
    line "  no path"
    return
  }
  foreach path_end $paths {
    line "  [path_summary $path_end]"
  }
}

# Pins of the cells whose names match a pattern.
proc cell_pins {pattern direction} {
  set pins {}
  foreach cell [get_cells *] {
    if {![string match $pattern [get_full_name $cell]]} continue
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq $direction} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# SUMMARY
set block [ord::get_db_block]
set cells 0
set std_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr cells
  set std_area [expr {$std_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set scan_flops [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] SDFH*]]
line "stage $::env(LRE_REPORT_STAGE), corner slow, SDC $::env(LRE_REPORT_SDC)"
line [format "cells %d (standard cells, taps included), standard-cell area %.0f um2, scan flops %d" $cells $std_area $scan_flops]
# Worst slack over every path group (one per clock).
proc worst_slack {args} {
  set worst ""
  foreach path_end [find_timing_paths {*}$args -group_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
line [format "setup WNS %.1f ps, TNS %.1f ps at slow" [worst_slack -path_delay max -corner slow] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
foreach corner {slow fast} {
  line [format "hold worst slack at %s %.1f ps" $corner [worst_slack -path_delay min -corner $corner]]
}

worst_paths "WORST PATHS" 20
set table_pins [cell_pins $::env(LRE_REPORT_TABLE) output]
if {[llength $table_pins]} {
  worst_paths "PAGE-TABLE CHECK (from the page-table macro)" 5 -from $table_pins
}
set watermark_pins [cell_pins $::env(LRE_REPORT_WATERMARK) input]
if {[llength $watermark_pins]} {
  worst_paths "WATERMARK (ending in $::env(LRE_REPORT_WATERMARK))" 5 -to $watermark_pins
}

puts $report "\nDETAIL OF THE WORST PATH"
close $report
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1 >> $::env(LRE_REPORT_FILE)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(LRE_REPORT_FILE)

gui::show "source $::env(LRE_FLOW)/common/images.tcl" false
