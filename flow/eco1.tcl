# ===========================================================================
# eco1.tcl : culled flag in trailer bit 43 on spare cells
# ===========================================================================

# A metal-only change on the base's routed database. Each gate of the
# patch takes the free spare of its type in the cluster nearest its
# group's pins, gets its tied inputs rewired, and the changed nets are
# routed again. No cell is added, removed, resized or moved.

set ::clock_tree_built 1
set stage_input $::env(ECO1_INPUT)
source flow/load_corners.tcl
source flow/summary.tcl
source flow/pin_guards.tcl
set folder $::env(ECO1_FOLDER)
file mkdir $folder/reports

set reach     [expr {round($::env(ECO1_SPARE_REACH) * $dbu)}]
set exhausted $::env(ECO1_SPARES_EXHAUSTED)

# ---------------------------------------------------------------------------
# The patch in spare cells
# ---------------------------------------------------------------------------
# Signals: q:FLOP is the net on a register's QN, the complement of its
# state; d:FLOP is the logic that feeds its D, found behind any buffer or
# delay cell; new:NAME is a net of the patch; pin:FLOP/PIN is the net now
# on that pin, whose pin the gate then drives. The tester group forms
#   test_culled = test_valid & ~eof & ~ring[0].valid
# beside the ring tester and sends it across on the cluster's buffer, the
# flag group forms
#   culled <= rst_n & ~trailer_load & (culled | test_culled)
# beside the gather, and the bit group ORs trailer_load & culled into
# station bit 43.
set culled_flop   flag_flop
set ring_valid_0  {u_ring_tester.stored[73]$_DFF_P_}
set ring_eof      {u_ring_tester.stored[161]$_DFF_P_}
set test_valid    {u_ring_tester.test_valid$_DFF_P_}
set gather_reset  {u_reset_tree.leaf_rst_n[10]$_DFF_P_}
set trailer_load  {u_gather.trailer_accept$_DFF_P_}
set station_bit   {u_gather.station_data[43]$_DFF_P_}

set patch [list \
  [list ring0eof  NAND2x1 tester new:ring0eof    [list A  q:$ring_valid_0 B q:$ring_eof]] \
  [list culled_at NOR2x1  tester new:culled_at   [list A  q:$test_valid B new:ring0eof]] \
  [list send      BUFx4   tester new:test_culled [list A  new:culled_at]] \
  [list keep_n    INVx1   flag   new:keep_n      [list A  new:test_culled]] \
  [list hold_n    NOR2x1  flag   new:hold_n      [list A  q:$gather_reset B d:$trailer_load]] \
  [list clear     INVx1   flag   new:clear       [list A  new:hold_n]] \
  [list next      AOI21x1 flag   new:next        [list A1 new:culled_n A2 new:keep_n B new:clear]] \
  [list flag_flop SDFHx1  flag   new:culled_n    [list D  new:next]] \
  [list load_n    INVx1   bit    new:load_n      [list A  d:$trailer_load]] \
  [list picks_n   INVx1   bit    new:picks_n     [list A  pin:$station_bit/D]] \
  [list bit43     OAI21x1 bit    pin:$station_bit/D [list A1 new:load_n A2 new:culled_n B new:picks_n]] \
]

# ---------------------------------------------------------------------------
# Queries
# ---------------------------------------------------------------------------
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc find_flop {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { puts stderr "eco1: no register $name"; exit 1 }
  return $inst
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Buffers and delay cells in front of a pin are passed over.
proc logic_source {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} { return $net }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|HB)} $master]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc signal_net {signal} {
  if {![regexp {^(q|d|new|pin):(.*)$} $signal -> kind name]} { error "eco1: bad signal $signal" }
  switch $kind {
    q   { return [[[find_flop $name] findITerm QN] getNet] }
    d   { return [logic_source [[find_flop $name] findITerm D]] }
    new {
      set net [$::block findNet eco1_$name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $::block eco1_$name] }
      return $net
    }
    pin {
      regexp {^(.*)/([A-Z0-9]+)$} $name -> flop pin
      return [[[find_flop $flop] findITerm $pin] getNet]
    }
  }
}

# Free spares of a cell, as {distance inst}, nearest first, within reach.
proc free_spares {cell point} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {[[$inst getMaster] getName] ne "${cell}_$::env(SPARE_SUFFIX)"} continue
    if {[dict exists $::used $name]} continue
    set skip 0
    foreach pattern $::exhausted { if {[string match $pattern $name]} { set skip 1 } }
    if {$skip} continue
    set out [expr {[[$inst getMaster] isSequential] ? "QN" : "Y"}]
    if {[[$inst findITerm $out] getNet] ne "NULL"} continue
    lassign [centre $inst] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$distance <= $::reach} { lappend found [list $distance $inst] }
  }
  return [lsort -integer -index 0 $found]
}

# ---------------------------------------------------------------------------
# Group targets
# ---------------------------------------------------------------------------
# A group's spares are taken near the mean place of the registers it reads
# and drives.
set points [dict create]
foreach gate $patch {
  lassign $gate name cell group output inputs
  foreach signal [concat $output [dict values $inputs]] {
    if {[regexp {^(q|d|pin):(.*?)(/[A-Z]+)?$} $signal -> kind flop]} {
      dict lappend points $group [centre [find_flop $flop]]
    }
  }
}
set targets [dict create]
dict for {group list} $points {
  set sum_x 0
  set sum_y 0
  foreach point $list { incr sum_x [lindex $point 0]; incr sum_y [lindex $point 1] }
  dict set targets $group [list [expr {$sum_x / [llength $list]}] [expr {$sum_y / [llength $list]}]]
}

# ---------------------------------------------------------------------------
# Spares
# ---------------------------------------------------------------------------
set used [dict create]
set chosen [dict create]
foreach gate $patch {
  lassign $gate name cell group
  set target [dict get $targets $group]
  set spares [free_spares $cell $target]
  if {![llength $spares]} {
    puts stderr [format "eco1: no free %s spare within %.1f um of the %s group at (%.1f, %.1f) for %s" \
      $cell [expr {$reach / double($dbu)}] $group \
      [expr {[lindex $target 0] / double($dbu)}] [expr {[lindex $target 1] / double($dbu)}] $name]
    exit 1
  }
  lassign [lindex $spares 0] distance inst
  dict set used [$inst getName] 1
  dict set chosen $name $inst
  puts [format "eco1: %-9s %-8s %-22s %6.1f um from the %s group" $name $cell [$inst getName] \
    [expr {$distance / double($dbu)}] $group]
}

# ---------------------------------------------------------------------------
# Rewiring
# ---------------------------------------------------------------------------
global_route -start_incremental
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}

# Nets are looked up before any pin moves, so that pin: names the old net.
set resolved [dict create]
foreach gate $patch {
  lassign $gate name cell group output inputs
  foreach signal [concat $output [dict values $inputs]] {
    if {![dict exists $resolved $signal]} { dict set resolved $signal [signal_net $signal] }
  }
}

foreach gate $patch {
  lassign $gate name cell group output inputs
  set inst [dict get $chosen $name]
  $inst setDoNotTouch 0
  set tie [[$inst findITerm [lindex $inputs 0]] getNet]
  touch $tie
  $tie setDoNotTouch 0

  dict for {pin signal} $inputs {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    set net [dict get $resolved $signal]
    $iterm connect $net
    touch $net
  }

  set out [expr {[[$inst getMaster] isSequential] ? "QN" : "Y"}]
  set net [dict get $resolved $output]
  if {[string match pin:* $output]} {
    regexp {^pin:(.*)/([A-Z0-9]+)$} $output -> flop pin
    set iterm [[find_flop $flop] findITerm $pin]
    $iterm disconnect
    set net [signal_net new:$name]
    $iterm connect $net
  }
  [$inst findITerm $out] connect $net
  touch $net
  $tie setDoNotTouch 1
  if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# The flag's flop joins a shortest chain ahead of the chain flop nearest
# it, preferring one on its own clock leaf, and takes that flop's scan
# enable. Its QN then feeds that flop's SI.
set chains {}
set channel [open $::env(ECO1_CHAINS)]
while {[gets $channel line] >= 0} {
  if {[regexp {^chain (\d+) flops (\d+) (\S+) (\S+)} $line -> c count in out]} {
    lappend chains [list $c $in $out {}]
  } elseif {[regexp {^\s+(\S+)$} $line -> flop]} {
    set last [lindex $chains end]
    lset chains end 3 [concat [lindex $last 3] [list $flop]]
  }
}
close $channel
if {[llength $chains] != $::env(SCAN_CHAINS)} { puts stderr "eco1: [llength $chains] chains read"; exit 1 }

set shortest inf
foreach chain $chains { set shortest [expr {min($shortest, [llength [lindex $chain 3]])}] }
set flop [dict get $chosen $culled_flop]
lassign [centre $flop] flop_x flop_y

# The tree gave some spare flops leaves of their own, which come 40 to
# 50 ps ahead of the registers beside them, and early deltas then broke
# hold on the flop's links. The used flop moves by metal to the nearest
# ungated leaf that clocks registers of the design.
proc ungated {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} { return 1 }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return 0 }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
    set net [$input getNet]
  }
}
set leaf ""
set leaf_cost inf
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set sum_x 0
  set sum_y 0
  set registers 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match spare_* [$inst getName]] || ![$iterm isInputSignal]} continue
    if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} continue
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
    incr registers
  }
  if {$registers < 4 || ![ungated $net]} continue
  set cost [expr {abs($sum_x / $registers - $flop_x) + abs($sum_y / $registers - $flop_y)}]
  if {$cost < $leaf_cost} { set leaf_cost $cost; set leaf $net }
}
if {$leaf eq ""} { puts stderr "eco1: no ungated leaf for the flop"; exit 1 }
set old_leaf [[$flop findITerm CLK] getNet]
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $leaf
touch $old_leaf
touch $leaf
puts [format "eco1: %s moves from %s to the ungated leaf %s, %.1f um from its registers' mean" \
  [$flop getName] [$old_leaf getName] [$leaf getName] [expr {$leaf_cost / double($dbu)}]]
set best ""
set best_cost inf
foreach chain $chains {
  lassign $chain c in out members
  if {[llength $members] != $shortest} continue
  set index 0
  foreach name $members {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { puts stderr "eco1: chain $c names $name, which the design lacks"; exit 1 }
    lassign [centre $inst] x y
    set cost [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {[[$inst findITerm CLK] getNet] ne $leaf} { incr cost [expr {100 * $dbu}] }
    if {$cost < $best_cost} { set best_cost $cost; set best [list $c $index $inst] }
    incr index
  }
}
lassign $best chain_index position next_flop
# The scan enable comes from the nearest net of the enable tree that has
# room under its fanout limit.
set enable_net ""
set enable_cost inf
foreach net [$block getNets] {
  if {![string match scan_en_* [$net getName]]} continue
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads >= $::env(SCAN_EN_FANOUT)} continue
  set driver [driver_of $net]
  if {$driver eq ""} continue
  lassign [centre [$driver getInst]] x y
  set cost [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
  if {$cost < $enable_cost} { set enable_cost $cost; set enable_net $net }
}
if {$enable_net eq ""} { puts stderr "eco1: no scan enable net has room for the flop"; exit 1 }

set tie [[$flop findITerm SI] getNet]
$tie setDoNotTouch 0
set scan_in_net [[$next_flop findITerm SI] getNet]
foreach pin {SI SE} { [$flop findITerm $pin] disconnect }
[$flop findITerm SI] connect $scan_in_net
[$flop findITerm SE] connect $enable_net
[$next_flop findITerm SI] disconnect
[$next_flop findITerm SI] connect [[$flop findITerm QN] getNet]
$tie setDoNotTouch 1
foreach net [list $tie $scan_in_net $enable_net [[$flop findITerm QN] getNet]] { touch $net }
puts "eco1: [$flop getName] joins chain $chain_index ahead of [$next_flop getName]\
  ([expr {$best_cost >= 100 * $dbu ? "another" : "the same"}] clock leaf), enable from [$enable_net getName]"

# Both scan links of the new flop run through spare BUFx4s, which add hold
# delay and keep the next link off the flag's long net, whose early deltas
# took 25 ps from it. Each takes two, since one left 1.6 and -1.5 ps at FF.
proc buffer_link {pin name} {
  set spares [free_spares BUFx4 [centre [$pin getInst]]]
  if {![llength $spares]} {
    puts stderr [format "eco1: no free BUFx4 spare within %.1f um of %s" [expr {$::reach / double($::dbu)}] [[$pin getInst] getName]]
    exit 1
  }
  set buffer [lindex $spares 0 1]
  dict set ::used [$buffer getName] 1
  $buffer setDoNotTouch 0
  set tie [[$buffer findITerm A] getNet]
  $tie setDoNotTouch 0
  set net [$pin getNet]
  set delayed [odb::dbNet_create $::block eco1_$name]
  set held [[$pin getInst] isDoNotTouch]
  [$pin getInst] setDoNotTouch 0
  $pin disconnect
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  $pin connect $delayed
  [$pin getInst] setDoNotTouch $held
  $tie setDoNotTouch 1
  $buffer setDoNotTouch 1
  foreach changed [list $tie $net $delayed] { touch $changed }
  puts "eco1: [$buffer getName] buffers the link into [[$pin getInst] getName]/[[$pin getMTerm] getName]"
}
buffer_link [$flop findITerm SI] scan_in_delay
buffer_link [$flop findITerm SI] scan_in_delay_2
buffer_link [$next_flop findITerm SI] scan_out_delay
buffer_link [$next_flop findITerm SI] scan_out_delay_2

# The ungated leaves still clock the flop about 40 ps ahead of the gated
# station register, so the flag reaches the bit's gate through a spare
# BUFx4 too.
buffer_link [[dict get $chosen bit43] findITerm A2] culled_delay

# On release 1.6's base the tester group's long wire keeps early deltas of
# about 10 ps at FF, which left the flop's D 2.6 ps short of hold per
# victim, so the flag's next value also passes a spare BUFx4.
buffer_link [$flop findITerm D] next_delay

set report [open $folder/chains.txt w]
foreach chain $chains {
  lassign $chain c in out members
  if {$c == $chain_index} { set members [linsert $members $position [$flop getName]] }
  puts $report "chain $c flops [llength $members] $in $out inverting_stages [llength $members]"
  foreach name $members { puts $report "  $name" }
}
close $report

# ---------------------------------------------------------------------------
# Routing of the changed nets
# ---------------------------------------------------------------------------
set changed [open $folder/changed_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  puts $changed $name
}
close $changed
puts "eco1: [dict size $touched] nets changed"

with_output_to_variable text { global_route -end_incremental }
puts $text
set guards [add_pin_guards]
detailed_route \
  -output_drc         $folder/reports/drc.rpt \
  -droute_end_iter    $::env(DROUTE_END_ITER) \
  -droute_time_limit  $::env(DROUTE_TIME_LIMIT) \
  -verbose 1
set router_drc [drt::detailed_route_num_drvs]
remove_pin_guards $guards
global_connect
check_placement

# ---------------------------------------------------------------------------
# Outputs and figures
# ---------------------------------------------------------------------------
save_stage $folder frb
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $folder/frb.v
write_verilog -include_pwr_gnd $folder/frb_power.v
extract_for_timing $folder/frb.spef
write_reports $folder
write_summary $folder eco1 - $router_drc

# ---------------------------------------------------------------------------
# Paths of the patch
# ---------------------------------------------------------------------------
# Every path that ends at a pin the patch drives, or starts at its flop, in
# both modes and at both corners. Shift takes the scan link into and out of
# the flop.
set flop_name [[dict get $chosen $culled_flop] getName]
set ends [list $flop_name/D $station_bit/D $flop_name/SI [$next_flop getName]/SI]
set report [open $folder/reports/patch_paths.rpt w]
set misses {}
foreach mode {func shift} sdc [list $::env(SDC_FILE) $::env(SHIFT_SDC_FILE)] {
  read_constraints $sdc
  foreach corner $::env(CORNERS) {
    foreach path_delay {max min} {
      if {$path_delay eq "max" && $corner ne "slow"} continue
      foreach end $ends {
        set pins [get_pins $end]
        set paths [find_timing_paths -path_delay $path_delay -scene $corner -to $pins -group_path_count 1]
        if {![llength $paths]} continue
        set slack [expr {1e12 * [[lindex $paths 0] slack]}]
        puts $report [format "%-5s %-3s %-5s %-60s %8.1f ps" $mode $path_delay $::env(CORNER_PROCESS_$corner) $end $slack]
        puts [format "eco1: %-5s %-3s %-2s slack %7.1f ps into %s" $mode $path_delay $::env(CORNER_PROCESS_$corner) $slack $end]
        if {$slack < 0} { lappend misses "$mode $path_delay $::env(CORNER_PROCESS_$corner) $end" }
      }
    }
  }
}

# Slew, capacitance and fanout of every changed net
with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
foreach name [dict keys $touched] {
  set driver [driver_of [dict get $touched $name]]
  if {$driver eq ""} continue
  set pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  if {[string first $pin $text] >= 0} { lappend misses "limits on $name at $pin" }
}
puts $report "misses: [llength $misses]"
close $report
if {[llength $misses]} {
  puts stderr "eco1: [llength $misses] misses on the patch: [join $misses {; }]"
  exit 1
}
