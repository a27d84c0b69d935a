# ===========================================================================
# bus_report.tcl : stations, layers and slack of the long buses
# ===========================================================================

set ::clock_tree_built 1
set stage_input $::env(BUS_REPORT_DB)
source flow/load_corners.tcl
set folder $::env(BUS_REPORT_DIR)
file mkdir $folder

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# The ECO stage extracts its saved database into the first SPEF, and the
# coupling check writes the second from the same database with the bus
# wires' couplings at Miller factor 2, so a SPEF older than the database
# belongs to another layout and is refused.
set spef        $::env(BUS_REPORT_SPEF)
set miller_spef $::env(BUS_MILLER_SPEF)
foreach file [list $spef $miller_spef] {
  if {![file exists $file] || [file mtime $file] < [file mtime $stage_input]} {
    error "bus report: $file is missing or older than $stage_input"
  }
}
read_extracted $spef

# ---------------------------------------------------------------------------
# Buses
# ---------------------------------------------------------------------------
# Each bus is a chain of register groups, found by the hierarchical names of
# their flip-flops. A segment is the combinational cone from one group to the
# registers, macro pins or ports that its target pattern names, and logic
# that leaves it for other sinks, such as the busy and pop terms, is left out.
set buses {
  crossbar {
    title    "lane-to-bank crossbar"
    stations {
      {issue    "issue register"
                {^u_dispatch\.u_issue\.issue_(valid|bin|eof)\M}
                {^u_dispatch\.u_crossbar\.}
                "crossbar station"}
      {station  "crossbar station"
                {^u_dispatch\.u_crossbar\.(ins_valid|ins_eof|g_station\[[0-9]+\]\.(index|parent)_held)\M}
                {^g_bank\[[0-9]+\]\.u_bank\.}
                "bank input registers and read ports"}
    }
  }
  broadcast {
    title    "descriptor broadcast"
    stations {
      {builder  "descriptor write register"
                {^u_desc_builder\.(desc_we|desc_addr|descriptor_used)\M}
                {^u_dispatch\.g_lane\[[0-9]+\]\.u_lane\.u_sram\.}
                "descriptor SRAM write ports"}
    }
  }
  gather {
    title    "bank-to-port chunk gather"
    stations {
      {heads    "chunk queue heads"
                {^g_bank\[[0-9]+\]\.u_bank\.head_(entry|valid)\M}
                {^u_gather\.(station_(data|valid)|u_station_gate)\M}
                "gather station"}
      {station  "gather station"
                {^u_gather\.station_(data|valid)\M}
                {^u_gather\.(skid_data[01]|chunk_data|chunk_valid)\M}
                "skid buffer and output register"}
      {skid     "skid buffer"
                {^u_gather\.skid_data[01]\M}
                {^u_gather\.(skid_data0|chunk_data)\M}
                "output register"}
      {output   "output register"
                {^u_gather\.chunk_(data|valid)\M}
                {^port chunk_(data|valid)\M}
                "chunk port"}
    }
  }
  primitive {
    title    "ring tester to expander"
    stations {
      {tester   "ring tester register"
                {^u_ring_tester\.(stored|test_valid)\M}
                {^u_dispatch\.u_expander\.}
                "expander"}
    }
  }
}

# ---------------------------------------------------------------------------
# Instances by plain name
# ---------------------------------------------------------------------------
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc is_stop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock]}]
}

proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && [$master findMTerm GCLK] eq "NULL"}]
}

set flops {}
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    lappend flops $inst
  }
}

proc registers_of {pattern} {
  set found {}
  foreach inst $::flops {
    if {[regexp $pattern [plain [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

# A bit is named by its register and index; copies made by the repair share it.
proc bit_name {inst} {
  regsub {\$.*$} [plain [$inst getName]] "" name
  return $name
}

proc group_name {name} {
  regsub {\$.*$} $name "" name
  regsub {\[[0-9]+\]$} $name "" name
  return $name
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc centre {inst} {
  return [box_centre [$inst getBBox]]
}

# ---------------------------------------------------------------------------
# Combinational cone of a register group
# ---------------------------------------------------------------------------
# A net joins the segment only when it leads to a target sink. The scan
# inputs are never targets, because the shift mode gives them their own
# timing, but a register output that also feeds the chain keeps its whole
# wire.
proc walk {net} {
  if {[info exists ::reached($net)]} {
    return $::reached($net)
  }
  set ::reached($net) 0
  set reached 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {[is_stop $inst]} {
      if {$pin ni {SI SE} && [regexp $::target [plain [$inst getName]]]} {
        lappend ::sinks [list $inst $pin]
        set reached 1
      }
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        if {[walk [$output getNet]]} {
          set reached 1
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [regexp $::target "port [$bterm getName]"]} {
      lappend ::sinks [list port [$bterm getName]]
      set reached 1
    }
  }
  set ::reached($net) $reached
  return $reached
}

proc cone {registers target} {
  array unset ::reached
  set ::sinks  {}
  set ::target $target
  foreach inst $registers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        walk [$iterm getNet]
      }
    }
  }
  set nets {}
  foreach net [array names ::reached] {
    if {$::reached($net)} {
      lappend nets $net
    }
  }
  return [list $nets $::sinks]
}

# ---------------------------------------------------------------------------
# Placement of a group of instances or pins
# ---------------------------------------------------------------------------
proc place_line {label count points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  return [format "  %-56s %5d %8.2f %8.2f %8.2f %8.2f %8.2f %8.2f" $label $count $x $y \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

set place_header [format "  %-56s %5s %8s %8s %8s %8s %8s %8s" \
  group count x_um y_um x_min x_max y_min y_max]

proc register_groups {registers} {
  set lines {}
  foreach inst $registers {
    dict lappend groups [group_name [plain [$inst getName]]] [centre $inst]
  }
  foreach name [lsort -dictionary [dict keys $groups]] {
    set points [dict get $groups $name]
    lappend lines [place_line $name [llength $points] $points]
  }
  return $lines
}

# Macro pins are grouped by macro and pin bus, ports by port.
proc sink_groups {sinks} {
  set lines {}
  foreach sink $sinks {
    lassign $sink inst pin
    if {$inst eq "port"} {
      dict lappend groups "port [group_name $pin]" [box_centre [[$::block findBTerm $pin] getBBox]]
    } elseif {[[$inst getMaster] isBlock]} {
      dict lappend groups "[plain [$inst getName]]/[group_name $pin]" [box_centre [[$inst findITerm $pin] getBBox]]
    } else {
      dict lappend groups "[group_name [plain [$inst getName]]] $pin" [centre $inst]
    }
  }
  foreach name [lsort -dictionary [dict keys $groups]] {
    set points [dict get $groups $name]
    lappend lines [place_line $name [llength $points] $points]
  }
  return $lines
}

# ---------------------------------------------------------------------------
# Routed length by layer
# ---------------------------------------------------------------------------
# The router's own measure of drawn wires, read back from its file by the
# column names of its header.
set layers {M2 M3 M4 M5 M6 M7}

proc layer_lengths {nets file} {
  set names [lmap net $nets {$net getName}]
  with_output_to_variable ignored {
    report_wire_length -net $names -detailed_route -verbose -file $file
  }
  set channel [open $file]
  set header [regexp -all -inline {\S+} [gets $channel]]
  set column(total) [lsearch -exact $header total_wl]
  foreach layer [concat M1 $::layers] {
    set column($layer) [lsearch -exact $header ${layer}_wl]
  }
  foreach {key index} [array get column] {
    if {$index < 0} {
      error "bus report: no column $key in $file"
    }
  }
  foreach key [array names column] {
    set length($key) 0.0
  }
  set longest 0.0
  set rows 0
  set unrouted {}
  while {[gets $channel line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 0} {
      continue
    }
    if {[lindex $fields 0] ne "drt:" || [llength $fields] != [llength $header]} {
      error "bus report: unparsed line '$line' in $file"
    }
    incr rows
    foreach key [array names column] {
      set length($key) [expr {$length($key) + [lindex $fields $column($key)]}]
    }
    set total [lindex $fields $column(total)]
    if {$total <= 0} {
      lappend unrouted [lindex $fields 1]
    }
    set longest [expr {max($longest, $total)}]
  }
  close $channel
  if {$rows != [llength $nets]} {
    error "bus report: $file has $rows routed nets of [llength $nets]"
  }
  if {[llength $unrouted]} {
    error "bus report: nets without wires: [lrange $unrouted 0 9]"
  }
  set result [list longest $longest]
  foreach key [array names column] {
    lappend result $key $length($key)
  }
  return $result
}

# ---------------------------------------------------------------------------
# Worst slack of a segment
# ---------------------------------------------------------------------------
# Paths run from the segment's registers to its target pins, so they use
# only the segment's nets.
proc worst_path {registers sinks delay scene} {
  set cells [get_cells [lmap inst $registers {$inst getName}]]
  set pins {}
  set ports {}
  foreach sink $sinks {
    lassign $sink inst pin
    if {$inst eq "port"} {
      lappend ports $pin
    } else {
      lappend pins "[$inst getName]/$pin"
    }
  }
  set ends_at [concat [get_pins $pins] [get_ports $ports]]
  if {[llength $cells] != [llength $registers] || [llength $ends_at] != [llength $sinks]} {
    error "bus report: timer found [llength $cells] of [llength $registers] registers and [llength $ends_at] of [llength $sinks] pins"
  }
  set ends [find_timing_paths -from $cells -to $ends_at -path_delay $delay -scenes $scene \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "bus report: no $delay path at $scene through the segment"
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return [list [expr {1e12 * [$worst slack]}] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set out [open $folder/bus_report.txt w]
puts $out "bus report of $stage_input with parasitics from $spef"
puts $out "setup at Miller factor 2 on the reserved-track bus wires from $miller_spef"
puts $out [format "clock period %.1f ps, setup at %s, hold at %s and %s, lengths in um from drawn wires, slack in ps" \
  [get_property [get_clocks clk] period] $::env(CORNER_PROCESS_slow) $::env(CORNER_PROCESS_slow) $::env(CORNER_PROCESS_fast)]
set table_header [format "%-10s %-3s %-58s %5s %5s %8s %8s %8s %8s %8s %8s %9s %8s %8s %8s %8s %8s" \
  bus seg from_to bits nets M2 M3 M4 M5 M6 M7 total_um longest setup_SS hold_SS hold_FF setup_x2]
set rows {}
set usage [dict create]
set sums  [dict create]
foreach layer $layers {
  dict set usage $layer 0.0
}

dict for {bus spec} $buses {
  set title [dict get $spec title]
  puts $out "\n=== bus $bus : $title"
  foreach layer [concat $layers total] {
    dict set sums $bus $layer 0.0
  }
  foreach key {setup hold_slow hold_fast} {
    dict set sums $bus $key inf
  }

  set stages {}
  foreach station [dict get $spec stations] {
    lassign $station key label pattern target towards
    set registers [registers_of $pattern]
    if {[llength $registers] == 0} {
      error "bus report: no register of $label matches $pattern"
    }
    set bits [lsort -unique [lmap inst $registers {bit_name $inst}]]
    lappend stages [list $key $label $registers [llength $bits] $target $towards]
  }

  # stations and their placement
  foreach stage $stages {
    lassign $stage key label registers bits
    puts $out "\n$label: $bits bits in [llength $registers] flip-flops"
    puts $out $place_header
    puts $out [join [register_groups $registers] \n]
  }

  # segments
  for {set index 0} {$index < [llength $stages]} {incr index} {
    lassign [lindex $stages $index] key label registers bits target towards
    lassign [cone $registers $target] nets sinks
    if {[llength $nets] == 0 || [llength $sinks] == 0} {
      error "bus report: $label of $bus reaches no sink"
    }
    set lengths [layer_lengths $nets $folder/wires_${bus}_[expr {$index + 1}].csv]
    lassign [worst_path $registers $sinks max slow] setup setup_from setup_to
    lassign [worst_path $registers $sinks min slow] hold_slow hold_slow_from hold_slow_to
    lassign [worst_path $registers $sinks min fast] hold_fast hold_fast_from hold_fast_to

    puts $out "\nsegment [expr {$index + 1}], $label to $towards: [llength $nets] nets reaching [llength $sinks] pins"
    puts $out $place_header
    puts $out [join [sink_groups $sinks] \n]
    set line "  length"
    foreach layer [concat M1 $layers] {
      append line [format "  %s %.1f" $layer [dict get $lengths $layer]]
    }
    append line [format "  total %.1f  longest net %.1f" [dict get $lengths total] [dict get $lengths longest]]
    puts $out $line
    puts $out [format "  setup SS %7.1f  from %s to %s" $setup $setup_from $setup_to]
    puts $out [format "  hold SS  %7.1f  from %s to %s" $hold_slow $hold_slow_from $hold_slow_to]
    puts $out [format "  hold FF  %7.1f  from %s to %s" $hold_fast $hold_fast_from $hold_fast_to]

    set row [format "%-10s %-3d %-58s %5d %5d" $bus [expr {$index + 1}] "$label -> $towards" $bits [llength $nets]]
    foreach layer $layers {
      append row [format " %8.1f" [dict get $lengths $layer]]
      dict set usage $layer [expr {[dict get $usage $layer] + [dict get $lengths $layer]}]
    }
    append row [format " %9.1f %8.1f %8.1f %8.1f %8.1f" [dict get $lengths total] [dict get $lengths longest] \
      $setup $hold_slow $hold_fast]
    lappend rows [list $row $bus "$bus [expr {$index + 1}], $label -> $towards" [dict get $lengths $::env(RESERVED_LAYER)] \
      $registers $sinks $setup]

    foreach layer [concat $layers total] {
      dict set sums $bus $layer [expr {[dict get $sums $bus $layer] + [dict get $lengths $layer]}]
    }
    foreach key {setup hold_slow hold_fast} {
      dict set sums $bus $key [expr {min([dict get $sums $bus $key], [set $key])}]
    }
  }

  # every flip-flop of the stations
  puts $out "\nflip-flops of $title, placed centres in um"
  foreach stage $stages {
    lassign $stage key label registers bits
    set named [lmap inst $registers {list [plain [$inst getName]] $inst}]
    foreach pair [lsort -dictionary -index 0 $named] {
      lassign $pair name inst
      lassign [centre $inst] x y
      puts $out [format "  %-18s %-64s %8.3f %8.3f" $key $name $x $y]
    }
  }
}

# ---------------------------------------------------------------------------
# Setup at Miller factor 2
# ---------------------------------------------------------------------------
# Segments with wire on the reserved layer run beside the bus wires and get
# the slack at factor 2. Both sides of the timing read the factor-2 file
# here, clocks included.
read_extracted $miller_spef
puts $out "\n=== Miller factor 2 on $::env(RESERVED_LAYER)"
puts $out [format "%-70s %8s %9s %9s %8s  %s" segment M7_um setup_SS setup_x2 change "worst path at factor 2"]
set table [list $table_header]
foreach bus [dict keys $buses] {
  dict set sums $bus setup_x2 inf
}
foreach entry $rows {
  lassign $entry row bus title m7 registers sinks setup
  if {$m7 <= 0} {
    lappend table [format "%s %8s" $row -]
    continue
  }
  lassign [worst_path $registers $sinks max slow] miller miller_from miller_to
  lappend table [format "%s %8.1f" $row $miller]
  dict set sums $bus setup_x2 [expr {min([dict get $sums $bus setup_x2], $miller)}]
  puts $out [format "%-70s %8.1f %9.1f %9.1f %+8.1f  from %s to %s" $title $m7 $setup $miller \
    [expr {$miller - $setup}] $miller_from $miller_to]
}

# ---------------------------------------------------------------------------
# Crosstalk
# ---------------------------------------------------------------------------
# Every segment again on the crosstalk analysis's plain parasitics and
# deltas of the functional mode, one session's a corner. Setup keeps the
# whole common-path credit here.
source flow/crosstalk_parasitics.tcl
foreach corner $::env(CORNERS) {
  foreach name {plain.spef deltas.sdf} {
    set file $::env(BUS_CROSSTALK_DIR)/func_$::env(CORNER_PROCESS_$corner)/$name
    if {![file exists $file] || [file mtime $file] < [file mtime $stage_input]} {
      error "bus report: $file is missing or older than $stage_input"
    }
  }
}
read_crosstalk $::env(BUS_CROSSTALK_DIR) func $::env(SDC_FILE) deltas.sdf
puts $out "\n=== crosstalk, functional mode, analysis of $::env(BUS_CROSSTALK_DIR)"
puts $out [format "%-70s %9s %9s %9s %9s" segment setup_SS setup_xt hold_SSxt hold_FFxt]
foreach bus [dict keys $buses] {
  foreach key {setup_xt hold_slow_xt hold_fast_xt} { dict set sums $bus $key inf }
}
foreach entry $rows {
  lassign $entry row bus title m7 registers sinks setup
  set figures [list [lindex [worst_path $registers $sinks max slow] 0] \
    [lindex [worst_path $registers $sinks min slow] 0] [lindex [worst_path $registers $sinks min fast] 0]]
  foreach key {setup_xt hold_slow_xt hold_fast_xt} value $figures {
    dict set sums $bus $key [expr {min([dict get $sums $bus $key], $value)}]
  }
  puts $out [format "%-70s %9.1f %9.1f %9.1f %9.1f" $title $setup {*}$figures]
}

# ---------------------------------------------------------------------------
# Reserved M7 tracks and the layers' totals
# ---------------------------------------------------------------------------
# Track index 0 is the die's west edge, and every RESERVED_STRIDE-th track
# from it is kept for the GPU's buses.
set reserved_layer [$tech findLayer $::env(RESERVED_LAYER)]
set grid  [$block findTrackGrid $reserved_layer]
set tracks [llength [$grid getGridX]]
set reserved [expr {($tracks + $::env(RESERVED_STRIDE) - 1) / $::env(RESERVED_STRIDE)}]
set die [$block getDieArea]
set height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
set open_length [expr {($tracks - $reserved) * $height}]

with_output_to_variable summary_text {
  report_wire_length -summary -detailed_route
}
foreach layer $layers {
  if {![regexp "(?n)^\\s*$layer\\s+(\[0-9.\]+)" $summary_text -> design_length($layer)]} {
    error "bus report: no $layer line in the routed length summary"
  }
}

puts $out "\n=== layers"
puts $out [format "%-6s %12s %12s %8s" layer design_um buses_um share]
foreach layer $layers {
  set bus_length [dict get $usage $layer]
  puts $out [format "%-6s %12.1f %12.1f %7.1f%%" $layer $design_length($layer) $bus_length \
    [expr {$design_length($layer) > 0 ? 100.0 * $bus_length / $design_length($layer) : 0.0}]]
}
puts $out [format "%s: %d tracks, %d reserved, %d left, %.1f um of unreserved track over the die height of %.3f um" \
  $::env(RESERVED_LAYER) $tracks $reserved [expr {$tracks - $reserved}] $open_length $height]

puts $out "\n=== segments"
puts $out [join $table \n]

puts $out "\n=== buses"
set line [format "%-10s" bus]
foreach key [concat $layers total_um setup_SS hold_SS hold_FF setup_x2 setup_xt hold_SSxt hold_FFxt] {
  append line [format " %9s" $key]
}
puts $out $line
dict for {bus figures} $sums {
  set line [format "%-10s" $bus]
  foreach key [concat $layers total setup hold_slow hold_fast] {
    append line [format " %9.1f" [dict get $figures $key]]
  }
  foreach key {setup_x2 setup_xt hold_slow_xt hold_fast_xt} {
    if {[dict get $figures $key] == inf} {
      append line [format " %9s" -]
    } else {
      append line [format " %9.1f" [dict get $figures $key]]
    }
  }
  puts $out $line
}
close $out

puts [join $table \n]
puts "wrote $folder/bus_report.txt"
