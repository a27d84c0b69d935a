# ===========================================================================
# glitch_repair.tcl : drivers copied or buffers placed at far receivers
# ===========================================================================

# A net that runs beside a reserved M7 track takes a share of the bus
# wire's swing by charge sharing, which a stronger driver barely lowers,
# because the bus edge is far shorter than the RC of the wire itself.
# Each group of loads that holds a receiver the glitch bound judges (a
# register, clock gate or memory pin) gets a driver of its own placed right
# at it, so that the receiver hangs on a short stub and the long wire ends
# at that driver's input.

# ---------------------------------------------------------------------------
# Loads
# ---------------------------------------------------------------------------
proc glitch_judged_load {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} { return 1 }
  set name [$master getName]
  if {![info exists ::glitch_sequential($name)]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    set ::glitch_sequential($name) [expr {$cell ne "" && [get_property $cell is_sequential]}]
  }
  return $::glitch_sequential($name)
}

proc glitch_pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { error "glitch repair: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape" }
  return [list $x $y]
}

proc glitch_find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [$::block findNet [string map {[ \\[ ] \\]} $name]] }
  if {$net eq "NULL"} { error "glitch repair: no net $name" }
  return $net
}

# Loads within the reach of a group's first load join that group.
proc glitch_load_groups {loads reach} {
  set groups {}
  foreach iterm $loads {
    lassign [glitch_pin_xy $iterm] x y
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] seed_x seed_y members
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
        lset groups $index 2 [concat $members [list $iterm]]
        set joined 1
        break
      }
    }
    if {!$joined} { lappend groups [list $x $y [list $iterm]] }
  }
  return $groups
}

# ---------------------------------------------------------------------------
# Drivers at the receivers
# ---------------------------------------------------------------------------
proc glitch_free_name {stem} {
  set name $stem$::glitch_index
  while {[$::block findInst $name] ne "NULL" || [$::block findNet $name] ne "NULL"} {
    set name $stem[incr ::glitch_index]
  }
  return $name
}

# A buffer or inverter whose input net feeds it alone can be copied to the
# far loads without adding a stage, and the long wire then runs on that
# input net. A driver left without loads is moved instead of copied.
proc glitch_copyable {driver} {
  set inst [$driver getInst]
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} { return "" }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set input [$iterm getNet]
    if {$input eq "NULL"} { return "" }
    set loads 0
    foreach other [$input getITerms] {
      if {[$other isInputSignal]} { incr loads }
    }
    if {$loads == 1 && ![llength [$input getBTerms]]} { return $iterm }
  }
  return ""
}

proc glitch_copy_driver {net driver input members location} {
  set inst [$driver getInst]
  set x [expr {round([lindex $location 0] * $::dbu)}]
  set y [expr {round([lindex $location 1] * $::dbu)}]
  set left 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $members $iterm] < 0} { incr left }
  }
  if {!$left && ![llength [$net getBTerms]]} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return [list $inst "[$inst getName] moved"]
  }

  set copy [odb::dbInst_create $::block [$inst getMaster] [glitch_free_name glitch_copy]]
  set stub [odb::dbNet_create $::block [glitch_free_name glitch_net]]
  $stub setSigType SIGNAL
  [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
  [$copy findITerm [[$driver getMTerm] getName]] connect $stub
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $stub
  }
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  return [list $copy "[$copy getName] copied from [$inst getName]"]
}

proc glitch_buffer_loads {net members location} {
  set pins {}
  foreach pin [get_pins -of_objects [get_nets -quiet [$net getName]]] {
    if {[lsearch -exact $members [sta::sta_to_db_pin $pin]] >= 0} { lappend pins $pin }
  }
  if {[llength $pins] != [llength $members]} {
    error "glitch repair: [llength $members] loads of [$net getName] but [llength $pins] timer pins"
  }
  insert_buffer -buffer_cell $::env(CROSSTALK_BUFFER) -load_pins $pins -location $location \
    -buffer_name glitch_buf -net_name glitch_net
  set buffer [[lindex $members 0] getNet]
  set inst [[$buffer getFirstOutput] getInst]
  return [list $inst "[$inst getName] inserted"]
}

# Groups without a judged load stay on the driver.
proc glitch_repair_group {net driver input members} {
  set judged {}
  foreach iterm $members {
    if {[glitch_judged_load $iterm]} { lappend judged $iterm }
  }
  if {![llength $judged]} { return "" }
  set sum_x 0
  set sum_y 0
  foreach iterm $judged {
    lassign [glitch_pin_xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set location [list [expr {$sum_x / double([llength $judged]) / $::dbu}] \
                     [expr {$sum_y / double([llength $judged]) / $::dbu}]]
  if {$input ne ""} {
    lassign [glitch_copy_driver $net $driver $input $members $location] inst action
  } else {
    lassign [glitch_buffer_loads $net $members $location] inst action
  }
  return [list $inst [format "%s at (%.1f, %.1f) for %d loads" $action {*}$location [llength $members]]]
}

# ---------------------------------------------------------------------------
# Repair of the sessions' glitch lists
# ---------------------------------------------------------------------------
proc glitch_list {folder} {
  set files [lsort [glob -nocomplain $folder/*/glitch_nets.tsv]]
  if {![llength $files]} { error "glitch repair: no glitch_nets.tsv under $folder" }
  set names {}
  foreach file $files {
    set channel [open $file]
    while {[gets $channel line] >= 0} {
      set name [lindex [split $line \t] 0]
      if {$name ne "" && [lsearch -exact $names $name] < 0} { lappend names $name }
    }
    close $channel
  }
  return [list $files $names]
}

# The driver, the load groups and the farthest load of a net that has a
# cell driver and a load beyond GLITCH_REPAIR_REACH, or nothing.
proc glitch_long_net {net} {
  set reach [expr {round($::env(GLITCH_REPAIR_REACH) * $::dbu)}]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  lassign [glitch_pin_xy $driver] driver_x driver_y
  set loads {}
  set span 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend loads $iterm
    lassign [glitch_pin_xy $iterm] x y
    set span [expr {max($span, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  if {$span <= $reach} { return "" }
  return [list $driver [glitch_load_groups $loads $reach] [expr {$span / double($::dbu)}]]
}

proc glitch_judged_group {groups} {
  foreach group $groups {
    foreach iterm [lindex $group 2] {
      if {[glitch_judged_load $iterm]} { return 1 }
    }
  }
  return 0
}

# Sizing would only put a buffer beside a long net's driver that has no
# stronger size, so the lists handed to size_glitch_drivers leave those
# nets to repair_glitch_nets.
proc glitch_sizing_lists {folder lists} {
  lassign [glitch_list $folder] files names
  set left {}
  foreach name $names {
    set long [glitch_long_net [glitch_find_net $name]]
    if {$long eq "" || ![glitch_judged_group [lindex $long 1]]} continue
    if {[stronger_master [[[lindex $long 0] getInst] getMaster]] eq ""} { lappend left $name }
  }
  foreach file $files {
    set session [file tail [file dirname $file]]
    file mkdir $lists/$session
    set input [open $file]
    set output [open $lists/$session/glitch_nets.tsv w]
    while {[gets $input line] >= 0} {
      if {[lsearch -exact $left [lindex [split $line \t] 0]] < 0} { puts $output $line }
    }
    close $input
    close $output
  }
  puts "glitch repair: [llength $left] of [llength $names] nets left out of sizing"
  return $lists
}

# The cells placed or moved are kept from the timing repairs that follow,
# which would size them down or take them out, and are returned so that
# the ECO can release them before sizing in a later round meets them.
proc repair_glitch_nets {folder} {
  set names [lindex [glitch_list $folder] 1]
  set ::glitch_index 0
  set cells {}
  foreach name $names {
    set net [glitch_find_net $name]
    set long [glitch_long_net $net]
    if {$long eq ""} {
      puts "glitch repair: $name has no cell driver with a load beyond $::env(GLITCH_REPAIR_REACH) um,\
        left to sizing"
      continue
    }
    lassign $long driver groups span
    set cell [[[$driver getInst] getMaster] getName]
    set input [glitch_copyable $driver]
    set placed {}
    foreach group $groups {
      set result [glitch_repair_group $net $driver $input [lindex $group 2]]
      if {$result eq ""} continue
      lassign $result inst action
      set_dont_touch [get_cells [$inst getName]]
      lappend cells [$inst getName]
      lappend placed $action
    }
    puts [format "glitch repair: %s (%s) reaches %.1f um: %s" $name $cell $span \
      [expr {[llength $placed] ? [join $placed ", "] : "no judged load"}]]
  }
  puts "glitch repair: [llength $names] nets, [llength $cells] drivers copied, moved or put at receivers"
  return [get_cells -quiet $cells]
}
