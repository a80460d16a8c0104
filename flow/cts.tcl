# Clock trees for clk and ring_clk: a trunk along the strip to one tap a span, the tree builder below the taps

source [file dirname [info script]]/setup.tcl
hook cts
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# The tree builder would put the macros on a tree of their own, early against their registers, so their
# clock pins are taken off the clock net here and joined to their span's tap tree after it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {clk rclk wclk}} {
      dict set macro_clocks $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}
puts "cts: [dict size $macro_clocks] macro clock pins held off the tree"

# spans along the strip: the west end, each macro group from its spectrum macro on, the east end
set core [$block getCoreArea]
set spectrum_edges {}
set groups_end 0
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend macro_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  switch [[$inst getMaster] getName] {
    fakeram7_128x64 {
      lappend spectrum_edges [microns [$box xMin]]
    }
    fakeram_256x128 {
      set groups_end [expr {max($groups_end, [microns [$box xMax]])}]
    }
  }
}
set span_edges [list [microns [$core xMin]] {*}[lsort -real $spectrum_edges] $groups_end [microns [$core xMax]]]
set span_names {west group_0 group_1 group_2 east}
if {[llength $span_edges] != [llength $span_names] + 1} {
  error "cts: expected three spectrum macros, found [llength $spectrum_edges]"
}

proc span_of {x} {
  for {set span 0} {$span < [llength $::span_names] - 1} {incr span} {
    if {$x < [lindex $::span_edges $span+1]} {
      break
    }
  }
  return $span
}

# sink map of clk: registers on the clock net by their own place, clock gates by the mean place of their
# registers, so that a gate hangs on the tap of the span that its registers lie in
set span_sinks [lrepeat [llength $span_names] {}]
set gate_nets {}
set gate_places {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    set gated_net [[$inst findITerm GCLK] getNet]
    lappend gate_nets [$gated_net getName]
    set registers 0
    set sum_x 0.0
    set sum_y 0.0
    foreach load [$gated_net getITerms] {
      if {[$load isInputSignal]} {
        lassign [$load getAvgXY] found x y
        incr registers
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    set x [microns [expr {$sum_x / $registers}]]
    set y [microns [expr {$sum_y / $registers}]]
    set gated 1
    lappend gate_places [list $inst $x $y]
  } else {
    lassign [$iterm getAvgXY] found x y
    set x [microns $x]
    set y [microns $y]
    set registers 1
    set gated 0
  }
  set span [span_of $x]
  lset span_sinks $span [concat [lindex $span_sinks $span] [list [list $iterm $registers $x $y $gated]]]
}

set taps {}
set macro_count [lrepeat [llength $span_names] 0]
dict for {iterm source_net} $macro_clocks {
  lassign [$iterm getAvgXY] found x y
  set span [span_of [microns $x]]
  lset macro_count $span [expr {[lindex $macro_count $span] + 1}]
}
puts "cts: span       x from  x to    registers  gated  gates  macro pins  mean x  mean y"
for {set span 0} {$span < [llength $span_names]} {incr span} {
  set registers 0
  set gated 0
  set gates 0
  set sum_x 0.0
  set sum_y 0.0
  foreach sink [lindex $span_sinks $span] {
    lassign $sink iterm count x y is_gate
    incr registers $count
    if {$is_gate} {
      incr gates
      incr gated $count
    }
    set sum_x [expr {$sum_x + $count * $x}]
    set sum_y [expr {$sum_y + $count * $y}]
  }
  set mean_x [expr {$sum_x / $registers}]
  set mean_y [expr {$sum_y / $registers}]
  puts [format "cts: %-9s %7.1f %7.1f %9d %6d %6d %11d %7.1f %7.1f" [lindex $span_names $span] \
    [lindex $span_edges $span] [lindex $span_edges $span+1] $registers $gated $gates [lindex $macro_count $span] $mean_x $mean_y]
  lappend taps [list $mean_x $mean_y $registers]
}

# A tap stands at the mean place of its span's registers. Where that lies on a macro, it goes just below
# the macro, into the band under the banks.
proc clear_of_macros {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set y [expr {$y0 - 2.0}]
    }
  }
  return [list $x $y]
}

# The placer leaves some clock gates near their enable logic, up to 70 um from their registers, and the
# tree below such a gate then takes a level more than its neighbours. A gate further than 30 um from the
# mean place of its registers moves there: its enable pays that wire once, where its clock would pay it
# at every edge through the deepest branch of the tree.
foreach place $gate_places {
  lassign $place inst x y
  lassign [$inst getLocation] gate_x gate_y
  set distance [expr {abs([microns $gate_x] - $x) + abs([microns $gate_y] - $y)}]
  if {$distance > 30.0} {
    lassign [clear_of_macros $x $y] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    puts [format "cts: clock gate %s moved %.1f um to (%.1f, %.1f)" [$inst getName] $distance $x $y]
  }
}

# trunk_buffer NAME CELL X Y INPUT_NET: one buffer of the trunk, placed, and its output net
proc trunk_buffer {name cell x y input} {
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      $term connect $input
    } elseif {[$term isOutputSignal]} {
      $term connect $net
    }
  }
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  set_dont_touch [get_cells $name]
  lappend ::trunk_cells $name
  return $net
}
set trunk_cells {}

# The trunk runs along the band under the banks at mid height, from a root buffer at the clock pin. The
# pin stands near the middle of the strip, so the west and east halves are close to mirror images. Each
# half has one branch buffer midway between the root and its far tap, which drives the half's two taps:
# the west end and group 0, and group 2 and the east end. Group 1 lies at the root and gets a branch
# buffer of its own, so that every tap is reached through the same three cells. At SS a buffer costs
# about 30 ps and 100 um of M5 about 10 ps, so the trunk is kept to as few cells as its wires allow.
set band_top [microns [$core yMax]]
foreach box $macro_boxes {
  set band_top [expr {min($band_top, [lindex $box 1])}]
}
set trunk_y [expr {([microns [$core yMin]] + $band_top) / 2.0}]
lassign [$clock_port getFirstPinLocation] found pin_x pin_y
set root_x [microns $pin_x]
set root_net [trunk_buffer clock_trunk_root BUFx16f_ASAP7_75t_L $root_x $trunk_y $clock_net]

set tap_nets {}
foreach {side spans} {west {0 1} centre {2} east {3 4}} {
  set far_x $root_x
  foreach span $spans {
    set x [lindex $taps $span 0]
    if {abs($x - $root_x) > abs($far_x - $root_x)} {
      set far_x $x
    }
  }
  set branch_net [trunk_buffer clock_trunk_${side}_branch BUFx16f_ASAP7_75t_L \
    [expr {($root_x + $far_x) / 2.0}] $trunk_y $root_net]
  foreach span $spans {
    lassign [lindex $taps $span] x y registers
    lassign [clear_of_macros $x $y] x y
    # tap size by the registers of its span
    if {$registers > 4000} {
      set cell BUFx16f_ASAP7_75t_L
    } elseif {$registers > 2000} {
      set cell BUFx12_ASAP7_75t_L
    } else {
      set cell BUFx8_ASAP7_75t_L
    }
    set tap_net [trunk_buffer clock_tap_[lindex $span_names $span] $cell $x $y $branch_net]
    dict set tap_nets $span $tap_net
    foreach sink [lindex $span_sinks $span] {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $tap_net
    }
    puts [format "cts: tap %s %s at (%.1f, %.1f) for %d registers" [lindex $span_names $span] $cell $x $y $registers]
  }
}
detailed_placement

# The trunk's wires go on the upper clock layers, which have two thirds of M5's resistance.
set trunk_nets [lmap name $trunk_cells {[[[$block findInst $name] findITerm Y] getNet] getName}]
set_net_routing -layers M6-M7 [get_nets $trunk_nets]

set buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set tree_options [list -buf_list $buffers -root_buf BUFx12_ASAP7_75t_L \
  -max_skew $::env(CTS_MAX_SKEW) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE)]

# The trees behind the clock gates are built first. A gated net gets a tree only if it is listed, and
# trees built in one call with their taps are not balanced against them.
clock_tree_synthesis -clk_nets $gate_nets {*}$tree_options

# The taps' trees then see each gate with its own tree's delay and balance the two.
set tree_nets [concat [lmap net [dict values $tap_nets] {$net getName}] ring_clk]
clock_tree_synthesis -clk_nets $tree_nets {*}$tree_options

# The taps' trees end at different depths, so each tap is evened out against the latest. A BUFx4 ahead of a
# tap adds about 26 ps at SS: a tap gets as many as bring its registers nearest to the latest tap's mean,
# and one more in a second round if it is still over 13 ps early.
proc tap_of_register {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match clock_tap_* [$inst getName]]} {
      return [$inst getName]
    }
    set input ""
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getMTerm] getName] in {A CLK}} {
        set input [$term getNet]
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net $input
  }
  return ""
}

proc tap_arrivals {} {
  estimate_parasitics -placement
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set iterm [$::block findITerm [get_full_name $pin]]
    set time [get_property $pin arrival_max_rise]
    if {$iterm eq "NULL" || $time eq ""} {
      continue
    }
    set tap [tap_of_register $iterm]
    if {$tap ne ""} {
      dict lappend arrivals $tap $time
    }
  }
  set means {}
  dict for {tap times} $arrivals {
    dict set means $tap [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

set delay_step 26.0
set target ""
for {set round 1} {$round <= 2} {incr round} {
  set means [tap_arrivals]
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}[dict values $means]]
  }
  set added 0
  dict for {tap mean} $means {
    set lag [expr {$target - $mean}]
    set count [expr {$round == 1 ? int($lag / $delay_step + 0.5) : ($lag > $delay_step / 2 ? 1 : 0)}]
    puts [format "cts: round %d, %s registers at %.1f ps, %.1f ps early, %d delay buffers" $round $tap $mean $lag $count]
    for {set index 1} {$index <= $count} {incr index} {
      set tap_inst [$block findInst $tap]
      set input [[$tap_inst findITerm A] getNet]
      unset_dont_touch [get_cells $tap]
      [$tap_inst findITerm A] disconnect
      lassign [$tap_inst getLocation] x y
      set delay_net [trunk_buffer ${tap}_delay_${round}_$index BUFx4_ASAP7_75t_L [microns $x] [microns $y] $input]
      [$tap_inst findITerm A] connect $delay_net
      set_dont_touch [get_cells $tap]
      incr added
    }
  }
  if {$added == 0} {
    break
  }
  detailed_placement
}

# tap_above NET: the tap net that a leaf net hangs from, "gated" behind a clock gate, or "" for none
set tap_names [lmap net [dict values $tap_nets] {$net getName}]
proc tap_above {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[$net getName] in $::tap_names} {
      return [$net getName]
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
  lappend leaves [list $net [tap_above $net] [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]]
}

# Each macro clock pin gets a buffer of its own, driven from the same net as the nearest ungated leaf buffer
# below its span's tap, so that the macro shares the trunk and tap with the registers around it and their leaf
# keeps its load. The buffer is stronger than a leaf's: it drives the macro's 25 fF clock pin at the far end
# of the pin edge.
set macro_buffers 0
dict for {iterm source_net} $macro_clocks {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set tap [[dict get $tap_nets [span_of [microns $pin_x]]] getName]
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf net root x y
    if {$root ne $tap || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no ungated leaf below $tap for [[$iterm getInst] getName]"
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set parent ""
  foreach input [$leaf_buffer getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      set parent [$input getNet]
    }
  }
  incr macro_buffers
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)] "clock_macro_buffer_$macro_buffers"]
  set macro_net [odb::dbNet_create $block "clock_macro_net_$macro_buffers"]
  $macro_net setSigType CLOCK
  foreach term [$buffer getITerms] {
    if {[$term isInputSignal]} {
      $term connect $parent
    } elseif {[$term isOutputSignal]} {
      $term connect $macro_net
    }
  }
  $iterm connect $macro_net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/%s on its own buffer beside %s below %s, %.1f um from that leaf's sinks" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$leaf_buffer getName] $tap [microns $best_distance]]
}
detailed_placement

# port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
hook cts_built

# arrival at each tap, early and late at SS
foreach name $trunk_cells {
  if {[string match clock_tap_* $name]} {
    set pin [get_pins $name/Y]
    puts [format "cts: %s arrival %.1f to %.1f ps" $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
}

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew > $::env(RESULTS_DIR)/3_cts.skew
report_stage 3_cts
save_stage 3_cts
