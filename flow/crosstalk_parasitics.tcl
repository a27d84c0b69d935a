# ===========================================================================
# crosstalk_parasitics.tcl : the crosstalk analysis's parasitics by corner
# ===========================================================================

# Each corner reads the plain parasitics of the analysis's session of that
# mode and corner, and its deltas, and the mode's constraints are read
# again behind them, so that the port budgets count from the new arrivals,
# as in read_extracted. The deltas come as increments on the drivers' cell
# arcs, since the repair inserts no buffer before a pin whose wire delay is
# annotated, and they are added to delays worked out on the plain
# parasitics first.
# The wires' own file, as the analysis timed it, serves reports.
proc read_crosstalk {folder mode sdc {deltas cell_deltas.sdf}} {
  sta::remove_delay_slew_annotations
  foreach corner $::env(CORNERS) {
    set session $folder/${mode}_$::env(CORNER_PROCESS_$corner)
    foreach file [list plain.spef $deltas] {
      if {![file exists $session/$file]} { error "crosstalk: no $file in $session" }
    }
    read_spef -corner $corner $session/plain.spef
  }
  sta::worst_slack_cmd max
  foreach corner $::env(CORNERS) {
    read_sdf -corner $corner $folder/${mode}_$::env(CORNER_PROCESS_$corner)/$deltas
  }
  read_constraints $sdc
}

# The same sessions' parasitics without the deltas, with the couplings to
# the GPU's bus wires at the reserved-track bound, as sign-off and the
# reserved-coupling check time the layout.
proc read_plain {folder mode sdc} {
  sta::remove_delay_slew_annotations
  foreach corner $::env(CORNERS) {
    set session $folder/${mode}_$::env(CORNER_PROCESS_$corner)
    read_spef -corner $corner -max $session/bound_late.spef
    read_spef -corner $corner -min $session/bound_early.spef
  }
  read_constraints $sdc
}

# ---------------------------------------------------------------------------
# Glitch repair
# ---------------------------------------------------------------------------
# The driver of each net over its glitch threshold in any session is sized
# up to the next drive of its family, which lowers its holding resistance.
proc stronger_master {master} {
  if {![regexp {^(.+x)([0-9]+)(p[0-9]+)?(f?)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> stem whole part fast suffix]} {
    return ""
  }
  set drive [expr {$whole + ($part eq "" ? 0 : "0.[string range $part 1 end]")}]
  set best ""
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {![regexp {^(.+x)([0-9]+)(p[0-9]+)?(f?)(_ASAP7_75t_[A-Z]+)$} [$candidate getName] -> \
              other_stem other_whole other_part other_fast other_suffix]} continue
      if {$other_stem ne $stem || $other_suffix ne $suffix || $other_part ne ""} continue
      set other_drive $other_whole
      if {$other_drive > $drive && ($best eq "" || $other_drive < $best_drive)} {
        set best $candidate
        set best_drive $other_drive
      }
    }
  }
  return $best
}

# A driver with no stronger size gets a buffer behind it instead, which
# leaves the weak cell only a short stub to drive.
proc strengthen {name net_name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "crosstalk: no instance $name to size" }
  set master [stronger_master [$inst getMaster]]
  if {$master ne ""} {
    puts "crosstalk: $name [[$inst getMaster] getName] -> [$master getName]"
    $inst swapMaster $master
    return sized
  }
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} { error "crosstalk: no net $net_name to buffer" }
  set buffer [insert_buffer -net [get_nets -quiet [$net getName]] -buffer_cell $::env(CROSSTALK_BUFFER) \
    -buffer_name xtalk_buf -net_name xtalk_net]
  puts "crosstalk: $name ([[$inst getMaster] getName]) buffered on $net_name"
  return buffered
}

proc size_glitch_drivers {folder} {
  set drivers {}
  foreach file [glob -nocomplain $folder/*/glitch_nets.tsv] {
    set channel [open $file]
    while {[gets $channel line] >= 0} {
      lassign [split $line \t] net driver cell
      if {$driver ne "" && [string first / $driver] > 0} { dict set drivers [file dirname $driver] $net }
    }
    close $channel
  }
  set counts [dict create sized 0 buffered 0]
  dict for {name net} $drivers {
    dict incr counts [strengthen $name $net]
  }
  puts "crosstalk: glitch drivers [dict size $drivers], [dict get $counts sized] sized up, [dict get $counts buffered] buffered"
}

# ---------------------------------------------------------------------------
# Data victims
# ---------------------------------------------------------------------------
# A data net whose late delta at SS in the functional mode exceeds the
# threshold gets a stronger driver. The deltas are annotated on the wires,
# so the timing repair cannot see what a stronger driver gains.
proc size_victim_drivers {folder threshold} {
  set drivers [dict create]
  set channel [open $folder/func_SS/nets.tsv]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] net driver
    dict set drivers $net $driver
  }
  close $channel
  set channel [open $folder/func_SS/deltas.tsv]
  set head [split [gets $channel] \t]
  set rise [lsearch $head late_rise_ps]
  set fall [lsearch $head late_fall_ps]
  if {$rise < 0 || $fall < 0} { error "crosstalk: $folder/func_SS/deltas.tsv has the columns $head" }
  set counts [dict create sized 0 buffered 0]
  set seen [dict create]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    lassign $fields net kind
    if {$kind ne "data" || max([lindex $fields $rise], [lindex $fields $fall]) <= $threshold} continue
    set driver [dict get $drivers $net]
    if {[string first / $driver] <= 0} continue
    set name [file dirname $driver]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    dict incr counts [strengthen $name $net]
  }
  close $channel
  puts "crosstalk: victims over $threshold ps [dict size $seen], [dict get $counts sized] drivers sized up,\
    [dict get $counts buffered] buffered"
}
