# ===========================================================================
# synth.tcl : gatesyn synthesis of frb at the SS corner
# ===========================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set out      $::env(SYNTH_DIR)
set_thread_count $::env(NUM_THREADS)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# LVT is read first, so it sets the units and is the primary threshold.
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    if {[llength $found] != 1} { error "synth: expected one $group $vt SS library, found $found" }
    read_liberty $found
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------

# The kit's own exclusions, then every flop without a scan twin (so that the
# layout can swap each flop for SDFHx*), latches, and sequential cells in SLVT.
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
lappend barred DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL*
lappend barred DFF*_ASAP7_75t_SL
set_dont_use $barred
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# An SLVT cell is priced 10% above its LVT twin, not 4%, which took SLVT from
# 26% to 17% of the cells at about the same slack and leaves the layout's
# repair room under the 32% limit.
set_layout_estimate -figures {leak_price 0.1}

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------

# Every register keeps its RTL name and stored polarity, equal and constant
# ones too, so that the netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---------------------------------------------------------------------------
# Design and constraints
# ---------------------------------------------------------------------------

# SYNTH_PARAMETERS may set top parameters, such as NUM_BANKS=6 for a sizing trial.
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach assignment $::env(SYNTH_PARAMETERS) { lappend parameters -parameter $assignment }
}
read_rtl -top $::env(SYNTH_TOP) -ignore_assertions {*}$parameters {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# An instantiated clock gate stays even where its enable is constant.
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $gates]} { set_dont_touch $gates }

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synthesize -stages $out/stages

write_netlist $out/frb.v
write_register_record $out/registers.tsv
report_results                   > $out/results.rpt
report_estimate -path_count 4    > $out/estimate.rpt
report_checks -path_count 20     > $out/paths.rpt
report_cell_usage -flat          > $out/cell_usage.rpt
report_check_types -violators    > $out/electrical.rpt

# ---------------------------------------------------------------------------
# Cell count and area
# ---------------------------------------------------------------------------

foreach kind {macro flop clock_gate buffer tie logic} {
  set count($kind) 0
  set area($kind)  0.0
}
set slvt 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    set kind macro
  } elseif {[string match DFF* $master] || [string match SDF* $master]} {
    set kind flop
  } elseif {[string match ICG* $master]} {
    set kind clock_gate
  } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    set kind buffer
  } elseif {[string match TIE* $master]} {
    set kind tie
  } else {
    set kind logic
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + [get_property $cell area]}]
  if {[string match *_SL $master]} { incr slvt }
}

set cells 0
set total_area 0.0
foreach kind {flop clock_gate buffer tie logic} {
  incr cells $count($kind)
  set total_area [expr {$total_area + $area($kind)}]
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]

set report [open $out/cells.rpt w]
puts $report [format "%-28s %10s %14s" kind cells "area (um2)"]
foreach kind {logic buffer flop clock_gate tie macro} {
  puts $report [format "%-28s %10d %14.2f" $kind $count($kind) $area($kind)]
}
puts $report [format "%-28s %10d %14.2f" "standard cells" $cells $total_area]
puts $report [format "%-28s %10d %14.2f" "without buffers and ties" \
  [expr {$cells - $count(buffer) - $count(tie)}] \
  [expr {$total_area - $area(buffer) - $area(tie)}]]
puts $report [format "%-28s %10d %13.1f%%" "SLVT cells" $slvt $share]
close $report

# SLVT may take at most 32% of the cells after layout, and repair only adds
# to it, so a netlist that starts above that share is refused here.
if {$share > 32.0} {
  puts stderr "synth: SLVT cells are [format %.1f $share]% of $cells, over the 32% limit"
  exit 1
}
