# Two steps, chosen by LRE_IR_STEP. The power step times the level with its
# Liberty views and writes each cell's power. The grid step reads the database
# without the cells' Liberty, so that the solver takes only the powers given
# here, and draws the maps. Inputs: LRE_IR_LEVEL, LRE_IR_ODB, LRE_IR_POWER
# (the power file) and LRE_IR_MACRO_MW; for the power step LRE_IR_LIBS,
# LRE_IR_SDC and LRE_IR_ACTIVITY; for the grid step LRE_IR_SCALE,
# LRE_IR_VOLTAGE, LRE_IR_LIMIT, LRE_IR_IMAGES and LRE_IR_UNITS_LIB, and at the
# top LRE_IR_BUMPS and LRE_IR_LANE_POWER (the lane's power file).
proc fail {message} {
  puts "ir_maps: FAIL $message"
  exit 1
}

proc need {args} {
  foreach name $args {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set"
    }
  }
}

proc readable {args} {
  foreach path $args {
    if {![file readable $path]} {
      fail "$path is missing or unreadable"
    }
  }
}

need LRE_IR_STEP LRE_IR_LEVEL LRE_IR_ODB LRE_IR_POWER
set level $::env(LRE_IR_LEVEL)
readable $::env(LRE_IR_ODB)

# POWER STEP
# The activity is one figure, the level's workload rate, for every net that is
# not a clock, so the logic's power is an estimate. Wire loads come from the placement estimate. Macro
# power from Liberty is reported but not used, because the macros take the
# requirements' figures in the grid step.
if {$::env(LRE_IR_STEP) eq "power"} {
  need LRE_IR_LIBS LRE_IR_SDC LRE_IR_ACTIVITY LRE_IR_MACRO_MW
  if {![string is double -strict $::env(LRE_IR_ACTIVITY)] || $::env(LRE_IR_ACTIVITY) <= 0} {
    fail "activity '$::env(LRE_IR_ACTIVITY)' is not a positive number"
  }
  readable {*}$::env(LRE_IR_LIBS) $::env(LRE_IR_SDC)
  foreach lib $::env(LRE_IR_LIBS) {
    read_liberty $lib
  }
  read_db $::env(LRE_IR_ODB)
  read_sdc $::env(LRE_IR_SDC)
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set_power_activity -global -activity $::env(LRE_IR_ACTIVITY)
  set_power_activity -input -activity $::env(LRE_IR_ACTIVITY)
  report_power

  array set keys {}
  set scene [sta::parse_scene keys]
  set logic 0.0
  set liberty_macros 0.0
  set macros 0.0
  set cells 0
  set out [open $::env(LRE_IR_POWER) w]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      if {[dict exists $::env(LRE_IR_MACRO_MW) [$master getName]]} {
        set macros [expr {$macros + 1e-3 * [dict get $::env(LRE_IR_MACRO_MW) [$master getName]]}]
      }
      set cell [sta::find_instance [$inst getName]]
      if {$cell ne "NULL" && $cell ne ""} {
        set liberty_macros [expr {$liberty_macros + [lindex [sta::instance_power $cell $scene] 3]}]
      }
      continue
    }
    set cell [sta::find_instance [$inst getName]]
    if {$cell eq "NULL" || $cell eq ""} {
      fail "no timing instance for [$inst getName]"
    }
    set power [lindex [sta::instance_power $cell $scene] 3]
    if {![string is double -strict $power]} {
      fail "power of [$inst getName] is '$power'"
    }
    puts $out [list cell [$inst getName] $power]
    set logic [expr {$logic + $power}]
    incr cells
  }
  puts $out [list logic $logic]
  puts $out [list macros $macros]
  puts $out [list liberty_macros $liberty_macros]
  close $out
  puts [format "%s: %d cells, logic %.2f mW at activity %s, macros in Liberty %.2f mW (not used)" \
    $level $cells [expr {$logic * 1e3}] $::env(LRE_IR_ACTIVITY) [expr {$liberty_macros * 1e3}]]
  exit 0
}
if {$::env(LRE_IR_STEP) ne "grid"} {
  fail "LRE_IR_STEP is '$::env(LRE_IR_STEP)', not power or grid"
}

# GRID STEP
need LRE_IR_SCALE LRE_IR_VOLTAGE LRE_IR_MACRO_MW LRE_IR_LIMIT LRE_IR_IMAGES
readable $::env(LRE_IR_POWER)
set scale $::env(LRE_IR_SCALE)
set voltage $::env(LRE_IR_VOLTAGE)
set limit $::env(LRE_IR_LIMIT)
read_db $::env(LRE_IR_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  fail "$::env(LRE_IR_ODB) does not hold $level"
}

# The SRAM-threshold library is read only for its units (kohm, fF, ps), so
# that the platform's layer resistances keep their meaning. The flow never
# uses its cells, and no instance may take power from it.
need LRE_IR_UNITS_LIB
readable $::env(LRE_IR_UNITS_LIB)
suppress_message STA 1212
read_liberty $::env(LRE_IR_UNITS_LIB)
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [regsub {_SRAM$} [[$inst getMaster] getName] ""]} {
    fail "[$inst getName] uses a cell of the units library"
  }
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
# The platform leaves M8 and M9 without resistance. They take M7's sheet
# resistance (0.401 ohm a square at the 40 nm minimum width), as the sign-off
# grid analysis does.
set_layer_rc -layer M8 -resistance 1.0025e-2 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 1.0025e-2 -capacitance 1.5e-1

# SUPPLY PINS
# Buffers added by placement repair have no supply connection until the flow's
# final global connection, so it is repeated here on the run-time copy. A cell
# whose pins still miss a rail would drop out of the solve, so it stops the
# check.
global_connect
set unpowered {}
foreach inst [$block getInsts] {
  foreach net {VDD VSS} {
    set iterm [$inst findITerm $net]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
      lappend unpowered "[$inst getName] $net"
    }
  }
}
if {[llength $unpowered]} {
  fail "[llength $unpowered] supply pins not on their net, first [lrange $unpowered 0 4]"
}

# INSTANCE POWER
# Every cell takes its timed power, every macro the requirements' figure, and
# at the top every lane the lane's own total, all times the scale.
set logic 0.0
set cells 0
set stream [open $::env(LRE_IR_POWER)]
while {[gets $stream line] >= 0} {
  lassign $line kind name power
  if {$kind eq "cell"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "cell $name of the power file is not in the database"
    }
    set_pdnsim_inst_power -inst $name -power [expr {$scale * $power}]
    set logic [expr {$logic + $power}]
    incr cells
  }
}
close $stream
if {$cells == 0} {
  fail "no cell power in $::env(LRE_IR_POWER)"
}

set figures $::env(LRE_IR_MACRO_MW)
set lane_power ""
if {[info exists ::env(LRE_IR_LANE_POWER)] && $::env(LRE_IR_LANE_POWER) ne ""} {
  readable $::env(LRE_IR_LANE_POWER)
  set stream [open $::env(LRE_IR_LANE_POWER)]
  set lane_parts [dict create]
  while {[gets $stream line] >= 0} {
    if {[lindex $line 0] in {logic macros}} {
      dict set lane_parts [lindex $line 0] [lindex $line 1]
    }
  }
  close $stream
  if {[dict size $lane_parts] != 2} {
    fail "no lane logic and macro power in $::env(LRE_IR_LANE_POWER)"
  }
  set lane_power [expr {[dict get $lane_parts logic] + [dict get $lane_parts macros]}]
}
set macros 0.0
set lanes 0.0
set macro_counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {$master eq "lre_lane"} {
    if {$lane_power eq ""} {
      fail "lane [$inst getName] has no power, LRE_IR_LANE_POWER is not set"
    }
    set power $lane_power
    set lanes [expr {$lanes + $power}]
  } elseif {[dict exists $figures $master]} {
    set power [expr {[dict get $figures $master] * 1e-3}]
    set macros [expr {$macros + $power}]
    dict incr macro_counts $master
  } else {
    fail "macro [$inst getName] ($master) has no power figure"
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$scale * $power}]
}
set total [expr {$logic + $macros + $lanes}]
puts [format "%-30s %10s %10s" "power at peak" mW "x $scale"]
puts [format "%-30s %10.2f %10.2f" "logic, $cells cells" [expr {$logic * 1e3}] [expr {$scale * $logic * 1e3}]]
dict for {master count} $macro_counts {
  set each [dict get $figures $master]
  puts [format "%-30s %10.2f %10.2f" "$count x $master at $each mW" [expr {$count * $each}] [expr {$scale * $count * $each}]]
}
if {$lanes > 0} {
  puts [format "%-30s %10.2f %10.2f" "four lanes" [expr {$lanes * 1e3}] [expr {$scale * $lanes * 1e3}]]
}
puts [format "%-30s %10.2f %10.2f" "total" [expr {$total * 1e3}] [expr {$scale * $total * 1e3}]]

# SOURCES
# The lane is fed at its M6 pins. The top is fed at each bump's points on the
# M9 straps of its net under the pad, the sign-off's feed points.
set vsrc {}
if {$level eq "lre_top"} {
  need LRE_IR_BUMPS
  readable $::env(LRE_IR_BUMPS)
  source $::env(LRE_IR_BUMPS)
  set straps [lre_m9_straps $block]
  foreach net {VDD VSS} {
    set file [file rootname $::env(LRE_IR_POWER)]_$net.vsrc
    set out [open $file w]
    set count 0
    foreach bump [lre_bumps] {
      if {[lindex $bump 2] ne $net} continue
      foreach point [lre_bump_points $bump $straps] {
        puts $out [format "%.3f, %.3f, 0, %s" {*}$point [expr {$net eq {VDD} ? $voltage : 0.0}]]
        incr count
      }
    }
    close $out
    if {$count == 0} {
      fail "no $net bump in $::env(LRE_IR_BUMPS)"
    }
    puts "$net: $count feed points"
    dict set vsrc $net $file
  }
}

# STATIC DROP PER RAIL
set_pdnsim_net_voltage -net VDD -voltage $voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0
set worst 0.0
foreach net {VDD VSS} {
  set options [list -net $net -voltage_file [file rootname $::env(LRE_IR_POWER)]_$net.csv]
  if {[dict exists $vsrc $net]} {
    lappend options -vsrc [dict get $vsrc $net]
  }
  if {[catch {tee -variable report [list analyze_power_grid {*}$options]} message]} {
    fail "analysis of $net stopped: $message"
  }
  if {![regexp {Worstcase IR drop:\s*([-+.\deE]+) V} $report -> drop]} {
    fail "no worst-case drop reported for $net"
  }
  set percent [expr {100.0 * $drop / $voltage}]
  puts [format "%s worst static drop %.2f mV, %.3f%% of %s V at %s times peak" $net [expr {$drop * 1e3}] $percent $voltage $scale]
  set worst [expr {max($worst, $percent)}]
}

# MAPS
# Drawn on M1 in the lane, where the cells sit, and on M7 at the top, where
# the lanes are joined.
set ::image_layer [expr {$level eq "lre_top" ? "M7" : "M1"}]
set ::image_grid [expr {$level eq "lre_top" ? 5 : 2}]
proc draw_maps {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Heat Maps/IR Drop" visible true
  foreach net {VDD VSS} {
    gui::set_heatmap IRDrop Net $net
    gui::set_heatmap IRDrop Layer $::image_layer
    gui::set_heatmap IRDrop ShowLegend 1
    gui::set_heatmap IRDrop GridX $::image_grid
    gui::set_heatmap IRDrop GridY $::image_grid
    gui::set_heatmap IRDrop rebuild
    save_image -width 900 $::env(LRE_IR_IMAGES)_[string tolower $net].png
  }
}
gui::show draw_maps false

if {$worst > $limit} {
  fail [format "%s worst static drop %.3f%% is above %s%% at %s times peak" $level $worst $limit $scale]
}
puts [format "ir_maps: PASS %s worst static drop %.3f%%, limit %s%% at %s times peak" $level $worst $limit $scale]
