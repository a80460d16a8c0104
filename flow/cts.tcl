# Clock trees for clk and ring_clk, with the gated SRAM clocks on the register tree

source [file dirname [info script]]/setup.tcl
hook cts
set block [ord::get_db_block]

# Each SRAM clock pin has its own clock gate in the RTL, enabled in the cycles that access that port. The
# tree builder would balance those gates with the registers and clock the macros late against the registers
# that launch their inputs, so the gates are taken off the clock net here and joined to the tree after it is
# built.
set macro_gates {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
      error "cts: [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    set gate [$driver getInst]
    set gate_clock [$gate findITerm CLK]
    dict set macro_gates $gate [list $iterm [$gate_clock getNet]]
    $gate_clock disconnect
  }
}
puts "cts: [dict size $macro_gates] macro clock gates held off the tree"

# The spare flops are spread over the whole strip. As sinks of the tree they would stretch the ungated
# part of it over every region: on layout run 14 the registers were clocked about 50 ps later than on run
# 12, and hold buffers rose from 2,329 to 3,755. They stay off the tree while it is built, and each then
# hangs on the nearest ungated leaf.
set spare_clock_pins {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_sdfh_\d+$} [$inst getName]]} {
    set clock_pin [$inst findITerm CLK]
    lappend spare_clock_pins $clock_pin
    $clock_pin disconnect
  }
}
puts "cts: [llength $spare_clock_pins] spare flops held off the tree"

set buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -buf_list $buffers -root_buf BUFx12_ASAP7_75t_L \
  {*}[router_step tree_options] \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE)

# port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# The tree is evened out before the macro gates hang on it. Repair counts every clock pin in the skew, so the
# macros, clocked early on purpose, would have it bend the register tree toward them.
hook cts_built

# leaf nets of the tree: the clock port that each comes from, or "gated" behind a clock gate
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      return gated
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net $input
  }
  return ""
}

set leaves {}
foreach net [$block getNets] {
  set sinks 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
      lassign [$iterm getAvgXY] found x y
      incr sinks
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {$sinks == 0} {
    continue
  }
  lappend leaves [list $net [clock_root $net] [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]]
}

# spare flops on their nearest ungated leaf
set spare_reach 0
foreach clock_pin $spare_clock_pins {
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf net root x y
    if {$root ne "clk" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no ungated leaf of clk for [[$clock_pin getInst] getName]"
  }
  $clock_pin connect $best
  set spare_reach [expr {max($spare_reach, $best_distance)}]
}
puts [format "cts: spare flops hung on ungated leaves, the farthest %.1f um from its leaf's sinks" \
  [expr {double($spare_reach) / [$block getDbUnitsPerMicron]}]]

# Each macro clock gate drives a buffer of its own, which is stronger than a leaf's: it drives the macro's
# 25 fF clock pin and the wire to it. The gate takes its clock from the path to the nearest ungated leaf, one
# level above that leaf at first. Gate and buffer stand beside the driver of the tree net that they hang on,
# so that the tree net carries only the gate's clock pin and a short wire, and the buffer drives the long
# wire to the macro. Placed at the macro's pin, the gates put that wire on the tree: on layout run 11 six
# gates on one BUFx6f net (43 fF, 101 ps slew) made its registers up to 52 ps later than the mean.
proc place_at_tap {gate buffer net pin_x pin_y} {
  set x $pin_x
  set y $pin_y
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] x y
  }
  foreach inst [list $gate $buffer] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
proc tree_path {net} {
  set path {}
  for {set depth 0} {$depth < 64} {incr depth} {
    lappend path $net
    if {[llength [$net getBTerms]] > 0} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || [regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net $input
  }
  return $path
}

set macro_buffers 0
set macro_clocks {}
set macro_pins {}
dict for {gate entry} $macro_gates {
  lassign $entry iterm source_net
  set clock_port [[lindex [$source_net getBTerms] 0] getName]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf net root x y
    if {$root ne $clock_port || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf of $clock_port for [[$iterm getInst] getName]"
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set leaf_input ""
  foreach input [$leaf_buffer getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      set leaf_input [$input getNet]
    }
  }
  set path [tree_path $leaf_input]

  incr macro_buffers
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)] "clock_macro_buffer_$macro_buffers"]
  set macro_net [odb::dbNet_create $block "clock_macro_net_$macro_buffers"]
  $macro_net setSigType CLOCK
  set gated_net [$iterm getNet]
  $gated_net setSigType CLOCK
  foreach term [$buffer getITerms] {
    if {[$term isInputSignal]} {
      $term connect $gated_net
    } elseif {[$term isOutputSignal]} {
      $term connect $macro_net
    }
  }
  $iterm disconnect
  $iterm connect $macro_net
  [$gate findITerm CLK] connect [lindex $path 0]
  place_at_tap $gate $buffer [lindex $path 0] $pin_x $pin_y
  dict set macro_clocks $gate [list $iterm $path 0]
  dict set macro_pins $gate [list $buffer $pin_x $pin_y]
}

# Each macro clock aims at a lead on the earliest register that launches one of the macro's inputs. A macro
# clocked with those registers needs hold buffers at its inputs (50 ps of hold against about 30 ps from clock
# to output at FF). An early macro clock costs setup only on the short paths into the macro, and the read
# paths, which start at the macro and hold its 218 ps from clock to output, gain what it moves.
proc pin_of {iterm} {
  return [get_pins [get_full_name [sta::db_inst_to_sta [$iterm getInst]]]/[[$iterm getMTerm] getName]]
}

proc net_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0.0
  }
  return [get_property [pin_of $driver] arrival_max_rise]
}

proc launch_arrival {iterm} {
  set macro [$iterm getInst]
  set port [string index [[$iterm getMTerm] getName] 0]
  set inputs {}
  foreach term [$macro getITerms] {
    set name [[$term getMTerm] getName]
    if {![$term isInputSignal] || [$term getNet] eq "NULL" || $name in {clk rclk wclk}} {
      continue
    }
    # each port of the register file has its own clock, and its pins begin with the clock's letter
    if {$port ne "c" && [string index $name 0] ne $port} {
      continue
    }
    lappend inputs [pin_of $term]
  }
  set earliest ""
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
    if {[get_full_name $cell] eq "" || ![string match SDF* [get_property $cell ref_name]]} {
      continue
    }
    set time [get_property [get_pins [get_full_name $cell]/CLK] arrival_max_rise]
    if {$time ne "" && ($earliest eq "" || $time < $earliest)} {
      set earliest $time
    }
  }
  return $earliest
}

proc report_macro_clocks {stage} {
  dict for {gate entry} $::macro_clocks {
    lassign $entry iterm path level
    set macro_time [get_property [pin_of $iterm] arrival_max_rise]
    set launch_time [launch_arrival $iterm]
    if {$launch_time eq ""} {
      set launch_time NaN
    }
    puts [format "cts: %s %s/%s at %.1f ps, earliest launching register at %.1f ps, gate %d levels above its leaf" \
      $stage [[$iterm getInst] getName] [[$iterm getMTerm] getName] $macro_time $launch_time [expr {$level + 1}]]
  }
}

# Each round hangs every gate on the lowest net of its path that meets the aim, with the delay through gate
# and buffer measured at the net it hangs on, and times again. A gate moves down only in the first two rounds,
# so that the last moves are up and none ends late. The lead of 15 ps keeps the aim when routing moves the
# tree by a few ps.
set lead 15
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set moved 0
  dict for {gate entry} $macro_clocks {
    lassign $entry iterm path level
    set launch_time [launch_arrival $iterm]
    if {$launch_time eq ""} {
      continue
    }
    set target [expr {$launch_time - $lead}]
    set through [expr {[get_property [pin_of $iterm] arrival_max_rise] - [net_arrival [lindex $path $level]]}]
    set next [expr {[llength $path] - 1}]
    for {set candidate 0} {$candidate < [llength $path]} {incr candidate} {
      if {[net_arrival [lindex $path $candidate]] + $through <= $target} {
        set next $candidate
        break
      }
    }
    if {$next == $level || ($next < $level && $round >= 2)} {
      continue
    }
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect [lindex $path $next]
    lassign [dict get $macro_pins $gate] buffer pin_x pin_y
    place_at_tap $gate $buffer [lindex $path $next] $pin_x $pin_y
    dict set macro_clocks $gate [list $iterm $path $next]
    incr moved
  }
  if {$moved == 0} {
    break
  }
}
estimate_parasitics -placement
report_macro_clocks hung
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
report_macro_clocks repaired
report_clock_skew > $::env(RESULTS_DIR)/3_cts.skew
report_stage 3_cts
save_stage 3_cts
