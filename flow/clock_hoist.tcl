# ===========================================================================
# clock_hoist.tcl : the read clocks of the lane SRAMs and state macros
#                   taken from higher in the register tree
# ===========================================================================

# Each memory's clock pin hangs on its own clock gate. The tree builder
# takes that gate for an ordinary leaf sink and puts a BUFx12 behind it, so
# the memory is clocked one gate and one buffer after the registers that its
# read data feeds (40 to 50 ps at SS on Run 10). For the read ports whose
# data starts the two longest classes of paths (the lane SRAM and the bank
# state macro), the gate's clock input is moved up MACRO_CLOCK_HOIST levels
# of buffers, and the buffer behind the gate is taken out, with the gate
# sized up to drive the memory's pin itself. The paths into these memories
# (address, write data, enables) then have less time, which the timing
# reports after the tree show; their hold checks gain the same amount.

proc clock_buffer_input {inst} {
  # The input pin of a tree buffer, or "" for any other cell.
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] && ![string match CLKBUF* $master]} { return "" }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc hoist_macro_clock_gates {patterns levels gate_cell} {
  set block  [ord::get_db_block]
  set db     [ord::get_db]
  set master [$db findMaster $gate_cell]
  if {$master eq "NULL"} { error "clock_hoist: no cell $gate_cell" }
  # The gates are found first, since removing a buffer ends a walk over
  # the block's instances.
  set gates {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} { lappend gates $inst; break }
    }
  }
  set moved 0
  foreach inst $gates {
    set name [$inst getName]

    # Up the tree from the gate's clock input.
    set clk_pin [$inst findITerm CLK]
    set net [$clk_pin getNet]
    set from [$net getName]
    for {set level 0} {$level < $levels} {incr level} {
      set driver [net_driver $net]
      if {$driver eq ""} break
      set input [clock_buffer_input [$driver getInst]]
      if {$input eq ""} break
      set net [$input getNet]
    }
    if {$level != $levels} {
      error "clock_hoist: $name is only $level tree buffers below [$net getName]"
    }
    $clk_pin disconnect
    $clk_pin connect $net

    # The buffer between the gate and the memory.
    set gated [[$inst findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} {
      error "clock_hoist: $name drives [llength $loads] pins, not one tree buffer"
    }
    set buffer [[lindex $loads 0] getInst]
    if {[clock_buffer_input $buffer] eq ""} {
      error "clock_hoist: $name drives [[$buffer getMaster] getName], not a tree buffer"
    }
    set out_net ""
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} { set out_net [$iterm getNet] }
    }
    set sinks {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    if {[llength $sinks] != 1 || ![[[[lindex $sinks 0] getInst] getMaster] isBlock]} {
      error "clock_hoist: the buffer behind $name does not drive one memory pin"
    }
    set sink [lindex $sinks 0]
    set buffer_name [$buffer getName]
    $sink disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out_net
    $sink connect $gated
    $inst swapMaster $master
    puts [format "clock_hoist: %s from %s to %s, %s removed, gate now %s" \
            $name $from [$net getName] $buffer_name $gate_cell]
    incr moved
  }
  if {$moved == 0} { error "clock_hoist: no clock gate matches $patterns" }
  puts "clock_hoist: $moved memory clock gates moved up $levels levels"
}
