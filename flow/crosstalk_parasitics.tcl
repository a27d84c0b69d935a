# ===========================================================================
# crosstalk_parasitics.tcl : the crosstalk analysis's parasitics by corner
# ===========================================================================

# Each corner reads the late and early files of the analysis's session of
# that mode and corner, and the mode's constraints are read again behind
# them, so that the port budgets count from the new arrivals, as in
# read_extracted.
proc read_crosstalk {folder mode sdc} {
  foreach corner $::env(CORNERS) {
    set session $folder/${mode}_$::env(CORNER_PROCESS_$corner)
    foreach side {late early} {
      if {![file exists $session/$side.spef]} { error "crosstalk: no $side parasitics in $session" }
    }
    read_spef -corner $corner -max $session/late.spef
    read_spef -corner $corner -min $session/early.spef
  }
  unset_input_delay  -clock clk [all_inputs]
  unset_output_delay -clock clk [all_outputs]
  read_sdc $sdc
  set_propagated_clock [all_clocks]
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

proc size_glitch_drivers {folder} {
  set drivers {}
  foreach file [glob -nocomplain $folder/*/glitch_nets.tsv] {
    set channel [open $file]
    while {[gets $channel line] >= 0} {
      lassign [split $line \t] net driver cell
      if {$driver ne "" && [string first / $driver] > 0} { dict set drivers [file dirname $driver] $cell }
    }
    close $channel
  }
  set sized 0
  foreach name [dict keys $drivers] {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "crosstalk: no instance $name to size" }
    set master [stronger_master [$inst getMaster]]
    if {$master eq ""} {
      puts "crosstalk: [$inst getName] ([[$inst getMaster] getName]) has no stronger drive"
      continue
    }
    puts "crosstalk: [$inst getName] [[$inst getMaster] getName] -> [$master getName]"
    $inst swapMaster $master
    incr sized
  }
  puts "crosstalk: $sized of [dict size $drivers] glitch drivers sized up"
}
