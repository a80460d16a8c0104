# Clock trees for clk and ring_clk, with the SRAM clock pins on the register tree

source [file dirname [info script]]/setup.tcl
hook cts
set block [ord::get_db_block]

# The tree builder would put the macros on a tree of their own, early against their registers, so their
# clock pins are taken off the clock net here and joined to the register tree after it is built.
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

set buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -buf_list $buffers -root_buf BUFx12_ASAP7_75t_L \
  {*}[router_step tree_options] \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE)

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

# Each macro clock pin gets a buffer of its own, driven from the same net as the nearest ungated leaf buffer of
# its clock, so that the macro is clocked with its neighbouring registers and their leaf keeps its load. The
# buffer is stronger than a leaf's: it drives the macro's 25 fF clock pin at the far end of the pin edge.
set macro_buffers 0
dict for {iterm source_net} $macro_clocks {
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
  puts [format "cts: %s/%s on its own buffer beside %s, %.1f um from that leaf's sinks" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$leaf_buffer getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
detailed_placement

# port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
hook cts_built

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew > $::env(RESULTS_DIR)/3_cts.skew
report_stage 3_cts
save_stage 3_cts
