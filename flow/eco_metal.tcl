# Metal-only change on the final layout of a release
#
# The start is the final database of the release (STAGE_INPUT). The edits come from
# scripts/eco_plan.py (ECO_EDITS): spare cells take the change's functions, their tie inputs are
# lifted, and new nets are made. No cell is added, removed, resized or moved, and fill stays.
# The wires of every net whose pins changed are destroyed, and those nets alone are routed again,
# first globally, then in detail. Wires of other nets stay where the router leaves them; it may
# move a few to make way. Signals stay on M2 to M7 (setup.tcl); M8, M9 and the grid are not edited.
# A database is saved after each step: eco_1_edit, eco_2_global, eco_3_detail.

source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

set cells_before [llength [$block getInsts]]
set places_before {}
foreach inst [$block getInsts] {
  lappend places_before [$inst getName] [$inst getLocation] [[$inst getMaster] getName]
}

# edit procedures, as scripts/eco_plan.py writes them
set ::eco_touched {}
set ::eco_log [open $results/eco_edits.log w]

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc eco_touch {net} {
  if {$net ne "NULL"} {
    dict set ::eco_touched [$net getName] 1
  }
}

proc eco_new_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  eco_touch $net
  puts $::eco_log "new net $name"
}

proc eco_iterm {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on $inst_name"
  }
  return $iterm
}

# A spare and its tie net are dont_touch: the flag is lifted for the edit and set again after it.
proc eco_with_touch {objects body} {
  set kept {}
  foreach object $objects {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend kept $object
    }
  }
  uplevel 1 $body
  foreach object $kept {
    $object setDoNotTouch 1
  }
}

proc eco_disconnect {inst_name pin} {
  set iterm [eco_iterm $inst_name $pin]
  set old [$iterm getNet]
  eco_touch $old
  eco_with_touch [list [$iterm getInst] $old] {
    $iterm disconnect
  }
  puts $::eco_log "disconnect $inst_name/$pin from [expr {$old eq "NULL" ? "-" : [$old getName]}]"
}

proc eco_connect {inst_name pin net_name} {
  set iterm [eco_iterm $inst_name $pin]
  set net [eco_net $net_name]
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getName] eq $net_name} {
    return
  }
  eco_touch $old
  eco_touch $net
  eco_with_touch [list [$iterm getInst] $old $net] {
    if {$old ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  puts $::eco_log "connect $inst_name/$pin to $net_name (was [expr {$old eq "NULL" ? "-" : [$old getName]}])"
}

# 1. edits, inside an incremental global routing session
global_route -start_incremental
source $::env(ECO_EDITS)
close $::eco_log

# no cell added, removed, resized or moved
set places_after {}
foreach inst [$block getInsts] {
  lappend places_after [$inst getName] [$inst getLocation] [[$inst getMaster] getName]
}
if {$places_after ne $places_before} {
  error "eco: the edits changed cells or places"
}

# The wires of each touched net go; those nets are routed anew.
set touched [dict keys $::eco_touched]
set destroyed 0
foreach name $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [llength $touched] nets touched, wires of $destroyed destroyed"
write_db $results/eco_1_edit.odb

# 2. global routes of the touched nets
global_route -end_incremental
write_db $results/eco_2_global.odb

# 3. detailed routes: existing sound wires are loaded and kept, the touched nets are routed
detailed_route -output_drc $results/eco_drc.rpt -verbose 1
write_db $results/eco_3_detail.odb

# final views of the changed layout
write_def $results/final.def
write_verilog $results/final.v
write_sdc $results/final.sdc

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
router_step timing_extraction $rules
report_stage eco_final
extract_parasitics -ext_model_file $rules
write_spef $results/final.spef

# the change's own paths: worst setup and hold through each spare output that the change uses
set path_report $results/eco_paths.txt
file delete -force $path_report
set stream [open $::env(ECO_EDITS)]
set edit_lines [split [read $stream] \n]
close $stream
foreach mode {func shift} {
  set_mode $mode
  foreach line $edit_lines {
    if {[regexp {^# (\S+): (\S+) (\S+)$} $line -> function kind spare] && $kind ne "tiehi"} {
      set out [expr {$kind eq "sdfh" ? "QN" : "Y"}]
      set notes [open $path_report a]
      puts $notes "== $function $spare/$out mode $mode"
      close $notes
      report_checks -through [get_pins $spare/$out] -path_delay min_max -format end >> $path_report
    }
  }
}
set_mode func

# results that the ECO's checks read
set figures [open $results/final_results.tmp w]
router_step route_check $results/final_drc.rpt
puts $figures "wiring_faults [router_step wiring_faults]"
puts $figures "cells [llength [$block getInsts]]"
puts $figures "cells_before $cells_before"
puts $figures "nets_touched [llength $touched]"
puts $figures [format "slack_setup_ps %.1f" [sta::worst_slack -max]]
puts $figures [format "slack_hold_ps %.1f" [sta::worst_slack -min]]
close $figures
file rename -force $results/final_results.tmp $results/final_results.txt
