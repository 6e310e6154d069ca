# FLOW CHECKS
# Run through ORFS's 'make run' on the database LRE_CHECK_STAGE. With
# LRE_CHECK_PART constraints, every mode's SDC in LRE_CHECK_SDCS is read as
# sign-off reads it, check_setup must find nothing and every macro must be
# legal. With LRE_CHECK_PART grid, each supply net must pass check_power_grid;
# with LRE_CHECK_FLOORPLANNING set, only fixed instances are held to it. Prints CHECK lines; the calling script fails on any CHECK FAIL and on
# the tool's own warnings.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(LRE_CHECK_STAGE).odb
unset -nocomplain ::env(LRE_SCAN_FREE)

proc check {ok text} {
  puts "CHECK [expr {$ok ? "PASS" : "FAIL"}] $text"
}

set part $::env(LRE_CHECK_PART)

# CONSTRAINTS
if {$part eq "constraints"} {
foreach sdc $::env(LRE_CHECK_SDCS) {
  read_sdc $sdc
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set found [string trim [sta::redirect_string_end]]
  check [expr {$found eq ""}] "check_setup with [file tail $sdc]: [expr {$found eq "" ? "clean" : [string range [string map {\n " | "} $found] 0 400]}]"
}

}

# POWER GRID
set block [ord::get_db_block]
if {$part eq "grid"} {
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    check 0 "no $net net"
    continue
  }
  # Before detailed placement only the fixed instances (macros, taps) are
  # held to the grid.
  set mode [expr {[info exists ::env(LRE_CHECK_FLOORPLANNING)] ? "-floorplanning" : ""}]
  set failed [catch {check_power_grid -net $net {*}$mode} message]
  check [expr {!$failed}] "check_power_grid $net[expr {$failed ? ": $message" : ""}]"
}

}

# MACROS
if {$part eq "constraints"} {
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] || $x % $grid || $y % $grid} {
    lappend illegal [$inst getName]
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set box2 [$other getBBox]
    if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
check [expr {[llength $macros] && ![llength $illegal]}] "[llength $macros] macros fixed, inside the core, on the grid, apart ([llength $illegal] illegal: [lrange $illegal 0 3])"
}
