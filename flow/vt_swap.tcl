# Threshold voltage recovery on the routed layout: SLVT cells go to LVT where setup slack allows
#
# An SLVT cell and its LVT twin have the same outline and pins, so a swap
# needs no placement or routing; only delays and leakage change. Clock
# network cells are left alone, so that insertion and skew stay as built.
# Cells are swapped in rounds, from the most setup slack down. After each
# round the timer is updated, and each swapped cell that now lies on a path
# with less than the margin goes back to SLVT. A cell that went back is not
# tried again. The ECO stage swaps before it places the fillers.

proc vt_twin {master_name from to} {
  if {![regsub "_ASAP7_75t_$from\$" $master_name "_ASAP7_75t_$to" twin]} {
    return ""
  }
  return $twin
}

# worst setup slack over an instance's pins, in ps; empty where no path is timed
proc vt_inst_slack {inst} {
  set worst ""
  foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst]] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || abs($slack) > 1e20} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc vt_swap_recover {margin thresholds} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  # clock network: the tree's buffers, the macro clock buffers and the clock gates
  set clock_pattern {^(clkbuf_|clock_macro_buffer_)}
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {[regexp $clock_pattern $name] || [regexp {^ICG} $master_name] || [$inst isDoNotTouch]} {
      continue
    }
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master_name]} {
      continue
    }
    set twin [vt_twin $master_name SL L]
    if {$twin eq "" || [$db findMaster $twin] eq "NULL"} {
      continue
    }
    lappend candidates $inst
  }
  puts "vt_swap: [llength $candidates] SLVT cells outside the clock network"

  set kept {}
  set tried {}
  foreach threshold $thresholds {
    set round {}
    foreach inst $candidates {
      if {[dict exists $tried [$inst getName]]} {
        continue
      }
      set slack [vt_inst_slack $inst]
      if {$slack ne "" && $slack > $threshold} {
        lappend round $inst
      }
    }
    foreach inst $round {
      dict set tried [$inst getName] 1
      $inst swapMaster [$db findMaster [vt_twin [[$inst getMaster] getName] SL L]]
    }
    set back 0
    foreach inst $round {
      set slack [vt_inst_slack $inst]
      if {$slack ne "" && $slack < $margin} {
        $inst swapMaster [$db findMaster [vt_twin [[$inst getMaster] getName] L SL]]
        incr back
      }
    }
    # cells taken back lift their paths; one more pass takes back any that still fail
    foreach inst $round {
      if {[string match *_ASAP7_75t_L [[$inst getMaster] getName]]} {
        set slack [vt_inst_slack $inst]
        if {$slack ne "" && $slack < $margin} {
          $inst swapMaster [$db findMaster [vt_twin [[$inst getMaster] getName] L SL]]
          incr back
        }
      }
    }
    set swapped [expr {[llength $round] - $back}]
    lappend kept $swapped
    puts [format "vt_swap: above %s ps, %d swapped, %d taken back; worst setup %.1f ps, hold %.1f ps" \
      $threshold [llength $round] $back [sta::worst_slack -max] [sta::worst_slack -min]]
  }
  return [tcl::mathop::+ {*}$kept]
}
