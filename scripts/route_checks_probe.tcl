# Bad and good inputs for the last routing pass's checks
# (flow/route_checks.tcl), drawn on new nets in an empty corner of a flow
# database (PROBE_DB), which is not written back. Each check must report
# exactly the bad inputs; the probe fails otherwise. Run by
# `make route-checks-probe`.

source flow/wire_type.tcl
source flow/route_checks.tcl
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0
proc expect {what got want} {
  global failures
  if {$got == $want} {
    puts "probe: $what: $got found, as expected"
  } else {
    puts "probe: $what: $got found, $want expected"
    incr failures
  }
}

# The probe draws in the die's lower left corner, below the core
set die [$block getDieArea]
set x [expr {[$die xMin] + 200}]
set y [expr {[$die yMin] + 100}]

# V1: a signal cut 10 nm from a supply cut in x and in y (14 nm corner to
# corner, bad), two signal cuts 17 nm apart in each (24 nm, good), two
# side by side on one track 20 nm apart (good), two supply cuts 10 nm
# apart in each (not searched),
set via [$tech findVia VIA12]
set m1 [$tech findLayer M1]
set supply [odb::dbNet_create $block probe_supply]
$supply setSpecial
set swire [odb::dbSWire_create $supply ROUTED]
set encoder [odb::dbWireEncoder]
foreach {name dx dy} {probe_v1_a 0 0 probe_v1_b 400 0 probe_v1_c 435 35 probe_v1_d 800 0 probe_v1_e 838 0} {
  set net [odb::dbNet_create $block $name]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $m1 ROUTED
  $encoder addPoint [expr {$x + $dx}] [expr {$y + $dy}]
  $encoder addTechVia $via
  $encoder end
}
foreach {dx dy} {28 28 1200 0 1228 28} {
  odb::dbSBox_create $swire $via [expr {$x + $dx}] [expr {$y + $dy}] NONE
}
# and a signal cut 4 nm left of and 18 nm below a scan flop's own V1 cut
# (18.4 nm corner to corner, bad)
set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx4_ASAP7_75t_R] probe_flop]
$flop setLocation [expr {$x + 2000}] $y
$flop setPlacementStatus PLACED
lassign [placed_box $flop [lindex [master_v1_boxes [$flop getMaster]] 0]] - fx0 fy0
set net [odb::dbNet_create $block probe_v1_f]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $m1 ROUTED
$encoder addPoint [expr {$fx0 - 4 - 9}] [expr {$fy0 - 18 - 9}]
$encoder addTechVia $via
$encoder end
set pairs [v1_corner_pairs]
expect "V1 corner pairs" [llength $pairs] 2
foreach pair $pairs {
  puts "probe: V1 pair $pair"
}

# A 0.16 um wide M6 wire on a rule with 0.08 um spacing, one default wire
# 0.032 um from its edge (bad) and one 0.104 um from it (good)
set m6 [$tech findLayer M6]
create_ndr -name probe_rule -width {M6 0.16} -spacing {M6 0.08}
set rule [$block findNonDefaultRule probe_rule]
set wide [odb::dbNet_create $block probe_wide]
$wide setNonDefaultRule $rule
set wy [expr {$y + 2000}]
$encoder begin [odb::dbWire_create $wide]
$encoder newPath $m6 ROUTED [$rule getLayerRule $m6]
$encoder addPoint $x $wy
$encoder addPoint [expr {$x + 3000}] $wy
$encoder end
set nets {}
foreach {name offset} {probe_near 128 probe_far 200} {
  set net [odb::dbNet_create $block $name]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $m6 ROUTED
  $encoder addPoint $x [expr {$wy + $offset}]
  $encoder addPoint [expr {$x + 3000}] [expr {$wy + $offset}]
  $encoder end
  lappend nets $net
}
set misses [rule_spacing_misses $nets [rule_nets [list $wide]]]
expect "wires within a rule's spacing" [llength $misses] 1
foreach miss $misses {
  puts "probe: rule spacing miss $miss"
}

if {$failures} {
  error "probe: $failures checks gave other results than expected"
}
puts "probe: every check found its bad input and passed its good ones"
