# Clock insertion delay and skew per clock at one corner, on the routed layout with its parasitics
# Environment: PLATFORM_DIR, REPORT_DEF, REPORT_SPEF, REPORT_SDC, CORNER (SS or FF), REPORT, PORT_SKEW_PS
# With REPORT_SPEF empty, as for the tree stage, wires are estimated from placement as the flow does.
# Writes, for each clock, the insertion delay at its registers and at the SRAM clock pins (least, mean and
# most, each midway between early and late), the skew, and the registers on port paths against the mean.
# Exits 1 where a port register lies further from its clock's mean than PORT_SKEW_PS.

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
if {$::env(REPORT_SPEF) ne ""} {
  read_spef $::env(REPORT_SPEF)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# registers on port paths: the registers that inputs reach and those that reach outputs
set port_registers {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set cell [[$path pin] instance]
  if {$cell ne "NULL"} {
    dict set port_registers [get_full_name $cell] 1
  }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 20 -unique_paths_to_endpoint] {
  set cell [[lindex [[$path path] pins] 0] instance]
  if {$cell ne "NULL"} {
    dict set port_registers [get_full_name $cell] 1
  }
}

set report [open $::env(REPORT) w]
set failed 0
foreach clock {clk ring_clk} {
  set registers {}
  set macros {}
  set ports {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set time [arrival $pin]
    if {$time eq ""} {
      continue
    }
    set cell [$pin instance]
    if {[string match fake* [get_property $cell ref_name]]} {
      lappend macros $time
    } else {
      lappend registers $time
      if {[dict exists $port_registers [get_full_name $cell]]} {
        lappend ports [list [get_full_name $cell] $time]
      }
    }
  }
  lassign [summary $registers] least mean most
  puts $report [format "FIGURE %s_%s_registers %d" $clock $corner [llength $registers]]
  puts $report [format "FIGURE %s_%s_insertion_least_ps %.1f" $clock $corner $least]
  puts $report [format "FIGURE %s_%s_insertion_mean_ps %.1f" $clock $corner $mean]
  puts $report [format "FIGURE %s_%s_insertion_most_ps %.1f" $clock $corner $most]
  puts $report [format "FIGURE %s_%s_skew_ps %.1f" $clock $corner [expr {$most - $least}]]
  if {[llength $macros]} {
    lassign [summary $macros] macro_least macro_mean macro_most
    puts $report [format "FIGURE %s_%s_sram_insertion_least_ps %.1f" $clock $corner $macro_least]
    puts $report [format "FIGURE %s_%s_sram_insertion_mean_ps %.1f" $clock $corner $macro_mean]
    puts $report [format "FIGURE %s_%s_sram_insertion_most_ps %.1f" $clock $corner $macro_most]
  }
  set worst 0.0
  set worst_name ""
  foreach entry $ports {
    lassign $entry name time
    if {abs($time - $mean) > $worst} {
      set worst [expr {abs($time - $mean)}]
      set worst_name $name
    }
  }
  puts $report [format "FIGURE %s_%s_port_registers %d" $clock $corner [llength $ports]]
  puts $report [format "FIGURE %s_%s_port_register_offset_ps %.1f" $clock $corner $worst]
  set verdict [expr {$worst <= $::env(PORT_SKEW_PS) ? "PASS" : "FAIL"}]
  incr failed [expr {$verdict eq "FAIL"}]
  puts $report [format "%s %s_%s_port_registers %.1f ps from the mean at %s, %s ps at most" \
    $verdict $clock $corner $worst $worst_name $::env(PORT_SKEW_PS)]
}
close $report
exit [expr {$failed ? 1 : 0}]
