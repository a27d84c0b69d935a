# ===========================================================================
# scan_swap.tcl : every flip-flop to its scan twin
# ===========================================================================

# Sourced by place.tcl with the design loaded. A twin has the same edge and
# drive with SI and SE added; the kit's scan flops have only QN, so a flop
# with a Q output gets an inverter ahead of D to keep its output's sense.
# SI and SE stay on one tie-low net until the chains are stitched.

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { puts stderr "scan: no cell $name"; exit 1 }
  return $master
}

set tie_cell [odb::dbInst_create $block [find_master TIELOx1_ASAP7_75t_L] scan_tie_cell]
set tie_net  [odb::dbNet_create $block scan_tie_low]
[$tie_cell findITerm L] connect $tie_net

set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFF* $master_name]} continue
  if {![regexp {^DFF([HL])Q(N?)(x\d+)_(ASAP7_75t_\w+)$} $master_name -> edge inverting size suffix]} {
    puts stderr "scan: $master_name ([$inst getName]) has no scan twin"
    exit 1
  }
  set twin [find_master SDF${edge}${size}_$suffix]

  set name [$inst getName]
  set connection {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      dict set connection [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]

  [$scan_flop findITerm CLK] connect [dict get $connection CLK]
  if {$inverting eq "N"} {
    [$scan_flop findITerm D] connect [dict get $connection D]
    if {[dict exists $connection QN]} { [$scan_flop findITerm QN] connect [dict get $connection QN] }
  } else {
    set inverter [odb::dbInst_create $block [find_master INVx1_$suffix] ${name}_d_invert]
    set inverted_d [odb::dbNet_create $block ${name}_d_invert]
    [$inverter findITerm A] connect [dict get $connection D]
    [$inverter findITerm Y] connect $inverted_d
    [$scan_flop findITerm D] connect $inverted_d
    if {[dict exists $connection Q]} { [$scan_flop findITerm QN] connect [dict get $connection Q] }
    incr inverted
  }
  [$scan_flop findITerm SE] connect $tie_net
  [$scan_flop findITerm SI] connect $tie_net
  incr swapped
}
set_dont_touch scan_tie_low
global_connect
puts "scan: $swapped flip-flops swapped to scan flops, $inverted of them behind a D inverter"
