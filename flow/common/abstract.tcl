# BLOCK VIEWS
# One corner a session, so that each Liberty view keeps its own corner's
# clock-to-output. The SDC is read without set_driving_cell (LRE_ABSTRACT),
# since write_timing_model would count the driver into every arc.
source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(LRE_VIEW_CORNER)
set key "[string toupper $corner]_LIB_FILES"
foreach lib $::env($key) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(LRE_VIEW_STAGE).odb
set ::env(LRE_ABSTRACT) 1
unset -nocomplain ::env(LRE_SCAN_FREE)
# A block after its clock tree is read with the built tree, so that the port
# budgets in the SDC follow it, and a routed one with its extracted
# parasitics.
set built [expr {[info exists ::env(LRE_VIEW_SPEF)] || [info exists ::env(LRE_VIEW_PROPAGATED)]}]
if {$built} {
  set ::clock_tree_built 1
}
if {![info exists ::env(LRE_VIEW_SPEF)]} {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
read_sdc $::env(LRE_VIEW_SDC)
# Outputs without the SDC's load: write_timing_model computes the arrival at
# an output with the load that the SDC gives it and then adds the load of the
# table's axis to it, so the load counted twice. With the SDC's 10 fF, the
# slow view of run lane-16's placed and clock-tree lane gave wm_lsn[17] a
# clock-to-output of 731 ps at 10 fF against 623 ps timed in the lane, and
# 629 ps with the load left out here. The latest clock-to-output of run
# lane-14's final views was 34 ps late on average for this reason.
set_load 0 [all_outputs]
if {$built} {
  set_propagated_clock [all_clocks]
}
# The parasitics come after the load: the SDC's port budgets have already
# timed the block, and a smaller load alone does not renew the delays of
# nets with extracted parasitics, so the final views of run lane-16, read
# with the extraction first, kept the 10 fF (wm_lsn[12]: 604 ps at 0.36 fF in
# the view, 603 ps timed at 10 fF and 502 ps at 0 fF). The port budgets'
# reference register, which the SDC picks without them, does not reach the
# view, since write_timing_model sets its own input and output delays.
if {[info exists ::env(LRE_VIEW_SPEF)]} {
  read_spef $::env(LRE_VIEW_SPEF)
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(LRE_VIEW_DIR)

# INSERTION DELAY
# The top drives the block's clock pin early by the mean clock latency of the
# block's registers at the slow corner, written here in ps.
if {$corner eq "slow" && $built} {
  lassign [::clock_arrival::measure core_clk] name pins means
  if {[dict size $means] == 0} {
    error "views: core_clk reaches no register"
  }
  set insertion [expr {round([lindex [dict values $means] 0] * 1e12)}]
  set out [open $::env(LRE_VIEW_DIR)/$::env(DESIGN_NAME)_insertion_ps.txt w]
  puts $out $insertion
  close $out
  utl::info FLW 920 "views: mean register clock latency $insertion ps"
}

# EARLIEST CLOCK-TO-OUTPUT
# write_timing_model gives each output one arc a clock edge, from its latest
# path, so an output that paths of different length reach reads late at its
# earliest, and the top would time hold on it too late (up to 24.7 ps at SS
# in run lane-18's views). Each such output gets a second arc, its latest
# delay tables moved by its earliest arrival less its latest, and the level
# that reads the view takes the earlier arc for hold and the later for setup.
# The model is nominal, so the arrivals are measured without the SDC's OCV.
unset_timing_derate
set early_shift {}
foreach port [get_ports -filter "direction == output"] {
  set shift {}
  foreach edge {rise fall} {
    # Each search frees the path ends of the one before.
    set arrival {}
    foreach delay {max min} {
      set end [lindex [find_timing_paths -${edge}_to $port -path_delay $delay] 0]
      if {$end ne ""} {
        dict set arrival $delay [get_property [lindex [get_property $end points] end] arrival]
      }
    }
    if {[dict size $arrival] < 2} {
      break
    }
    lappend shift [expr {min(0.0, [dict get $arrival min] - [dict get $arrival max])}]
  }
  if {[llength $shift] == 2 && min([lindex $shift 0], [lindex $shift 1]) < -0.5} {
    dict set early_shift [get_full_name $port] $shift
  }
}

set liberty $::env(LRE_VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $liberty

set stream [open $liberty]
set lines [split [read $stream] "\n"]
close $stream
set time_unit ""
foreach line $lines {
  if {[regexp {^\s*time_unit\s*:\s*"([^"]+)"} $line -> time_unit]} {
    break
  }
}
if {$time_unit ne "1ps"} {
  error "views: time unit '$time_unit' of $liberty, the early arcs assume 1ps"
}

# Copy each output pin's clock-edge group, and a second one with the cell
# delay tables moved, after it. The timer keeps only the first of two arcs
# between the same pins, so the second is made conditional on its own clock
# pin, which is high whenever a rising_edge arc fires and low whenever a
# falling_edge one does (the top's tdo, launched on the falling tck edge).
set out {}
set pin ""
set group {}
set added 0
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
  }
  if {$group eq "" && [regexp {^(\s*)timing\(\)\s*\{} $line -> indent] && [dict exists $early_shift $pin]} {
    set group [list $line]
    continue
  }
  if {$group ne ""} {
    lappend group $line
    if {[string trimright $line] ne "$indent\}"} {
      continue
    }
    lappend out {*}$group
    if {[lsearch -regexp $group {timing_type\s*:\s*(rising|falling)_edge}] >= 0} {
      lassign [dict get $early_shift $pin] rise fall
      set table ""
      set clock ""
      foreach copied $group {
        regexp {^\s*related_pin\s*:\s*"([^"]+)"} $copied -> clock
        if {[regexp {^(\s*)timing_type\s*:\s*(rising|falling)_edge} $copied -> inner sense]} {
          if {$clock eq ""} {
            error "views: the clock arc of $pin names no related pin in $liberty"
          }
          set level [expr {$sense eq "rising" ? $clock : "!$clock"}]
          lappend out $copied "${inner}when : \"$level\";" "${inner}sdf_cond : \"$level\";"
          continue
        }
        if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $copied -> table]} {
        } elseif {[string match cell_* $table] && [regexp {^\s*values\(} $copied]} {
          if {![regexp {^(\s*values\(")([^"]*)("\);.*)$} $copied -> head values tail]} {
            error "views: $pin has a delay table over more than one line in $liberty"
          }
          set delta [expr {$table eq "cell_rise" ? $rise : $fall}]
          set moved {}
          foreach value [split $values ,] {
            lappend moved [format %.5f [expr {max(0.0, [string trim $value] + $delta)}]]
          }
          set copied "$head[join $moved ,]$tail"
        }
        lappend out $copied
      }
      incr added
    }
    set group {}
    continue
  }
  lappend out $line
}
if {$added != [dict size $early_shift]} {
  error "views: [dict size $early_shift] outputs need an early arc, $added were written"
}
set stream [open $liberty w]
puts -nonewline $stream [join $out "\n"]
close $stream
utl::info FLW 921 "views: early clock-to-output arcs for $added outputs"
if {$corner eq "slow"} {
  set lef $::env(LRE_VIEW_DIR)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef

  # Every obstruction covers the whole die, so that the abstract of the
  # placed, the clock-tree and the routed block are the same. The occupied
  # area alone grew by about 1 um into the margin once the block was routed.
  set die [[ord::get_db_block] getDieArea]
  set full [format "RECT %.3f %.3f %.3f %.3f ;" [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  set stream [open $lef]
  set lines [split [read $stream] "\n"]
  close $stream
  set inside 0
  set out {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
      set inside 0
    } elseif {$inside && [regexp {^(\s*)RECT\s} $line -> indent]} {
      set line "$indent$full"
    }
    lappend out $line
  }
  set stream [open $lef w]
  puts -nonewline $stream [join $out "\n"]
  close $stream
}
