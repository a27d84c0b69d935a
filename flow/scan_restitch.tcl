# ===========================================================================
# scan_restitch.tcl : scan chains ordered by clock behind the tree
# ===========================================================================

# Sourced by cts.tcl once the tree is built. The chains of the placement
# keep their ports, port buffers and count, and their flops are ordered
# again so that consecutive flops share a leaf clock net wherever they can.
# A link between leaves of one clock gate, or between gates, is where the
# tree's skew reaches a scan path.

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The first clock gate above a clock net, or the port.
proc clock_gate_of {net} {
  while {1} {
    set driver [net_driver_iterm $net]
    if {$driver eq ""} { return port }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return [$inst getName] }
    set net [$input getNet]
  }
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Nearest neighbour from a point over a list of {x y item}.
proc nearest_order {items from} {
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance inf
    set index 0
    foreach item $items {
      set d [distance $item $from]
      if {$d < $best_distance} { set best $index; set best_distance $d }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order [lindex $item 2]
    set from $item
  }
  return [list $order $from]
}

proc mean_point {items} {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    incr sum_x [lindex $item 0]
    incr sum_y [lindex $item 1]
  }
  set count [llength $items]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc scan_link_length {order} {
  set length 0
  set previous ""
  foreach flop $order {
    set here [centre $flop]
    if {$previous ne ""} { set length [expr {$length + [distance $previous $here]}] }
    set previous $here
  }
  return $length
}

# ---------------------------------------------------------------------------
# Chains as placed
# ---------------------------------------------------------------------------
set chains $::env(SCAN_CHAINS)
set heads {}
set tails {}
set old_length 0
set flops {}
set passed {}
for {set c 0} {$c < $chains} {incr c} {
  set tail [[$block findInst scan_out_buffer_$c] findITerm A]
  if {$tail eq "NULL"} { puts stderr "scan: no scan_out_buffer_$c"; exit 1 }
  set net [$tail getNet]
  set order {}
  while {1} {
    set driver [net_driver_iterm $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      set input [$inst findITerm A]
      if {$input eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} break
      if {[llength [[$input getNet] getBTerms]] > 0} break
      lappend passed $inst
      set net [$input getNet]
      continue
    }
    set order [linsert $order 0 $inst]
    set net [[$inst findITerm SI] getNet]
  }
  if {[llength $order] == 0} { puts stderr "scan: chain $c has no flop behind scan_out_buffer_$c"; exit 1 }
  lappend heads $net
  lappend tails $tail
  set old_length [expr {$old_length + [scan_link_length $order]}]
  set flops [concat $flops $order]
}
set count [llength $flops]
set placed 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr placed }
}
if {$placed != $count} { puts stderr "scan: the chains hold $count of $placed scan flops"; exit 1 }

# ---------------------------------------------------------------------------
# Groups by clock
# ---------------------------------------------------------------------------
# Flops group by leaf net and leaves by clock gate. The flops straight under
# the port's tree have no gate in common, so each of their leaves is a group
# of its own.
set leaves [dict create]
set gate_of [dict create]
foreach flop $flops {
  set leaf [[$flop findITerm CLK] getNet]
  set leaf_name [$leaf getName]
  if {![dict exists $gate_of $leaf_name]} {
    set gate [clock_gate_of $leaf]
    if {$gate eq "port"} { set gate "port:$leaf_name" }
    dict set gate_of $leaf_name $gate
  }
  dict lappend leaves $leaf_name [concat [centre $flop] $flop]
}
set groups [dict create]
dict for {leaf items} $leaves {
  dict lappend groups [dict get $gate_of $leaf] $leaf
}

# ---------------------------------------------------------------------------
# Group order
# ---------------------------------------------------------------------------
# Groups are cut by their centres into SCAN_CHAINS strips of equal flop
# count from west to east. Each strip climbs its west half and comes down
# its east half, so that the cuts between chains fall near the south edge,
# beside the ports of the placement's chains.
set keyed {}
dict for {gate group_leaves} $groups {
  set items {}
  foreach leaf $group_leaves { set items [concat $items [dict get $leaves $leaf]] }
  lassign [mean_point $items] x y
  lappend keyed [list $x $y $gate [llength $items]]
}
set keyed [lsort -integer -index 0 $keyed]
set sequence {}
set taken 0
set strip {}
set strip_index 0
foreach item $keyed {
  lappend strip $item
  incr taken [lindex $item 3]
  if {$taken >= ($strip_index + 1) * $count / $chains || $item eq [lindex $keyed end]} {
    set strip_count 0
    foreach member $strip { incr strip_count [lindex $member 3] }
    set west {}
    set east {}
    set seen 0
    foreach member $strip {
      if {$seen < $strip_count / 2} { lappend west $member } else { lappend east $member }
      incr seen [lindex $member 3]
    }
    set sequence [concat $sequence [lsort -integer -index 1 $west] [lsort -integer -decreasing -index 1 $east]]
    set strip {}
    incr strip_index
  }
}

# ---------------------------------------------------------------------------
# Flop order
# ---------------------------------------------------------------------------
# Within a group the leaves follow by nearest centre, and within a leaf the
# flops by nearest neighbour, each from where the order stands.
set order {}
set here [centre [lindex $flops 0]]
foreach item $sequence {
  set leaf_items {}
  foreach leaf [dict get $groups [lindex $item 2]] {
    lappend leaf_items [concat [mean_point [dict get $leaves $leaf]] $leaf]
  }
  lassign [nearest_order $leaf_items $here] leaf_order
  foreach leaf $leaf_order {
    lassign [nearest_order [dict get $leaves $leaf] $here] leaf_flops here
    set order [concat $order $leaf_flops]
  }
}
if {[llength $order] != $count} { puts stderr "scan: ordered [llength $order] of $count flops"; exit 1 }

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------
set report [open $folder/chains.txt w]
set first 0
set new_length 0
set same_leaf 0
set same_gate 0
for {set c 0} {$c < $chains} {incr c} {
  set last [expr {($c + 1) * $count / $chains}]
  set chain [lrange $order $first [expr {$last - 1}]]
  set first $last
  set previous [lindex $heads $c]
  set previous_leaf ""
  foreach flop $chain {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      [$flop findITerm QN] connect $previous
    }
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$leaf eq $previous_leaf} {
      incr same_leaf
    } elseif {$previous_leaf ne "" && [dict get $gate_of $leaf] eq [dict get $gate_of $previous_leaf]} {
      incr same_gate
    }
    set previous_leaf $leaf
  }
  set tail [lindex $tails $c]
  $tail disconnect
  $tail connect $previous
  set new_length [expr {$new_length + [scan_link_length $chain]}]
  puts "scan: chain $c has [llength $chain] flops"
  puts $report "chain $c flops [llength $chain] scan_in\[$c\] scan_out\[$c\] inverting_stages [llength $chain]"
  foreach flop $chain { puts $report "  [$flop getName]" }
}
close $report
set links [expr {$count - $chains}]
puts [format "scan: %d links, %d within a leaf, %d between leaves of one gate, %d between gates or the port's leaves" \
  $links $same_leaf $same_gate [expr {$links - $same_leaf - $same_gate}]]
puts [format "scan: flop-to-flop distance %.0f um as placed, %.0f um by clock" \
  [expr {$old_length / double($dbu)}] [expr {$new_length / double($dbu)}]]

# ---------------------------------------------------------------------------
# Pins beside the chain ends
# ---------------------------------------------------------------------------
# Each chain's scan_in and scan_out pin moves along the south edge to its
# end flop, and the port buffers stand at the flops. Pins keep SCAN_PIN_CLOCK_KEEP from the clock pin and 1 um from each
# other.
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set keep [expr {round($::env(SCAN_PIN_CLOCK_KEEP) * $dbu)}]
set wanted {}
set first 0
for {set c 0} {$c < $chains} {incr c} {
  set last [expr {($c + 1) * $count / $chains}]
  lappend wanted [list [lindex [centre [lindex $order $first]] 0] "scan_in\[$c\]" [lindex $order $first]]
  lappend wanted [list [lindex [centre [lindex $order [expr {$last - 1}]]] 0] "scan_out\[$c\]" [lindex $order [expr {$last - 1}]]]
  set first $last
}
set previous -1e9
foreach item [lsort -integer -index 0 $wanted] {
  lassign $item x pin flop
  set x [expr {max($x, $previous + $dbu)}]
  if {abs($x - $clock_x) < $keep} {
    set x [expr {$x < $clock_x && $clock_x - $keep >= $previous + $dbu ? $clock_x - $keep : $clock_x + $keep}]
  }
  set previous $x
  place_pin -pin_name $pin -layer M5 -location [list [expr {$x / double($dbu)}] 0.0] -force_to_die_boundary
  set net [[$block findBTerm $pin] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setLocation {*}[centre $flop]
      $inst setPlacementStatus PLACED
    }
  }
  puts "scan: $pin at [format %.2f [expr {$x / double($dbu)}]] um"
}

# ---------------------------------------------------------------------------
# Loose buffers
# ---------------------------------------------------------------------------
# A buffer that drove only a scan input of the old order is left without a
# load, and goes.
set removed 0
foreach inst [lsort -unique $passed] {
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
  if {$net ne "NULL"} { odb::dbNet_destroy $net }
  odb::dbInst_destroy $inst
  incr removed
}
puts "scan: $removed buffers of the old order left without a load and removed"
