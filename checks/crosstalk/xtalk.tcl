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
# Common-path credit
# ---------------------------------------------------------------------------
# A setup check launches at one edge and captures at the next, and the
# aggressors around the two edges are different events, so the common
# clock path's crosstalk is not common: setup keeps only the credit of the
# plain late and early arrivals. The crosstalk part is what the deltas add
# to the late arrival at the common pin less what they add to the early
# one, through the SDC's net derates. Hold, on one edge, keeps the whole
# credit.
proc read_deltas {path} {
  set channel [open $path]
  set head [split [gets $channel] \t]
  if {[lrange $head 0 1] ne {net kind} || [lsearch $head late_rise_ps] < 0} { fail "$path has the columns $head" }
  set late [lsearch $head late_rise_ps]
  set early [lsearch $head early_rise_ps]
  set table [dict create]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 1] ni {clock port}} continue
    dict set table [lindex $fields 0] [list [lindex $fields $late] [lindex $fields $early]]
  }
  close $channel
  return $table
}

proc arc_crosstalk {net} {
  if {![dict exists $::clock_deltas $net]} { return 0.0 }
  lassign [dict get $::clock_deltas $net] late early
  return [expr {$::late_derate * $late - $early}]
}

# The largest crosstalk part of any credit, the tree's deepest sum.
proc credit_bound {} {
  set bound 0.0
  set queue [list [list [[$::block findBTerm clk] getNet] 0.0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net above
    set queue [lrange $queue 1 end]
    set here [expr {$above + [arc_crosstalk [$net getName]]}]
    set bound [expr {max($bound, $here)}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      foreach other [[$iterm getInst] getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK"} {
          lappend queue [list [$other getNet] $here]
        }
      }
    }
  }
  return $bound
}

proc path_crosstalk {path_end} {
  set launch [lreverse [[$path_end path] pins]]
  set capture [lreverse [[$path_end target_clk_path] pins]]
  set sum 0.0
  foreach a $launch b $capture {
    if {$a eq "" || $b eq "" || $a ne $b} break
    if {![get_property $a is_port] && [get_property $a direction] eq "input"} {
      set sum [expr {$sum + [arc_crosstalk [get_full_name [get_nets -of_objects $a]]]}]
    }
  }
  return $sum
}

proc setup_with_credit {tag} {
  set bound [credit_bound]
  set worst [dict create]
  set counted [dict create]
  set last [dict create]
  set top ""
  set limit 20
  set whole [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $::corner] max]}]
  set reach [expr {max($bound, $whole + $bound) + 1.0}]
  foreach path_end [find_timing_paths -path_delay max -scenes $::corner -group_path_count 1000000 \
                      -endpoint_path_count $limit -slack_max $reach] {
    set end [get_full_name [$path_end pin]]
    set slack [expr {1e12 * [$path_end slack]}]
    set part [path_crosstalk $path_end]
    set corrected [expr {$slack - $part}]
    dict incr counted $end
    dict set last $end $slack
    if {![dict exists $worst $end] || $corrected < [dict get $worst $end]} { dict set worst $end $corrected }
    if {$top eq "" || $corrected < [lindex $top 0]} {
      set top [list $corrected $slack [expr {1e12 * [$path_end crpr]}] $part $path_end]
    }
  }
  # An endpoint whose paths ran past the limit keeps a bound for the rest.
  set capped 0
  dict for {end count} $counted {
    if {$count >= $limit} {
      incr capped
      set rest [expr {[dict get $last $end] - $bound}]
      if {$rest < [dict get $worst $end]} { dict set worst $end $rest }
    }
  }
  set wns $whole
  set tns 0.0
  set ends 0
  dict for {end slack} $worst {
    set wns [expr {min($wns, $slack)}]
    if {$slack < 0} { set tns [expr {$tns + $slack}]; incr ends }
  }
  set lines [list "Setup with the crosstalk part of the common-path credit taken out ($tag)" ""]
  lappend lines [format "%-44s %9.1f ps" "largest crosstalk part of a credit" $bound]
  lappend lines [format "%-44s %9d" "endpoints within reach" [dict size $worst]]
  lappend lines [format "%-44s %9d" "endpoints past $limit paths, bounded" $capped]
  if {$top ne ""} {
    lassign $top corrected slack credit part path_end
    lappend lines "" "Worst path, to [get_full_name [$path_end pin]]:"
    lappend lines [format "  %-42s %9.1f ps" "common-path credit" $credit]
    lappend lines [format "  %-42s %9.1f ps" "  of which crosstalk" $part]
    lappend lines [format "  %-42s %9.1f ps" "  of which on-chip variation" [expr {$credit - $part}]]
    lappend lines [format "  %-42s %9.1f ps" "slack with the whole credit" $slack]
    lappend lines [format "  %-42s %9.1f ps" "slack with the variation credit only" $corrected]
    report_checks -path_delay max -scene $::corner -through [$path_end pin] -format full_clock_expanded \
      -fields {cap slew} -digits 1 > $::work/setup_path_${tag}_credit.rpt
  }
  set channel [open $::work/credit_$tag.txt w]
  puts $channel [join $lines \n]
  close $channel
  return [list $wns $tns $ends]
}

# ---------------------------------------------------------------------------
# Uniform factors, for comparison
# ---------------------------------------------------------------------------
# The same layout with one Miller factor on every coupling whose windows
# overlap, as release 1.2 judged it, on the final windows of the deltas.
proc uniform {late_factor early_factor tag} {
  set saved [list $::env(XTALK_LATE_FACTOR) $::env(XTALK_EARLY_FACTOR)]
  set ::env(XTALK_LATE_FACTOR) $late_factor
  set ::env(XTALK_EARLY_FACTOR) $early_factor
  lassign [factors $tag $::work/windows.tsv] late early
  lassign $saved ::env(XTALK_LATE_FACTOR) ::env(XTALK_EARLY_FACTOR)
  read_miller $late $early
  set figures [figures $tag]
  write_stages $::work/stages_$tag.tsv
  file delete $late $early
  return $figures
}

# ---------------------------------------------------------------------------
# Plain timing
# ---------------------------------------------------------------------------
# Every coupling as ground: the reference of the deltas and the SDF whose
# wire delays they move.
lassign [factors plain "" --blanket --plain] late early
file rename -force $late $work/plain.spef
file delete $early
read_miller $work/plain.spef $work/plain.spef
set timing(plain) [figures plain]

# The reserved-track bound for the ECO: couplings to the bus wires at 2 on
# late paths and 0 on early ones, the block's own as ground.
set saved [list $::env(XTALK_LATE_FACTOR) $::env(XTALK_EARLY_FACTOR)]
set ::env(XTALK_LATE_FACTOR) 2
set ::env(XTALK_EARLY_FACTOR) 0
lassign [factors bound "" --blanket --bus-only] late early
lassign $saved ::env(XTALK_LATE_FACTOR) ::env(XTALK_EARLY_FACTOR)
file rename -force $late $work/bound_late.spef
file rename -force $early $work/bound_early.spef
write_windows $work/windows_0.tsv
write_stages $work/stages_plain.tsv
write_nets $work/nets.tsv
write_sdf -digits 4 $work/plain.sdf


# ---------------------------------------------------------------------------
# Deltas per victim
# ---------------------------------------------------------------------------
# Each pass works out every victim's deltas from the windows of the pass
# before and puts them on the nets' arcs. The analysis has converged when
# the switching set no longer grows and no delta moves by more than the
# tolerance.
set liberty {}
foreach vt $::env(ASAP7_USE_VT) {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
  }
}
lappend liberty $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeregfile_128x64.lib
set late_derate $::env(XTALK_LATE_DERATE)

set converged 0
set pass_lines {}
for {set pass 1} {$pass <= $::env(XTALK_PASSES)} {incr pass} {
  set before [expr {$pass - 1}]
  set command [list $python $script deltas --model $model --windows $work/windows_$before.tsv \
    --nets $work/nets.tsv --liberty {*}$liberty --cache $work/electrical.pkl --period $period \
    --noise-factor $::env(XTALK_NOISE_FACTOR) --early-derate $::env(XTALK_EARLY_DERATE) --workers $::env(XTALK_WORKERS) \
    --union-out $work/union_$pass.npy --state $work/switching_$pass.npy --deltas-out $work/deltas_$pass.npy \
    --table $work/deltas_$pass.tsv --base-sdf $work/plain.sdf --sdf-out $work/deltas_$pass.sdf \
    --cell-sdf-out $work/cells_$pass.sdf \
    --summary $work/summary_$pass.json]
  if {$pass > 1} {
    lappend command --union-in $work/union_$before.npy --previous $work/switching_$before.npy \
      --previous-deltas $work/deltas_$before.npy
  }
  puts [exec {*}$command 2>@stderr]
  lassign [summary $pass] changed switching
  set channel [open $work/summary_$pass.json]
  set text [read $channel]
  close $channel
  if {![regexp {"delta_change_ps": (null|[0-9.eE+-]+)} $text -> moved]} { fail "no delta change in summary_$pass.json" }
  lappend pass_lines [format "%4d %12d %10s %10s" $pass $switching [expr {$changed < 0 ? "-" : $changed}] \
    [expr {$moved eq "null" ? "-" : [format %.2f $moved]}]]
  if {$changed == 0 && $moved ne "null" && $moved <= $::env(XTALK_TOLERANCE)} {
    set converged 1
    break
  }
  read_sdf $work/deltas_$pass.sdf
  read_constraints $::env(SDC_FILE)
  write_windows $work/windows_$pass.tsv
  set final_pass $pass
}
if {!$converged} { fail "the deltas still moved after $::env(XTALK_PASSES) passes" }
foreach suffix {tsv sdf npy} {
  file copy -force $work/deltas_$final_pass.$suffix $work/deltas.$suffix
}
file copy -force $work/cells_$final_pass.sdf $work/cell_deltas.sdf
foreach file [glob -nocomplain $work/cells_*.sdf] { file delete $file }
file copy -force $work/windows_$final_pass.tsv $work/windows.tsv
file copy -force $work/switching_$pass.npy $work/switching.npy
file copy -force $work/union_$final_pass.npy $work/union.npy
foreach file [glob -nocomplain $work/deltas_*.sdf] { file delete $file }

set timing(per_victim) [figures per_victim]
write_stages $work/stages.tsv
report_checks -path_delay max -scene $corner -group_path_count 20 -fields {cap slew} -digits 1 \
  > $work/setup_paths_per_victim.rpt
report_checks -path_delay min -scene $corner -group_path_count 20 -fields {cap slew} -digits 1 \
  > $work/hold_paths_per_victim.rpt
set clock_deltas [read_deltas $work/deltas.tsv]
lassign [setup_with_credit per_victim] wns tns ends
dict set timing(per_victim) full_setup [dict get $timing(per_victim) setup]
dict set timing(per_victim) setup $wns
dict set timing(per_victim) setup_tns $tns
dict set timing(per_victim) setup_ends $ends

set compare [expr {[info exists ::env(XTALK_COMPARE)] && $::env(XTALK_COMPARE)}]
if {$compare} {
  sta::remove_delay_slew_annotations
  set timing(uniform_4) [uniform 4.0 -1.0 uniform_4]
  set timing(uniform_2) [uniform 2 0 uniform_2]
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set lines {}
lappend lines "Crosstalk timing, mode $mode at $process, on $stage_input"
lappend lines ""
lappend lines [format "%-26s %s" "coupled extraction" $::env(XTALK_SPEF)]
lappend lines [format "%-26s %.1f ps" period $period]
lappend lines [format "%-26s %s" "noise factor" $::env(XTALK_NOISE_FACTOR)]
lappend lines [format "%-26s %d of at most %d" "passes to converge" $final_pass $::env(XTALK_PASSES)]
lappend lines ""
lappend lines "Switching couplings and deltas by pass."
lappend lines [format "%4s %12s %10s %10s" pass switching changed moved_ps]
lappend lines {*}$pass_lines
lappend lines ""
lappend lines "Slack in ps. Setup per victim takes the crosstalk part out of the common-path credit."
lappend lines [format "%-34s %9s %10s %6s %9s %10s %6s" analysis setup_wns setup_tns ends hold_wns hold_tns ends]
set tags {plain "couplings as ground" per_victim "per victim"}
if {$compare} { lappend tags uniform_4 "uniform factors 4.0 and -1.0" uniform_2 "uniform factors 2 and 0" }
foreach {tag title} $tags {
  set figures $timing($tag)
  lappend lines [format "%-34s %9.1f %10.1f %6d %9.1f %10.1f %6d" $title \
    [dict get $figures setup] [dict get $figures setup_tns] [dict get $figures setup_ends] \
    [dict get $figures hold] [dict get $figures hold_tns] [dict get $figures hold_ends]]
}
lappend lines [format "%-34s %9.1f" "per victim, whole credit" [dict get $timing(per_victim) full_setup]]
lappend lines ""
set channel [open $work/credit_per_victim.txt]
lappend lines {*}[split [string trim [read $channel]] \n]
close $channel
lappend lines ""
set setup [dict get $timing(per_victim) setup]
set hold  [dict get $timing(per_victim) hold]
lappend lines [format "result: setup %.1f ps, hold %.1f ps per victim" $setup $hold]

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
  set command [list $python $script glitch --model $model --windows $work/windows.tsv --nets $work/nets.tsv \
    --thresholds $::env(XTALK_THRESHOLDS) --corner $process --liberty {*}$liberty \
    --port-receiver $::env(XTALK_PORT_RECEIVER) --factor $::env(XTALK_GLITCH_FACTOR) --period $period \
    --union $work/union.npy --out $work/glitch.txt --summary $work/glitch.json \
    --violations $work/glitch_nets.tsv]
  if {[info exists ::env(XTALK_REPAIR_CELLS)] && $::env(XTALK_REPAIR_CELLS) ne ""} {
    lappend command --repair-cells $::env(XTALK_REPAIR_CELLS) --repair-out $work/glitch_repair.txt
  }
  puts [exec {*}$command 2>@stderr]
}
set channel [open $work/result.tsv w]
puts $channel [join {analysis setup setup_tns setup_ends hold hold_tns hold_ends} \t]
foreach tag [dict keys $tags] {
  set figures $timing($tag)
  puts $channel [join [list $tag [dict get $figures setup] [dict get $figures setup_tns] [dict get $figures setup_ends] \
    [dict get $figures hold] [dict get $figures hold_tns] [dict get $figures hold_ends]] \t]
}
close $channel

set channel [open $work/report.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
