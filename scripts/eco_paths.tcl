# Worst setup and hold path through each spare that a metal-only change uses, for one mode at one
# corner, on the changed layout with its parasitics. One corner is loaded, as sign-off times them.
# Environment: PLATFORM_DIR, REPORT_DEF, REPORT_SPEF, REPORT_SDC, CORNER (SS or FF), ECO_PLAN, REPORT

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set lib_dir $platform/lib/NLDM

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
foreach vt {L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib.gz] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_def $::env(REPORT_DEF)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(REPORT_SPEF)

# the plan's table: cell, kind, spare, ...
set stream [open $::env(ECO_PLAN)]
set spares {}
foreach line [split [read $stream] \n] {
  set fields [split $line \t]
  if {[llength $fields] == 9 && [string match spare_* [lindex $fields 2]]} {
    lappend spares [lindex $fields 0] [lindex $fields 1] [lindex $fields 2]
  }
}
close $stream
if {[llength $spares] == 0} {
  error "eco_paths: no spare in $::env(ECO_PLAN)"
}

set report [open $::env(REPORT) w]
puts $report "# written by scripts/eco_paths.tcl: [file tail $::env(REPORT_SDC)] at $corner, through each spare in use; slack in ps"
puts $report [format "%-16s %-20s %9s %9s" function spare setup hold]
set worst_setup 1e9
set worst_hold 1e9
foreach {function kind spare} $spares {
  set out [expr {$kind eq "sdfh" ? "QN" : "Y"}]
  set pin [get_pins $spare/$out]
  set slacks {}
  foreach side {max min} {
    set paths [find_timing_paths -through $pin -path_delay $side]
    if {[llength $paths] == 0} {
      lappend slacks "-"
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    lappend slacks [format %.1f $slack]
    if {$side eq "max"} {
      set worst_setup [expr {min($worst_setup, $slack)}]
    } else {
      set worst_hold [expr {min($worst_hold, $slack)}]
    }
  }
  puts $report [format "%-16s %-20s %9s %9s" $function $spare {*}$slacks]
}
puts $report [format "FIGURE eco_setup_slack_ps %.1f" $worst_setup]
puts $report [format "FIGURE eco_hold_slack_ps %.1f" $worst_hold]
close $report
