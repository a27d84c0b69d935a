# ===========================================================================
# xtalk.tcl : crosstalk timing of one mode at one corner
# ===========================================================================

set ::clock_tree_built 1
set stage_input $::env(XTALK_DB)
source flow/load_corners.tcl
source flow/bus_wires.tcl

proc fail {message} { error "crosstalk: $message" }

set work   $::env(XTALK_WORK)
set model  $::env(XTALK_MODEL)
set corner [lindex $::env(CORNERS) 0]
set process $::env(CORNER_PROCESS_$corner)
set mode   $::env(XTALK_MODE)
if {[llength $::env(CORNERS)] != 1} { fail "one corner a session, not $::env(CORNERS)" }
file mkdir $work
set period [get_property [get_clocks clk] period]
set python $::env(XTALK_PYTHON)
set script [file join [file dirname [info script]] xtalk.py]

# ---------------------------------------------------------------------------
# Window table
# ---------------------------------------------------------------------------
# A row a net: the earliest arrival of each edge at its driver, the latest
# at any of its pins and the largest transition on it. A net whose driver
# has no arrival is constant in the mode, or has no window.
proc pin_object {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin eq ""} { fail "the timer has no pin $name" }
  return $pin
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc write_windows {path} {
  set out [open $path w]
  puts $out [join {net driver kind min_rise max_rise min_fall max_fall slew_rise slew_fall fast_slew_rise fast_slew_fall} \t]
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
    set driver ""
    set pins {}
    foreach iterm [$net getITerms] {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} { set driver $name }
      lappend pins $name
    }
    set port 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set driver [$bterm getName]; set port 1 }
      lappend pins [$bterm getName]
    }
    if {$driver eq ""} {
      puts $out [join [list [$net getName] - undriven inf -inf inf -inf 0 0 0 0] \t]
      continue
    }
    set source [pin_object $driver]
    set min_rise [get_property $source arrival_min_rise]
    set min_fall [get_property $source arrival_min_fall]
    if {![finite $min_rise] && ![finite $min_fall]} {
      set logic_pin [expr {$port ? [sta::find_pin $driver] : $source}]
      if {$logic_pin eq "NULL" || $logic_pin eq ""} { fail "no pin for the port $driver" }
      set value [sta::pin_sim_logic_value $logic_pin]
      set kind [expr {$value in {0 1} ? "constant" : "untimed"}]
      puts $out [join [list [$net getName] $driver $kind inf -inf inf -inf 0 0 0 0] \t]
      continue
    }
    set kind [expr {$port ? "port" : ([$net getSigType] eq "CLOCK" ? "clock" : "data")}]
    set max_rise -inf
    set max_fall -inf
    set slew_rise 0
    set slew_fall 0
    foreach name $pins {
      set pin [pin_object $name]
      set value [get_property $pin arrival_max_rise]
      if {[finite $value] && ($max_rise eq "-inf" || $value > $max_rise)} { set max_rise $value }
      set value [get_property $pin arrival_max_fall]
      if {[finite $value] && ($max_fall eq "-inf" || $value > $max_fall)} { set max_fall $value }
      set value [get_property $pin slew_max_rise]
      if {[finite $value] && $value > $slew_rise} { set slew_rise $value }
      set value [get_property $pin slew_max_fall]
      if {[finite $value] && $value > $slew_fall} { set slew_fall $value }
    }
    puts $out [join [list [$net getName] $driver $kind $min_rise $max_rise $min_fall $max_fall \
      $slew_rise $slew_fall [get_property $source slew_min_rise] [get_property $source slew_min_fall]] \t]
  }
  close $out
}

# ---------------------------------------------------------------------------
# Stage table
# ---------------------------------------------------------------------------
# For the SPICE cases: the latest and earliest arrival at the driver's
# inputs and at the net's loads, with the slew at the driver's inputs.
proc extreme {pins property pick} {
  set best ""
  foreach pin $pins {
    foreach edge {rise fall} {
      set value [get_property $pin ${property}_$edge]
      if {![finite $value]} continue
      if {$best eq "" || ($pick eq "max" ? $value > $best : $value < $best)} { set best $value }
    }
  }
  if {$best eq ""} { return nan }
  return $best
}

proc write_stages {path} {
  set out [open $path w]
  puts $out [join {net in_max out_max in_min out_min in_slew} \t]
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
    set inputs {}
    set loads {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        # A register or clock gate launches from its clock pin alone.
        set clock_pins {}
        set data_pins {}
        foreach other [$inst getITerms] {
          if {![$other isInputSignal] || [$other getNet] eq "NULL"} continue
          set pin [get_pins "[$inst getName]/[[$other getMTerm] getName]"]
          if {[get_property $pin is_register_clock] || [[$other getMTerm] getName] eq "CLK"} {
            lappend clock_pins $pin
          } else {
            lappend data_pins $pin
          }
        }
        set inputs [expr {[llength $clock_pins] ? $clock_pins : $data_pins}]
      } elseif {[$iterm isInputSignal]} {
        lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { lappend inputs [get_ports [$bterm getName]] } else { lappend loads [get_ports [$bterm getName]] }
    }
    if {![llength $inputs] || ![llength $loads]} continue
    puts $out [join [list [$net getName] [extreme $inputs arrival_max max] [extreme $loads arrival_max max] \
      [extreme $inputs arrival_min min] [extreme $loads arrival_min min] [extreme $inputs slew_max max]] \t]
  }
  close $out
}

# ---------------------------------------------------------------------------
# Net table
# ---------------------------------------------------------------------------
# Drivers and receivers by cell and pin, for the glitch bound. An input
# port is driven by the SDC's driving cell.
proc write_nets {path} {
  set out [open $path w]
  puts $out [join {net driver driver_cell driver_pin receivers output_ports} \t]
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
    set driver -
    set driver_cell -
    set driver_pin -
    set receivers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        set driver "[$inst getName]/$pin"
        set driver_cell $master
        set driver_pin $pin
      } elseif {[$iterm isInputSignal]} {
        lappend receivers "$master/$pin"
      }
    }
    set ports {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver [$bterm getName]
        set driver_cell $::env(XTALK_PORT_DRIVER)
        set driver_pin Y
      } else {
        lappend ports [$bterm getName]
      }
    }
    puts $out [join [list [$net getName] $driver $driver_cell $driver_pin \
      [expr {[llength $receivers] ? [join $receivers ,] : "-"}] [expr {[llength $ports] ? [join $ports ,] : "-"}]] \t]
  }
  close $out
}

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------
proc figures {tag} {
  set scene [sta::find_scene $::corner]
  set figures [dict create]
  foreach {check side} {setup max hold min} {
    dict set figures $check [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
    dict set figures ${check}_tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
    set ends 0
    foreach path [find_timing_paths -path_delay $side -scenes $::corner -group_path_count 100000 -slack_max 0] {
      incr ends
    }
    dict set figures ${check}_ends $ends
  }
  report_checks -path_delay max -scene $::corner -fields {cap slew} -digits 1 > $::work/setup_path_$tag.rpt
  report_checks -path_delay min -scene $::corner -fields {cap slew} -digits 1 > $::work/hold_path_$tag.rpt
  report_checks -path_delay max -scene $::corner -group_path_count 20 -format end -digits 1 > $::work/setup_ends_$tag.rpt
  report_checks -path_delay min -scene $::corner -group_path_count 20 -format end -digits 1 > $::work/hold_ends_$tag.rpt
  return $figures
}

proc factors {pass windows args} {
  set late  $::work/late_$pass.spef
  set early $::work/early_$pass.spef
  set command [list $::python $::script factors --model $::model --period $::period \
    --late-factor $::env(XTALK_LATE_FACTOR) --early-factor $::env(XTALK_EARLY_FACTOR) \
    --lump $::env(XTALK_LUMP) --late-out $late --early-out $early \
    --state $::work/switching_$pass.npy --summary $::work/summary_$pass.json {*}$args]
  if {$windows ne ""} { lappend command --windows $windows }
  if {$windows ne "" && [info exists ::env(XTALK_SHIELD)] && $::env(XTALK_SHIELD) ne ""} {
    lappend command --shield $::env(XTALK_SHIELD)
    if {[info exists ::env(XTALK_SHIELD_FACTORS)]} { lappend command --shield-factors $::env(XTALK_SHIELD_FACTORS) }
  }
  puts [exec {*}$command 2>@stderr]
  return [list $late $early]
}

proc summary {pass} {
  set channel [open $::work/summary_$pass.json]
  set text [read $channel]
  close $channel
  if {![regexp {"changed": (-?[0-9]+)} $text -> changed]} { fail "no change count in summary_$pass.json" }
  if {![regexp {"switching": ([0-9]+)} $text -> switching]} { fail "no switching count in summary_$pass.json" }
  return [list $changed $switching]
}

# ---------------------------------------------------------------------------
# Passes
# ---------------------------------------------------------------------------
# Pass 0 times every coupling as ground. Each later pass takes the windows of
# the one before, and the analysis has converged when the set of switching
# couplings no longer changes.
lassign [factors plain "" --blanket --plain] late early
read_miller $late $early
set timing(plain) [figures plain]
write_windows $work/windows_0.tsv
write_stages $work/stages_plain.tsv
file delete $late $early

set passes $::env(XTALK_PASSES)
set converged 0
set previous ""
for {set pass 1} {$pass <= $passes} {incr pass} {
  set windows $work/windows_[expr {$pass - 1}].tsv
  set arguments {}
  if {$previous ne ""} { lappend arguments --previous $previous }
  lassign [factors $pass $windows {*}$arguments] late early
  lassign [summary $pass] changed switching
  lappend pass_lines [format "%4d %12d %10s" $pass $switching [expr {$changed < 0 ? "-" : $changed}]]
  if {$changed == 0} {
    set converged 1
    file delete $late $early
    break
  }
  read_miller $late $early
  write_windows $work/windows_$pass.tsv
  set previous $work/switching_$pass.npy
  set final_late $late
  set final_early $early
}
if {!$converged} { fail "the windows still moved after $passes passes" }
set timing(windowed) [figures windowed]
write_stages $work/stages.tsv
set final_pass [expr {$pass - 1}]
file copy -force $work/windows_$final_pass.tsv $work/windows.tsv
file copy -force $work/switching_$pass.npy $work/switching.npy
file copy -force $final_late $work/late.spef
file copy -force $final_early $work/early.spef
foreach file [glob -nocomplain $work/late_*.spef $work/early_*.spef] { file delete $file }

# The blanket bound counts every coupling as switching, for comparison.
lassign [factors blanket "" --blanket] late early
read_miller $late $early
set timing(blanket) [figures blanket]
file delete $late $early

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set lines {}
lappend lines "Crosstalk timing, mode $mode at $process, on $stage_input"
lappend lines ""
lappend lines [format "%-26s %s" "coupled extraction" $::env(XTALK_SPEF)]
lappend lines [format "%-26s %.1f ps" period $period]
lappend lines [format "%-26s late %s, early %s on couplings to aggressors whose windows overlap" factors \
  $::env(XTALK_LATE_FACTOR) $::env(XTALK_EARLY_FACTOR)]
lappend lines [format "%-26s %s fF, counted as switching" "lumped below" $::env(XTALK_LUMP)]
lappend lines [format "%-26s %d of at most %d" "passes to converge" $final_pass $passes]
lappend lines ""
lappend lines "Switching couplings by pass."
lappend lines [format "%4s %12s %10s" pass switching changed]
lappend lines {*}$pass_lines
lappend lines ""
lappend lines "Slack in ps."
lappend lines [format "%-30s %9s %10s %6s %9s %10s %6s" analysis setup_wns setup_tns ends hold_wns hold_tns ends]
foreach {tag title} {plain "couplings as ground" windowed "switching windows" blanket "every coupling switching"} {
  set figures $timing($tag)
  lappend lines [format "%-30s %9.1f %10.1f %6d %9.1f %10.1f %6d" $title \
    [dict get $figures setup] [dict get $figures setup_tns] [dict get $figures setup_ends] \
    [dict get $figures hold] [dict get $figures hold_tns] [dict get $figures hold_ends]]
}
lappend lines ""
set setup [dict get $timing(windowed) setup]
set hold  [dict get $timing(windowed) hold]
lappend lines [format "result: setup %.1f ps, hold %.1f ps with switching windows" $setup $hold]

write_nets $work/nets.tsv

# ---------------------------------------------------------------------------
# Glitches
# ---------------------------------------------------------------------------
# The bound reads the final windows: constant nets are quiet aggressors. The
# ECO's sessions, which only hand parasitics on, leave it out.
if {$::env(XTALK_GLITCH)} {
  set liberty {}
  foreach vt $::env(ASAP7_USE_VT) {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
    }
  }
  lappend liberty $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeregfile_128x64.lib
  puts [exec $python $script glitch --model $model --windows $work/windows.tsv --nets $work/nets.tsv \
    --thresholds $::env(XTALK_THRESHOLDS) --corner $process --liberty {*}$liberty \
    --port-receiver $::env(XTALK_PORT_RECEIVER) --factor $::env(XTALK_GLITCH_FACTOR) --out $work/glitch.txt --summary $work/glitch.json \
    --violations $work/glitch_nets.tsv 2>@stderr]
}
set channel [open $work/result.tsv w]
puts $channel [join {analysis setup setup_tns setup_ends hold hold_tns hold_ends} \t]
foreach tag {plain windowed blanket} {
  set figures $timing($tag)
  puts $channel [join [list $tag [dict get $figures setup] [dict get $figures setup_tns] [dict get $figures setup_ends] \
    [dict get $figures hold] [dict get $figures hold_tns] [dict get $figures hold_ends]] \t]
}
close $channel

set channel [open $work/report.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
