# Keep-outs and checks for the last routing pass on a routed database
# (flow/trim_apply.tcl with LAST_PASS=1), which routes a few nets again with
# every other wire fixed.
#
# The detailed router reads a wire that is already routed at its layer's
# default width: it does not read the non-default rule of the wire's paths.
# A fixed clock_trunk wire, 0.16 um wide on M6 and M7, then stands in the
# router's model as a 0.032 um one, and a net routed beside it may come
# within 0.032 um of its edge, where the rule wants 0.08 um. Each such wire
# is covered by an obstruction while the pass routes, grown by the rule's
# spacing less the layer's, and the rerouted nets are measured against the
# drawn wires afterwards.
#
# The router also knows only the technology LEF's V1 spacing (0.018 um).
# The kit's deck wants 0.023 um corner to corner between two V1 cuts that
# both have an M2 end-cap (V1.S.2), which every via of the kit's V1
# definitions has. Each such pair is found on the whole layout, one of its
# nets is routed again with an obstruction round the other cut, and the
# whole layout is searched again afterwards.

# A via's boxes on the named layers, moved by its origin
proc via_boxes {via dx dy layers} {
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [[$box getTechLayer] getName]
    if {$layer in $layers} {
      lappend boxes [list $layer [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    }
  }
  return $boxes
}

# Boxes of a net's wire on the named layers, as {layer x0 y0 x1 y1} in
# database units at their drawn widths: segments as the wire's paths give
# them (with their rule's width, read by wire_shapes of flow/wire_type.tcl),
# via layers from the via's own boxes. The patch rectangles of the wire are
# not read.
proc wire_boxes {net layers} {
  global route_checks_vias
  set boxes {}
  foreach shape [wire_shapes $net] {
    lassign $shape name x0 y0
    if {$name eq "patch"} {
      continue
    }
    if {![info exists route_checks_vias($name)]} {
      set via [[[ord::get_db] getTech] findVia $name]
      if {$via eq "NULL"} {
        set via [[ord::get_db_block] findVia $name]
      }
      set route_checks_vias($name) $via
    }
    set via $route_checks_vias($name)
    if {$via ne "NULL"} {
      set bbox [$via getBBox]
      lappend boxes {*}[via_boxes $via [expr {$x0 - [$bbox xMin]}] [expr {$y0 - [$bbox yMin]}] $layers]
    } elseif {$name in $layers} {
      lappend boxes $shape
    }
  }
  return $boxes
}

# Boxes of a special net's wires on the named layers, vias included
proc special_boxes {net layers} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lappend boxes {*}[via_boxes $via {*}[$sbox getViaXY] $layers]
      } elseif {[set layer [[$sbox getTechLayer] getName]] in $layers} {
        lappend boxes [list $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $boxes
}

# Edge-to-edge distance of two boxes {layer x0 y0 x1 y1}, 0 where they
# touch or overlap, as the horizontal and the vertical gap
proc box_gaps {a b} {
  lassign $a - ax0 ay0 ax1 ay1
  lassign $b - bx0 by0 bx1 by1
  return [list [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}] [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]]
}

# Index boxes by square cells of the given size: a dict from "layer,cx,cy"
# to a list of {box owner}
proc index_boxes {entries cell} {
  set index [dict create]
  foreach entry $entries {
    lassign $entry box owner
    lassign $box layer x0 y0 x1 y1
    for {set cx [expr {$x0 / $cell}]} {$cx <= $x1 / $cell} {incr cx} {
      for {set cy [expr {$y0 / $cell}]} {$cy <= $y1 / $cell} {incr cy} {
        dict lappend index "$layer,$cx,$cy" $entry
      }
    }
  }
  return $index
}

# The fixed nets with a non-default rule, with their rule's spacing in
# database units on each layer where the rule is wider or wider spaced than
# the layer's default (create_ndr gives every layer a rule), as a dict by
# net name of {net {layer spacing ...}}
proc rule_nets {fixed} {
  set result [dict create]
  foreach net $fixed {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
      continue
    }
    set spacings {}
    foreach layer [[[ord::get_db] getTech] getLayers] {
      if {[$layer getType] ne "ROUTING" || [set layer_rule [$rule getLayerRule $layer]] eq "NULL"} {
        continue
      }
      if {[$layer_rule getWidth] > [$layer getWidth] || [$layer_rule getSpacing] > [$layer getSpacing]} {
        lappend spacings [$layer getName] [$layer_rule getSpacing]
      }
    }
    dict set result [$net getName] [list $net $spacings]
  }
  return $result
}

# Cover each wire of the given rule nets on its rule's layers with an
# obstruction, grown on every side by the rule's spacing less the layer's
# own, so that the router, which sees a default-width wire under it, keeps
# the rule's spacing from the drawn wire. Returns the obstructions.
proc rule_net_keepouts {rule_nets} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set obstructions {}
  dict for {name entry} $rule_nets {
    lassign $entry net spacings
    foreach box [wire_boxes $net [dict keys $spacings]] {
      lassign $box layer_name x0 y0 x1 y1
      set layer [$tech findLayer $layer_name]
      set grow [expr {max(0, [dict get $spacings $layer_name] - [$layer getSpacing])}]
      lappend obstructions [odb::dbObstruction_create $block $layer \
        [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
    }
  }
  return $obstructions
}

proc remove_keepouts {obstructions} {
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}

# Places where a wire of the given nets comes closer to a drawn wire of one
# of the rule nets than that net's rule spacing, corner to corner measured
# straight, or touches it. Returns {net rule_net layer x y gap} in um, the
# place being the rerouted net's box's lower left.
proc rule_spacing_misses {nets rule_nets} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set entries {}
  set layers {}
  set widest 0
  dict for {name entry} $rule_nets {
    lassign $entry net spacings
    foreach {layer spacing} $spacings {
      if {$layer ni $layers} {
        lappend layers $layer
      }
      set widest [expr {max($widest, $spacing)}]
    }
    foreach box [wire_boxes $net [dict keys $spacings]] {
      lappend entries [list $box $name]
    }
  }
  set cell [expr {10 * $dbu}]
  set index [index_boxes $entries $cell]
  set misses {}
  foreach net $nets {
    foreach box [wire_boxes $net $layers] {
      lassign $box layer x0 y0 x1 y1
      set seen {}
      for {set cx [expr {($x0 - $widest) / $cell}]} {$cx <= ($x1 + $widest) / $cell} {incr cx} {
        for {set cy [expr {($y0 - $widest) / $cell}]} {$cy <= ($y1 + $widest) / $cell} {incr cy} {
          if {![dict exists $index "$layer,$cx,$cy"]} {
            continue
          }
          foreach other [dict get $index "$layer,$cx,$cy"] {
            lassign $other other_box owner
            if {$owner eq [$net getName] || [dict exists $seen $other]} {
              continue
            }
            dict set seen $other 1
            set spacing [dict get [lindex [dict get $rule_nets $owner] 1] $layer]
            lassign [box_gaps $box $other_box] gx gy
            if {$gx * $gx + $gy * $gy < $spacing * $spacing} {
              lappend misses [list [$net getName] $owner $layer [expr {$x0 / double($dbu)}] \
                [expr {$y0 / double($dbu)}] [expr {hypot($gx, $gy) / double($dbu)}]]
            }
          }
        }
      }
    }
  }
  return $misses
}

# V1 boxes of a standard cell's pins and obstructions in its own
# coordinates. The kit's flip-flops, latches and clock gates have V1 cuts
# inside (in their layout and, as pin or obstruction shapes, in their LEF).
proc master_v1_boxes {master} {
  set boxes {}
  set shapes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend shapes {*}[$mpin getGeometry]
    }
  }
  foreach box $shapes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "V1"} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# A cell's box placed by its instance's location and orientation
proc placed_box {inst box} {
  lassign [$inst getLocation] lx ly
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign $box x0 y0 x1 y1
  switch -- [$inst getOrient] {
    R0 {}
    MX {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    MY {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
    }
    R180 {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}] [expr {$height - $y1}] [expr {$height - $y0}]] x0 x1 y0 y1
    }
    default {
      error "route checks: [$inst getName] has orientation [$inst getOrient]"
    }
  }
  return [list V1 [expr {$lx + $x0}] [expr {$ly + $y0}] [expr {$lx + $x1}] [expr {$ly + $y1}]]
}

# Every V1 cut of the layout as {box owner fixed}: the signal wires' cuts
# with their net's name, the supply wires' cuts with theirs, and the cuts
# inside placed standard cells with the instance's name, the last two
# marked fixed (SRAM macros are left out: their LEF has no cuts to place)
proc v1_cuts {} {
  set cuts {}
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    set special [$net isSpecial]
    if {$special} {
      set boxes [special_boxes $net V1]
    } else {
      set boxes [wire_boxes $net V1]
    }
    foreach box $boxes {
      lappend cuts [list $box [$net getName] $special]
    }
  }
  set masters [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set name [$master getName]
    if {![dict exists $masters $name]} {
      dict set masters $name [master_v1_boxes $master]
    }
    foreach box [dict get $masters $name] {
      lappend cuts [list [placed_box $inst $box] "cell [$inst getName]" 1]
    }
  }
  return $cuts
}

# Pairs of V1 cuts that lie corner to corner closer than the deck's V1.S.2
# spacing, as {net_a box_a net_b box_b gap_um}, each pair once. A pair
# counts where the cuts lie apart in x (the end-cap edges face each other,
# M2 being horizontal) and not side by side on one track (same y range),
# measured straight between the nearest points. Pairs of two fixed cuts
# (supply and cell cuts) are not searched: the supply's V1 cuts are the
# rails' rows, 0.27 um apart in y, and the cells' own cuts are the kit's.
# Each signal cut is compared with every cut near it.
proc v1_corner_pairs {{cuts {}}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set limit [expr {round(0.023 * $dbu)}]
  if {![llength $cuts]} {
    set cuts [v1_cuts]
  }
  set cell [expr {$dbu / 5}]
  set index [index_boxes $cuts $cell]
  set pairs {}
  set seen [dict create]
  foreach cut $cuts {
    lassign $cut box owner special
    if {$special} {
      continue
    }
    lassign $box layer x0 y0 x1 y1
    for {set cx [expr {($x0 - $limit) / $cell}]} {$cx <= ($x1 + $limit) / $cell} {incr cx} {
      for {set cy [expr {($y0 - $limit) / $cell}]} {$cy <= ($y1 + $limit) / $cell} {incr cy} {
        if {![dict exists $index "$layer,$cx,$cy"]} {
          continue
        }
        foreach other [dict get $index "$layer,$cx,$cy"] {
          if {$other eq $cut} {
            continue
          }
          set other_box [lindex $other 0]
          lassign [box_gaps $box $other_box] gx gy
          set one_track [expr {[lindex $other_box 2] == $y0 && [lindex $other_box 4] == $y1}]
          if {$gx > 0 && !$one_track && $gx * $gx + $gy * $gy < $limit * $limit} {
            set key [lsort [list $cut $other]]
            if {![dict exists $seen $key]} {
              dict set seen $key 1
              lappend pairs [list $owner $box [lindex $other 1] [lindex $other 0] \
                [expr {hypot($gx, $gy) / double($dbu)}]]
            }
          }
        }
      }
    }
  }
  return $pairs
}

# For each corner pair, the net to route again and an obstruction on V1
# round the other cut, grown by the deck's spacing less the LEF's, so that
# the router keeps the new cut 0.023 um from it. Of the two nets, a signal
# net goes before a supply net, a net without a non-default rule before one
# with, and then the one with fewer pins. Returns {nets obstructions}, the
# nets as a dict by name, and each repair as {net x0 y0 x1 y1} with its
# obstruction's box.
proc v1_pair_repairs {pairs} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set v1 [$tech findLayer V1]
  set grow [expr {round(0.023 * $dbu) - [$v1 getSpacing] + 1}]
  set nets [dict create]
  set obstructions {}
  set repairs {}
  foreach pair $pairs {
    lassign $pair name_a box_a name_b box_b gap
    set ranked {}
    foreach name [list $name_a $name_b] box [list $box_b $box_a] {
      if {[string match "cell *" $name]} {
        continue
      }
      set net [$block findNet $name]
      set rank [list [$net isSpecial] [expr {[$net getNonDefaultRule] ne "NULL"}] [llength [$net getITerms]]]
      lappend ranked [list $rank $net $box]
    }
    lassign [lindex [lsort -index 0 -dictionary $ranked] 0] rank net box
    if {[$net isSpecial]} {
      error "route checks: V1 cuts of $name_a and $name_b $gap um apart corner to corner, neither on a signal net"
    }
    dict set nets [$net getName] $net
    lassign $box - x0 y0 x1 y1
    set keepout [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
    lappend obstructions [odb::dbObstruction_create $block $v1 {*}$keepout]
    lappend repairs [list [$net getName] {*}$keepout]
    puts [format "route checks: V1 cuts of %s and %s %.4f um apart corner to corner at %.3f %.3f um, %s routed again" \
      $name_a $name_b $gap [expr {[lindex $box_a 1] / double($dbu)}] [expr {[lindex $box_a 2] / double($dbu)}] [$net getName]]
  }
  return [list $nets $obstructions $repairs]
}
