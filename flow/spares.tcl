# ===========================================================================
# spares.tcl : spare cell clusters on a grid over the core
# ===========================================================================

# Sourced by place.tcl once the cells are legal. Each cluster takes the
# free run of sites nearest its grid point, in one row. Every input of a
# cluster is tied low by the cluster's own tie cell, and the outputs stay
# open. The gates and ties are dont_touch. The flop is not, because the
# tree builder stops on a dont_touch sink; it hangs on the clk port's net
# so that the tree balances it like any ungated register.

set spare_columns $::env(SPARE_COLUMNS)
set spare_rows    $::env(SPARE_ROWS)
set spare_mix     $::env(SPARE_MIX)
set spare_suffix  $::env(SPARE_SUFFIX)
set spare_halo    [expr {round($::env(SPARE_MACRO_HALO) * $dbu)}]

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { puts stderr "spares: no cell $name"; exit 1 }
  return $master
}

# ---------------------------------------------------------------------------
# Occupied sites by row
# ---------------------------------------------------------------------------
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]
set core [$block getCoreArea]
set core_y [$core yMin]

set row_of [dict create]
foreach row $rows {
  set box [$row getBBox]
  set index [expr {([$box yMin] - $core_y) / $row_height}]
  dict lappend row_of $index $row
}

proc add_taken {index x0 x1} {
  global taken
  dict lappend taken $index [list $x0 $x1]
}

set taken [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set margin 0
  if {[[$inst getMaster] isBlock]} { set margin $spare_halo }
  set y0 [expr {[$box yMin] - $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  set first [expr {max(0, ($y0 - $core_y) / $row_height)}]
  set last  [expr {($y1 - $core_y - 1) / $row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    add_taken $index [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set first [expr {max(0, ([$box yMin] - $core_y) / $row_height)}]
  set last  [expr {([$box yMax] - $core_y - 1) / $row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    add_taken $index [$box xMin] [$box xMax]
  }
}

# Free runs of a row, as {x0 x1} on the site grid.
proc free_runs {row} {
  global taken core_y row_height site_width
  set box [$row getBBox]
  set index [expr {([$box yMin] - $core_y) / $row_height}]
  set busy {}
  if {[dict exists $taken $index]} { set busy [lsort -integer -index 0 [dict get $taken $index]] }
  set runs {}
  set x [$box xMin]
  foreach span $busy {
    lassign $span b0 b1
    if {$b1 <= $x} continue
    if {$b0 > $x} {
      set end [expr {min($b0, [$box xMax])}]
      set end [expr {[$box xMin] + (($end - [$box xMin]) / $site_width) * $site_width}]
      if {$end > $x} { lappend runs [list $x $end] }
    }
    set start [expr {max($x, $b1)}]
    set x [expr {[$box xMin] + (($start - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
    if {$x >= [$box xMax]} break
  }
  if {$x < [$box xMax]} { lappend runs [list $x [$box xMax]] }
  return $runs
}

# ---------------------------------------------------------------------------
# Cluster contents
# ---------------------------------------------------------------------------
set tie_master [spare_master TIELOx1_$spare_suffix]
set masters {}
set width [$tie_master getWidth]
foreach entry $spare_mix {
  lassign [split $entry :] cell count
  for {set n 0} {$n < $count} {incr n} {
    set master [spare_master ${cell}_$spare_suffix]
    lappend masters [list $cell $n $master]
    incr width [$master getWidth]
  }
}

set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} { puts stderr "spares: clk has no net"; exit 1 }

# ---------------------------------------------------------------------------
# Clusters
# ---------------------------------------------------------------------------
set core_width  [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set row_count   [expr {$core_height / $row_height}]
set placed_cells 0
set report [open $folder/spares_placed.txt w]
puts $report "cluster column row target_x target_y x y shift_um"

for {set grid_row 0} {$grid_row < $spare_rows} {incr grid_row} {
  for {set grid_column 0} {$grid_column < $spare_columns} {incr grid_column} {
    set cluster [expr {$grid_row * $spare_columns + $grid_column}]
    set target_x [expr {[$core xMin] + round(($grid_column + 0.5) * $core_width / $spare_columns)}]
    set target_y [expr {[$core yMin] + round(($grid_row + 0.5) * $core_height / $spare_rows)}]
    set target_row [expr {($target_y - $core_y) / $row_height}]

    # Nearest free run, by Manhattan distance to the run's start
    set best ""
    set best_distance inf
    for {set offset 0} {$offset < $row_count} {incr offset} {
      if {$offset * $row_height > $best_distance} break
      foreach index [lsort -unique [list [expr {$target_row - $offset}] [expr {$target_row + $offset}]]] {
        if {![dict exists $row_of $index]} continue
        foreach row [dict get $row_of $index] {
          set y [[$row getBBox] yMin]
          foreach run [free_runs $row] {
            lassign $run x0 x1
            if {$x1 - $x0 < $width} continue
            set x [expr {min(max($x0, $target_x - $width / 2), $x1 - $width)}]
            set x [expr {$x0 + (($x - $x0) / $site_width) * $site_width}]
            set distance [expr {abs($x + $width / 2 - $target_x) + abs($y + $row_height / 2 - $target_y)}]
            if {$distance < $best_distance} {
              set best_distance $distance
              set best [list $row $x $y $index]
            }
          }
        }
      }
    }
    if {$best eq ""} { puts stderr "spares: no free run for cluster $cluster"; exit 1 }
    lassign $best row x y index
    add_taken $index $x [expr {$x + $width}]

    set tie_net [odb::dbNet_create $block spare_${cluster}_tie_low]
    set cells [list [list tie 0 $tie_master]]
    set cells [concat $cells $masters]
    foreach cell $cells {
      lassign $cell kind n master
      set name spare_${cluster}_[string tolower $kind]_$n
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        if {$kind eq "tie"} {
          if {$pin eq "L"} { $iterm connect $tie_net }
        } elseif {[$master isSequential] && $pin eq "CLK"} {
          $iterm connect $clock_net
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      if {![$master isSequential]} { $inst setDoNotTouch 1 }
      incr x [$master getWidth]
      incr placed_cells
    }
    $tie_net setDoNotTouch 1
    lassign $best row x y
    puts $report [format "%d %d %d %.3f %.3f %.3f %.3f %.3f" $cluster $grid_column $grid_row \
      [expr {double($target_x) / $dbu}] [expr {double($target_y) / $dbu}] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$best_distance / double($dbu)}]]
  }
}
close $report
puts "spares: [expr {$spare_rows * $spare_columns}] clusters, $placed_cells cells, cluster width [expr {double($width) / $dbu}] um"
