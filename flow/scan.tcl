# Full scan: flops swapped for scan flops after the floorplan, chains stitched by location after a first placement

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en_net [[$block findBTerm scan_en] getNet]

if {$scan_step eq "swap"} {

  # DFFHQNxN becomes SDFHxN of the same Vt; both have QN only.
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFF} $master_name] && ![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master_name]} {
      error "scan: $master_name of [$inst getName] has no scan flop here"
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master_name -> drive vt]} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_en_net
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops"
  return
}

# stitching
# A chain may not end on a synchroniser's first stage, so each synchroniser is stitched as one unit, first
# stage first. Units are the flops of oxlip_sync (stage1, stage2) and oxlip_rst_sync (chain[0] onwards).
proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set ring_flops {}
foreach inst [all_registers -clock ring_clk -cells] {
  dict set ring_flops [[sta::sta_to_db_inst $inst] getName] 1
}

set followers {}
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  dict set flops $name $inst
}
set first_stages {}
dict for {name inst} $flops {
  if {[regexp {^(.*sync[^.]*\.chain)(\\?\[)(\d+)(\\?\])(.*)$} $name -> head open index close tail]} {
    set next "$head$open[expr {$index + 1}]$close$tail"
    set first [expr {$index == 0}]
  } elseif {[regexp {^.*sync[^.]*\.stage1} $name]} {
    regsub {\.stage1} $name {.stage2} next
    set first 1
  } else {
    continue
  }
  if {![dict exists $flops $next]} {
    continue
  }
  dict set followers $name $next
  if {$first} {
    lappend first_stages $name
  }
}
set followed [dict values $followers]

# clock gate of a flop: the gate whose output reaches its clock pin through buffers, or the clock port
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan: no clock reaches [$inst getName]"
    }
    set driver_inst [$driver getInst]
    if {[regexp {^ICG} [[$driver_inst getMaster] getName]]} {
      return [$driver_inst getName]
    }
    set input ""
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      error "scan: the clock of [$inst getName] stops at [$driver_inst getName]"
    }
    set net $input
  }
  error "scan: the clock of [$inst getName] passes more than 64 cells"
}

# units: {x y domain gate names}
set units {}
dict for {name inst} $flops {
  if {$name in $followed} {
    continue
  }
  set members [list $name]
  set current $name
  while {[dict exists $followers $current]} {
    set current [dict get $followers $current]
    lappend members $current
  }
  lassign [location $inst] x y
  set domain [expr {[dict exists $ring_flops $name] ? "ring" : "core"}]
  lappend units [list $x $y $domain [clock_gate $inst] $members]
}
puts "scan: [dict size $flops] flops, [llength $first_stages] synchroniser first stages"

# Chain order
# A scan link between two clock gates, or two leaves of the tree, keeps little of the common clock path
# and needs hold buffers. So each span of the strip (west end, macro groups, east end) is taken gate by
# gate, each gate's flops along a Hilbert curve, and cut into seven pieces of equal flop count. Core
# chain k takes piece k of every span, so it still runs from its scan_in pin in the west to its scan_out
# pin in the east. The ring flops form chain 7.
set core_chains 7
set dbu [$block getDbUnitsPerMicron]

# index of a point on a Hilbert curve of 2^order cells a side
proc hilbert_index {x y order} {
  set last [expr {(1 << $order) - 1}]
  set index 0
  for {set side [expr {1 << ($order - 1)}]} {$side > 0} {set side [expr {$side >> 1}]} {
    set right [expr {($x & $side) > 0}]
    set upper [expr {($y & $side) > 0}]
    incr index [expr {$side * $side * ((3 * $right) ^ $upper)}]
    if {!$upper} {
      if {$right} {
        set x [expr {$last - $x}]
        set y [expr {$last - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Units of one gate along a row of squares as tall as their bounding box, west to east, each square
# crossed by a Hilbert curve from its south-west to its south-east corner on a grid of half a micron.
proc curve_order {units dbu} {
  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set side [expr {max([tcl::mathfunc::max {*}$ys] - $y0 + 1, 2 * $dbu)}]
  set order 1
  while {(1 << $order) * $dbu / 2 < $side} {
    incr order
  }
  set cells [expr {1 << $order}]
  set cell [expr {double($side) / $cells}]
  set keyed {}
  foreach unit $units {
    set square [expr {([lindex $unit 0] - $x0) / $side}]
    set column [expr {min(int(([lindex $unit 0] - $x0 - $square * $side) / $cell), $cells - 1)}]
    set row [expr {min(int(([lindex $unit 1] - $y0) / $cell), $cells - 1)}]
    lappend keyed [list [expr {$square * $cells * $cells + [hilbert_index $column $row $order]}] $unit]
  }
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Units of one span, gate by gate in the order of the gates' mean x. Each gate's curve is run from the
# end nearer to where the previous gate's curve stopped.
proc span_order {units dbu} {
  set by_gate {}
  foreach unit $units {
    dict lappend by_gate [lindex $unit 3] $unit
  }
  set gates {}
  dict for {gate members} $by_gate {
    set sum 0
    foreach unit $members {
      incr sum [lindex $unit 0]
    }
    lappend gates [list [expr {double($sum) / [llength $members]}] $gate]
  }
  set ordered {}
  foreach entry [lsort -real -index 0 $gates] {
    set path [curve_order [dict get $by_gate [lindex $entry 1]] $dbu]
    if {[llength $ordered] > 0 && [distance [lindex $ordered end] [lindex $path end]] < [distance [lindex $ordered end] [lindex $path 0]]} {
      set path [lreverse $path]
    }
    lappend ordered {*}$path
  }
  return $ordered
}

# an ordered list of units cut into pieces of equal flop count, at unit boundaries
proc cut {units pieces} {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 4]]
  }
  set result {}
  set piece {}
  set taken 0
  foreach unit $units {
    lappend piece $unit
    incr taken [llength [lindex $unit 4]]
    if {$taken >= $total * ([llength $result] + 1) / $pieces && [llength $result] < $pieces - 1} {
      lappend result $piece
      set piece {}
    }
  }
  lappend result $piece
  return $result
}

set span_units {}
foreach unit [lsearch -all -inline -index 2 $units core] {
  set x [expr {double([lindex $unit 0]) / $dbu}]
  dict lappend span_units [expr {($x >= $west_end) + ($x >= $east_start)}] $unit
}
set chains [lrepeat $core_chains {}]
foreach span {0 1 2} {
  set pieces [cut [span_order [dict get $span_units $span] $dbu] $core_chains]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    lset chains $chain [concat [lindex $chains $chain] [lindex $pieces $chain]]
  }
}
lappend chains [curve_order [lsearch -all -inline -index 2 $units ring] $dbu]

# Links longer than 40 um get a buffer beside the launching flop and one more every 40 um. Without
# them, repair takes a long link off a flop's functional output with clock inverters, which the chain
# checks do not follow. The buffers are kept out of later repairs.
set link_span [expr {40 * $dbu}]
set link_buffers 0
proc link_net {net from to} {
  lassign [location $from] x0 y0
  lassign [location $to] x1 y1
  set count [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $::link_span}]
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $::block [$::db findMaster BUFx2_ASAP7_75t_L] "scan_link_buffer_$::link_buffers"]
    set output [odb::dbNet_create $::block "scan_link_net_$::link_buffers"]
    incr ::link_buffers
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set share [expr {double($index) / $count}]
    $buffer setLocation [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    set net $output
  }
  return $net
}

# output net of a flop, made where QN drives nothing yet
proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_net_[$inst getName]"]
    $pin connect $net
  }
  return $net
}

set chain_file [open $::env(RESULTS_DIR)/scan_chains_stitched.txt w]
puts $chain_file "# chain index and clock, then one flop a line from scan_in to scan_out; each hop inverts (SI from QN)"
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set chain_flops {}
  foreach unit [lindex $chains $chain] {
    lappend chain_flops {*}[lindex $unit 4]
  }
  if {[llength $chain_flops] == 0} {
    error "scan: chain $chain is empty"
  }
  if {[lindex $chain_flops end] in $first_stages} {
    error "scan: chain $chain ends on a synchroniser's first stage"
  }

  # scan_in to the first flop, QN to SI along the chain
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  foreach name $chain_flops {
    set inst [dict get $flops $name]
    if {$previous ne ""} {
      set net [link_net $net $previous $inst]
    }
    set previous $inst
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $net
    set net [output_net $inst]
  }

  # The old constant driver of scan_out goes; a buffer drives the port from the last flop.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set inputs {}
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend inputs [$term getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
        odb::dbInst_destroy [[lindex [$input getITerms] 0] getInst]
        odb::dbNet_destroy $input
      }
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  lassign [location [dict get $flops [lindex $chain_flops end]]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set clock [expr {$chain < $core_chains ? "clk" : "ring_clk"}]
  puts $chain_file "chain $chain $clock"
  foreach name $chain_flops {
    puts $chain_file $name
  }
  puts "scan: chain $chain on $clock, [llength $chain_flops] flops"
}
close $chain_file
puts "scan: $link_buffers buffers on links longer than 40 um"

# scan_en tree
# The timer holds scan_en constant in both modes, so repair never sizes its net. The tree is built here by
# location instead: leaf buffers drive at most 24 enable pins each, and each level above gathers up to eight
# buffers of the level below, in order along the strip, until one buffer is left for the port to drive.
# The tree is kept out of later repairs.
proc build_level {groups master prefix level} {
  set drivers {}
  set index 0
  foreach group $groups {
    set buffer [odb::dbInst_create $::block [$::db findMaster $master] "${prefix}_${level}_$index"]
    set net [odb::dbNet_create $::block "${prefix}_net_${level}_$index"]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend drivers [$buffer findITerm A]
    incr index
  }
  return $drivers
}

proc chunks {items size} {
  set groups {}
  for {set start 0} {$start < [llength $items]} {incr start $size} {
    lappend groups [lrange $items $start [expr {$start + $size - 1}]]
  }
  return $groups
}

proc by_location {iterms column_width} {
  set keyed {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set column [expr {$x / $column_width}]
    lappend keyed [list [expr {$column % 2 ? -$y : $y}] $column $iterm]
  }
  return [lmap entry [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {lindex $entry 2}]
}

# The port may already have its own buffer; the tree hangs on the net that reaches the scan flops.
set enable_net [[[dict get $flops [lindex [dict keys $flops] 0]] findITerm SE] getNet]
set enable_pins {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend enable_pins $iterm
  }
}
set level 0
set drivers [build_level [chunks [by_location $enable_pins [expr {4 * $dbu}]] 24] BUFx6f_ASAP7_75t_L scan_en_buffer $level]
while {[llength $drivers] > 1} {
  incr level
  set drivers [build_level [chunks [by_location $drivers [expr {40 * $dbu}]] 8] BUFx12_ASAP7_75t_L scan_en_buffer $level]
}

# A strong buffer beside the port drives the wire to the root, which stands in the middle of the strip.
set port_buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_L] scan_en_buffer_port]
set root_net [odb::dbNet_create $block scan_en_buffer_net_root]
[$port_buffer findITerm A] connect $enable_net
[$port_buffer findITerm Y] connect $root_net
[lindex $drivers 0] connect $root_net
set port_box [[$block findBTerm scan_en] getBBox]
set core_box [$block getCoreArea]
$port_buffer setLocation [expr {[$core_box xMin] + 2 * $dbu}] [$port_box yMin]
$port_buffer setPlacementStatus PLACED
foreach inst [$block getInsts] {
  if {[string match scan_en_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match scan_en_buffer_net* [$net getName]] || $net eq $enable_net} {
    $net setDoNotTouch 1
  }
}
puts "scan: scan_en tree of [expr {$level + 1}] levels over [llength $enable_pins] enable pins"
