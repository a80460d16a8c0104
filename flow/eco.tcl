# Fixes on the routed database, fill, and the final views

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
set block [ord::get_db_block]

# timing on extracted wires
# The extraction must reach the timer; without that the timer keeps the
# router's estimates, which read up to 40 ps better than sign-off.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
router_step timing_extraction $rules
report_stage 5_eco_before

# Repairs touch only failing paths; their nets are routed again incrementally.
global_route -start_incremental

# scan_en pins far from their leaf buffer
# Some flops move after the scan_en tree is built, port registers towards their pins, and the wire
# to their enable pin then breaks the slew limit. Each enable pin more than 100 um from its leaf
# buffer joins the net of the nearest leaf buffer that drives fewer than 26 pins.
set dbu [$block getDbUnitsPerMicron]
set leaves {}
foreach inst [$block getInsts] {
  if {[string match scan_en_buffer_0_* [$inst getName]]} {
    lappend leaves $inst
  }
}
foreach leaf $leaves {
  set net [[$leaf findITerm Y] getNet]
  lassign [$leaf getLocation] leaf_x leaf_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $leaf_x) + abs($y - $leaf_y) <= 100 * $dbu} {
      continue
    }
    set nearest $leaf
    set nearest_distance 1e18
    foreach other $leaves {
      if {[llength [[[$other findITerm Y] getNet] getITerms]] > 26} {
        continue
      }
      lassign [$other getLocation] other_x other_y
      set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$distance < $nearest_distance} {
        set nearest $other
        set nearest_distance $distance
      }
    }
    set target [[$nearest findITerm Y] getNet]
    if {$target eq $net} {
      continue
    }
    $net setDoNotTouch 0
    $target setDoNotTouch 0
    $iterm disconnect
    $iterm connect $target
    $net setDoNotTouch 1
    $target setDoNotTouch 1
    puts [format "eco: %s/%s moved from %s to %s, %.1f um away" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$leaf getName] [$nearest getName] [expr {$nearest_distance / double($dbu)}]]
  }
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(RESULTS_DIR)/5_eco_drc.rpt -verbose 1

# the router's repair on extracted wires, each round routed and extracted again
router_step routed_repair $rules $::env(RESULTS_DIR)/5_eco_drc.rpt
hook eco

# markers that the router leaves
# A marker that outlasts every round is a pin that the router cannot reach between its neighbours and
# the rails. The cells under it get two sites of room on each side, the placer moves them and their
# neighbours, and the nets of every moved cell are routed again. Up to three rounds.
proc marker_cells {report} {
  set names {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    foreach {match name} [regexp -all -inline {inst:(\S+)} $line] {
      lappend names $name
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      set dbu [$::block getDbUnitsPerMicron]
      foreach inst [$::block getInsts] {
        set bbox [$inst getBBox]
        if {[$bbox xMax] >= ($x0 - 0.3) * $dbu && [$bbox xMin] <= ($x1 + 0.3) * $dbu &&
            [$bbox yMax] >= ($y0 - 0.3) * $dbu && [$bbox yMin] <= ($y1 + 0.3) * $dbu} {
          lappend names [$inst getName]
        }
      }
    }
  }
  close $file
  set cells {}
  foreach name [lsort -unique $names] {
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && ![$inst isBlock] && ![$inst isFixed] && ![$inst isDoNotTouch]} {
      lappend cells $inst
    }
  }
  return $cells
}

for {set round 0} {$round < 3} {incr round} {
  set cells [marker_cells $::env(RESULTS_DIR)/5_eco_drc.rpt]
  if {[llength $cells] == 0} {
    break
  }
  set before {}
  foreach inst [$block getInsts] {
    dict set before $inst [$inst getLocation]
  }
  global_route -start_incremental
  set_placement_padding -instances [lmap inst $cells {sta::db_inst_to_sta $inst}] -left 2 -right 2
  detailed_placement
  set_placement_padding -instances [lmap inst $cells {sta::db_inst_to_sta $inst}] -left 0 -right 0
  set moved {}
  dict for {inst location} $before {
    if {[$inst getLocation] ne $location} {
      lappend moved $inst
    }
  }
  set nets {}
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set nets $net 1
      }
    }
  }
  foreach net [dict keys $nets] {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(RESULTS_DIR)/5_eco_drc.rpt -verbose 1
  puts "eco: router markers, round [expr {$round + 1}]: [llength $cells] cells given room, [llength $moved] moved, [dict size $nets] nets routed again"
}

# wiring faults that the router leaves
# A net with a loop, an open or a dead end is routed again from its guides: on one layout of release 1.3
# the incremental route of the scan_en pins left a loop on an M2 wire of scan_en_buffer_net_0_673.
for {set round 0} {$round < 2} {incr round} {
  set nets [router_step wiring_fault_nets]
  if {[llength $nets] == 0} {
    break
  }
  global_route -start_incremental
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(RESULTS_DIR)/5_eco_drc.rpt -verbose 1
  puts "eco: wiring faults, round [expr {$round + 1}]: [llength $nets] nets routed again: [lmap net $nets {$net getName}]"
}

# threshold voltage recovery: SLVT cells to LVT where setup slack allows, on the extracted wires
source [file dirname [info script]]/vt_swap.tcl
router_step timing_extraction $rules
set swapped [vt_swap_recover $::env(VT_SWAP_MARGIN) {200 150 120 100 80 60}]
puts "eco: $swapped cells from SLVT to LVT"

# fill and supplies
# Each Vt needs its own fillers, so that implants stay continuous along the rows.
set fillers {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement

# Databases are written before extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/5_eco.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog $::env(RESULTS_DIR)/final.v
write_sdc $::env(RESULTS_DIR)/final.sdc

router_step timing_extraction $rules
report_stage 5_eco
extract_parasitics -ext_model_file $rules
write_spef $::env(RESULTS_DIR)/final.spef

# results that CI holds against the pending list
set results [open $::env(RESULTS_DIR)/final_results.tmp w]
router_step route_check $::env(RESULTS_DIR)/final_drc.rpt
puts $results "wiring_faults [router_step wiring_faults]"

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
puts $results "supply_pins_unconnected $unconnected"
foreach net {VDD VSS} {
  set grid_faults [catch {check_power_grid -net $net -error_file $::env(RESULTS_DIR)/final_grid_$net.rpt}]
  puts $results "grid_faults_$net $grid_faults"
}

# The worst slacks are over all four scenes: func and shift, at SS and FF.
puts $results [format "slack_setup_ps %.1f" [sta::worst_slack -max]]
puts $results [format "slack_hold_ps %.1f" [sta::worst_slack -min]]
close $results
file rename -force $::env(RESULTS_DIR)/final_results.tmp $::env(RESULTS_DIR)/final_results.txt
