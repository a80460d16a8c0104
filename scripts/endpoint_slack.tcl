# Every endpoint whose setup or hold slack lies below a bound, failing or not, in one mode at one corner, on
# the routed layout with its parasitics, with the clock latencies and the on-chip variation on the clock paths
# of its worst path.
# Environment: PLATFORM_DIR, REPORT_DEF, REPORT_SPEF, REPORT_SDC, CORNER (SS or FF), NEAR_PS, SETUP_TSV, HOLD_TSV,
# REPORT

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

# The port budgets count from the register nearest the mean clock arrival, which the SDC looks up as it is
# read. With the parasitics read first, as sign-off does, the search sees the routed arrivals; without them
# it chose another register on release 1.4's base and moved the port paths by about 9 ps. The second read
# reaches the nets whose reduced models the search kept.
read_spef $::env(REPORT_SPEF)
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(REPORT_SPEF)

set sdc_name [file tail $::env(REPORT_SDC)]
set tready_ports {rp_tready dop_tready}

# The bound is given in ps, and -slack_max takes the library's time unit.
set near_ps $::env(NEAR_PS)
if {![string is double -strict $near_ps] || $near_ps <= 0} {
  error "endpoint_slack: NEAR_PS '$near_ps' is not a positive number of ps"
}
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
  error "endpoint_slack: the time unit is not 1 ps"
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc cell_of {name} {
  if {[string first / $name] < 0} {
    return port
  }
  return [get_property [[sta::find_pin $name] instance] ref_name]
}

# One path end as a row. The clock figures come from the path's full_clock_expanded report: OpenSTA
# gives the capture latency as target_clk_delay, but no launch latency of a propagated clock
# (source_clk_latency is 0), no common point and, in this build, no method for the CRPR credit.
proc path_row {path_end check list} {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set row [dict create check $check list $list endpoint $end endpoint_cell [cell_of $end] \
    startpoint $start startpoint_cell [cell_of $start] slack [get_property $path_end slack] note {}]

  sta::set_report_path_format full_clock_expanded
  sta::set_report_path_digits 3
  with_output_to_variable text [list sta::report_path_end $path_end]

  # report sections: launch clock and data, then capture clock
  set part launch
  set stopped 0
  set edges {}
  set rows {launch {} capture {}}
  set crpr ""
  foreach line [split $text \n] {
    if {[string match "*data arrival time*" $line]} {
      set part capture
      continue
    }
    if {[string match "*data required time*" $line]} {
      break
    }
    if {[regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)} $line -> time clock edge]} {
      dict set edges $part [list $time $clock $edge]
    } elseif {[regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism} $line -> delay]} {
      set crpr $delay
    } elseif {[string match "*input external delay*" $line]} {
      set stopped 1
    } elseif {[regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\(.*\)\s*$} $line -> time transition pin]} {
      if {$part eq "launch" && $pin eq $start} {
        set stopped 1
      }
      if {$part eq "capture" || !$stopped} {
        dict lappend rows $part [list $pin $time $transition]
      }
    }
  }

  # A path bounded by set_max_delay -ignore_clock_latency has no clock edge and no clock path.
  if {![dict exists $edges launch] || ![dict exists $edges capture] \
      || [llength [dict get $rows launch]] == 0 || [llength [dict get $rows capture]] == 0} {
    dict lappend row note "no clock path, the check ignores clock latency"
    return $row
  }
  foreach part {launch capture} {
    lassign [dict get $edges $part] edge_time clock edge
    lassign [lindex [dict get $rows $part] end] pin time transition
    dict set row ${part}_pin $pin
    dict set row ${part}_clock $clock
    dict set row ${part}_edge $edge
    dict set row ${part}_transition $transition
    dict set row ${part}_latency [expr {$time - $edge_time}]
  }
  if {[$path_end target_clk_path] ne "NULL"} {
    set tool [ps [$path_end target_clk_delay]]
    if {abs($tool - [dict get $row capture_latency]) > 0.01} {
      error "endpoint_slack: $end: capture latency [dict get $row capture_latency] ps in the report, target_clk_delay $tool ps"
    }
  }

  # common point: the last pin both clock paths pass through, counted from the clock root
  set common ""
  foreach launch_row [dict get $rows launch] capture_row [dict get $rows capture] {
    if {[lindex $launch_row 0] ne [lindex $capture_row 0] || [lindex $launch_row 0] eq ""} {
      break
    }
    set common [list $launch_row $capture_row]
  }
  if {$common ne ""} {
    lassign $common launch_row capture_row
    dict set row common_pin [lindex $launch_row 0]
    dict set row shared_launch [expr {[lindex $launch_row 1] - [lindex [dict get $edges launch] 0]}]
    dict set row shared_capture [expr {[lindex $capture_row 1] - [lindex [dict get $edges capture] 0]}]
    dict set row common_launch_transition [lindex $launch_row 2]
    dict set row common_capture_transition [lindex $capture_row 2]
  }

  # credit against the slack, positive for setup and hold alike
  if {$crpr ne ""} {
    dict set row crpr [expr {$check eq "setup" ? $crpr : -$crpr}]
  }
  return $row
}

# Latency of a rising clock edge at a pin inside the clock tree, early (min) or late (max); empty for a
# port, whose arrival leaves out the driving cell, and for an inverted or falling clock path.
proc pin_latency {name clock edge transition side} {
  if {[string first / $name] < 0 || $edge ne "rise" || $transition ne "^"} {
    return ""
  }
  set time [get_property [sta::find_pin $name] arrival_${side}_rise]
  if {$time eq ""} {
    return ""
  }
  return [expr {$time - [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]}]
}

# endpoints below the bound, the worst path of each: failing below 0 ps, near from 0 ps up to the bound
set rows {}
set listed {}
foreach {check side} {setup max hold min} {
  set count 0
  set near_count 0
  set total 0.0
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
      -slack_max $near_ps -sort_by_slack] {
    set end [get_full_name [get_property $path_end endpoint]]
    # the bound is taken on the slack as the table prints it
    set slack [get_property $path_end slack]
    if {[format %.3f $slack] >= $near_ps || [dict exists $listed $check $end]} {
      continue
    }
    dict set listed $check $end 1
    if {$slack < 0} {
      lappend rows [path_row $path_end $check failing]
      incr count
      set total [expr {$total + $slack}]
    } else {
      lappend rows [path_row $path_end $check near]
      incr near_count
    }
  }
  set tool_tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  if {abs($tool_tns - $total) > 0.01 * max(1, $count)} {
    error "endpoint_slack: $check total of the endpoints $total ps, total negative slack $tool_tns ps"
  }
  set summary($check) [format "# %s: %d failing endpoints, total negative slack %.2f ps, worst slack %.2f ps" \
    $check $count $tool_tns [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
  append summary($check) \n [format "# %s: %d near endpoints, slack at least 0 and below %.2f ps" $check $near_count $near_ps]
}

# The worst path from each tready input is listed whether or not it fails.
foreach {check side} {setup max hold min} {
  foreach port $tready_ports {
    set found [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $found] == 0} {
      error "endpoint_slack: no $check path from $port"
    }
    lappend rows [path_row [lindex $found 0] $check tready]
  }
}

# ten worst setup paths in full
set worst {}
foreach row $rows {
  if {[dict get $row check] eq "setup" && [dict get $row list] in {failing near} && [llength $worst] < 10} {
    lappend worst [dict get $row endpoint]
  }
}
if {[llength $worst] < 10} {
  foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    set end [get_full_name [get_property $path_end endpoint]]
    if {[llength $worst] < 10 && $end ni $worst} {
      lappend worst $end
    }
  }
}
set report [open $::env(REPORT) w]
puts $report "# written by scripts/endpoint_slack.tcl: $sdc_name at $corner, the ten worst setup paths, one per endpoint (ps)"
foreach end $worst {
  with_output_to_variable text [list report_checks -to [sta::find_pin $end] -path_delay max -format full_clock_expanded -digits 2]
  puts $report [join [lsearch -all -inline -not [split $text \n] {\[WARNING*}] \n]
}
close $report

# The derates' share of the clock latencies. With the derates unset the clock paths take their plain
# delays, and each branch's latency with the derates less its plain latency, on the same early or late
# side, is what the derates cost on that branch. The plain early and late latencies differ too, so the
# common pin is taken on both sides.
unset_timing_derate
set complete {}
foreach row $rows {
  if {![dict exists $row common_pin] || ![dict exists $row crpr]} {
    lappend complete $row
    continue
  }
  set setup [expr {[dict get $row check] eq "setup"}]
  set plain {}
  foreach {part pin side} [list \
      launch [dict get $row launch_pin] [expr {$setup ? "max" : "min"}] \
      capture [dict get $row capture_pin] [expr {$setup ? "min" : "max"}] \
      common_launch [dict get $row common_pin] [expr {$setup ? "max" : "min"}] \
      common_capture [dict get $row common_pin] [expr {$setup ? "min" : "max"}]] {
    set side_of [expr {[string match *launch $part] ? "launch" : "capture"}]
    dict set plain $part [pin_latency $pin [dict get $row ${side_of}_clock] [dict get $row ${side_of}_edge] \
      [dict get $row ${part}_transition] $side]
  }
  if {"" in [dict values $plain]} {
    dict lappend row note "no plain latency: common pin on a port, or an inverted or falling clock path"
    lappend complete $row
    continue
  }
  set sign [expr {$setup ? 1 : -1}]
  set launch_branch [expr {([dict get $row launch_latency] - [dict get $row shared_launch]) \
    - ([dict get $plain launch] - [dict get $plain common_launch])}]
  set capture_branch [expr {([dict get $row capture_latency] - [dict get $row shared_capture]) \
    - ([dict get $plain capture] - [dict get $plain common_capture])}]
  set launch_shared [expr {[dict get $row shared_launch] - [dict get $plain common_launch]}]
  set capture_shared [expr {[dict get $row shared_capture] - [dict get $plain common_capture]}]
  dict set row ocv_unshared [expr {$sign * ($launch_branch - $capture_branch)}]
  dict set row ocv_shared [expr {$sign * ($launch_shared - $capture_shared)}]
  if {[dict get $row crpr] == 0} {
    dict lappend row note "no CRPR credit, so the derates' cost up to [dict get $row common_pin] stays in the slack"
  }
  lappend complete $row
}

# tables
set columns {check list endpoint endpoint_cell startpoint startpoint_cell slack launch_pin launch_latency
  capture_pin capture_latency common_pin shared_launch shared_capture crpr ocv_unshared ocv_shared note}
set headings {check list endpoint endpoint_cell startpoint startpoint_cell slack_ps launch_pin launch_latency_ps
  capture_pin capture_latency_ps common_pin shared_launch_ps shared_capture_ps crpr_ps ocv_unshared_ps ocv_shared_ps note}
foreach {check file} [list setup $::env(SETUP_TSV) hold $::env(HOLD_TSV)] {
  set table [open $file w]
  puts $table "# written by scripts/endpoint_slack.tcl: $sdc_name at $corner, $check endpoints with slack below [format %.2f $near_ps] ps and the worst $check path from [join $tready_ports { and }] (ps)"
  puts $table $summary($check)
  puts $table "# list: failing (slack below 0), near (slack at least 0 and below the bound), tready (the worst path from that port, at any slack)"
  puts $table "# launch and capture latency: clock edge to the launching and capturing clock pins (a port path: to the reference pin of its delay)"
  puts $table "# common_pin: not given by the tool, taken as the last pin of the report's launch clock path that its capture clock path also passes"
  puts $table "# shared_launch_ps, shared_capture_ps: latency of the common pin on the launch and on the capture clock path"
  puts $table "# crpr_ps: the report's clock reconvergence pessimism, as credit to the slack"
  puts $table "# ocv_unshared_ps: what the derates cost on the two clock branches after the common pin, against a second timing with the derates unset"
  puts $table "# ocv_shared_ps: what the derates cost up to the common pin, late against early; crpr_ps gives it back where it is not 0"
  puts $table "# Without the derates the early and late latencies still differ, and crpr_ps also gives back that difference at the common pin."
  puts $table [join $headings \t]
  foreach row $complete {
    if {[dict get $row check] ne $check} {
      continue
    }
    set fields {}
    foreach column $columns {
      if {![dict exists $row $column] || [dict get $row $column] eq ""} {
        lappend fields -
      } elseif {$column eq "note"} {
        lappend fields [join [dict get $row note] "; "]
      } elseif {$column eq "slack"} {
        lappend fields [format %.3f [dict get $row slack]]
      } elseif {[string is double -strict [dict get $row $column]]} {
        lappend fields [string map {-0.00 0.00} [format %.2f [dict get $row $column]]]
      } else {
        lappend fields [dict get $row $column]
      }
    }
    puts $table [join $fields \t]
  }
  close $table
}
