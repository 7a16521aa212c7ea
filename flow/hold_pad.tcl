# Hold padding

# Put a chain of cells of the given masters in front of a pin, at the pin,
# and return the number of cells added
proc pad_pin {iterm masters prefix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set net [$iterm getNet]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set step 0
  foreach master_name $masters {
    set pad [odb::dbInst_create $block [$db findMaster $master_name] "${prefix}_$step"]
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    [$pad findITerm A] connect $net
    set net [odb::dbNet_create $block "${prefix}_${step}_out"]
    [$pad findITerm Y] connect $net
    incr step
  }
  $iterm disconnect
  $iterm connect $net
  return $step
}

# List the hold misses at the fast corner under a margin, as {pin slack}.
# Each path search frees the paths of the one before, so a caller reads
# other slacks only after this list is made.
proc hold_misses {margin} {
  set misses {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    lappend misses [list [get_property $path endpoint] [get_property $path slack]]
  }
  return $misses
}
