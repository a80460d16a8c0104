# The worst setup and hold paths of one mode at one corner, on the routed layout with its parasitics
# Environment: PLATFORM_DIR, REPORT_DEF, REPORT_SPEF, REPORT_SDC, CORNER (SS or FF), REPORT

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

# ten setup and five hold paths, each from its own endpoint
set report [open $::env(REPORT) w]
puts $report "# written by scripts/worst_paths.tcl: [file tail $::env(REPORT_SDC)] at $corner, start, end, slack (ps)"
foreach {side count} {max 10 min 5} {
  puts $report [expr {$side eq "max" ? "setup" : "hold"}]
  foreach path [lrange [find_timing_paths -path_delay $side -group_path_count $count -sort_by_slack] 0 [expr {$count - 1}]] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $report [format "  %-60s %-60s %7.1f" $start $end [get_property $path slack]]
  }
}
close $report
