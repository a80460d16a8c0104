# Clones of correlation-path registers that drive more loads than the limit, from placed timing, and
# copies of the clock gates named in GATE_SPLIT (separated by commas)

source [file dirname [info script]]/setup.tcl
hook clone
set block [ord::get_db_block]
set db [ord::get_db]
set max_loads $::env(CLONE_MAX_LOADS)
set pattern $::env(CLONE_PATTERN)
estimate_parasitics -placement

proc output_slack {inst} {
  return [get_property [get_pins [get_full_name [sta::db_inst_to_sta $inst]]/QN] slack_max]
}

proc centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Loads count through the buffers that repair put on a net: {leaf pins} {buffers} {nets behind them}.
# A buffer kept from repair (dont_touch: the scan link buffers of flow/scan.tcl) is a leaf, as is an
# inverter: neither is taken off the net.
proc tree_loads {net} {
  set leaves {}
  set buffers {}
  set nets {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"
        && ![$inst isDoNotTouch]} {
      set below [[$inst findITerm Y] getNet]
      lassign [tree_loads $below] more_leaves more_buffers more_nets
      lappend leaves {*}$more_leaves
      lappend buffers $inst {*}$more_buffers
      lappend nets $below {*}$more_nets
    } else {
      lappend leaves $iterm
    }
  }
  return [list $leaves $buffers $nets]
}

# Whether a leaf pin leads to a scan input: an SI pin, or the input of a buffer or inverter (a scan
# link buffer, or a pair of inverters that repair put on the link) whose output leads to one. On
# release 1.3's trial layout run 20 a link through a pair of inverters counted as a load: it went to
# one clone while the next flop was listed behind the last clone, which broke chain 2.
proc leads_to_scan {iterm {depth 0}} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  if {$depth > 12 || [[$iterm getMTerm] getName] ne "A" || ![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
    return 0
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    return 0
  }
  foreach next [$output getITerms] {
    if {![$next isOutputSignal] && [leads_to_scan $next [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}

# A pin moves to another net; a scan link buffer is dont_touch, and the flag is lifted for the move alone.
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
}

# registers over the limit, with their loads apart from the link to the next flop's scan input
set over {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]] || ![regexp $pattern [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [tree_loads $net] leaves buffers nets
  set loads {}
  set scan_next ""
  foreach iterm $leaves {
    if {[leads_to_scan $iterm]} {
      if {$scan_next ne ""} {
        error "clone: [$inst getName] has two links to a scan input"
      }
      set scan_next $iterm
    } else {
      lappend loads $iterm
    }
  }
  set count [expr {[llength $loads] + [llength [$net getBTerms]]}]
  if {$count > $max_loads} {
    lappend over [list $inst $loads $scan_next $count $buffers $nets]
  }
}
puts "clone: [llength $over] correlation-path registers drive over $max_loads loads"

# Loads are shared along the strip: sorted by x, cut into groups of at most the limit. The register keeps the
# first group; each other group gets a clone at its centre. Clones join the scan chain right behind their register.
set records {}
set chain_inserts {}
foreach entry $over {
  lassign $entry inst loads scan_next count buffers nets
  set name [$inst getName]
  set before [output_slack $inst]

  # The buffers on the register's net go; every load hangs on the register or a clone, and repair buffers again.
  # The loads move first, so that no pin of a kept cell is on a net when it goes.
  set own_net [[$inst findITerm QN] getNet]
  foreach iterm [concat $loads [list $scan_next]] {
    if {$iterm ne "" && [$iterm getNet] ne $own_net} {
      move_pin $iterm $own_net
    }
  }
  foreach buffer $buffers {
    odb::dbInst_destroy $buffer
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }

  set groups [expr {($count + $max_loads - 1) / $max_loads}]
  set sorted [lsort -command {apply {{a b} {
    lassign [$a getAvgXY] found ax ay
    lassign [$b getAvgXY] found bx by
    expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : 0)}
  }}} $loads]
  set size [expr {([llength $sorted] + $groups - 1) / $groups}]
  set previous_net [[$inst findITerm QN] getNet]
  set clones {}
  for {set group 1} {$group < $groups} {incr group} {
    set members [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    if {[llength $members] == 0} {
      continue
    }
    set clone_name "${name}_clone$group"
    set clone [odb::dbInst_create $block [$inst getMaster] $clone_name]
    # The scan_en tree is kept from repairs; it is opened for the clone's enable pin alone.
    foreach pin {CLK D SE} {
      set net [[$inst findITerm $pin] getNet]
      set kept [$net isDoNotTouch]
      $net setDoNotTouch 0
      [$clone findITerm $pin] connect $net
      $net setDoNotTouch $kept
    }
    [$clone findITerm SI] connect $previous_net
    set clone_net [odb::dbNet_create $block "${name}_clone${group}_q"]
    [$clone findITerm QN] connect $clone_net
    foreach iterm $members {
      move_pin $iterm $clone_net
    }
    lassign [centre $members] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    set previous_net $clone_net
    lappend clones $clone
  }
  if {$scan_next ne ""} {
    if {[[$scan_next getMTerm] getName] ne "SI"} {
      puts "clone: [$inst getName] links to the next scan input through [[[$scan_next getInst] getMaster] getName] [[$scan_next getInst] getName]"
    }
    move_pin $scan_next $previous_net
  }
  dict set chain_inserts $name [lmap clone $clones {$clone getName}]
  lappend records [list $inst $clones $count $before]
}

# Clock gates split, one copy per group of at most GATE_SPLIT_SINKS sinks. A gate that clocks a whole
# delay line has a subtree of about 170 ps at SS below it, so the tree builder hangs it high, and its
# enable, launched at the leaves, is captured that much earlier: on release 1.3's base at 666 ps the
# stage 1 gates of u_rfft missed by 13.6 and 9.0 ps (runs/paths_1500.rst). A copy that clocks one group
# has a subtree of one level, and hangs near the leaves. The groups come from halving the sinks along
# the longer side of their box; each copy stands at its group's centre and takes the gate's clock,
# enable and test enable nets.
proc ena_slack {gate} {
  return [get_property [get_pins [get_full_name [sta::db_inst_to_sta $gate]]/ENA] slack_max]
}

proc halve {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index [lmap iterm $iterms {list $iterm {*}[lrange [$iterm getAvgXY] 1 2]}]]
  set half [expr {[llength $sorted] / 2}]
  return [concat [halve [lmap entry [lrange $sorted 0 $half-1] {lindex $entry 0}] $size] \
    [halve [lmap entry [lrange $sorted $half end] {lindex $entry 0}] $size]]
}

set gate_records {}
foreach gate_name [split $::env(GATE_SPLIT) ,] {
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL" || ![regexp {^ICG} [[$gate getMaster] getName]]} {
    error "clone: $gate_name is not a clock gate of the netlist"
  }
  set gated [[$gate findITerm GCLK] getNet]
  set sinks [lsearch -all -inline -not [lmap iterm [$gated getITerms] {expr {[$iterm isOutputSignal] ? "" : $iterm}}] ""]
  set before [ena_slack $gate]
  set groups [halve $sinks $::env(GATE_SPLIT_SINKS)]
  set copies {}
  lassign [centre [lindex $groups 0]] x y
  $gate setLocation $x $y
  for {set group 1} {$group < [llength $groups]} {incr group} {
    set members [lindex $groups $group]
    set copy [odb::dbInst_create $block [$gate getMaster] "${gate_name}_clone$group"]
    foreach pin {CLK ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      set kept [$net isDoNotTouch]
      $net setDoNotTouch 0
      [$copy findITerm $pin] connect $net
      $net setDoNotTouch $kept
    }
    set copy_net [odb::dbNet_create $block "${gate_name}_gclk$group"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach iterm $members {
      move_pin $iterm $copy_net
    }
    lassign [centre $members] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    lappend copies $copy
  }
  puts "clone: $gate_name split into [llength $groups] gates of at most $::env(GATE_SPLIT_SINKS) of its [llength $sinks] sinks"
  lappend gate_records [list $gate $copies [llength $sinks] $before]
}

hook cloned
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
estimate_parasitics -placement

# the clone list
set list_file [open $::env(RESULTS_DIR)/clones.tsv w]
puts $list_file "register\tloads_before\tslack_before_ps\tcopy\tloads_after\tslack_after_ps"
foreach record $records {
  lassign $record inst clones count before
  foreach copy [concat [list $inst] $clones] {
    set net [[$copy findITerm QN] getNet]
    lassign [tree_loads $net] leaves buffers nets
    set loads [llength [lsearch -all -inline -not [lmap leaf $leaves {[$leaf getMTerm] getName}] SI]]
    puts $list_file [format "%s\t%d\t%.1f\t%s\t%d\t%.1f" [$inst getName] $count $before [$copy getName] $loads [output_slack $copy]]
  }
}
foreach record $gate_records {
  lassign $record gate copies count before
  foreach copy [concat [list $gate] $copies] {
    set sinks [llength [lsearch -all -inline -not [lmap iterm [[[$copy findITerm GCLK] getNet] getITerms] {$iterm isOutputSignal}] 1]]
    puts $list_file [format "%s\t%d\t%.1f\t%s\t%d\t%.1f" [$gate getName] $count $before [$copy getName] $sinks [ena_slack $copy]]
  }
}
close $list_file
puts "clone: [llength $records] registers cloned and [llength $gate_records] clock gates split, list in clones.tsv"

# chains with the clones in place
set old [open $::env(RESULTS_DIR)/scan_chains_stitched.txt]
set lines [split [string trimright [read $old] "\n"] "\n"]
close $old
set new [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach line $lines {
  puts $new $line
  if {[dict exists $chain_inserts $line]} {
    foreach clone [dict get $chain_inserts $line] {
      puts $new $clone
    }
  }
}
close $new

report_stage 2_clone
save_stage 2_clone
