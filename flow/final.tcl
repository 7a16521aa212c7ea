# Final views

source flow/common.tcl
source flow/physical_cells.tcl
set ::clock_tree_built 1
open_stage $::env(FINAL_FROM)
set_propagated_clock [all_clocks]
global_connect

# Give the ECO's cells and nets names that start with a letter. Their names
# begin with the pass (5_3_eco_hold_0_0), which the Verilog writer leaves
# unescaped, and a Verilog identifier cannot begin with a digit.
set renamed 0
foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
  if {[regexp {^[0-9]} [$object getName]]} {
    $object rename "eco_[$object getName]"
    incr renamed
  }
}
puts "final: $renamed cells and nets renamed"

# Name the flip-flops of widened memories after the RTL's words. Synthesis
# widens a memory whose ports all take several words at once and names its
# flip-flops after the wide words (scripts/register_names.py): wide word w,
# bit b, is RTL word w*f + b/W, bit b%W. Two passes, since a new name can be
# an old name that has not been changed yet.
set table [open $::env(REGISTER_NAMES)]
set memories {}
foreach line [split [read $table] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} { continue }
  lassign [split $line "\t"] memory width size factor
  if {![string is integer -strict $factor] || ![string is integer -strict $size]} {
    error "final: unparsed line in $::env(REGISTER_NAMES): $line"
  }
  dict set memories $memory [list $width $size $factor]
}
close $table
set moves {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\[ [ \\] ]} [$inst getName]]
  if {![regexp {^(.*)\[([0-9]+)\]\[([0-9]+)\]_reg$} $name -> memory word bit]} { continue }
  if {![dict exists $memories $memory]} { continue }
  lassign [dict get $memories $memory] width size factor
  set rtl_word [expr {$word * $factor + $bit / $width}]
  if {$bit >= $width * $factor || $rtl_word >= $size} {
    error "final: $name lies outside the $size words of $width bits of $memory"
  }
  set target [string map {[ \\[ ] \\]} "$memory\[$rtl_word\]\[[expr {$bit % $width}]\]_reg"]
  lappend moves $inst $target
  dict incr moved $memory
}
foreach {inst target} $moves {
  $inst rename "register_name_[$inst getId]"
}
foreach {inst target} $moves {
  if {[[ord::get_db_block] findInst $target] ne "NULL"} {
    error "final: $target exists already"
  }
  $inst rename $target
}
foreach memory [dict keys $memories] {
  set count [expr {[info exists moved] && [dict exists $moved $memory] ? [dict get $moved $memory] : 0}]
  puts "final: $memory: $count flip-flops named after the RTL's words"
}
save_stage 6_final

# Netlist without physical-only cells, and the constraints as the layout reads them
write_verilog $results_dir/6_final.v -remove_cells [physical_only_masters]
write_sdc -no_timestamp $results_dir/6_final.sdc

# DEF for the GDS merge, without the macros' routing obstructions
foreach obstruction [[ord::get_db_block] getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $results_dir/6_final.def

# Extract each corner and report timing on the extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/6_final.spef
read_spef $results_dir/6_final.spef
report_checks -path_delay max -corner slow -digits 1
report_checks -path_delay min -corner fast -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_core_usage
