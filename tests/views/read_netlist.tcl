# ===========================================================================
# read_netlist.tcl : netlist view timed on the SPEF and SDC views
# ===========================================================================

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_THREADS)
set folder  $::env(VIEWS_DIR)
set mode    $::env(VIEWS_MODE)
set process $::env(VIEWS_PROCESS)
set report  $::env(VIEWS_REPORT)
set lines   {}

proc fail {message} { error "read_netlist: $message" }
proc note {line} {
  lappend ::lines $line
  puts $line
}

# ---------------------------------------------------------------------------
# Libraries and netlist
# ---------------------------------------------------------------------------
# The cell LEFs let the netlist with supply pins link its fillers and taps.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
  }
  read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_*.lib]] 0]
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(DESIGN_NAME)
note [format "netlist    %s: %d instances, %d nets, %d ports" [file tail $::env(VIEWS_NETLIST)] \
  [llength [get_cells *]] [llength [get_nets *]] [llength [get_ports *]]]

# ---------------------------------------------------------------------------
# Constraints and parasitics
# ---------------------------------------------------------------------------
read_sdc $folder/frb_$mode.sdc
read_spef $folder/frb_$process.spef

# A driver without parasitics passes only when its net has no load, as the
# unused outputs of full adders and memories have.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "no annotation counts in '$annotation'"
}
set loaded {}
set unloaded 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [get_ports -quiet $name] }
  if {![llength $pin]} { fail "unannotated driver $name is not in the netlist" }
  set net [get_nets -quiet -of_objects $pin]
  set loads 0
  if {[llength $net]} {
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other direction] ne "output"} { incr loads }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "output"} { incr loads }
    }
  }
  if {$loads} { lappend loaded $name } else { incr unloaded }
}
if {$partial || [llength $loaded]} {
  fail "[llength $loaded] drivers with a load lack parasitics ([lrange $loaded 0 4]), $partial are partly annotated"
}
if {$unloaded + [llength $loaded] != $unannotated} {
  fail "$unannotated unannotated drivers counted but [expr {$unloaded + [llength $loaded]}] listed"
}
note [format "parasitics %s: %d unannotated drivers, all on nets without a load; %d partly annotated" \
  [file tail $folder/frb_$process.spef] $unannotated $partial]

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------
file delete $report.paths
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1]
  if {![llength $ends]} { fail "no $side path in mode $mode" }
  set end [lindex $ends 0]
  note [format "%-10s %-5s %8.1f ps  %s -> %s" $mode [dict get {max setup min hold} $side] [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  report_checks -path_delay $side -digits 1 >> $report.paths
}

set channel [open $report w]
puts $channel [join $lines \n]
close $channel
