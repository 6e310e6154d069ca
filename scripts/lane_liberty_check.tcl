# LANE VIEW AGAINST THE ROUTED LANE
# openroad -exit scripts/lane_liberty_check.tcl, one corner a session, in two
# steps chosen by LRE_LIBCHECK_STEP. The routed step times the routed lane
# (LRE_LIBCHECK_ODB with its LRE_LIBCHECK_SPEF) and writes each port's
# figures to LRE_LIBCHECK_OUT. The view step times the lane's Liberty view
# (LRE_LIBCHECK_VIEW) as one cell in a wrapper with the same ports, under the
# same constraints, and compares. Both steps read the corner's cell libraries
# (LRE_LIBCHECK_LIBS). Constraints: core_clk at 1 ns on clk, propagated,
# scan_en and test_mode held low as in the functional views, every other
# input at 0 ps with an ideal edge, every output at 0 ps into 10 fF. Each port
# gives its worst setup and hold requirement (inputs) or its latest and
# earliest clock-to-output delay (outputs), and the view passes when every
# figure is within LRE_LIBCHECK_TOLERANCE ps of the routed lane's.
proc fail {message} {
  puts "lane_liberty_check: FAIL $message"
  exit 1
}

foreach name {LRE_LIBCHECK_STEP LRE_LIBCHECK_LIBS LRE_LIBCHECK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach lib $::env(LRE_LIBCHECK_LIBS) {
  if {![file readable $lib]} {
    fail "$lib is missing"
  }
  read_liberty $lib
}

# CONSTRAINTS
proc constrain {} {
  create_clock -name core_clk -period 1000 [get_ports clk]

  # The views are of functional mode, written with the scan controls held low.
  set_case_analysis 0 [get_ports -quiet {scan_en test_mode}]
  set_propagated_clock [all_clocks]
  set inputs [lsearch -all -inline -not [get_ports -filter "direction == input"] [get_ports clk]]
  set_input_delay 0 -clock core_clk $inputs
  set_output_delay 0 -clock core_clk [get_ports -filter "direction == output"]
  set_load 10 [get_ports -filter "direction == output"]
  set_input_transition 0 $inputs
}

# Setup and hold requirement of an input and the clock-to-output delays of an
# output, in ps, from the port's worst slacks: with 0 ps at the port the
# setup requirement is the period less the setup slack and the hold
# requirement the negated hold slack.
proc figures {} {
  set found {}
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name eq "clk"} continue
    set max [get_property $port slack_max]
    set min [get_property $port slack_min]
    if {$max eq "INF" || $min eq "INF"} continue
    dict set found $name [list input [expr {1000.0 - $max}] [expr {-$min}]]
  }
  foreach port [get_ports -filter "direction == output"] {
    set max [get_property $port slack_max]
    set min [get_property $port slack_min]
    if {$max eq "INF" || $min eq "INF"} continue
    dict set found [get_full_name $port] [list output [expr {1000.0 - $max}] $min]
  }
  return $found
}

# ROUTED LANE
if {$::env(LRE_LIBCHECK_STEP) eq "routed"} {
  foreach name {LRE_LIBCHECK_ODB LRE_LIBCHECK_SPEF} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
      fail "$name is not set or names no file"
    }
  }
  read_db $::env(LRE_LIBCHECK_ODB)
  read_spef $::env(LRE_LIBCHECK_SPEF)
  constrain
  set found [figures]
  if {[dict size $found] < 100} {
    fail "only [dict size $found] constrained ports in the routed lane"
  }
  set out [open $::env(LRE_LIBCHECK_OUT) w]
  dict for {name values} $found {
    puts $out [list $name {*}$values]
  }
  close $out
  puts "lane_liberty_check: routed lane, [dict size $found] ports written"
  exit 0
}

# VIEW
foreach name {LRE_LIBCHECK_VIEW LRE_LIBCHECK_TOLERANCE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file readable $::env(LRE_LIBCHECK_OUT)]} {
  fail "$::env(LRE_LIBCHECK_OUT) is missing: run the routed step first"
}
read_liberty $::env(LRE_LIBCHECK_VIEW)

set routed {}
set stream [open $::env(LRE_LIBCHECK_OUT)]
while {[gets $stream line] >= 0} {
  dict set routed [lindex $line 0] [lrange $line 1 end]
}
close $stream

# The wrapper has the routed lane's ports, bused as in the view.
set buses {}
dict for {name values} $routed {
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
    dict set buses $base [expr {[dict exists $buses $base] ? max([dict get $buses $base], $bit) : $bit}]
  } else {
    dict set buses $name -1
  }
}
dict set buses clk -1
set directions [dict create clk input]
dict for {name values} $routed {
  regsub {\[[0-9]+\]$} $name {} base
  dict set directions $base [lindex $values 0]
}
set wrapper [file rootname $::env(LRE_LIBCHECK_OUT)]_wrapper.v
set out [open $wrapper w]
puts $out "module lre_lane_wrapper ([join [dict keys $buses] {, }]);"
dict for {base top} $buses {
  set range [expr {$top >= 0 ? "\[$top:0\] " : ""}]
  puts $out "  [dict get $directions $base] $range$base;"
}
set connections {}
dict for {base top} $buses {
  lappend connections ".$base\($base\)"
}
puts $out "  lre_lane u_lane ([join $connections {, }]);"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design lre_lane_wrapper
constrain
set model [figures]

# COMPARISON
set tolerance $::env(LRE_LIBCHECK_TOLERANCE)
set worst {0.0 none}
set over 0
set missing 0
set labels {input {setup hold} output {latest earliest}}
dict for {name values} $routed {
  if {![dict exists $model $name]} {
    incr missing
    continue
  }
  lassign $values kind first second
  lassign [dict get $model $name] - model_first model_second
  foreach label [dict get $labels $kind] got [list $model_first $model_second] want [list $first $second] {
    set difference [expr {abs($got - $want)}]
    if {$difference > [lindex $worst 0]} {
      set worst [list $difference "$name $label: view [format %.1f $got], routed [format %.1f $want] ps"]
    }
    if {$difference > $tolerance} {
      incr over
    }
  }
}
puts [format "lane_liberty_check: %d ports compared, worst difference %.1f ps (%s), %d figures over %s ps, %d ports missing from the view" \
  [dict size $routed] [lindex $worst 0] [lindex $worst 1] $over $tolerance $missing]
if {$over > 0 || $missing > 0} {
  fail "the view differs from the routed lane"
}
puts "lane_liberty_check: PASS"
