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
set spare_leaves {}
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
  dict lappend spare_leaves $best [list $clock_pin $best_distance]
  set spare_reach [expr {max($spare_reach, $best_distance)}]
}
puts [format "cts: spare flops hung on ungated leaves, the farthest %.1f um from its leaf's sinks" \
  [expr {double($spare_reach) / [$block getDbUnitsPerMicron]}]]

# clock buffers of far spare flops
# Most registers are behind clock gates, so one ungated leaf can be the nearest for many spare groups. On
# release 1.3's first layouts the leaf of the sample registers took 12 groups over the west end, up to
# 103 um from its sinks, and its clock pins reached 77 ps of slew at TT (sign-off's limit is 60). The spare
# flops more than SPARE_LEAF_REACH from their leaf's sinks take a BUFx12 of their own instead, driven from
# the net that drives the leaf and placed at their mean place, so they keep the leaf's level in the tree.
set dbu [$block getDbUnitsPerMicron]
set leaf_reach [expr {round($::env(SPARE_LEAF_REACH) * $dbu)}]
set spare_buffers 0
foreach leaf [lsort [dict keys $spare_leaves]] {
  set far {}
  foreach entry [dict get $spare_leaves $leaf] {
    lassign $entry clock_pin distance
    if {$distance > $leaf_reach} {
      lappend far $clock_pin
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set leaf_buffer [[$leaf getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set sum_x 0
  set sum_y 0
  foreach clock_pin $far {
    lassign [$clock_pin getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] "spare_clock_buffer_$spare_buffers"]
  set net [odb::dbNet_create $block "spare_clock_net_$spare_buffers"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  foreach clock_pin $far {
    $clock_pin disconnect
    $clock_pin connect $net
  }
  puts "cts: [llength $far] spare flops of [$leaf getName] on spare_clock_buffer_$spare_buffers"
  incr spare_buffers
}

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

# Clock of late port registers
# Port budgets count from the mean clock arrival, and the registers on port paths must arrive within 30 ps
# of it. On the first layout of release 1.3, u_smp_in.sample_valid was 32.3 ps late at SS: its leaf was a
# BUFx4 with 14 sinks and 88 ps of slew, fed by another BUFx4. Each clock buffer smaller than BUFx12 below
# the first BUFx12 above a port register that arrives more than PORT_LATE ps after the mean becomes a
# BUFx12 (late arrivals, so the slow corner where two are loaded). Buffers above that point also clock
# much of the tree and are left alone.
set port_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend port_inputs $port
  }
}
set port_outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend port_outputs $port
  }
}
set port_registers [concat [get_fanout -from $port_inputs -endpoints_only -only_cells] \
  [get_fanin -to $port_outputs -startpoints_only -only_cells]]
set total 0.0
set count 0
foreach pin [all_registers -rise_clock clk -clock_pins] {
  if {[string match fake* [get_property [get_property $pin instance] ref_name]]} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  if {$late ne ""} {
    set total [expr {$total + $late}]
    incr count
  }
}
set mean [expr {$total / $count}]
set strong [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set upsized {}
set late_registers 0
foreach cell $port_registers {
  if {![string match SDF* [get_property $cell ref_name]]} {
    continue
  }
  set clock_pin [get_pins [get_full_name $cell]/CLK]
  set late [get_property $clock_pin arrival_max_rise]
  if {$late eq "" || $late - $mean <= $::env(PORT_LATE)} {
    continue
  }
  incr late_registers
  set net [[[$block findInst [get_full_name $cell]] findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^BUFx} $master] || $master eq "BUFx12_ASAP7_75t_L"} {
      break
    }
    if {![dict exists $upsized [$inst getName]]} {
      dict set upsized [$inst getName] $master
      $inst swapMaster $strong
    }
    set net [[$inst findITerm A] getNet]
  }
}
puts [format "cts: clk mean %.1f ps, %d port registers, %d more than %s ps late; clock buffers made BUFx12: %s" \
  $mean [llength $port_registers] $late_registers $::env(PORT_LATE) [dict keys $upsized]]
detailed_placement
estimate_parasitics -placement

# Scan chains by leaf
# A scan link between two leaves of one gate shares only the tree above them and often needs a hold buffer:
# on layout run 16, 1,251 of the 5,257 such links had one, and none of the 10,997 links within a leaf. The
# chains were stitched before the tree, so each run of one gate's flops is now taken again leaf by leaf:
# leaves in the order of their flops' mean place on the chain, each leaf's flops in their chain order.
# Synchronisers move as one unit, first stage first, and each register with its clones after it, as the
# clone check of the final netlist expects. A link that stays keeps its wires and link buffers.
proc clock_source {net} {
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
      # The copies of one split gate (flow/clone.tcl) count as that gate, so that its run is taken
      # leaf by leaf as a whole: counted copy by copy, layout run 24 kept 2,226 links between leaves
      # (943 on release 1.3's base) and needed 3,268 hold buffers.
      regsub {_clone\d+$} [$inst getName] {} gate
      return $gate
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
  error "cts: a clock path passes more than 64 cells"
}

proc follows {previous name} {
  regsub {_clone\d+$} $previous {} register
  if {[regexp {^(.*)_clone\d+$} $name -> base] && $base eq $register} {
    return 1
  }
  if {[regexp {^(.*sync[^.]*\.chain\\?\[)(\d+)(\\?\].*)$} $previous -> head index tail]} {
    return [expr {$name eq "$head[expr {$index + 1}]$tail"}]
  }
  if {[regexp {^(.*sync[^.]*\.)stage1(.*)$} $previous -> head tail]} {
    return [expr {$name eq "${head}stage2$tail"}]
  }
  return 0
}

# cells between a flop's SI and its chain source that serve that link alone, and the source net
proc link_path {si} {
  set cells {}
  set net [$si getNet]
  while {[llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      break
    }
    lappend cells $inst
    set net [[$inst findITerm A] getNet]
  }
  return [list $net $cells]
}

set chain_lines [split [string trimright [read [set file [open $::env(RESULTS_DIR)/scan_chains.txt]]] "\n"] "\n"]
close $file
set chain_header [lindex $chain_lines 0]
set chain_names {}
set chain_clocks {}
foreach line [lrange $chain_lines 1 end] {
  if {[regexp {^chain (\d+) (\S+)$} $line -> chain clock]} {
    lappend chain_clocks $clock
    lappend chain_names {}
    continue
  }
  lset chain_names end [concat [lindex $chain_names end] [list $line]]
}

set relinked 0
set leaf_buffers 0
set cross_before 0
set cross_after 0
set link_span [expr {40 * [$block getDbUnitsPerMicron]}]
for {set chain 0} {$chain < [llength $chain_names]} {incr chain} {
  set names [lindex $chain_names $chain]

  # units in chain order, each with its gate and leaf
  set units {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "cts: chain $chain names $name, which is not in the block"
    }
    if {[llength $units] > 0 && [follows [lindex $units end 2 end] $name]} {
      lset units end 2 [concat [lindex $units end 2] [list $name]]
      continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    lappend units [list [clock_source $leaf] [$leaf getName] [list $name]]
  }
  for {set index 1} {$index < [llength $units]} {incr index} {
    if {[lindex $units $index 1] ne [lindex $units $index-1 1]} {
      incr cross_before
    }
  }

  # runs of one gate, each taken leaf by leaf
  set ordered {}
  set start 0
  while {$start < [llength $units]} {
    set gate [lindex $units $start 0]
    set end $start
    while {$end + 1 < [llength $units] && [lindex $units $end+1 0] eq $gate} {
      incr end
    }
    set by_leaf {}
    set position {}
    for {set index $start} {$index <= $end} {incr index} {
      set leaf [lindex $units $index 1]
      dict lappend by_leaf $leaf [lindex $units $index]
      dict lappend position $leaf $index
    }
    set keyed {}
    dict for {leaf places} $position {
      lappend keyed [list [expr {[tcl::mathop::+ {*}$places] / double([llength $places])}] $leaf]
    }
    foreach entry [lsort -real -index 0 $keyed] {
      lappend ordered {*}[dict get $by_leaf [lindex $entry 1]]
    }
    set start [expr {$end + 1}]
  }
  for {set index 1} {$index < [llength $ordered]} {incr index} {
    if {[lindex $ordered $index 1] ne [lindex $ordered $index-1 1]} {
      incr cross_after
    }
  }
  set new_names {}
  foreach unit $ordered {
    lappend new_names {*}[lindex $unit 2]
  }
  if {[regexp {sync[^.]*\.(stage1|chain\\?\[0\\?\])} [lindex $new_names end]]} {
    error "cts: chain $chain would end on a synchroniser's first stage"
  }

  # relink where the source changed: the old link's own cells go, and links over 40 um get buffers
  set old_previous {}
  set before ""
  foreach name $names {
    dict set old_previous $name $before
    set before $name
  }
  set first_source [[[$block findInst [lindex $names 0]] findITerm SI] getNet]
  set previous ""
  foreach name $new_names {
    set inst [$block findInst $name]
    set si [$inst findITerm SI]
    set source [expr {$previous eq "" ? $first_source : [[$previous findITerm QN] getNet]}]
    if {[dict get $old_previous $name] ne [expr {$previous eq "" ? "" : [$previous getName]}]} {
      lassign [link_path $si] old_source cells
      $si disconnect
      foreach cell $cells {
        set output [[$cell findITerm Y] getNet]
        $cell setDoNotTouch 0
        $output setDoNotTouch 0
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
      }
      set net $source
      if {$previous ne ""} {
        lassign [$previous getLocation] x0 y0
        lassign [$inst getLocation] x1 y1
        set count [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $link_span}]
        for {set step 0} {$step < $count} {incr step} {
          set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_leaf_buffer_$leaf_buffers"]
          set output [odb::dbNet_create $block "scan_leaf_net_$leaf_buffers"]
          incr leaf_buffers
          [$buffer findITerm A] connect $net
          [$buffer findITerm Y] connect $output
          set share [expr {double($step) / $count}]
          $buffer setLocation [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]
          $buffer setPlacementStatus PLACED
          $buffer setDoNotTouch 1
          set net $output
        }
      }
      $si connect $net
      incr relinked
    }
    set previous $inst
  }

  # scan_out follows the new last flop
  set port_buffer [$block findInst "scan_out_buffer_$chain"]
  set last [$block findInst [lindex $new_names end]]
  if {[lindex $new_names end] ne [lindex $names end]} {
    [$port_buffer findITerm A] disconnect
    [$port_buffer findITerm A] connect [[$last findITerm QN] getNet]
    lassign [$last getLocation] x y
    $port_buffer setLocation $x $y
  }
  lset chain_names $chain $new_names
}

set file [open $::env(RESULTS_DIR)/scan_chains_leaf.txt w]
puts $file $chain_header
for {set chain 0} {$chain < [llength $chain_names]} {incr chain} {
  puts $file "chain $chain [lindex $chain_clocks $chain]"
  foreach name [lindex $chain_names $chain] {
    puts $file $name
  }
}
close $file
puts "cts: scan links between leaves $cross_before before, $cross_after after; $relinked links made again, $leaf_buffers link buffers"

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
