# Scan flop swap

source flow/common.tcl
open_stage 2_2_pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each plain flop for the scan flop of the same drive and Vt. Flops with an
# asynchronous reset (the reset synchronizers) have no scan twin and stay plain.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    lappend flops [list $inst $drive $vt]
  }
}

foreach flop $flops {
  lassign $flop inst drive vt
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  # Hold SI on D until the chains are stitched, so that the flop captures D whatever SE is
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach pin {CLK D QN} {
    if {[dict get $nets $pin] ne "NULL"} {
      [$scan_flop findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan_flop findITerm SI] connect [dict get $nets D]
  [$scan_flop findITerm SE] connect $scan_enable
}
puts "scan: swapped [llength $flops] flops"

# Put the test enable of every clock gate on scan_en, and build the gates in SLVT
set gates 0
foreach inst [$block getInsts] {
  if {![regexp {^(ICGx\w+)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> cell vt]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set old_net [$test_enable getNet]
  if {$old_net ne "NULL" && [$old_net getName] ne [$scan_enable getName]} {
    $test_enable disconnect
    set left [$old_net getITerms]
    if {[llength $left] == 1 && [llength [$old_net getBTerms]] == 0
        && [string match TIE* [[[[lindex $left 0] getInst] getMaster] getName]]} {
      odb::dbInst_destroy [[lindex $left 0] getInst]
      odb::dbNet_destroy $old_net
    }
  }
  $test_enable connect $scan_enable
  $inst swapMaster [$db findMaster ${cell}_ASAP7_75t_SL]
  incr gates
}
puts "scan: $gates clock gates on scan_en"

global_connect
report_core_usage
save_stage 2_3_scan
