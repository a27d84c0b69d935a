# ===========================================================================
# scan_stitch.tcl : scan chains by location and the scan enable tree
# ===========================================================================

# Sourced by place.tcl after global placement. The flops are cut into
# SCAN_CHAINS strips of equal count from west to east. Each chain climbs
# the west half of its strip and comes back down the east half, so both its
# ends are near the south edge, where its pins are moved. SDFH has only QN,
# so the data inverts at every flop along a chain; chains.txt lists each
# chain's order for the shift test.

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { puts stderr "scan: no port $name"; exit 1 }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc serpentine {flops band descending} {
  set keyed {}
  foreach flop $flops {
    lassign [centre $flop] x y
    set row [expr {$y / $band}]
    if {$descending} { set row [expr {-$row}] }
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# The clock pin and its two neighbours keep their places in the middle of
# the south edge; a chain end that falls beside them moves its pin out of
# that stretch, each pin to its own spot, so that no scan pin runs next to
# the clock at the GPU's level.
proc clear_of_clock {x slot} {
  set keep [expr {round($::env(SCAN_PIN_CLOCK_KEEP) * $::dbu)}]
  set step [expr {round(0.2 * $::dbu)}]
  if {abs($x - $::clock_x) >= $keep} { return $x }
  if {$x < $::clock_x} { return [expr {$::clock_x - $keep - $slot * $step}] }
  return [expr {$::clock_x + $keep + $slot * $step}]
}

set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]

# ---------------------------------------------------------------------------
# Flops in strips
# ---------------------------------------------------------------------------
unset_dont_touch scan_tie_low
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match SDF* $master_name]} continue
  if {![string match SDFH* $master_name]} {
    puts stderr "scan: [$inst getName] is a falling-edge flop; the chains have no lockup latch"
    exit 1
  }
  lassign [centre $inst] x y
  lappend flops [list $x $y $inst]
}
set flops [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $flops]] { lindex $item 2 }]
set chains $::env(SCAN_CHAINS)
set count [llength $flops]
set band [expr {round(5.0 * $dbu)}]

set report [open $folder/chains.txt w]
set first 0
for {set c 0} {$c < $chains} {incr c} {
  set last [expr {($c + 1) * $count / $chains}]
  set strip [lrange $flops $first [expr {$last - 1}]]
  set first $last
  set half [expr {[llength $strip] / 2}]
  set order [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] $band 0] \
                    [serpentine [lrange $strip $half end] $band 1]]

  # stitch
  set previous [port_net "scan_in\[$c\]"]
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      [$flop findITerm QN] connect $previous
    }
  }

  # The output port loses its constant driver and gets a buffer from the
  # last flop.
  set out_net [port_net "scan_out\[$c\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { $iterm disconnect }
  }
  set out_buffer [odb::dbInst_create $block [find_master BUFx2_ASAP7_75t_L] "scan_out_buffer_$c"]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net
  lassign [centre [lindex $order end]] x y
  $out_buffer setLocation $x $y
  $out_buffer setPlacementStatus PLACED

  # pins beside the chain's ends
  set in_x  [clear_of_clock [lindex [centre [lindex $order 0]] 0] [expr {2 * $c}]]
  set out_x [clear_of_clock [lindex [centre [lindex $order end]] 0] [expr {2 * $c + 1}]]
  if {abs($in_x - $out_x) < $dbu} { set out_x [expr {$in_x + $dbu}] }
  place_pin -pin_name "scan_in\[$c\]"  -layer M5 -location [list [expr {$in_x / double($dbu)}] 0.0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$c\]" -layer M5 -location [list [expr {$out_x / double($dbu)}] 0.0] -force_to_die_boundary

  puts "scan: chain $c has [llength $order] flops, scan_in at [format %.2f [expr {$in_x / double($dbu)}]] um, scan_out at [format %.2f [expr {$out_x / double($dbu)}]] um"
  puts $report "chain $c flops [llength $order] scan_in\[$c\] scan_out\[$c\] inverting_stages [llength $order]"
  foreach flop $order { puts $report "  [$flop getName]" }
}
close $report

# ---------------------------------------------------------------------------
# Scan enable tree
# ---------------------------------------------------------------------------
# The flops' SE pins and the clock gates' test enables are cut into groups
# of at most SCAN_EN_FANOUT by halving the longer side, each group gets a
# buffer at its centre, and the buffers are grouped again up to the port.
# The buffers are dont_touch, because the timing repair behind the tree
# otherwise takes them out as buffers on a path it does not time.
proc split_group {items limit} {
  if {[llength $items] <= $limit} { return [list $items] }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_group [lrange $sorted $half end] $limit]]
}

set enable_net [port_net scan_en]
set loads {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} { lappend loads [concat [centre [$iterm getInst]] $iterm] }
}
foreach flop $flops {
  lappend loads [concat [centre $flop] [$flop findITerm SE]]
}
set level 0
set buffers 0
set enable_buffers {}
while {[llength $loads] > $::env(SCAN_EN_FANOUT)} {
  set next {}
  set index 0
  foreach group [split_group $loads $::env(SCAN_EN_FANOUT)] {
    set buffer [odb::dbInst_create $block [find_master BUFx4_ASAP7_75t_L] scan_en_buffer_${level}_$index]
    lappend enable_buffers $buffer
    set net [odb::dbNet_create $block scan_en_${level}_$index]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach item $group {
      lassign $item x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list $x $y [$buffer findITerm A]]
    incr index
    incr buffers
  }
  set loads $next
  incr level
}
foreach item $loads {
  set iterm [lindex $item 2]
  $iterm disconnect
  $iterm connect $enable_net
}
foreach buffer $enable_buffers { $buffer setDoNotTouch 1 }
puts "scan: scan_en drives [llength $loads] buffers at the top of $level levels, $buffers buffers in all"

# ---------------------------------------------------------------------------
# Constant drivers
# ---------------------------------------------------------------------------
# The tie cell of the swap and the scan outputs' old constant drivers are
# left without loads; they go, along with whatever only fed them.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} continue
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { set loaded 1 }
    }
    if {$loaded} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { odb::dbNet_destroy [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
