# SCAN FLOP SWAP
# Every DFFHQN flop on a clock of LRE_SCAN_DOMAINS becomes the SDFH of the
# same drive and Vt, with SE on scan_en and SI left open until the chains are
# stitched after global placement. Flops on other clocks (the TAP) keep no
# scan input. ORFS's scan_replace stops on this platform, so the swap is done
# on the database: the old instance is removed and the new one takes its name
# and nets.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set on_chain_clocks {}
foreach {clock count} $::env(LRE_SCAN_DOMAINS) {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    dict set on_chain_clocks [[sta::sta_to_db_inst $cell] getName] $clock
  }
}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_([LRS]+)$} $master_name -> drive vt]} continue
  if {![dict exists $on_chain_clocks [$inst getName]]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan swap: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr left
    utl::warn FLW 900 "scan swap: [$inst getName] ([[$inst getMaster] getName]) stays off the chains"
  }
}
utl::info FLW 901 "scan swap: $swapped flops replaced by scan flops, $left left"
